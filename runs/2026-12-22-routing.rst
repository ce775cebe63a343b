Routing the frozen design
=========================

The frozen RTL (commit c50efa0) had not been routed. On run runA, a design
close to it, the detailed router went from 63,635 markers after its first
iteration to 463 after iteration 11 and 184 after iteration 14, and each of the
last iterations took 10 to 13 minutes although few markers were left. The
markers were met1 shorts and spacing:

::

    [INFO DRT-0199]   Number of violations = 184.
    Viol/Layer        met1   met2
    Metal Spacing       61      9
    Short               99     15
    [INFO DRT-0267] cpu time = 00:14:06, elapsed time = 00:12:01

That run wrote no marker report, so where they sat was not read.

Spread placement (run runC, rejected)
-------------------------------------

Cell density of runB's placement in 20 um windows (cells by area, taps
aside) showed windows at full density in the hub near (1200, 900) um and
under ``u_cand2`` and ``u_sums0`` between the core's south edge and their pin
faces (up to 319 pins in one window), although the standard cells fill only
about a sixth of the free core. The placer stops at 10% overflow, and that
overflow sat in those windows.

Run runC (commit 6200137, ``make signoff`` on a clean clone) let the placer run
on to 5% overflow and kept one free site beside every cell in each
legalisation. It did not serve:

.. list-table::
   :header-rows: 1

   * - Figure
     - runB (10% overflow)
     - runC (5%, padded)
   * - windows over 0.9 / 0.8 density
     - 29 / 61
     - 6 / 41
   * - placed core_clk WNS, TNS
     - -2.382 ns, -147.5 ns
     - -3.636 ns, -720.0 ns
   * - congested gcells in the global route's report
     - 485 after 5 extra iterations, none after 30 (runD)
     - 3,891 after 20 extra iterations, not falling

The congested gcells lay in the hub, 2,456 of them between (1000, 800) and
(1400, 1000) um. Spreading the hub lengthened its wires as much as it thinned
its cells, and the worse slack brought more repair buffers. Global route was
stopped at its 29th extra iteration, and the flow went back to the placement
of runB (commit 352ae41).

Antenna repair after global route (runs runD and runE)
-----------------------------------------------------

Run runD continued runB, a ``make signoff`` on a clean clone of commit 17d4f45,
whose scripts through the clock tree are those of the current flow. Its
products through the clock tree were kept and the clone brought to commit
bdc5ca8 for global route onwards. Global route converged with no overflow in
235 s, and repair took 370 to 420 s. Antenna repair then found 882 nets,
added 495 jumpers on 439 nets and 2,105 diodes, and its reroute of the changed
nets had not ended 90 minutes later (``grt::GlobalRouter::updateDirtyRoutes``
in maze routing, one core busy). Run runE, the same stage with
``repair_antennas -allow_congestion``, stood at the same point 15 minutes after
its diodes. Both were stopped, and the stage now only counts the antenna nets
(commit 4e79237).

Detailed route (run runF)
-------------------------

Run runF is runD's stage without antenna repair, then ``detail_route.tcl`` of
commit bdc5ca8, which stops after iteration 12 so that a route that has not
converged still reaches the GDS and sign-off. Global-route slack after repair
was -3.239 ns (TNS -2703 ns) with global-route parasitics, against -2.079 ns
before it, and hold +0.051 ns.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 8
     - 9
     - 10
     - 11
   * - Markers
     - 66,920
     - 44,657
     - 41,840
     - 14,470
     - 3,070
     - 2,224
     - 1,513
     - 851

The router ended after iteration 12 with 665 markers, in 6,108 s with 8
threads while other runs shared the machine, and 802 antenna nets. With the
flow's own extraction at the slow corner, core_clk WNS was -2.393 ns. Filler,
supply connection and the GDS (123 MB) followed, and the whole sign-off run of
the next section ran on them. The marker reports of each iteration were not
read.

Whole sign-off run on runF
--------------------------

``signoff run signoff/acr_bank.toml --record -j 12`` ran on runF's final
database and GDS, with the configuration and bench of commit bdc5ca8 (RTL of
c50efa0). Its check lines:

::

    FAIL  electrical   11 of 19 items passed
    FAIL  slack        47 of 49 items passed
    FAIL  antenna      0 of 1 items passed
    FAIL  clocks       14 of 17 items passed
    FAIL  routing      4 of 11 items passed
    FAIL  lvs          10 of 11 items passed
    FAIL  drc          3 of 7 items passed
    FAIL  record       0 of 1 items passed (a stale pending row)
    SIGNOFF FAIL acr_bank (not signed off): 21 passed
    PASS  design, size, bench, structure, crossings, equiv, parasitics, grid,
          corners, macros, placement, constrained, coverage, exceptions, sdc,
          gatesim, power, mutants, ir, rtl

- slack: setup in func at ss -2.4065 ns, ``u_regs.forget_k[0]`` to
  ``u_accumulator.job_sums[35]``, 43 of 18,124 endpoints missing by 20.41 ns
  in all; setup in shift and hold at every corner pass. The pending rows for
  shift setup and for port skew were stale (nothing fails under them).
- routing: all 591 marker places lie between (1100, 800) and (1400, 1100) um,
  277 of them in the 100 um square at (1200, 900), where runB's placement had
  20 um windows at full density. 348 are met1 shorts, 3 of
  them with VGND.
- antenna: 802 nets, for example ``_01575_`` on met3 at
  ``u_estimator.slots[2].residual_value[14]`` (ratio 1696.55, at most 400).
- electrical: 350 pins over the 0.75 ns slew limit at ss (worst 3.283 ns at
  ``_62796_/B1``) and one pin over its capacitance limit.
- clocks: clock-pin slew at tt 226.35 ps at
  ``u_regs.class_entry[3].ticks[10]``, 1,366 of 6,948 pins over 150 ps.
- drc: 95 met1 and 19 met2 spacing errors, 3 met3 spacing errors and one met1
  area error, around (1260, 1000) um among the router's markers. The run took
  27 minutes, drc alone 1,642 s.
- lvs: 71 shorts, for example VGND with ``_38754_`` at ``_85292_/Y``
  (1298.35, 907.12) um, among the router's markers.

Own checks on runF, run by hand with sign-off's ss parasitics:
``make check_cells`` passes (47 hold buffers, all delay gates or buffers; no
diodes, since antennas were not repaired); ``make check_clock`` fails with
insertion 4.179 ns at ``u_regs.channel_group[0].read_ahb[0]`` and skew
0.942 ns; ``make scan_test`` shifts all 8 chains of the final netlist;
``make check_margins`` fails because 96 of the clock-tree stage's and 93 of
the global-route stage's 100 worst endpoints are scan-enable pins, which have
no sign-off slack. The layer RC check and ``make views`` were not run.
