run,commit,stage reached,cells,core_clk WNS (ns),core_clk TNS (ns),hold WNS (ns),overflow,DRC markers,utilization (%),record
place-1,working tree before 17cdcf7,trial clock tree,"55,026 synthesized",+2.66,0.00,not run,not run,not run,45.0 start,2026-12-22-placement.rst
place-2,working tree before 65aad5c,trial clock tree,"58,572 synthesized",+1.184,0.00,not run,not run,not run,46.2 placed,2026-12-22-placement.rst
ci-65aad5c,65aad5c,placement,"54,053 synthesized; 56,244 placed",+1.832,0.00,not run,not run,not run,46.2 placed,2026-12-22-placement.rst
cov-781abbf,781abbf,coverage only,,,,,,,,
flow-6b8a6ff,6b8a6ff,clock tree and global route (LEF wire estimate),"53,865 synthesized",+1.029 after tree; -3.128 after global route,-6550.6 after global route,+0.027,0 (28 extra iterations),not run,49 placed,2026-12-22-wire-estimate.rst
drt-6b8a6ff,6b8a6ff,detailed route of flow-6b8a6ff,"53,855 synthesized",-2.021 extracted by the flow,-1171.5,-0.010,0,0 router markers; 57 antenna nets,76 with filler,2026-12-22-wire-estimate.rst
signoff-trial,6b8a6ff judged at 3ca6234,whole sign-off run on drt-6b8a6ff,"53,855 synthesized",-3.636 (hold_addr to reg_rdata),252 endpoints miss by 146.8 in all,+0.012,0,drc pass; 57 antenna nets,cell area 0.564 mm2,2026-12-22-first-signoff.rst
place-rc,working tree before 3ca6234,clock tree and global route,"53,865 synthesized",-1.490 placed; -1.620 after tree; -3.631 global route,-171.5 after tree,+0.037 after tree,not judged (repair crashed GRT-0013),not run,49 after tree,2026-12-22-wire-estimate.rst
place-rc2,3ca6234,placement and scan,"RTL of 6b8a6ff",-2.302 placed,-73.4,not run,not run,not run,48 placed,2026-12-22-clock-tree.rst
clock-7b0916a,7b0916a clock stage on place-rc2,clock tree,,-1.240 after tree,-2.90,+0.053,not run,not run,,2026-12-22-clock-tree.rst
runA,884df36 with the route adjustments of 17d4f45,global route,"54,635 synthesized",-2.850 placed; -1.320 after tree; -2.428 global route,-5187.6 global route,+0.013,0 (20 extra iterations; 33 without converging at 0.45/0.35/0.10/0.10),not run,49 after tree,2026-12-22-first-signoff.rst
runB,17d4f45 (make signoff on a clean clone),global route,"54,347 synthesized; 64,982 placed; 67,000 after the tree",-2.382 placed; -0.839 after tree; -2.079 global route before repair,-104.4 after tree; -2257.8 global route,+0.046 (ff) after tree,0 (global route 284 s),not reached,49 placed,2026-12-22-first-signoff.rst
ci-17d4f45,17d4f45,.ci/run on a clean clone,"54,347 synthesized",,,,,,,README.md
xcheck-c50efa0,c50efa0,tests/xcheck (Icarus four-state) and tests/scan on runB's clock tree,,,,,,,,README.md
ci-eaf622a,eaf622a,.ci/run on a clean clone (25 min 30 s),"54,347 synthesized",,,,,,45.0 start,README.md
runC,6200137 (make signoff on a clean clone),"global route, stopped","54,347 synthesized",-3.636 placed; -1.303 after tree,-720.0 placed; -274.3 after tree,+0.048 (ff) after tree,"3,891 congested gcells after 20 extra iterations, stopped at 29",not reached,49 placed,2026-12-22-routing.rst
runD,"runB's products through the tree, bdc5ca8 from global route","antenna repair after global route, stopped","54,347 synthesized",-2.079 global route before repair,-2257.8 global route,-0.036 global route before repair,0 (235 s),not reached,49 after tree,2026-12-22-routing.rst
runE,"as runD, repair_antennas -allow_congestion","antenna repair after global route, stopped","54,347 synthesized",,,,0,not reached,,2026-12-22-routing.rst
runF,"as runD, antenna repair left out (as commit 4e79237)",detailed route to iteration 12,"54,347 synthesized",-3.239 after repair (global-route parasitics),-2703.3,+0.051,0 (237 s); 882 antenna nets not repaired,"66,920 after iteration 0; 851 after iteration 11",49 after tree,2026-12-22-routing.rst
timing-1,working tree on f74ee29 (first pipelining round),placement,"57,307 synthesized",-4.656 placed,-49.9,not run,not run,not run,50 placed,2026-12-22-pipelining.rst
timing-2,working tree on d3c43c5 (second round),placement,"57,587 synthesized",-3.298 placed,-9.6,not run,not run,not run,,2026-12-22-pipelining.rst
timing-3,working tree on d3c43c5 (third round),placement,"56,826 synthesized",-2.686 placed,-19.7,not run,not run,not run,,2026-12-22-pipelining.rst
ciG,5166277 (.ci/run on a clean clone; 30 min 26 s),"placement and --early; failed at check_floorplan (starting utilization 45.7%)","56,906 synthesized",-8.195 placed (u_accumulator.sums_decayed),-51.2,not run,not run,not run,50 placed,2026-12-22-pipelining.rst
signoff-runF,bdc5ca8 configuration on runF's final database,"whole sign-off run (-j 12); slack, routing, antenna, electrical, clocks, lvs fail","54,347 synthesized",-2.4065 extracted (func ss),"43 of 18,124 endpoints, 20.41 in all",hold passes,0,"591 marker places, 71 LVS shorts, 802 antenna nets",76 with filler,2026-12-22-routing.rst
T1,f6b1cff (working tree before the commit),placement,"57,056 synthesized",-0.315 placed,-0.315,not run,not run,not run,50 placed,2026-12-23-placement-timing.rst
T2,c2fe7f3 (working tree before the commit),"placement, floorplan check and --early","57,056 synthesized",+1.185 placed,0.000,not run,not run,not run,50 placed,2026-12-23-placement-timing.rst
fn2,3b05896,"signoff run --only lock,design,bench,coverage,mutants (-j 3)","57,056 synthesized",,,,,,,2026-12-23-placement-timing.rst
runG,da3e530 (make signoff on a clean clone),"global route, stopped","56,906 synthesized",-8.195 placed; -8.175 after the tree,-688.8 after the tree,+0.049 (ff) after the tree,"8,577 congested gcells after 30 extra iterations, stopped",not reached,51 after the tree,2026-12-23-placement-timing.rst
F2,c2fe7f3 (make signoff on a clean clone),"global route, stopped","57,056 synthesized",+1.185 placed; -0.684 after the tree,-361.6 after the tree,+0.053 (ff) after the tree,"1,324 congested gcells after 15 extra iterations, 4,674 after 25, 3,336 after 30; stopped",not reached,50 after the tree,2026-12-23-placement-timing.rst
ant3,f3098ae route stage's diode step on runF's global-route database,"global route, diodes, global route again",,,,,"0 after both routes (735 s, 605 s)","918 antenna nets before, 499 after 1,058 diodes (162 clock-net pins left)",,2026-12-23-placement-timing.rst
F3,f3098ae (make signoff on a clean clone),"global route, stopped","57,056 synthesized",+1.563 placed; -0.622 after the tree,-557.8 after the tree,+0.050 (ff) after the tree,"6,387, 4,717, 2,880 and 3,812 congested gcells after 5 to 20 extra iterations; stopped",not reached,50 after the tree,2026-12-23-placement-timing.rst
xcheck-f6b1cff,85c18f7 (RTL of f6b1cff),tests/xcheck (Icarus four-state),,,,,,,,README.md
f3-early,85c18f7 configuration on F3's placed database,signoff run --early and the floorplan check,"57,056 synthesized",,,,,,,2026-12-23-placement-timing.rst
g5-base,85c18f7 configuration on F3's placed database,global route without the clock tree,,,,,"4,337, 2,439, 1,655 and 2,069 congested gcells after 5 to 20 extra iterations",not run,,2026-12-23-placement-timing.rst
T4,bbb29ac (working tree before the commit),placement,"57,056 synthesized",+1.590 placed,0.000,not run,not run,not run,50 placed,2026-12-23-placement-timing.rst
g5-t4,bbb29ac configuration on T4's placed database,global route without the clock tree,,,,,"0 (69 s; 104 congested gcells after 5 extra iterations)",not run,,2026-12-23-placement-timing.rst
F2b,"F2's products through the tree, route stages of 85c18f7","global route, stopped","57,056 synthesized",,,,"3,411 congested gcells after 35 extra iterations; stopped",not reached,,2026-12-23-placement-timing.rst
R5,working tree of the three-round antenna step on F4's clock-tree database,global route with three antenna rounds,"57,056 synthesized",-0.885 after repair (global-route parasitics),-1290.9,-0.015,0 (83 s; each round 85 to 89 s),"antenna nets 1,237, 734, 564, 474",,2026-12-23-placement-timing.rst
F4,bbb29ac (make signoff on a clean clone),"detailed route to no marker (iteration 12, 2,795 s); antenna round not ended (12,940 markers after its fifth iteration)","57,056 synthesized; 69,146 placed",+1.590 placed; -0.267 after the tree; -1.024 after global-route repair (global-route parasitics),-40.0 after the tree; -1106.1 after global-route repair,-0.012 after global-route repair,"0 (81 s; 85 s with the diodes)","18,021 after the first iteration, 7,386 after the third, 0 after the twelfth; 766 antenna nets after detailed route",50 placed,2026-12-23-placement-timing.rst
t4-early,bbb29ac configuration on T4's placed database (F4's placement),signoff run --early and the floorplan check,"57,056 synthesized",,,,,,,2026-12-23-placement-timing.rst
f4-cells,bbb29ac,scripts/check_cells.tcl on F4's global-route database,,,,,,,,README.md
F5,82c4874 (make signoff on a clean clone),"GDS, whole sign-off run and own scripts (136 min); SIGNOFF FAIL, 21 pass","57,046 synthesized; 69,146 placed",+1.590 placed; +0.627 extracted (sign-off),,-0.0132 at ff (sign-off),0 (three diode rounds),"0 after detailed route (2,722 s); 544 antenna nets",50 placed,2026-12-23-first-clean-signoff.rst
ck1100,82c4874 clock stage on F4's placement,trial clock tree,,,,,,,,2026-12-23-first-clean-signoff.rst
ck1800,working tree before ad2346d (repeaters 1.8 mm apart),trial clock tree,,,,,,,,2026-12-23-first-clean-signoff.rst
ck2000,working tree before ad2346d (repeaters 2.0 mm apart),trial clock tree,,,,,,,,2026-12-23-first-clean-signoff.rst
ck2400,working tree before ad2346d (repeaters 2.4 mm apart),trial clock tree,,,,,,,,2026-12-23-first-clean-signoff.rst
ckg,working tree before ad2346d (gates of 10 without leaves),trial clock tree (stopped after padding),,,,,,,,2026-12-23-first-clean-signoff.rst
ck3,ad2346d clock stage on F4's placement,trial clock tree,,,,,,,,2026-12-23-first-clean-signoff.rst
ck4,ad2346d with gate copies of 20 within 100 um,trial clock tree,,,,,,,,2026-12-23-first-clean-signoff.rst
rt1,working tree before 11d4990 (diode rounds and a SPEF-based repair after them),global route stage on F4's clock-tree database,,-1.025 (global-route parasitics),,-0.013,0,478 antenna nets; 168 slew pins,,2026-12-23-first-clean-signoff.rst
rt2,working tree before 11d4990 (repair_antennas),global route stage on F4's clock-tree database,,-1.005 (global-route parasitics),,+0.047,0,9 antenna nets after repair_antennas; 44 after a later repair; 348 slew pins,,2026-12-23-first-clean-signoff.rst
rt3,repair_design on global-route parasitics after rt2,design-rule repair on the global routes,,,,,,565 slew pins before and 7 after (110 s),,2026-12-23-first-clean-signoff.rst
rt4,11d4990 route stage on F4's clock-tree database,global route stage,,-1.144 (global-route parasitics),,+0.060,0,55 antenna nets; 114 slew pins,,2026-12-23-first-clean-signoff.rst
rt5,working tree (repair after repair_antennas),global route stage (stopped on EST-0104),,,,,,,,2026-12-23-first-clean-signoff.rst
rt6,working tree (repair after repair_antennas),global route stage (stopped on EST-0104),,,,,,,,2026-12-23-first-clean-signoff.rst
eco2,5f641d0 ECO on F5's routed database,"ECO, router stopped on DRT-1231, retry stopped at 7,700 markers",,,,,,,,2026-12-23-first-clean-signoff.rst
F6,11d4990 (F5's products from the clock tree on),"GDS and whole sign-off run; SIGNOFF FAIL, 21 pass","57,046 synthesized",+1.107 extracted (sign-off),,-0.0045 at ff (sign-off),0,"0 after detailed route (2,758 s); 264 antenna nets",,2026-12-23-first-clean-signoff.rst
F6e,5f641d0 (F6's routed database through one ECO round),"GDS, whole sign-off run, own scripts and make views; SIGNOFF FAIL, 21 pass","57,046 synthesized",+1.107 extracted (sign-off),,+0.045 (sign-off),0,"0 after the ECO's route (821 s); 263 antenna nets",,2026-12-23-first-clean-signoff.rst
F6e2,2d219f5 (F6e's ECO database through the second round),"GDS, whole sign-off run and own scripts; SIGNOFF FAIL, 21 pass","57,046 synthesized",+1.107 extracted (sign-off),,+0.045 (sign-off),0,"0 after the ECO's route (491 s); 268 antenna nets",,2026-12-23-first-clean-signoff.rst
ci5,5f641d0,.ci/run on a clean clone (27 min),,,,,,,,README.md
R1,343941b,"make signoff on a clean clone (157 min): GDS, whole sign-off run, own scripts; SIGNOFF OPEN, 27 pass; antenna 268 nets, electrical open; check_clock 4.046 ns / 0.755 ns, check_rc fail","57,046 synthesized; 74,660 final",+1.107 extracted (sign-off),,+0.045 (sign-off),0,0,49.6 final (sign-off),2026-12-23-closure.rst
hier-343941b,343941b (RTL of F5),"hierarchical synthesis for the size table by unit (58 s)","61,508 hierarchical",,,,,,,2026-12-23-closure.rst
ckA,81ae84d before the pin-buffer limit (eight pin buffers),"trial tree on F5's placement: 3.658 ns before padding, 3.699 ns and 0.300 ns padded (placement parasitics)",,,,,,,,2026-12-23-closure.rst
tndr,343941b with the trunk rule kept,"global route of F6e2's tree: 58 extra iterations in 14 min without clearing overflow, stopped",,,,,not cleared,,,2026-12-23-closure.rst
ecot,81ae84d (ECO stage test on F6e2's routed database),"padding rebalanced (135 removed, 236 added), 264 diodes, 549 cells legalized; stopped before routing",,,,,,,,2026-12-23-closure.rst
rc-81ae84d,81ae84d (layer table) on F6e2's final database,"check_rc: slow C +0.9/+6.2/-2.6/+2.9%, fast -2.4/+0.5/-5.7/-6.8% on met1 to met4, vias within 0.1%; fail",,,,,,,,2026-12-23-closure.rst
R2,81ae84d,"make signoff on a clean clone: through detailed route (2 markers, 197 antenna nets) into the first ECO round's router when work stopped; tree 3.552 ns / 0.300 ns placement parasitics, 3.665 ns unpadded extracted",,-0.852 at global route (flow SDC),-257.3 at global route,-0.022 at global route,0,2 after detailed route,,2026-12-23-closure.rst
ckB,81ae84d with repeaters 2.0 mm apart,"trial tree on R2's placement: 3.521 ns before padding, 3.466 ns and 0.300 ns padded",,,,,,,,2026-12-23-closure.rst
ckC,ckB with near regions below 1.5 mm and pin buffers of 45 loads,"trial tree on R2's placement: 3.621 ns before padding, 3.656 ns and 0.300 ns padded",,,,,,,,2026-12-23-closure.rst
ci6,343941b with the CI branches side by side,".ci/run on a clean clone: pass in 24 min 57 s",,,,,,,,README.md
views-R1,f8bcf8d's view scripts by hand on R1's final database,"abstract, netlist, Liberty and SPEF for ss, tt and ff, GDS; port_timing passes at every corner (460 figures within 0.010 ns)",,,,,,,,2026-12-23-closure.rst
mut-b9abea9,b9abea9,"signoff run --only lock,design,bench,mutants: 29 of 30 caught, 18 of 20 in control logic; survivors 18, 102, 103; tests/equiv proves 18 equivalent (2 min 23 s)",,,,,,,,README.md
ci7,85081a0,".ci/run on a clean clone: pass in 21 min 14 s (placement 1,136 s)",,,,,,,,README.md
mut-f3e1e3e,working tree on f3e1e3e (landing cycle of the testbench),"signoff run --only lock,design,bench,mutants (-j 3, 6 min 53 s): 29 of 30 caught, 18 of 20 in control logic; survivors 18, 102, 103, as mut-b9abea9; 103 fails the equivalence proof (5 min 11 s)",,,,,,,,README.md
R3,f3e1e3e with commit 6754bbe's ECO padding and 2 um retry,"make signoff on a clean clone, stopped in the first ECO round: placement, tree and detailed route as R2's (3.552 ns / 0.300 ns; 2 markers, 197 antenna nets); ECO setup -0.650 ns on extracted parasitics (flow SDC, scan enable paths), router stopped twice on the same RESET_B pin (DRT-1231) after wires came off 4,220 and then 10,025 nets",,-0.650 on extracted (flow SDC),,-0.005 fast,0,2 after detailed route,,2026-12-23-hub-placement.rst
T1,f3e1e3e with the bridge's core_clk half at the hub's centre and the gate-copy tree,"placement (1,169 s): core_clk +1.439 ns; trial tree 3.964 ns before padding, estimator and accumulator registers 3.8 to 3.9 mm from the pin",,+1.439,0.000,,,,,2026-12-23-hub-placement.rst
T1b,T1 with repeaters 2.0 mm apart,"trial tree on T1's placement: 3.691 ns before padding, 3.840 ns and 0.304 ns after six padding rounds that padded the port's own net",,,,,,,,2026-12-23-hub-placement.rst
T2,f3e1e3e's placement (R3) with the gate-copy tree,"trial tree: 3.641 ns before padding at the bridge's access_wdata[1], 3.773 ns and 0.300 ns padded",,,,,,,,2026-12-23-hub-placement.rst
T3,f3e1e3e with the bridge's core_clk half west of the tracking macro,"placement (1,165 s): core_clk +0.925 ns; every core_clk sink within 3.5 mm of the pin",,+0.925,0.000,,,,,2026-12-23-hub-placement.rst
T3o,T3's placement with commit 6754bbe's tree and padding,"trial tree: 3.382 ns before padding, 3.342 ns and 0.299 ns padded (placement parasitics), five rounds",,,,,,,,2026-12-23-hub-placement.rst
T3n,T3's placement with the gate-copy tree (groups of 10 within 50 um driven by their gate),"trial tree: 3.354 ns before padding, 3.319 ns and 0.300 ns padded; 88 gate clock pins over 0.150 ns at tt on a pessimistic estimate, against 53 for T3o; not adopted",,,,,,,,2026-12-23-hub-placement.rst
T4,R3's tree with jumpers before diodes in the global-route antenna repair,"global route: 1,176 antenna nets, 805 after jumpers, 6 after diodes, 52 once 176 clock-net diodes were off (36 of them clock nets, none repaired by a jumper); 7,712 diodes; not adopted",,-0.848 at global route (flow SDC),,,0,,,2026-12-23-hub-placement.rst
T5,commit a8356fc's ECO on R3's routed database,"first ECO round: 88 cells resized, 22 buffers, 17 hold buffers, 167 diodes, 193 padding buffers added and 125 removed (487 cells on 807 nets); the router stopped on R3's RESET_B pin, went past it once that net's wires were off, and held 20,226, 12,393, 11,567, 10,024 and 9,317 markers after iterations 0 to 4 (11,651 after a repeat's iteration 0, 10,000 of them shorts, most on met1 and met2 in the hub's middle); stopped",,,,,,"9,317 after iteration 4",,2026-12-23-hub-placement.rst
rc-R3,working tree on 3ab57c8 with the recalibrated layer table,"make check_rc on R3's routed database (FINAL_DESIGN=5_route.odb): previous table slow C +0.7/+5.6/-3.5/+2.1%, fast -2.5/-0.1/-6.3/-7.2% on met1..met4 (fail); new table slow +2.7/+2.7/+0.3/-1.3%, fast +0.0/-0.1/+0.3/-2.0% (pass); R -2.8 to -0.5%; vias within 0.1%; shares measured on the same database",,,,,,,,2026-12-23-hub-placement.rst
C1,working tree on 3ab57c8 with the recalibrated layer table,"make ci_flow on a clean clone (function checks not run, as they read no table): placement core_clk +1.425 ns, early sign-off 4 pass, floorplan check passes",,+1.425,0.000,,,,,2026-12-23-hub-placement.rst
R4,6754bbe brought forward to 0c53009 before its ECO stage,"make signoff on a clean clone; the first ECO round stopped on GRT-0232 and make went on with 0c53009's ECO: placement +0.925 ns, tree 3.264/0.300 ns, detailed route 19 markers, ECO rounds full reroutes with no marker; SIGNOFF FAIL, 23 pass: routing, lvs, parasitics (36 padding nets without a guide left open), electrical (91 slew pins at ss); antenna 105 nets; setup +0.155, hold +0.057; check_clock 3.384/0.374 ns pass; check_rc, check_margins fail",,+0.155 (sign-off),,+0.057,0,0,,2026-12-23-hub-placement.rst
R4c,R4's products through the first ECO round; second round and after with 91dec8b's eco.tcl on 0c53009,"second ECO round from a full global route, no marker, 596 antenna nets; SIGNOFF FAIL, 26 pass: electrical (183 slew pins at ss, 10 cap pins); antenna open (596); setup +0.089, hold +0.023; IR VPWR 0.27%, VGND 0.11%; power 156.2 mW; own: xcheck, scan_test, check_cells, mutant proof pass; check_clock 3.494/0.615 ns, check_rc (slow met2 +7.0%, fast met4 -7.3%), check_margins fail",,+0.089 (sign-off),,+0.023,0,0,49.0,2026-12-23-hub-placement.rst
T6,d2d6c3b's eco.tcl (final round) on R4c's second-round database,"final round: 617 diodes, 720 new or resized cells on 779 nets, routed incrementally in 434 s with no marker; antenna nets 598 to 112",,,,,,0,,2026-12-24-final-eco.rst
T7,d29a9d6's eco.tcl (final round with two diode passes) on R4c's second-round database,"as T6 (393 s), then passes of 58 and 21 diodes (202 s, 194 s), no marker; antenna nets 112, 77, 71 (59 on clock nets); slew pins over 0.75 ns at ss 160 before, 220 after (worst 5.93 ns behind buf_1 wire buffer wire40718), capacitance pins 10 and 13",,,,"+0.042 (flow, fast)",,0,,2026-12-24-final-eco.rst
T8,4f554c6's eco.tcl (placement estimates under the SPEF) on R4c's second-round database,"final round 389 s, passes 299 s and 211 s, no marker; antenna nets 125, 78, 68 (55 clock-net pins); slew pins 190, worst 1.55 ns, no capacitance pin; make check_clock 3.497/0.617 ns",,,,"+0.042 (flow, fast)",,0,,2026-12-24-final-eco.rst
T9,trial script on T8's database,"48 clock buffers turned into clkinv_16 pairs, routed in 206 s with no marker; antenna nets 68 to 24; make check_clock 3.504/0.775 ns (T8 3.497/0.617); not adopted",,,,,,0,,2026-12-24-final-eco.rst
T10,4f554c6's eco.tcl (final round) on T8's extracted routes,"second final round: 74 cells on 132 nets, 263 s, passes of 16 and 9 diodes, no marker; antenna nets 68, 62, 60; slew pins 190 to 106, worst 1.23 ns",,,,"+0.050 (flow, fast)",,0,,2026-12-24-final-eco.rst
CI8,4f554c6,".ci/run on a clean clone with an empty HOME, at lower priority beside run R7: passed in 1,561 s",,,,,,,,2026-12-24-final-eco.rst
R7,4f554c6,"make signoff on a clean clone: placement core_clk +1.425 ns, hclk +6.153 ns; tree 3.593/0.306 ns on estimates; global route 1,306 antenna nets, 1 after repair, 41 after clock diodes came off; detailed route 2,686 s, no marker, 153 antenna nets; first ECO round stopped in repair_design (EST-0104)",,+1.425,0.000,-0.067 (extracted route),0,0,,2026-12-24-final-eco.rst
T11,064e852's eco.tcl on R7's routed database,"first ECO round past the rebalance (593 padding buffers removed, 69 added) and the repairs (315 cells on 723 nets, 136 diodes), no unguided net; stopped during its detailed route",,,,,,,,2026-12-24-final-eco.rst
R7e,R7's products through detailed route (4f554c6); ECO rounds and after by 064e852 in R7's clone,"first ECO round: 593 padding buffers removed, 69 added, 315 cells on 723 nets, full reroute 3,288 s, 18 markers; second: 63 removed, 93 added, 246 cells on 414 nets, full reroute 3,507 s, 454 markers (371 shorts, 83 spacing) in two spots of the hub; final round's incremental route 13,638 to 8,377 markers in five iterations, stopped; no sign-off",,,,,,454 after the second round,,2026-12-24-final-eco.rst
CI9,f695df7,".ci/run on a clean clone with an empty HOME, machine otherwise idle after the first minutes: passed in 1,112 s",,,,,,,,2026-12-24-final-eco.rst
T12,d4580b6's eco.tcl (first round) on R7's routed database,"593 padding buffers removed, 69 added; 322 cells on 730 nets, 143 diodes; router stopped on a RESET_B pin (DRT-1231); second call in the same session 15,696, 9,293, 8,750 markers after iterations 0 to 2; stopped by hand",,,,,,8750 at iteration 2,,2026-12-24-incremental-eco.rst
T13,d4580b6's eco.tcl (final round) on R7's routed database,"242 cells on 338 nets, 143 diodes; same DRT-1231 stop; second call 13,125 and 7,379 markers after iterations 0 and 1; stopped by hand",,,,,,7379 at iteration 1,,2026-12-24-incremental-eco.rst
T14,T13 with net36220's wires off before the global route ends,"no DRT-1231; 8,398 to 20 markers in 12 iterations, 1,630 s beside other runs; the round kept its input",,,,,,20,,2026-12-24-incremental-eco.rst
T15,e58c85c's eco.tcl (first round) on R7's routed database,"first try ended with status 3 on the same pin; second try 10,361 markers after iteration 0; stopped by hand",,,,,,,,2026-12-24-incremental-eco.rst
CI10,2e12469,".ci/run on a clean clone with an empty HOME, at lower priority beside run R8's placement and tree: passed in 1,155 s",,,,,,,,2026-12-24-incremental-eco.rst
R8,2e12469,"make signoff on a clean clone, 200 min: SIGNOFF FAIL, 26 pass; setup +0.781 ns (+1.104 ns register to register), hold +0.047 ns; electrical 9 slew pins at ss (worst clock_region_45/A 1.025 ns), no capacitance pin, six stale pending rows; antenna 34 nets, all clock nets; IR VPWR 0.31%, VGND 0.12%; 159.0 mW; ECO rounds 767 and 84 nets routed incrementally to no marker (1,514 s, 2,533 s); own: xcheck, scan_test, check_cells, check_rc pass; check_clock 3.519/0.503 ns; check_margins fails at placement (10, worst 0.591 ns) and tree (7, 0.429 ns)",54997,+1.104 (extracted),,+0.047 (extracted),0,0,49.2,2026-12-24-incremental-eco.rst
R8r,R8's products with 0fe2028's signoff/pending,"signoff run --only electrical,antenna into its own folder: SIGNOFF PARTIAL, electrical and antenna OPEN under the new pending rows, no failing item",,,,,,,,2026-12-24-incremental-eco.rst
CI11,dfc58a0,".ci/run on a clean clone with an empty HOME, machine otherwise idle: passed in 1,095 s",,,,,,,,2026-12-24-incremental-eco.rst
T16,9444af0's cts.tcl on R8's 3_scan.odb,"243 clkinv_16 pairs; latest sink 3.182 ns before padding (R8 3.459 ns), 3.131 ns and skew 0.300 ns after five padding rounds, placement estimates",,,,,,,,2026-12-24-clock-trunk.rst
T17,5665102's route stage on R8's 4_cts.odb,"1,906 trunk nets guided on met3-met4; detailed route 0 markers after 11 iterations (about 32 min); 192 antenna nets (R8 137), 77 trunk nets up to a met3 ratio of 2,808",,,,,,0,,2026-12-24-clock-trunk.rst
T18,5cd66aa's slew split on R8's final database and sign-off SPEF,"2 data nets split; loads 0.038 and 0.118 ns, new buffer inputs 0.42 and 0.56 ns; no route",,,,,,,,2026-12-24-clock-trunk.rst
T19,R8's final database and sign-off SPEF,"flow constraints: core_clk -1.39 ns, all at SCE pins fed by scan_en; with scan_en and test_mode at 0: +0.77 ns (scan_out[6]) and +1.10 ns register to register, as sign-off",,,,,,,,2026-12-24-clock-trunk.rst
T20,19a348e's ECO first round on T17's routed database,cut off by a machine stop; no figure,,,,,,,,2026-12-24-clock-trunk.rst
CI12,5cd66aa,".ci/run on a clean clone with an empty HOME, beside run R9: passed in 1,134 s",,,,,,,,2026-12-24-clock-trunk.rst
R9,5cd66aa,"make signoff on a clean clone, cut off by a machine stop in detailed route; tree 3.131/0.300 ns on estimates, 4 antenna nets after global route; no products",,+1.425 (placement),,,,,,2026-12-24-clock-trunk.rst
CI13,aa11378,".ci/run on a clean clone with an empty HOME, beside runs R10 and R11 (placement to detailed route): passed in 1,349 s",,,,,,,,2026-12-24-clock-trunk.rst
R10,ddaf880,"make signoff on a clean clone beside R11, stopped at 19:00 in its first ECO round (third try, 1,057 markers after iteration 10); stages before the ECO as R11's",,+1.425 (placement),,,,,,2026-12-24-clock-trunk.rst
R11,19a348e,"make signoff on a clean clone beside R10, 274 min: SIGNOFF FAIL, 26 pass; both ECO rounds ended with router markers (5 and 30 after 20 iterations) and kept their inputs, so the final database is the detailed route; setup +1.029 ns, hold +0.033 ns; electrical 222 slew pins ss and 40 tt, all data pins, none on the clock; antenna 121 nets (10 clock nets); record against R8's figures; IR 0.34%; 163.1 mW; own: xcheck, scan_test, check_cells, check_rc pass; check_clock 3.142 ns and skew 0.604 ns; check_margins 2 at placement (0.437 ns) and 1 at the tree (0.269 ns)",54997,+1.029 (extracted),,+0.033 (extracted),0,0,49.9,2026-12-24-clock-trunk.rst
R11r,R11's products with the updated signoff/pending,"signoff run --only electrical,antenna into its own folder: SIGNOFF PARTIAL, electrical and antenna OPEN, no failing item",,,,,,,,2026-12-24-clock-trunk.rst
T21,R11's detailed route with a second route pass at the markers (not committed),"first pass as R11's first round (11,847 to 5 markers); second pass on 72 nets: 1,443 markers after iteration 0, back to the same 5 after iteration 20",,,,,,5,,2026-12-24-clock-trunk.rst
CI14,daddbe5,".ci/run on a clean clone with an empty HOME, beside R11's ECO rounds: passed in 1,503 s",,,,,,,,2026-12-24-clock-trunk.rst
CI15,69f524c,".ci/run on a clean clone with an empty HOME, beside R12: passed in 1,272 s",,,,,,,,2026-12-24-marker-pass.rst
R12,69f524c,"make signoff on a clean clone (R11's flow), stopped at 22:45 in its first ECO round; tree, detailed route (0 markers, 41 min 27 s, 121 antenna nets) and first ECO try as R11's",,+1.425 (placement),,,,0,,2026-12-24-marker-pass.rst
T22,3978800's tree stage on R12's scan database,"padding rounds 233, 324, 56, 4, 0; latest sink 3.131 ns, skew 0.300 ns on estimates; farthest padding buffer 173 um from its driver (R12: 284 um)",,,,,,,,2026-12-24-marker-pass.rst
T23,3978800's first ECO round on R12's detailed route,"three tries; route 9 markers after 20 iterations (2,474 s); marker pass 1 moved 1 cell, 27 nets, same 9 markers (921 s); stopped in pass 2",,,,,,9,,2026-12-24-marker-pass.rst
T24,as T23 with the two RESET_B nets unrouted from the start,"one try, 9 markers (2,742 s), database written with them; shorts at the pins of the untouched _78551_, crossed by _32539_, which has no pin near",,,,,,9,,2026-12-24-marker-pass.rst
T25,T24's database,"wires off the 3 nets named by the markers and the nets of cells within 5 um (28 nets), routed again: 479 markers after iteration 0, 0 after iteration 11, 672 s",,,,,,0,,2026-12-24-marker-pass.rst
R13,3978800,"make signoff on a clean clone beside T23 to T25, stopped at 01:18 in its first ECO round (second try); tree 3.131 ns / 0.300 ns on estimates; detailed route 0 markers, 143 antenna nets (clock: 8 pair inputs, clock_pad_266 and clock_pad_265); first round split 8 trunk wires, placed 162 diodes",,,,,,0,,2026-12-24-marker-pass.rst
T25e,T25's database (R12's first ECO round carried through) with the flow's extraction,"check_antennas 29 nets; 17 slew pins over 0.75 ns at ss, worst 0.90 ns; hold +0.300 ns ss, +0.034 ns ff; check_clock insertion 3.022 ns, skew 0.419 ns, pass",,,,+0.034 (flow extraction),,0,,2026-12-24-marker-pass.rst
CI16,2355037,".ci/run on a clean clone with an empty HOME, beside trial T26: passed in 1,395 s",,,,,,,,2026-12-24-marker-pass.rst
T26,2c7ecc0's final ECO round on T25's database,"33 diodes, 56 cells on 74 nets; route 7,727 markers after iteration 0, 106 after 20 (5,491 s); marker pass 1 on 359 nets still running when the work was handed in: no result",,,,,,106,,2026-12-24-marker-pass.rst
R14,c9b2e53,"make signoff on a clean clone, stopped at 03:38 in placement: its stages to the detailed route are R13's, and its first ECO round would have started as R13's second try (20,454 markers after iteration 0)",,,,,,,,2026-12-25-eco-hotspot.rst
T27,T25's database,"final round of 2c7ecc0 stopped before its route: 56 changed cells, 21 in the hub band; resized place36994 moved 62.9 um; total displacement 706 um",,,,,,,,2026-12-25-eco-hotspot.rst
T29,T25's database,"wires off four nets in the east of the die and routed again: 0 markers, 188 s",,,,,,0,,2026-12-25-eco-hotspot.rst
T30,T25's database,"wires off four nets in the hub band and routed again: 15 markers after iteration 0, 0 after iteration 1, 254 s",,,,,,0,,2026-12-25-eco-hotspot.rst
T31,R13's detailed route,"R13's first ECO round (second try) with 2c7ecc0's eco.tcl and a marker report each iteration: 20,745, 11,063 and 9,477 markers after iterations 0 to 2; 6,128 of the 9,477 in x 500-700, y 500-600 um, 6,255 naming only unchanged nets; stopped",,,,,,9477,,2026-12-25-eco-hotspot.rst
T32,R13's detailed route,"the same round stopped before its route: 429 cells on 735 nets, 131 nets crossing the band; 56 of 80 resized cells moved over 5 um, up to 52 um",,,,,,,,2026-12-25-eco-hotspot.rst
T33,R13's detailed route,"the same round with neighbours within 3 um free to move in legalization: 508 moved, 1,372 nets; 30,268 and 16,502 markers after iterations 0 and 1; dropped",,,,,,16502,,2026-12-25-eco-hotspot.rst
T34,R13's tree database,"met3 global-route adjustment 0.20: global route clean in 77 s, detailed route 0 markers in 2,055 s, 109 antenna nets; first ECO round 21,776, 12,357 and 11,140 markers after iterations 0 to 2; not taken",,,,,0,11140,,2026-12-25-eco-hotspot.rst
T35,R13's floorplan database,"repair_design -max_wire_length 300 before routing: 3,568 buffers at placement, core_clk -0.137 ns (R13 +1.425 ns); -3.884 ns after the tree; global route 63 congested gcells; stopped; not taken",,-0.137 (placement),,,63 gcells,,,2026-12-25-eco-hotspot.rst
T36,T25's database,"two diodes on net _06134_ with its wire kept: routed 3 markers to 0, an L1M1 via in each diode, check_antennas on the net 0",,,,,,0,,2026-12-25-eco-hotspot.rst
T37,R13's detailed route,"first ECO round with diode-only nets keeping their wires (130 of 734 kept): 8,007, 1,827, 1,565 markers after iterations 0 to 2, 0 after iteration 9, 530 s; 19 antenna nets after",,,,,,0,,2026-12-25-eco-hotspot.rst
T38,T37's database,"final round of 0d01d21: 52 cells on 96 nets, 83 routed again, 1,525 markers to 0 in 291 s; antenna passes to 2 nets, both clock nets; final database written",,,,,,0,,2026-12-25-eco-hotspot.rst
T39,T38's final database,"signoff run --only timing,electrical,antenna,routing,clocks,parasitics: setup +0.645 ns, hold +0.060 ns, routing and clocks pass; antenna 2 clock nets (clock_pad_266/A, clock_pad_265/A); slew 32 pins at ss on 2 nets, worst 0.825 ns, none at tt or ff",,+0.645,,+0.060,,0,,2026-12-25-eco-hotspot.rst
T41,T38's input,"final round with the slew split at 0.65 ns and diodes moved with their loads (6 threads): 15 nets halved, 111 nets routed; signoff run --only: slew 47 pins at ss, antenna 3 nets; not taken",,+0.645,,+0.060,,0,,2026-12-25-eco-hotspot.rst
T40,R13's scan database,"padding beside the driver from 120 um, tree to both ECO rounds of 0d01d21 (4 and 6 threads): tree 3.131/0.300 ns; 139 antenna nets after detailed route; no padding input on the antenna list, but gate_copy223/CLK (178 um, unpadded) on clock_region_71_net in the final round; 2 antenna nets at the end; not taken",,,,,,0,,2026-12-25-eco-hotspot.rst
T42,T38's final-round database,"a second final round with diodes moved with their loads (6 threads), 5 cells on 14 nets; signoff run --only electrical,antenna,routing: 8 slew pins at ss (net39440's diodes, 0.759 ns), antenna 2 clock nets, routing passes",,,,,,0,,2026-12-25-eco-hotspot.rst
T43,T38's input (T37's database),"295003e's two final rounds (5 threads): 83 and 13 nets routed clean; signoff run --only electrical,antenna,routing: 1 slew pin at ss (eco_split_4/A 0.78 ns), none at tt or ff, antenna 2 clock nets, routing passes",,,,,,0,,2026-12-25-eco-hotspot.rst
T44,T43's products,"signoff run --only electrical,antenna with the new pending rows: both OPEN, no stale row",,,,,,,,2026-12-25-eco-hotspot.rst
R15,0d01d21,"make signoff on a clean clone, 05:50 to past 09:05: SIGNOFF FAIL, 26 pass; first ECO round clean (672 s), final round ended at 11 markers at the tracking macro's south-west corner and kept its input; electrical 64 slew pins at ss (worst place30007/A 1.226 ns), none at tt (two stale tt rows); antenna 19 nets; check_clock 3.116 ns / 0.453 ns pass; xcheck, scan_test, check_cells pass; check_rc, check_margins, mutant proof unfinished at hand-in",,+0.637,,+0.006,,0,,2026-12-25-eco-hotspot.rst
CI17,295003e,".ci/run on a clean clone with an empty HOME, beside R15 and trials: passed in 1,187 s",,,,,,,,2026-12-25-eco-hotspot.rst
R16,0f736a5,"make signoff on a clean clone, started 09:24; stopped at 09:54 in its tree stage once T47 had shown a change to the ECO (commit e8db869), no figures",,,,,,,,2026-12-25-clock-pin-antennas.rst
R17,e8db869 to 9385fa0,"make signoff on clean clones of e8db869 (09:55), 7c77a69 (10:06) and 9385fa0 (10:21), each stopped before routing for the next ECO change (T46, T48), no figures",,,,,,,,2026-12-25-clock-pin-antennas.rst
T45,R15's products,"own checks left unfinished in R15, run on its final database and sign-off parasitics: check_rc passes at both corners (slow C +2.7/+3.7/+1.9/-1.0%, fast -0.3/+0.4/+1.6/-2.8%, R -2.7 to -0.5%, vias 0.0%); check_margins fails (placement 2 of 100, worst 0.409 ns at u_intake.media_sequence[17]; tree 2, worst 0.280 ns at u_regs.ind_rdata[20]; global route passes); mutant proof passes (1 min 56 s)",,,,,,,,2026-12-25-clock-pin-antennas.rst
T46,R15's detailed route,"295003e's ECO rounds (R16's flow): first round three tries, routed clean in 702 s, 25 antenna nets after it, 3 clock-net pins left without (clock_pad_266/A, clock_pad_265/A, gate_copy223/CLK met3 ratio 508.8); first final round at 37 markers after 12 iterations, stopped at 10:21",,,,+0.012 fast (before final round),,37 (stopped),,2026-12-25-clock-pin-antennas.rst
T47,T43's final routes,"one more final round with clkbuf_8 padding inputs on clock-net antennas swapped to clkbuf_16 (3 cells on 6 nets, route 223 s, clean); signoff run --only timing,electrical,antenna,routing,clocks,parasitics: every item passes but the stale pending rows (no antenna net, no slew pin); check_clock 3.110 ns / 0.446 ns",,+0.645,,+0.059,,0,,2026-12-25-clock-pin-antennas.rst
T48,T46's first-round products,"7c77a69's first final round: 2 padding buffers to clkbuf_16 and clock_antenna_0 at gate_copy223/CLK, 0 clock-net pins left without; 65 cells on 109 nets; route ended its 20 iterations at 5 markers (2,142 s), all at the tracking macro's south-west corner inside its halo, where no cell stands; stopped in marker pass 1 (6 nets freed)",,,,,,5 (stopped),,2026-12-25-clock-pin-antennas.rst
T49,T46's first-round products,"f617ebd's first final round (T48's round with the guide-based marker pass): the same 5 markers after 20 iterations (2,106 s); marker pass 1 freed 92 nets (6 named, 86 with guides within 5 um) and routed them to the same 5 markers, same nets and places (2,290 s); stopped in pass 2",,,,,,5 (stopped),,2026-12-25-clock-pin-antennas.rst
T50,T46's first-round products,"T48's round again to the end of its first route (nice 19), routed database written with its 5 markers for reading: two nets laid on one met1 track at the mouth of the channel west of the tracking macro, where met4 and met2 tracks carry long vertical nets",,,,,,5,,2026-12-25-clock-pin-antennas.rst
T51,T50's routed database with its 5 markers,"a marker pass in a session of its own over the 93 nets whose guides pass within 5 um of a marker, the clock nets clock_leaf_559_net and clock_pad_307_net among them: 1,932 markers after iteration 0, none after iteration 14 (1,492 s)",,,,,,0,,2026-12-25-clock-pin-antennas.rst
R18,f617ebd,"make signoff on a clean clone, 10:51 to 14:49 (238 min): SIGNOFF FAIL, 26 pass; first ECO round clean (802 s, 24 antenna nets after it); first final round 34 markers (30 at the tracking macro's south-west corner), marker pass 1 on 202 nets left 40, input kept, the two final rounds after it skipped; electrical 32 slew pins at ss (worst _70386_/A 0.995 ns), none at tt or ff; antenna 24 data nets; IR VPWR 0.33% / VGND 0.13%; xcheck, scan_test, check_cells, check_clock (3.107 ns / 0.444 ns), check_rc, mutant proof pass; check_margins fails (placement 2, 0.342 ns; tree 1, 0.254 ns)","57,046 synthesized, 54,997 at sign-off",+0.634,,+0.001,,0,49.9,2026-12-25-clock-pin-antennas.rst
CI18,834202f,".ci/run on a clean clone with an empty HOME, at nice 10 beside R18 and trials: passed in 1,253 s",,,,,,,,2026-12-25-clock-pin-antennas.rst
T52,R18's first-round products,"af16a2f's first final round: first route as R18's (34 markers after 20 iterations, 2,238 s); marker pass 1 freed 205 nets (3 clock nets) and left 39 markers (2,530 s), 35 at the tracking macro's south-west corner and 4 at (520, 570) um; input kept; stopped",,,,,,39,,2026-12-25-clock-pin-antennas.rst
T53,R18's first-round products,"R18's first final round with the global route's capacity cut by 90% on met1 to met4 over x 380 to 415, y 615 to 645 um: the incremental global route stopped with GRT-0116 (congestion) before the detailed route; not adopted",,,,,,,,2026-12-25-clock-pin-antennas.rst
CI19,42d583c,".ci/run on a clean clone with an empty HOME, at nice 10 beside T53: passed in 1,160 s",,,,,,,,2026-12-25-clock-pin-antennas.rst
T54,R18's first-round products,"af16a2f's first final round up to the end of its incremental global route: 76 nets to route, 54 of them on 20 resized cells (14 with guides past the tracking macro's south-west corner), 22 on 11 new buffers; legalization moved resized cells by up to 47.6 um",,,,,,,,2026-12-25-final-round-wires.rst
T55,R18's first-round products,"9eef558's three final rounds (resized cells' nets keep their wires): first 22 nets routed, 2,524 markers after iteration 0, none at the end (914 s), antenna 11/4/3; second and third clean, 2 antenna nets left; signoff --only: antenna fails (2 nets), electrical, slack, routing, clocks, lvs pass; check_clock 3.084 ns / 0.421 ns",,+0.632,,+0.061,,0,,2026-12-25-final-round-wires.rst
T55L,T55's first final round,"filler, GDS and signoff --only routing,lvs on T55's 5_eco2: both pass",,,,,,0,,2026-12-25-final-round-wires.rst
T56,T55's final database,"one more final round of c6ef8b4: route 162 s clean, 1 antenna net; pass 1 took the wires off net38550, clean in 189 s, no antenna net; signoff --only antenna,routing pass",,,,,,0,,2026-12-25-final-round-wires.rst
R19,9eef558,"make signoff on a clean clone, stopped in the tree stage after 24 min once T56 had shown the antenna fix; no figures",,,,,,,,2026-12-25-final-round-wires.rst
CI20,9eef558,".ci/run on a clean clone with an empty HOME, beside R19 and trials: passed in 1,233 s",,,,,,,,2026-12-25-final-round-wires.rst
CI21,c6ef8b4,".ci/run on a clean clone with an empty HOME, at nice 10 beside R20: passed in 1,072 s",,,,,,,,2026-12-25-final-round-wires.rst
R20,c6ef8b4,"make signoff on a clean clone, 17:33 to 20:03 (150 min): SIGNOFF PASS, 28 pass; detailed route equal to R18's; first ECO round as R18's; three final rounds routed clean (antenna 11, 1, 1 then 0 and 0); no slew pin at any corner; antenna none; port skew 0.159 ns; IR VPWR 0.33% / VGND 0.13%; power 163.0 mW; xcheck, scan_test, check_cells, check_clock (3.084 ns / 0.421 ns), check_rc, mutant proof pass; check_margins fails (placement 2, 0.356 ns; tree 1, 0.258 ns)","57,046 synthesized, 54,997 at sign-off",+0.632,,+0.062,,0,49.9,2026-12-25-final-round-wires.rst
R20r,c6ef8b4,"signoff run --release -j 8 on R20's products in R20's clone, 20:18 to 20:46: SIGNOFF PASS, 29 pass; not applicable: lock, frozen, rebuilt, levels, faults",,+0.632,,+0.062,,0,49.9,2026-12-25-final-round-wires.rst
CI22,cba4c81,".ci/run on a clean clone with an empty HOME, at nice 10 beside R20r: passed in 1,219 s",,,,,,,,2026-12-25-final-round-wires.rst
T57,R20's databases,"trace of the margin check's three worst endpoints at placement, tree, global route and extraction (data path 8.995/9.154/10.267/10.091 ns for u_intake.media_sequence[17]); per-net wire capacitance, placement estimate against sign-off's slow SPEF on the final database: 1.014 over 69,954 signal nets, 1.106 for nets of 20 fF or more in the hub, 0.984 elsewhere, 0.58 to 1.16 by 400 x 300 um tile",,,,,,,,2026-12-25-stage-margins.rst
R21,85a2f13,"make signoff on a clean clone, 21:31 to 00:18 (167 min): SIGNOFF PASS, 28 pass; every database from synthesis to the final one equal to R20's (SHA-1); xcheck, scan_test, check_cells, check_clock (3.084 ns / 0.421 ns), check_rc, check_margins (0.106 / 0.108 / -0.163 ns excess) and mutant proof pass","57,046 synthesized, 54,997 at sign-off",+0.632,,+0.062,,0,49.9,2026-12-25-stage-margins.rst
CI23,85a2f13,".ci/run on a clean clone with an empty HOME, at nice 10 beside R21: passed in 1,314 s",,,,,,,,2026-12-25-stage-margins.rst
R21r,85a2f13,"signoff run --release -j 8 on R21's products in R21's clone, 00:23 to 00:50: SIGNOFF PASS, 29 pass; not applicable: lock, frozen, rebuilt, levels, faults; figures equal R20r's",,+0.632,,+0.062,,0,49.9,2026-12-25-stage-margins.rst
CI24,2c5b820,".ci/run on a clean clone with an empty HOME, on an idle machine: passed in 1,259 s",,,,,,,,2026-12-25-stage-margins.rst
CI25,aed52b2,".ci/run on a clean clone with an empty HOME, beside R22: passed in 838 s; mutation survivors unchanged",,,,,,,,2026-12-26-forget-shift.rst
R22,aed52b2,"make signoff on a clean clone from 09:00: synthesis, placement (core_clk +1.331 ns), tree; first global route left 5 congested gcells north of the tracking macro; the first incremental end stopped the run with GRT-0232 at 10:22","57,011 in the flow's synthesis report",,,,5 congested gcells,not run,,2026-12-26-forget-shift.rst
R23,4b5e6c4,"R22's clone, stages from the route on: first incremental end 124 s with 28 congested gcells; the second repair had not ended 27 minutes later; stopped at 11:00",,,,,28 congested gcells,not run,,2026-12-26-forget-shift.rst
T58,R22's tree database,"route stage to the second repair with the capacity kept free changed: met1/met2 0.20/0.15 no congested gcell (45 s), none after the repairs; 0.25/0.20 1 then 2; 0.30/0.25 with 100 iterations 4 then 9",,,,,0 (0.20/0.15),not run,,2026-12-26-forget-shift.rst
CI26,5339123,".ci/run on a clean clone with an empty HOME, at nice 10 beside R25: passed in 831 s",,,,,,,,2026-12-26-forget-shift.rst
R25,5339123,"R22's clone, stages from the route on, 11:04 to 12:32: detailed route 29 markers, ECO rounds clean; SIGNOFF FAIL, 26 pass: electrical (29 slew pins at ss, worst ANTENNA_108/DIODE 0.859 ns) and drc (one npc.2 marker); every own script passes (check_clock 3.372/0.551 ns, check_margins -0.237/-0.126/-0.313 ns excess)","57,001 synthesized, 54,945 at sign-off",+0.860,,+0.041,0,0,50.0,2026-12-26-forget-shift.rst
T59b,R25's third-round products,"final round of 7f33d9d: 5 nets split, net34391's 18 loads among them; _93783_ moved off place38962",,,,,,0,,2026-12-26-forget-shift.rst
R26,7f33d9d,"R22's clone, ECO rounds on: SIGNOFF FAIL, 26 pass: electrical (11 slew pins, worst ANTENNA_3030/DIODE 0.927 ns); lvs and drc read R25's GDS, which make had kept (fixed in 65b7f1b)",,,,,,0,,2026-12-26-forget-shift.rst
T60,R26's third-round products,"final round of 65b7f1b: 11 slow diodes far from every gate taken off (net38359, net34391), 5 nets split",,,,,,,,2026-12-26-forget-shift.rst
R27,65b7f1b,"R22's clone, ECO rounds on, 13:25 to 14:21: SIGNOFF FAIL, 27 pass: electrical alone (10 slew pins at ss, worst ANTENNA_3030/DIODE 0.957 ns); drc and lvs clean; every own script passes (check_clock 3.371/0.558 ns, check_margins -0.242/-0.118/-0.305 ns excess)","57,001 synthesized, 54,945 at sign-off",+0.849,,+0.049,0,0,50.0,2026-12-26-forget-shift.rst
CI27,65b7f1b,".ci/run on a clean clone with an empty HOME, at nice 10 beside R27: passed in 822 s",,,,,,,,2026-12-26-forget-shift.rst
T61,R27's third-round products,"final round of dc529bb: the four diodes of net38359 and two of net39797 taken off after their splits, net34391's seven slow diodes taken off",,,,,,,,2026-12-26-forget-shift.rst
CI28,df26f96,".ci/run on a clean clone with an empty HOME, at nice 10 beside R28: passed in 781 s",,,,,,,,2026-12-26-forget-shift.rst
R28,dc529bb,"R22's clone, ECO rounds on, 14:22 to 15:12 (stages to the tree from R22, routes from R25): SIGNOFF PASS, 28 pass; no slew pin at any corner (worst 0.696 ns); xcheck, scan_test, check_cells, check_clock (3.372 ns / 0.557 ns), check_rc, check_margins (-0.239 / -0.121 / -0.285 ns excess) and mutant proof pass","57,001 synthesized, 54,945 at sign-off",+0.856,,+0.041,0,0,50.0,2026-12-26-forget-shift.rst
R28r,dc529bb,"signoff run --release -j 8 on R28's products in R28's clone at beee6af, 15:12 to 15:26: SIGNOFF PASS, 29 pass; not applicable: lock, frozen, rebuilt, levels, faults",,+0.856,,+0.041,,0,50.0,2026-12-26-forget-shift.rst
CI29,58b37e6,".ci/run on a clean clone with an empty HOME, on a machine with no other run: passed in 763 s",,,,,,,,2026-12-26-forget-shift.rst
