#!/usr/bin/env python3
"""Alignment delay stimulus and expected output, written from the datapath arithmetic."""

import random
import sys

seed = int(sys.argv[1]); random.seed(seed)
samples = int(sys.argv[2]) if len(sys.argv) > 2 else 6000
NOW0 = (1 << 20) - 700
M24 = (1 << 24) - 1

cycle = 20
delay = random.choice([0, 1, 2, 3, 5, 1023])
delays = [(1, delay)]
change_points = sorted(random.sample(range(200, samples - 100), 7))
special = [0, 1, 2, 3, 1023, 1022, 511, 512, 513, 64, 7]
inputs = []
for n in range(samples):
    if change_points and n == change_points[0]:
        change_points.pop(0)
        delays.append((cycle - random.randint(0, 1), random.choice(special + [random.randint(0, 1023)])))
    # mostly the 40 Msps cadence, with bursts at two cycles and rare long gaps, then the 4 Msps cadence
    if n < samples * 3 // 4:
        cycle += random.choice([2, 2, 3, 3, 3, 4]) if random.random() > 0.01 else random.randint(5, 40)
    else:
        cycle += random.choice([29, 29, 30])
    inputs.append((cycle, random.randint(-32768, 32767), random.randint(-32768, 32767)))

def delay_at(c):
    d = delays[0][1]
    for start, value in delays:
        if start <= c:
            d = value
    return d

# reference behaviour
out = []
active = 0
regime = 0
ts, pacc, started, jumped = 0, 47 << 8, False, False
for n, (c, i, q) in enumerate(inputs):
    d = delay_at(c)
    if n % 2 == 0 and d != active:
        active = d
        regime = n
    if n - regime >= active:
        src = inputs[n - active]
        now = ((NOW0 + c + 3) & 0xFFFFF) << 4
        pred = (ts + (pacc >> 8)) & M24
        err = (now - pred) & M24
        if err >= 1 << 23:
            err -= 1 << 24
        if abs(err) > 128 or not started:
            interval = (now - ts) & M24
            if jumped and interval < 1 << 16:
                pacc = interval << 8
            ts = now
            jumped = True
        else:
            jumped = False
            ts = (pred + (err >> 3)) & M24
            pacc = (pacc + err) & M24
        started = True
        out.append((c + 4, src[1], src[2], ts, pacc >> 8))

# the 4 Msps period must have been learnt by the last output
assert 28 * 16 <= out[-1][4] <= 31 * 16, "period %d at the last output" % out[-1][4]

with open("inputs.txt", "w") as f:
    for c, i, q in inputs:
        f.write("%d %d %d\n" % (c, i, q))
    f.write("-1 0 0\n")
with open("delays.txt", "w") as f:
    for c, d in delays:
        f.write("%d %d\n" % (c, d))
    f.write("-1 0\n")
with open("expected.txt", "w") as f:
    for o in out:
        f.write("%d %d %d %d %d\n" % o)
    f.write("-1 0 0 0 0\n")
print("inputs", len(inputs), "outputs", len(out), "delays", [d for c, d in delays])
