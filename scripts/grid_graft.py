#!/usr/bin/env python3
"""A routed DEF with the VDD and VSS wiring of another DEF of the same floorplan, for the drop analysis
of a candidate grid before the candidate is routed."""
import argparse
import re
import sys


def via_section(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("VIAS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END VIAS"))
    vias = {}
    body = None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            body = [line]
            vias[match.group(1)] = body
        elif body is not None:
            body.append(line)
    return start, end, vias


def supply(lines, net):
    start = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS"))
    first = next((index for index in range(start, len(lines)) if re.match(rf"\s*- {net} ", lines[index])), None)
    if first is None:
        sys.exit(f"no special net {net}")
    last = next(index for index in range(first, len(lines)) if lines[index].rstrip().endswith(";"))
    return first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed DEF whose cells and signal wires are kept")
    parser.add_argument("--grid", required=True, help="DEF of the same floorplan with the candidate grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.routed) as source:
        routed = source.read().split("\n")
    with open(args.grid) as source:
        grid = source.read().split("\n")

    # vias of both, where one name must mean one via
    start, end, vias = via_section(routed)
    _, _, candidate = via_section(grid)
    for name, body in candidate.items():
        if name in vias and [line.strip() for line in vias[name]] != [line.strip() for line in body]:
            sys.exit(f"via {name} differs between the two files")
        vias.setdefault(name, body)
    routed = routed[:start] + [f"VIAS {len(vias)} ;"] + [line for body in vias.values() for line in body] + \
        ["END VIAS"] + routed[end + 1:]

    for net in ("VDD", "VSS"):
        first, last = supply(routed, net)
        grid_first, grid_last = supply(grid, net)
        routed = routed[:first] + grid[grid_first:grid_last + 1] + routed[last + 1:]

    with open(args.out, "w") as output:
        output.write("\n".join(routed))


if __name__ == "__main__":
    main()
