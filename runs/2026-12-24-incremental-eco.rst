Incremental ECO rounds, trials T12 to T15 and run R8
====================================================

R7e's ECO rounds routed every signal net again whenever more than 150 nets
changed. On R7's routes those full reroutes took 3,288 s and 3,507 s and
left 18 and 454 markers, and the final round's incremental route could not
converge from them. This record tries incremental routes in every round on
R7's routed database (``5_route.odb``, commit 4f554c6's route stage, 0
markers, extracted by the flow's OpenRCX rules) and reports R8, ``make
signoff`` on a clean checkout of commit 2e12469.

Trials on R7's routes
---------------------

Every trial reads R7's ``5_route.odb`` and its extracted SPEF of both
corners; the figures are the ECO script's own log lines, not sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Script
     - Changes
     - Router
   * - T12
     - commit d4580b6 (first round, incremental route)
     - 593 padding buffers removed, 69 added; 322 new or resized cells on
       730 nets, 143 diodes
     - stopped on ``RESET_B`` of a ``u_regs`` register (``DRT-1231``); after
       the wires of its net ``net36220`` came off, the second call in the
       same session read 15,696, 9,293 and 8,750 markers after iterations
       0 to 2; stopped by hand
   * - T13
     - commit d4580b6, final round
     - 242 cells on 338 nets, 143 diodes
     - the same stop on the same pin; the second call read 13,125 and 7,379
       markers after iterations 0 and 1; stopped by hand
   * - T14
     - T13 with ``net36220``'s wires taken off before the global route ends
     - as T13
     - no stop; 8,398, 2,913, 2,742, 1,827, 1,006, 533, 352, 296, 157, 78,
       26 and 20 markers after iterations 0 to 11, 1,630 s beside other
       runs; the round kept its input, since 12 iterations left markers
   * - T15
     - commit e58c85c (first round; a stop on a pin without access point
       ends the session with status 3 and the round runs again with that
       net unrouted)
     - as T12
     - the first try stopped on the same pin and ended with status 3; the
       second read 10,361 markers after iteration 0; stopped by hand to
       free the cores for R8

So a second ``detailed_route`` in a session whose router stopped on a pin
without access point does not converge, while the same change routed from
the start converges. Commit e58c85c makes a round that meets the stop name
the pin's net and end with status 3, and make then runs the round again with
that net's wires off; commit 2e12469 lets the router run up to 20 iterations
(T14 fell by half about every iteration at the end) and drops the second
balancing round, which on R7e changed 63 and 93 padding buffers against the
first round's 593 and 69.

Run R8
------

R8 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of
commit 2e12469 with an empty build folder, from 09:46 to 13:06 (200 minutes).
Its stages before the ECO match R7's (the same placement, 1.425 ns of
core_clk slack and 6.153 ns of hclk slack, and the same tree, 3.593/0.306 ns
on estimates); the global route's clock-net trace of commit dd91b39 took 93
diodes off clock nets (R7: 167) and left 35 antenna nets. Detailed route:
2,149 s, no marker, 137 antenna nets.

.. list-table::
   :header-rows: 1

   * - ECO round
     - Changes
     - Router
     - Antenna nets after
   * - first
     - 587 padding buffers removed, 96 added; 339 new or resized cells on
       767 nets, 126 diodes (35 clock-net pins without)
     - three tries: the first stopped on two ``RESET_B`` pins (the script
       named the first, ``net36220``), the second on the other
       (``net36263``); the third routed in 1,514 s to no marker in its 14th
       marker report (7,571, 2,297, ... 38, 38, 0)
     - 145 before, 72 after
   * - final
     - 65 new or resized cells on 84 nets, 45 diodes (34 clock-net pins
       without); the tree kept
     - one try, 2,533 s to no marker in the last of the 21 marker reports
       that the iteration limit allows (3,912 at the first, 149 in four
       reports in a row, 314, 34, 10, 0): the limit of 20 was just enough;
       diode passes of 12 and 1 diodes routed in 236 s and 146 s, no marker
     - 43 after the route, 35 and 34 after the passes

Sign-off (``SIGNOFF FAIL``, 26 pass): setup +0.781 ns (output ``scan_out[6]``)
and +1.104 ns register to register at ss, hold +0.047 ns at ff, in both
modes; IR drop VPWR 0.31% (5.52 mV), VGND 0.12% (2.16 mV); 159.0 mW at tt;
routing, drc, lvs, parasitics, clocks (port skew 0.175 ns, clock-pin slew
130 ps at tt), equivalence, crossings, gate-level simulation and mutants
pass. Electrical fails: 9 slew pins at ss in each mode (worst
``clock_region_45/A`` 1.025 ns; 7 clock region buffer inputs, and
``place37222/A`` 0.844 ns and ``place38126/A`` 0.767 ns), no capacitance pin,
tt and ff clean; the six pending rows of R4c for tt, ff slew and ss
capacitance no longer had a failure under them, which sign-off counts as a
failure (removed since). Antenna: 34 nets, all clock nets (met3 trunk wires
into clock region buffers, repeaters and padding buffers, ratios up to 738
against 400).

Own scripts after sign-off: xcheck, scan_test (8 chains), check_cells and
check_rc pass; check_rc on R8's routes, 69,920 signal nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Slow C
     - Fast C
     - R
   * - met1
     - +2.7%
     - -0.2%
     - -2.7%
   * - met2
     - +4.0%
     - +0.6%
     - -1.8%
   * - met3
     - +2.5%
     - +2.1%
     - -1.0%
   * - met4
     - -0.2%
     - -2.5%
     - -0.5%
   * - mcon, via, via2, via3
     -
     -
     - within 0.1%

check_clock: latest sink ``u_estimator.hold_first[2]`` at 3.519 ns (limit
3.5), earliest ``u_accumulator.job_sums[99]`` at 3.016 ns, skew 0.503 ns
(limit 0.6), with sign-off's ss parasitics. check_margins: placement 10 of 100
endpoints more than 0.2 ns above extracted slack (worst 0.591 ns at
``u_estimator.lanes[0].lane_multiplier.product[46]``, 2.881 ns at the stage,
1.840 ns extracted), tree 7 (worst 0.429 ns at ``scan_out[6]``), global route
passes (worst excess -0.137 ns).

Compared with R4c, the last run that reached sign-off, slew pins at ss fell
from 183 to 9 and capacitance pins from 10 to 0, antenna nets from 596 to 34,
setup slack rose from +0.089 ns to +0.781 ns, and skew from 0.615 ns to
0.503 ns, while the insertion delay rose from 3.494 ns to 3.519 ns.

Views: ``make views RUN_NAME=R8`` on R8's final database beside its sign-off
(3.5 minutes), then ``make port_timing`` and ``make integration_tables``
after it; the tables in *Bosunchair-ACR integration notes* come from them.

R8r: ``signoff run signoff/acr_bank.toml --only electrical,antenna`` on R8's
products with R8's pending rows (own output folder), after the stale rows
came out: both checks ``OPEN`` (9 slew pins at ss in each mode, 34 antenna
nets), no failing item. A restart of two checks, not a clean run.
