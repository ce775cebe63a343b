Pipelining after the freeze
===========================

The placement of run runC (commit 6200137, RTL of c50efa0) missed setup at ss
by up to 3.636 ns on 976 core_clk endpoints (TNS -720.0 ns). runB, the same RTL
placed at the default overflow, read -2.382 ns and TNS -147.5 ns. The failing
registers fell into a few groups, by total negative slack:

.. list-table::
   :header-rows: 1

   * - Register group
     - Endpoints
     - Worst (ns)
     - Cause
   * - ``u_estimator.slot_delay``
     - 107
     - -1.87
     - job take fanned out through about 6 ns of buffers to some 450 job registers
   * - ``u_estimator.corrected_y``, ``corrected_xy``
     - 63
     - -3.18
     - 51-bit add and saturation after the carry-save rows
   * - ``u_accumulator.job_sums``
     - 65
     - -3.64
     - ``u_regs.forget_k`` spread over 3.7 ns of buffers, then the decay, then 2 ns of wire
   * - ``u_regs.channel_group``
     - 115
     - -1.06
     - ``test_mode`` through the reset bypass, timed only in the flow
   * - ``u_estimator.seed_error``, ``seed_residual``
     - 103
     - -3.01
     - mean, offset and saturation in one cycle
   * - ``u_regs.reg_rdata``, ``rejects``, ``dropped``
     - 49
     - -2.25
     - register read select; 32-bit ripple increments

What changed
------------

The estimator keeps local copies of its configuration, decodes the product
tags one-hot a stage early, adds wide sums in pairs and registers them before
saturation, gives the seed mean and offsets stages of their own, forms its
shifts from the leading one and takes the next job only when idle. The intake
registers its media-time carry-save tree after four levels. The accumulator
keeps a copy of the forget shift and does the decay in the second read
register. The register bank counts in two 16-bit halves, registers its address
decode and its configuration read word, and the bridge strobes it a cycle
later. The flow's SDCs put a false path from ``test_mode``, which both sign-off
modes hold by case analysis (commit d3c43c5). Every record and update stays
bit-exact; a sweep takes 12,326 cycles (11,304 before) of the 15,552 allowed.

Results
-------

Placements with the flow of main at the time (10% overflow), 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - core_clk WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Synthesized cells
   * - runC
     - c50efa0 (spread placement)
     - -3.636
     - -720.0
     - 976
     - 54,347
   * - timing-1
     - first round
     - -4.656
     - -49.9
     - 406
     - 57,307
   * - timing-2
     - decay in the second register, decode registered
     - -3.298
     - -9.6
     - 4
     - 57,587
   * - timing-3
     - timing-2 with group and entry fields registered and a three-way decay
     - -2.686
     - -19.7
     - 16
     - 56,826
   * - ciG
     - commit 5166277 (timing-3 without the three-way decay)
     - -8.195
     - -51.2
     - 18 (17 ``sums_decayed``, 1 ``channel_group``)
     - 56,906

In timing-1 the new worst path ran from a decay register left by the far sums
macros along about 8 ns of repeated wire, and paths from ``test_mode`` to reset
pins missed by up to 1.77 ns. In timing-2 and timing-3 the last misses are the
sums decay (``u_accumulator.sums_decayed``): the forget shift's buffer tree of
2 to 4 ns, then the subtract spread along about 6 ns of wire towards the job
registers. Yosys merged the three-way decay of timing-3 back into one subtract
with a muxed operand (``opt_share``), so it was taken out again. On the CI
placement of the committed RTL (ciG) the same stage reads -8.195 ns: the
forget shift runs through 3.7 ns of buffers, then the subtract and its select
through about 12 ns of gates and repeaters. This stage is the next change, by
splitting the subtract across the two read stages or by placing the stage
beside the sums macros.

An extra accumulator stage made two checks of the bench's ``indirect`` run
fail (``line 879 took alternative 1 of tag 103, but line 874 took alternative
0``): the bench ties the estimator's read of a channel's enable to the cycle
that the specification's sweep table gives. It was taken back.

Not run on this RTL: equivalence, crossings, gate-level simulation and the
rest of sign-off. The whole sign-off run of this session (run runF) is of the
RTL of c50efa0.
