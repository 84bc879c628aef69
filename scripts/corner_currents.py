#!/usr/bin/env python3
"""Core supply current of the workload at each corner, and its ratio to the typical corner's."""
import argparse
import json
import re
import sys


def volts_of(corner):
    match = re.search(r"_(\d+)p(\d+)V_", corner)
    if not match:
        raise ValueError(f"corner {corner} names no supply")
    return float(f"{match.group(1)}.{match.group(2)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the power sessions, one per corner")
    parser.add_argument("--typical", required=True, help="corner whose currents the drop analysis used")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scale", required=True, help="JSON written for the power grid check")
    args = parser.parse_args()

    lines = []
    failures = 0

    def verdict(ok, item, detail):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        print(lines[-1])
        failures += 0 if ok else 1

    corners = {}
    for path in args.logs:
        try:
            text = open(path).read()
        except OSError as error:
            verdict(False, "corner_currents/inputs", f"{path} not read: {error}")
            continue
        match = re.search(r"^POWER (\S+)/(\S+)/(\S+) core (\S+) block (\S+) sram (\S+) pads (\S+) leakage (\S+)", text, re.M)
        if not match or re.search(r"^FAIL ", text, re.M):
            verdict(False, "corner_currents/inputs", f"{path} gives no power or holds a failure")
            continue
        corner = match.group(3)
        core, block, sram, pads, leakage = (float(value) for value in match.groups()[3:])
        try:
            volts = volts_of(corner)
        except ValueError as error:
            verdict(False, "corner_currents/inputs", str(error))
            continue
        corners[corner] = {"volts": volts, "core_mw": 1e3 * core, "block_mw": 1e3 * block, "sram_mw": 1e3 * sram,
                           "pads_mw": 1e3 * pads, "leakage_mw": 1e3 * leakage, "current_ma": 1e3 * core / volts}

    if args.typical not in corners or len(corners) < 2:
        verdict(False, "corner_currents/inputs", f"the typical corner {args.typical} and another are needed, "
                                                 f"read {sorted(corners)}")
    else:
        typical = corners[args.typical]["current_ma"]
        for corner, figures in sorted(corners.items()):
            figures["ratio"] = figures["current_ma"] / typical
            verdict(True, f"corner_currents/{corner}",
                    f"{figures['core_mw']:.3f} mW in the core at {figures['volts']} V is {figures['current_ma']:.3f} mA "
                    f"per rail, {figures['ratio']:.4f} times the typical corner's (leakage {figures['leakage_mw']:.3f} mW, "
                    f"partition {figures['block_mw']:.3f} mW, SRAMs {figures['sram_mw']:.3f} mW; pads "
                    f"{figures['pads_mw']:.3f} mW left out)")
        worst = max(corners, key=lambda corner: corners[corner]["current_ma"])
        with open(args.scale, "w") as output:
            json.dump({"corner": worst, "scale": corners[worst]["ratio"], "corners": corners}, output, indent=1)
        verdict(True, "corner_currents/worst", f"{worst} draws the most, {corners[worst]['ratio']:.4f} times the "
                                               f"typical corner's current")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
