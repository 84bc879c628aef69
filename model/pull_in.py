#!/usr/bin/env python3
"""Carrier loop pull-in from a preset word, a PHASE_KI excursion or a fade."""

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import demod  # noqa: E402

SYMBOL_RATE = 20e6

# largest step of the word at PHASE_KI = 2
STEP_UP = 2047 << 2


def carrier_hz(word):
    return word / (1 << 23) * SYMBOL_RATE


def settled_symbol(trace, columns):
    """First symbol from which every flag in columns stays high to the end."""
    settled = None
    for row in trace:
        if all(row[c] for c in columns):
            if settled is None:
                settled = row[0]
        else:
            settled = None
    return None if settled is None else settled / demod.CORE_HZ * SYMBOL_RATE


def trial(job):
    bound_bits, starts, carrier_word, symbols, seed, ebn0_db = job
    demod.Derotator.bound_bits = bound_bits
    scenario = demod.Scenario(bits=symbols + 40, seed=seed, ebn0_db=ebn0_db,
                              carrier_hz=carrier_hz(carrier_word))
    sides = [side for side, start in zip("lr", starts) if start is not None]
    for side in "lr":
        if side not in sides:
            scenario.arrivals.pop(side)
    receiver = demod.Receiver(None, demod.STATES, (37, 0))
    receiver.run(scenario.arrivals, scenario.cycles,
                 demod.pull_in_actions(dict(zip("lr", starts))))
    columns = [1] + [2 if side == "l" else 6 for side in sides]
    settled = settled_symbol(receiver.trace, columns)

    # the word must end at the carrier, not parked at the bound or an alias
    tail = receiver.trace[-len(receiver.trace) // 5:]
    finals = []
    for side in sides:
        column = 4 if side == "l" else 8
        finals.append(round(sum(row[column] for row in tail) / len(tail)))
    on_carrier = all(abs(word - carrier_word) < STEP_UP for word in finals)
    return dict(starts=starts, carrier=carrier_word, seed=seed,
                settled=settled if on_carrier else None, finals=finals)


def run(jobs, processes):
    with multiprocessing.Pool(processes) as pool:
        return list(pool.imap(trial, jobs))


def show(result):
    starts = " ".join("-" if s is None else str(s) for s in result["starts"])
    settled = result["settled"]
    print(f"start {starts}, carrier {result['carrier']}, seed "
          f"{result['seed']}: "
          + ("not pulled in" if settled is None
             else f"locked from symbol {settled:.0f}")
          + f", final word {' '.join(str(w) for w in result['finals'])}",
          flush=True)


def pull_in_range(args):
    """Largest |start - carrier| below which every trial pulls in."""
    differences = range(args.step, args.largest + 1, args.step)
    jobs = []
    for difference in differences:
        for sign in (1, -1):
            for carrier in args.carriers:
                for seed in args.seeds:
                    jobs.append((args.bound_bits,
                                 (carrier + sign * difference, None), carrier,
                                 args.symbols, seed, args.ebn0))
    results = run(jobs, args.processes)
    for result in results:
        show(result)
    reach = 0
    slowest = 0
    for difference in differences:
        rows = [r for r in results
                if abs(r["starts"][0] - r["carrier"]) == difference]
        if any(r["settled"] is None for r in rows):
            break
        reach = difference
        slowest = max(slowest, max(r["settled"] for r in rows))
    print(f"pull-in range {reach} word units "
          f"({carrier_hz(reach) / SYMBOL_RATE * 100:.2f} % of the symbol "
          f"rate), slowest {slowest:.0f} symbols")


def from_bounds(args):
    """Each polarization alone from either bound to either edge, then both."""
    bound = 1 << args.bound_bits
    high = bound - 1
    low = -bound
    edge = round(args.range_percent / 100 * (1 << 23))
    jobs = []
    for seed in args.seeds:
        for start in (high, low):
            for carrier in (edge, -edge):
                jobs.append((args.bound_bits, (start, None), carrier,
                             args.symbols, seed, args.ebn0))
                jobs.append((args.bound_bits, (None, start), carrier,
                             args.symbols, seed, args.ebn0))
        for starts in ((high, low), (low, high)):
            for carrier in (edge, 0, -edge):
                jobs.append((args.bound_bits, starts, carrier, args.symbols,
                             seed, args.ebn0))
    results = run(jobs, args.processes)
    for result in results:
        show(result)
    alone = [r["settled"] for r in results if None in r["starts"]]
    both = [r["settled"] for r in results if None not in r["starts"]]
    for name, values in (("one polarization", alone), ("both", both)):
        missed = sum(v is None for v in values)
        found = [v for v in values if v is not None]
        print(f"{name}: {len(values) - missed} of {len(values)} pulled in"
              + (f", slowest {max(found):.0f} symbols" if found else ""))


def event(job):
    """Words, lock and output bits around a PHASE_KI excursion or a fade."""
    bound_bits, mode, sides, at_us, length_us, judge_us, until_us, seed, \
        link, reach = job
    demod.Derotator.bound_bits = bound_bits
    returns_us = at_us + length_us
    opens_us = returns_us + judge_us
    until_us = max(until_us, opens_us + 100.0)
    if mode == "excursion":
        scenario = demod.Scenario(bits=demod.bits_until(until_us), seed=seed,
                                  **link)
        actions = demod.phase_ki_actions(at_us, length_us)
    else:
        scenario = demod.fade_scenario(sides, at_us, length_us, until_us,
                                       seed=seed, **link)
        actions = {}
    result = demod.window_case(mode, scenario, actions, opens_us)
    trace = result["receiver"].trace
    carrier_word = round(link["carrier_hz"] / SYMBOL_RATE * (1 << 23))

    report = dict(seed=seed, window=demod.window_line(result))
    during = [row for row in trace
              if demod.cycle_at(at_us) <= row[0] < demod.cycle_at(returns_us)]
    for side, column in (("l", 4), ("r", 8)):
        words = [row[column] for row in during]
        report[side] = (min(words), max(words))
        passage = next((row[0] for row in during
                        if abs(row[column] - carrier_word) > reach), None)
        report[side + " passage"] = None if passage is None else \
            passage / demod.CORE_HZ * 1e6 - at_us
    after = [row for row in trace if row[0] >= demod.cycle_at(returns_us)]
    settled = settled_symbol(after, (1, 2, 6))
    report["settled"] = None if settled is None else \
        settled / SYMBOL_RATE * 1e6 - returns_us
    report["return"] = (after[0][4], after[0][8])
    report["final"] = (trace[-1][4], trace[-1][8])
    return report


def events(args):
    link = dict(ebn0_db=args.ebn0, carrier_hz=args.carrier_hz,
                amplitudes=tuple(float(v) for v in args.amplitudes.split(",")))
    jobs = [(args.bound_bits, args.mode, args.sides, args.at, args.length,
             args.judge_after, args.until, seed, link, args.reach)
            for seed in args.seeds]
    for report in run_events(jobs, args.processes):
        words = ", ".join(
            f"{side.upper()}HCP word {report[side][0]} to {report[side][1]}"
            + ("" if args.mode == "excursion" else
               f" (past the pull-in range "
               + ("never" if report[side + ' passage'] is None
                  else f"{report[side + ' passage']:.0f} us in") + ")")
            for side in "lr")
        settled = report["settled"]
        print(f"seed {report['seed']}: {words}; flags high "
              + ("not at the end" if settled is None
                 else f"from {settled:.0f} us after the return")
              + f", words at the return {report['return'][0]} "
              f"{report['return'][1]}, at the end {report['final'][0]} "
              f"{report['final'][1]}; {report['window']}", flush=True)


def run_events(jobs, processes):
    with multiprocessing.Pool(processes) as pool:
        return list(pool.imap(event, jobs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("range", "bounds", "excursion",
                                         "fade"))
    parser.add_argument("--bound-bits", type=int,
                        default=demod.FREQUENCY_BOUND_BITS)
    parser.add_argument("--unbounded", action="store_true",
                        help="frequency words without the bound")
    parser.add_argument("--range-percent", type=float,
                        default=demod.CARRIER_RANGE * 100,
                        help="carrier range, percent of the symbol rate")
    parser.add_argument("--carriers", default="0",
                        help="carrier words for range, comma separated")
    parser.add_argument("--step", type=int, default=10000)
    parser.add_argument("--largest", type=int, default=200000)
    parser.add_argument("--symbols", type=int, default=20000)
    parser.add_argument("--sides", default="l",
                        help="polarizations faded, l, r or lr")
    parser.add_argument("--at", type=float, default=100.0,
                        help="start of the excursion or fade, us")
    parser.add_argument("--length", type=float, default=100.0,
                        help="length of the excursion or fade, us")
    parser.add_argument("--judge-after", type=float, default=800.0,
                        help="window opens this long after the return, us")
    parser.add_argument("--until", type=float, default=0.0,
                        help="run at least to this time, us")
    parser.add_argument("--reach", type=int, default=90000,
                        help="pull-in range in word units, from range")
    parser.add_argument("--carrier-hz", type=float, default=50e3,
                        help="carrier offset of excursion and fade runs")
    parser.add_argument("--amplitudes", default="240,120",
                        help="LHCP and RHCP amplitudes of excursion and fade "
                        "runs, LSB")
    parser.add_argument("--seeds", default="1,2,3")
    parser.add_argument("--ebn0", type=float, default=12.0)
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    if args.unbounded:
        args.bound_bits = None
    args.carriers = [int(v) for v in args.carriers.split(",")]
    args.seeds = [int(v) for v in args.seeds.split(",")]
    if args.mode == "range":
        pull_in_range(args)
    elif args.mode == "bounds":
        if args.bound_bits is None:
            parser.error("bounds needs the bound")
        from_bounds(args)
    else:
        events(args)


if __name__ == "__main__":
    main()
