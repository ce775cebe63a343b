ECO marker passes and padding beside the driver, runs R12 and R13
=================================================================

R11 (commit 19a348e) ended with ``SIGNOFF FAIL`` because both ECO rounds
left router markers in one crowded spot and kept their inputs: its final
database was the detailed route, without the ECO's trunk split, clock
rebalance on extracted parasitics, slew splits and diodes. Of its 10
clock-net antennas, 7 were trunk wires that the ECO's split would have
halved and 3 were padding buffers far from their region buffer. This record
states the changes of commits 3978800 and 2c7ecc0 and the runs that tried
them.

R12: R11 again
--------------

R12 is ``make signoff`` on a clean clone of 69f524c (R11's flow; later
commits changed records and the README only), started at 21:10 on an
otherwise idle machine, to give this session routed products. It repeated
R11 stage for stage: the tree's padding rounds (233, 324, 52, 4, 0
buffers), latest sink 3.131 ns and skew 0.300 ns on placement estimates,
0 markers after detailed route (41 min 27 s), 121 antenna nets, and the
same first ECO round (7 trunk wires split, the same two ``RESET_B`` pins
without access point). It was stopped in that round at 22:45; its detailed
route is the input of trial T23.

Padding beside the driver on long branches
------------------------------------------

On R12's tree (``4_cts.odb``) the three padding buffers farthest from the
cell that drives them are ``clock_pad_474`` (284 um from
``clock_region_56``), ``clock_pad_307`` (260 um, ``clock_region_39``) and
``clock_pad_470`` (252 um, ``clock_region_40``), distance from the driver's
output pin to the buffer's input. The tree puts a padding chain where the
padded cell stands, so on a long branch the long wire ends at the chain's
first clkbuf_8, whose gate is smaller than that of the cell it pads. R12's
detailed routes (read by ``check_antennas`` at the start of its first ECO
round, as R11's) break the antenna rule at three padding buffer inputs:
``clock_pad_474``, ``clock_pad_307`` and ``clock_pad_266``, the last only
151 um from ``clock_region_49``, while ``clock_pad_470`` passes. Commit
3978800 puts the chain beside the driver when the padded pin is 200 um or
more from it, in the tree stage and in the ECO's rebalance, so that the long
wire ends at the padded cell's own input, as it did before padding. The
rule moves two of the three; ``clock_pad_266``, under 200 um, stays where
it was (a weakness found after R13 had started: the distance that breaks
the rule depends on the route, not on the distance alone).

**T22.** The tree stage (``cts.tcl``) of 3978800 on R12's scan database:
padding rounds 233, 324, 56, 4, 0 buffers; latest sink 3.131 ns and skew
0.300 ns on placement estimates, as R12; the farthest padding buffer is now
173 um from its driver (``clock_pad_201``).

Marker passes in the ECO
------------------------

T21 (R11's record) routed the 72 nets around R11's 5 markers again with
the cells unmoved and got the same 5 markers back after 20 iterations.
Commit 3978800 gave every ECO round up to two marker passes after its
route, each moving the round's new and resized cells within 5 um of a
marker, and any other cell that a marker box touched, to places with two
free sites on either side, then routing the nets of every cell within 5 um
of a marker again.

**T23.** R12's first ECO round with 3978800's ``eco.tcl`` (R12's detailed
route and its extraction as input, the same three tries as R11's and
R12's). The third try's route ended at 9 markers after its 20th iteration
(2,474 s; R11 ended at 5, in the same spot): 8 shorts on met1 at
x 528.6 to 529.8 um, y 575.4 um, between ``_32484_``, ``_32539_`` and
``u_regs.channel_group[14].channel_entry[0].value[2]``, and one spacing
marker. Marker pass 1 moved the one changed cell within 5 um and took the
wires off 27 nets; its route ended at the same 9 markers (921 s). Pass 2
found nothing to move. The trial was stopped in pass 2.

**T24.** The same round, run once with the two ``RESET_B`` nets unrouted
from the start and stopped after its route to write the database with its
markers: 9 markers, the same ones (2,742 s). Read on that database: every
cell within 5 um of the markers is where R12's detailed route put it, and
the shorts sit at the pins of ``_78551_``, a ``nand2_1`` that the round did
not touch (inputs ``_32484_`` and ``value[2]``). ``_32539_`` has no pin
there: it runs from ``_78642_`` at x 537 um to loads at x 473 to 477 um
and crosses that cell. Its wire was never taken off, so the router held it
fixed, and moving cells could not help.

**T25.** T24's database, the wires taken off the three nets that the
markers name and the nets of every cell within 5 um of a marker (28 nets),
routed again in a session of its own (8 threads): 479 markers after
iteration 0, 0 after iteration 11, 672 s.

T25's database is R12's first ECO round carried through. Read on it with
the flow's own tools (not sign-off): ``check_antennas`` 29 nets (R12's
detailed route: 121); on its OpenRCX extraction with the sign-off rules,
17 pins over the 0.75 ns slew limit at ss, worst 0.90 ns (R11's sign-off:
222), hold +0.300 ns at ss and +0.034 ns at ff; and ``check_clock.tcl``
on that extraction: insertion 3.022 ns, skew 0.419 ns, ``PASS clock``
(R11: 3.142 ns and 0.604 ns, without the round's rebalance).

Commit 2c7ecc0 makes each marker pass T25's: the wires come off the nets
named in the router's marker report and the nets of the cells within 5 um
of a marker, and those nets are routed again; no cell is moved. A pass
whose router stops or that ends with more markers than it found keeps the
round's input, as before.

R13: 3978800 from a clean checkout
----------------------------------

R13 is ``make signoff`` on a clean clone of 3978800, started at 22:08 and
stopped by a mistaken kill in its tree stage at 22:45; started again from a
new clean clone at 22:45, beside trials T23 to T25. Its figures:

- tree: padding rounds 233, 324, 56, 4, 0 buffers; latest sink 3.131 ns,
  skew 0.300 ns on placement estimates (as T22);
- detailed route: 0 markers in 37 min 52 s; 143 antenna nets (R12: 121).
  The clock-net ones: ``clock_pad_474`` and ``clock_pad_307`` are gone, but
  ``clock_pad_266`` (151 um, under the rule's 200 um) stays and
  ``clock_pad_265`` (164 um from ``clock_region_50``) is new, as is the
  pair input ``clock_region_83_in``; the other 7 pair inputs are R12's;
- first ECO round: 8 trunk wires split (the 8 pair inputs), 4 data nets
  split for slew, 162 diodes (2 clock-net pins left without, the two
  padding buffers), 429 new or resized cells on 734 nets; its first try
  stopped on ``RESET_B`` of net ``net36252``.

R13 was stopped at 01:18 in the second try of its first ECO round, once
T25 had shown that its marker passes (3978800's) would not clear markers
of T23's kind, and so that the cores would serve the final-round trial
T26. It has no sign-off figures.

So the padding rule takes two padding inputs off the antenna list and puts
one on it; a distance from the driver does not decide the rule. The two
padding inputs left on R13's routes are the two clock-net pins that the ECO
cannot mend (clock nets take no diode).

T26: the final round of 2c7ecc0
-------------------------------

**T26.** T25's database as the first round's output, extracted by
``extract.tcl``, then the final ECO round of 2c7ecc0 (``ECO_FINAL=1``,
three-try loop as in ``route.mk``), beside CI16. The round found 29
antenna nets on the routes and placed 33 diodes (4 clock-net pins left
without), split 2 data nets for slew, added 4 hold buffers, and routed
56 new or resized cells on 74 nets in one try. Its route went 7,727
markers after iteration 0, 1,702 after 10, 292 after 16 and 106 after
the 20th (5,491 s, about 5 minutes an iteration beside CI16). Marker
pass 1 took the wires off 359 nets at and around the 106 markers; it was
still routing when this session's work was handed in, so T26 has no
result. A final round of 74 nets that starts at 7,727 markers and ends at
106 is a weakness of the incremental route on these routes, as R11's final
round (11,323 to 30) was.
