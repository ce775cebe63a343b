# Bosunchair-ACR

`acr_bank` is the 256-channel adaptive clock recovery bank of a TDM-over-packet
line card. It takes packet arrival records, keeps the four lowest-delay packets
of each channel in every window, fits each channel's delay against time at the
window close and sends one frequency and phase update per channel to the clock
synthesizer's NCO bank. It is one flat sky130hd block with ten SRAM macros,
clocked at 77.76 MHz (12.86 ns) with an AHB-Lite slave on a 50 MHz clock.

![Routed layout of run R32 (release 1.3), drawn by flow/acr_bank/route_picture.py: SRAMs in pink, the logic hub at the south-west with the bridge's core half in it, met5 straps over all](runs/routed-R32.png)

**Release 1.3** is tag `v1.3`. Run R32, `make signoff` of commit 3527136 on
a clean clone with an empty build folder (runs/2026-12-26-window-exponent.rst),
gives `SIGNOFF PASS`: 28 checks pass, and lock (not compared in a clone),
frozen, rebuilt, levels, faults and record have nothing to judge there
(`signoff lock` passes in the project's checkout). Every one of the
project's own scripts that `make signoff` runs passes: xcheck, scan_test,
check_cells, check_clock, check_rc, check_margins and the mutant proof.
`signoff run --release` on R32's products passes too (R32r, 29 pass). `make
port_timing`, run on the views afterwards, fails on one port, `scan_out[3]`,
whose model reads up to 0.014 ns early (below, under *Open*).

The RTL is frozen from commit c50efa0, with the changes listed in the
specification's floorplan section and the mends named under *Documents*
below. The outline is 3264.62 x 2184.16 um (die, 7.130 mm2), the
specification's die-area goal. The hand-off views of R32 (`make views
RUN_NAME=R32` on R32's final database) are described in
`doc/integration.rst`.

Every ECO step is a rule of the flow's ECO stage (`make eco`,
`flow/acr_bank/eco.tcl`) and runs on every layout. No ECO script or metal
patch for one layout stands outside the flow, and `make` rebuilds every
product from the committed files.

## Targets

Figures at ss 1.60 V 100 C with 5% OCV and 0.40 ns setup uncertainty unless
stated. Placement and clock-tree figures rest on the flow's wire estimate,
not on extraction. Every figure is R32's unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core_clk and hclk, extracted | no violation | passes in both modes at every corner; worst +0.206 ns | R32 (sign-off) |
| Setup at placement | | core_clk -0.678 ns (`lane_multiplier.product[45]`, +0.206 ns extracted), hclk +6.413 ns | R32 (flow) |
| Hold at ss and ff | no violation | passes; worst +0.054 ns at ff | R32 (sign-off) |
| Port budgets | 4.5 ns, 5.1 ns, 10 ns outside | sdc, constrained and clocks checks pass; port skew 0.175 ns at ss | R32 (sign-off) |
| core_clk insertion delay | at most 3.5 ns | 3.354 ns at `u_estimator.slope_nxy[37]` | R32 (`make check_clock`, sign-off's ss parasitics) |
| core_clk skew | at most 0.6 ns | 0.517 ns | R32 (`make check_clock`) |
| Clock-pin slew at tt | 150 ps | 133 ps, the clocks check passes | R32 (sign-off) |
| Slew and capacitance | 0.75 ns, Liberty limits | no pin over at any corner; worst slew 0.697 ns at ss (`_73045_/A`), worst load 15.9 fF against 27.6 fF (`u_tracking.macro/dout0[29]`) | R32 (sign-off) |
| Static IR drop | 3% of 1.8 V | VPWR 0.35% (6.39 mV), VGND 0.13% (2.27 mV) | R32 (sign-off) |
| Routing, DRC, LVS | no marker, clean | no router marker, drc and lvs clean | R32 (sign-off) |
| Antenna | no violation | no net | R32 (sign-off) |
| Cell lists on the routed netlist | kit-derived lists | `make check_cells` passes | R32 |
| Layer RC against extraction | 5% C, 10% R | passes at both corners: slow C +1.4, +3.1, +1.9 and -1.1% on met1 to met4, fast C within 3.7%, R within 2.5%, vias within 0.1% | R32 (`make check_rc`) |
| Stage margins | within 0.2 ns of sign-off | pass: worst excess 0.159 ns at placement (1.25 ns margin, set from R31, whose layout R32 repeats), -0.087 ns at the tree, -0.007 ns at global route | R32 (`make check_margins`) |
| Scan | 8 chains, core_clk chains within 5% | `make scan_test` shifts all 8 chains of the final netlist; core_clk chains of 1,156 to 1,157 flip-flops | R32 |
| No unknown control output after reset | four-state simulation | `make xcheck` passes | R32 |
| Size | the specification's Size section | 56,934 cells synthesized, 54,893 cells at sign-off (buffers and ties aside), `MULTIPLIERS = 1` | R32 (sign-off) |
| Utilisation | 45% at floorplan | 50.1% of the core in cells and macros (cell area 716,468 um2 and 2.75 mm2 of macros over 7.016 mm2) | R32 (sign-off) |
| Die area | at most 7,130,453 um2 | 7,130,452 um2 | R32 (sign-off) |
| Sustained record rate | 4 cycles a record | 4 | R32, bench `workload` |
| 256 updates of a sweep | 15,552 cycles (200 us) | 12,326 | R32, bench `workload` |
| Workload power | | 166.0 mW at tt (an estimate, the SRAMs from their typical-only Liberty) | R32 (sign-off) |
| Bench, gate-level simulation | all pass | pass, 11 bench cases (`window` included) | R32 (sign-off) |
| Mutants | 85% of 30, 70% of 20 | pass, 96.7% and 90.0%; survivors listed below | R32 (sign-off) |
| Coverage | 90% lines and branches | pass (99.9% lines, 99.2% branches) | R32 (sign-off) |
| CI time | about 20 minutes | 11 min 30 s on a clean clone of c27825e (release 1.3) alone; 12 min 30 s on d3fcffd at nice 10 beside a layout run (CI30) | CI31 |

Run records are in `runs/`, with one table of all runs in `runs/runs.csv`.
The figures of the SRAMs rest on their typical-only Liberty and are estimates.
The block is one flat level, so no flat-timing script across a hierarchy is
needed.

### Open

- `make port_timing` fails on R32's views at ss and tt: the timing model
  gives `scan_out[3]` 0.014 ns (late) and 0.012 ns (early) earlier than the
  block at ss, and 0.011 ns (late) at tt, beyond the comparison's 0.010 ns;
  every other port's figures are within 0.002 ns, and ff passes.
  The port's net runs about 1.2 mm from its last buffer to the north edge,
  so its 0.273 pF of pin capacitance puts the load between two distant
  points of the model's load table. The integration notes give the figures
  and tell the integrator to add 0.015 ns there; `make integration_tables`
  lists the port rather than stopping on it. A buffer at the pin would
  mend it and needs a new layout.
- Stage margins: the placement margin of 1.25 ns was set from R31's worst
  endpoint (`u_regs.ind_rdata[29]`, 1.409 ns above its extracted slack),
  and R32 repeats R31's layout, so the check's pass on R32 is in-sample.
  The 1.15 ns margin before it, set from R15, R18 and R20, passed on R25,
  R27 and R28 and failed on R31 by 0.059 ns. The cause of the large early
  margins is measured (trial T57, runs/2026-12-25-stage-margins.rst): in
  the hub, nets of 20 fF or more extract 1.106 times their placement
  estimate and elsewhere 0.984 times, while the placement estimate has one
  value per direction for the block.
- The bench case `window` covers a `WINDOW` write made before the flip
  while the channels are enabled again. An update that waits at a full FIFO
  across a `WINDOW` write is not a bench case. The mend takes the exponent
  at the flip, before any update of the sweep is computed, so both forms
  have the one cause that the case shows mended.
- The last ECO round's own changes are judged by no later round. R32's
  last round split 2 nets and sign-off reads no slew pin, but a later
  layout could meet a last-round miss.
- The split of slow nets starts at 90% of the slew limit, a figure set from
  two nets of R25 and R26 (sign-off read those diode-laden nets 5 to 7%
  above the round's own extraction), not from a wider measurement.
- The rule that moves a buf_1 and an and2_0 apart rests on one npc.2
  marker (R25), not on the cells' geometry: which abutting pairs break the
  rule was not derived. Another pair that breaks it would show as a drc
  marker.
- The ECO's final rounds keep the wires of resized cells' nets, and the
  router joins the new pins to them. A weakness found by reasoning and not
  measured: where legalization moves a resized cell, the kept wire may
  still reach the cell's old place as a stub of its net. Sign-off's
  routing, lvs and antenna checks pass on R32, and sign-off's extraction
  counts any such stub. The cell moved for the npc rule keeps its nets'
  wires the same way.
- The flow's own timing of the routes reads core_clk setup of about
  -1.1 ns (the ECO's log lines), while sign-off reads +0.206 ns on the same
  database: the flow times `scan_en` and `test_mode` free, so that their
  paths are repaired, and its worst endpoints are `SCE` pins fed from
  `scan_en`, which no sign-off mode times (trial T19,
  runs/2026-12-24-clock-trunk.rst).
- A round whose router stops on a pin without access point is run again
  from the start with every named pin's net unrouted; R32's first round
  took two tries.
- The floorplan check does not check utilisation beyond the frozen outline
  or the scan chains (stitched after CI's placement). Each macro's slot is
  checked against the frozen floorplan's corners.
- Mutants. Sign-off's draw leaves three survivors (29 of 30 caught over all
  modules, 18 of 20 in control logic; R32 and the runs before it).
  `seed_y_pair_ready` never reset is proved to change no estimator output
  from a core reset on, by SymbiYosys and yices in `tests/equiv` (`make
  mutant_proofs`; the proof fails on `written_low` stuck at 0 and without
  its invariants). `written_low` stuck at 0 only lengthens the sweep to
  13,345 cycles, inside the 15,552-cycle limit, and no bench test catches it
  without a cycle count that the specification does not give.
  `written_high` stuck at 0 in `write_high_now` writes the held channel's
  words again, unchanged, while the update FIFO is full. The extra writes
  delay an indirect sums or state access (by 3 cycles in a simulation),
  which can move it behind the sweep's read of a channel. The interface
  leaves both that latency and that order free, so no check written from
  it catches the mutant, and the equivalence proof fails on it (*Estimator
  mutant proofs*, section *Not proved*).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/acr_bank.toml --only lock,design,bench,coverage,mutants`
beside the flow through synthesis, floorplan and placement, then
`signoff run --early` on the placed database beside the floorplan check; each
branch runs to its end and the target fails if any part failed. It took
12 min 30 s on a clean clone of commit d3fcffd (CI30).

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
fails if either failed. It took 87 minutes on R32 from an empty build
folder. The route stages are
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
fail stand in `signoff/pending`. Every new cell and net of a round takes a
name that no instance had at the round's start, since a round finds its
new cells by name.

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
that of run ciG, their hold during a channel's read (commit aed52b2) the
failing bench case `forget`, and the closing window's exponent taken at the
flip for the update's frequency word (commit d3fcffd) the failing bench case
`window`.
