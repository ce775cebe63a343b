Bosunchair-ACR integration notes
================================

``acr_bank`` is delivered as a hardened sky130hd block. This page tells you
what the chip level must provide and what it receives. Ports, registers and
their behaviour are in *Bosunchair-ACR interface*.

Views
-----

``make views`` builds the hand-off views from the final database under
``build/acr_bank/views/``: the GDS, a LEF abstract, a Liberty timing model for
each corner (each written in an OpenROAD session of its own, so that the fast
view does not take the slow clock-to-output), the gate-level netlist, SPEF for
each corner and the two SDC files. None of them is kept in the repository;
``make`` rebuilds them from a clean checkout. The README states which of them
exist for the current state of the block.

Outline and pins
----------------

The block is a rectangle of about 1.5:1, wider east-west. The outline is fixed
at RTL freeze and is then stated in the README.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west, y 100 to 900 um
     - ``rec_valid``, ``rec_ready``, ``rec_data``
   * - south, x 100 to 1000 um
     - ``upd_valid``, ``upd_ready``, ``upd_data``
   * - south-west corner
     - ``core_clk``, ``core_rst_n``
   * - north
     - AHB-Lite, ``hclk``, ``hresetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``

Signal pins are on met2 and met3. Signals route on met1 to met4 inside the
block. met5 carries only the supply straps, which are the block's ``VPWR`` and
``VGND`` pins; the rest of met5 over the block is free for the chip.

Clocks and constraints
----------------------

``core_clk`` (12.86 ns) comes from the clock synthesizer beside the south-west
corner and ``hclk`` (20 ns) from the fabric. The two are asynchronous, and the
block contains every synchroniser between them. Give the block the
constraints in ``constraints/acr_bank.func.sdc`` and ``acr_bank.shift.sdc``.
Their port budgets count from the mean clock arrival at the block's port
registers, so the chip's own budget for the records is 4.5 ns, for the updates
5.1 ns and for AHB-Lite 10 ns, each outside the block. Every functional input
and output is registered at the boundary.

``core_rst_n`` may be asserted at any time. It is released through a
synchroniser inside the block. ``hresetn`` must be released in step with
``hclk``, as AHB-Lite requires, because it resets the AHB slave directly.

Power
-----

The block draws from ``VPWR`` and ``VGND`` only; the SRAM supplies
``vccd1``/``vssd1`` join them inside. Feed the met5 straps from the chip grid
along their whole length. The static drop inside the block is judged at 3% of
1.8 V. The chip's own drop comes on top, so the chip must share its budget with
the block's.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional operation. In scan shift
(25 MHz on both clocks), ``test_mode`` high bypasses the reset synchronisers
and ``scan_en`` high enables the clock gates and selects the scan path. Chains
0 to 6 are clocked by ``core_clk`` and chain 7 by ``hclk``.
