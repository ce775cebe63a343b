Final rounds that keep the wires of resized cells
=================================================

R18's first final ECO round ended its route with 34 markers, 30 of them at
the tracking macro's south-west corner, kept its input and lost every
repair of the final rounds. This record gives the trials on R18's
first-round products that found the cause and judged commits 9eef558 and
c6ef8b4, and the clean run of c6ef8b4. The trials ran outside ``make``, in
clones of main whose ``build`` folder links R18's products; their figures
come from the flow's own tools or from ``signoff run --only`` on their GDS,
and are not a sign-off.

What the final round routes (T54)
---------------------------------

T54 ran R18's first final round (commit af16a2f) on R18's first-round
products up to the end of its incremental global route, and listed the 76
nets that the round takes the wires off, with their guides.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Nets routed again
   * - Resized cells (``repair_design``: 15 ``place*`` buffers, one to
       three sizes up, three scan flops to ``sdfrtp_2``, an ``o21ai`` and
       an ``inv``)
     - 20
     - 54, some over 500 um across; 14 with guides past the corner (x 370
       to 425, y 605 to 655 um)
   * - New buffers: 3 wire buffers, 7 hold buffers, 1 slew split
     - 11
     - 22, of which ``cand_web[3]`` passes the corner
   * - Diodes on nets that keep their wires
     - 32
     - none

Legalization moved the wider resized cells by up to 47.6 um
(``place28141``, ``buf_8`` to ``buf_12``), since their neighbours stay
locked. With the 54 nets of resized cells taken off, the long buffered nets
of the hub were laid again through the channel west of the tracking
macro, whose met2 and met4 tracks were already full (T50); the router
read 4,183 markers after iteration 0 (R18).

Resized cells keep their wires (T55, commit 9eef558)
----------------------------------------------------

T55 is R18's three final rounds on R18's first-round products with one
change: in a final round a net keeps its wire unless a new cell other than
a diode is on it. The router joins a resized cell's new pins to the kept
wire, as it does a new diode's.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - Antenna nets after the route and each diode pass
   * - 5_eco2
     - 63 cells on 95 nets; 73 nets keep their wires, 22 routed again
     - 2,524 markers after iteration 0, none at the end (914 s)
     - 11, 4, 3
   * - 5_eco3
     - 7 cells on 15 nets; 2 routed again
     - no marker (203 s)
     - 2, 2, 2
   * - 5_eco
     - 2 diodes; none routed again
     - no marker (178 s)
     - 2, 2, 2

T55L ran ``signoff run --only routing,lvs`` on T55's first final round
(5_eco2) with filler and supplies added: both pass, so every resized cell's
pins were joined to its kept wire. ``signoff run --only
timing,electrical,antenna,routing,clocks,parasitics,lvs`` on T55's final
database:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 2 nets break an antenna rule: u_estimator.corr_xy_a[23] on met1 at place34892/A (ratio 480.16, at most 400.00), net38550 on met3 at u_accumulator.job_sums[143]$_DFFE_PP_/D (ratio 5253.13, at most 4873.40)
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed

Setup +0.632 ns at ss, hold +0.061 ns at ff (R18: +0.634 and +0.001 ns),
no slew pin at any corner (R18: 32 at ss). ``make check_clock`` on T55's
database and sign-off parasitics: insertion 3.084 ns, skew 0.421 ns, pass.

Nets that break the antenna rule again (T56, commit c6ef8b4)
------------------------------------------------------------

T55's two antenna nets stood through all six diode passes of its three
final rounds. ``place34892/A`` read a met1 ratio of 480 in every report:
its diode was wired to the net on another layer than the met1 piece that
breaks the rule. ``net38550`` read 5,253 on met3 while each diode raised
its limit by 174 (3,482 before the first final round, 4,873 at
sign-off), so it needed about three more passes. From c6ef8b4 an antenna pass
also takes the wires off each data net that breaks the rule again after
its diode was routed, and the router lays it again with the diodes in
place.

T56 ran one more final round of c6ef8b4 on T55's final database: its
route took 162 s with no marker and left 1 antenna net (a new diode on
``u_estimator.corr_xy_a[23]`` was wired to the met1 piece); antenna pass 1
took the wires off ``net38550``, routed clean in 189 s and left none.
``signoff run --only antenna,routing`` on T56's GDS: both pass.

Runs
----

R19, ``make signoff`` on a clean clone of 9eef558, was stopped in its tree
stage at 17:33 once T55's sign-off items had shown the two antenna nets and
T56 their fix. CI20, ``.ci/run`` on a clean clone of 9eef558 with an empty
HOME, passed in 1,233 s beside R19 and the trials; CI21, the same on
c6ef8b4 beside R20, passed in 1,072 s.

R20: ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of
c6ef8b4 with an empty build folder, 17:33 to 20:03 (150 minutes). Its
detailed route (``5_route.odb``) equals R18's byte for byte.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Changes
     - Route
     - Antenna nets after the route and each diode pass
   * - 5_eco1, first
     - 431 cells on 648 nets (as R18)
     - two tries (a ``RESET_B`` pin without access point), no marker
     - 24 (as R18)
   * - 5_eco2, final
     - as T55's first final round: 73 nets keep their wires, 22 routed
       again
     - no marker (744 s); pass 1 took the wires off the 11 nets that broke
       the rule again and routed clean (325 s); pass 2 clean (153 s)
     - 11, 1, 1
   * - 5_eco3, final
     - 5 cells on 13 nets; 2 routed again
     - no marker (194 s)
     - 0
   * - 5_eco, final
     - none
     - no marker (116 s)
     - 0

.. code-block:: text

   SIGNOFF PASS acr_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS xcheck
   PASS scan: all 8 chains shift
   PASS cells
   clock: insertion delay 3.084 ns (limit 3.5), skew 0.421 ns (limit 0.6)
   PASS clock
   PASS rc_slow
   PASS rc_fast
   FAIL margins: place: 2 of 100 endpoints more than 0.2 ns above extracted slack after the 0.90 ns margin, worst 0.356 ns; cts: 1 of 100 endpoints more than 0.2 ns above extracted slack after the 0.55 ns margin, worst 0.258 ns
   PASS equiv: seed_y_pair_ready

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (f617ebd)
     - R20 (c6ef8b4)
   * - Verdict
     - SIGNOFF FAIL, 26 pass
     - SIGNOFF PASS, 28 pass
   * - Setup at ss, hold at ff (ns)
     - +0.634, +0.001
     - +0.632, +0.062
   * - Slew pins at ss
     - 32
     - none (worst ``ANTENNA_2354/DIODE`` 0.730 ns)
   * - Antenna nets
     - 24
     - none
   * - check_clock insertion, skew (ns)
     - 3.107, 0.444
     - 3.084, 0.421
   * - IR drop, VPWR and VGND
     - 0.33%, 0.13%
     - 0.33% (5.87 mV), 0.13% (2.30 mV)
   * - check_margins, placement and tree
     - 2 (0.342 ns), 1 (0.254 ns)
     - 2 (0.356 ns), 1 (0.258 ns)

R20 is the first clean run of the block that sign-off passes. Its final
database carries all three final rounds. The one own check that fails is
the stage margin check, whose cause and three attempts stand in
``signoff/pending`` and the README; its figures moved by at most 0.014 ns
from R18's, since the stages it compares are R18's and only the final
rounds' repairs changed the extracted slacks.

Views of R20
------------

After R20's ``make signoff`` had ended, ``make views RUN_NAME=R20``, ``make
port_timing`` and ``make integration_tables RUN_NAME=R20`` ran in R20's
checkout on its final database, with ``runs/signoff.csv`` (which
``--record`` rewrites) checked out again first, so that the views name
commit c6ef8b4 without a change. Each view names run R20 and commit
c6ef8b4. The port timing passes at all three corners, 460 figures each
within 0.010 ns at ss, 0.005 ns at tt and 0.006 ns at ff of the block's own
timing on sign-off's parasitics. The three SPEF views equal sign-off's
parasitics from their name maps on (``cmp``). The integration notes' tables
are R20's.

Release bars on R20
-------------------

``signoff run signoff/acr_bank.toml --release -j 8`` in R20's checkout, on
R20's products (its own output folder, 20:18 to 20:46):

.. code-block:: text

   SIGNOFF PASS acr_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures equal R20's sign-off. Its ``record`` item read the checkout's
``runs/signoff.csv`` as committed at c6ef8b4, R18's record, since R20's own
record was committed after. ``lock`` had nothing to compare with in that
clone; ``signoff lock`` in the project's checkout passes.

CI22, ``.ci/run`` on a clean clone of cba4c81 (R20's records and documents
in place) with an empty HOME, passed in 1,219 s beside R20r.
