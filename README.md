# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of run R18, drawn by flow/acr_bank/route_picture.py: SRAMs in pink, the logic hub at the south-west with the bridge's core half in it, met5 straps over all](runs/routed-R18.png)

The block is **not signed off**, and no release is declared. The latest
sign-off of a clean checkout is R18, `make signoff` of commit f617ebd
(runs/2026-12-25-clock-pin-antennas.rst): `SIGNOFF FAIL` with 26 checks
passing, among them setup (+0.634 ns at ss, extracted, worst over every
path type) and hold (+0.001 ns at ff) in both modes, routing, drc, lvs,
clocks and IR drop. Its first final ECO round stalled and kept its input,
and the two after it were skipped, so its final database is its first
round's: electrical fails on 32 slew pins at ss and antenna on 24 data
nets, which the final rounds' splits and diodes repair. Of its own
scripts, xcheck, scan_test, check_cells, check_clock (3.107 ns insertion,
0.444 ns skew), check_rc and the mutant proof pass; check_margins fails.

The final rounds of R15 and of trials T48 and T49 ended their routes with
markers in the tracking macro's halo at its south-west corner, as did R18's
with 30 of its 34, and kept their inputs. Two clock wires that the final
round holds fixed pass that corner. Freeing them with the data nets there
cleared T48's markers (T51), and commit af16a2f, which came after R18 had
started, does so in every marker pass, but on R18's own products the same
pass left 39 markers for 34 (T52), so the corner is still open. The two
clock-net antennas at padding buffer inputs and the last slew pin of the
trial products went with a larger padding gate and a third final round
(T47: every electrical, antenna, routing, timing and clocks item passed on
trial products; commits e8db869 and 7c77a69).

The RTL is frozen from commit
c50efa0, with the changes listed in the specification's floorplan section;
the outline is 3264.62 x 2184.16 um (die, 7.130 mm2), the specification's
die-area goal. The hand-off views of R8 (`make views RUN_NAME=R8` on R8's
final database) are described in `doc/integration.rst`.

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction. The figures are R18's, `make signoff` on a clean clone
of f617ebd (runs/2026-12-25-clock-pin-antennas.rst), whose final ECO
rounds were lost, so its final database is its first ECO round's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk and hclk, extracted | no violation | passes in both modes at every corner; worst +0.634 ns | R18 (sign-off) |
| Setup at placement | | core_clk +1.425 ns, hclk +6.153 ns | R18 |
| Hold at ss and ff | no violation | passes; worst +0.001 ns at ff (the final rounds' hold repair was lost; R15 +0.006 ns) | R18 (sign-off) |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc, constrained and clocks checks pass; port skew 0.160 ns at ss | R18 (sign-off) |
| core_clk insertion delay | at most 3.5 ns | 3.107 ns at `u_window.length_last[22]` | R18 (`make check_clock`, sign-off's ss parasitics) |
| core_clk skew | at most 0.6 ns | 0.444 ns | R18 (`make check_clock`) |
| Clock-pin slew at tt | 150 ps | 116 ps, the clocks check passes | R18 (sign-off) |
| Slew and capacitance | 0.75 ns, Liberty limits | 32 data pins over 0.75 ns at ss, worst 0.995 ns at `_70386_/A`; none at tt or ff; no capacitance pin (miss; none on T47's trial products) | R18 (sign-off) |
| Static IR drop | 3% of 1.8 V | VPWR 0.33% (5.92 mV), VGND 0.13% (2.30 mV) | R18 (sign-off) |
| Routing, DRC, LVS | no marker, clean | no router marker, drc and lvs clean, every net with parasitics | R18 (sign-off) |
| Antenna | no violation | 24 data nets, no clock net (miss; none on T47's trial products) | R18 (sign-off) |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes | R18 |
| Layer RC against extraction | 5% C, 10% R | passes at both corners: slow C +2.7, +3.8, +1.9 and -1.1% on met1 to met4, fast C within 2.8%, R within 2.7%, vias within 0.1% | R18 (`make check_rc`) |
| Stage margins | within 0.2 ns of sign-off | fail: at placement 2 of 100 endpoints over, worst 0.342 ns at `u_intake.media_sequence[21]`; at the tree 1, 0.254 ns at `u_regs.ind_rdata[20]`; global route passes | R18 (`make check_margins`) |
| Scan | 8 chains, core_clk chains within 5% | `make scan_test` shifts all 8 chains of the final netlist | R18 |
| No unknown control output after reset | four-state simulation | `make xcheck` passes | R18 |
| Size | the specification's Size section | 57,046 cells synthesized, 54,997 cells at sign-off (buffers and ties aside), `MULTIPLIERS = 1` | R18 (sign-off) |
| Utilisation | 45% at floorplan | 49.9% of the core in cells and macros (cell area 707,469 um2 and 2.75 mm2 of macros over 7.016 mm2) | R18 (sign-off) |
| Die area | at most 7,130,453 um2 | 7,130,452 um2 | R18 (sign-off) |
| Sustained record rate | 4 cycles a record | 4 | R18, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 | R18, bench `workload` |
| Workload power | | 163.1 mW at tt (an estimate, the SRAMs from their typical-only Liberty) | R18 (sign-off) |
| Bench, gate-level simulation | all pass | pass | R18 (sign-off) |
| Mutants | 85% of 30, 70% of 20 | pass, 96.7% and 90.0%; survivors listed below | R18 (sign-off) |
| Coverage | 90% lines and branches | pass (99.9% lines, 99.2% branches) | R18 (sign-off) |
| CI time | about 20 minutes | 19 min 20 s on a clean clone of 42d583c beside a trial (CI19); 20 min 53 s on 834202f beside R18 (CI18) | CI19, CI18 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

Each miss below gives the latest clean run's figure and that of the trial products of the current flow.

- ECO final rounds that stall. The final rounds of R15, of trials T48
  and T49 (on the products of R16's flow) and of R18 (30 of its 34
  markers) ended their 20 router iterations with markers at the mouth of
  the channel west of the tracking macro
  (about x 398 to 405, y 635 to 639 um, inside the macro's halo) and kept
  their inputs, so their slew repairs and diodes never reached the final
  database. Every met4 track and most met2 tracks there carry long vertical
  nets along the macro's west edge, and each marker is two nets laid on one
  met1 or met2 track (T50). Passes that freed the nets the markers name
  (R15: 15 nets, T48: 6) and, since f617ebd, every data net whose guides
  pass within 5 um (T49: 92 nets) left the same markers on the same nets.
  With the two clock nets that pass the corner freed as well, T48's
  markers routed away (T51), and commit af16a2f does so. On R18's
  first-round products the same pass, over 205 nets, left 39 markers for
  34, all but 4 at the corner (T52), and a global route closed to new
  guides there stopped on congestion (T53). Since 9385fa0 a final round after one that kept its input is
  skipped, as it would repeat it exactly. Earlier causes, fixed: diodes'
  nets rerouted through the hub band (0d01d21, runs/2026-12-25-eco-hotspot.rst)
  and nets that kept their wire across a marker (2c7ecc0).
- Antennas: 24 nets on R18, all data nets that its lost final rounds
  would have given diodes (R15: 19). On trial products with the rounds carried through, two
  clock nets remained at padding buffer inputs (`clock_pad_266/A`, met3
  ratio 426.8 against 400, and `clock_pad_265/A`, 494.2), and on T46's a
  clock gate's CLK pin (`gate_copy223/CLK`, 508.8). Clock nets take no
  diode by the cell lists, so a `clkbuf_8` padding buffer whose input breaks
  the rule becomes a `clkbuf_16` with twice the gate area (e8db869; T47: no
  antenna net left), and a clock gate's CLK pin gets a `clkbuf_16` beside it
  (7c77a69; T48 placed one). Earlier attempts: jumpers at global route (T4),
  inverter pairs after the tree (T9), pairs in the tree with met3 and met4
  trunk guides (R11), a second pair on long trunk wires (19a348e), padding
  beside the driver (3978800, T40).
- Slew: 32 pins at ss on R18, with its final rounds lost (R15: 64). On
  trial products:
  32 pins after one final round (T39), 8 after two (T42), 1 with the
  split's diodes moved with their loads (T43, 295003e) and none after a
  third final round (T47, e8db869).
- Stage margins (`make check_margins`): on R18 2 of 100 endpoints exceed
  the 0.2 ns window at placement (worst 0.342 ns at
  `u_intake.media_sequence[21]`) and 1 at the tree (0.254 ns at
  `u_regs.ind_rdata[20]`), on R15's products 2 and 2 (T45); global route
  passes. R15's worst path runs through
  21 cells in the hub and takes 9.16 ns at the tree stage against 10.15 ns
  extracted, with both clock arrivals within 0.06 ns: the early estimates
  miss the detours of the hub's long logic paths. Attempts: the margins of
  R1 (0.45 and 0.25 ns), refitted to R8 (0.90 and 0.55 ns, af6c6d5), and a
  layer RC table recalibrated on the routes (88f547f); a margin large
  enough for these endpoints would make every placement repair harder.
- Hold at ff is +0.001 ns on R18 (+0.006 ns on R15): the final rounds,
  which repair hold on their own extraction, were lost in both. T47's trial
  products read +0.059 ns.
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
fails if either failed. It took 157 minutes on R1, 200 minutes on R8 and 238 minutes on R18. The route stages are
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
