Forget shift taken once a channel, and the route it needed
==========================================================

A FORGET write performed at the edge between the two decay cycles of one
channel's sweep read decayed n, Sy and Sxy with one k and Sx and Sxx with
the other, and the mixed sums stayed in the channel's state. This record
gives the test and the mend of that fault, the runs of the changed RTL,
the route stage's overflow that the new placement brought and its fix,
and the sign-off of the result (release 1.2).

The fault and its test
----------------------

``acr_accumulator`` reloaded its three copies of the forget shift from
``FORGET`` in every cycle, while it decays half 0 of a channel's sums
(words 0, 2, 4) in cycle 2 of the read and half 1 (words 1, 3) in cycle 3
(*Bosunchair-ACR specification*, section *Sweep reads*). Since commit
aed52b2 the copies follow ``FORGET`` only while no read is in flight, so
they take it at the edge that starts a channel's read and hold it until
its second half is decayed.

The bench case ``forget`` (``model/gen_cases.py``, ``+test=forget``): 128
even channels seed on window 1 and are accepted on windows 2 and 3 with
``FORGET`` = 3. Through window 3's sweep ``FORGET`` is written 1 and 3 in
turn, 700 writes back to back (16 to 17 core cycles each), and every
update must equal the model's with k = 3 or with k = 1 for all five sums
(``UPDX`` lines; all 128 pairs differ). The timer is stopped before window
4 closes, since the channels' states then depend on the k each took.

- On the RTL before aed52b2 (``signoff run --only bench``, this session):
  ``BENCH FAIL``, 15 updates that match neither alternative, for example
  channel 74: ``4afffb3d00f7321f30`` against ``4afff9a880f7321f30``
  (k = 3) or ``4afff8cc80f7321f30`` (k = 1).
- On aed52b2: ``BENCH PASS``, and the other ten cases pass with event
  files unchanged.

The estimator's own copies of ``THRESHOLD``, ``REACQUIRE`` and ``WINDOW``
were read for the same fault in the RTL: the first two are used only in
the cycle that registers the outcome, and the window exponent only in the
update's frequency word, which the push takes from one cycle's register.
None is used in two cycles of one channel's turn, so none was changed.

CI25, ``.ci/run`` on a clean clone of aed52b2 with an empty HOME, beside
R22, passed in 838 s; its function checks pass with the mutation draw's
survivors unchanged (``seed_y_pair_ready``, ``written_low``,
``written_high``).

R22: the first run of the changed RTL
-------------------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of aed52b2
with an empty build folder, from 09:00. Synthesis gave 57,011 cells
(R21: 57,046). Placement read core_clk +1.331 ns, +0.181 ns after the
1.15 ns margin. The first global route, 40 extra iterations, ended with 5
congested gcells, each one track over on a vertical edge (x 435 to 649 um,
y 1035.0 to 1041.9 um): the gcell row that straddles the tracking macro's
north face, whose vertical edges keep 0 or 1 tracks, under the channel
between the tracking macro and candidate macro 0. The channel carries
that macro's port-0 nets and repair buffers of the placement (for example
``place36886`` at 628, 1072 um), and the router spilled into the row
beneath it.

After the repairs, the incremental end rerouted the congested nets and
then stopped the run (``GRT-0232``, 10:22), since an incremental end
without ``-allow_congestion`` treats overflow as an error, while the first
route had allowed it.

R23 and T58: overflow left or cleared
-------------------------------------

R23 is R22's clone after pulling commit 4b5e6c4, which gives the
incremental ends ``-allow_congestion`` as the first route has it;
``make`` redid the stages from the route on (its inputs before that are
unchanged). The first incremental end took 124 s and left 28 congested
gcells; the second repair, in which every inserted repeater has its net
rerouted under that overflow, had not finished 27 minutes later (R21's
took about 2 minutes), and R23 was stopped at 11:00.

Trial T58 ran the route stage on R22's tree database up to the second
repair only, with the layer capacity that global routing keeps free
changed (its figures come from the flow's tools and are not a sign-off):

.. list-table::
   :header-rows: 1

   * - Trial
     - Kept free on met1 / met2 / met3 / met4
     - First route
     - After the first repairs
   * - T58a
     - 0.20 / 0.15 / 0.05 / 0.05
     - 45 s, no congested gcell; met1 24%, met2 25% used
     - none, and none after the second repair
   * - T58b
     - 0.25 / 0.20 / 0.05 / 0.05
     - 1 congested gcell
     - 2
   * - T58c
     - 0.30 / 0.25 / 0.05 / 0.05, 100 extra iterations
     - 585 s, 4 congested gcells
     - 9

More iterations do not clear the channel; capacity on met1 and met2 does.
Commit 5339123 sets T58a's values in the route stage and the ECO.

R25: the run of 5339123
-----------------------

R25 is R22's clone after pulling 5339123, so ``make signoff`` redid the
stages from the route on, 11:04 to 12:32; synthesis, floorplan, placement,
scan and tree are R22's, whose inputs 5339123 leaves unchanged.

- Global route: 45 s, no congested gcell, none after the repairs; 1,216
  antenna nets after the first route, 4 after the repair (clock nets).
- Detailed route: 12 iterations, 1,802 s, 29 markers left (met1 and met2
  shorts and spacing, 24 of them among the estimator's cells within 6 um
  of 1,156, 225 um; R21 left none), 229 antenna nets. The first ECO round
  routed its 552 changed nets and the marked ones to 0 markers in 411 s;
  antenna nets 40, then 1 and 0 in the final rounds.
- Sign-off:

  .. code-block:: text

     SIGNOFF FAIL acr_bank (not signed off): 26 passed; failed: drc, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

  electrical: 29 pins over the 0.75 ns slew limit at ss in both modes,
  worst ``ANTENNA_108/DIODE`` 0.859 ns; 25 of them are the diodes and the
  D pin of ``u_estimator.outlier_limit[16]``'s net, 4 the diodes of a net
  whose gates are under the limit (0.752 ns). drc: one ``npc.2`` marker
  (nitride poly cut spacing, 0.27 um) at (222.72, 763.09), where
  ``place38962`` (buf_1) abuts ``_93783_`` (and2_0), the only buf_1 and
  and2_0 that abut in the block; the 143 abutting buf_1 pairs are clean.
  Setup +0.860 ns, hold +0.041 ns at ff.
- Own scripts: all pass; check_clock 3.372 ns insertion, 0.551 ns skew;
  check_margins, the first run on a placement that the margins were not
  set from, passes: worst excess -0.237 ns at placement, -0.126 ns at the
  tree and -0.313 ns at global route.

The final ECO rounds had read the slow net at 0.80 ns but split nothing:
the timing report names ``u_estimator.outlier_limit[16]$_DFF_PN0_`` without
the escapes of the database's name, so the lookup failed. On R25's
third-round products the round's own extraction read the two nets 7.2%
and 5.4% below sign-off (0.802 against 0.859 ns; 0.714 against 0.752 ns).
Commit 7f33d9d finds bracketed names, moves the gates near slow diodes
(every gate where none is within 20 um), selects pins over 93% of the
limit, and in every round puts the right-hand cell of an abutting buf_1
and and2_0 a site clear. Trial T59b, the final round of 7f33d9d on R25's
third-round products: 6 nets split, ``net34391`` (the slow net) with its
18 loads among them, and ``_93783_`` moved.

R26: the run of 7f33d9d
-----------------------

R22's clone after pulling 7f33d9d; ``make signoff`` redid the ECO rounds
on, 12:43 to 13:25. The rounds split 9, 9, 7 and 4 nets and moved
``_93783_`` in the first. Sign-off: ``SIGNOFF FAIL``, 26 pass.

- electrical: 11 pins over at ss, worst ``ANTENNA_3030/DIODE`` 0.927 ns.
  Four are the diodes of ``net38359``: its gates had moved behind a split
  in the first round, the diodes stayed on the driver's half, and the last
  round moved the one gate left, the split buffer, behind another split.
  Seven more read 0.751 ns on a net under 93% of the limit in the round's
  own extraction.
- lvs and drc read R25's GDS: the GDS rule named only the DEF, whose own
  rule has no recipe, so ``make`` kept the older GDS after ``final.tcl``
  had remade the database and the DEF. A clean build folder, as in R22 and
  CI, is not affected.

Commit 65b7f1b takes off the diodes over the limit that have no gate
within 20 um and routes their net again, starts the split at 90% of the
limit, and makes the GDS rule name the final database. Trial T60 (its final
round on R26's third-round products): 11 such diodes taken off, on
``net38359`` and ``net34391``, and 5 nets split.

R27: the run of 65b7f1b
-----------------------

R22's clone after pulling 65b7f1b, the stale GDS removed by hand; ``make
signoff`` redid the ECO rounds on, 13:25 to 14:21.

.. code-block:: text

   SIGNOFF FAIL acr_bank (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

- electrical: 10 pins over 0.75 ns at ss in both modes. The four diodes of
  ``net38359`` read 0.957 ns, 570 um from its driver (``place38463``,
  buf_16, in the channel north of the tracking macro) with no gate near:
  the last round had moved the net's one gate behind ``eco_split_30``, and
  no later round looks at the last round's changes. Five diodes and the
  input of ``eco_split_31`` read 0.79 ns on ``net39797`` after that round's
  split. No pin is over at tt or ff, and no pin over its capacitance limit.
- drc and lvs clean on the remade GDS; the npc.2 marker is gone.
- Setup +0.849 ns at ss, hold +0.049 ns at ff, port skew 0.201 ns, IR drop
  VPWR 0.36% and VGND 0.14%, power 162.6 mW, utilisation 50.0%.
- Own scripts: xcheck, scan_test (8 chains, 1,156 core_clk flip-flops
  each), check_cells, check_clock (3.371 ns insertion, 0.558 ns skew),
  check_rc (slow C +1.3, +2.7, +1.8, -0.7% on met1 to met4; fast within
  3.2%; R within 2.5%), check_margins (excess -0.242, -0.118 and
  -0.305 ns) and the mutant proof: all pass.

Commit dc529bb takes off, after each split, the diodes left on the
driver's half with no gate within 20 um, and routes that net again. Trial
T61 (its final round on R27's third-round products): the four diodes of
``net38359`` and two of ``net39797`` come off, with ``net34391``'s seven
slow diodes.

R28: the run of dc529bb (release 1.2)
-------------------------------------

R22's clone after pulling dc529bb; ``make signoff`` redid the ECO rounds
on, 14:22 to 15:12. The rounds split 12, 8, 3 and 0 nets, took off the diodes
that splits left far from every gate, and the last round split none; its
route was clean and left no antenna net.

.. code-block:: text

   SIGNOFF PASS acr_bank: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

- Setup +0.856 ns at ss, hold +0.041 ns at ff, both modes; no slew,
  capacitance or fanout pin over at any corner (worst slew 0.696 ns at
  ``eco_split_8/A``); no antenna net; no router marker, no open of 73,169
  signal nets; drc and lvs clean; port skew 0.201 ns; clock-pin slew 115 ps
  at tt; IR drop VPWR 0.36% (6.52 mV) and VGND 0.14% (2.51 mV); power
  162.6 mW; utilisation 50.0%; 57,001 cells synthesized, 54,945 at
  sign-off.
- Own scripts, all pass: xcheck, scan_test (8 chains), check_cells,
  check_clock (3.372 ns insertion, 0.557 ns skew), check_rc (slow C +1.4,
  +2.8, +1.9, -0.7%; fast within 3.2%; R within 2.5%), check_margins
  (excess -0.239, -0.121 and -0.285 ns) and the mutant proof.

Its stages up to the detailed route are those that R22 (synthesis to tree)
and R25 (global and detailed route) made in the same clone from inputs that
dc529bb leaves unchanged; no clean-clone run of dc529bb itself was made.
``runs/signoff.csv`` is R28's record (commit beee6af).

Views, port timing and tables of R28
------------------------------------

In R28's checkout at beee6af (dc529bb with R28's record), after its
sign-off: ``make route_picture``, ``make -j 4 views RUN_NAME=R28``, ``make
port_timing RUN_NAME=R28`` and ``make integration_tables RUN_NAME=R28``,
each with status 0. The views name commit ``beee6af``.

- Port timing passes at all three corners, 460 figures each, within 0.006,
  0.004 and 0.003 ns at ss, tt and ff.
- The three SPEF views equal sign-off's parasitics from ``*NAME_MAP`` on
  (SHA-1 of that text).
- ``integration_tables`` wrote 9 tables; the 8 that the integration notes
  hold replace R21's there, and the ninth lists the figures that their
  text quotes, which the text now gives.
- ``runs/routed-R28.png`` is R28's layout picture.

Release bars (R28r)
-------------------

``signoff run signoff/acr_bank.toml --release -j 8`` in R28's checkout, on
R28's products, in its own output folder, 15:12 to 15:26:

.. code-block:: text

   SIGNOFF PASS acr_bank: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its ``record`` item read ``runs/signoff.csv`` as committed at beee6af,
R28's record. ``lock`` had nothing to compare with in that clone;
``signoff lock`` in the project's checkout passes.

CI
--

CI25 (aed52b2, beside R22) passed in 838 s, CI26 (5339123, at nice 10
beside R25) in 831 s, CI27 (65b7f1b, at nice 10 beside R27) in 822 s and
CI28 (df26f96, at nice 10 beside R28) in 781 s and CI29 (58b37e6, the
release 1.2 commit, alone on the machine) in 763 s, each ``.ci/run`` on a
clean clone with an empty HOME.

The documents
-------------

The specification's *AHB reset* and *Bridge*, the interface's *hresetn*
row and the integration notes' *Resets* now state the one rule that the
bridge follows: a started access (edge C2) is performed, one not started
is abandoned, and once the core has seen the link low it starts no access
and raises no acknowledge. The earlier texts said an access started but
not yet performed was abandoned; the RTL performs it at C5 and withholds
only the acknowledge. The bound on the first transfer after ``hresetn``
(12 hclk cycles for the link) was derived from ``acr_bridge``: a
bridge-only Icarus simulation of 3,000 ``hresetn`` pulses of random phase
and 0 to 3 cycles gave 7 to 8 edges with every synchroniser resolving on
time, and the four synchronisers of the chain resolving late add at most
2 hclk and 2 core_clk cycles. That simulation is not part of the project.
