First sign-off from a clean checkout
====================================

Run F5 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` on a clean clone of
commit 82c4874, the first that has run from synthesis through the GDS, the
whole ``signoff run`` and the project's own scripts without a hand-made step.
It took 136 minutes: synthesis 1, placement 23, scan 1, clock tree 12, global
route with three diode rounds 15, detailed route 45 (2,722 s, no marker), final
database and GDS 1, sign-off 31 and the own scripts 5. The placement is the
same as F4's (core_clk +1.590 ns placed) and the tree too (3.911 ns latest,
0.304 ns skew with placement parasitics).

Sign-off on F5
--------------

``SIGNOFF FAIL``, 21 checks pass. Setup is met in both modes at every corner:
the worst core_clk path at ss has +0.627 ns (``setup_slack_ns``), where the
RTL of c50efa0 had -2.4065 ns on runF. Routing, drc and lvs failed only on
runF's pending rows, which nothing fails under any more. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - F5
   * - slack
     - hold at ff -0.0132 ns on one of 21,726 endpoints, the scan path
       ``u_regs.low_read[15]`` to ``u_regs.low_read[16]/SCD``, in both modes
   * - electrical
     - slew over 0.75 ns on 222 pins at ss (worst 1.458 ns at
       ``u_estimator.decayed_xy[2]/D`` and the antenna diode on its net) and
       39 at tt; capacitance and the ff corner pass
   * - antenna
     - 544 nets, mostly side-area ratios on met2 and met3 at placement
       buffers (``place28416/A``, 610 against 400)
   * - clocks
     - clock-pin slew at tt over 150 ps on 1,373 of 8,193 pins, worst
       212 ps

The own scripts: ``make xcheck``, ``make scan_test`` (eight chains, 1,156
flip-flops on each core_clk chain and 101 on the hclk chain) and
``make check_cells`` pass. ``make check_clock`` fails with 3.911 ns and
0.304 ns, which came from placement estimates: the Makefile set the
sign-off parasitics after ``scripts/checks.mk`` had already given them an
empty default (fixed in d297c20). Run again by hand with sign-off's ss
parasitics, it reads 4.227 ns insertion and 0.965 ns skew. ``make check_rc``
fails: at the slow corner the table's capacitance is 13.4% above extraction
on met1, 5.8% on met2, 8.0% on met3 and 7.0% below on met4; the via rows
cannot be judged, since the kit's extraction rules carry no via resistance.
``make check_margins`` fails at placement (17 of the 100 worst endpoints more
than 0.2 ns above their extracted slack, worst 0.823 ns) and at the clock tree
(2 of 100, worst 0.484 ns); global route is within.

Changes after F5
----------------

Clock tree (commit ad2346d). Every trunk stage is a clkbuf_16 whose own delay
at ss is about 0.35 ns, so longer stages cost less per millimetre. The trial
tree on F4's placement reads 3.908 ns with F5's settings (run ck1100) and
3.734, 3.727 and 3.689 ns with repeaters 1.8, 2.0 and 2.4 mm apart (ck1800,
ck2000, ck2400); 1.8 mm keeps the repeater inputs near 0.5 ns. The leaves of
40 registers within 150 um gave 0.21 ns clock-pin slew at tt, which sign-off
fails above 150 ps, so leaves are now 20 registers within 100 um and regions
12 taps: no sink over 150 ps at tt with placement parasitics (ck3, against
3,201 of 8,102 with the old leaves), for 3.836 ns latest. Two other trials
made the tree slower: gate copies of 10 registers driving their registers
directly (ckg, 4.593 ns before padding, 256 regions) and gate copies of 20
within 100 um (ck4, 3.895 ns).

Route stage (commit 11d4990). OpenROAD's ``repair_antennas``, with jumpers,
now ends on the uncongested placement and took F4's 1,237 antenna nets to 9 in
111 s (rt2), where three rounds of the flow's own diodes left 474 (R5). It
puts diodes on clock nets too, which the cell lists forbid, so those are taken
off again. A ``repair_design`` on the global routes' own parasitics leaves 7
slew pins where the repair on SPEF-annotated routes left 565 (rt3); after the
antenna repair it stops on EST-0104 (rt5, rt6), so it runs before it. On F4's
database the stage ends with 55 antenna nets and 114 slew pins (rt4).

ECO stage (commit 5f641d0). Extraction runs in a session of its own, since
inside the ECO session it left wires that the router rejected (DRT-1010). The
ECO repairs slew and hold on the extracted corners, legalizes only the new and
resized cells and routes their nets again. On F5's database it changed 115
cells (213 slew violations, 3 hold endpoints); the router then stopped on a
pin without access point (DRT-1231) beside a resized register, and the retry,
with the wires taken off the 7,410 nets within 10 um of a changed cell, went
from 26,249 markers to 7,700 in three iterations (9 minutes) before the trial
was stopped to free the cores for F6e.

Runs F6, F6e and F6e2
---------------------

F6 restarts F5's products at the clock tree with commits ad2346d and 11d4990.
F6e continues F6's routed database through one ECO round (commit 5f641d0), and
F6e2 continues F6e's ECO database through the second round (commit 2d219f5).
Each ran ``make signoff`` in a clean clone whose unchanged sources were dated
before the copied products, so that make rebuilt only from the changed stage;
placement is F5's, since the placement stage's inputs are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - F5
     - F6
     - F6e
     - F6e2
   * - Latest sink after the tree, placement parasitics (ns)
     - 3.911
     - 4.021
     - 4.021
     - 4.021
   * - Insertion and skew, sign-off's ss parasitics (ns)
     - 4.227, 0.965
     - not run
     - 4.034, 0.743
     - 4.046, 0.755
   * - Antenna nets on the global routes
     - 474
     - 49
     - 49
     - 49
   * - Antenna nets at sign-off
     - 544
     - 264
     - 263
     - 268
   * - Setup, sign-off (ns)
     - +0.627
     - +1.107
     - +1.107
     - +1.107
   * - Hold at ff, sign-off (ns)
     - -0.0132 (1 endpoint)
     - -0.0045 (1 endpoint)
     - +0.045
     - +0.045
   * - Slew pins over 0.75 ns, ss and tt
     - 222, 39
     - 36, 0
     - 43, 7
     - 33, 5
   * - Capacitance pins over the limit, ss
     - 0
     - 0
     - 2
     - 1 (``wire43642``, 83.7 fF)
   * - Clock-pin slew over 150 ps at tt
     - 1,373 of 8,193
     - 0
     - 0
     - 0
   * - Router markers after detailed route
     - 0 (2,722 s)
     - 0 (2,758 s)
     - 0 (ECO 821 s)
     - 0 (ECO 491 s)

The smaller leaves cleared the clock-pin slew at tt, but the final tree's
latest sink rose to 4.021 ns, 0.11 ns above F5's, where the trial on the
placement had promised 3.836 ns: the gate copies still group 40 registers
within 150 um, so each now drives two to five leaves over longer wires
(``gate_copy152`` at 0.69 ns with 92 fF), and that is the next change for the
tree. The ECO's first round mended the hold miss and F6's slew pins, but two
of its own buffers (``wire43631``, ``wire43632``), sized on estimated wires,
came out at 1.63 ns slew and 89 fF once routed; the second round repaired on
the first round's extraction and changed 9 cells, which left 33 slew pins at ss
(worst 1.535 ns at ``place36286/A``, still behind ``wire43632``) and one
buffer of its own over its capacitance limit. check_margins passes on F6e and F6e2 with sign-off's
parasitics (worst excess 0.062 ns at the clock tree). check_rc still fails,
since its table was not changed.

Not run or not judged: the antenna rules are not repaired after the detailed
route; the layer RC table was not recalibrated, so the capacitance rows of
check_rc stand as on F5; the via rows of check_rc cannot be judged.
