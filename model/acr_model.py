#!/usr/bin/env python3
# acr_bank reference model

import argparse
import random
import sys

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK27 = (1 << 27) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

EMPTY = 0
ACCEPTED = 1
REJECTED = 2
SEEDED = 3
REACQUIRED = 4
OUTCOME_NAMES = ("EMPTY", "ACCEPTED", "REJECTED", "SEEDED", "REACQUIRED")

RN = (0, 4096, 2048, 1366, 1024)
RECIPROCAL = [(1 << 20) // m for m in range(32, 64)]


# integer functions
def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def asr(value, shift):
    return value >> shift


def sh(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def operand(value):
    return sat(asr(value, 2), 24)


# slot and state word fields
def slot_word(x, delay):
    return (1 << 31) | ((x & 15) << 27) | (delay & MASK27)


def slot_fields(word):
    return (word >> 31) & 1, (word >> 27) & 15, word & MASK27


def state_word3(e, outcome, seeded, rc):
    return ((sat(e, 16) & MASK16) << 16) | (outcome << 5) | (seeded << 4) | rc


class Trace:
    """Flags of the branches and clamps that one estimator step took."""

    def __init__(self):
        self.flags = set()

    def sat(self, value, bits, name):
        clamped = sat(value, bits)
        if clamped != value:
            self.flags.add(name)
        return clamped


# accumulator share and decay
def accumulate(cands, sums, k):
    nw = 0
    sum_x = 0
    sum_xx = 0
    for word in cands:
        valid, x, _ = slot_fields(word)
        if valid:
            nw += 1
            sum_x += x
            sum_xx += x * x
    decayed = []
    for j in range(5):
        value = sext(sums[j], 32)
        decayed.append((value - asr(value, k)) & MASK32)
    return nw, sum_x, sum_xx, decayed


# estimator step of one channel
def estimate(enable, cands, sums, state, dx, window_exp, k, threshold, reacquire,
             channel, trace=None):
    if trace is None:
        trace = Trace()
    if not enable:
        trace.flags.add("disabled")
        return [0] * 6, [0] * 4, None, "DISABLED"

    nw, sum_x, sum_xx, decayed = accumulate(cands, sums, k)

    p = state[0] & MASK32
    f = sext(state[1], 24)
    pf = state[2] & MASK16
    seeded = (state[3] >> 4) & 1
    rc = state[3] & 15

    # predict
    phase48 = ((p << 16) + pf + f * dx) & MASK48
    p = phase48 >> 16
    pf = phase48 & MASK16

    # residuals and share
    y_sum = 0
    xy_sum = 0
    full = []
    for word in cands:
        valid, x, delay = slot_fields(word)
        if not valid:
            continue
        t = sext(delay - p, 27)
        u = asr(f * x + pf, 16)
        full.append((x, t - u))
        r = trace.sat(t - u, 20, "r_sat")
        y_sum += r
        xy_sum += x * r

    # innovation
    e = asr(y_sum * RN[nw], 12)

    # decide
    if nw == 0:
        outcome = EMPTY
    elif not seeded:
        outcome = SEEDED
    elif abs(e) > threshold and rc + 1 >= reacquire:
        outcome = REACQUIRED
    elif abs(e) > threshold:
        outcome = REJECTED
    else:
        outcome = ACCEPTED

    if outcome in (SEEDED, REACQUIRED):
        # seed from the full residuals, about the first one
        first = full[0][1]
        e = first + asr(sum(g - first for _, g in full) * RN[nw], 12)
        p = (p + e) & MASK32
        pf = 0
        if outcome == SEEDED:
            f = 0
        seed_y = 0
        seed_xy = 0
        for x, g in full:
            s = trace.sat(g - e, 20, "s_sat")
            seed_y += s
            seed_xy += x * s
        n = trace.sat(16 * nw, 32, "sums_sat")
        sx = trace.sat(16 * sum_x, 32, "sums_sat")
        sy = trace.sat(16 * seed_y, 32, "sums_sat")
        sxx = trace.sat(16 * sum_xx, 32, "sums_sat")
        sxy = trace.sat(16 * seed_xy, 32, "sums_sat")
        seeded = 1
        rc = 0
    else:
        # decay and move to the new origin
        n, sx, sy, sxx, sxy = (sext(v, 32) for v in decayed)
        qn = operand(n)
        qx = operand(sx)
        qy = operand(sy)
        sxx = trace.sat(sxx - 8 * dx * qx + 4 * dx * dx * qn, 32, "sums_sat")
        sx = trace.sat(sx - 4 * dx * qn, 32, "sums_sat")
        sxy = trace.sat(sxy - 4 * dx * qy, 32, "sums_sat")
        if outcome == REJECTED:
            rc = min(rc + 1, 15)

    if outcome == ACCEPTED:
        # add the window's share
        n = trace.sat(n + 16 * nw, 32, "sums_sat")
        sx = trace.sat(sx + 16 * sum_x, 32, "sums_sat")
        sy = trace.sat(sy + 16 * y_sum, 32, "sums_sat")
        sxx = trace.sat(sxx + 16 * sum_xx, 32, "sums_sat")
        sxy = trace.sat(sxy + 16 * xy_sum, 32, "sums_sat")
        rc = 0

        # correct phase and frequency
        qn = operand(n)
        qx = operand(sx)
        qy = operand(sy)
        qxx = operand(sxx)
        qxy = operand(sxy)
        det = qn * qxx - qx * qx
        num_b = qn * qxy - qx * qy
        num_a = qxx * qy - qx * qxy
        if det < 1024:
            trace.flags.add("det_small")
            b16 = 0
            a16 = e << 16
        else:
            exponent = det.bit_length() - 1
            recip = RECIPROCAL[(det >> (exponent - 5)) - 32]
            b16 = asr(trace.sat(sh(num_b, exponent - 15), 24, "nb_sat") * recip, 14)
            a16 = asr(trace.sat(sh(num_a, exponent - 9), 24, "na_sat") * recip, 8)
        f = trace.sat(f + b16, 24, "f_sat")
        phase48 = ((p << 16) + pf + a16) & MASK48
        p = phase48 >> 16
        pf = phase48 & MASK16
        a8 = trace.sat(asr(a16, 8), 24, "a8_sat")
        b8 = trace.sat(asr(b16, 8), 24, "b8_sat")
        sy = trace.sat(sy - asr(qn * a8 + b8 * qx, 6), 32, "sums_sat")
        sxy = trace.sat(sxy - asr(a8 * qx + b8 * qxx, 6), 32, "sums_sat")

    # write back
    word3 = state_word3(e if outcome != EMPTY else 0, outcome, seeded, rc)
    new_sums = [v & MASK32 for v in (n, sx, sy, sxx, sxy)] + [0]
    new_state = [p & MASK32, f & MASK32, pf, word3]
    frequency = sat(sh(f, window_exp - 20), 32) & MASK32
    update = (channel << 64) | (frequency << 32) | ((p & MASK24) << 8) | (word3 & 0xFF)
    trace.flags.add(OUTCOME_NAMES[outcome])
    return new_sums, new_state, update, OUTCOME_NAMES[outcome]



# register map
ID = 0x000
CONTROL = 0x004
WINDOW = 0x008
FORGET = 0x00C
THRESHOLD = 0x010
REACQUIRE = 0x014
STATUS = 0x018
OVERRUNS = 0x01C
RECORDS = 0x020
DROPPED = 0x024
REJECTS = 0x028
SWEEP_CYCLES = 0x02C
IND_CMD = 0x030
IND_WDATA = 0x034
IND_RDATA = 0x038
IND_STATUS = 0x03C
CLASS = 0x040
CHANNEL = 0x400
ID_VALUE = 0x41435231

TARGET_TRACKING = 0
TARGET_CANDIDATE = 1
TARGET_SUMS = 2
TARGET_STATE = 3
TARGET_WORDS = (1, 4, 6, 4)


def is_mapped(addr):
    return addr <= IND_STATUS or CLASS <= addr < CLASS + 32 or CHANNEL <= addr < CHANNEL + 1024


def indirect_command(target, channel, word=0, parity=0, write=0):
    return (write << 16) | (word << 12) | (target << 9) | (parity << 8) | channel


def extend_sequence(tracking, sequence):
    return (tracking + sext(sequence - tracking, 16)) & MASK32


def record_word(channel, sequence, arrival, skip=0):
    return (skip << 56) | (channel << 48) | ((sequence & MASK16) << 32) | (arrival & MASK32)


class Bank:
    """Transaction-level acr_bank: records, window flips and register accesses in order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.run = 0
        self.window_exp = 20
        self.exponent = 20
        self.forget = 2
        self.threshold = 8192
        self.reacquire = 4
        self.overrun = 0
        self.overruns = 0
        self.records = 0
        self.dropped = 0
        self.rejects = 0
        self.ind_wdata = 0
        self.ind_rdata = 0
        self.ind_error = 0
        self.classes = [0] * 8
        self.channels = [0] * 256
        self.tracking = [0] * 256
        self.cand = [[[0] * 4 for _ in range(256)] for _ in range(2)]
        self.sums = [[0] * 6 for _ in range(256)]
        self.state = [[0] * 4 for _ in range(256)]
        self.parity = 0
        self.last_length = 0
        self.sweep_running = 0
        self.holding = False
        self.outcomes = []

    # register access
    def write(self, addr, data):
        data &= MASK32
        if addr == CONTROL:
            self.run = data & 1
            if not self.run:
                self.exponent = self.window_exp
        elif addr == WINDOW:
            self.window_exp = min(24, max(14, data & 31))
            if not self.run:
                self.exponent = self.window_exp
        elif addr == FORGET:
            self.forget = (data & 3) or 1
        elif addr == THRESHOLD:
            self.threshold = data & ((1 << 19) - 1)
        elif addr == REACQUIRE:
            self.reacquire = (data & 15) or 1
        elif addr == STATUS:
            if data & 2:
                self.overrun = 0
        elif addr == IND_CMD:
            self.indirect(data)
        elif addr == IND_WDATA:
            self.ind_wdata = data
        elif CLASS <= addr < CLASS + 32:
            self.classes[(addr - CLASS) >> 2] = data & 0xFFFFF
        elif CHANNEL <= addr < CHANNEL + 1024:
            self.channels[(addr - CHANNEL) >> 2] = data & 15

    def read(self, addr):
        if addr == ID:
            return ID_VALUE
        if addr == CONTROL:
            return self.run
        if addr == WINDOW:
            return self.window_exp
        if addr == FORGET:
            return self.forget
        if addr == THRESHOLD:
            return self.threshold
        if addr == REACQUIRE:
            return self.reacquire
        if addr == STATUS:
            return 1 | (self.overrun << 1) | (self.sweep_running << 2) | (self.parity << 3)
        if addr == OVERRUNS:
            return self.overruns
        if addr == RECORDS:
            return self.records
        if addr == DROPPED:
            return self.dropped
        if addr == REJECTS:
            return self.rejects
        if addr == IND_RDATA:
            return self.ind_rdata
        if addr == IND_WDATA:
            return self.ind_wdata
        if addr == IND_STATUS:
            return self.ind_error << 1
        if CLASS <= addr < CLASS + 32:
            return self.classes[(addr - CLASS) >> 2]
        if CHANNEL <= addr < CHANNEL + 1024:
            return self.channels[(addr - CHANNEL) >> 2]
        return 0

    # posted indirect access, completed at once
    def indirect(self, command, busy=False):
        channel = command & 255
        parity = (command >> 8) & 1
        target = (command >> 9) & 7
        word = (command >> 12) & 7
        write = (command >> 16) & 1
        if busy or target > 3 or word >= TARGET_WORDS[target] or (write and target == TARGET_CANDIDATE):
            self.ind_error = 1
            return False
        self.ind_error = 0
        if target == TARGET_TRACKING:
            memory, index = self.tracking, channel
        elif target == TARGET_CANDIDATE:
            memory, index = self.cand[parity][channel], word
        elif target == TARGET_SUMS:
            memory, index = self.sums[channel], word
        else:
            memory, index = self.state[channel], word
        if write:
            memory[index] = self.ind_wdata
        else:
            self.ind_rdata = memory[index]
        return True

    # record intake and selection
    def record(self, word, x):
        """Take one record in the current window at position x; return its delay or None."""
        self.records = (self.records + 1) & MASK32
        channel = (word >> 48) & 255
        sequence = (word >> 32) & MASK16
        arrival = word & MASK32
        skip = (word >> 56) & 1
        if not self.channels[channel] & 1:
            self.dropped = (self.dropped + 1) & MASK32
            return None

        extended = extend_sequence(self.tracking[channel], sequence)
        self.tracking[channel] = extended
        if skip:
            return None

        ticks = self.classes[(self.channels[channel] >> 1) & 7]
        delay = (arrival - extended * ticks) & MASK27
        slots = self.cand[self.parity][channel]
        victim = select(slots, x, delay)
        if victim is not None:
            slots[victim] = slot_word(x, delay)
        return delay

    # window close and sweep
    def hold(self):
        """The window timer expired while a sweep runs, so the flip waits."""
        if not self.holding:
            self.overrun = 1
            self.overruns = min(self.overruns + 1, MASK16)
            self.holding = True

    def flip(self, length, held=False):
        """Close the current window after length cycles and sweep it; return the updates."""
        # W is the closing window's, taken at its start; WINDOW applies from this flip on
        closing = self.exponent
        self.exponent = self.window_exp
        dx = min(255, self.last_length >> (closing - 4))
        self.last_length = length
        if held:
            self.hold()
        self.holding = False
        old = self.parity
        self.parity ^= 1
        updates = []
        self.outcomes = []
        for channel in range(256):
            cands = self.cand[old][channel]
            self.cand[old][channel] = [0, 0, 0, 0]
            sums, state, update, outcome = estimate(
                self.channels[channel] & 1, cands, self.sums[channel], self.state[channel], dx,
                closing, self.forget, self.threshold, self.reacquire, channel)
            self.sums[channel] = sums
            self.state[channel] = state
            self.outcomes.append(outcome)
            if outcome == "REJECTED":
                self.rejects = (self.rejects + 1) & MASK32
            if update is not None:
                updates.append(update)
        return updates


# selector replacement rule
def delay_above(a, b):
    return sext(a - b, 27) > 0


def select(slots, x, delay):
    """Return the slot index that the record writes, or None."""
    victim = None
    for i, word in enumerate(slots):
        if not word >> 31:
            victim = i
            break
    if victim is None:
        victim = 0
        for i in range(1, 4):
            if delay_above(slots[i] & MASK27, slots[victim] & MASK27):
                victim = i
        if not delay_above(slots[victim] & MASK27, delay):
            return None
    return victim


# window-level channel simulation
class ChannelSim:
    """One channel seen at window level: candidates from a drifting delay floor."""

    def __init__(self, rng, window_exp, ppm, floor, pdv, packets):
        self.rng = rng
        self.window_exp = window_exp
        self.ppm = ppm
        self.floor = floor
        self.pdv = pdv
        self.packets = packets
        self.window = 0

    def candidates(self, extra=0, packets=None):
        length = 1 << self.window_exp
        start = self.window * length
        slots = [0, 0, 0, 0]
        count = self.packets if packets is None else packets
        for _ in range(count):
            cycle = self.rng.randrange(length)
            x = cycle >> (self.window_exp - 4)
            drift = self.ppm * 1e-6 * (start + cycle)
            delay = int(round(self.floor + drift + self.rng.expovariate(1.0 / self.pdv) + extra))
            victim = select(slots, x, delay & MASK27)
            if victim is not None:
                slots[victim] = slot_word(x, delay)
        self.window += 1
        return slots


def random_state(rng, seeded=None, spread=None):
    p = rng.getrandbits(32)
    if spread is None:
        f = rng.randrange(-(1 << 23), 1 << 23)
    else:
        f = rng.randrange(-spread, spread + 1)
    pf = rng.getrandbits(16)
    if seeded is None:
        seeded = rng.getrandbits(1)
    word3 = state_word3(rng.randrange(-(1 << 15), 1 << 15), rng.randrange(5), seeded, rng.randrange(16))
    return [p, f & MASK32, pf, word3]


def random_sums(rng, scale):
    words = []
    for j in range(5):
        if scale == "extreme":
            value = rng.choice((-(1 << 31), (1 << 31) - 1, rng.randrange(-(1 << 31), 1 << 31),
                                (1 << 31) - 1 - rng.randrange(1 << 20), -(1 << 31) + rng.randrange(1 << 20)))
        elif scale == "random":
            value = rng.randrange(-(1 << 31), 1 << 31)
        else:
            value = rng.randrange(-scale, scale + 1)
        words.append(value & MASK32)
    words.append(rng.getrandbits(32) if scale == "random" else 0)
    return words


def locked_sums(rng, windows):
    """Sums of a typical locked channel: n settles near 64 with x centred about 8."""
    n = 16 * 4 * windows
    sx = n * 8 + rng.randrange(-200, 200)
    sy = rng.randrange(-4000, 4000)
    sxx = n * 85 + rng.randrange(-2000, 2000)
    sxy = rng.randrange(-40000, 40000)
    return [v & MASK32 for v in (n, sx, sy, sxx, sxy)] + [0]


def line_slots(rng, state, dx, noise, count=None):
    """Slots near the predicted line of a state, with given noise in ticks."""
    p = state[0]
    f = sext(state[1], 24)
    pf = state[2]
    phase48 = ((p << 16) + pf + f * dx) & MASK48
    count = rng.randrange(5) if count is None else count
    slots = [0, 0, 0, 0]
    for i in rng.sample(range(4), count):
        x = rng.randrange(16)
        delay = (phase48 >> 16) + ((f * x + (phase48 & MASK16)) >> 16) + rng.randint(-noise, noise)
        slots[i] = slot_word(x, delay)
    return slots


def random_config(rng):
    dx = rng.choice((16, 16, 16, 0, 255, rng.randrange(1, 16), rng.randrange(17, 256)))
    window_exp = rng.randrange(14, 25)
    k = rng.randrange(1, 4)
    threshold = rng.choice((8192, 0, (1 << 19) - 1, rng.randrange(1 << 19), rng.randrange(1 << 16)))
    reacquire = rng.randrange(1, 16)
    return dx, window_exp, k, threshold, reacquire


def vector_inputs(rng, kind):
    dx, window_exp, k, threshold, reacquire = random_config(rng)
    enable = 1
    channel = rng.randrange(256)

    if kind == "random":
        cands = [rng.getrandbits(32) for _ in range(4)]
        sums = random_sums(rng, "random")
        state = random_state(rng)
    elif kind == "near":
        state = random_state(rng, seeded=1, spread=rng.choice((1 << 23, 1 << 16, 4096)))
        noise = rng.choice((0, 3, 100, threshold // 2 + 1, 2 * threshold + 1, 1 << 18, 1 << 20))
        cands = line_slots(rng, state, dx, noise)
        sums = random_sums(rng, rng.choice((1 << 12, 1 << 20, 1 << 28, "random")))
    elif kind == "seed":
        state = random_state(rng, seeded=0)
        cands = line_slots(rng, state, dx, rng.choice((10, 1 << 12, 1 << 20)), count=rng.randrange(1, 5))
        if rng.random() < 0.3:
            cands = [rng.getrandbits(32) | (1 << 31) for _ in range(4)]
        sums = random_sums(rng, rng.choice((0, 1 << 20, "random")))
    elif kind == "reacquire":
        state = random_state(rng, seeded=1, spread=1 << 16)
        rc = rng.choice((reacquire - 1, reacquire - 2, reacquire, 15, rng.randrange(16)))
        state[3] = (state[3] & ~15) | max(0, min(15, rc))
        threshold = rng.choice((8192, 1024, rng.randrange(1 << 16)))
        cands = line_slots(rng, state, dx, 100, count=rng.randrange(1, 5))
        offset = rng.choice((155520, -155520, 3 * threshold, 1 << 19, 1 << 22))
        cands = [(w & ~MASK27) | ((w + offset) & MASK27) if w >> 31 else w for w in cands]
        sums = locked_sums(rng, rng.randrange(1, 4))
    elif kind == "small":
        state = random_state(rng, seeded=1, spread=1 << 12)
        cands = line_slots(rng, state, dx, rng.choice((5, 500, 40000)), count=rng.randrange(1, 3))
        threshold = rng.choice(((1 << 19) - 1, 65535, 8192))
        sums = random_sums(rng, rng.choice((0, 0, 16, 256)))
    elif kind == "saturate":
        state = random_state(rng, seeded=1)
        state[1] = rng.choice(((1 << 23) - 1 - rng.randrange(4096), -(1 << 23) + rng.randrange(4096))) & MASK32
        threshold = (1 << 19) - 1
        cands = line_slots(rng, state, dx, rng.choice((1 << 17, 1 << 19)), count=rng.randrange(1, 5))
        sums = random_sums(rng, rng.choice(("extreme", 1 << 12, 64)))
    elif kind == "disabled":
        enable = 0
        cands = [rng.getrandbits(32) for _ in range(4)]
        sums = random_sums(rng, "random")
        state = random_state(rng)
    else:
        # locked channel run over many windows, then one window taken as the vector
        window_exp = rng.randrange(14, 25)
        k = rng.randrange(1, 4)
        threshold = rng.choice((8192, 4096, 20000))
        reacquire = rng.choice((2, 4, 4, 8))
        floor = rng.choice((rng.randrange(-(1 << 18), 1 << 18), rng.randrange(1 << 16), rng.getrandbits(32)))
        sim = ChannelSim(rng, window_exp, rng.uniform(-50, 50), floor,
                         rng.choice((5, 50, 500)), rng.choice((4, 20, 100)))
        sums = [0] * 6
        state = [0] * 4
        for _ in range(rng.randrange(3, 40)):
            cands = sim.candidates(packets=rng.choice((sim.packets, sim.packets, 0, 1)))
            sums, state, _, _ = estimate(1, cands, sums, state, 16, window_exp, k, threshold,
                                         reacquire, channel)
        dx = rng.choice((16, 16, 16, 17, 24, 0))
        extra = rng.choice((0, 0, 0, 7776, 155520))
        cands = sim.candidates(extra=extra)

    return [enable, dx, window_exp, k, threshold, reacquire, channel], cands, sums, state


VECTOR_KINDS = ("random", "near", "near", "seed", "reacquire", "small", "saturate", "disabled",
                "locked", "locked", "locked")


def format_vector(config, cands, sums, state):
    enable, dx, window_exp, k, threshold, reacquire, channel = config
    trace = Trace()
    nw, sum_x, sum_xx, decayed = accumulate(cands, sums, k)
    new_sums, new_state, update, outcome = estimate(enable, cands, sums, state, dx, window_exp, k,
                                                    threshold, reacquire, channel, trace)
    fields = ["%01x" % enable, "%02x" % dx, "%02x" % window_exp, "%01x" % k, "%05x" % threshold,
              "%01x" % reacquire, "%02x" % channel]
    fields += ["%08x" % w for w in cands + sums + state]
    fields += ["%01x" % nw, "%02x" % sum_x, "%03x" % sum_xx]
    fields += ["%08x" % w for w in decayed]
    fields.append("|")
    fields += ["%08x" % w for w in new_sums + new_state]
    fields += ["%01x" % (update is not None), "%018x" % (update or 0)]
    return " ".join(fields), trace.flags, dx, window_exp, k


def estimator_vectors(count, seed, out=sys.stdout):
    rng = random.Random(seed)
    seen = {}
    for index in range(count):
        kind = VECTOR_KINDS[index % len(VECTOR_KINDS)]
        line, flags, dx, window_exp, k = format_vector(*vector_inputs(rng, kind))
        out.write(line + "\n")
        flags = set(flags)
        flags.add("dx=0" if dx == 0 else "dx=16" if dx == 16 else "dx>16" if dx > 16 else "dx<16")
        flags.add("W=%d" % window_exp)
        flags.add("k=%d" % k)
        flags.add("kind=" + kind)
        for flag in flags:
            seen[flag] = seen.get(flag, 0) + 1
    wanted = list(OUTCOME_NAMES) + ["disabled", "det_small", "f_sat", "r_sat", "s_sat", "sums_sat", "a8_sat",
                                    "dx=0", "dx=16", "dx>16"]
    wanted += ["W=%d" % w for w in range(14, 25)] + ["k=%d" % k for k in (1, 2, 3)]
    missing = [flag for flag in wanted if flag not in seen]
    summary = " ".join("%s:%d" % (flag, seen[flag]) for flag in sorted(seen))
    sys.stderr.write("estimator-vectors: %d vectors, seed %d\n" % (count, seed))
    sys.stderr.write("estimator-vectors: reached %s\n" % summary)
    if missing:
        sys.stderr.write("estimator-vectors: NOT reached %s\n" % " ".join(missing))
    return not missing


# self-test
def selftest():
    failures = []

    def check(name, got, want):
        status = "ok" if got == want else "FAIL"
        print("selftest: %-28s %s" % (name, status))
        if got != want:
            print("selftest:   got  %s" % (got,))
            print("selftest:   want %s" % (want,))
            failures.append(name)

    # seed of an empty channel
    cands = [slot_word(2, 1000), slot_word(5, 1010), slot_word(9, 990), 0]
    sums, state, update, outcome = estimate(1, cands, [0] * 6, [0] * 4, 16, 14, 2, 8192, 4, 5)
    check("seed outcome", outcome, "SEEDED")
    check("seed state", state, [1000, 0, 0, 0x03E80070])
    check("seed sums", [sext(v, 32) for v in sums], [48, 256, 0, 1760, -640, 0])
    check("seed update", update, 0x0500000000_0003E8_70)

    # accepted window after the seed
    cands = [slot_word(1, 1003), 0, slot_word(8, 1010), 0]
    sums, state, update, outcome = estimate(1, cands, sums, state, 16, 14, 2, 8192, 4, 5)
    check("accept outcome", outcome, "ACCEPTED")
    check("accept state", state, [1004, 22649, 18538, 0x00060030])
    check("accept sums", [sext(v, 32) for v in sums], [68, -240, 0, 5432, 9, 0])
    check("accept update", update, (5 << 64) | (22649 * 64 << 32) | (1004 << 8) | 0x30)

    # seed far from phase zero
    cands = [slot_word(3, 100000000), slot_word(7, 100000008), 0, 0]
    _, state, _, outcome = estimate(1, cands, [0] * 6, [0] * 4, 0, 14, 2, 8192, 4, 0)
    check("far seed phase", (outcome, state[0] & MASK27, sext(state[0], 32)), ("SEEDED", 100000004, -34217724))

    # disabled channel
    result = estimate(0, cands, [1] * 6, [1] * 4, 16, 14, 2, 8192, 4, 0)
    check("disabled channel", result, ([0] * 6, [0] * 4, None, "DISABLED"))

    # sequence extension and selection
    bank = Bank()
    bank.write(CLASS, 9720)
    bank.write(CHANNEL + 4 * 9, 1)
    bank.tracking[9] = 0xFFFFFFF0
    delay = bank.record(record_word(9, 0x0005, 5 * 9720 + 777), 3)
    check("sequence extension", (bank.tracking[9], delay), (5, 777))
    slots = [slot_word(0, 50), slot_word(1, 70), slot_word(2, 70), slot_word(3, 60)]
    check("replace highest", select(slots, 4, 65), 1)
    check("keep on equal", select(slots, 4, 70), None)
    check("fill empty", select([slot_word(0, 5), 0, 0, 0], 1, 900), 1)

    # locked channel settles on its slope
    rng = random.Random(7)
    window_exp = 20
    ppm = -40.0
    sim = ChannelSim(rng, window_exp, ppm, 3000000, 50, 100)
    sums, state = [0] * 6, [0] * 4
    outcomes = set()
    for _ in range(40):
        sums, state, _, outcome = estimate(1, sim.candidates(), sums, state, 16, window_exp, 2, 8192, 4, 1)
        outcomes.add(outcome)
    slope = ppm * 1e-6 * (1 << (window_exp - 4)) * 65536
    error = abs(sext(state[1], 32) - slope) / abs(slope)
    print("selftest: locked slope %d against %.1f (%.2f%%)" % (sext(state[1], 32), slope, 100 * error))
    check("locked slope within 1%", error < 0.01, True)
    check("locked outcomes", outcomes, {"SEEDED", "ACCEPTED"})

    # register reset values and field limits
    bank = Bank()
    addresses = (ID, CONTROL, WINDOW, FORGET, THRESHOLD, REACQUIRE, STATUS, OVERRUNS, RECORDS, DROPPED,
                 REJECTS, SWEEP_CYCLES, IND_WDATA, IND_RDATA, IND_STATUS, CLASS + 28, CHANNEL + 1020)
    check("reset values", [bank.read(a) for a in addresses],
          [ID_VALUE, 0, 20, 2, 8192, 4, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0])
    clamped = []
    for addr, data in ((WINDOW, 0), (WINDOW, 13), (WINDOW, 25), (WINDOW, MASK32), (FORGET, 0), (FORGET, MASK32),
                       (REACQUIRE, 0), (REACQUIRE, MASK32), (THRESHOLD, MASK32), (CLASS, MASK32),
                       (CHANNEL, MASK32), (CONTROL, 0xFFFFFFFE)):
        bank.write(addr, data)
        clamped.append(bank.read(addr))
    check("clamps and field widths", clamped, [14, 14, 24, 24, 1, 3, 1, 15, 0x7FFFF, 0xFFFFF, 15, 0])
    for addr in (ID, OVERRUNS, RECORDS, DROPPED, REJECTS, SWEEP_CYCLES, IND_RDATA, IND_STATUS):
        bank.write(addr, MASK32)
    check("read-only writes", [bank.read(a) for a in (ID, OVERRUNS, RECORDS, IND_RDATA, IND_STATUS)],
          [ID_VALUE, 0, 0, 0, 0])
    check("unmapped addresses", [is_mapped(a) for a in (0x03C, 0x05C, 0x060, 0x3FC, 0x7FC, 0x800)],
          [True, True, False, False, True, False])

    # overrun counted once per held window, cleared by writing one
    bank.hold()
    bank.hold()
    bank.flip(1 << 14, held=True)
    status = [bank.read(STATUS), bank.read(OVERRUNS)]
    bank.write(STATUS, 0xFFFFFFFD)
    status.append(bank.read(STATUS))
    bank.write(STATUS, 2)
    status.append(bank.read(STATUS))
    check("overrun and W1C", status, [0xB, 1, 0xB, 0x9])

    # indirect commands refused and accepted
    bank = Bank()
    refused = []
    for command, busy in ((indirect_command(TARGET_CANDIDATE, 3, 0, write=1), False),
                          (indirect_command(TARGET_SUMS, 3, 6), False),
                          (indirect_command(TARGET_TRACKING, 3, 1), False),
                          (indirect_command(5, 3, 0), False),
                          (indirect_command(TARGET_STATE, 3, 0), True)):
        refused.append((bank.indirect(command, busy), bank.read(IND_STATUS)))
    check("indirect refused", refused, [(False, 2)] * 5)
    bank.write(IND_WDATA, 0x12345678)
    bank.write(IND_CMD, indirect_command(TARGET_STATE, 7, 3, write=1))
    bank.write(IND_CMD, indirect_command(TARGET_STATE, 7, 3))
    check("indirect write and read", (bank.state[7][3], bank.read(IND_RDATA), bank.read(IND_STATUS)),
          (0x12345678, 0x12345678, 0))

    print("selftest: %s" % ("FAIL %s" % " ".join(failures) if failures else "PASS"))
    return not failures


def main(argv=None):
    parser = argparse.ArgumentParser(prog="acr_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("estimator-vectors")
    vectors.add_argument("--count", type=int, default=2000)
    vectors.add_argument("--seed", type=int, default=1)
    commands.add_parser("selftest")
    args = parser.parse_args(argv)

    if args.command == "estimator-vectors":
        return 0 if estimator_vectors(args.count, args.seed) else 1
    if args.command == "selftest":
        return 0 if selftest() else 1
    return 1


if __name__ == "__main__":
    sys.exit(main())
