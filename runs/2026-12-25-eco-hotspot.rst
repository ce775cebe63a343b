Where the ECO rounds' router markers come from, trials T27 to T35
=================================================================

Every ECO round since R11 has routed its changed nets slowly and ended with
markers in one place, the hub band south of the tracking macro (about
x 300 to 900 um, y 400 to 620 um): R11's rounds (5 and 30 markers after 20
iterations), trials T23 to T26, and R13's first round. This record reads
why, from R13's routes, and states the change of the next commit and the
trials that judged it. All trials ran outside ``make``, in clones of main
whose ``build`` folder links the products they start from; their figures
are the flow's own tools, not sign-off.

R14
---

R14 was ``make signoff`` on a clean clone of c9b2e53 (flow of 2c7ecc0),
started at 03:21 on 2026-12-25. Commit 2c7ecc0 changed only the ECO
stage's marker handling after 3978800 (and a comment), so R14's stages up
to the detailed route are R13's (R12 repeated R11 stage for stage), and
its first ECO round starts as R13's second try did: 20,454 markers after
iteration 0 and 7,152 after iteration 4, about an hour in, when R13 was
stopped. R14 could not have reached sign-off inside the working day, so it
was stopped at 03:38, in placement, and the cores went to the trials
below, which start from R13's products.

Where the markers are
---------------------

**T31.** R13's first ECO round, second try, with the ``eco.tcl`` of
2c7ecc0 and a marker report after every iteration (R13's route and its
extraction as input, the net that the first try named unrouted from the
start). Markers after iterations 0, 1 and 2: 20,745, 11,063 and 9,477
(R13's own second try: 20,454 after iteration 0). Stopped after
iteration 2. Of the 9,477 markers after iteration 2, 6,128 lie in the
200 x 100 um window x 500 to 700, y 500 to 600 um, and 7,267 in the
500 um square that holds it; 6,255 name only nets that the round did not
change, so the router has ripped up and moved their wires: the round's
changes start a cascade there.

**T32.** The same round stopped before its route, to list what it
changes (429 cells, 735 nets): 131 of the 735 nets have a pin box that
crosses the band, and about 40 of the changed cells stand in it (14
diodes and 25 resized placement buffers among them). Of the 80 cells
that the round resized, 56 were moved more than 5 um by the legalization
(which locks every other cell), 16 more than 20 um, up to 52 um
(``u_tracking.dout_q[5]``, ``sdfxtp_1`` to ``sdfxtp_2``, in the band);
the round's total displacement was 4,806 um, at most 201 um.

**T27.** The final round of T26 (T25's database) run again and stopped
before its route, to list its 56 changed cells: 21 of them stand in
x 500 to 800, y 540 to 600 um; the resized ``place36994`` moved 62.9 um
and ``place37827`` 32.3 um in legalization; total displacement 706 um,
at most 116 um. (No trial was numbered T28.)

**T29 and T30.** R12's first round carried through (T25's database), the
wires taken off four nets and routed again in a session of their own
(8 threads): four nets in the east of the die, 0 markers at every
iteration (188 s); four nets with all their pins in the band, 15 markers
after iteration 0 and none after iteration 1 (254 s). Routing a few nets
through the band is not what fails; many changes at once in it are.

What the band holds
-------------------

Read on R13's detailed route (``5_route.odb``, its DEF for the wires):

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Cells' area
     - Pins per um2
     - met1 / met2 / met3 / met4 tracks used
   * - band, x 500 to 700, y 500 to 600
     - 53%
     - 0.44
     - 37 / 53 / 74 / 43%
   * - band, x 300 to 500, y 500 to 600
     -
     -
     - 39 / 55 / 75 / 44%
   * - hub, x 1000 to 1200, y 300 to 400
     - 44%
     - 0.33
     - 25 / 43 / 43 / 17%
   * - hub, x 300 to 500, y 300 to 400
     - 34%
     - 0.33
     - 32 / 48 / 42 / 18%

Tracks used are the wire length on the layer in the window times the
layer's pitch over the window's area. Over the band as a whole
(x 300 to 900, y 400 to 620) clock nets take 8% of met3 and data nets 62%,
against 33 to 36% for data elsewhere in the hub, so the band is an
east-west data highway on met3, not a clock one.

The band also holds piles of the global route's antenna diodes. R13's
routes carry 6,899 ``diode_2`` cells from ``repair_antennas``, 318 of them
in the 200 x 100 um window. By the span of the nets they sit on (pins
other than diodes):

.. list-table::
   :header-rows: 1

   * - Net span
     - Nets with diodes
     - Diodes
   * - under 200 um
     - 177
     - 177
   * - 200 to 300 um
     - 179
     - 512
   * - 300 to 400 um
     - 153
     - 421
   * - 400 to 600 um
     - 629
     - 4,832
   * - 600 um or more
     - 151
     - 957

``net37651``, from ``place37755`` (``buf_12``, at 361.6, 954.7 um) to
``place37754/A`` (``buf_4``, at 700.6, 590.2 um), carries 23 diodes, 11 of
them in one column at x 700.6 um beside its load. The kit's rule explains
the piles: with one ``diode_2`` (diffusion area 0.4347 um2) the side-area
ratio allowed on met1 to met4 rises from 400 to about 2,770
(``ANTENNADIFFSIDEAREARATIO`` of the technology LEF), and each further
diode adds only about 174, so a long piece of met3 on a small gate takes
diode after diode. A ``buf_4`` input (gate area 0.2475 um2) with one diode
takes about 400 um of met3 (1.69 um2 of side area per um), 280 um inside
the repair's 30% ratio margin.

What was tried
--------------

**T33: neighbours free in the ECO's legalization.** R13's first round
(second try) with the legalization changed so that every cell within 3 um
of a changed cell (clock cells aside) may move, new cells padded and
resized cells not, and the nets of every neighbour that moved routed
again. 2,888 neighbours were free, 508 moved; total displacement 5,918 um
(up to 193 um); 1,372 nets to route. Markers after iterations 0 and 1:
30,268 and 16,502, against T31's 20,745 and 11,063. Worse: dropped.

**T34: met3 adjustment 0.20 at global route.** R13's tree database routed
with a met3 adjustment of 0.20 in place of 0.05 (``route.tcl`` and
``eco.tcl``), to make the global router spread the band's east-west
traffic. Global route: 77 s, no congested gcell; detailed route 0 markers
in 2,055 s (R13: 2,272 s), 109 antenna nets (R13: 143); met3 in the band
66% of its tracks (R13: 71%). Its first ECO round (411 cells on 748 nets)
read 21,776, 12,357 and 11,140 markers after iterations 0 to 2, as R13's;
stopped there. The adjustment eases the detailed route a little but not
the ECO: not taken.

**T35: repeaters on long wires.** R13's floorplan database with
``repair_design -max_wire_length 300`` in every repair before routing
(placement, scan, tree, global route), so that no driver carries more
than 300 um of wire and long nets stand on repeaters, not on piles of
diodes. Placement inserted 3,568 buffers in 3,478 nets (R13: 3) and read
core_clk -0.137 ns (R13: +1.425 ns): the worst path, in
``u_estimator.lanes[0].lane_multiplier``, crosses five more ``wire``
repeaters of about 0.3 ns each. After the tree -3.884 ns in the flow's
constraints (R13: -1.034 ns), and global route left 63 congested gcells
at -4.014 ns. Stopped there: 300 um costs too much setup; not taken.

**T36: a diode on a net that keeps its wire.** T25's database (R12's
first round carried through), two diodes put beside ``_56759_/B`` and
``_68957_/A1`` (net ``_06134_``, which breaks the rule there), legalized,
the net's wire kept, then the incremental global route and the detailed
router: 3 markers after iteration 0, none after iteration 1. The written
DEF has an ``L1M1`` via inside each diode's outline on ``_06134_``, and
``check_antennas -net _06134_`` reads 0 violations (1 on the input). The
router wires new pins onto a kept wire.

**T37: diode-only nets keep their wires.** R13's first round (second
try) with the wires kept on every net whose only change is a new diode:
130 of the 734 nets, 604 routed again. Markers after iterations 0 to 2:
8,007, 1,827 and 1,565 (T31: 20,745, 11,063 and 9,477), then 531, 375,
180, 19, 1, 1 and 0 after iteration 9: the round routed clean in 530 s,
and ``check_antennas`` read 19 nets after it (R12's first round carried
through, T25: 29). Commit 0d01d21 makes this the flow: in every round the
nets whose only change is a new diode keep their wires, and the final
round's antenna passes keep the wires of their diodes' nets.

The final round with diode-only nets kept
-----------------------------------------

**T38.** T37's database as the first round's output, extracted by
``extract.tcl``, then the final round of 0d01d21 (``ECO_FINAL=1``, the
three-try loop of ``route.mk``) and ``final.tcl``. The round found 20
antenna nets, placed 18 diodes (2 clock-net pins left without), and
changed 52 cells on 96 nets, of which 13 kept their wires and 83 were
routed again: 1,525 markers after iteration 0, none after iteration 6
(291 s); 10 antenna nets after it. Antenna pass 1 placed 8 diodes and
routed clean in 313 s (3 nets left), pass 2 one diode (2 nets left, both
clock nets). The first round with its repairs and the final round now
reach the final database.

**T39.** ``signoff run --only timing,electrical,antenna,routing,clocks,parasitics``
on T38's final database and its GDS (own output folder, 4 jobs; not a
full sign-off run). Passed: slack, corners, routing (no marker), clocks,
constrained, sdc, exceptions, parasitics; setup +0.645 ns, hold +0.060 ns.
Antenna: 2 nets, both clock nets at padding buffer inputs,
``clock_region_49_net`` at ``clock_pad_266/A`` (met3 ratio 426.8 against
400, 150.8 um from ``clock_region_49``) and ``clock_region_50_net`` at
``clock_pad_265/A`` (494.2, 166.0 um from ``clock_region_50``); the
padded clock gates on the same nets, 111 and 74 um from their drivers,
pass. Electrical: no pin over the limit at tt or ff (so R11's tt pending
rows no longer have a failure under them), 32 pins at ss on 2 nets:
``net28495`` (``u_estimator.state_wdata[18]/D`` and 23 diodes beside it,
0.825 ns) and ``net39440`` (8 diodes, 0.83 ns, whose load
``place38146/A`` the final round had moved behind ``eco_split_4``).
``net28495`` was not changed by the final round, but its route was: the
flow's extraction reads 0.244 pF and 1,155 ohm on the first round's
database (0.714 ns at the D pin) and 0.341 pF and 1,845 ohm on the final
one, sign-off 0.341 pF and 1,884 ohm.

**T41: an earlier slew split in the final round.** T38's input with the
final round's slew split acting at 0.65 ns instead of 0.75 ns, and diode
pins over it moved behind the split buffer with the loads (route at 6
threads, not the flow's 12). The round halved 15 nets (T38: 1) and
changed 68 cells on 124 nets, 111 routed again (2,168 markers after
iteration 0, none after it routed); antenna passes left 3 nets. The same
``signoff run --only`` as T39 read 47 slew pins at ss, worst
``ANTENNA_2016/DIODE`` 0.843 ns, and 3 antenna nets: the two clock nets
and ``rec_data[2]`` at ``hold40631/A`` (met2 ratio 641.75). Worse than
T38 on both counts: not taken. The more nets the final round routes, the
more unchanged long nets its router lays again, and those carry the
global route's diode piles.

**T42: a second final round.** T38's final-round database (before filler)
extracted, then a second final round with T41's diodes-follow-loads change
alone (split still at 0.75 ns; route at 6 threads), ``final.tcl``, the GDS
and ``signoff run --only electrical,antenna,routing``. The flow saw
``net28495`` over the limit (0.80 ns on its extraction) and its repair
resized 4 cells and inserted 1 buffer; 5 cells on 14 nets routed clean.
Sign-off: 8 slew pins at ss, all diodes of ``net39440`` at 0.759 ns (the
ones T38's split had left behind), none at tt or ff; antenna the 2 clock
nets; routing passes.

**T43: the flow of commit 295003e on T37's products.** T38's input, two
final rounds (``5_eco1`` to ``5_eco2`` to ``5_eco``) with the diodes
within 10 um of the loads that a slew split moves moved with them (route
at 5 threads), ``final.tcl``, GDS, and the same ``signoff run --only``.
First final round: ``net39440``'s load and its 8 diodes behind
``eco_split_4``, 52 cells on 96 nets, 1,568 markers to none in 366 s,
antenna passes 12 to 7 to 2 nets plus their diodes; second: 5 cells on
13 nets, clean. Sign-off: 1 slew pin at ss (``eco_split_4/A`` 0.78 ns, the
split buffer's own input at the end of the driver's half), none at tt or
ff; antenna the 2 clock nets; routing passes. Commit 295003e makes both
changes the flow; no clean run of it has been made.

**T40: padding beside the driver from 120 um.** R13's scan database
through the tree, global and detailed route (4 threads) and both rounds of
0d01d21 (6 threads) with the padding rule at 120 um instead of 200 um.
Tree 3.131 ns and 0.300 ns on estimates, as R13; detailed route 139
antenna nets (R13: 143). The first round found no padding input on the
antenna list (9 trunk wires split, 142 diodes, no clock-net pin left
without), but its final round found one clock-net pin,
``u_estimator.clock_gate.gate_copy223/CLK`` on ``clock_region_71_net``, a
clock gate 178 um from its region inverter that no chain pads (it sits at
the same distance on T38's routes and passes there). A clock gate's CLK
pin (``sdlclkp_4``, antenna gate area 0.4065 um2) is no larger than a
``clkbuf_8``'s input (0.426 um2), so where a padding buffer or a clock gate
stands at the end of a long leaf wire depends on the route, and moving
chains does not decide it. Not taken; the comment in ``pad_location`` now
states the gate areas.

R15: commit 0d01d21 from a clean checkout
-----------------------------------------

R15 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of
0d01d21, started at 05:50, beside the trials above. Up to the detailed
route it repeated R13 (57,203 and 34,848 markers after the router's first
two iterations, 0 at the end, 143 antenna nets).

- First ECO round: the first try stopped on a pin without access point, as
  R13's; the second kept the wires of 130 diode-only nets, routed 604, and
  went 7,999, 1,839 and 1,539 markers after iterations 0 to 2 (T37: 8,007,
  1,827, 1,565) to none in 672 s; 19 antenna nets after it.
- Final round: 19 diodes (2 clock-net pins without), 53 cells on 96 nets,
  83 routed again. Its route went 2,700, 932, 875, 564, 459, 397, 344 and
  342 markers after iterations 0 to 7, and ended its 20 iterations at 11
  (1,855 s), where T38's same round on T37's products had routed clean in
  291 s. The 11 markers are shorts on met1 and met2 between data nets
  (``net29052``, ``net27834``, ``net36416``, ``cand_addr[33]`` and others)
  at x 398 to 408, y 636 to 641 um: the tracking macro's south-west corner
  (402.96, 638.30). Marker pass 1 took the wires off those 15 nets (no cell
  stands within 5 um, inside the macro's halo) and routed them to the same
  11 markers (799 s); pass 2 did the same (847 s), and the round kept its
  input, so R15's final database carries the first round's repairs only.

R15 then went on to the final database, the GDS and sign-off (its clone's
pending rows are R11's). ``SIGNOFF FAIL``, 26 checks pass, among them
setup +0.637 ns, hold +0.006 ns, routing (no marker), drc, lvs, clocks, IR
drop, power (163.1 mW), gate-level simulation and mutants. Electrical fails:
64 pins over 0.75 ns at ss, worst ``place30007/A`` 1.226 ns (the final
round's repairs were lost with its route), none at tt, so R11's two tt rows
failed as rows with nothing under them. Antenna is open on 19 nets, the
first round's leftovers (``sums_dout_q[0]`` at
``u_accumulator.forget_shift0[0]/SCD``, met1 ratio 465.46, and others).
Of the own scripts, xcheck, scan_test, check_cells and check_clock pass:
insertion 3.116 ns and skew 0.453 ns with sign-off's ss parasitics (R11:
3.142 and 0.604 ns), the first clean run in which the first round's
rebalance on extracted parasitics reached the final database. check_rc,
check_margins and the mutant proof were still running when this work was
handed in at 09:05. ``runs/signoff.csv`` and the README's targets table
stay R11's; R15's figures are in this record and ``runs/runs.csv``. Hold
at +0.006 ns is thin: the first round's hold repair works to a 0.05 ns
margin on the flow's extraction, and the final round, whose repairs would
have followed, was lost. The stall is a weakness of the final round:
a marker pass that frees only the nets at the markers does not clear a
jam at a macro corner, where no cell stands near and the nets around it
keep their wires.

Pending rows
------------

``signoff/pending`` now carries the figures of the trial products of the
current flow (T43) beside R11's: the tt slew rows are gone (no pin over the
limit at tt on T39, T42 or T43, so they would fail as rows with nothing
under them), and the ss slew and antenna rows give T43's one pin and two
clock nets. **T44**: ``signoff run --only electrical,antenna`` on T43's
products with those rows (own output folder): both checks ``OPEN``, with
every failure under a row, none failing as a stale row.
