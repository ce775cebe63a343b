# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Placement of the current flow (run F4): standard cells in the logic hub at the south-west, SRAMs in grey](runs/placement.png)

The block is **not signed off**. The current RTL (the pipelined RTL of commit
5166277 with one copy of the forget shift for each sums word, commit f6b1cff)
meets setup at placement with +1.590 ns at ss and no failing endpoint, and
reads -0.267 ns (TNS -40.0 ns) after the clock tree and its repair (run F4,
`make signoff` on a clean clone of commit bbb29ac). Its global route converges
in 81 s with no overflow, now that the placer spreads its own repair buffers;
before, they were legalized into the register bank's channel table and global
route did not converge there (F2, F3; runs/2026-12-23-placement-timing.rst).
F4's detailed route reached no marker after its twelfth iteration (2,795 s
with 8 threads, against 665 markers left on runF); its antenna round after
detailed route (766 antenna nets, about 5,950 diodes) reruns the router from
its first iteration and was running when this was written. The RTL of commit c50efa0 was routed, streamed to GDS and put through
a whole sign-off run (run runF), which failed on slack, routing, antenna, drc,
lvs, electrical and clocks and passed the other 21 checks
(runs/2026-12-22-routing.rst, runs/signoff.csv).
The RTL is frozen from commit c50efa0, with the changes listed in the
specification's floorplan section; the outline is 3264.62 x 2184.16 um (die,
7.130 mm2).

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk | 12.86 ns | +1.590 ns placed, no failing endpoint; -0.267 ns, TNS -40.0 ns after the clock tree and its repair; -1.024 ns after global-route repair (global-route parasitics) | F4 |
| Setup, hclk | 20 ns | +6.313 ns placed, +5.935 ns after global-route repair | F4 |
| Setup, extracted | no violation | func -2.4065 ns, 43 of 18,124 endpoints, 20.41 ns in all (RTL of c50efa0); shift passes | runF |
| Hold at ss and ff | no violation | passes in both modes at every corner, extracted | runF |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc and constrained pass; port skew passes | runF, f3-early (`--early`) |
| core_clk insertion delay | at most 3.5 ns | 3.911 ns with placement parasitics after the tree (miss); 4.179 ns by `make check_clock` with sign-off's ss parasitics on the RTL of c50efa0 | F4, runF |
| core_clk skew | at most 0.6 ns | 0.304 ns with placement parasitics after the tree; 0.942 ns extracted on the RTL of c50efa0 (miss) | F4, runF |
| Static IR drop | 3% of 1.8 V | ir passes | runF |
| Routing, DRC, LVS | no marker, clean | routing fails: 591 marker places (met1 shorts 348), all in the hub; antenna fails on 802 nets; drc fails on 118 spacing and area errors and lvs on 71 shorts, in the hub where the router left its markers (the places read); on the current RTL global route converges with no overflow and detailed route reaches no marker after iteration 12; antenna nets 766 after detailed route; sign-off not yet run | runF, F4 |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes on F4's global-route database (1,258 antenna diodes, none on clock nets; 56 hold buffers, all `dlygate4sd3_1`) and on runF's routed one | f4-cells, runF |
| Layer RC against extraction | 5% C, 10% R | fail on the earlier routed database: slow-corner C +16.9%, +9.2%, +13.3%, -4.1% on met1 to met4, R within 3%, vias far off | drt-6b8a6ff |
| Stage margins | within 0.2 ns of sign-off | fail at the clock-tree stage: 16 of the 100 worst endpoints more than 0.2 ns above extracted slack, worst 1.056 ns (scan-enable pins, held constant in sign-off, left out); placement and global-route stages within | runF |
| Scan | 8 chains, core_clk chains within 5% | chains 0 to 6 of 978 or 979 flip-flops, chain 7 of 101 hclk flip-flops; `make scan_test` shifts every chain of the final netlist | runF |
| No unknown control output after reset | four-state simulation | `make xcheck` passes on the current RTL | xcheck-f6b1cff |
| Cells as placed | about 38,000 | 57,056 synthesized, 69,146 placed (taps aside), `MULTIPLIERS = 1` | F4 |
| Sustained record rate | 4 cycles a record | 4 | fn2, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 (pipelined RTL); 11,304 before | fn2, ci-17d4f45, bench `workload` |
| Bench, ten runs | all pass | all pass on the current RTL | fn2 |
| Mutants | 85% of 30, 70% of 20 | pass (group checks 2 of 2); survivors listed below | fn2 |
| Coverage | 90% lines and branches | pass (3 of 3) | fn2 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

- Routing. Global route of the current RTL converges (F4) since the placer
  keeps its own repair buffers and spreads them; before, repair buffers of the
  channel table's high-fanout nets were legalized into the table, which stood
  at full density, and global route did not converge there (F2, F3). F4's
  detailed route reached no marker after iteration 12 (2,795 s); the antenna
  round after it reruns the router from its first iteration (78,980 markers
  after it) and was running when this was written.
- Antennas. The route stage inserts a diode beside each pin that breaks a rule
  on the global routes and routes again, up to three rounds: on F4's clock-tree
  database 1,237 antenna nets fell to 734, 564 and 474 (R5; F4 itself ran one
  round). Pins on clock nets (124 to 128) are left, a diode on a pin that
  already has one is added again, and none of it has yet been judged after
  detailed route.
- `make signoff` has not yet run from a clean checkout to its end: runG, F2 and
  F3 were stopped in global route, and F4 was in the antenna round of its detailed
  route when this was written. The last whole sign-off run is of the RTL of c50efa0 (runF);
  equivalence, crossings and gate-level simulation have not been run on the
  current RTL.
- Setup after the clock tree: -0.267 ns, TNS -40.0 ns (F4), from +1.590 ns at
  placement, and -1.024 ns after global-route repair with global-route
  parasitics; the tree's insertion (3.911 ns, against 3.5 ns) costs the
  placement's margin. Sign-off on runF also failed on slew (350 pins over
  0.75 ns at ss) and on clock-pin slew at tt (1,366 of 6,948 pins over
  150 ps).
- The stage-margin check fails at the clock-tree stage (worst 1.056 ns above
  extracted slack, runF). On the earlier routed database the layer RC table
  overstated the slow corner's met1 to met3 capacitance by 9 to 17%
  (runs/2026-12-22-own-checks.rst); the own RC check cannot judge vias, since
  the kit's extraction rules and technology LEF carry no via resistance.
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
on the placed database, and the floorplan check. It took 30 minutes on a clean
clone of commit 5166277 (run ciG), 24 of them in placement; placement now
takes 22 minutes (F4).

Other targets: `make kit` (the run-time technology set-up under `build/kit`),
`make synth`, `make floorplan`, `make place`, `make scan`, `make cts`,
`make route`, `make final`, `make gds`, `make views` (GDS, LEF, a Liberty
model and SPEF for each corner in sessions of their own, netlist and SDC),
`make xcheck` (four-state reset check in Icarus), `make scan_test` (shift
through every chain of the latest netlist) and `make checks` (cell lists,
clock insertion and skew, layer RC and stage margins).

`make signoff` rebuilds everything to the GDS, runs the whole
`signoff run signoff/acr_bank.toml`, then the project's own scripts, and
fails if either failed. It takes hours. Items that fail stand in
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
