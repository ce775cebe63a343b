Bosunchair-ACR interface
========================

This document gives everything that is seen at the ports and registers of
``acr_bank``, fully enough to verify the block from. Number formats and the
estimator's arithmetic are in *Bosunchair-ACR specification*, sections
*Memories* and *Estimator*.

Ports
-----

Every input and output of the functional interfaces is registered at the
boundary. All ports are driven by ``sky130_fd_sc_hd__buf_4`` and loaded with
10 fF in the constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south-west
     - 77.76 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south-west
     - core reset, active low
   * - ``rec_valid``
     - in
     - 1
     - core_clk
     - west
     - record offered
   * - ``rec_ready``
     - out
     - 1
     - core_clk
     - west
     - record taken when both are high
   * - ``rec_data``
     - in
     - 64
     - core_clk
     - west
     - arrival record
   * - ``upd_valid``
     - out
     - 1
     - core_clk
     - south
     - update offered
   * - ``upd_ready``
     - in
     - 1
     - core_clk
     - south
     - update taken when both are high
   * - ``upd_data``
     - out
     - 72
     - core_clk
     - south
     - update word
   * - ``hclk``
     - in
     - 1
     -
     - north
     - AHB clock, up to 50 MHz; may stop while no transfer is in progress
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low, released in step with ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hready``,
       ``hwdata[31:0]``
     - in
     -
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - bypasses the reset synchronisers for test
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``
     - in
     - 8
     - both
     - north
     - scan chain inputs (chain 7 on hclk)
   * - ``scan_out[7:0]``
     - out
     - 8
     - both
     - north
     - scan chain outputs, low until the chains are stitched

Record interface
----------------

A record is taken at a rising edge of ``core_clk`` where ``rec_valid`` and
``rec_ready`` are both high. ``rec_ready`` is high for one cycle in every four
once initialisation has ended, and low during a core reset and the 512
initialisation cycles after it. It is first high in the cycle that begins 516
``core_clk`` cycles after the first ``core_clk`` edge at which ``core_rst_n``
is high (514 with ``test_mode`` high), or a cycle later when the reset
synchroniser resolves late. It does not depend on ``rec_valid``, and the
block never refuses or delays a record for any other reason, so the sustained
rate is exactly one record every 4 cycles (19.44 M records/s). The source must
hold ``rec_data`` while ``rec_valid`` is high and the record has not been taken.

.. list-table:: Record word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:57
     - flags[7:1]
     - ignored
   * - 56
     - flags[0]
     - skip: the sequence is tracked, but the packet is not a candidate
   * - 55:48
     - channel
     - 0 to 255
   * - 47:32
     - sequence
     - the packet's 16-bit sequence number
   * - 31:0
     - arrival
     - arrival time in 77.76 MHz ticks

Update interface
----------------

An update is taken at a rising edge where ``upd_valid`` and ``upd_ready`` are
both high. ``upd_data`` is held while ``upd_valid`` is high and the update has
not been taken. Updates leave in channel order within a sweep, one for each
enabled channel. When the FIFO is full (8 updates, the output register
included) the sweep waits, so ``upd_ready`` may stay low for any time and no
update is lost. ``upd_valid`` may drop for one cycle between two updates.

.. list-table:: Update word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 71:64
     - channel
     -
   * - 63:32
     - frequency
     - delay slope against local time, signed, units of ``2^-32``
   * - 31:8
     - phase
     - fitted delay at the window origin, ticks, modulo ``2^24``
   * - 7:5
     - outcome
     - 0 EMPTY, 1 ACCEPTED, 2 REJECTED, 3 SEEDED, 4 REACQUIRED
   * - 4
     - seeded
     -
   * - 3:0
     - rejections
     - consecutive rejected windows

AHB-Lite slave
--------------

The slave decodes 12 address bits. Only word transfers (``hsize`` = 2) to
aligned, mapped addresses are legal. ``hburst``, ``hprot`` and ``hmastlock``
are ignored. An IDLE or BUSY transfer, or one with ``hsel`` low, gets a
zero-wait OKAY response.

A legal transfer waits for the core through the bridge. Its wait states are
bounded by the handshake alone and never by the sweep, the update port or an
indirect access. With H1 the first ``hclk`` edge after C7 (*Write timing*
below), ``hreadyout`` is high from H3, and the data phase ends at H4, or an
edge later when the synchroniser resolves late. The first transfer after
``hresetn`` rises waits in addition until the link is up, at most 12 ``hclk``
cycles after the first ``hclk`` edge at which ``hresetn`` is high. Reads and
writes take the same time.

These transfers end with the two-cycle ERROR response, and change nothing:

- ``hsize`` other than 2, or ``haddr[1:0]`` not zero;
- an unmapped address;
- any transfer while the core is in reset or initialising, including one that
  is waiting on the core when the core reset asserts.

A write to a read-only register is ignored and gets OKAY.

Write timing
~~~~~~~~~~~~

A legal transfer is taken at the ``hclk`` edge that ends its address phase
(edge A), and ``hreadyout`` is low from then until the last cycle of its data
phase. From an idle bridge, the request is registered at the next ``hclk`` edge
(A+1), which ends the first cycle of the data phase. The bridge holds
``haddr``, ``hwrite`` and ``hwdata`` at that same edge, so ``hwdata`` is
sampled at A+1. The request waits while the acknowledge of the previous access
is still high at the hclk side. A transfer taken at the edge that ends the
previous transfer's data phase therefore has its request registered at A+3,
or at A+4 when a synchroniser resolves a cycle late.

The core side counts ``core_clk`` edges from edge C1, the first one whose
synchroniser sample takes the request. C1 is the first ``core_clk`` edge after
the request edge, or the second one when the first falls inside the
synchroniser's setup window.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` edge
     - Step
   * - C1
     - first synchroniser stage takes the request
   * - C2
     - synchronised request seen, which starts the access
   * - C3
     - address, direction and write data copied into ``core_clk`` registers
   * - C4
     - address decode registered
   * - C5
     - write performed
   * - C7
     - acknowledge raised

Every unit sees a written value from the cycle that C5 starts. For example, a
write that sets ``CONTROL.run`` starts the window timer in that cycle, and the
first window then ends ``2^W`` cycles later. A read passes the same edges. Its
word is registered at C6 and held for ``hclk`` as the acknowledge rises at C7.
The core side's steps are listed in *Bosunchair-ACR specification*, section
*Bridge*.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41435231
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] run: the window timer counts
   * - 0x008
     - ``WINDOW``
     - RW
     - 20
     - [4:0] ``W``, window length ``2^W`` cycles; written values are clamped to 14..24
   * - 0x00C
     - ``FORGET``
     - RW
     - 2
     - [1:0] ``k``, forgetting factor ``1 - 2^-k``; 0 is stored as 1
   * - 0x010
     - ``THRESHOLD``
     - RW
     - 8192
     - [18:0] outlier threshold on the innovation, ticks
   * - 0x014
     - ``REACQUIRE``
     - RW
     - 4
     - [3:0] consecutive rejections that reseed a channel; 0 is stored as 1
   * - 0x018
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ready (initialisation done), [1] overrun (sticky, write 1 to clear),
       [2] sweep running, from the flip to the end of its sweep, [3] current
       parity
   * - 0x01C
     - ``OVERRUNS``
     - RO
     - 0
     - [15:0] windows held by a running sweep, saturating
   * - 0x020
     - ``RECORDS``
     - RO
     - 0
     - records taken, modulo ``2^32``
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - records of disabled channels, modulo ``2^32``
   * - 0x028
     - ``REJECTS``
     - RO
     - 0
     - windows rejected, modulo ``2^32``
   * - 0x02C
     - ``SWEEP_CYCLES``
     - RO
     - 0
     - [15:0] cycles from a flip to the end of its sweep, for the last sweep
       that ended, saturating
   * - 0x030
     - ``IND_CMD``
     - WO
     - reads 0
     - [7:0] channel, [8] parity, [11:9] target, [14:12] word, [16] write
   * - 0x034
     - ``IND_WDATA``
     - RW
     - 0
     - data for an indirect write
   * - 0x038
     - ``IND_RDATA``
     - RO
     - 0
     - data of the last completed indirect read
   * - 0x03C
     - ``IND_STATUS``
     - RO
     - 0
     - [0] busy, [1] error: the last command was refused
   * - 0x040-0x05C
     - ``CLASS[0..7]``
     - RW
     - 0
     - [19:0] ticks per packet of payload class 0 to 7
   * - 0x400-0x7FC
     - ``CHANNEL[0..255]``
     - RW
     - 0
     - [0] enable, [3:1] payload class

Unused bits read as zero. Every register resets with ``core_rst_n`` only.
The clamping of ``WINDOW``, ``FORGET`` and ``REACQUIRE`` acts on the written
field alone (writing 0x100 to ``WINDOW`` stores 14). ``IND_WDATA`` is taken when
``IND_CMD`` is written, so a later write of ``IND_WDATA`` does not change a
posted write. When the overrun bit is set and cleared in the same cycle, the
set wins.

Configuration registers are read by the units as they work. A change of
``THRESHOLD``, ``FORGET`` or ``REACQUIRE`` during a sweep applies from some
channel of that sweep on, and the order against the sweep is free. A change of
``WINDOW`` applies at once while ``CONTROL.run`` is clear, and otherwise from
the next flip. Because ``x`` is scaled by ``W``, change ``WINDOW`` only while
every channel is disabled. A write to ``CHANNEL[c]`` applies to every record
whose cycle 1 follows the write. The order of a ``CHANNEL`` write against that
channel's turn in a sweep is free; the turn takes the old or the new entry
whole. A channel that is
disabled at its turn in the sweep has its state and sums cleared, so it seeds
again on its first window after it is enabled.

Indirect access
---------------

Indirect accesses are posted. Writing ``IND_CMD`` starts one and sets
``IND_STATUS.busy``. When it ends, busy clears, and a read has put its word in
``IND_RDATA``. A command written while busy is set is refused.

.. list-table:: Targets
   :header-rows: 1

   * - Target
     - Memory
     - Words
     - Writes
   * - 0
     - tracking word of the channel
     - 0
     - yes
   * - 1
     - candidate slot ``word`` at {parity, channel}
     - 0 to 3
     - refused
   * - 2
     - sums word
     - 0 to 5
     - yes
   * - 3
     - state word
     - 0 to 3
     - yes

A refused command (a write to a candidate slot, a word out of range, a target
above 3, or a command while busy) performs nothing and sets
``IND_STATUS.error``, which the next accepted command clears.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - indirect access and a record on the tracking word
     - The engine uses the tracking macro only in phase-0 cycles, between one
       record's write (phase 3) and the next record's read (phase 1). An
       indirect write is therefore seen by every record read after it and
       never overwritten by a record that read before it.
   * - indirect read and a record on a candidate slot
     - The read may return the slot before or after a record's write that is
       in flight; the order is free. Candidate slots cannot be written
       indirectly.
   * - indirect read and the sweep on a candidate slot
     - The read returns the slot before or after the sweep empties it; the
       order is free. An emptied slot reads 0.
   * - indirect access and the sweep on sums or state
     - The engine waits while the channel is held by the accumulator or the
       estimator, between their read and the write-back. Neither side's write
       is lost: a write before the sweep reads the channel is the start of its
       update, a write after the write-back stays until the next sweep.
   * - record at the parity flip
     - A record belongs to the window of its handshake cycle.
   * - window timer expiring during a sweep
     - The flip waits until the sweep ends; ``STATUS.overrun`` is set and
       ``OVERRUNS`` counts once. The window is longer by the wait, and the
       estimator moves the sums by its actual length.
   * - full update FIFO
     - The sweep waits before the push. The channel whose update waits stays
       held until its push. Records, AHB transfers and indirect accesses go on;
       an indirect access on a held channel waits with the sweep.
   * - core reset in mid-transfer
     - Records and updates in flight are lost, and the update handshake drops.
       An AHB transfer waiting on the core ends with ERROR.
   * - ``hresetn`` in mid-transfer
     - The transfer ends with the AHB reset. The core performs every access
       that it started (edge C2) before it saw the link low, and abandons one
       that it had not started. Once it has seen the link low it starts no
       access and raises no acknowledge, and it never changes an access's
       address or data.
   * - access in the first cycle after a reset
     - After ``hresetn`` rises, a transfer in the first ``hclk`` cycle is taken.
       After ``core_rst_n`` rises, the first record is taken in the first
       ``rec_ready`` cycle after initialisation, and AHB transfers get ERROR until
       ``STATUS.ready`` would read 1.
