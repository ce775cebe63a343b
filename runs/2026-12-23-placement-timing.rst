Placed timing of the pipelined RTL
==================================

Run ciG, the CI placement of commit 5166277, missed core_clk setup by 8.195 ns
on 17 registers of ``u_accumulator.sums_decayed`` and one of the channel
table. Its worst path ran from the single ``forget_shift`` register through
3.7 ns of buffers to the decay muxes of all three sums words, and then through
the decay subtract, whose gates the placer had strung along the repeated wire
between the far sums macros and the job registers in the hub (about 30
repeaters on the one path).

What changed (commit f6b1cff)
-----------------------------

- RTL: each sums word has its own copy of the forget shift
  (``forget_shift0`` to ``forget_shift2``), marked ``(* keep *)``; synthesis
  passes the mark to the flip-flops, so that the three are not merged. The
  synthesized netlist of the trial holds all six bits. Bench, coverage and
  mutants pass on it (run fn2, ``signoff run --only
  lock,design,bench,coverage,mutants``).
- Placement: the SRAM read-data registers are put under their data pins
  before global placement, and stand there fixed while it runs, instead of
  being moved there after it. The registers named in the set-up's
  ``::macro_side_registers`` (``u_accumulator.sums_decayed``) are put a few
  rows below the read-data registers of their fan-in cone, so that the decay
  logic is placed at its macro and the wire to the hub is the next cycle's
  alone. Detailed placement legalizes both groups afterwards.

Results
-------

Placements with 4 threads on the frozen outline, timing at ss with the stage
margin shown separately.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - core_clk WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - hclk WNS (ns)
     - 20 um windows over 0.9 / 0.8 density
   * - ciG
     - commit 5166277, timing-driven
     - -8.195
     - -51.2
     - 18
     - +6.316
     - not counted
   * - T1
     - commit f6b1cff, timing-driven
     - -0.315
     - -0.315
     - 1 (``u_regs.channel_group[8].read_a[1]``)
     - +6.341
     - 43 / 96
   * - T2
     - T1 with ``-routability_driven`` (commit c2fe7f3)
     - +1.185
     - 0
     - 0
     - +6.344
     - 42 / 102

Both trials synthesized 57,056 cells. T2's placement also passed the floorplan
check and ``signoff run --early`` (lock, placement, constrained, exceptions,
sdc). The routability mode inflated the cells of congested tiles by 3.6% in its
first round; it did not thin the channel table, which stays the densest part of
the hub in both trials (windows near (1260 to 1400, 960 to 1080) um, against
(1160 to 1260, 900 to 980) um in runB). In runF's global route the congested
gcells of the early iterations lay in the same table (u_regs.channel_group
nets, 102 of 485 reports in the 100 um square at (1100, 900) um).

The density counts come from a script that sums the cell area (taps left out)
by origin in 20 um windows; it is a reading aid and not a check of the project.

Clean runs to global route
--------------------------

Run runG, ``make signoff`` on a clean clone of commit da3e530 (the RTL of
ciG), placed exactly as ciG (-8.195 ns), left -8.175 ns and TNS -688.8 ns after
the clock tree and its repair, and its global route did not converge: 13,330
congested gcells after 5 extra iterations, 8,577 after 30, spread over (1000 to
1700, 800 to 1500) um. It was stopped there.

Run F2, ``make signoff`` on a clean clone of commit c2fe7f3, placed as T2
(+1.185 ns). After the clock tree and repair core_clk read -0.684 ns, TNS
-361.6 ns (hold +0.053 ns at ff): the tree's insertion and skew cost the
placement's margin. Its global route did not converge either: congested gcells
4,916, 2,812, 1,324, 1,660, 4,674, 3,336 and 3,411 after 5 to 35 extra
iterations, 1,200 of the 1,324 at iteration 15 between (1000, 900) and
(1500, 1100) um, in and around the channel table. It was stopped at its
37th iteration; the route stage of that commit ends the run on overflow.

Antenna repair
--------------

Three trials on runF's databases (RTL of c50efa0):

- ant1: ``repair_antennas`` on the detailed routes took 37 s, but the
  detailed route that followed started over (51,770 markers after its first
  iteration, 7.5 minutes with 4 threads), so a repair after detailed routing
  costs about a whole detailed route on this design. Stopped.
- ant2: ``repair_antennas -diode_only`` after global route inserted 2,625
  diodes and then stood in the incremental maze router
  (``GlobalRouter::updateDirtyRoutes``) as runD had. Stopped.
- ant3: the route stage's new step (commit f3098ae): a diode beside each
  pin that ``check_antennas`` marks on the global routes, clock nets left
  out, then legalization and a second global route from scratch. 918
  antenna nets (1,220 pins) before; 1,058 diodes, 162 clock-net pins left;
  the second route converged in 605 s and left 499 nets (672 pins): 116
  pins were marked again, most of them on clock nets, and 556 are new
  ones on nets whose routes moved.

Run F3, a 5% overflow stop
--------------------------

Run F3, ``make signoff`` on a clean clone of commit f3098ae, let the placer run
on to 5% overflow (routability mode kept). Placement took 1,728 s and read
core_clk +1.563 ns, hclk +6.065 ns, with 68,799 cells (taps aside); the
floorplan check and ``signoff run --early`` pass on it (run f3-early). After
the clock tree and repair core_clk read -0.622 ns, TNS -557.8 ns, with hold
+0.050 ns at ff (71,295 cells). The windows over 0.9 density were 49 (88 over
0.8), again in the channel table near (1240 to 1340, 960 to 1020) um. The
densest window there holds six ``buf_16``, two ``buf_12``, three ``buf_8``
and five ``buf_6`` among 31 cells: repair buffers of the table's high-fanout
write and select nets, placed after global placement and legalized into the
table. Global route kept 6,387, 4,717, 2,880 and 3,812 congested gcells after
5 to 20 extra iterations, and the run was stopped, since its route stage (of
that commit) allowed 100 iterations and then a second route.

A global route of F3's placed database without the clock tree (run g5-base)
kept 4,337, 2,439, 1,655 and 2,069 congested gcells after 5 to 20 iterations,
so the tree is not the cause. An incremental global placement of the same
database before it (g5-inc) moved nothing (2 s): the placement is already
within the placer's 5% overflow.

The cause: repair buffers legalized into the channel table (trial T4)
---------------------------------------------------------------------

The placement stage kept the placer's timing repairs virtual
(``-keep_resize_below_overflow 0``), a setting from when the SRAM read-data
registers were moved after global placement. ``repair_design`` then buffered
the channel table's high-fanout nets (the write data to 1,024 entry
flip-flops and the selects of the three 16-to-1 read ports in each of 16
groups) after placement. Its buffers, up to ``buf_16``, sit at the centroids of
their loads, inside the table, and legalization packed them there: the select
branches of F3 each span 230 to 350 um across a table about 350 um wide and
100 um high under the candidate macros.

Trial T4 (commit bbb29ac, placement only) keeps the placer's repairs once its
overflow is below 30% (``-keep_resize_below_overflow 0.3``), so that the
placer spreads their buffers with the other cells. Placement took 1,053 s:

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS placed (ns)
     - windows over 0.9 / 0.8
     - global route of the placed database, no clock tree (run)
   * - F3
     - +1.563
     - 49 / 88
     - 4,337 congested gcells after 5 iterations, 2,069 after 20 (g5-base)
   * - T4
     - +1.590
     - 2 / 6
     - 104 after 5 iterations, none after; 69 s (g5-t4)

Run F4, ``make signoff`` on a clean clone of commit bbb29ac, was started on
this result.

Run F4
------

Run F4 is ``make signoff`` on a clean clone of commit bbb29ac, with ``-j 12``
for the sign-off command. Placement took 1,322 s (other runs shared the
machine) and read core_clk +1.590 ns, as T4. The clock tree reached 3.911 ns
of insertion at ``u_regs.window_exp[3]`` with 0.304 ns of skew (placement
parasitics), and after its repair core_clk read -0.267 ns, TNS -40.0 ns, hold
+0.052 ns at ff. Global route converged in 81 s with no overflow (1,008
congested gcells after 5 extra iterations, 9 after 10). Repair after it took
164 s; then 1,237 antenna nets on the global routes, 1,258 diodes (128
clock-net pins left), a second global route of 85 s with no overflow, and 734
antenna nets. With global-route parasitics core_clk read -1.024 ns, TNS
-1,106.1 ns, hold -0.012 ns. The detailed router's markers after its first
three iterations were 18,021, 17,068 and 7,386 (runF: 66,920, 44,657 and
41,840), about 9 minutes an iteration with 8 threads.

The detailed route then converged: markers 18,021, 17,068, 7,386, 1,332, 459,
161, 54, 19, 19, 11, 11 and 0 after iterations 1 to 12, in 2,795 s (runF left
665 after 12). ``check_antennas`` found 766 nets on the detailed routes (838
pins), so the stage's antenna round ran: ``repair_antennas`` inserted about
5,950 diodes in its five iterations, and the detailed route that followed
started again from its first iteration, with 78,980 markers after it, then
37,665, 32,427, 20,594, 15,712 and 12,940 after iterations 1 to 5, about ten
minutes each; it had not ended when this record was written, so F4 has not
yet reached the final database, GDS or sign-off. Since commit bf9ac18 the
stage runs at most this one round.
