# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of run R8: SRAMs in pink, the logic hub at the south-west with the bridge's core half in it, met5 straps over all](runs/routed-R8.png)

The block is **not signed off**. The latest run, R11, `make signoff` on a
clean clone of commit 19a348e (runs/2026-12-24-clock-trunk.rst), gives
`SIGNOFF FAIL`: 26 checks pass, among them setup (+1.029 ns at ss,
extracted, worst over every path type) and hold (+0.033 ns at ff) in both
modes, routing with no marker, drc, lvs, parasitics, the grid, IR drop,
clocks, equivalence, crossings, gate-level simulation and mutants. Both of
R11's ECO rounds ended their route with markers in one crowded spot and
kept their inputs, so R11's final database is its detailed route: the ECO's
slew repair, diodes and balance of the clock tree on extracted parasitics
never reached it. Electrical therefore fails on 222 data pins over the slew
limit at ss and 40 at tt, and antenna on 121 nets (10 clock nets), where
R8 (commit 2e12469, whose rounds routed clean) left 9 slew pins and 34
clock-net antennas. The clock-trunk changes of R11 took every clock pin off
the slew list and brought the insertion delay to 3.142 ns (R8 3.519 ns). Of
the own scripts, xcheck, scan_test, check_cells, check_rc (both corners)
and the mutant proof pass; check_clock misses the skew by 4 ps (0.604 ns)
and check_margins fails on 2 endpoints at placement and 1 at the tree. R11 is
still the latest run to reach sign-off. Runs R12 to R15 after it
(runs/2026-12-24-marker-pass.rst, runs/2026-12-25-eco-hotspot.rst) were
stopped before sign-off. Trials T27 to T43 on R13's products found why the
ECO rounds kept their markers: taking the wires off every diode's net
rerouted long nets through the hub band south of the tracking macro and
set off a cascade there. With those nets keeping their wires (commit
0d01d21) R13's first round routed clean in 530 s (T37; 20,745 markers after
its first iteration before, 8,007 after), and on trial products the final
round did too (T38). `signoff run --only timing,electrical,antenna,routing,clocks,parasitics`
on T38's final database (T39, not a full sign-off) passed setup
(+0.645 ns), hold (+0.060 ns), routing and clocks, and read 32 slew pins at
ss on two nets and 2 clock-net antennas; a second final round (T42) took
the slew pins to 8. R15, `make signoff` on a clean clone of 0d01d21,
routed its first ECO round clean (672 s, 19 antenna nets after it), but
its final round's route ended its 20 iterations at 11 markers at the
tracking macro's south-west corner, both marker passes left the same 11,
and the round kept its input. R15's sign-off: `SIGNOFF FAIL`, 26 checks
pass (setup +0.637 ns, hold +0.006 ns, routing, drc, lvs, clocks, IR drop);
electrical fails on 64 slew pins at ss (worst 1.226 ns) and on R11's two tt
rows, under which nothing failed; antenna is open on 19 nets; check_clock
passes at 3.116 ns insertion and 0.453 ns skew (R11: 0.604 ns, a miss);
check_rc, check_margins and the mutant proof had not ended at hand-in. The
targets table below stays R11's. No
release is declared: release 1.0 waits for a clean-checkout `make signoff`
of the closing commit that passes, or whose remaining misses have each had
three attempts. The RTL is frozen from commit c50efa0, with the changes
listed in the specification's floorplan section; the outline is 3264.62 x
2184.16 um (die, 7.130 mm2), the specification's die-area goal. The
hand-off views of R8 (`make views RUN_NAME=R8` on R8's final database) are
described in `doc/integration.rst`; no views were written from R11.

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction. The figures are R11's, with R8's, the last run whose ECO
rounds routed clean, beside them where they differ.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk and hclk, extracted | no violation | passes in both modes at every corner; worst +1.029 ns (R8 +0.781 ns) | R11 (sign-off) |
| Setup at placement | | core_clk +1.425 ns, hclk +6.153 ns | R11 |
| Hold at ss and ff | no violation | passes; worst +0.033 ns at ff (R8 +0.047 ns) | R11 (sign-off) |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc, constrained and clocks checks pass; port skew 0.135 ns at ss | R11 (sign-off) |
| core_clk insertion delay | at most 3.5 ns | 3.142 ns at `u_state0.dout_q[17]` (R8 3.519 ns, a miss) | R11 (`make check_clock`, sign-off's ss parasitics) |
| core_clk skew | at most 0.6 ns | 0.604 ns (miss by 4 ps; R8 0.503 ns after the ECO's balance, which R11 lost) | R11 |
| Clock-pin slew at tt | 150 ps | 112 ps, the clocks check passes | R11 (sign-off) |
| Slew and capacitance | 0.75 ns, Liberty limits | 222 pins over 0.75 ns at ss and 40 at tt, all data pins, worst 1.519 ns at `place38110/A`; no clock pin; no capacitance pin (miss; R8 9 pins at ss, 7 of them clock inputs) | R11 (sign-off) |
| Static IR drop | 3% of 1.8 V | 0.34% (6.2 mV), the worse rail | R11 (sign-off) |
| Routing, DRC, LVS | no marker, clean | no router marker, drc and lvs clean, every net with parasitics | R11 (sign-off) |
| Antenna | no violation | 121 nets, 111 data nets without the ECO's diodes and 10 clock nets (miss; R8 34 clock nets) | R11 (sign-off) |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes | R11 |
| Layer RC against extraction | 5% C, 10% R | passes at both corners on R11's routes: slow C within 2.6%, R within 2.7%, vias within 0.1% | R11 (`make check_rc`) |
| Stage margins | within 0.2 ns of sign-off | fail: at placement 2 of 100 endpoints over, worst 0.437 ns; at the tree 1, 0.269 ns; global route passes (R8: 10 and 7 with the earlier margins) | R11 |
| Scan | 8 chains, core_clk chains within 5% | `make scan_test` shifts all 8 chains of the final netlist | R11 |
| No unknown control output after reset | four-state simulation | `make xcheck` passes | R11 |
| Size | the specification's Size section | 57,046 cells synthesized, 54,997 cells at sign-off (buffers and ties aside), `MULTIPLIERS = 1` | R11 (sign-off) |
| Utilisation | 45% at floorplan | 49.9% of the core in cells and macros (sign-off cell area 706,543 um2 and 2.75 mm2 of macros over 7.016 mm2) | R11 (sign-off) |
| Die area | at most 7,130,453 um2 | 7,130,452 um2 | R11 (sign-off) |
| Sustained record rate | 4 cycles a record | 4 | R11, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 | R11, bench `workload` |
| Workload power | | 163.1 mW at tt (an estimate, the SRAMs from their typical-only Liberty) | R11 (sign-off) |
| Bench, gate-level simulation | all pass | pass | R11 (sign-off) |
| Mutants | 85% of 30, 70% of 20 | pass, 96.7% and 90.0%; survivors listed below | R11 (sign-off) |
| Coverage | 90% lines and branches | pass | R11 (sign-off) |
| CI time | about 20 minutes | 18 min 15 s on a clean clone of dfc58a0 on an idle machine (CI11); 22 to 25 min beside full runs (CI13 on aa11378, CI14 on daddbe5) | CI11, CI13, CI14 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

Each miss below stands in `signoff/pending`, with the figure of the trial products of the current flow where no clean run of it exists, and R11's beside it.

- ECO rounds that do not route clean. Both of R11's rounds ended their 20
  router iterations with markers in the hub band south of the tracking
  macro and kept their inputs, so none of their repairs reached the final
  database: the cause of R11's slew and antenna figures and of its clock
  skew. Cause (runs/2026-12-25-eco-hotspot.rst): every round took the wires
  off each new diode's net, and those long nets, laid again through the
  band (met3 at 71% of its tracks there against 33 to 36% elsewhere in the
  hub, on R13's routes), ripped up the routes of unchanged nets; two thirds
  of the markers named only unchanged nets (T31). Since commit 0d01d21 a
  net whose only change is a new diode keeps its wire, and the router wires
  the diode onto it (T36): R13's first round then routed clean in 530 s
  (T37) and R15's in 672 s. Still open: R15's final round ended at 11 markers
  at the tracking macro's south-west corner and kept its input (marker
  passes on the 15 nets there left the same 11), where the same round on
  T37's products routed clean in 291 s (T38), so
  a round's route can still stall, and a stalled route costs up to 20
  iterations of several minutes before the marker passes start. Tried and
  dropped: neighbours free to move in the round's legalization (T33, more
  markers), a met3 adjustment of 0.20 at global route (T34, no change in
  the round), repeaters every 300 um before routing (T35, setup -0.137 ns at
  placement against +1.425 ns).
- Antennas: 121 nets on R11 (111 data nets that the ECO's diodes mend and
  10 clock nets). On trial products with the ECO's repairs carried through
  (T39, T42, T43) 2 nets remain, both clock nets at padding buffer inputs:
  `clock_pad_266/A` (met3 ratio 426.8 against 400, 150.8 um from
  `clock_region_49`) and `clock_pad_265/A` (494.2, 166.0 um from
  `clock_region_50`). Clock nets take no diode by the cell lists. Attempts:
  jumpers at global route (T4, repaired no clock net), inverter pairs after
  the tree (T9: 68 to 24 nets on R4c's routes, but skew 0.775 ns), pairs in
  the tree with the trunk guided on met3 and met4 (R11: 10 clock nets on the
  detailed routes, R8 had 34 after its ECO), a second pair on each long wire
  in the ECO (19a348e, which now reaches the final database), padding beside
  the driver on branches of 200 um or more (3978800: two of R12's three
  padding inputs off, `clock_pad_265` new), and the same from 120 um (trial
  T40: both padding inputs pass, but `gate_copy223/CLK`, a clock gate
  178 um from its region inverter and never padded, breaks the rule on that
  run's routes). A clock gate's CLK pin has about a `clkbuf_8`'s gate
  (0.4065 against 0.426 um2), so a long leaf wire on met3 breaks the rule
  whatever sits at its end: the next attempt is a repeater or a met4 hop on
  such wires.
- Slew: 222 pins at ss and 40 at tt on R11, every one a data pin that the
  lost ECO rounds repair. On trial products with the rounds carried through:
  32 pins at ss on two nets after one final round (T39: diodes that the
  final round's split had left on the slow half of `net39440`, and
  `net28495`, which its route had laid again from 0.244 to 0.341 pF), none
  at tt or ff; 8 after a second final round (T42); 1 with the split's
  diodes moved with their loads (T43: `eco_split_4/A` 0.78 ns, the split
  buffer's own input). Commit 295003e makes both the flow; no clean run of
  it yet. An earlier split at 0.65 ns (T41) gave 47 pins: dropped.
- Clock skew: 0.604 ns against 0.6 ns on R11 (insertion 3.142 ns passes),
  with the tree balanced only on placement estimates, since the ECO's
  balance on extracted parasitics was lost. R8, with that balance, read
  0.503 ns and an insertion delay of 3.519 ns.
- Stage margins: with the margins refitted to R8 (0.90 and 0.55 ns), at
  placement 2 of 100 endpoints exceed the 0.2 ns window (worst 0.437 ns at
  `u_regs.ind_rdata[21]`) and at the tree 1 (0.269 ns at
  `u_regs.ind_rdata[25]`); R8 had 10 and 7 with the earlier margins.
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
  mut-f3e1e3e, R4, R8 and R11). `seed_y_pair_ready` never reset is proved to change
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
fails if either failed. It took 157 minutes on R1 and 200 minutes on R8. The route stages are
global route with repairs and repair_antennas, detailed route, then four ECO
rounds (`make eco`), the last three of the final kind. Each round reads the routes, extracted in a session of
their own, over placement estimates, repairs slew, capacitance and hold,
places antenna diodes and routes only the nets that it changed; a net whose
only change is a new diode keeps its wire. A round whose
route ends with markers takes the wires off the nets that the markers name,
the nets of every cell within 5 um of them and every net, clock nets too,
whose guides pass within 5 um, and routes those again, in up to two passes,
and hands on its input if markers remain. A final round
after one that kept its input hands that input on without running, since it
would repeat the same work. The first round also pads the core_clk tree again on the
extracted parasitics; padding goes beside the driver on branches of 200 um
or more, in the tree stage as well. The final round keeps the
tree and then mends the antennas of its own routes in two passes of diodes.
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
the placement report of run runC, and the forget-shift copies of commit f6b1cff
that of run ciG.
