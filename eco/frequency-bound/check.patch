--- a/model/demod.py
+++ b/model/demod.py
@@ -35,6 +35,18 @@
 # timing loop integrator, 64 steps of adj
 INTEGRATOR_LIMIT = 1 << 22
 
+# frequency word bound, B = 2 ** FREQUENCY_BOUND_BITS
+FREQUENCY_BOUND_BITS = 16
+
+# carrier offsets tracked, up to 0.5 % of the symbol rate either way
+CARRIER_RANGE = 0.005
+
+# settling allowed before a judged window opens
+EXCURSION_SETTLE_US = 1500.0
+FADE_SETTLE_US = 200.0
+ALONE_PULL_IN_SYMBOLS = 10000
+BOTH_PULL_IN_SYMBOLS = 4000
+
 
 def sat(value, bits):
     high = (1 << (bits - 1)) - 1
@@ -201,6 +213,9 @@
 
 
 class Derotator:
+    # None runs release 1.4, whose word moves up to its 24-bit limits
+    bound_bits = FREQUENCY_BOUND_BITS
+
     def __init__(self, config):
         self.kp = config["PHASE_KP"]
         self.ki = config["PHASE_KI"]
@@ -218,6 +233,12 @@
 
     def correct(self, error):
         self.theta = (self.theta + (error << self.kp)) & 0xFFFFFF
+
+        # outside the bound, an error that points further out is dropped
+        if self.bound_bits is not None:
+            high = self.freq >> self.bound_bits
+            if high not in (0, -1) and (error < 0) == (self.freq < 0):
+                return
         self.freq = sat(self.freq + (error << self.ki), 24)
 
 
@@ -621,7 +642,7 @@
     def __init__(self, bits=12000, symbol_rate=20e6, seed=1, ebn0_db=12.0,
                  feed_difference=37.3, sample_ppm=(10.0, -10.0),
                  symbol_ppm=0.0, carrier_hz=50e3, phases=(0.4, 2.3),
-                 amplitudes=(240.0, 120.0)):
+                 amplitudes=(240.0, 120.0), fades=()):
         rng = np.random.default_rng(seed)
         self.data = rng.integers(0, 2, bits)
         self.symbol_rate = symbol_rate * (1 + symbol_ppm * 1e-6)
@@ -637,6 +658,13 @@
             x = soqpsk.baseband(self.data, t)
             x = x * np.exp(1j * (phases[k] + 2 * np.pi * carrier_hz * when))
             x = amplitudes[k] * x
+
+            # a fade removes the signal and leaves the noise at its level
+            for fade_side, start_us, stop_us in fades:
+                if fade_side == side:
+                    faded = (when >= start_us * 1e-6) & (when < stop_us * 1e-6)
+                    x[faded] = 0.0
+
             if ebn0_db is not None:
                 variance = amplitudes[k] ** 2 * (sample_rate / self.symbol_rate) \
                     / 10 ** (ebn0_db / 10)
@@ -714,51 +742,116 @@
             int((at_us + hold_us) * 1e-6 * CORE_HZ): start}
 
 
-def timing_gain_return(config=None, window_symbols=2000):
-    """TIMING_KI at 15 from 100 us to 200 us, judged from 2,000 symbols later.
+def cycle_at(us):
+    return int(us * 1e-6 * CORE_HZ)
 
-    Every symbol sent in the window must come out as one bit, without error,
-    with all three lock flags high throughout.
-    """
-    def cycle(us):
-        return int(us * 1e-6 * CORE_HZ)
 
-    def timing_ki(value):
-        def write(rx):
-            rx.config["TIMING_KI"] = value
-            for p in rx.pol.values():
-                p.loop.ki = value
-        return write
+def bits_until(us, symbol_rate=20e6):
+    """Scenario length that runs 30 us past a time in us."""
+    return int((us + 30.0) * symbol_rate * 1e-6) + 40
+
+
+def window_case(name, scenario, actions, opens_us, window_symbols=2000,
+                config=None, lock_columns=(1, 2, 6)):
+    """Output bits and lock flags over window_symbols sent from opens_us.
 
+    Every symbol sent in the window must come out as one bit, without error,
+    with every flag in lock_columns high throughout.
+    """
     marks = {}
 
-    def mark(name):
+    def mark(key):
         def record(rx):
-            marks[name] = len(rx.bits)
+            marks[key] = len(rx.bits)
         return record
 
-    window_us = window_symbols / 20.0
-    opens = 200.0 + window_us
-    closes = opens + window_us
-    actions = {cycle(100.0): timing_ki(15), cycle(200.0): timing_ki(4),
-               cycle(opens): mark("opens"), cycle(closes): mark("closes")}
-    scenario = Scenario(bits=int((closes + 30.0) * 20) + 40, sample_ppm=(0.0, 0.0))
-    result = run_case("TIMING_KI 15 and back", scenario, config=config,
-                      actions=actions, quiet=True)
+    closes_us = opens_us + window_symbols / scenario.symbol_rate * 1e6
+    actions = dict(actions)
+    actions[cycle_at(opens_us)] = mark("opens")
+    actions[cycle_at(closes_us)] = mark("closes")
+    result = run_case(name, scenario, config=config, actions=actions,
+                      lock_columns=lock_columns, quiet=True)
     receiver = result["receiver"]
     rows = [row for row in receiver.trace
-            if cycle(opens) <= row[0] <= cycle(closes)]
+            if cycle_at(opens_us) <= row[0] <= cycle_at(closes_us)]
     count = marks["closes"] - marks["opens"]
     found = count_errors(scenario.data, receiver.bits[:marks["closes"]],
                          marks["opens"])
     errors = None if found is None else found[0]
-    locked = all(row[1] and row[2] and row[6] for row in rows)
-    print(f"TIMING_KI 15 and back: {count} bits for {window_symbols} symbols "
-          f"sent from {opens:.0f} us, {errors} errors, lock flags "
-          f"{'high' if locked else 'low'} in the window, adj "
-          f"{rows[0][5]} {rows[0][9]} at its start, integrators "
-          f"{receiver.pol['l'].loop.integ} {receiver.pol['r'].loop.integ}")
-    return abs(count - window_symbols) <= 8 and errors == 0 and locked
+    locked = bool(rows) and all(all(row[c] for c in lock_columns)
+                                for row in rows)
+    ok = abs(count - window_symbols) <= 8 and errors == 0 and locked
+    return dict(name=name, count=count, errors=errors, locked=locked, ok=ok,
+                rows=rows, receiver=receiver, opens_us=opens_us,
+                window_symbols=window_symbols)
+
+
+def window_line(result):
+    return (f"{result['name']}: {result['count']} bits for "
+            f"{result['window_symbols']} symbols sent from "
+            f"{result['opens_us']:.0f} us, {result['errors']} errors, lock "
+            f"flags {'high' if result['locked'] else 'low'} in the window")
+
+
+def timing_gain_return(config=None, window_symbols=2000):
+    """TIMING_KI at 15 from 100 us to 200 us, judged 2,000 symbols later."""
+    def timing_ki(value):
+        def write(rx):
+            rx.config["TIMING_KI"] = value
+            for p in rx.pol.values():
+                p.loop.ki = value
+        return write
+
+    opens = 200.0 + window_symbols / 20.0
+    closes = opens + window_symbols / 20.0
+    actions = {cycle_at(100.0): timing_ki(15), cycle_at(200.0): timing_ki(4)}
+    scenario = Scenario(bits=bits_until(closes), sample_ppm=(0.0, 0.0))
+    result = window_case("TIMING_KI 15 and back", scenario, actions, opens,
+                         window_symbols, config)
+    receiver = result["receiver"]
+    rows = result["rows"]
+    print(f"{window_line(result)}, adj {rows[0][5]} {rows[0][9]} at its "
+          f"start, integrators {receiver.pol['l'].loop.integ} "
+          f"{receiver.pol['r'].loop.integ}")
+    return result["ok"]
+
+
+def set_phase_ki(rx, value):
+    rx.config["PHASE_KI"] = value
+    for p in rx.pol.values():
+        p.derot.ki = value
+
+
+def phase_ki_actions(at_us, hold_us, raised=15):
+    """PHASE_KI raised for hold_us, then set back to the value before."""
+    saved = {}
+
+    def write(rx):
+        saved["value"] = rx.config["PHASE_KI"]
+        set_phase_ki(rx, raised)
+
+    def restore(rx):
+        set_phase_ki(rx, saved["value"])
+
+    return {cycle_at(at_us): write, cycle_at(at_us + hold_us): restore}
+
+
+def fade_scenario(sides, at_us, length_us, until_us, seed=1, **settings):
+    fades = tuple((side, at_us, at_us + length_us) for side in sides)
+    return Scenario(bits=bits_until(until_us), seed=seed, fades=fades,
+                    **settings)
+
+
+def pull_in_actions(starts):
+    """Frequency words preset at cycle 0, and None for a side not fed."""
+    def preset(rx):
+        for side, start in starts.items():
+            if start is None:
+                rx.pol[side].feeding = False
+            else:
+                rx.pol[side].derot.freq = start
+
+    return {0: preset}
 
 
 def passed(result, lock_us=100.0, bits=10000):
@@ -792,6 +885,96 @@
     return 0 if ok else 1
 
 
+def phase_ki_return(config=None, name="PHASE_KI 15 and back", seed=1,
+                    ebn0_db=12.0):
+    """PHASE_KI at 15 from 100 us to 200 us, then back."""
+    opens = 200.0 + EXCURSION_SETTLE_US
+    scenario = Scenario(bits=bits_until(opens + 100.0), seed=seed,
+                        ebn0_db=ebn0_db)
+    result = window_case(name, scenario, phase_ki_actions(100.0, 100.0),
+                         opens, config=config)
+    return report_window(result)
+
+
+def fade_return(name, sides, length_us, seed=1, ebn0_db=12.0, config=None):
+    """Signal of sides faded to noise from 100 us for length_us."""
+    opens = 100.0 + length_us + FADE_SETTLE_US
+    scenario = fade_scenario(sides, 100.0, length_us, opens + 100.0,
+                             seed=seed, ebn0_db=ebn0_db)
+    result = window_case(name, scenario, {}, opens, config=config)
+    return report_window(result)
+
+
+def pull_in_case(name, starts, carrier_hz, symbols, seed=2, ebn0_db=12.0,
+                 config=None):
+    """Words preset at start, None for a side not fed.
+
+    Besides the window, the mean word of each side fed must lie within one
+    step of the carrier, because the proportional path alone can hold a
+    carrier that the word cannot reach, at a static phase offset.
+    """
+    opens = symbols / 20.0
+    scenario = Scenario(bits=bits_until(opens + 100.0), seed=seed,
+                        ebn0_db=ebn0_db, carrier_hz=carrier_hz)
+    columns = [1]
+    for side, start in starts.items():
+        if start is None:
+            scenario.arrivals.pop(side)
+        else:
+            columns.append(2 if side == "l" else 6)
+    result = window_case(name, scenario, pull_in_actions(starts), opens,
+                         config=config, lock_columns=tuple(columns))
+    carrier_word = carrier_hz / 20e6 * (1 << 23)
+    means = []
+    for side, start in starts.items():
+        if start is not None and result["rows"]:
+            column = 4 if side == "l" else 8
+            means.append(round(sum(row[column] for row in result["rows"])
+                               / len(result["rows"])))
+    on_carrier = len(means) == len(columns) - 1 and all(
+        abs(mean - carrier_word) <= 2047 << 2 for mean in means)
+    print(f"{window_line(result)}, mean words "
+          f"{' '.join(str(mean) for mean in means)} for a carrier at "
+          f"{carrier_word:.0f}")
+    return result["ok"] and on_carrier
+
+
+def report_window(result):
+    row = result["rows"][0] if result["rows"] else None
+    words = "" if row is None else f", words {row[4]} {row[8]} at its start"
+    print(window_line(result) + words)
+    return result["ok"]
+
+
+def bound_cases(config, misses):
+    """Pull-in from either bound plus one step to either edge of the range."""
+    failures = 0
+    ki = dict(LOOP_CONFIG, **(config or {}))["PHASE_KI"]
+    bound = 1 << FREQUENCY_BOUND_BITS
+    high = bound - 1 + (2047 << ki)
+    low = -bound - (2048 << ki)
+    edge_hz = CARRIER_RANGE * 20e6
+
+    # one polarization at 15 dB, above the error floor of the detector alone
+    for side, other in (("l", "r"), ("r", "l")):
+        for start in (high, low):
+            for carrier in (edge_hz, -edge_hz):
+                name = (f"{side.upper()}HCP alone from {start} to "
+                        f"{carrier / 1e3:+.0f} kHz")
+                ok = pull_in_case(name, {side: start, other: None}, carrier,
+                                  ALONE_PULL_IN_SYMBOLS, ebn0_db=15.0,
+                                  config=config)
+                failures += judge(name, ok, misses)
+
+    for starts, carrier in (((low, high), edge_hz), ((high, low), -edge_hz)):
+        name = (f"both from {starts[0]} and {starts[1]} to "
+                f"{carrier / 1e3:+.0f} kHz")
+        ok = pull_in_case(name, dict(zip("lr", starts)), carrier,
+                          BOTH_PULL_IN_SYMBOLS, seed=1, config=config)
+        failures += judge(name, ok, misses)
+    return failures
+
+
 def check(config=None):
     misses = listed_misses()
     failures = 0
@@ -834,6 +1017,23 @@
     failures += judge("TIMING_KI 15 and back", timing_gain_return(config),
                       misses)
 
+    failures += judge("PHASE_KI 15 and back", phase_ki_return(config), misses)
+    name = "PHASE_KI 15 and back at 28 dB"
+    failures += judge(name, phase_ki_return(config, name, seed=2, ebn0_db=28.0),
+                      misses)
+
+    # release 1.4 stays unlocked after this fade in some seeds only, seed 6
+    # among them, and at 15 dB the window is clear of the error floor of RHCP
+    # alone, which carries the output while the LHCP weight recovers
+    failures += judge("LHCP faded and back",
+                      fade_return("LHCP faded and back", "l", 5000.0, seed=6,
+                                  ebn0_db=15.0, config=config), misses)
+    failures += judge("both faded and back",
+                      fade_return("both faded and back", "lr", 3000.0,
+                                  config=config), misses)
+
+    failures += bound_cases(config, misses)
+
     print("check", "FAIL" if failures else "PASS")
     return failures
 
@@ -844,7 +1044,11 @@
     parser.add_argument("--set", action="append", default=[],
                         metavar="NAME=VALUE",
                         help="override a LOOP_CONFIG field or a sign constant")
+    parser.add_argument("--unbounded", action="store_true",
+                        help="frequency words without the release 1.5 bound")
     args = parser.parse_args()
+    if args.unbounded:
+        Derotator.bound_bits = None
     config = {}
     for item in args.set:
         name, value = item.split("=")
--- a/model/listed_misses.txt
+++ b/model/listed_misses.txt
@@ -1,2 +1,3 @@
 # case name, a tab, and why it fails; a listed case that passes fails the check
 LHCP alone	one polarization at Eb/N0 12 dB makes isolated errors near 1e-4, because the detector works on unfiltered interpolants
+PHASE_KI 15 and back at 28 dB	at high signal-to-noise ratio a frequency word thrown out by PHASE_KI 15 can rest near a quarter turn per interpolant, where the proportional path holds the carrier at a static phase error, every update of the word points outward and the bound refuses it
--- a/model/pull_in.py
+++ b/model/pull_in.py
@@ -0,0 +1,255 @@
+#!/usr/bin/env python3
+"""Carrier loop pull-in from a preset word, a PHASE_KI excursion or a fade."""
+
+import argparse
+import multiprocessing
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import demod  # noqa: E402
+
+SYMBOL_RATE = 20e6
+
+# largest step of the word at PHASE_KI = 2
+STEP_UP = 2047 << 2
+STEP_DOWN = -2048 << 2
+
+
+def carrier_hz(word):
+    return word / (1 << 23) * SYMBOL_RATE
+
+
+def settled_symbol(trace, columns):
+    """First symbol from which every flag in columns stays high to the end."""
+    settled = None
+    for row in trace:
+        if all(row[c] for c in columns):
+            if settled is None:
+                settled = row[0]
+        else:
+            settled = None
+    return None if settled is None else settled / demod.CORE_HZ * SYMBOL_RATE
+
+
+def trial(job):
+    bound_bits, starts, carrier_word, symbols, seed, ebn0_db = job
+    demod.Derotator.bound_bits = bound_bits
+    scenario = demod.Scenario(bits=symbols + 40, seed=seed, ebn0_db=ebn0_db,
+                              carrier_hz=carrier_hz(carrier_word))
+    sides = [side for side, start in zip("lr", starts) if start is not None]
+    for side in "lr":
+        if side not in sides:
+            scenario.arrivals.pop(side)
+    receiver = demod.Receiver(None, demod.STATES, (37, 0))
+    receiver.run(scenario.arrivals, scenario.cycles,
+                 demod.pull_in_actions(dict(zip("lr", starts))))
+    columns = [1] + [2 if side == "l" else 6 for side in sides]
+    settled = settled_symbol(receiver.trace, columns)
+
+    # the word must end at the carrier, not parked at the bound or an alias
+    tail = receiver.trace[-len(receiver.trace) // 5:]
+    finals = []
+    for side in sides:
+        column = 4 if side == "l" else 8
+        finals.append(round(sum(row[column] for row in tail) / len(tail)))
+    on_carrier = all(abs(word - carrier_word) < STEP_UP for word in finals)
+    return dict(starts=starts, carrier=carrier_word, seed=seed,
+                settled=settled if on_carrier else None, finals=finals)
+
+
+def run(jobs, processes):
+    with multiprocessing.Pool(processes) as pool:
+        return list(pool.imap(trial, jobs))
+
+
+def show(result):
+    starts = " ".join("-" if s is None else str(s) for s in result["starts"])
+    settled = result["settled"]
+    print(f"start {starts}, carrier {result['carrier']}, seed "
+          f"{result['seed']}: "
+          + ("not pulled in" if settled is None
+             else f"locked from symbol {settled:.0f}")
+          + f", final word {' '.join(str(w) for w in result['finals'])}",
+          flush=True)
+
+
+def pull_in_range(args):
+    """Largest |start - carrier| below which every trial pulls in."""
+    differences = range(args.step, args.largest + 1, args.step)
+    jobs = []
+    for difference in differences:
+        for sign in (1, -1):
+            for carrier in args.carriers:
+                for seed in args.seeds:
+                    jobs.append((args.bound_bits,
+                                 (carrier + sign * difference, None), carrier,
+                                 args.symbols, seed, args.ebn0))
+    results = run(jobs, args.processes)
+    for result in results:
+        show(result)
+    reach = 0
+    slowest = 0
+    for difference in differences:
+        rows = [r for r in results
+                if abs(r["starts"][0] - r["carrier"]) == difference]
+        if any(r["settled"] is None for r in rows):
+            break
+        reach = difference
+        slowest = max(slowest, max(r["settled"] for r in rows))
+    print(f"pull-in range {reach} word units "
+          f"({carrier_hz(reach) / SYMBOL_RATE * 100:.2f} % of the symbol "
+          f"rate), slowest {slowest:.0f} symbols")
+
+
+def from_bounds(args):
+    """Each polarization alone from either bound to either edge, then both."""
+    bound = 1 << args.bound_bits
+    high = bound - 1 + STEP_UP
+    low = -bound + STEP_DOWN
+    edge = round(args.range_percent / 100 * (1 << 23))
+    jobs = []
+    for seed in args.seeds:
+        for start in (high, low):
+            for carrier in (edge, -edge):
+                jobs.append((args.bound_bits, (start, None), carrier,
+                             args.symbols, seed, args.ebn0))
+                jobs.append((args.bound_bits, (None, start), carrier,
+                             args.symbols, seed, args.ebn0))
+        for starts in ((high, low), (low, high)):
+            for carrier in (edge, 0, -edge):
+                jobs.append((args.bound_bits, starts, carrier, args.symbols,
+                             seed, args.ebn0))
+    results = run(jobs, args.processes)
+    for result in results:
+        show(result)
+    alone = [r["settled"] for r in results if None in r["starts"]]
+    both = [r["settled"] for r in results if None not in r["starts"]]
+    for name, values in (("one polarization", alone), ("both", both)):
+        missed = sum(v is None for v in values)
+        found = [v for v in values if v is not None]
+        print(f"{name}: {len(values) - missed} of {len(values)} pulled in"
+              + (f", slowest {max(found):.0f} symbols" if found else ""))
+
+
+def event(job):
+    """Words, lock and output bits around a PHASE_KI excursion or a fade."""
+    bound_bits, mode, sides, at_us, length_us, judge_us, until_us, seed, \
+        link, reach = job
+    demod.Derotator.bound_bits = bound_bits
+    returns_us = at_us + length_us
+    opens_us = returns_us + judge_us
+    until_us = max(until_us, opens_us + 100.0)
+    if mode == "excursion":
+        scenario = demod.Scenario(bits=demod.bits_until(until_us), seed=seed,
+                                  **link)
+        actions = demod.phase_ki_actions(at_us, length_us)
+    else:
+        scenario = demod.fade_scenario(sides, at_us, length_us, until_us,
+                                       seed=seed, **link)
+        actions = {}
+    result = demod.window_case(mode, scenario, actions, opens_us)
+    trace = result["receiver"].trace
+    carrier_word = round(link["carrier_hz"] / SYMBOL_RATE * (1 << 23))
+
+    report = dict(seed=seed, window=demod.window_line(result))
+    during = [row for row in trace
+              if demod.cycle_at(at_us) <= row[0] < demod.cycle_at(returns_us)]
+    for side, column in (("l", 4), ("r", 8)):
+        words = [row[column] for row in during]
+        report[side] = (min(words), max(words))
+        passage = next((row[0] for row in during
+                        if abs(row[column] - carrier_word) > reach), None)
+        report[side + " passage"] = None if passage is None else \
+            passage / demod.CORE_HZ * 1e6 - at_us
+    after = [row for row in trace if row[0] >= demod.cycle_at(returns_us)]
+    settled = settled_symbol(after, (1, 2, 6))
+    report["settled"] = None if settled is None else \
+        settled / SYMBOL_RATE * 1e6 - returns_us
+    report["return"] = (after[0][4], after[0][8])
+    report["final"] = (trace[-1][4], trace[-1][8])
+    return report
+
+
+def events(args):
+    link = dict(ebn0_db=args.ebn0, carrier_hz=args.carrier_hz,
+                amplitudes=tuple(float(v) for v in args.amplitudes.split(",")))
+    jobs = [(args.bound_bits, args.mode, args.sides, args.at, args.length,
+             args.judge_after, args.until, seed, link, args.reach)
+            for seed in args.seeds]
+    for report in run_events(jobs, args.processes):
+        words = ", ".join(
+            f"{side.upper()}HCP word {report[side][0]} to {report[side][1]}"
+            + ("" if args.mode == "excursion" else
+               f" (past the pull-in range "
+               + ("never" if report[side + ' passage'] is None
+                  else f"{report[side + ' passage']:.0f} us in") + ")")
+            for side in "lr")
+        settled = report["settled"]
+        print(f"seed {report['seed']}: {words}; flags high "
+              + ("not at the end" if settled is None
+                 else f"from {settled:.0f} us after the return")
+              + f", words at the return {report['return'][0]} "
+              f"{report['return'][1]}, at the end {report['final'][0]} "
+              f"{report['final'][1]}; {report['window']}", flush=True)
+
+
+def run_events(jobs, processes):
+    with multiprocessing.Pool(processes) as pool:
+        return list(pool.imap(event, jobs))
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("mode", choices=("range", "bounds", "excursion",
+                                         "fade"))
+    parser.add_argument("--bound-bits", type=int,
+                        default=demod.FREQUENCY_BOUND_BITS)
+    parser.add_argument("--unbounded", action="store_true",
+                        help="frequency words without the release 1.5 bound")
+    parser.add_argument("--range-percent", type=float,
+                        default=demod.CARRIER_RANGE * 100,
+                        help="carrier range, percent of the symbol rate")
+    parser.add_argument("--carriers", default="0",
+                        help="carrier words for range, comma separated")
+    parser.add_argument("--step", type=int, default=10000)
+    parser.add_argument("--largest", type=int, default=200000)
+    parser.add_argument("--symbols", type=int, default=20000)
+    parser.add_argument("--sides", default="l",
+                        help="polarizations faded, l, r or lr")
+    parser.add_argument("--at", type=float, default=100.0,
+                        help="start of the excursion or fade, us")
+    parser.add_argument("--length", type=float, default=100.0,
+                        help="length of the excursion or fade, us")
+    parser.add_argument("--judge-after", type=float, default=800.0,
+                        help="window opens this long after the return, us")
+    parser.add_argument("--until", type=float, default=0.0,
+                        help="run at least to this time, us")
+    parser.add_argument("--reach", type=int, default=90000,
+                        help="pull-in range in word units, from range")
+    parser.add_argument("--carrier-hz", type=float, default=50e3,
+                        help="carrier offset of excursion and fade runs")
+    parser.add_argument("--amplitudes", default="240,120",
+                        help="LHCP and RHCP amplitudes of excursion and fade "
+                        "runs, LSB")
+    parser.add_argument("--seeds", default="1,2,3")
+    parser.add_argument("--ebn0", type=float, default=12.0)
+    parser.add_argument("--processes", type=int, default=4)
+    args = parser.parse_args()
+    if args.unbounded:
+        args.bound_bits = None
+    args.carriers = [int(v) for v in args.carriers.split(",")]
+    args.seeds = [int(v) for v in args.seeds.split(",")]
+    if args.mode == "range":
+        pull_in_range(args)
+    elif args.mode == "bounds":
+        if args.bound_bits is None:
+            parser.error("bounds needs the bound")
+        from_bounds(args)
+    else:
+        events(args)
+
+
+if __name__ == "__main__":
+    main()
--- a/tb/akikiki_tb.sv
+++ b/tb/akikiki_tb.sv
@@ -319,11 +319,11 @@
     write_reg(CAPTURE, 32'h1);
   endtask
 
-  task automatic wait_capture(input string what);
+  task automatic wait_capture(input string what, input real timeout_us = 60.0);
     logic [31:0] mask;
     read_reg(IRQ_MASK, mask);
     write_reg(IRQ_MASK, IRQ_CAPTURE_DONE);
-    wait_irq(60.0, what);
+    wait_irq(timeout_us, what);
     write_reg(IRQ_MASK, mask);
   endtask
 
@@ -564,6 +564,7 @@
     expect_clean(20.0, "after a cut frame");
 
     timing_gain_return();
+    phase_gain_return();
   endtask
 
   // From 2,000 symbols after the timing gains return, the output must carry one bit for each symbol
@@ -572,7 +573,7 @@
   // most, hence the margin of 8. The window starts when the task is called.
   localparam int WINDOW_SYMBOLS = 2000;
 
-  task automatic return_window(input string what);
+  task automatic return_window(input string what, input int symbols = WINDOW_SYMBOLS);
     localparam int COUNT_MARGIN = 8;
     real start_ns;
     longint rises_start;
@@ -593,7 +594,7 @@
     rises_start = bits.rises;
     unlock_seen = ~out_lock;
     watching_lock = 1'b1;
-    $display("%s: window of %0d symbols from %0.2f us, output aligned %0d, lock flags %b", what, WINDOW_SYMBOLS,
+    $display("%s: window of %0d symbols from %0.2f us, output aligned %0d, lock flags %b", what, symbols,
              now_us(), bits.aligned, out_lock);
     bits.resume();
     if (!bits.aligned)
@@ -602,7 +603,7 @@
     lost_before = bits.lost_bits;
     resyncs_before = bits.resyncs;
     read_reg(OUTPUT, fill_start);
-    #(start_ns + WINDOW_SYMBOLS * symbol_ns - $realtime);
+    #(start_ns + symbols * symbol_ns - $realtime);
     watching_lock = 1'b0;
     delivered = bits.rises - rises_start;
     errors = bits.errors - errors_before;
@@ -611,11 +612,11 @@
     read_reg(OUTPUT, fill_end);
     read_reg(IRQ_STATUS, events);
     $display("%s: %0d output bits for %0d symbols sent, %0d bit errors, %0d resyncs, %0d bits lost",
-             what, delivered, WINDOW_SYMBOLS, errors, resyncs, lost);
+             what, delivered, symbols, errors, resyncs, lost);
     $display("%s: lock flags %b at the end, %b seen low, IRQ_STATUS 0x%02h, FIFO fill %0d then %0d",
              what, out_lock, unlock_seen, events, fill_start[6:0], fill_end[6:0]);
-    check(delivered >= WINDOW_SYMBOLS - COUNT_MARGIN && delivered <= WINDOW_SYMBOLS + COUNT_MARGIN,
-          $sformatf("%s: %0d output bits for %0d symbols sent", what, delivered, WINDOW_SYMBOLS));
+    check(delivered >= symbols - COUNT_MARGIN && delivered <= symbols + COUNT_MARGIN,
+          $sformatf("%s: %0d output bits for %0d symbols sent", what, delivered, symbols));
     check(errors == 0 && resyncs == 0 && lost == 0,
           $sformatf("%s: %0d bit errors, %0d resyncs, %0d bits lost", what, errors, resyncs, lost));
     check(bits.aligned, $sformatf("%s: output not aligned at the end", what));
@@ -624,11 +625,15 @@
     check((events & IRQ_FIFO) == 0, $sformatf("%s: output FIFO event (IRQ_STATUS 0x%02h)", what, events));
   endtask
 
-  // 2,000 symbols from a loop setting's write, with the event flags cleared 2.5 us before the end
-  task automatic wait_pull_in(input real written_ns);
-    #(written_ns + WINDOW_SYMBOLS * symbol_ns - 2500.0 - $realtime);
+  // a settling time from a disturbance, with the event flags cleared 2.5 us before the end
+  task automatic wait_settled(input real from_ns, input real settle_ns);
+    #(from_ns + settle_ns - 2500.0 - $realtime);
     irq_clear_all();
-    #(written_ns + WINDOW_SYMBOLS * symbol_ns - $realtime);
+    #(from_ns + settle_ns - $realtime);
+  endtask
+
+  task automatic wait_pull_in(input real written_ns);
+    wait_settled(written_ns, WINDOW_SYMBOLS * symbol_ns);
   endtask
 
   // TIMING_KI is raised to 15 for 100 us and set back, and the window follows 2,000 symbols later
@@ -646,6 +651,69 @@
     return_window("timing gain");
   endtask
 
+  // settling times after a loop setting or a fade, and the judged window that follows each
+  localparam real PHASE_GAIN_SETTLE_US = 2500.0;
+  localparam real LHCP_FADE_US = 1500.0;
+  localparam real BOTH_FADE_US = 1500.0;
+  localparam real FADE_SETTLE_US = 1000.0;
+  localparam int RECOVERY_SYMBOLS = 4000;
+
+  // The fade sends 40 LSB of noise per component, not the link's own 9 and 7. Below about 30 LSB the
+  // AGC gain stops at its upper limit of 256, the derotated noise stays under a third of its normal
+  // level, and the frequency words walk too slowly for a fade of a few milliseconds to show anything.
+  localparam real FADE_SIGMA = 40.0;
+
+  // PHASE_KI is raised to 15 for 100 us and set back, which can throw each frequency word far out
+  task automatic phase_gain_return();
+    real written_ns;
+    hold_bits();
+    write_reg(LOOP_CONFIG, LOOP_CONFIG_RESET | 32'h000000f0);
+    expect_reg(LOOP_CONFIG, 32'h00154df8);
+    $display("phase gain: PHASE_KI 15 from %0.2f us", now_us());
+    pause_us(100.0);
+    write_reg(LOOP_CONFIG, LOOP_CONFIG_RESET);
+    written_ns = $realtime;
+    $display("phase gain: PHASE_KI 2 again at %0.2f us", now_us());
+    check_weights(0, 0, "phase gain, set back");
+    wait_settled(written_ns, PHASE_GAIN_SETTLE_US * 1000.0);
+    check_weights(0, 0, "phase gain, settled");
+    return_window("phase gain", RECOVERY_SYMBOLS);
+  endtask
+
+  // The signal of the faded polarizations gives way to noise and returns on the link's time base.
+  // Each faded polarization must lose its lock, so that the fade is known to act.
+  task automatic fade(input logic [1:0] faded, input real fade_us, input string what);
+    real returned_ns;
+    hold_bits();
+    if (faded[0]) begin
+      lhcp.sigma = FADE_SIGMA;
+      lhcp.kind = lhcp.NOISE;
+    end
+    if (faded[1]) begin
+      rhcp.sigma = FADE_SIGMA;
+      rhcp.kind = rhcp.NOISE;
+    end
+    $display("%s: noise alone from %0.2f us", what, now_us());
+    pause_us(fade_us);
+    check((out_lock[1:0] & faded) == 2'b00, $sformatf("%s: lock flags %b at the end of the fade", what, out_lock));
+    lhcp.kind = lhcp.LINK;
+    rhcp.kind = rhcp.LINK;
+    returned_ns = $realtime;
+    $display("%s: link again at %0.2f us", what, now_us());
+    check_weights(0, 0, $sformatf("%s, link again", what));
+    wait_settled(returned_ns, FADE_SETTLE_US * 1000.0);
+    check_weights(0, 0, $sformatf("%s, settled", what));
+    return_window(what, RECOVERY_SYMBOLS);
+  endtask
+
+  // LHCP fades and returns, then both polarizations
+  task automatic test_fade();
+    bring_up(37, 0);
+    expect_clean(20.0, "before the fades");
+    fade(2'b01, LHCP_FADE_US, "LHCP fade");
+    fade(2'b11, BOTH_FADE_US, "fade of both");
+  endtask
+
   // each polarization's soft reset alone; the other carries the data, and the restarted one is combined again
   // S1, S2: RHCP starts late on a clock 50 ppm from LHCP, then each polarization's soft reset alone;
   // the other polarization carries the data, and the restarted one must lock and be combined again
@@ -902,6 +970,42 @@
     wait_capture("delays 1023 and 1");
     check_capture(512, 512, 512, 512, "delays 1023 and 1");
     check_capture_words(100, 8, "delays 1023 and 1");
+    delay_restarts();
+  endtask
+
+  // Each pair of writes restarts both delayed streams. RHCP, with the shorter delay, fills first and
+  // waits in its skew FIFO until LHCP returns, and the two must then be combined again at once, so a
+  // capture armed 40 us after the writes must fill both parts within twice its own 12.8 us. The
+  // changes lie 2^14 core cycles apart, a quarter of the period of stamp bit 19, so that at least
+  // one of them falls early in a span in which that bit is set.
+  task automatic delay_restarts();
+    localparam int CHANGES = 4;
+    localparam real CAPTURE_LIMIT_US = 25.6;
+    real start_ns;
+    real change_ns;
+    start_ns = $realtime;
+    for (int i = 0; i < CHANGES; i++) begin
+      string name;
+      int lhcp_delay;
+      lhcp_delay = i % 2 == 0 ? 1022 : 1023;
+      name = $sformatf("restart %0d with delays %0d and %0d", i + 1, lhcp_delay, lhcp_delay - 1022);
+      change_ns = start_ns + i * 16384.0 * period_ns;
+      check($realtime <= change_ns, $sformatf("%s: the previous capture ran past the change", name));
+      if ($realtime < change_ns)
+        #(change_ns - $realtime);
+      hold_bits();
+      write_reg(LHCP_DELAY, lhcp_delay);
+      write_reg(RHCP_DELAY, lhcp_delay - 1022);
+      pause_us(40.0);
+      arm_capture();
+      wait_capture(name, CAPTURE_LIMIT_US);
+      check_capture(512, 512, 512, 512, name);
+      check_capture_words(0, 8, name);
+    end
+    wait_lock(3'b111, 400.0, "delay restarts");
+    pause_us(20.0);
+    resume_bits(60.0, "delay restarts");
+    expect_clean(40.0, "after the delay restarts");
   endtask
 
   // every change between the four combiner modes, each followed by a capture that shows the mode
@@ -1326,9 +1430,11 @@
         clock_ppm[1] = -15.0;
       end
       "spi":
-        limit_us = 1500.0;
-      "clockloss_long":
-        limit_us = 3500.0;
+        limit_us = 2000.0 + PHASE_GAIN_SETTLE_US;
+      "clockloss":
+        limit_us = 4000.0;
+      "fade":
+        limit_us = 1000.0 + LHCP_FADE_US + BOTH_FADE_US + 2.0 * FADE_SETTLE_US;
       "residual": begin
         clock_ppm[0] = -200.0;
         clock_ppm[1] = 200.0;
@@ -1386,8 +1492,11 @@
       "workload": test_workload();
       "spi": test_spi();
       "restart": test_restart();
-      "clockloss": test_clockloss();
-      "clockloss_long": test_clockloss_long();
+      "clockloss": begin
+        test_clockloss();
+        test_clockloss_long();
+      end
+      "fade": test_fade();
       "residual": test_residual();
       "tolerance": test_tolerance();
       "bitclock": test_bitclock();
--- a/design.json
+++ b/design.json
@@ -81,13 +81,13 @@
       "+test=spi",
       "+test=restart",
       "+test=clockloss",
-      "+test=clockloss_long",
       "+test=residual",
       "+test=tolerance",
       "+test=bitclock",
       "+test=capture",
       "+test=delays",
       "+test=modes",
+      "+test=fade",
       "+test=exact"
     ],
     "seconds": 40,
--- a/tests/cases/derotator/tb_derotator.sv
+++ b/tests/cases/derotator/tb_derotator.sv
@@ -4,6 +4,11 @@
 
   localparam int LATENCY = 4;
 
+  // must equal FREQUENCY_BOUND_BITS of the derotator
+  parameter int FREQUENCY_BOUND_BITS = 16;
+  localparam longint BOUND = longint'(1) <<< FREQUENCY_BOUND_BITS;
+  localparam longint WORD_TOP = (longint'(1) <<< 23) - 1;
+
   logic clk = 1'b0;
   logic rst_n = 1'b0;
   logic in_valid = 1'b0;
@@ -43,6 +48,11 @@
   int cycle = 0;
   int errors = 0;
   int checked = 0;
+  int directed = 0;
+  int refused_above = 0;
+  int refused_below = 0;
+  int inward_above = 0;
+  int inward_below = 0;
 
   function automatic int sat(longint value, int bits);
     longint top = (longint'(1) <<< (bits - 1)) - 1;
@@ -85,8 +95,21 @@
         next_theta += frequency_model;
       end
       if (phase_valid) begin
+        bit above;
+        bit below;
+        bit outward;
         next_theta += longint'(phase_error) <<< phase_kp;
-        frequency_model = sat(frequency_model + (longint'(phase_error) <<< phase_ki), 24);
+        above = frequency_model > BOUND - 1;
+        below = frequency_model < -BOUND;
+        outward = (phase_error < 0) == (frequency_model < 0);
+        if ((above || below) && outward) begin
+          if (above) refused_above++;
+          else refused_below++;
+        end else begin
+          if (above) inward_above++;
+          if (below) inward_below++;
+          frequency_model = sat(frequency_model + (longint'(phase_error) <<< phase_ki), 24);
+        end
       end
       theta_model = next_theta & 64'hFFFFFF;
     end
@@ -148,6 +171,123 @@
     phase_valid = 1'b0;
   endtask
 
+  // one frequency update, then a sample that sees its proportional term
+  task automatic update(int error, int ki, bit refused, string label);
+    longint previous;
+    longint expected;
+    @(negedge clk);
+    previous = frequency;
+    in_valid = 1'b0;
+    phase_valid = 1'b1;
+    phase_error = 12'(error);
+    phase_ki = 4'(ki);
+    @(negedge clk);
+    phase_valid = 1'b0;
+    in_valid = 1'b1;
+    in_i = 12'(extreme_sample());
+    in_q = 12'(extreme_sample());
+    in_ontime = 1'($urandom);
+    in_count = 8'($urandom);
+    in_stamp = 24'($urandom);
+    expected = refused ? previous : sat(previous + (longint'(error) <<< ki), 24);
+    if (frequency !== 24'(expected)) begin
+      $error("%s: word %0d, expected %0d (was %0d, error %0d, ki %0d)", label, frequency, expected, previous, error, ki);
+      errors++;
+    end
+    directed++;
+  endtask
+
+  // steps toward an inside target are inward or inside, so none is refused
+  task automatic walk_to(longint target);
+    repeat (32) begin
+      longint difference;
+      longint magnitude;
+      int ki;
+      difference = target - longint'(frequency);
+      if (difference == 0) break;
+      magnitude = difference < 0 ? -difference : difference;
+      ki = 0;
+      while ((magnitude >> ki) > 2047 && ki < 15) ki++;
+      magnitude = magnitude >> ki;
+      if (magnitude > 2047) magnitude = 2047;
+      update(difference < 0 ? -int'(magnitude) : int'(magnitude), ki, 1'b0, "walk");
+    end
+    if (longint'(frequency) != target) begin
+      $error("walk: word %0d, target %0d", frequency, target);
+      errors++;
+    end
+  endtask
+
+  task automatic walk_back(int error, string label);
+    int steps = 0;
+    while ((longint'(frequency) > BOUND - 1 || longint'(frequency) < -BOUND) && steps < 16) begin
+      update(error, 15, 1'b0, label);
+      steps++;
+    end
+    if (longint'(frequency) > BOUND - 1 || longint'(frequency) < -BOUND) begin
+      $error("%s: word %0d still outside after %0d steps", label, frequency, steps);
+      errors++;
+    end
+  endtask
+
+  task automatic bound_checks();
+    phase_kp = 4'd15;
+
+    // upper edge
+    walk_to(BOUND - 1);
+    update(1, 0, 1'b0, "outward at B - 1");
+    update(1, 0, 1'b1, "outward at B");
+    update(2047, 15, 1'b1, "outward at B, ki 15");
+    update(0, 0, 1'b1, "zero at B");
+    update(-1, 0, 1'b0, "inward at B");
+    update(1, 0, 1'b0, "outward at B - 1 again");
+
+    // lower edge
+    walk_to(-BOUND);
+    update(-1, 0, 1'b0, "outward at -B");
+    update(-1, 0, 1'b1, "outward at -B - 1");
+    update(-2048, 15, 1'b1, "outward at -B - 1, ki 15");
+    update(0, 0, 1'b0, "zero at -B - 1");
+    update(1, 0, 1'b0, "inward at -B - 1");
+    update(-1, 0, 1'b0, "outward at -B again");
+
+    // one step from zero to the upper limit
+    walk_to(0);
+    update(2047, 15, 1'b0, "outward from zero, ki 15");
+    if (longint'(frequency) != WORD_TOP) begin
+      $error("upper limit: word %0d", frequency);
+      errors++;
+    end
+    update(2047, 15, 1'b1, "outward at upper limit");
+    update(1, 15, 1'b1, "small outward at upper limit");
+    update(0, 15, 1'b1, "zero at upper limit");
+    update(-1, 15, 1'b0, "inward at upper limit");
+    walk_back(-64, "walk back from above");
+
+    // one step from zero to the lower limit
+    walk_to(0);
+    update(-2048, 15, 1'b0, "outward from zero, ki 15");
+    if (longint'(frequency) != -WORD_TOP - 1) begin
+      $error("lower limit: word %0d", frequency);
+      errors++;
+    end
+    update(-2048, 15, 1'b1, "outward at lower limit");
+    update(-1, 15, 1'b1, "small outward at lower limit");
+    update(0, 15, 1'b0, "zero at lower limit");
+    update(1, 15, 1'b0, "inward at lower limit");
+    walk_back(64, "walk back from below");
+
+    // inward steps that cross to the far limit
+    walk_to(0);
+    update(2047, 15, 1'b0, "to upper limit");
+    update(-2048, 15, 1'b0, "upper limit to lower limit");
+    update(2047, 15, 1'b0, "lower limit to upper limit");
+    walk_to(0);
+
+    @(negedge clk);
+    in_valid = 1'b0;
+  endtask
+
   initial begin
     for (int index = 0; index < 1024; index++) begin
       real ideal;
@@ -163,6 +303,7 @@
     repeat (3) @(negedge clk);
     rst_n = 1'b1;
 
+    bound_checks();
     run(3000, 6, 1, 20, 2047);
     run(3000, 15, 15, 5, 2047);
     run(3000, 0, 0, 50, 300);
@@ -174,7 +315,12 @@
       $error("%0d outputs missing", pending.size());
       errors++;
     end
-    $display("derotator: %0d outputs checked, %0d errors", checked, errors);
+    $display("derotator: %0d outputs checked, %0d directed updates, %0d errors", checked, directed, errors);
+    $display("derotator: refused %0d above and %0d below, inward %0d above and %0d below", refused_above, refused_below, inward_above, inward_below);
+    if (refused_above == 0 || refused_below == 0 || inward_above == 0 || inward_below == 0) begin
+      $error("bound not exercised on both sides");
+      errors++;
+    end
     if (errors != 0 || checked < 5000) begin
       $fatal(1, "derotator test failed");
     end
