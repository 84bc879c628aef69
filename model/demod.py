#!/usr/bin/env python3
"""Bit-true receiver model of the demodulator, run in core cycles."""

import argparse
import os
import re
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import soqpsk  # noqa: E402

CORE_HZ = 117.5e6
TRACEBACK = 32

# loop configuration reset values
LOOP_CONFIG = dict(PHASE_KP=8, PHASE_KI=2, TIMING_KP=13, TIMING_KI=4,
                   GAIN_SHIFT=3, AGC_SHIFT=1)

# pipeline latencies in core cycles
CAPTURE_LATENCY = 4
AGC_LATENCY = 2
DELAY_LATENCY = 3
INTERP_LATENCY = 3
DEROT_LATENCY = 3
GAIN_LATENCY = 2
TRELLIS_MID_TO_DECISION = 3
DECISION_TO_PHASE = 3
DECISION_TO_WEIGHT = 4
DECISION_TO_TIMING = 4
DECISION_TO_MEAN = 3
LOAD_LATENCY = 2

# timing loop integrator, 64 steps of adj
INTEGRATOR_LIMIT = 1 << 22

# frequency word bound, B = 2 ** FREQUENCY_BOUND_BITS
FREQUENCY_BOUND_BITS = 16

# carrier offsets tracked, up to 0.5 % of the symbol rate either way
CARRIER_RANGE = 0.005

# settling allowed before a judged window opens
EXCURSION_SETTLE_US = 1500.0
FADE_SETTLE_US = 200.0
ALONE_PULL_IN_SYMBOLS = 10000
BOTH_PULL_IN_SYMBOLS = 4000

# output bits that can be wrong after one polarization stops or returns
SETTLE_BITS = 512


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return high if value > high else (-high - 1 if value < -high - 1 else value)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else (high if value > high else value)


def load_tables(path=None):
    """Constants of demod_tables_pkg, read from the generated package."""
    here = os.path.dirname(os.path.abspath(__file__))
    path = path or os.path.join(here, "..", "rtl", "demod_tables_pkg.sv")
    text = open(path).read()
    tables = {}
    for name in ("NDA_SIGN", "DD_SIGN", "EARLY_INDEX"):
        start = text.index(f"parameter int {name} = ") + len(
            f"parameter int {name} = ")
        tables[name] = int(text[start:text.index(";", start)])
    position = 0
    while True:
        position = text.find("parameter int ", position)
        if position < 0:
            break
        head = text[position:text.index("=", position)]
        position += 1
        if "[" not in head:
            continue
        name = head.split()[2]
        body = text[text.index("{", position) + 1:text.index("}", position)]
        tables[name] = [int(v) for v in body.replace("\n", " ").split(",")]
    return tables


TABLES = load_tables()


def design_states(path=None):
    """STATES of demod_pkg, so the model runs the detector that is built."""
    here = os.path.dirname(os.path.abspath(__file__))
    path = path or os.path.join(here, "..", "rtl", "demod_pkg.sv")
    with open(path) as handle:
        match = re.search(r"parameter\s+int\s+STATES\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


STATES = design_states()


def sine(index):
    quadrant = (index >> 8) & 3
    i = index & 255
    table = TABLES["SINE_TABLE"]
    if quadrant == 0:
        return table[i]
    if quadrant == 1:
        return table[255 - i]
    if quadrant == 2:
        return -table[i]
    return -table[255 - i]


def on_axis(i, q, parity):
    return q if parity else i


def off_axis(i, q, parity):
    return sat(-i, 12) if parity else q


class DcAgc:
    def __init__(self, config):
        self.shift = config["AGC_SHIFT"]
        self.acc = [0, 0]
        self.gacc = 0x100000
        self.limited = False

    def step(self, i, q):
        d = []
        for k, x in enumerate((i, q)):
            value = sat(x - (self.acc[k] >> 10), 12)
            self.acc[k] = sat(self.acc[k] + value, 22)
            d.append(value)
        gm = self.gacc >> 12
        scaled = [(v * gm) >> 4 for v in d]
        y = [sat(v, 16) for v in scaled]
        error = 12288 - (abs(y[0]) + abs(y[1]))
        limited = any(abs(v) >= 1 << 15 for v in scaled)
        if limited and self.limited:
            self.gacc >>= 3
            self.limited = False
        else:
            self.limited = limited
            self.gacc = clamp(self.gacc + (error >> self.shift), 4096, (1 << 24) - 1)
        return y


class AlignDelay:
    def __init__(self, delay):
        self.delay = delay
        self.line = []
        self.ts = 0
        self.pacc = 47 << 8
        self.first = True
        self.jumped = False

    def step(self, sample, now):
        self.line.append(sample)
        if len(self.line) <= self.delay:
            return None
        out = self.line.pop(0)
        now = (now << 4) & 0xFFFFFF
        period = (self.pacc >> 8) & 0xFFFF
        predicted = (self.ts + period) & 0xFFFFFF
        error = signed(now - predicted, 24)
        if self.first or abs(error) > 128:
            # two jumps in a row load the period from the interval between them
            interval = (now - self.ts) & 0xFFFFFF
            if self.jumped and interval < 1 << 16:
                self.pacc = interval << 8
            self.ts = now
            self.first = False
            self.jumped = True
        else:
            self.jumped = False
            self.ts = (predicted + (error >> 3)) & 0xFFFFFF
            self.pacc = (self.pacc + error) & 0xFFFFFF
        return out, self.ts, (self.pacc >> 8) & 0xFFFF


class Interpolator:
    def __init__(self):
        self.pos = 0
        self.adj = 0
        self.previous = None
        self.count = 0
        self.ontime = True
        self.swap = False

    def step(self, sample, stamp, period):
        out = []
        if self.previous is not None:
            xp, tsp = self.previous
            while self.pos < 65536:
                mu = (self.pos >> 8) & 255
                v = [xp[k] + ((mu * (sample[k] - xp[k])) >> 8) for k in (0, 1)]
                value = [sat((x + 8) >> 4, 12) for x in v]
                tout = (tsp + ((mu * period) >> 8)) & 0xFFFFFF
                out.append((value[0], value[1], self.ontime, self.count, tout))
                self.count = (self.count + 1) & 255
                if self.swap:
                    self.swap = False
                else:
                    self.ontime = not self.ontime
                self.pos = (self.pos + 65536 + self.adj) & 0x3FFFF
            self.pos -= 65536
        self.previous = (sample, stamp)
        return out


class LoopFilter:
    def __init__(self, kp, ki):
        self.kp = kp
        self.ki = ki
        self.integ = 0
        self.adj = 0

    def step(self, error):
        self.integ = clamp(self.integ + (error << self.ki), -INTEGRATOR_LIMIT,
                           INTEGRATOR_LIMIT - 1)
        self.adj = clamp((self.integ + (error << self.kp)) >> 16, -1024, 1023)
        return self.adj


class Derotator:
    # None runs release 1.4, whose word moves up to its 24-bit limits
    bound_bits = FREQUENCY_BOUND_BITS

    def __init__(self, config):
        self.kp = config["PHASE_KP"]
        self.ki = config["PHASE_KI"]
        self.theta = 0
        self.freq = 0

    def step(self, i, q):
        index = self.theta >> 14
        s = sine(index)
        c = sine((index + 256) & 1023)
        di = sat((i * c + q * s + 1024) >> 11, 12)
        dq = sat((q * c - i * s + 1024) >> 11, 12)
        self.theta = (self.theta + self.freq) & 0xFFFFFF
        return di, dq

    def correct(self, error):
        self.theta = (self.theta + (error << self.kp)) & 0xFFFFFF
        bits = 24 if self.bound_bits is None else self.bound_bits + 1
        self.freq = sat(self.freq + (error << self.ki), bits)


class GainTracker:
    def __init__(self, config):
        self.shift = config["GAIN_SHIFT"]
        self.wacc = 1 << 21

    @property
    def weight(self):
        return min(self.wacc >> 11, 4095)

    def step(self, i, q):
        w = self.weight
        return sat((i * w + 1024) >> 11, 12), sat((q * w + 1024) >> 11, 12)

    def correct(self, error):
        self.wacc = clamp(self.wacc + (error >> self.shift), 0, (1 << 24) - 1)

    def decay(self):
        self.wacc -= self.wacc >> 6

    def load(self, weight):
        self.wacc = weight << 11


class TimingDetector:
    """Squared-interpolant detector before lock, decision-directed after."""

    def __init__(self):
        self.toggle = 1
        self.von = [0, 0]
        self.vmid = [0, 0]
        self.have_ontime = False

    @staticmethod
    def square(i, q):
        return sat((i * i - q * q) >> 10, 12), sat((i * q) >> 9, 12)

    def interpolant(self, i, q, ontime):
        u = self.square(i, q)
        if ontime:
            for k in (0, 1):
                self.von[k] = sat(self.von[k] + self.toggle * u[k]
                                  - (self.von[k] >> 4), 18)
            self.have_ontime = True
            return None
        if not self.have_ontime:
            return None
        self.have_ontime = False
        for k in (0, 1):
            self.vmid[k] = sat(self.vmid[k] + self.toggle * u[k]
                               - (self.vmid[k] >> 4), 18)
        self.toggle = -self.toggle
        product = self.vmid[0] * self.von[0] + self.vmid[1] * self.von[1]
        return TABLES["NDA_SIGN"] * sat(product >> 14, 16)


class LockCounter:
    def __init__(self, lock_at, unlock_below):
        self.lock_at = lock_at
        self.unlock_below = unlock_below
        self.count = 0
        self.good = 0
        self.locked = False

    def step(self, good):
        self.count += 1
        self.good += 1 if good else 0
        if self.count == 256:
            if self.good >= self.lock_at:
                self.locked = True
            elif self.good < self.unlock_below:
                self.locked = False
            self.count = 0
            self.good = 0

    def reset(self):
        self.__init__(self.lock_at, self.unlock_below)


class Polarization:
    def __init__(self, name, config, delay):
        self.name = name
        self.config = config
        self.delay_setting = delay
        self.reset()

    def reset(self):
        config = self.config
        self.agc = DcAgc(config)
        self.delay = AlignDelay(self.delay_setting)
        self.interp = Interpolator()
        self.derot = Derotator(config)
        self.gain = GainTracker(config)
        self.timing = TimingDetector()
        self.loop = LoopFilter(config["TIMING_KP"], config["TIMING_KI"])
        self.lock = LockCounter(240, 200)
        # on-time interpolants by count[4:1], each with its full count
        self.history = [None] * 16
        self.aligned_sum = 0
        self.previous = None
        self.current = None
        self.last_accept = -10
        self.feeding = True
        self.period = 47
        self.generation = getattr(self, "generation", 0) + 1

    @property
    def signal_mean(self):
        return self.aligned_sum >> 5

    def average(self, aligned):
        self.aligned_sum += aligned - (self.aligned_sum >> 5)

    def sample(self, cycle, i, q):
        cycle = max(cycle, self.last_accept + 2)
        self.last_accept = cycle
        y = self.agc.step(i, q)
        delayed = self.delay.step(y, cycle + AGC_LATENCY)
        if delayed is None:
            return cycle, []
        value, stamp, period = delayed
        self.period = period
        return cycle, self.interp.step(value, stamp, period)

    def decision(self, d, parity, error, count, used):
        """Errors of one decision of the combined stream.

        Phase and gain errors, and the aligned on-axis value of the signal
        mean, come from a decision that carries this polarization's count
        and finds it in the history. The timing error
        of the decision before it is formed here, its neighbours being the
        decisions on either side whichever polarizations fed them.
        """
        entry = self.history[(count >> 1) & 15] if used else None
        hit = entry is not None and entry[2] == count
        phase_error = gain_error = off = aligned = None
        if used:
            on = on_axis(entry[0], entry[1], parity) if hit else 0
            self.lock.step(hit and (on >= 0) == (d > 0))
        if hit:
            xi, xq, _ = entry
            phase_error = sat(d * off_axis(xi, xq, parity), 12)
            gain_error = error * on_axis(xi, xq, parity)
            aligned = sat(d * on_axis(xi, xq, parity), 12)
            off = off_axis(xi, xq, parity)
        timing_error = None
        if self.previous is not None and self.current[2] is not None:
            d0 = self.previous[0]
            _, p1, off1 = self.current
            value = sat(off1 * (d0 - d) * 2, 16)
            timing_error = TABLES["DD_SIGN"] * (value if p1 == 0 else -value)
        self.previous = self.current
        self.current = (d, parity, off)
        return phase_error, gain_error, timing_error, aligned


class Trellis:
    def __init__(self, states):
        self.states = states
        self.memory = states.bit_length() - 1
        key = str(states)
        self.ref0 = TABLES["REF0_" + key]
        self.ref1 = TABLES["REF1_" + key]
        self.energy = TABLES["ENERGY_" + key]
        self.metric = [0] * states
        self.survivor = [0] * states
        self.parity = 0
        self.ontime = None
        self.symbols = 0
        self.lock = LockCounter(224, 192)

    def interpolant(self, i, q, ontime, tag):
        if ontime:
            self.ontime = (i, q, tag)
            return None
        if self.ontime is None:
            return None
        ci, cq, tag = self.ontime
        self.ontime = None
        p = self.parity
        y0 = on_axis(ci, cq, p)
        y1 = on_axis(i, q, p)
        branch = [(self.ref0[b] * y0 + self.ref1[b] * y1 - self.energy[b]) >> 9
                  for b in range(2 * self.states)]
        metric = [0] * self.states
        survivor = [0] * self.states
        winner = [0] * self.states
        for state in range(self.states):
            b0 = state << 1
            b1 = b0 | 1
            m0 = (self.metric[b0 & (self.states - 1)] + branch[b0]) & 0x3FFFF
            m1 = (self.metric[b1 & (self.states - 1)] + branch[b1]) & 0x3FFFF
            if signed(m1 - m0, 18) > 0:
                metric[state] = m1
                winner[state] = b1
            else:
                metric[state] = m0
                winner[state] = b0
            bit = (state >> (self.memory - 1)) & 1
            old = self.survivor[winner[state] & (self.states - 1)]
            survivor[state] = ((old << 1) | bit) & ((1 << TRACEBACK) - 1)
        best = 0
        for state in range(1, self.states):
            if signed(metric[state] - metric[best], 18) > 0:
                best = state
        self.metric = metric
        self.survivor = survivor
        d = 1 if (best >> TABLES["EARLY_INDEX"]) & 1 else -1
        error = sat(self.ref0[winner[best]] - y0, 12)
        self.lock.step(abs(error) < 256)
        self.parity ^= 1
        self.symbols += 1
        data = None
        if self.symbols > TRACEBACK:
            data = (survivor[best] >> (TRACEBACK - 1)) & 1
        return d, p, error, tag, data


class Combiner:
    QUIET_LIMIT = (1 << 14) - 1
    DEPTH = 8
    BACKLOG = 6
    BLOCK_SHIFT = 5
    HOLD_EVENTS = 16
    TRUST_BLOCKS = 16
    WEIGHT_LIMIT = 4095

    # rules after release 1.7, which --without leaves out
    rules = {"collapse", "split", "transfer"}

    def __init__(self, automatic=True):
        self.fifo = {"l": [], "r": []}
        self.quiet = {"l": self.QUIET_LIMIT, "r": self.QUIET_LIMIT}
        self.master = "l"
        self.period = {"l": 47, "r": 47}
        self.automatic = automatic
        self.seen = {"l": False, "r": False}
        self.popped = False
        self.summed = 0
        self.excluded = 0
        self.splits = 0
        self.transfers = 0

        # collapse flags, registered from the signal means
        self.collapsing = {"l": False, "r": False}

        # entry to and exit from the sum, against the cycle before
        self.summing_before = False
        self.dropped_before = False
        self.excluded_before = False
        self.master_before = "l"

        # flag judgement, whose residual is kept until reset
        self.residual = 0
        self.learned = False
        self.swapped = False
        self.joined = False
        self.hold = 0
        self.locked = {"l": False, "r": False}
        self.restart_block()

    def deliver(self, side, entry):
        # an interpolant that finds its fifo full is lost
        if len(self.fifo[side]) < self.DEPTH:
            self.fifo[side].append(entry)
        self.quiet[side] = -1

    def alone(self, side):
        h = self.fifo[side].pop(0)
        if side == "l":
            return (h[0], h[1], h[2], (True, h[3], False, 0))
        return (h[0], h[1], h[2], (False, 0, True, h[3]))

    def remove(self, side, master):
        if self.automatic and side == master:
            return self.alone(side)
        self.fifo[side].pop(0)
        return None

    def restart_block(self):
        self.offset_sum = 0
        self.deviation_sum = 0
        self.events = 0
        self.previous_mean = None
        self.trust = 0

    def verdict(self, mean, deviation, period, locked, faded):
        """Action on one block: relearn, swap, join or None."""
        far = deviation > (period >> 1) + (period >> 3)
        if self.learned:
            near = deviation <= period >> 2
        else:
            near = deviation <= (period >> 1) + (period >> 4)
        fits = abs(mean) <= (period >> 1) + (period >> 4)
        steady = self.previous_mean is not None \
            and abs(mean - self.previous_mean) <= period >> 3
        self.previous_mean = mean
        if far and locked and fits and (not self.learned or self.swapped):
            self.relearn(mean)
            return "relearn"
        if far and (locked or (not self.learned and not fits)
                    or (self.learned and steady and not self.swapped
                        and not faded)):
            self.joined = False
            self.swapped = True
            return "swap"
        if near and steady and locked:
            self.joined = True
            if self.learned:
                self.residual += (mean - self.residual) >> 2
            else:
                self.residual = mean

            # the 16th such block in a row, and every one after it
            if self.trust < self.TRUST_BLOCKS - 1:
                self.trust += 1
            else:
                self.learned = True
                self.swapped = False
            return "join"
        if steady and locked and fits and not near:
            self.relearn(mean)
            return "relearn"
        self.trust = 0
        return None

    def relearn(self, mean):
        self.joined = False
        self.trust = 0
        self.residual = mean
        self.learned = False

    def judge(self, offset, period, locked, faded):
        """One partner offset, and True when its block sends a swap."""
        self.offset_sum += offset
        self.deviation_sum += abs(offset - self.residual)
        self.events += 1
        if self.events < 1 << self.BLOCK_SHIFT:
            return False
        mean = self.offset_sum >> self.BLOCK_SHIFT
        deviation = self.deviation_sum >> self.BLOCK_SHIFT
        self.offset_sum = self.deviation_sum = self.events = 0
        if self.verdict(mean, deviation, period, locked, faded) != "swap":
            return False

        # interpolants in flight still carry the old flags
        self.hold = self.HOLD_EVENTS
        self.restart_block()
        return True

    def wanted(self, master):
        other = "r" if master == "l" else "l"
        return (self.joined and self.locked[other]) or not self.locked[master]

    def dropping(self, master):
        """True when the other polarization collapses beside a locked master
        that does not."""
        other = "r" if master == "l" else "l"
        return self.locked[master] and self.collapsing[other] \
            and not self.collapsing[master]

    def summing(self, master):
        return self.wanted(master) and not self.dropping(master)

    def excluding(self, master):
        other = "r" if master == "l" else "l"
        return self.locked[master] and self.collapsing[master] \
            and not self.collapsing[other] \
            and self.joined and self.locked[other]

    def fading(self, side):
        """True for a polarization whose weight decays."""
        if side == self.master:
            return self.excluding(side)
        return self.joined and not self.summing(self.master)

    def loads(self, weight):
        """Weights that the gain trackers load, by side, or None.

        A polarization that enters the sum beside a locked master with less
        than a quarter of its weight gets half the master's at once, and so
        does the master, because the gain loop would move weight to it only
        as fast as its noise allows. One that leaves the sum by its collapse
        passes half its weight to the one that stays.
        """
        master, other = self.master, "r" if self.master == "l" else "l"
        summing = self.summing(master)
        dropped = self.wanted(master) and self.dropping(master)
        excluded = self.excluding(master)
        kept = self.master_before == master
        split = summing and not self.summing_before and kept \
            and self.locked[master] and 4 * weight[other] < weight[master]
        to_master = dropped and not self.dropped_before and kept
        to_other = excluded and not self.excluded_before and kept
        self.summing_before = summing
        self.dropped_before = dropped
        self.excluded_before = excluded
        self.master_before = master

        if split and "split" in self.rules:
            self.splits += 1
            return {master: weight[master] >> 1, other: weight[master] >> 1}
        if "transfer" not in self.rules:
            return None
        loads = {}
        if to_master:
            loads[master] = min(weight[master] + (weight[other] >> 1),
                                self.WEIGHT_LIMIT)
        if to_other:
            loads[other] = min(weight[other] + (weight[master] >> 1),
                               self.WEIGHT_LIMIT)
        self.transfers += len(loads)
        return loads or None

    def pair(self, hl, hr, master):
        tag = (True, hl[3], True, hr[3])
        if self.excluding(master):
            self.excluded += 1
            h = hr if master == "l" else hl
            return (h[0], h[1], hl[2], tag)
        if self.summing(master):
            self.summed += 1
            return (sat(hl[0] + hr[0], 12), sat(hl[1] + hr[1], 12), hl[2], tag)
        h = hl if master == "l" else hr
        return (h[0], h[1], h[2], tag)

    def decide(self, master, period):
        """Two heads: the combined sample and the partner offset, if any."""
        fl, fr = self.fifo["l"], self.fifo["r"]
        hl, hr = fl[0], fr[0]
        difference = signed(hl[4] - hr[4], 24)
        if hl[2] == hr[2] and -period < difference < period:
            fl.pop(0)
            fr.pop(0)
            return self.pair(hl, hr, master), difference
        if -(period >> 1) < difference < period >> 1:
            self.fifo["r" if master == "l" else "l"].pop(0)
            return None, difference + (period if difference < 0 else -period)
        return self.remove("l" if difference < 0 else "r", master), None

    def step(self, use_l, use_r, locked, weight, mean):
        out = None
        swap = None
        self.locked = dict(locked)
        fl, fr = self.fifo["l"], self.fifo["r"]
        period = max(self.period["l"], self.period["r"])
        for side in ("l", "r"):
            self.quiet[side] = min(self.quiet[side] + 1, self.QUIET_LIMIT)
        other = {"l": "r", "r": "l"}

        # hand-over
        m, o = self.master, other[self.master]
        stopped = {side: self.quiet[side] > (period >> 3) + (period >> 4)
                   for side in ("l", "r")}
        weak = locked[o] and (not locked[m] or 4 * weight[m] < weight[o]
                              or (2 * weight[m] < weight[o] and self.joined))
        if not stopped[o] and (stopped[m] or weak):
            self.master = o
        master, o = self.master, other[self.master]

        if not use_l:
            fl.clear()
        if not use_r:
            fr.clear()
        paired = use_l and use_r

        # the join ends whenever the pair is broken
        if not paired or stopped[o]:
            self.joined = False
            self.swapped = False
            self.restart_block()
            if not paired:
                self.hold = 0
        elif self.hold:
            self.restart_block()

        # a comparison of two heads is acted on one cycle later
        fresh = not self.popped and self.seen["l"] == bool(fl) \
            and self.seen["r"] == bool(fr)
        self.seen = {"l": bool(fl), "r": bool(fr)}
        sizes = (len(fl), len(fr))

        if paired:
            if len(self.fifo[master]) >= self.BACKLOG:
                if self.fifo[o]:
                    self.fifo[o].pop(0)
                out = self.remove(master, master)
            elif fl and fr:
                offset = None
                if fresh:
                    out, offset = self.decide(master, period)
                if offset is not None and self.hold:
                    self.hold -= 1
                elif offset is not None and not stopped[o] and self.judge(
                        offset, period, locked[o],
                        4 * weight[o] < weight[master]):
                    swap = o
            elif fl or fr:
                side = "l" if fl else "r"
                if self.quiet[other[side]] > period >> 2:
                    out = self.remove(side, master)
        elif use_l and fl:
            out = self.alone("l")
        elif use_r and fr:
            out = self.alone("r")
        self.popped = (len(fl), len(fr)) != sizes
        loads = self.loads(weight)

        if "collapse" in self.rules:
            self.collapsing = {"l": 2 * mean["l"] < mean["r"],
                               "r": 2 * mean["r"] < mean["l"]}
        return out, swap, loads


class Receiver:
    def __init__(self, config=None, states=STATES, delays=(0, 0)):
        self.config = dict(LOOP_CONFIG)
        self.config.update(config or {})
        self.pol = {"l": Polarization("l", self.config, delays[0]),
                    "r": Polarization("r", self.config, delays[1])}
        self.combiner = Combiner()
        self.trellis = Trellis(states)
        self.events = {}
        self.bits = []
        self.decisions = 0
        self.trace = []
        self.paired = 0
        self.loads = {}

    def schedule(self, cycle, item):
        self.events.setdefault(cycle, []).append(item)

    def run(self, arrivals, cycles, actions=None, trace_every=64):
        """arrivals: per side, arrays of core cycles and pad samples."""
        actions = dict(actions or {})
        pointer = {"l": 0, "r": 0}
        for side, (when, _, _) in arrivals.items():
            for index in range(len(when)):
                self.schedule(int(when[index]), ("sample", side, index))
        for cycle in range(cycles):
            if cycle in actions:
                actions.pop(cycle)(self)
            for item in self.events.pop(cycle, ()):
                self.handle(cycle, item, arrivals, pointer)

            # a load wins over a gain update in its cycle
            for side, value in self.loads.pop(cycle, {}).items():
                self.pol[side].gain.load(value)

            use_l = self.pol["l"].feeding
            use_r = self.pol["r"].feeding
            locked = {side: p.lock.locked for side, p in self.pol.items()}
            weight = {side: p.gain.weight for side, p in self.pol.items()}
            mean = {side: p.signal_mean for side, p in self.pol.items()}
            out, swap, loads = self.combiner.step(use_l, use_r, locked,
                                                  weight, mean)
            if swap:
                self.pol[swap].interp.swap = True
            if loads:
                self.loads[cycle + LOAD_LATENCY] = loads
            if out is not None:
                self.paired += out[3][0] and out[3][2]
                self.schedule(cycle + 2, ("trellis",) + out)
            if trace_every and cycle % trace_every == 0:
                self.trace.append(self.snapshot(cycle))

    def snapshot(self, cycle):
        row = [cycle, self.trellis.lock.locked]
        for side in ("l", "r"):
            p = self.pol[side]
            row += [p.lock.locked, p.gain.weight, p.derot.freq, p.loop.adj]
        return row + [self.paired, self.combiner.summed, self.combiner.joined,
                      self.pol["l"].signal_mean, self.pol["r"].signal_mean,
                      self.combiner.excluded, self.combiner.master]

    def handle(self, cycle, item, arrivals, pointer):
        kind = item[0]
        if kind == "sample":
            side, index = item[1], item[2]
            p = self.pol[side]
            if not p.feeding:
                return
            _, i_values, q_values = arrivals[side]
            accepted, interpolants = p.sample(cycle, int(i_values[index]),
                                              int(q_values[index]))
            for n, value in enumerate(interpolants):
                self.schedule(accepted + AGC_LATENCY + DELAY_LATENCY
                              + INTERP_LATENCY + 2 * n,
                              ("derotate", side, value, p.generation))
        elif kind == "derotate":
            side, (i, q, ontime, count, stamp), generation = item[1:]
            p = self.pol[side]
            if generation != p.generation:
                return
            error = p.timing.interpolant(i, q, ontime)
            if error is not None and not p.lock.locked:
                p.interp.adj = p.loop.step(error)
            di, dq = p.derot.step(i, q)
            if ontime:
                p.history[(count >> 1) & 15] = (di, dq, count)
            self.schedule(cycle + DEROT_LATENCY,
                          ("weight", side, di, dq, ontime, count, stamp,
                           generation))
        elif kind == "weight":
            side, di, dq, ontime, count, stamp, generation = item[1:]
            p = self.pol[side]
            if generation != p.generation:
                return
            zi, zq = p.gain.step(di, dq)
            self.combiner.period[side] = p.period
            self.schedule(cycle + GAIN_LATENCY,
                          ("push", side, (zi, zq, ontime, count, stamp),
                           generation))
        elif kind == "push":
            side, entry, generation = item[1:]
            if generation == self.pol[side].generation:
                self.combiner.deliver(side, entry)
        elif kind == "trellis":
            i, q, ontime, tag = item[1:]
            result = self.trellis.interpolant(i, q, ontime, tag)
            if result is not None:
                self.schedule(cycle + TRELLIS_MID_TO_DECISION,
                              ("decision",) + result)
        elif kind == "decision":
            d, parity, error, tag, data = item[1:]
            self.decisions += 1
            if data is not None:
                self.bits.append(data)
            for side, used, count in (("l", tag[0], tag[1]),
                                      ("r", tag[2], tag[3])):
                p = self.pol[side]
                if not p.feeding:
                    continue
                ep, eg, et, aligned = p.decision(d, parity, error, count,
                                                 used)
                if aligned is not None:
                    self.schedule(cycle + DECISION_TO_MEAN,
                                  ("mean", side, aligned, p.generation))
                if ep is not None:
                    self.schedule(cycle + DECISION_TO_PHASE,
                                  ("phase", side, ep, p.generation))
                    self.schedule(cycle + DECISION_TO_WEIGHT,
                                  ("gain", side, eg, p.generation))
                if et is not None:
                    self.schedule(cycle + DECISION_TO_TIMING,
                                  ("timing", side, et, p.generation))
        elif kind == "mean":
            side, aligned, generation = item[1:]
            if generation == self.pol[side].generation:
                self.pol[side].average(aligned)
        elif kind in ("phase", "gain", "timing"):
            side, error, generation = item[1:]
            p = self.pol[side]
            if generation != p.generation:
                return
            if kind == "phase":
                p.derot.correct(error)
            elif kind == "gain" and self.combiner.fading(side):
                p.gain.decay()
            elif kind == "gain":
                p.gain.correct(error)
            elif p.lock.locked:
                p.interp.adj = p.loop.step(error)


class Scenario:
    """Both polarizations of one SOQPSK-TG transmission."""

    def __init__(self, bits=12000, symbol_rate=20e6, seed=1, ebn0_db=12.0,
                 feed_difference=37.3, sample_ppm=(10.0, -10.0),
                 symbol_ppm=0.0, carrier_hz=50e3, phases=(0.4, 2.3),
                 amplitudes=(240.0, 120.0), fades=()):
        rng = np.random.default_rng(seed)
        self.data = rng.integers(0, 2, bits)
        self.symbol_rate = symbol_rate * (1 + symbol_ppm * 1e-6)
        self.arrivals = {}
        duration = (bits - 40) / self.symbol_rate
        for k, side in enumerate(("l", "r")):
            sample_rate = 2 * symbol_rate * (1 + sample_ppm[k] * 1e-6)
            count = int(duration * sample_rate)
            start = 1.3e-9 * (k + 1)
            when = start + np.arange(count) / sample_rate
            lag = 3.0 + (feed_difference / 2 if side == "r" else 0.0)
            t = when * self.symbol_rate - lag
            x = soqpsk.baseband(self.data, t)
            x = x * np.exp(1j * (phases[k] + 2 * np.pi * carrier_hz * when))
            x = amplitudes[k] * x

            # a fade removes the signal and leaves the noise at its level
            for fade_side, start_us, stop_us in fades:
                if fade_side == side:
                    faded = (when >= start_us * 1e-6) & (when < stop_us * 1e-6)
                    x[faded] = 0.0

            if ebn0_db is not None:
                variance = amplitudes[k] ** 2 * (sample_rate / self.symbol_rate) \
                    / 10 ** (ebn0_db / 10)
                x = x + np.sqrt(variance / 2) * (rng.standard_normal(count)
                                                 + 1j * rng.standard_normal(count))
            i = np.clip(np.rint(x.real), -512, 511).astype(int)
            q = np.clip(np.rint(x.imag), -512, 511).astype(int)
            cycles = np.floor(when * CORE_HZ).astype(int) + CAPTURE_LATENCY
            self.arrivals[side] = (cycles, i, q)
        self.cycles = int(duration * CORE_HZ) + 200


def count_errors(sent, received, skip, excluded=()):
    """Bit errors after the best delay and the best of four ambiguities.

    The bits of each (first, last) span in excluded are not judged, but one
    delay holds across them, so a symbol lost or gained inside a span fails.
    """
    sent = np.asarray(sent)
    received = np.asarray(received)
    best = None
    tail = received[skip:]
    judged = np.ones(len(tail), dtype=bool)
    for first, last in excluded:
        judged[max(first - skip, 0):max(last - skip, 0)] = False
    for delay in range(-64, 256):
        start = skip + delay
        if start < 0 or start + len(tail) > len(sent):
            continue
        reference = sent[start:start + len(tail)]
        alternate = (np.arange(len(tail)) + start) & 1
        for flip in (0, 1):
            for alt in (0, 1):
                expected = reference ^ flip ^ (alternate * alt)
                errors = int(np.sum((expected != tail) & judged))
                if best is None or errors < best[0]:
                    best = (errors, int(np.sum(judged)), delay, flip, alt)
    return best


def lock_cycle(trace, columns):
    for row in trace:
        if all(row[c] for c in columns):
            return row[0]
    return None


def run_case(name, scenario, delays=(37, 0), config=None, states=STATES,
             actions=None, lock_columns=(1, 2, 6), quiet=False, settles=None):
    """settles: output bit counts, filled during the run, each starting
    SETTLE_BITS bits that are not judged."""
    started = time.time()
    receiver = Receiver(config, states, delays)
    receiver.run(scenario.arrivals, scenario.cycles, actions)
    locked = lock_cycle(receiver.trace, lock_columns)
    result = dict(name=name, lock_us=None, errors=None, bits=0,
                  seconds=time.time() - started, receiver=receiver)
    if locked is not None:
        result["lock_us"] = locked / CORE_HZ * 1e6
        skip = int(receiver.decisions * 0) + max(
            0, int(locked / CORE_HZ * scenario.symbol_rate) + 300)
        excluded = [(first, first + SETTLE_BITS) for first in settles or ()]
        found = count_errors(scenario.data, receiver.bits, skip, excluded)
        if found is not None:
            result["errors"], result["bits"] = found[0], found[1]
    if not quiet:
        print(f"{name}: lock {result['lock_us'] and round(result['lock_us'], 1)}"
              f" us, {result['errors']} errors in {result['bits']} bits, "
              f"weights {receiver.pol['l'].gain.weight} "
              f"{receiver.pol['r'].gain.weight}, "
              f"{result['seconds']:.1f} s")
    return result


def restart_actions(side, at_us, hold_us):
    def stop(rx):
        rx.pol[side].reset()
        rx.pol[side].feeding = False

    def start(rx):
        rx.pol[side].reset()
        rx.pol[side].feeding = True

    return {int(at_us * 1e-6 * CORE_HZ): stop,
            int((at_us + hold_us) * 1e-6 * CORE_HZ): start}


def marked(actions, marks):
    """The actions, each adding the output bit count to marks as it runs."""
    def wrap(action):
        def run(rx):
            marks.append(len(rx.bits))
            action(rx)
        return run

    return {cycle: wrap(action) for cycle, action in actions.items()}


def cycle_at(us):
    return int(us * 1e-6 * CORE_HZ)


def bits_until(us, symbol_rate=20e6):
    """Scenario length that runs 30 us past a time in us."""
    return int((us + 30.0) * symbol_rate * 1e-6) + 40


def window_case(name, scenario, actions, opens_us, window_symbols=2000,
                config=None, lock_columns=(1, 2, 6)):
    """Output bits and lock flags over window_symbols sent from opens_us.

    Every symbol sent in the window must come out as one bit, without error,
    with every flag in lock_columns high throughout.
    """
    marks = {}

    def mark(key):
        def record(rx):
            marks[key] = len(rx.bits)
        return record

    closes_us = opens_us + window_symbols / scenario.symbol_rate * 1e6
    actions = dict(actions)
    actions[cycle_at(opens_us)] = mark("opens")
    actions[cycle_at(closes_us)] = mark("closes")
    result = run_case(name, scenario, config=config, actions=actions,
                      lock_columns=lock_columns, quiet=True)
    receiver = result["receiver"]
    rows = [row for row in receiver.trace
            if cycle_at(opens_us) <= row[0] <= cycle_at(closes_us)]
    count = marks["closes"] - marks["opens"]
    found = count_errors(scenario.data, receiver.bits[:marks["closes"]],
                         marks["opens"])
    errors = None if found is None else found[0]
    locked = bool(rows) and all(all(row[c] for c in lock_columns)
                                for row in rows)
    ok = abs(count - window_symbols) <= 8 and errors == 0 and locked
    return dict(name=name, count=count, errors=errors, locked=locked, ok=ok,
                rows=rows, receiver=receiver, opens_us=opens_us,
                window_symbols=window_symbols)


def window_line(result):
    return (f"{result['name']}: {result['count']} bits for "
            f"{result['window_symbols']} symbols sent from "
            f"{result['opens_us']:.0f} us, {result['errors']} errors, lock "
            f"flags {'high' if result['locked'] else 'low'} in the window")


def timing_gain_return(config=None, window_symbols=2000):
    """TIMING_KI at 15 from 100 us to 200 us, judged 2,000 symbols later."""
    def timing_ki(value):
        def write(rx):
            rx.config["TIMING_KI"] = value
            for p in rx.pol.values():
                p.loop.ki = value
        return write

    opens = 200.0 + window_symbols / 20.0
    closes = opens + window_symbols / 20.0
    actions = {cycle_at(100.0): timing_ki(15), cycle_at(200.0): timing_ki(4)}
    scenario = Scenario(bits=bits_until(closes), sample_ppm=(0.0, 0.0))
    result = window_case("TIMING_KI 15 and back", scenario, actions, opens,
                         window_symbols, config)
    receiver = result["receiver"]
    rows = result["rows"]
    print(f"{window_line(result)}, adj {rows[0][5]} {rows[0][9]} at its "
          f"start, integrators {receiver.pol['l'].loop.integ} "
          f"{receiver.pol['r'].loop.integ}")
    return result["ok"]


def set_phase_ki(rx, value):
    rx.config["PHASE_KI"] = value
    for p in rx.pol.values():
        p.derot.ki = value


def phase_ki_actions(at_us, hold_us, raised=15):
    """PHASE_KI raised for hold_us, then set back to the value before."""
    saved = {}

    def write(rx):
        saved["value"] = rx.config["PHASE_KI"]
        set_phase_ki(rx, raised)

    def restore(rx):
        set_phase_ki(rx, saved["value"])

    return {cycle_at(at_us): write, cycle_at(at_us + hold_us): restore}


def fade_scenario(sides, at_us, length_us, until_us, seed=1, **settings):
    fades = tuple((side, at_us, at_us + length_us) for side in sides)
    return Scenario(bits=bits_until(until_us), seed=seed, fades=fades,
                    **settings)


def pull_in_actions(starts):
    """Frequency words preset at cycle 0, and None for a side not fed."""
    def preset(rx):
        for side, start in starts.items():
            if start is None:
                rx.pol[side].feeding = False
            else:
                rx.pol[side].derot.freq = start

    return {0: preset}


def passed(result, lock_us=100.0, bits=10000):
    return result["lock_us"] is not None and result["lock_us"] <= lock_us \
        and result["errors"] == 0 and result["bits"] >= bits


LISTED_MISSES = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                             "listed_misses.txt")


def listed_misses():
    misses = {}
    with open(LISTED_MISSES) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                name, reason = line.split("\t", 1)
                misses[name] = reason
    return misses


def judge(name, ok, misses):
    # a listed miss that starts to pass fails too, so its row gets removed
    if name in misses:
        if ok:
            print(f"{name}: passes but is listed as a miss")
            return 1
        print(f"{name}: listed miss ({misses[name]})")
        return 0
    return 0 if ok else 1


def phase_ki_return(config=None, name="PHASE_KI 15 and back", seed=1,
                    ebn0_db=12.0):
    """PHASE_KI at 15 from 100 us to 200 us, then back."""
    opens = 200.0 + EXCURSION_SETTLE_US
    scenario = Scenario(bits=bits_until(opens + 100.0), seed=seed,
                        ebn0_db=ebn0_db)
    result = window_case(name, scenario, phase_ki_actions(100.0, 100.0),
                         opens, config=config)
    return report_window(result)


def fade_return(name, sides, length_us, seed=1, ebn0_db=12.0, config=None):
    """Signal of sides faded to noise from 100 us for length_us."""
    opens = 100.0 + length_us + FADE_SETTLE_US
    scenario = fade_scenario(sides, 100.0, length_us, opens + 100.0,
                             seed=seed, ebn0_db=ebn0_db)
    result = window_case(name, scenario, {}, opens, config=config)
    return report_window(result)


def other_fade_return(config=None, length_us=1000.0):
    """RHCP, joined to the LHCP master, faded to noise from 100 us.

    Besides the window, from the fall of the RHCP lock flag to the return
    LHCP must hold its lock and no pair may be summed, and the RHCP weight
    must decay to 1/64 of its value at the fall or less.
    """
    name = "RHCP faded and back"
    returns = 100.0 + length_us
    opens = returns + FADE_SETTLE_US
    scenario = fade_scenario("r", 100.0, length_us, opens + 100.0)
    result = window_case(name, scenario, {}, opens, config=config)
    rows = [row for row in result["receiver"].trace
            if cycle_at(100.0) <= row[0] < cycle_at(returns)]
    fallen = [row for row in rows if not row[6]]
    ok = bool(fallen)
    if ok:
        first, last = fallen[0], rows[-1]
        summed = last[11] - first[11]
        ok = summed == 0 and all(row[2] for row in fallen) \
            and last[7] <= first[7] >> 6
        print(f"{window_line(result)}, RHCP weight {first[7]} at the fall of "
              f"its lock flag and {last[7]} at the return, {summed} pairs "
              f"summed between them")
    else:
        print(f"{window_line(result)}, RHCP lock flag never fell")
    return result["ok"] and ok


def fade_after_return(config=None, gap_us=500.0, window_symbols=4000):
    """RHCP faded from 100 us for 1 ms, then LHCP faded gap_us after.

    The window opens 20 us before the LHCP fade, so it holds the fall of
    the LHCP weight, and only the detector and RHCP flags are judged.
    Exactly one split must come, at the return of RHCP. After the LHCP fade
    the LHCP master must be excluded before its lock flag falls, RHCP must
    load one transfer, and no pair may be summed from the exclusion on.
    """
    name = "LHCP faded after RHCP's return"
    returns = 1100.0
    fades_at = returns + gap_us
    opens = fades_at - 20.0
    closes = opens + window_symbols / 20.0
    scenario = Scenario(bits=bits_until(closes), ebn0_db=15.0,
                        fades=(("r", 100.0, returns),
                               ("l", fades_at, closes + 100.0)))
    marks = {}

    def mark(rx):
        marks["transfers"] = rx.combiner.transfers

    result = window_case(name, scenario, {cycle_at(fades_at): mark}, opens,
                         window_symbols, config, lock_columns=(1, 6))
    receiver = result["receiver"]
    rows = [row for row in receiver.trace if row[0] >= cycle_at(fades_at)]
    first = rows[0]
    excluded = [row for row in rows if row[15] > first[15]]
    transfers = receiver.combiner.transfers - marks["transfers"]
    splits = receiver.combiner.splits
    line = (f"{window_line(result)}, weights {first[3]} {first[7]} at the "
            f"LHCP fade, {splits} splits, {transfers} transfers after it")
    if not excluded:
        print(f"{line}, LHCP never excluded")
        return False
    at = excluded[0]
    summed = rows[-1][11] - at[11]
    print(f"{line}, LHCP excluded "
          f"{(at[0] - first[0]) / CORE_HZ * 1e6:.1f} us after it with its "
          f"lock flag {'high' if at[2] else 'low'}, {summed} pairs summed "
          f"from then on")
    return result["ok"] and splits == 1 and transfers == 1 and at[2] \
        and summed == 0


def pull_in_case(name, starts, carrier_hz, symbols, seed=2, ebn0_db=12.0,
                 config=None):
    """Words preset at start, None for a side not fed.

    Besides the window, the mean word of each side fed must lie within one
    step of the carrier, because the proportional path alone can hold a
    carrier that the word cannot reach, at a static phase offset.
    """
    opens = symbols / 20.0
    scenario = Scenario(bits=bits_until(opens + 100.0), seed=seed,
                        ebn0_db=ebn0_db, carrier_hz=carrier_hz)
    columns = [1]
    for side, start in starts.items():
        if start is None:
            scenario.arrivals.pop(side)
        else:
            columns.append(2 if side == "l" else 6)
    result = window_case(name, scenario, pull_in_actions(starts), opens,
                         config=config, lock_columns=tuple(columns))
    carrier_word = carrier_hz / 20e6 * (1 << 23)
    means = []
    for side, start in starts.items():
        if start is not None and result["rows"]:
            column = 4 if side == "l" else 8
            means.append(round(sum(row[column] for row in result["rows"])
                               / len(result["rows"])))
    on_carrier = len(means) == len(columns) - 1 and all(
        abs(mean - carrier_word) <= 2047 << 2 for mean in means)
    print(f"{window_line(result)}, mean words "
          f"{' '.join(str(mean) for mean in means)} for a carrier at "
          f"{carrier_word:.0f}")
    return result["ok"] and on_carrier


def report_window(result):
    row = result["rows"][0] if result["rows"] else None
    words = "" if row is None else f", words {row[4]} {row[8]} at its start"
    print(window_line(result) + words)
    return result["ok"]


def agc_return(config=None, samples=2000):
    """AGC from the top of its gain to a 300 LSB envelope in one step.

    At most two samples may leave the AGC limited, and the envelope must be
    within 10% of its target over the last quarter.
    """
    agc = DcAgc(dict(LOOP_CONFIG, **(config or {})))
    agc.gacc = (1 << 24) - 1
    rng = np.random.default_rng(1)
    limited = 0
    envelopes = []
    for n in range(samples):
        angle = 2 * np.pi * n / 7.3 + 0.2 * rng.standard_normal()
        y = agc.step(int(round(300 * np.cos(angle))),
                     int(round(300 * np.sin(angle))))
        limited += max(y[0], -y[0] - 1, y[1], -y[1] - 1) >= 32767
        envelopes.append(abs(y[0]) + abs(y[1]))
    tail = float(np.mean(envelopes[-samples // 4:]))
    print(f"AGC from its top: {limited} limited outputs, mean envelope "
          f"{tail:.0f} over the last {samples // 4} samples for 12288")
    return limited <= 2 and abs(tail - 12288) <= 1229


def bound_cases(config, misses):
    """Pull-in from either bound to either edge of the range."""
    failures = 0
    bound = 1 << FREQUENCY_BOUND_BITS
    high = bound - 1
    low = -bound
    edge_hz = CARRIER_RANGE * 20e6

    # one polarization at 15 dB, above the error floor of the detector alone
    for side, other in (("l", "r"), ("r", "l")):
        for start in (high, low):
            for carrier in (edge_hz, -edge_hz):
                name = (f"{side.upper()}HCP alone from {start} to "
                        f"{carrier / 1e3:+.0f} kHz")
                ok = pull_in_case(name, {side: start, other: None}, carrier,
                                  ALONE_PULL_IN_SYMBOLS, ebn0_db=15.0,
                                  config=config)
                failures += judge(name, ok, misses)

    for starts, carrier in (((low, high), edge_hz), ((high, low), -edge_hz)):
        name = (f"both from {starts[0]} and {starts[1]} to "
                f"{carrier / 1e3:+.0f} kHz")
        ok = pull_in_case(name, dict(zip("lr", starts)), carrier,
                          BOTH_PULL_IN_SYMBOLS, seed=1, config=config)
        failures += judge(name, ok, misses)
    return failures


def check(config=None):
    misses = listed_misses()
    failures = 0

    both = run_case("both polarizations", Scenario(bits=12000),
                    config=config)
    failures += judge("both polarizations", passed(both), misses)

    offset = run_case("both, symbol rate +500 ppm",
                      Scenario(bits=12000, seed=3, symbol_ppm=500.0),
                      config=config)
    failures += judge("both, symbol rate +500 ppm", passed(offset), misses)

    single = Scenario(bits=12000, seed=2)
    single.arrivals.pop("r")
    alone = run_case("LHCP alone", single, config=config, actions={
        0: lambda rx: setattr(rx.pol["r"], "feeding", False)},
        lock_columns=(1, 2))
    failures += judge("LHCP alone", passed(alone), misses)

    # RHCP held in reset from 200 us to 205 us, its bits judged from two
    # blocks after the stop and after the return
    settles = []
    restart = run_case("RHCP restart at 200 us", Scenario(bits=14000),
                       config=config, settles=settles,
                       actions=marked(restart_actions("r", 200.0, 5.0),
                                      settles))
    receiver = restart["receiver"]
    release = int(205e-6 * CORE_HZ)
    rejoined = [row[0] for row in receiver.trace
                if row[0] > release and row[1] and row[6]]
    rejoin_us = (rejoined[0] - release) / CORE_HZ * 1e6 if rejoined else None
    joined = [row[0] for row in receiver.trace if row[0] > release and row[12]]
    join_us = (joined[0] - release) / CORE_HZ * 1e6 if joined else None
    before = [row for row in receiver.trace if row[0] <= 400e-6 * CORE_HZ][-1]
    paired_after = receiver.paired - before[10]
    summed_after = receiver.combiner.summed - before[11]
    print(f"RHCP restart: rejoined {rejoin_us and round(rejoin_us, 1)} us "
          f"after release, joined {join_us and round(join_us, 1)} us after "
          f"release, weight {receiver.pol['r'].gain.weight}, "
          f"{paired_after} paired and {summed_after} summed interpolants "
          f"after 400 us, {SETTLE_BITS} bits not judged from bits "
          f"{' and '.join(str(first) for first in settles)}")

    # a pair counts as combined only while RHCP is summed into it
    restart_ok = passed(restart) and len(settles) == 2 \
        and rejoin_us is not None \
        and rejoin_us <= 100.0 and paired_after > 0 and summed_after > 0 \
        and receiver.pol["r"].gain.weight >= 512
    failures += judge("RHCP restart at 200 us", restart_ok, misses)

    failures += judge("TIMING_KI 15 and back", timing_gain_return(config),
                      misses)

    failures += judge("PHASE_KI 15 and back", phase_ki_return(config), misses)
    name = "PHASE_KI 15 and back at 28 dB"
    failures += judge(name, phase_ki_return(config, name, seed=2, ebn0_db=28.0),
                      misses)

    # release 1.4 stays unlocked after this fade in some seeds only, seed 6
    # among them, and at 15 dB the window is clear of the error floor of RHCP
    # alone, which carries the output while the LHCP weight recovers
    failures += judge("LHCP faded and back",
                      fade_return("LHCP faded and back", "l", 5000.0, seed=6,
                                  ebn0_db=15.0, config=config), misses)
    failures += judge("RHCP faded and back", other_fade_return(config),
                      misses)
    failures += judge("both faded and back",
                      fade_return("both faded and back", "lr", 3000.0,
                                  config=config), misses)
    failures += judge("LHCP faded after RHCP's return",
                      fade_after_return(config), misses)

    failures += bound_cases(config, misses)
    failures += judge("AGC from its top", agc_return(config), misses)

    print("check", "FAIL" if failures else "PASS")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--set", action="append", default=[],
                        metavar="NAME=VALUE",
                        help="override a LOOP_CONFIG field or a sign constant")
    parser.add_argument("--unbounded", action="store_true",
                        help="frequency words without the bound")
    parser.add_argument("--without", action="append", default=[],
                        choices=sorted(Combiner.rules),
                        help="leave out a combiner rule")
    args = parser.parse_args()
    if args.unbounded:
        Derotator.bound_bits = None
    Combiner.rules = Combiner.rules - set(args.without)
    config = {}
    for item in args.set:
        name, value = item.split("=")
        if name in LOOP_CONFIG:
            config[name] = int(value)
        elif name in ("NDA_SIGN", "DD_SIGN"):
            TABLES[name] = int(value)
        else:
            parser.error(f"unknown setting {name}")
    if args.check:
        sys.exit(1 if check(config) else 0)
    parser.print_help()


if __name__ == "__main__":
    main()
