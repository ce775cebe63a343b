Closure runs R1 and R2
======================

Run R1 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` on a clean clone of
commit 343941b, whose flow is F6e2's with the specification's die-area goal
copied in. It took 157 minutes and reproduced F6e2 exactly: ``SIGNOFF OPEN``,
27 checks pass (the command now names the open rows), antenna and electrical
open; the same 4.046 ns insertion and 0.755 ns skew in ``make check_clock``,
the same layer RC misses, and the figures that ``--record`` writes are
unchanged, so ``runs/signoff.csv`` stays as it was. Run R2 is the same command
on a clean clone of commit 81ae84d, which carries the changes below.

Clock tree breakdown of F6e2
----------------------------

Each level of the latest sink's clock path (``u_cand1.dout_q[7]``) and of the
earliest sink's (``u_estimator.moment_sum_ready``) on F6e2's final database
with sign-off's ss parasitics (``report_checks -format full_clock_expanded``,
slow corner; delay of each cell, then of the wire to the next level):

=========================  ========  =========  ========  ========  =======
Level, latest sink         Cell ns   Load pF    Slew ns   Wire ns   At ns
=========================  ========  =========  ========  ========  =======
port ``core_clk``          0.055     0.013      0.079     0.000     0.055
pin buffer, 31 loads       0.422     0.183      0.293     0.020     0.496
repeater 20 (1.8 mm)       0.626     0.315      0.487     0.087     1.209
repeater 21                0.689     0.284      0.443     0.082     1.979
region 54, 10 taps         0.705     0.363      0.542     0.199     2.884
padding, 3 x clkbuf_8      0.896     0.005      0.060     0.000     3.780
leaf 822, 9 sinks          0.263     0.045      0.100     0.003     4.046
=========================  ========  =========  ========  ========  =======

=========================  ========  =========  ========  ========  =======
Level, earliest sink       Cell ns   Load pF    Slew ns   Wire ns   At ns
=========================  ========  =========  ========  ========  =======
port and pin buffer        0.477     0.183      0.293     0.012     0.489
padding, 2 x clkbuf_8      0.564     0.016      0.074     0.001     1.054
fan 7, 6 chains            0.280     0.054      0.112     0.002     1.336
repeater 43                0.467     0.243      0.381     0.077     1.880
region 42                  0.549     0.164      0.270     0.017     2.446
padding, 1 x clkbuf_8      0.306     0.006      0.053     0.000     2.752
gate copy 145 (CLK-GCLK)   0.315     0.009      0.088     0.000     3.068
leaf 200, 1 sink           0.222     0.008      0.051     0.000     3.291
=========================  ========  =========  ========  ========  =======

Distance is not what sets the latest sink. Its branch carries 0.896 ns of
padding, which the tree stage chose on placement estimates, when that
branch read early; with every padding delay taken out, the latest sink of
F6e2 reads 3.905 ns (``u_regs.channel_group[2]``, behind ``gate_copy9``,
which drives four leaves over long wires at 0.71 ns), and the earliest
1.773 ns. Compared level by level with the tree stage's own estimate, the
extracted arrivals at the leaf inputs moved by -0.42 to +0.18 ns (mean
-0.18 ns); repeater and region stages added most of that spread (standard
deviation 0.05 ns each), padding buffers and gates almost none (0.01 ns).
The balance done on estimates therefore cannot hold 0.6 ns once routed, and
the heavily loaded region and gate stages (0.36 pF, 0.09 pF over long
wires) cost 0.5 ns more than distance needs.

Clock tree changes (commit 81ae84d)
-----------------------------------

Gate copies now group 20 registers within 100 um, so that each copy drives
one leaf beside it; regions hold 12 taps within 300 um instead of 600 um; and
the chain starts are shared among pin buffers of up to 26 loads. On F5's
placement the trial tree read 3.658 ns before padding and 3.699 ns padded
(trial ckA, placement parasitics), where F6's tree read 4.021 ns. In ckA the
chain starts were shared among eight pin buffers, and the port's buf_4 driver
then took 0.269 ns into them, so the commit allows 26 loads a buffer.

The tree stage still pads on placement estimates. The ECO stage now pads the
core_clk tree again on the extracted parasitics (``rebalance_padding`` in
``flow/lib/physical.tcl``): it takes every padding delay out of each sink's
arrival, pads from the root down with the measured delay of a padding buffer,
and shortens or lengthens only the chains that differ. On F6e2's routed
database it removed 135 and added 236 buffers in a test that stopped before
routing (run ecot); a first version that cleared the padding below a padded
node removed 674, and one that named new buffers after removed ones left
them locked and overlapping (DPL-0033), both fixed before the commit.

The double-width trunk rule stays off during routing. With the rule kept on
F6e2's 168 trunk nets, global routing ran 58 extra iterations in 14 minutes
without clearing its overflow and was stopped (trial tndr), which is what the
route stage's note records.

Three trials of the tree, all on R2's placement with the recalibrated layer
table and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from commit 81ae84d
     - Latest before padding (ns)
     - Latest and skew padded (ns)
   * - R2 (tree stage)
     - none
     - 3.584
     - 3.552, 0.300
   * - ckB
     - repeaters 2.0 mm apart
     - 3.521
     - 3.466, 0.300
   * - ckC
     - ckB, and near regions below 1.5 mm, pin buffers of 45 loads
     - 3.621
     - 3.656, 0.300

Route and ECO stages (commit 81ae84d)
-------------------------------------

``repair_antennas`` now works to a 30% ratio margin in five iterations. In the
ECO stage a diode goes beside every gate pin that breaks an antenna rule on
the detailed routes, except on clock nets, whose pins are left to the jumpers
of the global-route repair. A clock gate's enable net counts as a data net, so
it may take a diode. The ECO's design-rule repair keeps the flow's 20% slew
and capacitance margins: twice those resized or buffered 3,642 cells on F6e2's
routed database (run ecot), far more than the ECO can reroute.

Layer RC table (commit 81ae84d)
-------------------------------

Each layer's capacitance is now weighted by the measured distance to the
nearest neighbour (1 to 4 tracks, or none) and by the share of the wire under
metal of the layer above, both measured on F6e2's routed signal nets. The via
rows come from the kit's nominal sky130_fd_sc_hd technology LEF, at both
corners, because sign-off extracts every corner with the nominal resistance
per cut: its SPEF of F6e2 gives net ``_00000_`` (0.46 um of met1 and two mcon
cuts) 19.599 ohm at ss and 19.162 ohm at ff, that is 2 x 9.3 ohm and the wire.
An earlier note in these records said that the kit carries no via resistance;
that was wrong, since the kit's technology LEFs give it per cut (nominal mcon
9.30, via 4.50, via2 3.41 and via3 3.41 ohm; maximum 23.0, 15.0, 8.0 and 8.0
ohm), and only the flow's platform LEF has none. ``check_rc`` now gives its
own extraction the same cut resistance, so the via rows are judged. On F6e2's
final database, with the new table:

.. list-table::
   :header-rows: 1

   * - Layer
     - Slow C, F6e2 table
     - Slow C, new table
     - Fast C, F6e2 table
     - Fast C, new table
   * - met1
     - +13.3%
     - +0.9%
     - -1.5%
     - -2.4%
   * - met2
     - +5.8%
     - +6.2%
     - -2.2%
     - +0.5%
   * - met3
     - +8.1%
     - -2.6%
     - -4.6%
     - -5.7%
   * - met4
     - -6.9%
     - +2.9%
     - -15.6%
     - -6.8%

Resistance is within -2.7% to -0.5% on every layer, and every via row within
0.1% at both corners. Three rows stay outside 5%: slow met2, fast met3 and
fast met4. One physical context serves both corners, and the remaining errors
differ in sign between them, so a further context change that cures one
corner worsens the other; the table was not tuned further.

Run R2 as far as it went
------------------------

R2 is ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean clone of
commit 81ae84d, started beside R1. It reached the first ECO round's router;
work stopped there, so it has no final database, no sign-off run and no own
scripts. What its stages reported:

.. list-table::
   :header-rows: 1

   * - Stage
     - R2
     - R1 (F6e2's flow)
   * - Placement, core_clk WNS (flow estimate)
     - +1.911 ns (1,097 s)
     - +1.590 ns
   * - Tree, latest and skew (placement parasitics)
     - 3.552 ns, 0.300 ns (3.584 ns before padding)
     - 4.021 ns, 0.308 ns
   * - Antenna nets after global route, after repair, left
     - 1,176, 5, 66 once 165 clock-net diodes are off (7,537 diodes kept)
     - 1,212, 8, 49 (2,167 diodes kept)
   * - Detailed route
     - 3,049 s, 2 markers, 197 antenna nets
     - 2,758 s, 0 markers, 264 antenna nets (F6)
   * - Routed tree, extracted, padding delays taken out
     - latest 3.665 ns, earliest 1.921 ns
     - latest 3.905 ns, earliest 1.773 ns (F6e2)
   * - First ECO round
     - 125 padding buffers removed, 193 added (0.247 ns each); 160 diodes,
       62 clock-net pins left; 480 cells on 800 nets
     - 49 cells (F6e)

The routed tree's latest sink without padding is the bridge's
``access_wdata[7]`` (core_clk side, at the north edge), behind three
repeaters; each level with sign-off's extraction rules (``5_route_rc``):

===========================  ========  =========  ========  ========  =======
Level                        Cell ns   Load pF    Slew ns   Wire ns   At ns
===========================  ========  =========  ========  ========  =======
port ``core_clk``, 4 loads   0.160     0.044      0.205     0.000     0.160
pin buffer 4, 21 loads       0.483     0.182      0.291     0.007     0.650
repeater 0                   0.568     0.240      0.377     0.045     1.263
repeater 1                   0.804     0.488      0.740     0.159     2.227
repeater 2                   0.691     0.165      0.276     0.025     2.943
region 161, 4 taps           0.383     0.060      0.121     0.001     3.327
leaf 862, 17 sinks           0.331     0.080      0.149     0.006     3.665
===========================  ========  =========  ========  ========  =======

The next sinks (3.51 to 3.54 ns) are register-bank groups behind a fan
buffer and two repeaters, whose regions lie between 1.8 and 2.0 mm from the
pin, and one behind two repeaters whose second segment loads its repeater
with 0.523 pF and reaches the region at 0.976 ns slew. The estimate of the
tree stage was 0.08 ns short of the extraction on the latest sink. The
balance in the ECO stage can bring the latest sink down only to the
unpadded 3.665 ns, so R2 cannot meet 3.5 ns; skew is within reach of it.
Sharing the port among four pin buffers costs 0.105 ns at the port, which
the smaller pin-buffer loads do not win back.

The ECO's diodes and new padding buffers blocked the pin access of cells
beside them (DRT-1231), and the retry took the wires off 23,946 nets within
10 um of a changed cell, so that the first ECO round's router took longer
than the first detailed route's own iterations (14,770 markers after the
third iteration, 13.7 minutes). Diodes need room beside the pins they
protect; the next run must place them with padding, as conb_1 is.

Other work in these commits
---------------------------

Size. A hierarchical synthesis of the same RTL (run hier-343941b, 58 s,
61,508 cells) gives the table of cells and flip-flops by unit in the
specification's Size section, which replaces the plan's 38,000 cells. Of the
12,090 cells that placement adds to synthesis (F5), 13,336 are the
timing-driven placer's buffers and 2,047 synthesis buffers go; 429 are SRAM
input buffers, 213 port buffers and 158 tie cells. A repair trial on F5's
placement needs about 8,200 buffers for the design rules alone at the flow's
20% margins and 5,800 at none, so roughly 5,100 buffer for timing. None of
the possible cuts (the SRAM input buffers, one tie cell a macro) was tried.

Floorplan check. tests/cases/floorplan writes four faulty copies of the
placed design, and ``make check_floorplan_cases`` requires the check to fail
on each on its own item and to pass on the good one. The check missed the
routing-layer fault at first; it now reads the layer ranges stored in the
database.

CI. The function checks run beside the flow through placement, and the early
sign-off run beside the floorplan check: 24 min 57 s on a clean clone of
343941b (run ci6), against 27 min 2 s (ci5), on a machine shared with R1's
detailed route. The placed database is byte-identical to ci5's.

Hand-off. Every view names its run and commit, the views' extraction carries
the kit's resistance per cut, and ``make port_timing`` compares each corner's
Liberty model with the block on sign-off's parasitics. On F6e's rebuilt views
all three corners pass within 0.004 ns; the views that F6e first wrote,
without via resistance, failed at ss by up to 0.023 ns (``scan_out[5]``).
R1's views were written afterwards by hand, with this commit's view scripts on
R1's final database (run views-R1: abstract, netlist, Liberty and SPEF for ss,
tt and ff, GDS named ``acr_bank_R1_343941b``), and ``port_timing`` passes at all
three corners, 460 figures each within 0.010 ns.

Not run or not done
-------------------

- R2's ECO rounds, final database, GDS, sign-off run and own scripts.
- ``make views`` inside a clean run: R1's views came from a later commit's
  scripts run by hand on its database.
- The stage margins against the new layer table.
- Any move of the macro rings or of the far core_clk registers into the hub.
