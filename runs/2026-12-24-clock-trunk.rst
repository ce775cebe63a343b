Clock trunk layers and inverter pairs, trials T16 to T20, runs R9 to R11
========================================================================

R8 left four classes open: 34 clock nets over an antenna ratio, 9 slew pins
at ss (7 of them clock region buffer inputs), the core_clk insertion delay
19 ps over 3.5 ns, and the stage margins. This record reads their causes on
R8's products, states the changes of commits 9444af0, 5665102, af6c6d5,
5cd66aa and 19a348e, and reports the clean-checkout runs R9 (5cd66aa, cut
off by a machine stop), R10 (ddaf880, without the ECO's trunk split) and
R11 (19a348e, with it).

Causes read on R8
-----------------

**Trunk wires on met1 and met2.** The seven clock region inputs over the
slew limit sit at the end of repeater nets of 0.35 pF, the same load as
repeater nets whose inputs read 0.58 ns. Sign-off's ss SPEF gives
``clock_repeater_197_net`` (into ``clock_region_45``, 1.025 ns) 2,225 ohm,
1,178 ohm of it in one segment; R8's final DEF lays 707 um of that net on
met1 along the south edge and 266 um on met2. R8's global route
(``5_1_grt.odb``) already has those guides: 107 of the 422 trunk nets have
met1 or met2 guides longer than 20 um, 30 mm in all, up to 1,539 um a net
(``clock_repeater_163_net``), although ``set_routing_layers -clock
met3-met4`` is given. Routed alone (four trunk nets on R8's tree database,
``set_nets_to_route``), the same nets keep to met3 and met4, with the
signal range met1-met4 as with met3-met4. So the global router gives the
clock range up where met3 and met4 are full, here where every chain leaves
the pin at the south-west corner. A wire of minimum width costs 0.89 ohm/um
on met1 and met2 against 0.16 ohm/um on met3 and met4.

**Antennas on the trunk.** Every one of R8's 34 nets breaks the met3
side-area ratio (400 without a diode) at a buffer input at the end of a
trunk wire, up to 2,363 (``clock_repeater_149_net`` into
``clock_region_76/A``). R8's DEF shows why: ``clock_repeater_9_net`` runs met3, met4, 508 um
of met3, met4, then 551 um of met3 into ``clock_region_154/A``. While met3 is
etched, that last piece reaches the gate but not the driver's diffusion,
which joins only through met4. The gate of a ``clkbuf_16`` input is
0.852 um2; a ``clkinv_16`` input has 4.608 um2, which takes ratios of 2,163
and below under 400 (R8's worst, 2,363, to 437) and allows about 1.09 mm of
met3 on the receiver's side of a wire.

**Pair delay.** OpenSTA on the ss Liberty (one cell or pair driving a lumped
load, input slew 0.3 to 0.9 ns):

.. list-table::
   :header-rows: 1

   * - Input slew, load
     - ``clkbuf_16``
     - ``clkinv_16`` then ``clkinv_16``
     - ``clkinv_8`` then ``clkinv_16``
   * - 0.3 ns, 0.15 pF
     - 0.47 ns
     - 0.34 ns
     - 0.38 ns
   * - 0.6 ns, 0.35 pF
     - 0.81 ns
     - 0.57 ns
     - 0.63 ns
   * - 0.9 ns, 0.35 pF
     - 0.89 ns
     - 0.63 ns
     - 0.72 ns

The pair is 0.13 to 0.26 ns faster a stage; its input is 0.041 pF against
0.008 pF, on wires of 0.3 pF and more.

**Data slew pins.** ``place37222/A`` (0.844 ns) sits behind ``wire40395``, a
``buf_12`` driving 0.27 pF over 0.5 mm, and ``place38126/A`` (0.767 ns)
behind ``place38127``, a ``buf_12`` driving 0.33 pF over 0.7 mm. R8's final
ECO round read both before its repair, and its ``repair_design`` reported no
violation left (62 found, 14 cells resized, 4 buffers); sign-off read the
same values. The larger ``buf_16`` is not in the cell lists.

**Flow and sign-off timing.** With R8's final database and sign-off's ss and
ff SPEF, the flow's constraints read core_clk -1.39 ns and the path-delay
group -1.33 ns, every one of the worst endpoints an ``SCE`` pin fed from the
``scan_en`` port (trial T19). With ``scan_en`` and ``test_mode`` held at 0,
as both sign-off modes hold them, the same session reads +0.77 ns at
``scan_out[6]`` and +1.10 ns register to register, against sign-off's
+0.781 and +1.104 ns. The flow times the test ports free so that their paths
are repaired too (the setting ``test_ports_free``); its negative figures are
those paths.

Changes
-------

- 9444af0, tree stage: every repeater and region buffer whose driver stands
  200 um or more away becomes a ``clkinv_16`` pair (243 of R8's tree);
  padding goes behind a pair's first inverter, never on the long wire's end.
- 5665102, route stage: ``clock_guides.tcl`` routes the trunk nets alone on
  met3 and met4 in a session of its own and writes their guides; route.tcl
  puts them in place of the full route's guides for those nets.
- af6c6d5: stage margins 0.90 ns at placement and 0.55 ns at the tree,
  fitted to R8's check_margins (placement read up to 1.041 ns above
  extracted slack, the tree 0.679 ns).
- 5cd66aa, ECO: every pin that the router names without access point is
  unrouted in the next try (R8's first round named two in its first try and
  took three); a data net whose loads still break the slew limit after
  ``repair_design`` gets a ``buf_8`` halfway between driver and loads.
- ddaf880: comment only (the clock stage's figures of R8's worst trunk
  antenna ratio).
- 19a348e, ECO (first round only): every ``clkbuf``/``clkinv`` input that
  breaks an antenna rule on the detailed routes, at the end of a two-pin
  clock net of 200 um or more, gets a second ``clkinv_16`` pair halfway
  along the wire, before the tree is balanced again on extracted
  parasitics. T17 read 5 trunk pins over 2,163 once scaled to a
  ``clkinv_16`` gate; halving the wire halves the met3 piece at the
  receiver. No trial of it finished before R11 (T20 was cut off).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Input
     - What ran
     - Result
   * - T16
     - R8's ``3_scan.odb``, commit 9444af0's tree stage (R8's kit, so the
       old 0.25 ns tree margin)
     - ``cts.tcl``
     - 243 pairs; before padding latest 3.182 ns against R8's 3.459 ns;
       padding settled in five rounds; latest 3.131 ns, skew 0.300 ns on
       placement estimates (R8: 3.593 ns, 0.306 ns)
   * - T17
     - R8's ``4_cts.odb`` (R8's tree, no pairs), commit 5665102's route
       stage
     - ``clock_guides.tcl``, ``route.tcl``, ``detail_route.tcl``
     - 2,037 trunk nets, 1,906 with guides (131 within one gcell keep the
       full route's); detailed route 0 markers after 11 iterations in about
       32 minutes (R8: 36 minutes), 57,754 and 36,607 markers after
       iterations 0 and 1 against R8's 55,652 and 35,837; 192 antenna nets
       after detailed route (R8: 137), 77 of them trunk nets, met3 ratios
       up to 2,808 at ``clkbuf_16`` inputs. With trunk wires on met3 and met4
       only, more receivers meet a long met3 piece. Scaled to a
       ``clkinv_16`` gate, 69 of those pins fall under 400 and 5 stay over
       (ratios above 2,163), with 3 more at padding buffers.
   * - T18
     - R8's final database and sign-off's SPEF
     - commit 5cd66aa's slew split, no route
     - 2 nets split (the two data pins); their loads read 0.038 and
       0.118 ns, the new buffers' inputs 0.42 and 0.56 ns on the old
       parasitics (one buffer pushed off the midpoint by a macro halo)
   * - T19
     - R8's final database and sign-off's SPEF
     - the flow's constraints, with and without ``scan_en`` and
       ``test_mode`` held at 0
     - see *Flow and sign-off timing* above
   * - T20
     - T17's routed database
     - commit 19a348e's ECO first round (trunk split)
     - cut off by a machine stop before it reported; no figure

Runs
----

**CI12.** ``.ci/run`` on a clean clone of 5cd66aa, with an empty HOME,
beside R9: passed in 1,134 s.

**R9.** ``make signoff`` on a clean clone of 5cd66aa, started 15:17 on
2026-12-24, was cut off by a machine stop during detailed routing. What it
logged before: placement as R8's (core_clk +1.425 ns at the stage); the
tree stage made 243 pairs, padded in five rounds, and read 3.131 ns latest
sink and 0.300 ns skew on placement estimates; after the tree, core_clk
-1.034 ns in the flow's constraints (the ``scan_en`` paths, see *Flow and
sign-off timing*); trunk guides for 1,646 nets; 4 antenna nets left after
the global-route repair (R8: 35). It left no products.

**CI13.** ``.ci/run`` on a clean clone of aa11378, with an empty HOME,
beside R10 and R11 (placement to detailed route): passed in 1,349 s.

**R10 and R11.** ``make signoff`` on clean clones of ddaf880 (R10, without
the ECO's trunk split) and 19a348e (R11, with it), started side by side at
16:00. Both ran the same stages up to the ECO, and their products agree
there:

- placement: core_clk +1.425 ns at the stage (as R8 and R9);
- tree: 243 pairs, padding in five rounds (233, 324, 52, 4, 0 buffers),
  latest sink 3.131 ns and skew 0.300 ns on placement estimates; SRAM clock
  pins 2.85 to 3.02 ns;
- global route: 4 antenna nets left after repair (R8: 35), 6,886 diodes;
- detailed route: 0 markers in 2,591 s (beside the other run), 121 antenna
  nets, 10 of them clock nets (7 at the inputs of pairs whose trunk wire
  leaves more than about 1.09 mm of met3 on the receiver's side, 3 at
  padding buffers placed 270 to 285 um from their region buffer on nets of
  three to six loads). R8's detailed routes had 137 antenna nets.

The ECO's first round ran three tries in both runs: the first two stopped on
pins without access point (``RESET_B`` of two registers, nets ``net36263``
and ``net36197``), the third routed. R11's round split 7 trunk wires (the 7
pair inputs above), rebalanced the tree on extracted parasitics (128 padding
buffers removed, 88 added), split 6 data nets for slew, placed 131 diodes
(3 clock-net pins left without) and routed 599 nets: 11,847 markers after
iteration 0, 26 after iteration 13, 9 after 16, 5 after the 20th and last
(2,609 s). A round that ends with markers keeps its input, so R11's first
round handed on the detailed route unchanged. R10's first round was at
1,057 markers after iteration 10 when it was stopped at 19:00 to give R11
the cores: its result could at best have equalled R11's, and the split is
what this record set out to run.

R11's final round, on the detailed route, placed the same 131 diodes and 6
slew splits and routed 342 nets: 11,323 markers after iteration 0, 30 after
the 20th (3,915 s). It too kept its input. R11's final database is therefore
the detailed route with filler and decap: no ECO change reached it.

Sign-off of R11 (``make signoff``, 16:00 to about 20:35): ``SIGNOFF FAIL``,
26 checks pass, among them setup +1.029 ns at ss (the best of any run so
far; R8 +0.781 ns), hold +0.033 ns at ff, routing with no marker, drc, lvs,
IR drop (0.34%) and clocks (clock-pin slew 112 ps at tt). Electrical fails
on slew: 222 pins at ss and 40 at tt, every one a data pin that the ECO
repairs (worst ``place38110/A`` 1.519 ns); no clock pin is over the limit,
against R8's 7 clock region inputs. Antenna reads 121 nets (above). Record
failed against R8's figures in ``runs/signoff.csv`` (power 163.09 mW against
158.97 mW, 4,454 excepted endpoints against 4,468); the file now holds
R11's. Own scripts: xcheck, scan_test, check_cells, check_rc (both corners,
within 2.7%) pass; check_clock reads insertion 3.142 ns (passes; R8
3.519 ns) and skew 0.604 ns (4 ps over, the tree balanced only on placement
estimates); check_margins fails with 2 endpoints at placement (worst
0.437 ns) and 1 at the tree (0.269 ns), against R8's 10 and 7.

What R11 shows: the pairs and trunk guides took the clock trunk off the
slew list and cut its antenna nets at detailed route to 10, and the refitted
margins bring the margin check near its limit. What it does not show: the
ECO's trunk split, rebalance, slew splits and diodes, which never reached a
database. The open cause is the ECO's incremental route, which in both
rounds stalled over its last iterations in one or two spots (R11's first
round: five markers on met1 around 525 to 552 um, 586 um, among
``u_regs.channel_group[14]`` registers).

**T21.** R11's first ECO round again, on R11's detailed route with 12
threads (at lower priority beside R11's sign-off), with a second pass: the
nets at the markers left after the 20 iterations, and the nets of the cells
within 5 um of them, routed again in the same session. The first pass
repeated R11's exactly (11,847 to 5 markers). The second pass took 72 nets
off and started at 1,443 markers after its iteration 0; by its 20th
iteration it was back at the same 5 markers in the same places (1,443, 599,
638, 555, 510, 418, 407, 349, 226, 226, 108, 77, 37, 11, 11, 11, 5, 5, 5,
5, 5). The markers do not come from the router's order of work. The change
was not taken into the flow.

Where the rounds stall: R11's final round left its 30 markers in the same
spot as the first round's 5 (met1 and met2 at x 524 to 558 um, y 577 to
587 um), which both rounds' shared changes reach (diodes and slew splits;
the final round made no clock change). R11's detailed route has 98 cells
in a 45 x 18 um box there, 30 um south of the tracking macro's halo: five
``sram_input`` buffers of the tracking macro, 13 global-route diodes, about
25 repair buffers and logic of the ``u_regs.channel_group[14]`` registers.
Which of the rounds' new cells went there was not read (the rounds' routed
databases were not kept). The next step is to read that, keep the ECO's new
cells out of such spots (the legalizer pads them one site either side) and
read the placement density there, before a further clean run.
