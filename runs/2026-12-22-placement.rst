Placement and trial clock tree, first netlists
==============================================

Three placements of the full netlist decided the floorplan, the number of
multipliers and the next work on the clock tree. Figures are at ss 1.60 V
100 C with 5% OCV and 0.40 ns setup uncertainty, ideal clocks for placement
and placement parasitics.

Size and multipliers
--------------------

Synthesis of the full RTL at each ``MULTIPLIERS`` value (Yosys, flat, ss):

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - Cells
     - Flip-flops
     - Cell area (mm2)
   * - 1
     - 54,053
     - 6,503
     - 0.395
   * - 2
     - 58,572
     - 6,707
     - 0.427
   * - 3
     - 64,856
     - 6,911
     - 0.463

Every value lies above the planned 38,000 cells, so ``MULTIPLIERS = 1`` comes
nearest. It is the top's default from commit 17cdcf7. The estimator then takes
47 cycles an update and the workload's sweep 11,304 cycles, inside the limit of
15,552. About 6,500 flip-flops carry the channel table, the update FIFO and the
estimator's operand registers; they, not the multipliers, make most of the
area. The placed count (56,244 cells without taps, run ci-65aad5c) includes
port buffers and repair buffers.

Read-data registers
-------------------

In place-1 the placer left the SRAM read-data registers in the hub, up to
2 mm from their macros, which gave +2.66 ns of setup slack but does not follow
the plan. place-2 moves them to one or two rows under each macro's data pins.
The worst path then became the accumulator's add chain from
``u_sums0.dout_q[3]`` to ``u_accumulator.job_sums[61]`` at +1.184 ns.

Synthesis had merged the read-data registers in front of the accumulator's
x-squared tables into the tables' read ports, which moved them behind the
table logic (``Checking read port address ... merged address FF to cell`` in
the Yosys log). Synthesis now runs with ``-nordff`` (commit 127245a), and every
SRAM output bit drives exactly one flip-flop.

Trial clock tree
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Latest sink (ns)
     - Skew (ns)
     - SRAM clk0 (ns)
   * - place-1
     - 3.489
     - 0.414
     - 3.13 to 3.42
   * - place-2
     - 3.897
     - 0.653
     - 3.53 to 3.68

The budget is 3.5 ns and 0.6 ns. The tree builder puts the 26 clock gates on a
tree of their own and balances it with chains of ``clkbuf_16`` (about 1 ns at
ss), so the gated channel-table flip-flops of ``u_regs`` arrive last. The SRAM
pins are not the late sinks, so moving the rings closer would not help. Sink
clustering settings, ``-balance_levels`` and ``-no_insertion_delay`` were tried
and did not meet the budget; a root buffer beside the pin saved about 0.35 ns
and is kept. The next step is to place each clock gate beside its registers and
drive the gates from the register tree.

The trial tree also placed the tree builder's dummy loads (``inv`` and
``bufinv`` cells) on 156 clock nets; the project's cell-list check fails on
them, since only ``clkbuf``, ``clkinv`` and ``sdlclkp`` may stand there.

Check run
---------

ci-65aad5c is ``.ci/run`` on a clean clone of commit 65aad5c (20 minutes):
lock, design, bench and mutants pass; placement took 664 s and closes
core_clk at +1.832 ns (+1.382 ns after the 0.45 ns placement margin) and hclk
at +7.152 ns; ``signoff run --early`` on the placed database passes lock, sdc,
constrained, exceptions and the tap rule (SIGNOFF PARTIAL); the floorplan
check passes. Hold, routing and the clock tree were not run there.
