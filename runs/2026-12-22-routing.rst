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

The route took about 8 to 10 minutes an iteration with 8 threads, while other
runs shared the machine. It had not ended when this record was written, so
the GDS, the whole sign-off run, the own checks on the routed netlist and the
hand-off views of the current design were not made. The marker reports of each
iteration were not read.
