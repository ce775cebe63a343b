# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of the RTL of c50efa0 (run runF, 665 router markers left): met1 blue, met2 pink, met3 green, met4 orange, met5 purple](runs/routed-runF.png)

The block is **not signed off**. The RTL of commit c50efa0 has been routed
(run runF: global route with no overflow, detailed route stopped after
iteration 12 with 665 markers, all in the logic hub, 802 antenna nets not
repaired), streamed to GDS and put through a whole sign-off run, which fails
on slack, routing, antenna, drc, lvs, electrical, clocks and record (a stale
pending row) and passes the other 21 checks (runs/2026-12-22-routing.rst,
runs/signoff.csv). Since then the RTL has been pipelined
on the placement report's paths (commit 5166277), which took core_clk TNS at
placement from -720 ns to -51 ns but leaves one stage, the accumulator's sums
decay, at -8.195 ns (run ciG); that RTL has not been routed. The RTL is frozen
from commit c50efa0, with the changes listed in the specification's floorplan
section; the outline is 3264.62 x 2184.16 um (die, 7.130 mm2).

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk | 12.86 ns | -8.195 ns placed, TNS -51.2 ns, 18 endpoints (pipelined RTL); -3.636 ns placed, TNS -720.0 ns (RTL of c50efa0, spread placement); -0.839 ns after the clock tree and -3.239 ns after global-route repair (RTL of c50efa0) | ciG, runC, runB, runF |
| Setup, hclk | 20 ns | +6.316 ns placed (pipelined RTL) | ciG |
| Setup, extracted | no violation | func -2.4065 ns, 43 of 18,124 endpoints, 20.41 ns in all (RTL of c50efa0); shift passes | runF |
| Hold at ss and ff | no violation | passes in both modes at every corner, extracted | runF |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc and constrained pass; port skew passes | runF, ciG (`--early`) |
| core_clk insertion delay | at most 3.5 ns | 4.179 ns by `make check_clock` with sign-off's ss parasitics (miss); 3.789 ns with placement parasitics | runF, runB |
| core_clk skew | at most 0.6 ns | 0.942 ns extracted (miss); 0.291 ns with placement parasitics | runF, runB |
| Static IR drop | 3% of 1.8 V | ir passes | runF |
| Routing, DRC, LVS | no marker, clean | routing fails: 591 marker places (met1 shorts 348), all in the hub; antenna fails on 802 nets; drc fails on 118 spacing and area errors and lvs on 71 shorts, in the hub where the router left its markers (the places read) | runF |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes (no antenna repair, so no diodes on clock nets) | runF |
| Layer RC against extraction | 5% C, 10% R | fail on the earlier routed database: slow-corner C +16.9%, +9.2%, +13.3%, -4.1% on met1 to met4, R within 3%, vias far off | drt-6b8a6ff |
| Stage margins | within 0.2 ns of sign-off | cannot judge: most of the stages' worst endpoints are scan-enable pins, which sign-off does not time (check fails) | runF |
| Scan | 8 chains, core_clk chains within 5% | chains 0 to 6 of 978 or 979 flip-flops, chain 7 of 101 hclk flip-flops; `make scan_test` shifts every chain of the final netlist | runF |
| No unknown control output after reset | four-state simulation | `make xcheck` passes on the frozen RTL | xcheck-c50efa0 |
| Cells as placed | about 38,000 | 54,347 synthesized, 64,982 placed and 67,000 after the clock tree (taps aside), `MULTIPLIERS = 1`; 56,906 synthesized on the pipelined RTL | runB, ciG |
| Sustained record rate | 4 cycles a record | 4 (pipelined RTL) | ciG, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 (pipelined RTL); 11,304 before | ciG, ci-17d4f45, bench `workload` |
| Bench, ten runs | all pass | all pass on the pipelined RTL | ciG |
| Mutants | 85% of 30, 70% of 20 | pass (group checks 2 of 2); survivors listed below | ciG |
| Coverage | 90% lines and branches | pass (3 of 3) | ciG |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

- Setup. On the pipelined RTL the only misses at placement are the
  accumulator's sums decay (`u_accumulator.sums_decayed`, -8.195 ns) and one
  channel-table register (ciG): the forget shift fans out through 3.7 ns of
  buffers and the subtract strings along the repeated wire towards the job
  registers. Trial placements of nearly the same RTL read -2.7 to -3.3 ns
  there (runs/2026-12-22-pipelining.rst). Equivalence, crossings and
  gate-level simulation have not been run on the pipelined RTL.
- Routing. Antenna repair after global route is left out: its reroute after
  2,105 diodes did not end in 90 minutes (runD), so 882 nets are left to the
  antenna check. The detailed router stops after iteration 12; on runF it left
  665 markers, every one in the hub around (1200, 900) um, where the
  placement packs 20 um windows to full density (runs/2026-12-22-routing.rst).
  Spreading the placement to 5% overflow did not help: the global route then
  overflowed in the hub (runC).
- Sign-off on runF also fails on slew (350 pins over 0.75 ns at ss, worst
  3.283 ns) and on clock-pin slew at tt (1,366 of 6,948 pins over 150 ps).
- `make signoff` has not run from a clean checkout to its end: runF continued
  runB's products through the clock tree and ran the later stages by hand, with
  the global-route stage as in commit 4e79237. `make views` and the layer RC
  check were not run on runF; the last ones are of drt-6b8a6ff.
- Insertion delay and skew with extracted parasitics are 4.179 ns and
  0.942 ns (runF). The stage-margin check cannot match its stage endpoints,
  mostly scan-enable pins, to sign-off's slacks.
- On the earlier routed database, antenna repair put 65 diodes on clock nets,
  and the layer RC table overstated the slow corner's met1 to met3
  capacitance by 9 to 17% (runs/2026-12-22-own-checks.rst). The own RC check
  cannot judge vias: the kit's extraction rules and technology LEF carry no
  via resistance.
- The floorplan check's change to the frozen outline was seen to pass on a
  placed database of the pipelined RTL but has not been seen to fail on a bad
  one.
- Mutants that survive without a test: `determinant[0]`, `written_high` and
  the multiplier's `start` change no output by reading (no proof), and
  `written_low` stuck at 0 only slows the sweep (12,323 cycles, inside the
  limit). The pipelined RTL adds `seed_y_pair_ready` never reset, which every
  job take clears before use. The bench's `indirect` run now fails when any of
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
clone of commit 5166277 (run ciG), 24 of them in placement.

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
the placement report of run runC.
