# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of run F6e: SRAMs in pink, the logic hub at the south-west, met5 straps over all](runs/routed-F6e.png)

The block is **not signed off**. `make signoff` has run from a clean checkout
to the GDS, the whole `signoff run` and the project's own scripts (run F5,
commit 82c4874, 136 minutes). The current flow, which restarts F5's products
at the clock tree and adds two ECO rounds on the routed database (run F6e2,
commit 2d219f5), meets setup (+1.107 ns at ss, extracted) and hold (+0.045 ns
at ff) in both modes, routes with no marker, and passes drc, lvs, the grid,
IR drop, equivalence, crossings, gate-level simulation and 14 other checks.
It fails on 268 antenna nets, 33 slew pins at ss and 5 at tt, one
capacitance pin, and in the own scripts on clock insertion (4.046 ns against
3.5 ns), skew (0.755 ns against 0.6 ns) and the layer RC table
(runs/2026-12-23-first-clean-signoff.rst, runs/signoff.csv). The RTL is
frozen from commit c50efa0, with the changes listed in the specification's
floorplan section; the outline is 3264.62 x 2184.16 um (die, 7.130 mm2).

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk and hclk, extracted | no violation | passes in both modes at every corner; worst +1.107 ns | F6e2 (sign-off) |
| Setup at placement | | core_clk +1.590 ns, hclk +6.313 ns | F5 |
| Hold at ss and ff | no violation | passes; worst +0.045 ns at ff (F5 had -0.0132 ns on one scan path) | F6e2 (sign-off) |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc, constrained and port skew pass | F6e2 (sign-off) |
| core_clk insertion delay | at most 3.5 ns | 4.046 ns with sign-off's ss parasitics (miss); 4.021 ns with placement parasitics after the tree; F5's tree 4.227 ns extracted | F6e2, F6, F5 |
| core_clk skew | at most 0.6 ns | 0.755 ns extracted (miss); 0.308 ns with placement parasitics | F6e2, F6 |
| Clock-pin slew at tt | 150 ps | passes (F5: 1,373 of 8,193 pins over) | F6e2 (sign-off) |
| Slew and capacitance | 0.75 ns, Liberty limits | 33 pins over 0.75 ns at ss, 5 at tt, none at ff; one ECO buffer at 83.7 fF against 81.5 fF (miss) | F6e2 (sign-off) |
| Static IR drop | 3% of 1.8 V | ir passes | F6e2 (sign-off) |
| Routing, DRC, LVS | no marker, clean | no router marker, drc and lvs clean; the checks failed only on pending rows of runF that nothing fails under, now removed | F6e2 (sign-off) |
| Antenna | no violation | 268 nets (miss); 49 on the global routes after repair_antennas | F6e2, F6 |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes | F6e2 |
| Layer RC against extraction | 5% C, 10% R | fail: slow-corner C +13.3%, +5.8%, +8.1%, -6.9% on met1 to met4, fast met4 -15.6%, R within 3%, vias not judged | F6e2 |
| Stage margins | within 0.2 ns of sign-off | pass: worst excess 0.052 ns at placement, 0.064 ns at the tree, -0.369 ns at global route | F6e2 |
| Scan | 8 chains, core_clk chains within 5% | chains 0 to 6 of 1,156 flip-flops, chain 7 of 101 hclk flip-flops; `make scan_test` shifts every chain of the final netlist | F6e2 |
| No unknown control output after reset | four-state simulation | `make xcheck` passes | F6e2 |
| Cells as placed | about 38,000 | 57,046 synthesized, 69,146 placed (taps aside), `MULTIPLIERS = 1` | F5 |
| Sustained record rate | 4 cycles a record | 4 | F6e2, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 | F6e2, bench `workload` |
| Bench, gate-level simulation | all pass | pass | F6e2 (sign-off) |
| Mutants | 85% of 30, 70% of 20 | pass; survivors listed below | F6e2 (sign-off) |
| Coverage | 90% lines and branches | pass | F6e2 (sign-off), ci5 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

- Clock tree. The final tree's latest sink is 4.021 ns with placement
  parasitics and 4.046 ns extracted, with 0.755 ns skew once routed (F6e2);
  the trunk has no wider rule once routed. Leaves of 20 registers cleared the
  clock-pin slew at tt, but the gate copies still group 40 registers, so each
  drives two to five leaves over long wires. The macro rings have not been
  moved.
- Antennas. repair_antennas leaves 49 nets on the global routes, and 268 break
  a rule on the detailed routes; nothing repairs them after the detailed
  route.
- Slew. The two ECO rounds leave 33 pins over 0.75 ns at ss, most of them on
  one net behind an ECO buffer (``wire43632``), and one ECO buffer over its
  capacitance limit.
- The layer RC table overstates met1 to met3 capacitance at the slow corner by
  6 to 13% and understates met4; the via rows cannot be judged, since the
  kit's extraction rules and technology LEF carry no via resistance.
- F6, F6e and F6e2 restart F5's clean-checkout products at the clock tree and
  after detailed route; no single clean-checkout `make signoff` of commit
  2d219f5 has run yet.
- The floorplan check's change to the frozen outline was seen to pass on
  placed databases of the pipelined RTL (F3, T2, T4) but has not been seen to fail
  on a bad one.
- Mutants that survive without a test: `determinant[0]`, `written_high` and
  the multiplier's `start` change no output by reading (no proof), and
  `written_low` stuck at 0 only slows the sweep (12,323 cycles, inside the
  limit). The pipelined RTL adds `seed_y_pair_ready` never reset, which every
  job take clears before use. The bench's `indirect` run fails when any of
  the channel table's three forwards is removed; its timing of a write
  against a flip rests on a reading of the bridge table (the request is
  registered at the first hclk edge of the data phase), which the
  specification does not state outright.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/acr_bank.toml --only lock,design,bench,coverage,mutants`,
then the flow through synthesis, floorplan and placement, `signoff run --early`
on the placed database, and the floorplan check. It took 27 minutes on a clean
clone of commit 5f641d0 (run ci5).

Other targets: `make kit` (the run-time technology set-up under `build/kit`),
`make synth`, `make floorplan`, `make place`, `make scan`, `make cts`,
`make route`, `make final`, `make gds`, `make views` (GDS, LEF, a Liberty
model and SPEF for each corner in sessions of their own, netlist and SDC),
`make xcheck` (four-state reset check in Icarus), `make scan_test` (shift
through every chain of the latest netlist) and `make checks` (cell lists,
clock insertion and skew, layer RC and stage margins).

`make signoff` rebuilds everything to the GDS, runs the whole
`signoff run signoff/acr_bank.toml`, then the project's own scripts, and
fails if either failed. It took 136 minutes on F5, before the two ECO rounds
(about 25 minutes more on F6e and F6e2). The route stages are global route
with repairs and repair_antennas, detailed route, then two ECO rounds
(`make eco`), each of which extracts the routes in a session of its own and
repairs slew and hold on them. `make views` wrote GDS, LEF, netlist, SDC, and
Liberty and SPEF for ss, tt and ff on F6e's final database in about two
minutes. Items that fail stand in
`signoff/pending`.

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
- `doc/integration.rst`: what the chip level provides and receives.

The RTL is frozen from commit c50efa0. A later RTL change needs a reason from a
report, a review or a failing test; the pipelining of commit 5166277 answers
the placement report of run runC, and the forget-shift copies of commit f6b1cff
that of run ciG.
