Bosunchair-ACR integration notes
================================

``acr_bank`` is one flat sky130hd block with ten SRAM macros. Its die is
3264.62 x 2184.16 um (7.130 mm2) with the origin at the lower-left corner, and
the core sits 10.12 um inside the west and east edges and 10.88 um inside the
south and north edges. The block is registered at every functional port. You
place it unrotated (R0), so that the record pins face west and ``core_clk``
enters at the south-west corner beside the clock synthesizer. Ports, registers
and their behaviour are specified in *Bosunchair-ACR interface*.

The figures on this page come from run R1, the ``make signoff`` of commit
343941b from a clean checkout, except where a figure names F6e or F6e2 because
R1 has no such figure. R1's make run wrote no views. Its views and port timing
tables were written afterwards by hand, with the view scripts of commit f8bcf8d
on R1's final database (``VIEW_COMMIT=343941b``, ``RUN_NAME=R1``), and not by a
make target within the run. The block is not signed off yet, as the README
states, and a later release run will regenerate every view and table below with
``make views`` from its own database.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/acr_bank/views/``. Each view names the run and the commit of the
checkout that wrote it. The run name is ``RUN_NAME`` (``make views
RUN_NAME=F7``) and defaults to the commit.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Run and commit
   * - Layout
     - ``acr_bank.gds``
     - ``flow/acr_bank/view_gds.py``, a copy of the final GDS that
       ``flow/acr_bank/gds.py`` streams from the final DEF with the kit's cell
       and SRAM layouts
     - library name ``acr_bank_RUN_COMMIT``
   * - Abstract
     - ``acr_bank.lef``
     - ``flow/acr_bank/abstract.tcl``
     - first comment line
   * - Netlist
     - ``acr_bank.v``
     - ``flow/acr_bank/abstract.tcl``, without decap, filler and tap cells
     - first comment line
   * - Timing model, ss, tt and ff
     - ``acr_bank_CORNER.lib``
     - ``flow/acr_bank/views.tcl``, one session for each corner, functional mode
     - library ``comment``
   * - Parasitics, ss, tt and ff
     - ``acr_bank.CORNER.spef``
     - ``flow/acr_bank/views.tcl``
     - first comment line
   * - Constraints, functional and scan shift
     - ``acr_bank.func.sdc``, ``acr_bank.shift.sdc``
     - copied from ``constraints/``
     - first comment line
   * - Port timing, ss, tt and ff
     - ``port_timing_CORNER.tsv``
     - ``scripts/port_timing.tcl`` through ``make port_timing``
     - the model it read

The parasitics are extracted with the kit's OpenRCX rules of each corner and the
kit's resistance per via cut, as sign-off extracts them. For R1 the three SPEF
views equal sign-off's own parasitics line for line below their headers. R1's
SDC views are the constraints of commit 343941b with a first line naming the
run, as ``make views`` writes them; the files in ``constraints/`` are
unchanged between commit 343941b and commit f8bcf8d.

The constraints source the sign-off command's ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so they read only where that file is installed. With the
timing model you need neither SDC file. Use the budgets below instead.

Outline, pins and keep-outs
---------------------------

Every signal pin sits on the die edge, on met2 along the south and north edges
and on met3 along the west edge. A met2 pin is 0.14 um wide and 0.485 um deep,
a met3 pin 0.30 um wide and 0.80 um deep. Pins lie on the block's own routing
tracks, so place the block with its origin on a multiple of 0.46 um in x and
0.68 um in y from your track origin, and the pins fall on your met2 and met3
tracks. Positions are pin centres from the block origin, read from the R1
abstract, which equals the F6e abstract below its first line.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Pins, in order of increasing position
     - Span (um)
     - Pitch (um)
   * - Clock and core reset
     - south, met2
     - ``core_clk``, ``core_rst_n``
     - x 78.43 to 79.35
     - 0.92
   * - Records
     - west, met3
     - ``rec_data[0]`` to ``rec_data[63]``, ``rec_ready``, ``rec_valid``
     - y 810.90 to 899.30
     - 1.36
   * - Updates
     - south, met2
     - ``upd_data[0]`` to ``upd_data[71]``, ``upd_ready``, ``upd_valid``
     - x 904.59 to 971.75
     - 0.92
   * - Test and scan
     - north, met2
     - ``scan_en``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``,
       ``test_mode``
     - x 983.71 to 999.35
     - 0.92
   * - AHB-Lite
     - north, met2
     - ``haddr[0]`` to ``[11]``, ``hburst[0]`` to ``[2]``, ``hclk``,
       ``hmastlock``, ``hprot[0]`` to ``[3]``, ``hrdata[0]`` to ``[31]``,
       ``hready``, ``hreadyout``, ``hresetn``, ``hresp``, ``hsel``,
       ``hsize[0]`` to ``[2]``, ``htrans[0]`` and ``[1]``, ``hwdata[0]`` to
       ``[31]``, ``hwrite``
     - x 1727.07 to 1814.47
     - 0.92

The abstract obstructs li1 and met1 to met4 over the whole die, pins included.
OpenROAD's detailed router reaches such a pin from outside the block edge along
its track. A trial route of six chip nets to an instance of the F6e abstract,
on aligned tracks, connected every pin with no violation. The trial was not
repeated with the R1 abstract. On met5 the abstract obstructs only the block's
79 supply straps, and the rest of met5 over the block is yours. Between two
straps there is a free band 24.0 um high, and below the first and above the
last strap 36.48 um and 22.88 um remain.

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, and its supply pins are
the met5 straps. The SRAM supplies join them inside.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Lower edge of the first strap (um)
     - Pitch (um)
     - Width (um)
     - Extent in x (um)
   * - ``VGND``
     - 40
     - 36.48
     - 54.40
     - 3.20
     - 10.12 to 3254.50
   * - ``VPWR``
     - 39
     - 63.68
     - 54.40
     - 3.20
     - 10.12 to 3254.50

Run your met5 straps at the same pitch and offset over the block, so that each
of yours lies on a block strap of its own net. Sign-off's IR analysis of R1
held every strap at the supply along its whole length, and the block's own drop
then uses the following share of the 3% limit (54 mV at 1.8 V). Your drop up to
the straps adds to it, so it must stay within the rest. A supply fed only at the
strap ends was not analysed.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop inside the block (mV)
     - Share of 1.8 V
     - Left for the chip (mV)
   * - ``VPWR``
     - 3.33
     - 0.185%
     - 50.7
   * - ``VGND``
     - 1.64
     - 0.091%
     - 52.4

These drops are estimates. They rest on the SRAMs' typical-only Liberty with the
specification's 8 mW for each 512x32 and 5 mW for the 256x32 added.

Clocks
------

``core_clk`` (77.76 MHz, 12.86 ns) comes from the clock synthesizer beside the
south-west corner. ``hclk`` (50 MHz, 20 ns) comes from the fabric and is
asynchronous to it. The block contains every synchroniser between the two.

Inside the block each clock passes its own buffered tree. Your tree must expect
the insertion delays below at the clock pins. The model states them as clock
tree path arcs, from the pin to the earliest and the latest register, without
the block's on-chip variation. The port budgets count from the mean arrival at
the block's registers, which sign-off measures with the constraints' 5% derates
and a ``sky130_fd_sc_hd__buf_4`` driving the clock pin. Balance the chip
registers that talk to the block against that mean arrival. If your tree builder
does not read the model's clock tree path arcs, give it the mean arrival as the
pin's insertion delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` tree path, model, rising edge (ns)
     - ``core_clk`` mean arrival, sign-off (ns)
     - ``hclk`` tree path, model, rising edge (ns)
     - ``hclk`` mean arrival, sign-off (ns)
   * - ss 1.60 V 100 C
     - 3.047 to 3.767
     - 3.450
     - 0.618 to 0.643
     - 0.806
   * - tt 1.80 V 25 C
     - 1.694 to 2.130
     - 1.921
     - 0.356 to 0.372
     - 0.460
   * - ff 1.95 V -40 C
     - 1.126 to 1.395
     - 1.275
     - 0.244 to 0.256
     - 0.313

The model figures are from the R1 views and the mean arrivals from sign-off on
R1. They count the SRAM clock pins with their typical-only Liberty, so they are
estimates. The specification's limits of 3.5 ns insertion and 0.6 ns skew for
``core_clk`` are not met yet. The block's own check reads 4.046 ns at the latest
sink and 0.755 ns skew with sign-off's ss parasitics on R1.

Time the chip with propagated clocks. The model's clock-to-output arcs include
the block's tree, and with ideal clocks the timer takes the tree path out again.
With the R1 model at ss, ``upd_valid`` then leaves 0.706 ns after an ideal
``core_clk`` edge instead of 4.473 ns (OpenSTA, 10 fF on the pin).

Port budgets and drivers
------------------------

The constraints give each port a budget outside the block, counted from the
mean clock arrival at the block's registers. They drive every input, clocks
included, with ``sky130_fd_sc_hd__buf_4`` and load every output with 10 fF.
Every budget below is in ns, as the largest delay outside the block, and the
smallest outside delay allowed is 0 ns at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift (40 ns)
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - ``core_clk``
     - 4.5
     - 10.0
   * - ``upd_ready``, ``upd_valid``, ``upd_data``
     - ``core_clk``
     - 5.1
     - 10.0
   * - AHB-Lite inputs (``hresetn`` included) and outputs
     - ``hclk``
     - 10.0
     - 10.0
   * - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
     - ``core_clk``
     - 6.43
     - 10.0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``hclk``
     - 10.0
     - 10.0
   * - ``test_mode``, ``scan_en``
     - ``core_clk``
     - 6.43, held low
     - 10.0, held high
   * - ``core_rst_n``
     - asynchronous
     - at most 12.86 ns from the pin, no hold
     - at most 12.86 ns from the pin, no hold

With the timing model, a budget counts from the clock pin instead. Add the mean
arrival of the corner to an input's delays and subtract it from an output's, so
that the records' 4.5 ns at ss becomes an input delay of 7.95 ns after the
``core_clk`` edge at the pin.

Port timing of the model
------------------------

``make port_timing`` compares each corner's model with the block itself, timed
on the final database with sign-off's parasitics and the functional constraints,
and writes ``port_timing_CORNER.tsv``. It reads the constraints without their
port drivers, because the model was written without them and your own cells
drive its pins. For every port it takes the setup and hold that the model
states at an input, and the clock-to-output of the latest and the earliest path
at an output, and works out the same figures from the block's paths. It fails
when a port of one is missing from the other, when a port that the block times
has no arc in the model or the reverse, when the model cannot be read, or when
a figure differs by more than 0.010 ns. ``tests/cases/port_timing/run.sh`` holds
it to four faulty models (one arc scaled, one pin and one input's arcs removed,
one value that is not a number), and each makes it fail.

On R1 all three corners pass, with 460 figures each within 0.004 ns at ss and
within 0.003 ns at tt and ff. The views that F6e itself wrote, before their
extraction took the via resistance, failed at ss with 11 figures up to 0.023 ns
apart (``scan_out[5]``).

.. list-table:: Ports at ss, setup and latest clock-to-output (R1)
   :header-rows: 1

   * - Ports
     - Budget
     - Model figure, worst
     - Slack, block with derates
     - Slack, model
     - Derate share left out
   * - records in, setup
     - 4.5
     - -0.820
     - 5.001
     - 5.416
     - 0.253
   * - ``upd_ready``, setup
     - 5.1
     - -0.135
     - 3.670
     - 4.132
     - 0.294
   * - AHB-Lite in, setup
     - 10.0
     - 2.291
     - 6.500
     - 6.676
     - 0.144
   * - ``scan_in``, setup
     - 6.43, 10.0
     - 0.555
     - 3.069
     - 3.500
     - 0.263
   * - ``rec_ready``, clock to output
     - 4.5
     - 7.217
     - 3.914
     - 4.107
     - 0.360
   * - updates out, clock to output
     - 5.1
     - 5.386
     - 5.237
     - 5.338
     - 0.269
   * - AHB-Lite out, clock to output
     - 10.0
     - 2.627
     - 7.505
     - 7.606
     - 0.131
   * - ``scan_out``, clock to output
     - 6.43, 10.0
     - 8.037
     - 1.122
     - 1.356
     - 0.402

.. list-table:: Ports at ff, hold and earliest clock-to-output (R1)
   :header-rows: 1

   * - Ports
     - Model figure, worst
     - Slack, block with derates
     - Slack, model
     - Derate share left out
   * - records in, hold
     - 0.830
     - 0.224
     - 0.365
     - 0.093
   * - ``upd_ready``, hold
     - 0.977
     - 0.081
     - 0.217
     - 0.074
   * - AHB-Lite in, hold
     - 0.104
     - 0.070
     - 0.097
     - 0.039
   * - ``scan_in``, hold
     - 0.998
     - 0.061
     - 0.196
     - 0.097
   * - ``rec_ready``, clock to output
     - 2.386
     - 1.034
     - 1.092
     - 0.120
   * - updates out, clock to output
     - 1.560
     - 0.250
     - 0.266
     - 0.086
   * - AHB-Lite out, clock to output
     - 0.591
     - 0.272
     - 0.289
     - 0.036
   * - ``scan_out``, clock to output
     - 0.776
     - 0.451
     - 0.475
     - 0.136

Figures are in ns. The model figure is a setup or hold at the clock pin, or a
clock-to-output with 10 fF outside. Each includes the block's clock tree, so it
is an estimate in the same way as the insertion delays above. The model's slack
is what it gives at the same budget without derates. The last column is the part
of the block's 5% on-chip variation that the model does not carry. At an output your own 5% derate
on the model's arcs restores it exactly. At an input it does not, because the
setup and hold arcs are single values, so keep the input margin of the last
column, up to 0.294 ns at ss, 0.155 ns at tt and 0.104 ns at ff. The tt figures
lie between the two tables and are in ``port_timing_tt_025C_1v80.tsv``.

The model's output arcs come from the latest path alone, and the timer uses them
for hold too. Every output leaves a register, so the earliest path is the same
one, and the comparison holds the early figures to the block as well.

Resets
------

Each domain can be reset alone, and the other goes on.

``core_rst_n`` may be asserted at any time and asynchronously. It is released
to the core through a two-flop synchroniser on ``core_clk``, and then the block
spends 512 cycles clearing its memories. While the reset is asserted and during
those 512 cycles, ``rec_ready`` and ``upd_valid`` stay low, and every AHB
transfer to a core register ends with an ERROR response. Records and updates in
flight are lost. The ``hclk`` domain keeps running. The first record is taken
in the first ``rec_ready`` cycle after initialisation.

``hresetn`` resets the ``hclk`` domain directly, so you must release it in step
with ``hclk``, as AHB-Lite requires. Its release is timed as an AHB-Lite input.
A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken. The
core is not reset, and records, sweeps and updates go on. An access that the
core had not started when it saw the AHB reset is abandoned, and one it had
performed stays performed. The outcome in each case is specified in
*Bosunchair-ACR interface*, section *AHB-Lite slave*, and the crossing in
*Bosunchair-ACR specification*, section *Clocks, resets and crossings*.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional operation. In scan shift,
at 25 MHz on both clocks, ``test_mode`` high bypasses the reset synchronisers so
that the reset pins control every flip-flop, and ``scan_en`` high enables the
clock gates and selects the scan path. The chains were stitched by location on
the placed design.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Ports
   * - 0 to 6
     - ``core_clk``
     - 1,156 each
     - ``scan_in[0]`` to ``[6]``, ``scan_out[0]`` to ``[6]``
   * - 7
     - ``hclk``
     - 101
     - ``scan_in[7]``, ``scan_out[7]``

The timing model covers the functional mode alone. For scan shift use the
budgets of the table above, which sign-off timed on R1 with 4.428 ns of setup
slack at ss and 0.045 ns of hold slack at ff.

Power
-----

Sign-off puts the block at 146.8 mW on R1, at tt 1.80 V 25 C with sign-off's
tt parasitics and the activity of the bench's sustained workload (478.2 us,
70.2 uJ). The figure is an estimate, because the SRAM share rests on their
typical-only Liberty, 21.0 mW, with the specification's 77 mW added for the ten
macros.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAM macros
     - 98.0
   * - Clock network
     - 27.9
   * - Registers
     - 14.1
   * - Logic
     - 6.8
   * - Total
     - 146.8

Not checked
-----------

- R1's views were written by hand after the run, and ``make views`` did not
  run within it. They read a separately built set-up directory with the layer
  RC table of commit 81ae84d. Its SRAM views, cell lists, margins and via rows
  equal R1's own, and only the wire rows differ, which the views do not use.
- The timing model covers the functional mode. No model of scan shift exists.
- The model gives ``core_rst_n`` a setup arc of -1.935 ns at ss, taken from the
  block's one-period bound, and no removal arc. The comparison lists it but does
  not compare it, since the constraints give the pin no budget. Treat the pin as
  asynchronous at the chip.
- The clock tree path arcs of the model were read but not compared with the
  block.
- Pin access was tried with six nets to one instance in OpenROAD. No other
  router read the abstract.
- IR drop was analysed inside the block only, with every strap held at the
  supply, and not with the chip's grid.
