Clock-pin antennas, a third final round and markers in a macro's halo
======================================================================

After R15 three kinds of miss were left on trial products of the current
flow: two clock-net antennas at padding buffer inputs, one slew pin at a
slew split's own input, and final ECO rounds whose route stalls at the
tracking macro's south-west corner. This record gives the trials that
judged the changes of commits e8db869, 7c77a69, 9385fa0, f617ebd and
af16a2f, the clean run R18 of f617ebd, and the trials on R18's products. All trials ran outside ``make``, in clones of main
whose ``build`` folder links the products they start from. Their figures
come from the flow's own tools, or from ``signoff run --only`` on their GDS,
and are not a sign-off.

Own checks on R15's products (T45)
----------------------------------

R15's session ended before its own checks were done. T45 ran them on R15's
final database with R15's sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R15's products
   * - ``make check_rc``
     - passes. Slow C +2.7, +3.7, +1.9 and -1.0% on met1 to met4, fast C
       -0.3, +0.4, +1.6 and -2.8%, R -2.7 to -0.5%, vias within 0.1%
   * - ``make check_margins``
     - fails. At placement 2 of 100 endpoints exceed the window, worst
       0.409 ns at ``u_intake.media_sequence[17]``. At the tree 2 exceed it,
       worst 0.280 ns at ``u_regs.ind_rdata[20]``. Global route passes
   * - ``make mutant_proofs``
     - passes in 1 min 56 s

The margin check's worst endpoint was traced at each stage. The path
``u_intake.record_sequence[2]`` to ``u_intake.media_sequence[17]`` runs
through 21 cells in the hub. Its data path takes 9.16 ns at the tree stage
and 10.15 ns extracted, while the clock arrivals of both ends agree within
0.06 ns. Nearly every stage is slower extracted, and the loads of the long
nets are larger (``place26887``, 0.12 pF at the tree and 0.16 pF extracted).
The estimates of the early stages miss the detours of the hub's routes on
long logic paths. A uniform margin large enough for these endpoints would
make every placement repair harder, so the margins were not refitted in
this session.

Clock pins that break an antenna rule
-------------------------------------

Clock nets take no diode, by the cell lists. The two clock nets left on
trial products end at padding buffer inputs, ``clock_pad_266/A`` (met3
ratio 426.8 against 400) and ``clock_pad_265/A`` (494.2). A ``clkbuf_16``
input has 0.852 um2 of gate, twice a ``clkbuf_8``'s 0.426 um2, so the same
wire reads half the ratio.

**T47.** One more final round on T43's final routes, with each ``clkbuf_8``
whose input breaks a rule on a clock net swapped to a ``clkbuf_16``. The
round changed 3 cells on 6 nets, and its route took 223 s with no marker.
``signoff run --only timing,electrical,antenna,routing,clocks,parasitics``
on its GDS passed every item except the pending rows, under which nothing
failed any more.

.. list-table::
   :header-rows: 1

   * - Figure
     - T43 (two final rounds)
     - T47 (a third, with the swap)
   * - Antenna nets
     - 2 clock nets
     - none
   * - Slew pins at ss
     - 1 (``eco_split_4/A`` 0.78 ns)
     - none
   * - Setup, hold (ns)
     - not run
     - +0.645, +0.059
   * - check_clock insertion, skew (ns)
     - not run
     - 3.110, 0.446

Commit e8db869 makes the swap part of every round's diode step and runs the
final round three times.

**T46.** 295003e's rounds on R15's detailed route, which R16 would have
run. The first round needed three tries (two pins without access point) and
routed clean in 702 s, with 25 antenna nets after it. Three clock-net pins
were left without a diode, the two padding inputs and
``u_estimator.clock_gate.gate_copy223/CLK`` at a met3 ratio of 508.8. A
clock gate has no larger size than ``sdlclkp_4`` (0.4065 um2 at CLK). On
T46's first-round extraction the gate's leaf buffer input arrives at
2.53 ns and the latest sink at about 3.11 ns, so commit 7c77a69 puts a
``clkbuf_16`` beside such a pin. The first final round of T46 was stopped
at 37 markers after 12 iterations.

Markers in the tracking macro's halo
------------------------------------

**T48.** 7c77a69's first final round on T46's first-round products. It
swapped the two padding buffers, put ``clock_antenna_0`` before
``gate_copy223/CLK`` and left no clock-net pin without a fix. It changed
65 cells on 109 nets, and its route ended its 20 iterations at 5 markers
(2,142 s), all at the tracking macro's south-west corner.

.. code-block:: text

   Short          net38007 net32941   (404.04, 637.26) on met1
   Short          net29518 net39439   (398.06, 635.90) on met1
   Metal Spacing  net29647 net37402   (403.52, 638.17) on met2

R15's final round left its 11 markers in the same spot (398 to 408,
636 to 641 um). The macro's corner stands at (402.96, 638.30) um, and no
cell stands within 10 um of the markers, since they lie in the macro's
halo. The marker pass frees the nets that the markers name and the nets of
the cells within 5 um, which there are none, so it freed 6 nets in T48 and
15 in R15, and R15's passes left the same 11 markers twice. The other
wires through the corner stay fixed for the router. On T46's first-round
routes 82 data nets have global-route guides within that corner. Commit
f617ebd adds the data nets whose guides pass within 5 um of a marker to
each pass. Clock nets keep their wires.

**T49.** T48's round with f617ebd's marker pass. The route ended at the
same 5 markers. Pass 1 took the wires off 92 nets (6 named, 86 by their
guides) and routed them again in 2,290 s, down from 1,894 markers after
its first iteration, to the same 5 markers on the same nets at the same
places. Freeing the wires through the corner does not clear it, so the
cause is not the fixed wires of unchanged data nets. The trial was stopped
in pass 2. f617ebd was already in R18 by then, where it costs about 40
minutes a pass if a round stalls there.

**T50.** T48's round run again up to the end of its first route, with the
routed database written with its markers (same 5 markers). The corner is
the mouth of the channel west of the macro. Every met4 track from x 397.90
to 402.50 um and most met2 tracks there carry long vertical nets along the
macro's west edge, and the horizontal nets turn through the last 7 um
beside the macro with wrong-way jogs on met1. Each marker is two met1 or
met2 segments laid on one track: ``net29518`` and ``net39439`` share the
met1 track at y 635.97 um between x 398.13 and 398.59 um, the first turning
down to it and the second turning up from it. Two clock nets also pass the
corner, ``clock_leaf_559_net`` on met3 and ``clock_pad_307_net`` on met1 and
met2, and the final round holds their wires fixed.

**T51.** A marker pass on T50's routed database, in a session of its own,
that took the wires off the 93 nets whose guides pass within 5 um of a
marker, the two clock nets among them. It routed them to no marker in
1,492 s (1,932 markers after the first iteration, none after the
fifteenth). T49's pass over the same nets without the two clock nets had
left the same 5 markers, so the fixed clock wires at the corner are what
the data nets could not get past. Commit af16a2f frees the clock nets in
the marker passes as well. It came after R18 had started, so R18 runs
without it.

A round that keeps its input hands the next round the same database and
extraction, and at a fixed thread count the next round repeats it exactly.
Commit 9385fa0 lets a final round after one that kept its input hand that
input on without running.

R18
---

R18 is ``make signoff`` on a clean clone of f617ebd, started at 10:51 with
an empty build folder. R16 (0f736a5) and three starts of R17 (e8db869,
7c77a69 and 9385fa0) before it were each stopped before routing when a
trial changed the ECO, so that the clean run would carry the change.
R18's stages up to the detailed route repeat R15's: its ``5_route.odb``
has R15's size to the byte.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Changes
     - Route
     - Result
   * - 5_eco1, first
     - 431 cells on 648 nets (162 diodes, 2 padding buffers to
       ``clkbuf_16``, 4 slew splits, 8 trunk pairs, the tree padded again)
     - two tries (a ``RESET_B`` pin without access point), 802 s, no marker
     - kept, 24 antenna nets after it
   * - 5_eco2, final
     - 63 cells on 95 nets (32 diodes, 1 slew split), no clock pin left
       without a fix
     - 34 markers after 20 iterations (2,272 s), 30 of them at the tracking
       macro's south-west corner and 4 near (530, 570) um; marker pass 1
       freed 202 nets and left 40 (2,746 s)
     - input kept
   * - 5_eco3 and 5_eco, final
     - none
     - skipped, as 5_eco2 had kept its input
     - input handed on

R18's final database is therefore its first round's.

R18's sign-off and own checks:

.. code-block:: text

   SIGNOFF FAIL acr_bank (not signed off): 26 passed; failed: antenna, electrical
   fail slew/func/ss_100C_1v60: 32 pins over; worst _70386_/A 0.9952 ns (at most 0.75)
   fail nets: 24 nets break an antenna rule: _24512_ on met2 at _73394_/B1 (ratio 496.43, at most 400.00), ...
   clock: insertion delay 3.107 ns (limit 3.5), skew 0.444 ns (limit 0.6)
   FAIL margins: place: 2 of 100 endpoints more than 0.2 ns above extracted slack after the 0.90 ns margin, worst 0.342 ns; cts: 1 of 100 endpoints more than 0.2 ns above extracted slack after the 0.55 ns margin, worst 0.254 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 (0d01d21)
     - R18 (f617ebd)
   * - Setup at ss, hold at ff (ns)
     - +0.637, +0.006
     - +0.634, +0.001
   * - Slew pins at ss
     - 64
     - 32
   * - Antenna nets
     - 19
     - 24, no clock net
   * - check_clock insertion, skew (ns)
     - 3.116, 0.453
     - 3.107, 0.444
   * - IR drop, VPWR and VGND
     - 0.33%, not read
     - 0.33%, 0.13%
   * - check_margins, placement and tree
     - 2 (0.409 ns), 2 (0.280 ns)
     - 2 (0.342 ns), 1 (0.254 ns)

xcheck, scan_test (8 chains), check_cells, check_rc (slow C +2.7, +3.8,
+1.9 and -1.1%, fast within 2.8%, R within 2.7%) and the mutant proof
pass. R18 took 238 minutes from an empty build folder, its stalled final
round 84 of them. With af16a2f its final rounds would free the two clock
nets at the corner as T51 did. CI18, ``.ci/run`` on a clean clone of
834202f with an empty HOME, passed in 1,253 s.

After R18
---------

**T52.** af16a2f's final round on R18's first-round products, outside
``make``. Its first route repeated R18's exactly (34 markers after 20
iterations, 2,238 s). Marker pass 1 took the wires off 205 nets, three
clock nets among them, and left 39 markers (2,530 s), so the round kept its
input as R18's had.

.. list-table::
   :header-rows: 1

   * - Markers
     - at x 380 to 412, y 615 to 645 um
     - at (520, 570) um
     - total
   * - R18, first route
     - 30
     - 4
     - 34
   * - R18, pass 1 (202 nets, no clock net)
     - 36
     - 4
     - 40
   * - T52, pass 1 (205 nets, clock nets too)
     - 35
     - 4
     - 39

Freeing the clock nets cleared T48's five markers (T51) but not R18's
thirty, so the fixed clock wires are not the whole cause at this corner.
The trial was stopped after the pass. The corner remains the open item of
the ECO stage, with the four markers at (520, 570) um beside it.

**T53.** R18's first final round with the global router's capacity cut by
90% on met1 to met4 over x 380 to 415, y 615 to 645 um, to keep the new
guides out of the corner. The incremental global route stopped with
GRT-0116 (congestion), since the fixed wires of unchanged nets already
fill the corner beyond the reduced capacity, and the round ended before
its detailed route. Not adopted.

CI19, ``.ci/run`` on a clean clone of 42d583c with an empty HOME, passed in
1,160 s beside T53.

For the next run the corner needs a fix that the trials above have not
found: the final round's changes route through it after the first round's
routes have filled it, and neither freeing the wires there (T49, T52) nor
closing it to new guides (T53) has cleared it on R18's products.
