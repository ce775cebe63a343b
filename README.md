# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of run R4c: SRAMs in pink, the logic hub at the south-west with the bridge's core half in it, met5 straps over all](runs/routed-R4c.png)

The block is **not signed off**. The latest run that reached sign-off, R4c, is run R4's products
(`make signoff` on a clean clone of commit 6754bbe, brought forward to
0c53009 before its ECO stage) through the first ECO round, with the second
ECO round and everything after it rerun by commit 91dec8b's ECO; it is not a
clean-checkout run of one commit (runs/2026-12-23-hub-placement.rst). It
gives `SIGNOFF FAIL`: 26 checks pass, among them setup (+0.089 ns at ss, extracted) and hold (+0.023 ns) in both modes, routing with no marker, drc, lvs, parasitics, the grid, IR drop, equivalence, crossings and gate-level simulation; electrical fails (183 slew pins at ss, 10 capacitance pins) and antenna stays open (596 nets). Of the own scripts, xcheck, scan_test, check_cells and the mutant proof pass; check_clock (3.494 ns insertion, 0.615 ns skew), check_rc and check_margins fail. R4 itself, with its first version of the second round, read 3.384 ns and 0.374 ns in check_clock but left 36 padding nets open (`SIGNOFF FAIL`, 23 pass). The layer RC table (commit
88f547f) and the ECO (commits d2d6c3b to 064e852) changed after it, and no
run of main's flow has reached sign-off (R7 and R7e,
runs/2026-12-24-final-eco.rst). No release is declared:
release 1.0 waits for one clean-checkout `make signoff` of the closing commit
that passes, or whose remaining misses have each had three attempts. The RTL
is frozen from commit c50efa0, with the changes listed in the specification's
floorplan section; the outline is 3264.62 x 2184.16 um (die, 7.130 mm2), the
specification's die-area goal. The hand-off views described in
`doc/integration.rst` are still R1's.

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk and hclk, extracted | no violation | passes in both modes at every corner; worst +0.089 ns | R4c (sign-off) |
| Setup at placement | | core_clk +1.425 ns, hclk +6.153 ns | R7 |
| Hold at ss and ff | no violation | passes; worst +0.023 ns | R4c (sign-off) |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc, constrained and clocks checks pass | R4c (sign-off) |
| core_clk insertion delay | at most 3.5 ns | 3.494 ns | R4c (`make check_clock`, sign-off's ss parasitics) |
| core_clk skew | at most 0.6 ns | 0.615 ns (miss) | R4c |
| Clock-pin slew at tt | 150 ps | the clocks check passes | R4c (sign-off) |
| Slew and capacitance | 0.75 ns, Liberty limits | 183 pins over 0.75 ns at ss, 27 at tt, 12 at ff, worst 2.273 ns at `place30398/A` behind `wire40680` (123.3 fF against 81.49 fF); 10 capacitance pins (miss) | R4c (sign-off) |
| Static IR drop | 3% of 1.8 V | VPWR 0.27% (4.86 mV), VGND 0.11% (1.99 mV) | R4c (sign-off) |
| Routing, DRC, LVS | no marker, clean | no router marker, drc and lvs clean, every net with parasitics | R4c (sign-off) |
| Antenna | no violation | 596 nets (miss) | R4c (sign-off) |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes | R4c |
| Layer RC against extraction | 5% C, 10% R | R4c's table (commit 81ae84d's): slow met2 +7.0%, fast met4 -7.3% (miss). Commit 88f547f's table on R3's routes: slow C +2.7%, +2.7%, +0.3%, -1.3%, fast +0.0%, -0.1%, +0.3%, -2.0% on met1 to met4, R within 2.8%, vias within 0.1% (pass, measured on the routes it was fitted to) | R4c, rc-R3 |
| Stage margins | within 0.2 ns of sign-off | fail: at placement 9 of 100 endpoints over, worst 2.263 ns at `u_sums0.macro/din0[17]` (2.802 ns at the stage, 0.088 ns extracted); 6 at the tree, 1 at global route | R4c |
| Scan | 8 chains, core_clk chains within 5% | chains 0 to 6 of 1,156 flip-flops, chain 7 of 101 hclk flip-flops; `make scan_test` shifts every chain of the final netlist | R4c |
| No unknown control output after reset | four-state simulation | `make xcheck` passes | R4c |
| Size | the specification's Size section | 57,046 cells synthesized, `MULTIPLIERS = 1` | R4c (sign-off) |
| Utilisation | 45% at floorplan | 49.0% of the core in cells and macros in the final database (sign-off cell area 695,390 um2 and 2.75 mm2 of macros over 7.016 mm2) | R4c |
| Die area | at most 7,130,453 um2 | 7,130,452 um2 | R4c (sign-off) |
| Sustained record rate | 4 cycles a record | 4 | R4c, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 | R4c, bench `workload` |
| Workload power | | 156.2 mW at tt (an estimate, the SRAMs from their typical-only Liberty) | R4c (sign-off) |
| Bench, gate-level simulation | all pass | pass | R4c (sign-off) |
| Mutants | 85% of 30, 70% of 20 | pass, 96.7% and 90.0%; survivors listed below | R4c (sign-off) |
| Coverage | 90% lines and branches | pass | R4c (sign-off) |
| CI time | about 20 minutes | 18 min 32 s on a clean clone of f695df7 (CI9); 26 min beside a flow run (CI8) | CI9, CI8 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

- One clean-checkout `make signoff` of the closing commit. R7, a clean
  clone of commit 4f554c6, stopped in its first ECO round (`EST-0104`,
  fixed in commit 064e852). R7e, R7's products with the ECO rounds and all
  after them rebuilt by commit 064e852, left 454 router markers after its
  second ECO round in two spots of the hub, and its final round's
  incremental route did not converge from them (8,377 markers after five
  iterations, when it was stopped); it has no sign-off.
  No run from a clean checkout has reached sign-off with the current flow
  (runs/2026-12-24-final-eco.rst).
- Clock tree. Three attempts: F6's tree (4.046 ns, 0.755 ns on R1), commit
  81ae84d's tree (R2's routed latest 3.665 ns before padding), and the
  bridge's core_clk half placed in the hub with no padding on the port's net
  (commit 6754bbe). R4c reads 3.494 ns and 0.615 ns with sign-off's ss
  parasitics; every core_clk sink now lies within 3.5 mm of the pin.
- Antennas. R4c leaves 596 nets. The ECO now ends with a final round that
  mends the antennas of its own routes in two diode passes (commit
  d29a9d6), which took R4c's second-round database from 598 nets to 68 in
  trial T8. 55 of those are clock-net pins, which take no diode: long trunk
  wires on met3 into clock buffers (ratios up to 1,907 against 400 on R4).
  Jumpers repaired none of them (T4). Inverter pairs with a large input gate
  took the block to 24 nets (T9) but moved skew to 0.775 ns, so they belong
  in the tree stage, which has not been tried. At least five of the 55 are
  data nets that the flow counted as clock nets because a placement repair
  used a clock buffer on them; the classification by trace from the clock
  ports (commit dd91b39), which matches OpenSTA's clock network, has had
  no full run.
- Slew and capacitance. R4c leaves 183 pins over 0.75 ns at ss. Two causes
  were found: the ECO sized its new buffers on no wire at all (22 `buf_1`
  wire buffers in one round, fixed in commit 4f554c6), and every net that a
  round changes is routed again and comes out longer in the hub. On R4c's
  second-round database a final round left 190 pins (worst 1.55 ns, no
  capacitance pin, T8) and a second one 106 (T10). Three attempts:
  global-route repair on the routes' own parasitics, ECO rounds on the
  extracted routes, and the final round on its own routes.
- Stage margins. R4c fails at every stage on `u_sums0.macro/din0[17]`,
  2.8 ns at placement and 0.088 ns extracted: its path passes `wire40676`, a
  `buf_1` wire buffer of the ECO driving 105 fF at 1.93 ns, the same cause
  as the slew misses.
- Layer RC table. R4c ran the table of commit 81ae84d (slow met2 +7.0%, fast
  met4 -7.3% (miss)). The table of commit 88f547f passes on R3's routes,
  from which its shares were measured; it has not been checked on another
  database.
- The first two ECO rounds route every signal net again when more than 150
  change, which took 1,350 to 1,544 s a round on R4 with no marker left,
  and 3,288 s and 3,507 s on R7e with 18 and 454 markers left.
- CI took 18 min 32 s on an idle machine (CI9) but 26 minutes beside a
  flow run (CI8); placement is most of it.
- The floorplan check does not check utilisation beyond the frozen outline,
  the scan chains (stitched after CI's placement) or each macro's planned
  slot; a macro moved before placement and kept 60 um from its neighbours
  would pass.
- Mutants. Sign-off's draw on the current RTL leaves three survivors (29 of
  30 caught over all modules, 18 of 20 in control logic, runs mut-b9abea9,
  mut-f3e1e3e and R4). `seed_y_pair_ready` never reset is proved to change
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
- The hand-off views and port timing in `doc/integration.rst` are R1's;
  `make integration_tables` now writes those tables from a run, and was
  tried on R4c's products.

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
`make check_floorplan_cases` (the floorplan check must fail on four faulty
copies of the placed design, 1.5 minutes), `make integration_tables` (the
integration notes' run-dependent tables from the views, port timing and
sign-off report; `tests/cases/integration_tables/run.sh` shows it failing on
faulty products) and `make port_timing` (each
corner's Liberty model against the block on sign-off's parasitics, after
`make signoff`; `tests/cases/port_timing/run.sh` shows it failing on faulty
models).

`make signoff` rebuilds everything to the GDS, runs the whole
`signoff run signoff/acr_bank.toml`, then the project's own scripts, and
fails if either failed. It took 157 minutes on R1. The route stages are
global route with repairs and repair_antennas, detailed route, then two ECO
rounds (`make eco`). Each round reads the routes, extracted in a session of
their own, over placement estimates, repairs slew, capacitance and hold,
places antenna diodes and routes only the nets that it changed; a round whose
route does not end clean hands on its input. The first round also pads the
core_clk tree again on the extracted parasitics. The final round keeps the
tree and then mends the antennas of its own routes in two passes of diodes.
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
