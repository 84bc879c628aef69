#!/usr/bin/env python3
"""Logic cell counts by unit of a flat netlist whose cell names carry their instance path."""
import argparse
import re
import sys
from collections import Counter

NOT_LOGIC = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_|RM_IHPSG13_|sg13g2_fill|sg13g2_decap)")
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(path, depth):
    levels = path.split("/")[:-1]
    if levels and levels[0] == "u_core":
        levels = levels[1:]
    if levels and levels[0] in ("u_lhcp", "u_rhcp"):
        levels = ["u_lhcp|u_rhcp"] + levels[1:2]
    return "/".join(levels[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--skip", action="append", default=[], help="master names left out, such as black boxes")
    args = parser.parse_args()

    counts = Counter()
    registers = Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            if NOT_LOGIC.match(master) or master in args.skip:
                continue
            path = name.lstrip("\\")
            unit = unit_of(path, args.depth)
            counts[unit] += 1
            if re.match(r"sg13g2_s?dfr", master):
                registers[unit] += 1
    if not counts:
        sys.exit(f"no logic cells found in {args.netlist}")
    width = max(len(unit) for unit in counts)
    print(f"{'unit':{width}}  {'cells':>7}  {'registers':>9}")
    for unit in sorted(counts):
        print(f"{unit:{width}}  {counts[unit]:7d}  {registers[unit]:9d}")
    print(f"{'total':{width}}  {sum(counts.values()):7d}  {sum(registers.values()):9d}")


if __name__ == "__main__":
    main()
