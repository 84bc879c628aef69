#!/usr/bin/env python3
import argparse
import collections
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
ENABLE_CELL = "sg13g2_nand2b_1"
INSTANCE = re.compile(r"^  (\w+) +(\\\S+ |[\w$\[\].]+) *\((.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.S)


def fail(message):
    sys.exit(f"gate_test_pins: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scan-enable", default="scan_en", help="the level's scan enable port")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{args.netlist} is not a flat netlist of one module")

    instances = []
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins, match.span(3)))
    if not instances:
        fail(f"no instance read from {args.netlist}")

    # scan enable net, behind the input pad where the level has a pad ring
    scan_enable = args.scan_enable
    for cell, name, pins, _ in instances:
        if cell.startswith("sg13g2_IOPadIn") and pins.get("pad") == args.scan_enable:
            scan_enable = pins["p2c"]
    if not re.search(rf"^\s*(input|wire)\s+(\[.*?\]\s*)?{re.escape(scan_enable)}\s*;", text, re.M):
        fail(f"scan enable net {scan_enable} is not declared")

    resets = collections.defaultdict(set)
    for cell, name, pins, _ in instances:
        if "CLK" in pins and cell != GATE_CELL:
            resets[pins["CLK"]].add(pins.get("RESET_B", ""))

    # Synthesis ties the test pin of the gates that it infers low. It is driven here by the scan
    # enable or the inverted reset of the gate's registers, so that every register shifts and every
    # gate is open while the reset is asserted: a reset that is low from power-up gives the
    # registers no edge otherwise.
    gates = [(name, pins, span) for cell, name, pins, span in instances if cell == GATE_CELL]
    tied = [gate for gate in gates if gate[1].get("SCE") != scan_enable]
    enables = {}
    edits = []
    for name, pins, span in tied:
        behind = resets.get(pins.get("GCLK"), set())
        if not behind:
            fail(f"clock gate {name} drives no register")
        if len(behind) > 1:
            fail(f"clock gate {name} drives registers of several resets: {sorted(behind)}")
        reset = behind.pop()
        if reset and reset not in enables:
            enables[reset] = f"gate_test_enable_{len(enables)}"
        net = enables[reset] if reset else scan_enable
        body = text[span[0]:span[1]]
        new_body, count = re.subn(r"\.SCE\(.*?\)", f".SCE({net})", body, flags=re.S)
        if count != 1:
            fail(f"clock gate {name} has no test pin")
        edits.append((span, new_body))

    for (start, end), body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    first = INSTANCE.search(text).start()
    wires = "".join(f"  wire {net};\n" for net in enables.values())
    cells = "".join(f"  {ENABLE_CELL} {net}_cell (\n    .A_N({scan_enable}),\n    .B({reset}),\n"
                    f"    .Y({net})\n  );\n" for reset, net in enables.items())
    end = text.rindex("endmodule")
    text = text[:first] + wires + text[first:end] + cells + text[end:]
    open(args.output, "w").write(text)
    print(f"gate_test_pins: {len(gates)} clock gates, {len(tied)} wired to {scan_enable}"
          f" and {len(enables)} reset nets")


if __name__ == "__main__":
    main()
