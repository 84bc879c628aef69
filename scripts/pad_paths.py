#!/usr/bin/env python3
"""Delay cells, buffers and inverters between each input pad and the logic it reaches, from a netlist."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
DELAY = re.compile(r"^sg13g2_dlygate")
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
OUTPUTS = {"X", "Y"}


def read_netlist(path):
    """Cells by instance and the input pins on each net."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS and pin not in ("p2c", "c2p") and net:
                loads[net].append((name, pin))
    return cells, loads


def walk(net, cells, loads):
    """Delay cells and repeaters in the fan-out of NET up to the first other cell on each branch."""
    delays = []
    repeaters = []
    ends = set()
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if DELAY.match(master) or REPEATER.match(master):
                (delays if DELAY.match(master) else repeaters).append(name)
                nets.extend(pins[out] for out in OUTPUTS if out in pins)
            else:
                ends.add(f"{name.lstrip(chr(92))}/{pin}")
    return delays, repeaters, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--sample-ports", default=r"^[lr]hcp_data\[")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    pads = [(pins["pad"], name, pins.get("p2c", "")) for name, (master, pins) in cells.items()
            if master == "sg13g2_IOPadIn" and "pad" in pins]
    if not pads:
        print(f"FAIL pad_paths/{args.label}: no input pad in {args.netlist}")
        return 1

    lines = [f"# pad input paths of {args.label}, read from {args.netlist}",
             "port\tpad\tdelay_cells\tbuffers_and_inverters\tloads"]
    failures = []
    total_delays = 0
    sample_delays = 0
    for port, pad, net in sorted(pads):
        if not net:
            failures.append(f"{port}: pad {pad} drives no net")
            continue
        delays, repeaters, ends = walk(net, cells, loads)
        if not ends:
            failures.append(f"{port}: no load behind pad {pad}")
        total_delays += len(delays)
        if re.match(args.sample_ports, port):
            sample_delays += len(delays)
            if delays or repeaters:
                failures.append(f"{port}: {len(delays)} delay cells and {len(repeaters)} buffers or inverters "
                                f"between the sample pad and its registers")
        lines.append(f"{port}\t{pad.lstrip(chr(92))}\t{len(delays)}\t{len(repeaters)}\t{len(ends)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{args.label}: {len(pads)} input pads, {total_delays} delay cells on their paths, "
          f"{sample_delays} on the sample pads' paths")
    for message in failures:
        print(f"FAIL pad_paths/{args.label}: {message}")
    if failures:
        return 1
    print(f"PASS pad_paths/{args.label}: no cell between a sample pad and its registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
