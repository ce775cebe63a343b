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
T56 their fix, and R20 started from a clean clone of c6ef8b4. CI20,
``.ci/run`` on a clean clone of 9eef558 with an empty HOME, passed in
1,233 s beside R19 and the trials.
