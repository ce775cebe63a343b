# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of run R28 (release 1.2), drawn by flow/acr_bank/route_picture.py: SRAMs in pink, the logic hub at the south-west with the bridge's core half in it, met5 straps over all](runs/routed-R28.png)

**Release 1.2** is tag `v1.2`. Its design and flow files are those of
commit dc529bb, and run R28, `make signoff` of dc529bb
(runs/2026-12-26-forget-shift.rst), gives `SIGNOFF PASS`: 28 checks pass
and six have nothing to judge there (lock, not compared in that clone,
frozen, rebuilt, levels, faults and record; `signoff lock` passes in the
project's checkout), and every one of the project's own scripts passes:
xcheck, scan_test, check_cells, check_clock (3.372 ns insertion, 0.557 ns
skew), check_rc, check_margins and the mutant proof. Setup is +0.856 ns at
ss and hold +0.041 ns at ff (extracted, both modes, every corner); no slew,
capacitance or fanout pin is over its limit at any corner, no net breaks
an antenna rule, the router leaves no marker, drc and lvs are clean, and
clocks, IR drop and power are within their limits. `signoff run
--release` on R28's products passes too (R28r, 29 pass).

R28 ran in the clone of R22, the clean-clone run of the RTL change
(aed52b2), after pulling dc529bb: `make` redid the ECO rounds and what
follows them, and the earlier stages are those that the same clone's runs
made from the same inputs (synthesis to tree by R22, global and detailed
route by R25), since the commits after aed52b2 change none of their inputs.
No ECO script or metal patch stands outside the flow: `make` rebuilds
every product from the committed files. No clean-clone run of dc529bb
itself was made.

Release 1.2 mends a fault of releases 1.0 and 1.1: there a `FORGET` write
performed at the edge between the two decay cycles of one channel's sweep
read decayed that channel's n, Sy and Sxy with one k and Sx and Sxx with
the other (bench case `forget`, which fails on the earlier RTL; commit
aed52b2). Its layout is new, from a new synthesis, with the route stage's
and ECO's changes of commits 4b5e6c4 to dc529bb. Release 1.1 (tag `v1.1`,
commit 85a2f13, run R21) and release 1.0 (tag `v1.0`, commit c6ef8b4, run
R20) are one earlier layout.

The RTL is frozen from commit
c50efa0, with the changes listed in the specification's floorplan section
and the forget-shift hold of commit aed52b2;
the outline is 3264.62 x 2184.16 um (die, 7.130 mm2), the specification's
die-area goal. The hand-off views of R28 (`make views RUN_NAME=R28` on R28's
final database) are described in `doc/integration.rst`.

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction. The figures are R28's, `make signoff` of dc529bb in R22's clone
(runs/2026-12-26-forget-shift.rst). R21's figures, of release 1.1, are in
runs/2026-12-25-stage-margins.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk and hclk, extracted | no violation | passes in both modes at every corner; worst +0.856 ns | R28 (sign-off) |
| Setup at placement | | core_clk +1.331 ns, hclk +6.277 ns | R22 |
| Hold at ss and ff | no violation | passes; worst +0.041 ns at ff | R28 (sign-off) |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc, constrained and clocks checks pass; port skew 0.201 ns at ss | R28 (sign-off) |
| core_clk insertion delay | at most 3.5 ns | 3.372 ns at `u_estimator.lanes[0].lane_multiplier.multiplier_bits[6]` | R28 (`make check_clock`, sign-off's ss parasitics) |
| core_clk skew | at most 0.6 ns | 0.557 ns | R28 (`make check_clock`) |
| Clock-pin slew at tt | 150 ps | 115 ps, the clocks check passes | R28 (sign-off) |
| Slew and capacitance | 0.75 ns, Liberty limits | no pin over at any corner; worst slew 0.696 ns at ss (`eco_split_8/A`), worst load 18.3 fF against 27.6 fF (`u_tracking.macro/dout0[18]`); R27, before commit dc529bb, had 10 slew pins over at ss | R28 (sign-off) |
| Static IR drop | 3% of 1.8 V | VPWR 0.36% (6.52 mV), VGND 0.14% (2.51 mV) | R28 (sign-off) |
| Routing, DRC, LVS | no marker, clean | no router marker, no open of 73,169 signal nets, drc and lvs clean | R28 (sign-off) |
| Antenna | no violation | no net | R28 (sign-off) |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes | R28 |
| Layer RC against extraction | 5% C, 10% R | passes at both corners: slow C +1.4, +2.8, +1.9 and -0.7% on met1 to met4, fast C within 3.2%, R within 2.5%, vias within 0.1% | R28 (`make check_rc`) |
| Stage margins | within 0.2 ns of sign-off | pass: worst excess -0.239 ns at placement, -0.121 ns at the tree, -0.285 ns at global route; the first placement that the margins were not set from (R25 and R27 within 0.03 ns of these) | R28 (`make check_margins`) |
| Scan | 8 chains, core_clk chains within 5% | `make scan_test` shifts all 8 chains of the final netlist; core_clk chains of 1,156 flip-flops each | R28 |
| No unknown control output after reset | four-state simulation | `make xcheck` passes | R28 |
| Size | the specification's Size section | 57,001 cells synthesized, 54,945 cells at sign-off (buffers and ties aside), `MULTIPLIERS = 1` | R28 (sign-off) |
| Utilisation | 45% at floorplan | 50.0% of the core in cells and macros (cell area 709,275 um2 and 2.75 mm2 of macros over 7.016 mm2) | R28 (sign-off) |
| Die area | at most 7,130,453 um2 | 7,130,452 um2 | R28 (sign-off) |
| Sustained record rate | 4 cycles a record | 4 | R28, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 | R28, bench `workload` |
| Workload power | | 162.6 mW at tt (an estimate, the SRAMs from their typical-only Liberty) | R28 (sign-off) |
| Bench, gate-level simulation | all pass | pass, bench case `forget` included | R28 (sign-off) |
| Mutants | 85% of 30, 70% of 20 | pass, 96.7% and 90.0%; survivors listed below | R28 (sign-off) |
| Coverage | 90% lines and branches | pass (99.9% lines, 99.2% branches) | R28 (sign-off) |
| CI time | about 20 minutes | 13 min 58 s on a clean clone of aed52b2 beside R22 (CI25); 13 min 51 s on 5339123 (CI26) and 13 min 42 s on 65b7f1b (CI27) and 13 min 1 s on df26f96 (CI28), each at nice 10 beside a layout run; 12 min 43 s on 58b37e6 alone (CI29) | CI25 to CI29 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

- R28 is not a clean-clone run: it reused the stages that R22 and R25 made
  in the same clone from inputs that the later commits leave unchanged.
  A `make signoff` of dc529bb from an empty build folder was not run.
- The last ECO round's own changes are judged by no later round: R26 and
  R27 each left slew pins that their last round had made (diodes left far
  from every gate after a split). Commit dc529bb takes such diodes off
  after every split, and R28's last round split nothing; a later design
  could still meet a last-round miss of another kind.
- The split of slow nets starts at 90% of the slew limit, a figure set from
  two nets of R25 and R26 (sign-off read those diode-laden nets 5 to 7%
  above the round's own extraction), not from a wider measurement.
- The rule that moves a buf_1 and an and2_0 apart rests on one npc.2
  marker (R25), not on the cells' geometry: the kit's npc shapes reach the
  edge of every cell, and which abutting pairs break the rule was not
  derived. Another pair that breaks it would show as a drc marker.
- Global routing keeps 20% of met1 and 15% of met2 free since commit
  5339123 (from 30% and 25%), which cleared the overflow north of the
  tracking macro (T58); the first detailed route then left 29 markers in
  the hub that the first ECO round cleared (R25), where R21's left none.
- Stage margins: the margins were set from the stage data of R15, R18 and
  R20. R25, R27 and R28, on aed52b2's new placement, are the first runs on
  a placement that they were not set from, and the margin check passes
  there (worst excess -0.239 ns on R28). The cause of the large early
  margins is measured (trial T57, runs/2026-12-25-stage-margins.rst): in
  the hub, nets of 20 fF or more extract 1.106 times their placement
  estimate, elsewhere 0.984 times, and the placement estimate has one value
  per direction for the block.
- The ECO's final rounds keep the wires of resized cells' nets, and the
  router joins the new pins to them (commit 9eef558). With those nets
  taken off, R15's and R18's first final rounds laid the hub's long
  buffered nets again through the channel west of the tracking macro,
  where met2 and met4 tracks were full, and stalled with markers there
  (R18: 34), so their repairs were lost (runs/2026-12-25-clock-pin-antennas.rst,
  runs/2026-12-25-final-round-wires.rst). A weakness found by reasoning and
  not measured: where legalization moves a resized cell (by up to 47.6 um
  in trial T55), the kept wire may still reach the cell's old place as a
  stub of its net. Sign-off's routing, lvs and antenna checks pass on R20,
  R21 and R28, and sign-off's extraction counts any such stub. The cell
  moved for the npc rule keeps its nets' wires the same way.
- The flow's own timing of the routes reads core_clk setup -1.2 to -1.4 ns
  (the ECO's log lines), while sign-off reads +0.781 ns on the same
  database. Trial T19 (runs/2026-12-24-clock-trunk.rst) traced the
  difference: the flow times `scan_en` and `test_mode` free, so that their
  paths are repaired, and every one of its worst endpoints is an `SCE` pin
  fed from `scan_en`; with both held at 0, as sign-off's modes hold them,
  the flow's session reads +0.77 ns and +1.10 ns register to register on
  R8, against sign-off's +0.781 and +1.104 ns. The flow's negative figures
  are the free `scan_en` paths, which no sign-off mode times.
- A round whose router stops on a pin without access point is run again
  from the start with every named pin's net unrouted (5cd66aa); R11's rounds
  took three tries each, since the router named a second `RESET_B` pin only
  after the first was unrouted.
- The floorplan check does not check utilisation beyond the frozen outline
  or the scan chains (stitched after CI's placement). Each macro's slot is
  checked against the frozen floorplan's corners.
- Mutants. Sign-off's draw on the current RTL leaves three survivors (29 of
  30 caught over all modules, 18 of 20 in control logic, runs mut-b9abea9,
  mut-f3e1e3e, R4, R8, R11, R20, R21 and R28). `seed_y_pair_ready` never reset is proved to change
  no estimator output from a core reset on, by SymbiYosys and yices in
  `tests/equiv` (`make mutant_proofs`, 2 min 23 s; the proof fails on
  `written_low` stuck at 0 and without its invariants). `written_low` stuck
  at 0 only lengthens the sweep to 13,345 cycles, inside the 15,552-cycle
  limit, and no bench test catches it without a cycle count that the
  specification does not give. `written_high` stuck at 0 in `write_high_now`
  writes the held channel's words again, unchanged, while the update FIFO is
  full. The extra writes delay an indirect sums or state access (by 3 cycles
  in a simulation), which can move it behind the sweep's read of a channel.
  The interface leaves both that latency and that order free, so no check
  written from it catches the mutant, and the equivalence proof fails on it
  (*Estimator mutant proofs*, section *Not proved*).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/acr_bank.toml --only lock,design,bench,coverage,mutants`
beside the flow through synthesis, floorplan and placement, then
`signoff run --early` on the placed database beside the floorplan check; each
branch runs to its end and the target fails if any part failed. It took
21 min 14 s on a clean clone of commit 85081a0 (run ci7), against 27 minutes
when the parts ran one after another (ci5).

Other targets: `make kit` (the run-time technology set-up under `build/kit`),
`make synth`, `make floorplan`, `make place`, `make scan`, `make cts`,
`make route`, `make final`, `make gds`, `make views` (GDS, LEF, a Liberty
model and SPEF for each corner in sessions of their own, netlist and SDC),
`make xcheck` (four-state reset check in Icarus), `make scan_test` (shift
through every chain of the latest netlist), `make checks` (cell lists,
clock insertion and skew, layer RC and stage margins),
`make check_floorplan_cases` (the floorplan check must fail on five faulty
copies of the placed design: a macro in a channel, a macro off its slot, a
pin off its edge, met5 for signals, a smaller core; 2 minutes), `make integration_tables` (the
integration notes' run-dependent tables from the views, port timing and
sign-off report; `tests/cases/integration_tables/run.sh` shows it failing on
faulty products) and `make port_timing` (each
corner's Liberty model against the block on sign-off's parasitics, after
`make signoff`; `tests/cases/port_timing/run.sh` shows it failing on faulty
models).

`make signoff` rebuilds everything to the GDS, runs the whole
`signoff run signoff/acr_bank.toml`, then the project's own scripts, and
fails if either failed. It took 157 minutes on R1, 200 minutes on R8, 238 minutes on R18, 150
minutes on R20 and 167 minutes on R21; R25, from the route on, 88 minutes,
and R28, from the ECO rounds on, 50 minutes. The route stages are
global route with repairs and repair_antennas, detailed route, then four ECO
rounds (`make eco`), the last three of the final kind. Each round reads the routes, extracted in a session of
their own, over placement estimates, repairs slew, capacitance and hold,
halves with a buffer the nets whose pins stay over 90% of the slew limit
(taking off the diodes that are then over it or left far from every gate),
puts a buf_1 and an abutting and2_0 a site apart, places antenna diodes and
routes only the nets that it changed; a net whose
only change is a new diode keeps its wire, and in the final rounds so does a
net whose only changes are resized cells and diodes. A round whose
route ends with markers takes the wires off the nets that the markers name,
the nets of every cell within 5 um of them and every net, clock nets too,
whose guides pass within 5 um, and routes those again, in up to two passes,
and hands on its input if markers remain. A final round
after one that kept its input hands that input on without running, since it
would repeat the same work. The first round also pads the core_clk tree again on the
extracted parasitics; padding goes beside the driver on branches of 200 um
or more, in the tree stage as well. The final round keeps the
tree and then mends the antennas of its own routes in two passes of diodes;
a data net that breaks the rule again after its diode was routed is laid
again with its diodes in place.
A clock net takes no diode, so a `clkbuf_8` padding buffer whose input breaks
an antenna rule becomes a `clkbuf_16`, with twice the gate area.
When the router stops on a pin without access point, the round ends and make
runs it again with that pin's net unrouted. Items that
fail stand in `signoff/pending`.

`build/` holds every product and is never committed; `make` rebuilds all of it
from a clean checkout. Generated bench cases in `tests/cases/` are written by
`model/gen_cases.py` from the reference model `model/acr_model.py`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. It also uses Yosys, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and Tcl, and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Documents

- `doc/specification.rst`: the plan of the block, with its number formats,
  pipeline, memories, floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the faults found in the plan and what covers each.
- `doc/integration.rst`: the integrator's guide to the hand-off views.
- `doc/technology.rst`: the flow's technology set-up, for the next block.

The RTL is frozen from commit c50efa0. A later RTL change needs a reason from a
report, a review or a failing test; the pipelining of commit 5166277 answers
the placement report of run runC, the forget-shift copies of commit f6b1cff
that of run ciG, and their hold during a channel's read (commit aed52b2) the
failing bench case `forget`.
