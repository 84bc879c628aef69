#!/usr/bin/env python3
"""Cycle vectors for the exact trellis testbench, from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import demod  # noqa: E402
import numpy as np  # noqa: E402

STATES = demod.STATES
PATTERNS = 2 * STATES
REF0 = demod.TABLES[f"REF0_{STATES}"]
REF1 = demod.TABLES[f"REF1_{STATES}"]
ENERGY = demod.TABLES[f"ENERGY_{STATES}"]
MODULUS = 1 << 18
TAG_BITS = 18
LATENCY_DECISION = 3
LATENCY_DATA = 4


def signed18(value):
    return demod.signed(value, 18)


def clamp12(value):
    return demod.clamp(value, -2048, 2047)


class Detector:
    """The partition as seen at its pins, cycle by cycle."""

    def __init__(self):
        self.vectors = []
        self.reset_state()
        self.stats = dict(decisions=0, data=0, ties=0, near=0, best_ties=0,
                          clamp_high=0, clamp_low=0, survivor_split=0,
                          best_moves=0, spread=0)

    def reset_state(self):
        self.trellis = demod.Trellis(STATES)
        self.pending = {}
        self.dec = dict(valid=0, bit=0, parity=0, err=0, tag=0)
        self.out = dict(valid=0, bit=0)
        self.cycle = 0
        self.symbols = 0
        self.last_best = None

    def inspect(self, y0, y1):
        # margins of the compares, for the figures printed at the end
        metric = self.trellis.metric
        branch = [(REF0[b] * y0 + REF1[b] * y1 - ENERGY[b]) >> 9
                  for b in range(PATTERNS)]
        new = []
        for state in range(STATES):
            lower = (metric[(2 * state) % STATES] + branch[2 * state]) % MODULUS
            upper = (metric[(2 * state + 1) % STATES] + branch[2 * state + 1]) % MODULUS
            margin = signed18(upper - lower)
            assert abs(margin) < MODULUS // 4
            if margin == 0:
                self.stats["ties"] += 1
            elif abs(margin) <= 2:
                self.stats["near"] += 1
            new.append(upper if margin > 0 else lower)
        best = max(range(STATES), key=lambda s: (signed18(new[s] - new[0]), -s))
        for state in range(STATES):
            spread = signed18(new[best] - new[state])
            assert 0 <= spread < MODULUS // 4
            self.stats["spread"] = max(self.stats["spread"], spread)
            if state != best and spread == 0:
                self.stats["best_ties"] += 1
        return best

    def step(self, rst_n, valid, ontime, i, q, tag):
        if not rst_n:
            self.reset_state()
        else:
            self.dec["valid"] = 0
            self.out["valid"] = 0
            for kind, values in self.pending.pop(self.cycle, []):
                getattr(self, kind).update(values)
            if valid:
                best = None
                parity = self.trellis.parity
                if not ontime and self.trellis.ontime is not None:
                    ci, cq, _ = self.trellis.ontime
                    best = self.inspect(demod.on_axis(ci, cq, parity),
                                        demod.on_axis(i, q, parity))
                result = self.trellis.interpolant(i, q, ontime, tag)
                if result is not None:
                    self.decided(best, result)
            self.cycle += 1
        self.vectors.append((rst_n, valid, ontime, i, q, tag,
                             self.dec["valid"], self.dec["bit"], self.dec["parity"],
                             self.dec["err"], self.dec["tag"],
                             self.out["valid"], self.out["bit"]))

    def decided(self, best, result):
        d, parity, error, tag, data = result
        survivor = self.trellis.survivor
        if self.last_best is not None and self.symbols >= 32:
            old = (survivor[self.last_best] >> 31) & 1
            if old != (survivor[best] >> 31) & 1:
                self.stats["survivor_split"] += 1
            if self.last_best != best:
                self.stats["best_moves"] += 1
        self.last_best = best
        self.symbols += 1
        self.stats["decisions"] += 1
        if error == 2047:
            self.stats["clamp_high"] += 1
        if error == -2048:
            self.stats["clamp_low"] += 1
        decision = dict(valid=1, bit=1 if d > 0 else 0, parity=parity,
                        err=error & 0xFFF, tag=tag)
        self.pending.setdefault(self.cycle + LATENCY_DECISION, []).append(("dec", decision))
        if data is not None:
            self.stats["data"] += 1
            self.pending.setdefault(self.cycle + LATENCY_DATA, []).append(
                ("out", dict(valid=1, bit=data)))


class Stimulus:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.detector = Detector()
        self.numbers = np.random.default_rng(seed)
        self.found = 0
        self.misses = 0

    def tag(self):
        return self.random.getrandbits(TAG_BITS)

    def word(self):
        return self.random.randint(-2048, 2047)

    def idle(self, cycles=1):
        # idle cycles carry random words, which the detector must ignore
        for _ in range(cycles):
            self.detector.step(1, 0, self.random.getrandbits(1), self.word(),
                               self.word(), self.tag())

    def reset(self, cycles=3):
        for _ in range(cycles):
            self.detector.step(0, self.random.getrandbits(1), self.random.getrandbits(1),
                               self.word(), self.word(), self.tag())

    def interpolant(self, ontime, on_axis, off_axis=None, tag=None):
        if off_axis is None:
            off_axis = self.word()
        on_axis = clamp12(on_axis)
        parity = self.detector.trellis.parity
        i, q = (off_axis, on_axis) if parity else (on_axis, off_axis)
        self.detector.step(1, 1, ontime, i, q, self.tag() if tag is None else tag)

    def gap(self, gaps):
        self.idle(self.random.choice(gaps) - 1)

    def symbol(self, y0, y1, gaps=(2, 3)):
        self.interpolant(1, y0)
        self.gap(gaps)
        self.interpolant(0, y1)
        self.gap(gaps)

    def channel(self, count, sigma, gaps=(2, 3)):
        # symbols on the tables' own channel, with Gaussian noise on both samples
        signs = [self.random.getrandbits(1) for _ in range(count + demod.STATES)]
        memory = STATES.bit_length() - 1
        for k in range(count):
            pattern = sum(signs[k + j] << j for j in range(memory + 1))
            y0 = round(REF0[pattern] + self.random.gauss(0, sigma))
            y1 = round(REF1[pattern] + self.random.gauss(0, sigma))
            self.symbol(y0, y1, gaps)

    def values(self, count, low, high, gaps=(2, 3)):
        for _ in range(count):
            self.symbol(self.random.randint(low, high), self.random.randint(low, high), gaps)

    def full_scale(self, count):
        for _ in range(count):
            self.symbol(self.random.choice((-2048, 2047)), self.random.choice((-2048, 2047)))

    def edges(self, gaps=(1, 2, 3)):
        # Every pattern in turn gets a branch total 2^j LSB from a rounding step
        # (j from 0 to 8, either side), where its state's compare ties or leads
        # by one LSB, or where its state ties the best state or misses it by one
        # LSB. A one-LSB error anywhere in the metric path then moves a decision,
        # the best state or the error. Where the path metrics lie too far apart,
        # the symbol that draws them closest is sent first.
        cases = [(pattern, j, side, kind, lead) for pattern in range(PATTERNS)
                 for j in range(9) for side in (1, -1)
                 for kind, lead in (("compare", 0), ("compare", 1),
                                    ("best", -1), ("best", 0), ("best", 1))]
        self.random.shuffle(cases)
        for case in cases:
            for _ in range(4):
                found, pair = self.edge_symbol(*case)
                self.symbol(*pair, gaps)
                if found:
                    self.found += 1
                    break
            else:
                self.misses += 1

    def edge_symbol(self, pattern, j, side, kind, lead):
        trellis = self.detector.trellis
        metric = [signed18(m - trellis.metric[0]) for m in trellis.metric]
        state = pattern // 2
        if side > 0:
            low, high = 512 - (1 << j), 512 - (1 << j >> 1)
        else:
            low, high = (1 << j >> 1), (1 << j)
        high = max(high, low + 1)

        if kind == "compare":
            y0, y1 = self.tie_line(metric, state, lead)
        else:
            y0 = self.numbers.integers(-2048, 2048, 1 << 18)
            y1 = self.numbers.integers(-2048, 2048, 1 << 18)
        residue = (REF0[pattern] * y0 + REF1[pattern] * y1 - ENERGY[pattern]) & 511
        inside = (residue >= low) & (residue < high)
        y0, y1 = y0[inside], y1[inside]
        if len(y0) == 0:
            return False, self.closest(metric)

        total = [REF0[b] * y0 + REF1[b] * y1 - ENERGY[b] for b in range(PATTERNS)]
        new = []
        for k in range(STATES):
            lower = metric[(2 * k) % STATES] + (total[2 * k] >> 9)
            upper = metric[(2 * k + 1) % STATES] + (total[2 * k + 1] >> 9)
            if k == state:
                margin = upper - lower
            new.append(np.maximum(lower, upper))
        others = np.max([new[k] for k in range(STATES) if k != state], axis=0)
        if kind == "compare":
            hit = new[state] >= others
        else:
            # the pattern wins its state, and the state is within one LSB of the best
            hit = (margin > 0) == (pattern % 2 == 1)
            hit &= (new[state] - others) == lead
        found = np.nonzero(hit)[0]
        if len(found) == 0:
            return False, self.closest(metric)
        n = found[self.random.randrange(len(found))]
        return True, (int(y0[n]), int(y1[n]))

    def tie_line(self, metric, state, margin):
        # every y1, with y0 on either side of the line where the compare ties
        lower_pattern, upper_pattern = 2 * state, 2 * state + 1
        slope = REF0[upper_pattern] - REF0[lower_pattern]
        y1 = np.arange(-2048, 2048, dtype=np.int64)
        if slope == 0:
            return self.numbers.integers(-2048, 2048, 1 << 18), self.numbers.integers(-2048, 2048, 1 << 18)
        offset = (metric[(2 * state + 1) % STATES] - metric[(2 * state) % STATES] - margin) * 512
        line = -(offset + (REF1[upper_pattern] - REF1[lower_pattern]) * y1
                 - (ENERGY[upper_pattern] - ENERGY[lower_pattern])) // slope
        y0 = (line[:, None] + np.arange(-4, 5)[None, :]).ravel()
        y1 = np.repeat(y1, 9)
        inside = (y0 >= -2048) & (y0 <= 2047)
        return y0[inside], y1[inside]

    def closest(self, metric):
        # the symbol that leaves the path metrics nearest together
        y0 = self.numbers.integers(-2048, 2048, 1 << 14)
        y1 = self.numbers.integers(-2048, 2048, 1 << 14)
        new = []
        for k in range(STATES):
            lower = metric[(2 * k) % STATES] + ((REF0[2 * k] * y0 + REF1[2 * k] * y1 - ENERGY[2 * k]) >> 9)
            upper = metric[(2 * k + 1) % STATES] + ((REF0[2 * k + 1] * y0 + REF1[2 * k + 1] * y1 - ENERGY[2 * k + 1]) >> 9)
            new.append(np.maximum(lower, upper))
        spread = np.max(new, axis=0) - np.min(new, axis=0)
        closest = np.nonzero(spread == spread.min())[0]
        n = closest[self.random.randrange(len(closest))]
        return int(y0[n]), int(y1[n])


def build(seed):
    s = Stimulus(seed)
    s.reset(4)

    # a stray mid interpolant, then back-to-back pairs and a repeated on-time one
    s.interpolant(0, 700)
    s.idle(2)
    s.interpolant(1, -900)
    s.interpolant(1, 400)
    s.interpolant(0, 100)
    s.interpolant(0, 300)
    s.idle(1)
    for k in range(40):
        s.interpolant(1, 600 if k % 3 == 0 else -600)
        s.interpolant(0, -50)
    s.idle(5)

    s.channel(120, 0)
    s.channel(200, 128, gaps=(1, 2, 3, 4))
    s.channel(200, 300, gaps=(1, 2, 3))

    # restart with a symbol in flight and the survivors filled
    s.interpolant(1, 500)
    s.interpolant(0, 400)
    s.reset(1)
    s.idle(2)

    s.values(60, 0, 0)
    s.values(150, -6, 6, gaps=(1, 2, 3))
    s.edges()
    s.reset(2)

    s.full_scale(150)
    s.values(200, -2048, 2047, gaps=(1, 2, 3, 5))
    s.channel(150, 500, gaps=(1, 2, 3))

    # restart between the mid interpolant and its decision, then a long gap
    s.interpolant(1, -300)
    s.idle(1)
    s.interpolant(0, -200)
    s.idle(1)
    s.reset(1)
    s.idle(20)
    s.channel(100, 64)

    # restart while an on-time interpolant is held
    s.interpolant(1, 300)
    s.reset(1)
    s.interpolant(0, 250)
    s.idle(2)
    s.channel(60, 200, gaps=(1, 2))
    s.idle(8)
    return s


class LinkRecorder(demod.Receiver):
    """The receiver model, keeping what reaches the detector and what it decides."""

    def __init__(self, delays):
        super().__init__(None, STATES, delays)
        self.interpolants = {}
        self.decided = []

    def handle(self, cycle, item, arrivals, pointer):
        if item[0] == "trellis":
            i, q, ontime, tag = item[1:]
            pending = self.trellis.ontime is not None
            self.interpolants[cycle] = (i, q, ontime, tag, self.trellis.parity, pending)
        elif item[0] == "decision":
            self.decided.append((cycle - demod.TRELLIS_MID_TO_DECISION,) + item[1:])
        super().handle(cycle, item, arrivals, pointer)


def tag_word(tag):
    l_used, l_count, r_used, r_count = tag
    return (int(l_used) << 17) | (l_count << 9) | (int(r_used) << 8) | r_count


def workload(seed, start_us, window_us):
    # The model's normal case (both polarizations, 20 Msym/s, RHCP 37.3
    # samples behind) runs from its own reset, and the detector's inputs are
    # replayed from the first on-time interpolant after start_us that begins
    # a symbol of parity 0, so that the partition's reset agrees with the link.
    scenario = demod.Scenario(bits=12000, seed=seed)
    link = LinkRecorder((37, 0))
    link.run(scenario.arrivals, scenario.cycles)
    locked = demod.lock_cycle(link.trace, (1, 2, 6))
    start_cycle = int(start_us * 1e-6 * demod.CORE_HZ)
    if locked is None or locked > start_cycle:
        raise SystemExit(f"the link is not locked by {start_us} us")

    start = min(c for c, (_, _, ontime, _, parity, pending) in link.interpolants.items()
                if c >= start_cycle and ontime and parity == 0 and not pending)
    end = start + int(window_us * 1e-6 * demod.CORE_HZ)
    before = max(c for c in link.interpolants if c < start)
    i, q, ontime, tag = link.interpolants[before][:4]
    held = [ontime, i, q, tag_word(tag)]

    # the combiner holds its output register between interpolants
    detector = Detector()
    for _ in range(4):
        detector.step(0, 0, *held)
    paired = 0
    for cycle in range(start, end):
        if cycle in link.interpolants:
            i, q, ontime, tag = link.interpolants[cycle][:4]
            held = [ontime, i, q, tag_word(tag)]
            paired += tag[0] and tag[2]
            detector.step(1, 1, *held)
        else:
            detector.step(1, 0, *held)
    for _ in range(8):
        detector.step(1, 0, *held)

    # decisions of the partition against those the link made in the window
    window = [d for d in link.decided if start <= d[0] < end]
    own = [v for v in detector.vectors if v[6]]
    settled = window[64:len(own)]
    agree = sum((d[1] > 0) == bool(v[7]) for d, v in zip(settled, own[64:]))
    summary = (f"window {start} to {end} of {scenario.cycles} link cycles (lock at {locked}), "
               f"{len(detector.vectors)} cycles, {paired} paired interpolants, "
               f"{len(own)} decisions, {agree} of {len(settled)} after the first 64 as the link decided")
    return detector, summary


def write(path, vectors, header):
    lines = header + [
        "// kind 1, rst_n, in_valid, in_ontime, in_i, in_q, in_tag, then after the edge",
        "// dec_valid, dec_bit, dec_parity, dec_err, dec_tag, out_valid, out_bit",
    ]
    for rst_n, valid, ontime, i, q, tag, dv, db, dp, de, dt, ov, ob in vectors:
        word = 1
        for value, bits in ((rst_n, 1), (valid, 1), (ontime, 1), (i & 0xFFF, 12),
                            (q & 0xFFF, 12), (tag, TAG_BITS), (dv, 1), (db, 1), (dp, 1),
                            (de, 12), (dt, TAG_BITS), (ov, 1), (ob, 1)):
            word = (word << bits) | value
        lines.append(f"{word:021x}")
    lines.append(f"f{len(vectors):020x}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--test", choices=("exact", "workload"), default="exact")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start-us", type=float, default=100.0)
    parser.add_argument("--window-us", type=float, default=200.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.test == "exact":
        s = build(args.seed)
        vectors = s.detector.vectors
        header = [
            "// generated by tests/cases/trellis_exact/gen_vectors.py from the reference model, do not edit",
            f"// seed {args.seed}, STATES {STATES}, {len(vectors)} cycles",
        ]
        write(args.out or os.path.join(HERE, "trellis_vectors.hex"), vectors, header)
        print(f"{len(vectors)} cycles, {s.found} edge cases sent, {s.misses} not found, " + ", ".join(f"{k} {v}" for k, v in s.detector.stats.items()))
    else:
        detector, summary = workload(args.seed, args.start_us, args.window_us)
        vectors = detector.vectors
        header = [
            "// generated by tests/cases/trellis_exact/gen_vectors.py --test workload from the",
            "// reference model's dual-polarization case, do not edit",
            f"// seed {args.seed}, STATES {STATES}, from {args.start_us:g} us for {args.window_us:g} us, {len(vectors)} cycles",
        ]
        write(args.out or os.path.join(HERE, "trellis_workload.hex"), vectors, header)
        print(summary)


if __name__ == "__main__":
    main()
