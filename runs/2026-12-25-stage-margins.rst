Stage margins set from the converged flow
=========================================

R20, the run of release 1.0, passed sign-off and every own script except
the stage margin check: at placement 2 of the 100 worst endpoints read more
than 0.2 ns above their extracted slack after the 0.90 ns margin (worst
0.356 ns), and at the tree 1 after the 0.55 ns margin (0.258 ns). This
record gives the trial that measured the cause (T57, on R20's databases,
with the flow's own tools; its figures are not a sign-off), the change to
the margins, and the clean run of that change (R21).

Where the early estimate reads low (T57)
----------------------------------------

T57 traced the three endpoints with the largest excess through R20's
databases: the placement and tree stages with the flow's placement
estimate, the global-route stage with its global-route estimate, and the
final database with sign-off's slow SPEF. Data path is the arrival at the
endpoint less the launch clock's arrival, at ss.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Placement (ns)
     - Tree (ns)
     - Global route (ns)
     - Extracted (ns)
   * - ``u_intake.media_sequence[17]``
     - 8.995
     - 9.154
     - 10.267
     - 10.091
   * - ``u_regs.ind_rdata[20]``
     - 9.138
     - 9.256
     - 10.234
     - 10.063
   * - ``u_estimator.lanes[0].lane_multiplier.multiplier_bits[9]``
     - 9.472
     - 9.603
     - 10.513
     - 10.219

The first path has the same 23 cells from the tree stage on; on the other
two, the global-route stage's repair adds three and one wire buffers. From
the tree stage on, the clock arrivals of launch and capture stay within
0.13 ns. The data path grows by about 1 ns from the tree stage's estimate
to the global route's, which reads within 0.3 ns of extraction.

On R20's final database T57 then compared each signal net's wire
capacitance under the placement estimate (the layer RC table's values, as
the early stages use them) with sign-off's extraction at ss.

- Over all 69,954 signal nets the extracted wire capacitance is 1.014 times
  the estimate, and within 0.94 to 1.06 times in every band of net size
  from under 20 um to over 800 um of half-perimeter. The table is right on
  average, as ``make check_rc`` shows per layer.
- By place it is not. For the nets of 20 fF or more estimated, grouped by
  their south-west pin in tiles of 400 x 300 um, the ratio is 1.05 to 1.16
  in the hub's tiles (x under 1,200 um, y 300 to 900 um; 4,823 nets, 1.106
  together) and 0.58 to 0.99 at the block's edges and between the far
  macros (7,247 nets, 0.984 together).
- The nets of ``u_intake.media_sequence[17]``'s path extract 1.09 to 1.68
  times their estimate (``net37488``, 302 um across: 63.1 fF estimated,
  105.9 fF extracted; ``net26783``, 563 um: 122.1 and 161.7 fF).

The early stages' error is therefore a matter of place: in the hub, the
densest part of the block, wires take detours and run between neighbours
on every track, and the placement estimate has one value per direction for
the whole block. A factor on the estimate's wire RC large enough for the
hub would make the nets at the edges 20 to 70% pessimistic, which would
drive the placement and tree repairs on the whole block by an error of the
hub's. The estimate was left as the table gives it, and the margins carry
the hub's error instead.

Margins (commit 85a2f13)
------------------------

The placement, tree and global-route stages of R15, R18 and R20 are the
same byte for byte. Their largest excess of stage slack over extracted
slack, before any margin, was:

.. list-table::
   :header-rows: 1

   * - Run
     - Placement (ns)
     - Tree (ns)
     - Global route (ns)
   * - R15
     - 1.309
     - 0.830
     - 0.025
   * - R18
     - 1.242
     - 0.804
     - -0.031
   * - R20
     - 1.256
     - 0.808
     - -0.062

The check allows 0.2 ns above extracted slack after the margin, so the
placement margin must be at least 1.109 ns and the tree margin 0.630 ns.
Commit 85a2f13 sets them to 1.15 and 0.70 ns; the global-route margin
stays at 0.10 ns. The placement margin steers no repair: the stage only
reports its slack after it. The tree margin is the setup target of the
tree stage's repair. In R20 the worst endpoint after that repair, leaving
out the scan-enable pins (which the flow times from a free ``scan_en`` and
sign-off holds constant), was at +1.075 ns, above either margin.

R21: the clean run of 85a2f13
-----------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of 85a2f13
with an empty build folder, 21:31 to 00:18 (167 minutes), beside CI23.

- Placement reports core_clk WNS +1.425 ns, +0.275 ns after the 1.15 ns
  margin. The tree stage's setup repair counted 5,297 endpoints under the
  0.70 ns target (R20: 4,814 under 0.55 ns) and made the same changes as
  R20's (43 buffers, 109 cells resized, 32 cloned); in both runs the worst
  endpoint after it, scan-enable pins left out, is at +1.075 ns.
- Every database from synthesis to the final one (``1_synth.v``,
  ``2_floorplan.odb``, ``3_place.odb``, ``3_scan.odb``, ``4_cts.odb``,
  ``5_1_grt.odb``, ``5_route.odb``, the four ECO rounds' and
  ``6_final.odb``, and ``6_final.def``) has the same SHA-1 as R20's. The
  GDS files differ in their bytes and were not compared further; sign-off's
  ``report.json`` of R21 differs from R20's in the GDS hash, the bench's
  simulation time and the log paths, and in no figure. The layout picture of R21 is the same file
  as R20's, so ``runs/routed-R21.png`` is R20's picture under R21's name.

.. code-block:: text

   SIGNOFF PASS acr_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.632 ns, hold +0.062 ns at ff, no slew, capacitance or fanout pin,
no antenna net, port skew 0.159 ns, IR drop VPWR 0.33% and VGND 0.13%,
power 163.0 mW, as R20. The project's own scripts, run by ``make signoff``
after sign-off, all pass: xcheck, scan_test (8 chains), check_cells,
check_clock (3.084 ns, 0.421 ns), check_rc (the same lines as R20's), the
mutant proof, and check_margins:

.. code-block:: text

   margins: place  margin 1.15 ns, worst stage slack 1.425 ns, 100 endpoints compared
   margins: place  largest excess 0.106 ns (limit 0.2) at u_intake.media_sequence[17]$_DFFE_PP_/D: 2.839 ns at the stage, 1.584 ns extracted
   margins: cts    margin 0.70 ns, worst stage slack 1.075 ns, 100 endpoints compared
   margins: cts    largest excess 0.108 ns (limit 0.2) at u_regs.ind_rdata[20]$_DFFE_PN0P_/D: 2.511 ns at the stage, 1.704 ns extracted
   margins: grt    margin 0.10 ns, worst stage slack -0.053 ns, 100 endpoints compared
   margins: grt    largest excess -0.163 ns (limit 0.2) at u_intake.media_sequence[21]$_DFFE_PP_/D: 1.559 ns at the stage, 1.622 ns extracted
   PASS margins

``runs/signoff.csv``, as R21's ``--record`` wrote it, is the same as R20's.

CI23, ``.ci/run`` on a clean clone of 85a2f13 with an empty HOME, at nice
10 beside R21, passed in 1,314 s. CI24, the same on a clean clone of
2c5b820 (R21's records and documents in place, ``signoff/pending`` empty)
on an idle machine, passed in 1,259 s.

Views, port timing and tables of R21
------------------------------------

In R21's checkout after its sign-off, with ``runs/signoff.csv`` restored to
the commit's (``--record`` had rewritten it with equal figures):
``make route_picture``, ``make -j 4 views RUN_NAME=R21``, ``make
port_timing RUN_NAME=R21`` and ``make integration_tables RUN_NAME=R21``,
00:18 to 00:26, each with status 0. The views name the commit as ``git
describe`` gives it, ``v1.0-1-g85a2f13``.

- Port timing passes at all three corners (460 figures each), and its three
  tables are the same files as R20's.
- Each Liberty model, the LEF abstract and the netlist differ from R20's only
  in the line that names the run and commit. The three SPEF views equal
  sign-off's parasitics of R21 from ``*NAME_MAP`` on (SHA-1 of that text);
  the SDC views are the commit's constraints under a first line naming the
  run.
- ``integration_tables`` differs from R20's only in the run's name; its
  tables replace R20's in ``doc/integration.rst``.

Release bars (R21r)
-------------------

``signoff run signoff/acr_bank.toml --release -j 8`` in R21's checkout, on
R21's products (its own output folder, 00:23 to 00:50):

.. code-block:: text

   SIGNOFF PASS acr_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its figures line equals R20r's. Its ``record`` item read ``runs/signoff.csv``
as committed at 85a2f13, which equals R21's record. ``lock`` had nothing to
compare with in that clone; ``signoff lock`` in the project's checkout
passes.

What this shows and what it does not
------------------------------------

The margins were set from the stage data of R15, R18 and R20, and R21
repeats those stages, so R21's pass of the margin check confirms the fit on
this block; it is not a prediction made before the run. The next block
that takes these margins is their first test on a layout they were not
set from.
