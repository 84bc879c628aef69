#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, written as Tcl data for the ECO."""

import argparse
import fnmatch
import re
import sys


def read_lef_pins(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_sequential(path):
    sequential = set()
    name = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if found:
            name = found.group(1)
        elif name and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(name)
        elif name and "clock_gating_integrated_cell" in line:
            sequential.add(name)
    return sequential


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} of a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:]
    instances = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            ports.update(re.findall(r"([A-Za-z_][A-Za-z0-9_]*)\s*$", words[1]))
            continue
        if words[0] in ("wire", "assign", "endmodule", "module"):
            if words[0] == "assign":
                raise SystemExit(f"eco_cones: assignment not handled: {statement[:80]}")
            continue
        master = words[0]
        rest = words[1]
        if rest.startswith("\\"):
            end = rest.index(" ")
            name = rest[1:end]
        else:
            end = rest.index("(")
            name = rest[:end].strip()
        pins = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", rest[end:]):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (master, pins)
    return instances, ports


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for sequential cells")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    sequential = read_sequential(args.liberty)
    instances, ports = read_netlist(args.netlist)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]

    def combinational(master):
        return master.startswith("sg13g2_") and master in directions and master not in sequential \
            and not master.startswith("sg13g2_IOPad")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    registers = sorted(name for name, (master, _) in instances.items()
                       if master in sequential and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            raise SystemExit(f"eco_cones: pattern {pattern} matches no register")

    # walk back from each D pin to registers, macros, pads and ports
    cone = set()
    leaves = {}
    pending = [instances[name][1]["D"] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            if net not in ports:
                raise SystemExit(f"eco_cones: net {net} has no driver and is no port")
            leaves[net] = ("port", net, "")
            continue
        name, pin = drivers[net]
        master, pins = instances[name]
        if not combinational(master):
            leaves[net] = ("pin", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) == "INPUT":
                pending.append(input_net)

    internal = {}
    for name in sorted(cone):
        for pin, net in instances[name][1].items():
            if net not in leaves:
                internal.setdefault(net, len(internal))

    with open(args.output, "w") as out:
        out.write("# generated by flow/eco_cones.py from " + args.netlist.split("/")[-1] + "\n")
        out.write("set eco_registers {\n")
        for name in registers:
            out.write(f"  {{{tcl_word(name)} {tcl_word(instances[name][1]['D'])}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\nset eco_nets {\n")
        for net, index in sorted(internal.items(), key=lambda item: item[1]):
            out.write(f"  {{{tcl_word(net)} {index}}}\n")
        out.write("}\nset eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, pins = instances[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{index} {master} {{{connections}}}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(registers)} registers, {len(cone)} cells, {len(leaves)} leaf nets, "
          f"{len(internal)} new nets")


if __name__ == "__main__":
    sys.exit(main())
