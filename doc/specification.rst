Bosunchair-ACR specification
============================

Bosunchair-ACR is the adaptive clock recovery bank of the TDM-over-packet line
card. The block ``acr_bank`` takes arrival records for 256 circuit-emulation
channels, keeps the four lowest-delay packets of each channel in every window,
fits each channel's delay against time at the window close, and sends one
frequency and phase update per channel to the clock synthesizer's NCO bank.
It is one flat sky130hd block with ten SRAM macros, clocked by ``core_clk`` at
77.76 MHz (12.86 ns) and by the AHB-Lite clock ``hclk`` at 50 MHz.

This document is the plan of the block: function, pipeline, memories, number
formats, reset behaviour, floorplan and clocking. What is seen at the ports
and registers is specified in *Bosunchair-ACR interface*, and the reference
model in ``model/`` is bit-exact to both.

Normal operation
----------------

You configure the payload class table, the channel table and the window
registers over AHB, then set ``CONTROL.run``. From then on:

1. The packet classifier offers arrival records on ``rec_valid``/``rec_data``.
   The block takes exactly one record in every four ``core_clk`` cycles.
2. For each record the intake extends the 16-bit sequence number to 32 bits,
   computes the media time of the packet and its delay (arrival less media).
3. The selector keeps, for each channel and window, the four records with the
   lowest delay (the candidates).
4. The window timer closes a window every ``2^W`` cycles. A sweep then visits
   channels 0 to 255. For each enabled channel the accumulator and estimator
   fit the candidates into the channel's regression sums, test the window for
   an outlier, update the channel's phase and frequency and push an update.
5. Updates leave on ``upd_valid``/``upd_data``. When ``upd_ready`` is held low
   the update FIFO fills and the sweep stalls. No update is ever dropped.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``acr_intake``
     - core
     - input register, sequence extension, media time and delay
   * - ``acr_selector``
     - core
     - keeps four lowest delays per channel and window, write bypass
   * - ``acr_window``
     - core
     - 4-phase slot counter, window timer and parity, sweep sequencing,
       memory initialisation after reset
   * - ``acr_accumulator``
     - core
     - reads candidates, sums and state of the next channel, clears the slots
   * - ``acr_estimator``
     - core
     - residuals, outlier test, decay and origin move of the sums,
       least-squares correction of phase and frequency, write-back, update push
   * - ``acr_update_port``
     - core
     - 8-entry update FIFO and the ``upd_`` handshake
   * - ``acr_regs``
     - core
     - configuration, class and channel tables, status and counters,
       posted indirect access engine
   * - ``acr_ahb_slave``
     - hclk
     - AHB-Lite protocol, address decode, wait states, ERROR responses
   * - ``acr_bridge``
     - both
     - four-phase request/acknowledge crossing between the AHB slave and the
       register bank
   * - ``acr_sram_512x32``, ``acr_sram_256x32``
     - core
     - SRAM wrappers, port 0 only
   * - ``acr_clock_gate``, ``acr_sync``, ``acr_reset_sync``
     - either
     - integrated clock gate (``sdlclkp``), two-flop synchroniser, reset
       synchroniser with test bypass

Memories
--------

Every macro is used through port 0 alone. Port 1 is tied off (``csb1`` high,
``clk1`` low), so no cycle can read and write one word on two ports. All
macros are written and read as whole 32-bit words (``wmask0`` all ones).

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Address
     - Contents
   * - tracking
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - channel
     - 32-bit extended sequence of the channel's last record
   * - candidates
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4
     - {parity, channel}
     - one slot each
   * - sums
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 3
     - {half, channel}
     - sums words 0 to 5
   * - state
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - {half, channel}
     - state words 0 to 3

Sums word ``j`` lies in sums macro ``j / 2`` at half ``j mod 2``, and state
word ``j`` in state macro ``j / 2`` at half ``j mod 2``. The half is the most
significant address bit.

Candidate slot
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - slot holds a candidate
   * - 30:27
     - x
     - arrival position in the window, in units of ``2^(W-4)`` cycles (0 to 15)
   * - 26:0
     - delay
     - arrival time less media time, modulo ``2^27`` ticks

The position ``x`` is taken from the window timer in the record's handshake
cycle. Over one window the slope of delay against local arrival time equals
its slope against media time to within the square of the frequency offset, so
the fit uses local time and needs no per-channel origin in the slot.

State words
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - phase ``p``: the fitted delay at the window origin, integer ticks, modulo ``2^32``
   * - 1
     - 23:0
     - frequency ``f``: delay slope in ticks per x unit, signed, 16 fraction
       bits (``-2^23`` to ``2^23-1``); bits 31:24 are written as its sign
       and ignored on read
   * - 2
     - 15:0
     - phase fraction ``pf`` (16 fraction bits); bits 31:16 are written zero
       and ignored on read
   * - 3
     - 31:16
     - last innovation ``e``, saturated to 16 bits
   * - 3
     - 7:5
     - outcome of the last window (table below)
   * - 3
     - 4
     - seeded
   * - 3
     - 3:0
     - consecutive rejections ``rc``

Other bits of word 3 are written zero and ignored on read.

Sums words
~~~~~~~~~~

All sums are signed 32-bit words with 4 fraction bits, saturated on every
write. Residuals ``r`` are in ticks relative to the channel's fitted line.

.. list-table::
   :header-rows: 1

   * - Word
     - Sum
   * - 0
     - ``n``, the decayed candidate count
   * - 1
     - ``Sx``
   * - 2
     - ``Sy``, sum of residuals
   * - 3
     - ``Sxx``
   * - 4
     - ``Sxy``
   * - 5
     - reserved, written zero

After a core reset every word of every macro is zero, so every slot is empty
and every channel is unseeded.

Record pipeline
---------------

A 4-phase slot counter in ``acr_window`` starts at 0 when initialisation ends
and orders every access to every macro. ``rec_ready`` is registered and is high
in the cycles where the slot counter is 3. The record is captured in the input
register at the end of that handshake cycle, so its cycle 0 is a phase-0 cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - 0
     - 0
     - record in the input register, with the parity and ``x`` of its handshake
       cycle; channel table read within each group
   * - 1
     - 1
     - tracking read issued; channel table group select and class ticks lookup
   * - 2
     - 2
     - tracking data valid after the falling edge; tracking data, channel
       enable and class ticks registered at the end of the cycle
   * - 3
     - 3
     - sequence extension, tracking write issued; candidate read of all four
       slots issued at {parity, channel}
   * - 4-6
     - 0-2
     - media time multiply (pipelined), delay; candidate data registered at the end of cycle 4
   * - 7
     - 3
     - compare with the four slots, after the bypass
   * - 8
     - 0
     - choose the slot to replace
   * - 9
     - 1
     - candidate write issued to the replaced slot's macro

SRAM read data is valid half a cycle after the capturing edge, and every read
is registered by a flip-flop with no logic in front of it.

Channel table reads
~~~~~~~~~~~~~~~~~~~

The 256 entries of the channel table sit in 16 clock-gated groups of 16 that
are spread across the core, so each of its read ports takes two registered
steps. The first selects the entry within every group into a register of the
group, and the second selects the group. The intake's port registers the
group step at the end of cycle 0 and the group select, with the class ticks, at
the end of cycle 1, and the intake samples both in cycle 2. Only the group step
forwards a ``CHANNEL`` write that lands on its edge, so a record sees exactly
the ``CHANNEL`` and ``CLASS`` writes that land before its cycle 1. The
estimator's port runs both steps in every cycle, and each forwards the write
that lands on its edge. Because the accumulator holds the channel from 5 cycles
before it offers the job, the enable taken with the job is the entry as it
stands in that cycle.

A register read of ``CHANNEL`` takes the same two steps (see Bridge). It needs
no forwarding, because only the bridge writes the table and the bridge has one
access in flight at a time.

Sequence extension
~~~~~~~~~~~~~~~~~~

With ``t`` the tracking word and ``s`` the record's sequence,
``d = (s - t[15:0])`` as a signed 16-bit number and the extended sequence is
``q = t + d`` modulo ``2^32``. The tracking word is written with ``q`` for
every record of an enabled channel, including a reordered one, so the word
always holds the last record's extended sequence.

Media time and delay
~~~~~~~~~~~~~~~~~~~~

Media time is ``m = q * T[class]`` modulo ``2^32``, where ``T`` is the ticks per
packet of the channel's payload class (20 bits). The delay is
``arrival - m`` modulo ``2^32``, and the slot keeps its low 27 bits.

Record filtering
~~~~~~~~~~~~~~~~

A record for a disabled channel is counted in ``DROPPED`` and changes no
memory. A record with ``flags[0]`` set (not usable for timing) updates the
tracking word but is not offered to the selector.

Selection
~~~~~~~~~

Delays are compared as the signed 27-bit difference, so the candidates of one
channel in one window must lie within ``2^26`` ticks (863 ms) of each other.
An empty slot counts as higher than any delay. The slot to replace is the
lowest-numbered empty slot, or else the slot with the highest delay (the
lowest-numbered on a tie). The record replaces it only if the slot is empty
or the record's delay is strictly lower. One record writes one slot.

Write bypass
~~~~~~~~~~~~

The next record of the same channel is 4 cycles behind and reads the slots at
its cycle 3, before this record's write of cycle 9 lands. Because records enter
exactly 4 cycles apart, the record ahead always issues its write in the cycle in
which this record's read data is captured (its cycle 5). The selector therefore
forwards that one written word into the captured slot set when channel and
parity match, and the forward lasts exactly that one cycle, so it can never
reach a later record or a later window. Nothing is cleared at the parity flip,
because a record that read before the flip still needs the forward; the parity
match keeps a new-window record from using an old-window write.

Window close and sweep
----------------------

The window timer counts ``core_clk`` cycles while ``CONTROL.run`` is set. A
window lasts ``L = 2^W`` cycles, with ``W`` from ``WINDOW`` (14 to 24). When the
count reaches ``L-1`` the parity flips at the next edge, unless a sweep is still
running. In that case the count holds at ``L-1`` until the sweep ends, and the
overrun bit is set and ``OVERRUNS`` counts once, at the edge after the one at
which the flip would have come; a clear during the rest of the hold leaves the
bit clear. The window unit also counts the actual length of each window, holds
included.

The end of the window is registered in the cycle in which the count steps to
``L-1``. The flip enables registers across the whole core, so it is formed from
that register, ``CONTROL.run`` and the sweep flag by one gate, and the compare
of the count with ``L-1`` stays off its fan-out.

A record carries the parity of its handshake cycle. The sweep starts 12 cycles
after the flip, when the last record of the old parity has written its slots.
For each channel ``c`` from 0 to 255:

1. The accumulator reads the four slots at {old parity, c} in one phase-0
   access and writes them empty in the next phase-2 access. It reads the six
   sums words and four state words of ``c``.
2. The estimator computes the update below, writes the state and sums words
   of ``c`` and pushes the update to the FIFO if the channel is enabled.

The accumulator works on channel ``c+1`` while the estimator works on ``c``.
The sweep ends when channel 255 has been written back.

Sweep reads
~~~~~~~~~~~

The accumulator starts a channel in a phase-3 cycle once the job register is
free, and the table counts from the phase-0 cycle that follows. The state and
sums macros stand more than 2 mm from the hub, so their words pass a second
register after the macro's own read register. The state words enter it
unchanged. The sums words are decayed (``S - asr(S, k)``) on their way into
it, because the wire from it to the job takes most of a cycle. Each sums word
has its own copy of the forget shift, and its second register stands beside
its macro, so that the decay is done there. The copies take ``FORGET`` in the
phase-3 cycle that starts the channel and hold it until the second half is
decayed, so all five sums of a channel use one ``k``. The candidate macros in
ring 1 take no second register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - 0
     - 0
     - slot read issued at {old parity, c}; sums and state read issued at
       {0, c}
   * - 1
     - 1
     - sums and state read issued at {1, c}; slot data and the first half
       registered beside the macros at the end of the cycle
   * - 2
     - 2
     - slots written empty; slots registered into the job; first half
       (sums decayed) in the second register, second half beside the macros
   * - 3
     - 3
     - share of the slots (``nw``, ``X``, ``XX``) and first half into the
       job; second half (sums decayed) in the second register
   * - 4
     - 0
     - second half into the job
   * - 5
     - 1
     - job offered to the estimator

The estimator's writes leave it from registers and reach the macros through
their input buffers without a further stage.

The sweep constant ``dx`` is the length of the previous window (the one before
the window being closed) in x units, ``actual cycles >> (W-4)``, saturated at
255. It is 16 unless a hold lengthened that window, and 0 for the first sweep
after a core reset. It moves the fitted line and the sums from the previous
window's origin to the closing window's origin. ``W`` is taken at each flip, so
``x``, ``dx`` and the update's frequency word use the ``W`` of the window being
closed. Clearing
``CONTROL.run`` stops the timer, and the window is at count 0 from the cycle
after C5 of that write; a record taken in cycle C5 takes ``x`` from the count
that the window had. A window cut short that way does not change ``dx``.

Estimator
~~~~~~~~~

Arithmetic is on integers. ``asr(v, s)`` is an arithmetic shift right (floor
division by ``2^s``), ``sh(v, s)`` is ``asr(v, s)`` for ``s >= 0`` and
``v * 2^-s`` otherwise, and ``satN(v)`` clamps to the signed N-bit range. The
operand of a sum in a product is ``op(S) = sat24(asr(S, 2))``. Each step uses
the values left by the steps before it.

For a disabled channel the state and sums words are written zero and nothing is
pushed. For an enabled channel:

1. **Predict.** ``P = p * 2^16 + pf + f * dx`` modulo ``2^48``; ``p = P >> 16``,
   ``pf = P mod 2^16``.
2. **Residuals.** For each valid slot ``i``:
   ``t = sext27((delay_i - p) mod 2^27)``, ``u = asr(f * x_i + pf, 16)``,
   the full residual ``g_i = t - u`` and ``r_i = sat20(g_i)``.
3. **Share.** ``nw`` is the number of valid slots, ``X = sum x_i``,
   ``Y = sum r_i``, ``XX = sum x_i^2``, ``XY = sum x_i * r_i``.
4. **Innovation.** ``e = asr(Y * RN[nw], 12)`` with ``RN = 4096, 2048, 1366,
   1024`` for ``nw`` of 1 to 4.
5. **Decide.** With no valid slot the outcome is EMPTY. Otherwise, if the
   channel is not seeded the outcome is SEEDED. Otherwise, if ``|e| > THRESHOLD``
   and ``rc + 1 >= REACQUIRE``, it is REACQUIRED; if ``|e| > THRESHOLD`` and not,
   REJECTED; else ACCEPTED.
6. **Seed** (SEEDED, REACQUIRED). The seed uses the full residuals, because
   a first window can lie anywhere in the 27-bit delay range:
   ``es = g_0 + asr((sum (g_i - g_0)) * RN[nw], 12)``, where ``g_0`` is the
   full residual of the lowest-numbered valid slot, so the table's rounding
   acts only on the spread of the window, and ``p = p + es`` modulo ``2^32``,
   ``pf = 0``, ``f = 0`` for SEEDED and unchanged for REACQUIRED. The sums are
   replaced by the window's share about the new phase, with
   ``s_i = sat20(g_i - es)``: ``n = 16*nw``, ``Sx = 16*X``,
   ``Sy = 16*(sum s_i)``, ``Sxx = 16*XX``, ``Sxy = 16*(sum x_i*s_i)``, each
   saturated to 32 bits. ``seeded = 1``, ``rc = 0``.
7. **Decay and move** (ACCEPTED, REJECTED, EMPTY). Each of ``n``, ``Sx``,
   ``Sy``, ``Sxx``, ``Sxy`` becomes ``S - asr(S, k)``, with ``k`` from ``FORGET``
   (1 to 3). Then, with ``qn``, ``qx``, ``qy`` the operands of the decayed
   ``n``, ``Sx``, ``Sy``:
   ``Sxx = sat32(Sxx - 8*dx*qx + 4*dx*dx*qn)``, ``Sx = sat32(Sx - 4*dx*qn)``,
   ``Sxy = sat32(Sxy - 4*dx*qy)``.
   For REJECTED, ``rc = min(rc + 1, 15)``; the sums and the predicted state
   are written and the window leaves no other trace.
8. **Add the share** (ACCEPTED). ``n += 16*nw``, ``Sx += 16*X``,
   ``Sy += 16*Y``, ``Sxx += 16*XX``, ``Sxy += 16*XY``, each saturated to 32 bits.
   ``rc = 0``.
9. **Correct** (ACCEPTED). With ``qn``, ``qx``, ``qy``, ``qxx``, ``qxy`` the
   operands of the sums after step 8:
   ``D = qn*qxx - qx*qx``, ``Nb = qn*qxy - qx*qy``, ``Na = qxx*qy - qx*qxy``.
   If ``D < 1024`` the slope is not determined: ``b16 = 0`` and
   ``a16 = e * 2^16``. Otherwise, with ``E = floor(log2 D)``,
   ``m = D >> (E-5)`` (32 to 63) and ``R = floor(2^20 / m)``:
   ``b16 = asr(sat24(sh(Nb, E-15)) * R, 14)`` and
   ``a16 = asr(sat24(sh(Na, E-9)) * R, 8)``.
   Then ``f = sat24(f + b16)`` and ``P = p * 2^16 + pf + a16`` modulo ``2^48``.
   The sums are moved onto the corrected line with ``a8 = sat24(asr(a16, 8))``
   and ``b8 = sat24(asr(b16, 8))``:
   ``Sy = sat32(Sy - asr(qn*a8 + b8*qx, 6))`` and
   ``Sxy = sat32(Sxy - asr(a8*qx + b8*qxx, 6))``.
10. **Write back.** State word 3 takes ``sat16(e)`` (``sat16(es)`` for a seed,
    zero for EMPTY), the outcome,
    ``seeded`` and ``rc``. The update is
    ``{c, sat32(sh(f, W-20)), p[23:0], word3[7:0]}``.

The correction uses a reciprocal from a 32-entry table, good to 1/32, so each
accepted window moves the line most of the way to the weighted least-squares
fit of the sums. The sums are kept about the line, so the remaining error is
taken up by the next windows and the loop settles on the fit. The forgetting
factor is ``1 - 2^-k``. The frequency word is the delay slope against local
time in units of ``2^-32``, range ``2^23 / 2^(W-4)`` in ticks per tick
(122 ppm at ``W`` = 24).

.. list-table:: Outcome codes
   :header-rows: 1

   * - Code
     - Outcome
   * - 0
     - EMPTY: no candidate in the window
   * - 1
     - ACCEPTED
   * - 2
     - REJECTED: innovation above the threshold
   * - 3
     - SEEDED: first window of an unseeded channel
   * - 4
     - REACQUIRED: ``REACQUIRE`` consecutive windows above the threshold

Reacquisition answers a lasting delay step. After a reroute adds 2 ms to a
channel's floor delay, every window's innovation is about 155,520 ticks. The
first ``REACQUIRE - 1`` such windows are rejected, and the next one seeds the
phase from its own candidates while keeping the frequency. A channel that is
enabled, or the whole bank after a core reset, seeds on its first window with
candidates, whatever its media time origin.

Cycles per update
~~~~~~~~~~~~~~~~~

Every window of an enabled channel costs 30 products of at most 24 by 24 bits
(the squares of ``x`` come from a table, ``dx*dx`` is formed once a sweep, and
the seed's division by ``nw`` is a shift-and-add of the constant). The
estimator issues them in a fixed order to ``MULTIPLIERS`` pipelined multipliers
(1 to 3, default 1) as their operands become ready, each product usable 3 cycles
after issue. From two multipliers on, the chain of dependent products, not the
number of multipliers, sets the time. Each wide sum is registered before it is
saturated, and sums of four terms are added in pairs, so a step between two
products takes one or two cycles. The estimator takes the next job in the cycle
after the last write or push of the current one, and it pushes the update a
cycle after the final values are formed. The 256 updates of a sweep must clear
within 200 us, which is 15,552 cycles, or 60 cycles a channel. The bench run
``workload`` measures 12,326 cycles from the flip to the last update with
``MULTIPLIERS`` = 1. The table below was measured on the estimator of commit
c50efa0, before the split steps, which add about 4 cycles an update.

The top, ``acr_bank``, sets ``MULTIPLIERS`` to 1, and this overrides the
estimator module's own default of 2. One multiplier is used because it gives the
smallest block, and the sweep still clears within 200 us with it. Flat synthesis
counted 54,053 cells with one multiplier, 58,572 with two and 64,856 with three
(run record *Placement and trial clock tree, first netlists*, section *Size and
multipliers*).

.. list-table:: Cycles per update (estimator unit bench, 3,000 model vectors, update FIFO popped in 40% of cycles)
   :header-rows: 1

   * - ``MULTIPLIERS``
     - Cycles per update
   * - 1
     - 47.0
   * - 2
     - 36.1
   * - 3
     - 35.5

Clocks, resets and crossings
----------------------------

``core_clk`` clocks everything but ``acr_ahb_slave`` and the hclk half of
``acr_bridge``. The two clocks are asynchronous.

Core reset
~~~~~~~~~~

``core_rst_n`` is asserted asynchronously and released through
``acr_reset_sync``. While it is asserted and during the 512 cycles of memory
initialisation that follow, ``rec_ready`` and ``upd_valid`` are low, the FIFO
is empty, every core register is at its reset value and every AHB access to a
core register ends with an ERROR response. A record or update in flight is
lost. The hclk domain keeps running. An AHB access waiting on the core when the
core reset asserts ends with ERROR.

AHB reset
~~~~~~~~~

``hresetn`` resets the hclk domain directly, because AHB releases it in step
with ``hclk``; its release is timed against ``hclk``. A transfer in the first
cycle after ``hresetn`` rises is taken. Only the copy sent to the core passes
a synchroniser. The core is not reset: records, sweeps and updates go on. The
core performs every access that it started (edge C2 in *Bosunchair-ACR
interface*, section *Write timing*) before it saw the link low, and abandons
one that it had not started. Once it has seen the link low it starts no access
and raises no acknowledge, and it never changes an access's address or data.

Bridge
~~~~~~

The hclk side holds address, write data and direction in registers and raises
a level request. The core side synchronises it and acts only on a request that
it has seen rise since its own reset. As it starts the access, it copies the
held address, write data and direction into ``core_clk`` registers, and the
register bank works from these copies alone. It then sends a one-cycle strobe
to the register bank, holds the read data and raises a level acknowledge, which
is synchronised back. The hclk side raises a request only while its
synchronised acknowledge is low.

The core side takes the following cycles, counted from the cycle in which it
starts the access. A read passes through the channel table's two steps whatever
the address, so reads and writes take the same time.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The synchronised request is seen. Address, write data and direction are
       copied at the end of the cycle.
   * - 1
     - The register bank decodes the copied address and registers the decode.
   * - 2
     - Strobe. A write is performed at the end of the cycle. Every channel
       group registers its entry at the copied address, and the configuration
       or status word at that address is registered too.
   * - 3
     - The read data is selected from the group entries or the registered
       word, and registered.
   * - 4
     - The read data is copied for hclk, and the acknowledge is raised at the
       end of the cycle.
   * - 5
     - The acknowledge is high.

The wait states that this gives at the AHB port are stated in
*Bosunchair-ACR interface*, section *AHB-Lite slave*.

The hclk domain's reset state reaches the core as a level, the link, through a
two-flop synchroniser. ``hresetn`` clears the link, and the hclk side raises it
again only after the core has reported, through the opposite synchroniser, that
it has seen the link low. A request is raised only while the link is up and has
been seen up by the core. Without this, an ``hresetn`` pulse shorter than the
synchroniser's latency could leave the acknowledge synchroniser reading low
while the core still holds an old acknowledge. The core performs every access
that it started (edge C2) before it saw the link low, and abandons one that it
had not started. Once it has seen the link low it starts no access and raises
no acknowledge, and it never changes an access's address or data. Until the
link is up, the AHB slave takes a transfer as if the core were ready, and the
bridge answers ERROR once it sees the core down. The hclk side's address, write
data and direction registers and the core's read data register have no reset
and are loaded only in the cycle that raises the request or the acknowledge, so
they are stable for as long as the other side may sample them, whatever reset
arrives meanwhile. The core's copies have no reset either. They are loaded only
in the cycle that starts an access, and the core starts no other access until
it has seen the synchronised request low, so the copies stay stable until the
access has been acknowledged or its acknowledge withheld. A reset of either
side therefore cannot repeat, invent, mispair or corrupt an access.

Each crossing path runs from a holding register straight into a register of the
other clock, with nothing but that register's load enable between them, and is
bounded by one ``core_clk`` period. The core copies the held access more than
two ``core_clk`` periods after the hclk edge that loaded it, and hclk takes the
read data more than two ``hclk`` periods after the core loaded it.

Test mode
~~~~~~~~~

Clock gates are ``acr_clock_gate`` instances (``sky130_fd_sc_hd__sdlclkp``,
test enable on ``scan_en``) on the estimator, accumulator, FIFO and register
bank enables. With ``test_mode`` high the reset synchronisers are bypassed, so
the reset pins control every flip-flop directly. Full scan uses 8 chains:
chains 0 to 6 on ``core_clk`` flip-flops, balanced within 5%, and chain 7 on
``hclk`` flip-flops. The scan ports stand in the RTL with outputs tied low and
are stitched after placement.

Size
----

With ``MULTIPLIERS`` = 1, synthesis gives 57,046 standard cells and the ten SRAM
macros (run F5). Placement brings this to 69,136 standard cells (F5), and the
final routed database has 74,660 (run F6e2). Tap and fill cells are not counted
in these figures. They take the place of the plan's first estimate of about
38,000 cells as placed, which every synthesis of the RTL has gone beyond. The
outline was fixed from the synthesized area at RTL freeze (see Floorplan), so
these figures leave it unchanged.

Units
~~~~~

The flow synthesizes the block flat, so a flat netlist cannot show the cells of
each unit. The cells by unit below come from a separate synthesis with the
flow's settings and the hierarchy kept (run hier-343941b, on the RTL of F5).
Each unit is mapped on its own in that run, which gives 61,508 cells in all,
8% more than the flat 57,046. Most of the difference is two-input NAND gates.
The flip-flops of F5's flat netlist are counted by their register names, which
keep the unit's instance name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (hier-343941b)
     - Flip-flops (hier-343941b)
     - Flip-flops (F5)
   * - ``u_estimator``, with its multiplier
     - 36,412
     - 4,197
     - 4,196
   * - ``u_regs``
     - 10,769
     - 1,693
     - 1,690
   * - ``u_intake``
     - 4,623
     - 309
     - 309
   * - ``u_accumulator``
     - 2,743
     - 643
     - 576
   * - ``u_selector``
     - 2,086
     - 182
     - 182
   * - ``u_update_port``
     - 1,826
     - 586
     - 586
   * - ``u_window``
     - 1,288
     - 145
     - 145
   * - ``u_bridge``
     - 172
     - 140
     - 139
   * - ``u_ahb_slave``
     - 79
     - 48
     - 48
   * - ``core_reset``
     - 7
     - 2
     - 2
   * - ten SRAM wrappers, read-data registers
     - 340
     - 320
     - 320
   * - top level, SRAM port selection
     - 1,163
     - 0
     - 0
   * - Total
     - 61,508
     - 8,265
     - 8,193

The size is mostly in the flip-flops and the logic around them. The estimator
holds its operands, products and partial sums in registers at every pipeline
stage. The register bank holds the channel table (1,024 flip-flops in 16 gated
groups) with its two read ports.

Flow additions
~~~~~~~~~~~~~~

The table lists, step by step, the standard cells that the flow adds to the
synthesized netlist or takes out of it. Cells are counted in the stage databases by
instance name and master. F6e2 restarts F5's products at the clock tree, so
the figures up to the scan stage are F5's and the later ones F6e2's.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Count
     - Run
   * - Synthesis
     - synthesized cells
     - 57,046
     - F5
   * - Global placement, timing-driven with its repairs kept
     - repair buffers added (``place``, ``wire``)
     - +13,336
     - F5
   * -
     - synthesis buffers taken out
     - -2,047
     - F5
   * - Tie cells, one per tied pin
     - tie cells added, two synthesized ones taken out
     - +156
     - F5
   * - Port buffering
     - one buffer at each used port
     - +213
     - F5
   * - SRAM input buffers beside the pins
     - buffers
     - +429
     - F5
   * - Design-rule repair after placement
     - repair buffers
     - +3
     - F5
   * - Placed
     -
     - 69,136
     - F5
   * - Scan stitching
     - ``scan_en`` tree and scan port buffers
     - +277
     - F5
   * -
     - repair buffers
     - +303
     - F5
   * -
     - ``scan_out`` tie cells taken out
     - -8
     - F5
   * - Clock tree
     - clock buffers
     - +1,844
     - F6e2
   * -
     - clock gate copies
     - +269
     - F6e2
   * -
     - repair buffers
     - +267
     - F6e2
   * -
     - hold buffers
     - +48
     - F6e2
   * - Global route
     - antenna diodes
     - +2,167
     - F6e2
   * -
     - repair buffers
     - +327
     - F6e2
   * -
     - hold buffers
     - +18
     - F6e2
   * - Two ECO rounds
     - hold buffers
     - +9
     - F6e2
   * -
     - repair buffers
     - +3
     - F6e2
   * - Final database
     -
     - 74,660
     - F6e2

Most of what placement adds comes from the timing-driven global placement. Its
design-rule repair and rebuffering are kept once overflow falls below 30%,
and it replaces every synthesis buffer. The tie cells are almost all on the
tied port-1 and write-mask pins of the SRAMs (149 after scan). The floorplan
adds 35,839 tap cells, and the final database has 196,169 fill and decap
cells. F5's own final database has 74,100 standard cells, with 1,255 clock
buffers and 2,435 antenna diodes.

Floorplan
---------

The outline comes from 45% utilisation of cells and macros at 1.5:1. Macro area
is 2.75 mm2 (nine 683.1 x 416.5 um and one 479.8 x 397.5 um).

The RTL is frozen from commit c50efa0, and the outline with it. The synthesis of
that commit has 0.407 mm2 of cells, so the core is 3244.38 x 2162.40 um
(7.016 mm2) and the die, with a margin of 22 sites and 4 rows for the pins, is
3264.62 x 2184.16 um (7.130 mm2). A later change to the RTL needs a reason from
a report, a review or a failing test.

The pipeline changes below came after the freeze, each for paths that the
placement report of run runC showed missing setup by up to 3.64 ns (976
endpoints, TNS -720 ns). They keep every record and update bit-exact and the
outline unchanged. The tables of this document show the pipeline with them.

.. list-table::
   :header-rows: 1

   * - Change
     - Paths it answers
   * - Estimator: local copies of its configuration, one-hot product tags, wide sums added in pairs and registered before saturation, seed mean and offsets in stages of their own, shifts from the leading one, the update word registered before the push, and the next job taken only when the estimator is idle
     - ``slot_delay``, ``corrected_y``, ``corrected_xy``, ``seed_error``, ``seed_residual``, ``spread``, ``full_sum``, ``slope_num``, ``moved_xx``, ``share_sum_x``, ``upd_word``
   * - Intake: the media-time carry-save tree registered after four levels
     - ``product_sum``, ``product_carry``
   * - Accumulator: a local copy of the forget shift, the decay in the second read register, the window share from the captured job
     - ``job_sums`` (from ``u_regs.forget_k``), ``job_xx``
   * - Accumulator: one copy of the forget shift for each sums word, and the second read register placed beside its sums macro (the placement report of run ciG)
     - ``sums_decayed`` (-8.195 ns: the subtract spread along the wire to the hub)
   * - Register bank: event counters in two 16-bit halves, the address decode and the configuration read word registered, and the bridge's strobe a cycle later
     - ``rejects``, ``dropped``, ``reg_rdata``, register writes from ``u_bridge.access_addr``
   * - Window: the window end compared with the limit, without an incrementer
     - ``window_end``

The logic sits in a hub at the south-west corner beside the clock pin, the
record pins (west edge) and the update pins (south edge, west half). The
macros stand in stepped rings north and east of the hub, unrotated (R0), so
that each port-0 corner (pins on the south face and the foot of the west face)
faces the hub. Channels between macros, and between a macro and the core
edge, are at least 60 um. The AHB slave and the hclk half of the bridge sit
under the AHB pins on the north edge. The bridge's core_clk registers are
placed in the hub, west of the tracking macro, before global placement: left
to the placer they follow the hclk half to the north edge, more than 3.6 mm
from the clock pin, and the clock tree then needs a third repeater to reach
them.

.. list-table::
   :header-rows: 1

   * - Ring
     - Macros
   * - hub
     - tracking, beside the intake
   * - 1
     - candidates 0 to 3
   * - 2
     - state 0 and 1, sums 0
   * - 3
     - sums 1 and 2

Signals route on met1 to met4. The grid has met1 rails, met4 vertical straps and
met5 horizontal straps, and the block's supply pins are the met5 straps. The
SRAMs join the grid through their met4 rings. The static drop is judged with
8 mW for each 512x32 and 5 mW for the 256x32, added to each macro's own Liberty
power, which is stricter than the requirement's basis by the Liberty figure.

Clock tree and budgets
----------------------

The ``core_clk`` tree is a buffered trunk from the south-west pin, routed on
met3 and met4 at the default width and spacing, built from ``clkbuf_8`` and
``clkbuf_16``.
The SRAM ``clk0`` pins hang on the register tree. Insertion delay and skew are
measured at the slow corner over every ``core_clk`` sink, SRAM clock pins
included. The budget is 3.5 ns and 0.6 ns.

Setup is closed at ss 1.60 V 100 C with 5% OCV and 0.40 ns uncertainty, hold at
ss and ff with 50 ps. SRAM figures come from typical Liberty with a 10% derate
and are estimates.
