ECO rounds on the final routes, runs R7 and R7e
===============================================

R4 and R4c left three classes open that all arise in the ECO stage: slew
and capacitance (91 and 183 pins at ss), antennas (105 and 596 nets) and
the stage margins, whose worst endpoint ``u_sums0.macro/din0[17]`` lost
1.6 ns between global route and sign-off. This record finds the causes on
R4c's second-round database, gives the ECO a final round that works on the
routes that sign-off extracts, and reports R7, ``make signoff`` on a clean
checkout of commit 4f554c6, which stopped in its first ECO round, and R7e,
its restart from the ECO stage, which did not reach sign-off.

Causes
------

Unguided padding nets. The ECO started the incremental global route after
the clock padding was rebalanced, so the global router took the padding
buffers' new nets for unchanged ones and gave them no guide. When the ECO
then took every wire off, the detailed router left 36 of them open (R4). R4c
answered with a fresh global route of every net, which no longer matched the
routes on which the repairs and diodes had been chosen: 596 antenna nets and
183 slew pins against R4's 105 and 91. The incremental route now starts
before any change, and a full reroute keeps every unchanged net's guide
again (commit d2d6c3b).

Wire buffers sized on no wire. The ECO read the extracted SPEF and nothing
else, so the resizer had no parasitics for the nets it made or split and
fell back to wire load models (``EST-0027``), that is, to no wire at all. On
R4c's second-round database the same ``repair_design`` call put these wire
buffers on long routes:

.. list-table::
   :header-rows: 1

   * - Parasitics of new nets
     - Wire buffers inserted
   * - none (the ECO as it was)
     - 22 ``buf_1``, 6 ``buf_6``
   * - placement estimate under the SPEF (commit 4f554c6)
     - 3 ``buf_4``, 5 ``buf_6``, 10 ``buf_8``, 6 ``buf_12``, 2 ``buf_16``

Routed, those ``buf_1`` drove up to 5.93 ns (``wire40718``, trial T7).
R4c's worst slew pin (``place30398/A`` behind ``wire40680``, a ``buf_1`` at
123.3 fF) and its worst margin endpoint are of the same kind: the path to
``u_sums0.macro/din0[17]`` passes ``wire40676``, a ``buf_1`` driving
105.4 fF at a 1.93 ns slew and a 1.53 ns delay. With the estimates read
first, the extracted nets keep their SPEF values (setup WNS -1.920 ns
before the repairs in both cases; the flow's setup is negative only on the
scan-enable paths that sign-off holds constant).

Clock nets by cell. The ECO and the route stage take no diode on a clock
net, and a net counted as one if any cell on it was a ``clkbuf`` or
``clkinv``. The placement repairs use ``clkbuf_4`` as a data buffer, so on
T8's database 411 data nets counted as clock nets, beside the 2,326 nets
that a trace from the clock ports through clock cells finds. OpenSTA's clock
network holds exactly those 2,326. At least five of the 55 clock-net pins that
broke an antenna rule in trial T8 were on such data nets. The fix was
compared with OpenSTA on T8's database; it came after R7 had started, so it
is not in R7 or R7e, and it landed in commit dd91b39 without a full run.

Final round
-----------

A third ECO round, ``5_eco``, repairs slew, capacitance, hold and antennas
on the second round's extracted routes, keeps the clock tree as routed, and
routes only the nets it changes (commit d2d6c3b). If its routes are not
clean, the round hands on its input unchanged. It then mends the antennas of
its own routes in two passes, each a diode beside every data pin that still
breaks a rule and a route of those diodes' nets alone (commit d29a9d6).

The trials ran the final round on R4c's second-round database with its
OpenRCX extraction, and checked slew with the flow's constraints on the
extracted result.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO
     - Route of the changed nets
     - Antenna nets
     - Slew pins over 0.75 ns at ss, capacitance pins
   * - input (R4c, second round)
     -
     -
     - 598
     - 160, worst 2.27 ns; 10
   * - T6
     - final round, 617 diodes, 720 cells on 779 nets
     - 434 s, no marker
     - 112
     - not checked
   * - T7
     - T6 and two diode passes (58 and 21 diodes)
     - 393 s, 202 s, 194 s, no marker
     - 112, 77, 71
     - 220, worst 5.93 ns; 13
   * - T8
     - T7 with placement estimates under the SPEF
     - 389 s, 299 s, 211 s, no marker
     - 125, 78, 68
     - 190, worst 1.55 ns; 0
   * - T9
     - T8 and 48 clock buffers turned into ``clkinv_16`` pairs
     - 206 s, no marker
     - 24
     - not checked
   * - T10
     - the final round again, on T8's extracted routes (74 cells on 132
       nets, diode passes of 16 and 9)
     - 263 s, then the passes, no marker
     - 68, 62, 60
     - 106, worst 1.23 ns; 0

The incremental route converged every time, unlike T5's first round on R3
(9,317 markers after five iterations), which had started its incremental
global route after the padding changes.

T8 shows the estimate fix and what it leaves. The worst slew fell from
2.27 ns to 1.55 ns and no capacitance pin is left, but 190 pins still exceed
0.75 ns. In the session before routing the resizer left about a dozen nets
over the limit, and 102 of the 190 pins had passed on the input routes, so
most of the rest comes from the new routes of the changed nets. A diode's
net is routed again from a new guide, and in the hub between
the tracking macro and the SRAM columns (x 320 to 920 um, y 560 to 1,080 um)
those routes are longer than the ones they replace: ``net37744``, a
``buf_4`` driving 502 um of half-perimeter, reads 1.50 ns after gaining a
diode and had passed before. Cells that the repair resized move when they
no longer fit (``place30045``, ``buf_6`` to ``buf_8``, 40 um). A second final
round (T10) took the 190 pins to 106, worst 1.23 ns; some nets stay over
in every round (``place29549/A`` 1.21, 1.23 and 1.15 ns), which the
resizer did not mend in the session either; why was not analysed. More
rounds converge too slowly to close the class, so the long nets in the hub
need buffering where their routes are first made.

Clock-net antennas. 55 pins on nets that the flow counts as clock nets are
left after T8, most of them met3 side-area ratios where a long trunk wire
meets a clock buffer's input (on R4's second round, ratios up to 1,907
against 400 on a ``clkbuf_16``, whose gate area is 0.852 um2). Clock nets take no diode. T9 received each such wire on a
``clkinv_16`` (4.608 um2 of gate) followed by a ``clkinv_16`` or
``clkinv_8`` in the old buffer's place, which left 2 of those buffer pins
and the three clock gate pins, and 24 antenna nets in all. The pairs moved
branch delays by up to 0.15 ns, however, and ``make check_clock`` read
3.504 ns and 0.775 ns on T9 against 3.497 ns and 0.617 ns on T8. The pairs
belong where the tree is still balanced afterwards, in the clock-tree stage
or ahead of the padding rebalance of the first two rounds; neither has been
run.

Runs R7 and R7e
---------------

R7 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of
commit 4f554c6, with its build folder empty at the start. Its stages up to
detailed route gave these figures (flow estimates, the setup of core_clk
negative only on the scan-enable paths):

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - core_clk +1.425 ns, hclk +6.153 ns
   * - clock tree
     - latest sink 3.593 ns, skew 0.306 ns on placement estimates
   * - global route
     - 1,306 antenna nets, 1 after repair; 6,913 diodes kept and 167 taken off
       clock nets, 41 nets left
   * - detailed route
     - 2,686 s, no marker, 153 antenna nets

Its first ECO round then stopped in ``repair_design`` with ``EST-0104``
(inconsistent parasitics state). The placement estimates had been made
before the rebalance removed 593 padding buffers and their nets, and trial
T8 had not shown it because the final round does not rebalance. Commit
064e852 estimates after the rebalance and reads the SPEF again; on R7's
routed database that passed the repairs (trial T11, stopped once past
them).

There was no time left in the session for another run from a clean
checkout, which takes about four hours. R7e is therefore R7's clone checked
out at commit 064e852, in which only ``eco.tcl`` differs from 4f554c6,
and ``make signoff SIGNOFF_ARGS="--record -j 8"`` run in it again, so that
make rebuilt the ECO rounds and everything after them from R7's products.
It is a restart at a stage, not the clean-checkout run that the release
needs.

.. list-table:: R7e's ECO rounds
   :header-rows: 1

   * - Round
     - Changes
     - Route
     - Antenna nets after
   * - first
     - 593 padding buffers removed, 69 added; 315 cells on 723 nets, 136
       diodes
     - every net from its guide, 3,288 s, 18 markers left after 12
       iterations
     - 133
   * - second
     - 63 removed, 93 added; 246 cells on 414 nets, 103 diodes
     - every net from its guide, 3,507 s, 454 markers left
     - 106
   * - final
     - 69 diodes, 88 cells on 109 nets
     - incremental; stopped once on a ``RESET_B`` pin (DRT-1231), then
       13,638, 9,615, 9,173, 8,685 and 8,377 markers after its first five
       iterations; stopped there
     -

R4's full reroutes converged to no marker in 1,350 to 1,544 s; R7e's took
more than twice as long and did not converge. The second round's 454
markers (371 shorts, 83 spacing, all on met1 to met3) lie in two spots of
the hub, 250 of them within 20 um of (400, 630) um and 60 near (665, 580)
um, where the rounds' new cells and diodes crowd the pins. The final round
then started from those markers, and its incremental route behaved like
T5's on R3. Its rule hands on its input when the route is not clean, so the
final database would carry the second round's 454 markers. R7e was
stopped during that route, so it has no sign-off.

What the next run needs, from these results:

- no full reroute in the first two rounds: the rebalance removed 593
  padding buffers in R7e's first round, so the clock padding must be
  settled before the route stage, and the rounds should change few enough
  nets to route incrementally, as the final round did in T6 to T10;
- a final round that compares its markers with its input's instead of
  asking for none;
- diodes and resized cells spread away from the two hot spots, or a density
  limit there at placement;
- the clock-net classification by trace and inverter pairs in the tree
  stage, before its balance, for the clock-net antennas;
- buffering of the hub's long nets where their routes are first made, for
  the slew pins that the ECO cannot mend.

CI passed on clean clones of commit 4f554c6 in 1,561 s beside R7 (CI8) and
of commit f695df7 in 1,112 s (CI9).

Not checked
-----------

- No run of this session reached sign-off, so nothing here is a sign-off
  figure; slew and antenna counts are the flow's own checks on OpenRCX
  extraction.
- The clock-net classification by trace and the clock inverter pairs have
  had no full run; neither is in R7.
- T6 to T9 ran on a database that R4c's fresh global route had made, not on
  a first or second round of the current ECO.
