Bosunchair-ACR technology set-up
================================

The flow reads the installed sky130A kit, with ``sky130_fd_sc_hd`` and
``sky130_sram_macros``, exactly as it is installed. On top of it a set-up script
writes a few run-time files at build time. They take cells out of use, give the
placer and the tree builder a wire estimate, add setup margin at the early
stages, and prepare the SRAM views. They never change a rule deck, so sign-off's
DRC, LVS and extraction apply to the kit unchanged. ``acr_bank`` is the first
block built with this set-up, and the next block reuses it as released here.

You keep four tables and two scripts in the repository and rebuild everything
else from them. Release 1.3 of the block (tag ``v1.3``) was built with these
files as they stand at commit 3527136: run R32, ``make signoff`` on a clean
checkout with an empty build folder, wrote ``build/kit/`` from them, built
the block to its final database, passed sign-off and passed every check
below. The figures below are R32's unless a row names another run.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``flow/kit/build_kit.tcl``
     - the set-up script, which reads the kit and the tables and writes
       ``build/kit/``
   * - ``flow/kit/cells.tsv``
     - the cell lists as name patterns, each with a drive condition and a reason
   * - ``flow/kit/macros.tsv``
     - the SRAM macros that the block uses
   * - ``flow/kit/layer_rc.tsv``
     - the extraction context and routed-wire statistics of each signal layer
   * - ``flow/kit/margins.tsv``
     - the setup margin of each stage, with its reason
   * - ``flow/lib/kit.tcl``
     - the procedures through which every flow stage reads the set-up

Building the set-up
-------------------

``make kit`` runs ``tclsh flow/kit/build_kit.tcl build/kit``. Make keeps a
checksum of the script's inputs in ``build/kit/inputs.sha1``: the four tables,
the script, the slow cell Liberty, the SRAM LEF and Liberty views, the OpenRCX
rules of every corner and the two technology LEFs. The set-up is rebuilt
whenever one of them changes, and every stage depends on ``build/kit/kit.done``.
The script stops with an error when a pattern matches no cell, a macro view has
fewer input pins than expected, or a rule table it needs is missing, so a kit
that has moved on cannot leave a list quietly empty. The files under
``build/kit/`` are generated, say so in their first line, and are never
committed.

.. list-table::
   :header-rows: 1

   * - Run-time file
     - Made from
     - Read by
   * - ``dont_use.txt``, ``clock.txt``, ``hold.txt``
     - ``cells.tsv`` against the cell names of the ss Liberty
     - synthesis, every physical stage, the cell-list check
   * - ``sram/*.lef``, ``sram/*.lib``
     - ``macros.tsv`` and the kit's SRAM views
     - every stage, sign-off's macro entries
   * - ``layer_rc.tcl``
     - ``layer_rc.tsv``, the OpenRCX rules and the nominal technology LEF
     - placement, tree, routing and ECO stages, the views, the RC check
   * - ``margins.tcl``
     - ``margins.tsv``
     - placement report, tree and global-route repair, the margin check

``flow/lib/kit.tcl`` is what a stage sources. ``read_kit`` reads the technology
and cell LEFs with the SRAM LEFs, and the ss and ff Liberty as the corners
``slow`` and ``fast``. ``apply_kit`` sets the layer RC table, the wire estimate
and the dont-use list and reads the stage margins. ``repair_hold`` repairs hold
with the cells of the hold list alone. ``cell_list`` returns one list and stops
on an empty one.

Cell lists
----------

``cells.tsv`` names cells by pattern, optionally with a condition on the drive
strength, and puts each into one of three lists. With the current kit the
script writes 54 cells to the dont-use list, 11 to the clock list and 10 to the
hold list.

.. list-table::
   :header-rows: 1

   * - List
     - Cells
     - Reason
   * - dont-use
     - ``probe*``
     - shapes on every metal layer, for test access only
   * - dont-use
     - ``lpflow_*``
     - need a second supply or isolation that a single-supply block does not have
   * - dont-use
     - ``dlymetal*``, ``clkdlybuf4s*``
     - delay cells outside both the clock and the hold lists
   * - dont-use
     - ``clkinvlp_*``, ``clkbuf_1``, ``clkinv_1``
     - outside the clock list, so no repair can put one on a clock net
   * - dont-use
     - ``dlclkp_*``
     - every clock gate must have the scan test enable
   * - clock
     - ``clkbuf_*`` and ``clkinv_*`` of drive 2 and up, ``sdlclkp_*``
     - the only cells allowed on a clock net
   * - hold
     - ``dlygate4sd*``, ``buf_*``
     - the only cells hold repair may insert

The dont-use list goes to synthesis (Yosys ``dfflibmap`` and ``abc``) and to
every OpenROAD stage. The tree builder takes ``clkbuf_8`` and ``clkbuf_16`` from
the block's own settings, both on the clock list, and hold repair sees every
buffer off the hold list as dont-use while it runs. The lists only take
cells away, so any cell that appears in a routed netlist is a kit cell with its
own Liberty, LEF, GDS and SPICE view.

SRAM macros
-----------

``macros.tsv`` lists the macros by name. For each the script writes a run-time
copy of the kit's LEF and of its typical Liberty, the only view the kit has.

- The LEF copy gives every input pin an antenna gate area of 0.06 um2. The kit's
  LEF carries none, so antenna repair would not protect a net that ends on a
  macro input. This adds a constraint and removes none.
- The Liberty copy drops the 0.04 ns limit on the slew at the address and mask
  pins, which no driver meets at the slow corner. This is the one place where
  the set-up relaxes the kit, and the functional and shift SDC hold those pins
  to 0.75 ns instead, as they hold every other pin. Sign-off lists them in the
  block's configuration under its macro pins, with the reason.

The typical Liberty is read at every corner, and the SDC derates the SRAMs by
10% early and late. Every figure that rests on an SRAM arc is therefore an
estimate.

Layer RC table
--------------

Before routing, the flow estimates each wire's resistance and capacitance from
one value per unit length for each signal layer, met1 to met4, and each via.
``layer_rc.tsv`` gives, for each layer, the extraction context of its signal
wires on a routed database: what lies below and above them, how far away their
neighbours are, and which parallel wires run two layers down. The script turns
that into ``set_layer_rc`` values for the slow and fast corners.

- Capacitance comes from the kit's OpenRCX rules, the max rules for the slow
  corner and the min rules for the fast one, which are the rules sign-off
  extracts with. Each over and under context (for example met2 over met1 and
  under met3, or met2 over the substrate alone) is weighted by the measured
  share of wire length in it. Within a context, each side of a wire takes the
  coupling and fringe capacitance at the distance of its nearest neighbour, one
  to four tracks away, weighted by the measured share at that distance. The
  length with no neighbour within four tracks takes the fringe alone.
- met3 and met4 also take the rules' diagonal coupling to parallel wires two
  layers down (met1 and met2), on the length that is not over the layer in
  between and where no nearer wire of their own layer lies on that side. The
  lower wire of such a pair takes none. With the 0.1 fF coupling threshold of
  the extraction it keeps almost none of this coupling.
- Resistance is the first entry of the rules' resistance table for the layer,
  which extraction applies to every wire of it.
- A via takes the resistance per cut of the kit's nominal technology LEF
  (``sky130_fd_sc_hd__nom.tlef``), which is 9.30 ohm for mcon, 4.50 ohm for via
  and 3.41 ohm for via2 and via3. Sign-off extracts every corner with these
  values, so the table uses them at both corners. The kit's OpenRCX rules and
  the platform's technology LEF that the flow reads carry no via resistance, so
  the values must come from the nominal LEF. The views' extraction takes the
  same values from the table.

The shares follow the way the extraction sees metal. Its context planes are one
track pitch wide across each layer, so a wire on the layer above or below
covers the whole pitch of its track, not only its own width. Cell pins and
obstructions count as metal, since the extraction runs without
``-skip_over_cell``. Where no metal lies below a wire, the extraction uses the
table over the substrate, so the layer below is not treated as a full plane.

``scripts/rc_context.py`` measures the shares on a routed database and prints
the table's columns:

.. code-block:: sh

   openroad -python -no_splash -exit scripts/rc_context.py build/acr_bank/5_route.odb

It takes about three minutes on ``acr_bank``. The current shares come from the
routed database of R3. A new block measures its own on its first routed
database, enters them with the run named in the reason column, and runs the RC
check again.

``apply_kit`` also sets the placement wire estimate from the table. A horizontal
signal wire takes the mean of met1 and met3, a vertical one the mean of met2 and
met4, and a clock wire met3 or met4. The technology LEF's own values would give
about 0.08 fF/um, against 0.14 to 0.24 fF/um in the table.

The RC check extracts with sign-off's OpenRCX rules and the nominal resistance
per cut, so its reference is sign-off's own extraction. On R3's routed
database it gives these errors, for the previous table (shares measured on
F6e2, the layer below taken as a full plane, the cover as the metal width's
share of the pitch, no diagonal coupling) and for the current one:

.. list-table:: Layer RC table against extraction on the routed database of R3
   :header-rows: 1

   * - Layer
     - Slow C, previous
     - Slow C, current
     - Fast C, previous
     - Fast C, current
     - R, both corners
   * - met1
     - +0.7%
     - +2.7%
     - -2.5%
     - +0.0%
     - -2.8%
   * - met2
     - +5.6%
     - +2.7%
     - -0.1%
     - -0.1%
     - -1.9%
   * - met3
     - -3.5%
     - +0.3%
     - -6.3%
     - +0.3%
     - -1.1%
   * - met4
     - +2.1%
     - -1.3%
     - -7.2%
     - -2.0%
     - -0.5%
   * - mcon, via, via2, via3
     -
     -
     -
     -
     - within 0.1%

The specification's limits are 5% for capacitance and 10% for resistance on
every layer, so the current table passes at both corners. Those shares were
measured on the same database that the check extracts. The table also passes
on another routing, R20's final database (``make signoff`` of commit c6ef8b4
from a clean checkout, the run of release 1.0, 69,954 routed signal nets, 2,633
clock nets left out), which the flow built with it. R21's final database,
of release 1.1, is the same, and its ``make check_rc`` printed the same
lines:

.. list-table:: Layer RC table against extraction on the final database of R20 (and R21)
   :header-rows: 1

   * - Layer
     - Slow C
     - Fast C
     - R, both corners
   * - met1
     - +2.6%
     - -0.3%
     - -2.7%
   * - met2
     - +3.7%
     - +0.4%
     - -1.8%
   * - met3
     - +1.9%
     - +1.6%
     - -1.1%
   * - met4
     - -1.1%
     - -2.9%
     - -0.5%
   * - mcon, via, via2, via3
     -
     -
     - within 0.1%

met2 at the slow corner, +3.7%, is the row nearest the limit (+3.8% on R18, +4.0% on R8). Note also that
the via rows agree because the table and the extraction take the same
resistance per cut. They show that the values are carried through, and they do
not check the values themselves.

Stage margins
-------------

``margins.tsv`` gives the setup margin that each early stage adds to the
specification's 0.40 ns uncertainty, because its timing is more optimistic than
the extracted timing of the routed block.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin (ns)
     - Reason
   * - placement
     - 1.25
     - ideal clocks hide skew and clock variation on the 1 to 3 mm trunk, and
       the placement estimate misses the coupling and detours of the hub's
       wires; the stage read up to 1.309 ns above extracted slack on R15, R18
       and R20 (``u_intake.media_sequence[17]``, a path of 21 cells in the
       hub) and 1.409 ns on R31 (``u_regs.ind_rdata[29]``, the indirect read
       data from the far SRAMs)
   * - clock tree
     - 0.70
     - clocks are propagated, but wires are still placement estimates, read
       low in the hub as at placement; on R15, R18 and R20 the stage read up
       to 0.830 ns above extracted slack (``u_regs.ind_rdata[20]``)
   * - global route
     - 0.10
     - the routed topology is known, and only the layer RC against extraction
       and the detailed detours remain; on R8 the stage's own slack, before
       the margin, was at least 0.037 ns below extracted slack at each of the
       100 endpoints, and on R20 at least 0.062 ns

The tree margin was set in commit 85a2f13 from the margin check's data of
R15, R18 and R20, as the largest excess that those stages showed over
extracted slack, less the check's 0.2 ns window, with 0.07 ns to spare. The
placement margin was set the same way, first to 1.15 ns, which passed on
R25, R27 and R28 and left 1 of 100 endpoints 0.059 ns over the window on
R31. Commit 3527136 raised it to 1.25 ns, 0.04 ns above R31's worst
endpoint; R32 repeats R31's layout, so its pass at placement is in-sample.
Before, the two margins were 0.90 and 0.55 ns (refitted to R8 in commit
af6c6d5) and 0.45 and 0.25 ns. A larger margin makes its stage's
repair harder (the tree's and the global route's; placement only reports); it does not move the check's window. On this
block the larger tree margin changed nothing: R21's tree stage is the same
as R20's byte for byte, and in both the worst endpoint after the repair,
leaving out the scan-enable pins (timed from a free ``scan_en`` in the
flow, held constant by sign-off), is at +1.075 ns.

The placement stage reports its worst slack after the margin. The tree and
global-route stages repair setup to it. Each of the three stages keeps its
endpoint slacks for the margin check.

Correlation
-----------

Three of the project's own checks hold the set-up to the routed block. ``make
checks`` runs them on the final database, and ``make signoff`` runs them after
sign-off, the margin check with sign-off's slow parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``make check_cells`` (``scripts/check_cells.tcl``)
     - no dont-use cell in the routed netlist, only clock-list cells on the
       clock networks, only hold-list cells among the hold buffers
     - pass in R1, R8, R18, R20, R21, R28 and R32
   * - ``make check_rc`` (``scripts/check_rc.tcl``)
     - each layer's table value within 5% of extracted capacitance and 10% of
       extracted resistance over the routed signal nets, at both corners
     - fail in R1 and in rc-81ae84d with earlier tables; with the current one
       pass on R3's routed database and on the final databases of R8, R18,
       R20, R21 and R28, and of R32 (slow C +1.4, +3.1, +1.9 and -1.1% on
       met1 to met4, fast C within 3.7%, R within 2.5%)
   * - ``make check_margins`` (``scripts/check_margins.tcl``)
     - at each stage the 100 worst endpoints' slack after its margin at most
       0.2 ns above their extracted sign-off slack, in either mode
     - pass in R32 with the released margins: worst excess 0.159 ns at
       placement, -0.087 ns at the tree and -0.007 ns at global route. R31,
       with 1.15 ns at placement, failed there with 1 of 100 endpoints over
       (0.259 ns); R21, R25, R27 and R28 passed with it. R20 and R18, with
       0.90 and 0.55 ns, failed at placement with 2 of 100 endpoints over
       (worst 0.356 and 0.342 ns) and at the tree with 1 (0.258 and
       0.254 ns). R8, with 0.45 and 0.25 ns, failed with 10 and 7

In R20 and R21 the cell-list check read 188 cell types in the routed netlist. The
``core_clk`` network holds 1005 ``clkbuf_16``, 617 ``clkbuf_8``, 502
``clkinv_16`` and 498 ``sdlclkp_4`` cells for 8102 sinks, the ``hclk``
network 9 ``clkbuf_16`` for 101 sinks, and hold repair inserted 60
``dlygate4sd3_1`` (53 in R18, whose final ECO rounds were lost). The margin
check lines of R32 read as follows.

.. code-block:: text

   margins: place  largest excess 0.159 ns (limit 0.2) at u_regs.ind_rdata[29]$_DFFE_PN0P_/D: 2.498 ns at the stage, 1.089 ns extracted
   margins: cts    largest excess -0.087 ns (limit 0.2) at u_estimator.lanes[0].lane_multiplier.product[45]$_DFF_P_/D: 0.820 ns at the stage, 0.206 ns extracted
   margins: grt    largest excess -0.007 ns (limit 0.2) at u_regs.ind_rdata[29]$_DFFE_PN0P_/D: 1.182 ns at the stage, 1.089 ns extracted

Why the early stages need so much margin was measured in trial T57 on R20's
databases (runs/2026-12-25-stage-margins.rst). On the worst paths the data
path grows by about 1 ns from the tree stage's placement estimate to the
global route's estimate, which reads within 0.3 ns of extraction. Over all
69,954 signal nets of the final database, extracted wire capacitance is
1.014 times the placement estimate, and within 0.94 to 1.06 times in every
band of net size, so the table is right on average. By place it is not: nets
of 20 fF or more whose south-west pin lies in the hub (x under 1,200 um, y
300 to 900 um) extract 1.106 times their estimate, and those elsewhere
0.984 times, with tiles of 400 x 300 um from 0.58 to 1.16. The nets of the
worst path extract 1.09 to 1.68 times their estimate. The placement estimate
has one value per direction for the whole block, so a factor large enough
for the hub would make the nets at the edges 20 to 70% pessimistic and drive
the repairs of the whole block by the hub's error; the margins carry it
instead.

The tree margin was set from the stage data of R15, R18 and R20, and R25,
R27, R28, R31 and R32, on later placements, pass at the tree. The placement
margin of 1.25 ns was set from R31, and R32 repeats R31's stages, so R32's
pass at placement confirms the fit and is not a prediction made before the
run. R8 ran with the earlier margins (0.45 and 0.25 ns) and failed at
placement with 10 endpoints (worst 0.591 ns) and at the tree with 7
(0.429 ns). In R1, with the earlier table and tree, the check passed (worst
excess 0.052 ns at placement, 0.064 ns at the tree).

On F5, with the same margins, the margin check failed at placement (17 of the
100 endpoints, worst 0.823 ns) and at the tree (2 of 100, worst 0.484 ns). Its
sign-off slack was 0.48 ns worse than F6e2's, as recorded in *First sign-off
from a clean checkout*.

Reusing the set-up
------------------

For the next block you copy ``flow/kit/`` and ``flow/lib/kit.tcl`` unchanged
and edit the tables. ``macros.tsv`` lists that block's macros. ``cells.tsv``
normally stays as it is. ``layer_rc.tsv`` keeps its method, and the shares are
measured again with ``scripts/rc_context.py`` on the new block's first routed
database. ``margins.tsv`` starts
from these values and is correlated with the margin check on the first run that
reaches sign-off; that run is the margins' first test on a layout they were
not set from. A block without a hub as dense as this one's may need less. Every change to a table names the run its figures come from.
