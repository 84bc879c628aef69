#!/usr/bin/env python3
"""Fan-in cones of named registers in a synthesized netlist, written as Tcl data for the ECO."""

import argparse
import fnmatch
import random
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


def read_liberty(path):
    """Sequential cells, clock gates and the function of each output pin."""
    sequential = set()
    gates = set()
    functions = {}
    name = None
    pin = None
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if found:
            name = found.group(1)
            pin = None
            continue
        found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if name and pin and found:
            functions[(name, pin)] = found.group(1)
        elif name and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
            sequential.add(name)
        elif name and "clock_gating_integrated_cell" in line:
            sequential.add(name)
            gates.add(name)
    return sequential, gates, functions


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


class Netlist:
    def __init__(self, path, directions, sequential):
        self.path = path
        self.directions = directions
        self.sequential = sequential
        self.instances, self.ports = read_netlist(path)
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"eco_cones: no LEF for {master} ({name}) in {path}")
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"eco_cones: net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)

    def combinational(self, master):
        return master.startswith("sg13g2_") and master in self.directions and master not in self.sequential \
            and not master.startswith("sg13g2_IOPad")

    def leaf(self, net):
        """The leaf that drives NET, as (kind, owner, pin), or None inside a cone."""
        if net not in self.drivers:
            if net not in self.ports:
                raise SystemExit(f"eco_cones: net {net} has no driver and is no port in {self.path}")
            return ("port", net, "")
        name, pin = self.drivers[net]
        if not self.combinational(self.instances[name][0]):
            return ("pin", name, pin)
        return None

    def inputs(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[master].get(pin) == "INPUT"]

    def cone(self, nets):
        """Cells and leaves of the fan-in cones of NETS, back to registers, macros, pads and ports."""
        cells = set()
        leaves = {}
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf:
                leaves[net] = leaf
                continue
            name = self.drivers[net][0]
            cells.add(name)
            pending.extend(self.inputs(name))
        return cells, leaves

    def bypass_buffers(self, texts):
        """Reconnects the loads of every buffer and inverter pair to the net that it repeats, so that
        no new cone spends spares on the repeaters of a fan-out tree. Returns the count bypassed."""
        def repeated(net):
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if not self.combinational(master):
                return None
            inputs = self.inputs(name)
            if len(inputs) != 1:
                return None
            text = texts.get((master, pin), "").replace(" ", "")
            input_pin = [p for p in pins if pins[p] == inputs[0]][0]
            if text == input_pin:
                return inputs[0]
            if text in (f"!{input_pin}", f"!({input_pin})"):
                before = self.drivers.get(inputs[0])
                if before:
                    inner = self.instances[before[0]]
                    inner_inputs = self.inputs(before[0])
                    inner_text = texts.get((inner[0], before[1]), "").replace(" ", "")
                    if self.combinational(inner[0]) and len(inner_inputs) == 1:
                        inner_pin = [p for p in inner[1] if inner[1][p] == inner_inputs[0]][0]
                        if inner_text in (f"!{inner_pin}", f"!({inner_pin})"):
                            return inner_inputs[0]
            return None

        source = {}
        for net in self.drivers:
            found = repeated(net)
            if found is not None:
                source[net] = found
        for net in list(source):
            seen = set()
            while source[net] in source and source[net] not in seen:
                seen.add(source[net])
                source[net] = source[source[net]]
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net in source and self.directions[master].get(pin) == "INPUT":
                    pins[pin] = source[net]
        return len(source)

    def clock_gates(self, gate_cells):
        """Gates and registers behind them, grouped by the net on the gates' enable pin."""
        by_clock = {pins["GCLK"]: name for name, (master, pins) in self.instances.items()
                    if master in gate_cells and "GCLK" in pins}
        groups = {}
        behind = {}
        for name, (master, pins) in self.instances.items():
            gate = by_clock.get(pins.get("CLK"))
            if gate is None or master in gate_cells:
                continue
            enable = self.instances[gate][1].get("GATE")
            if enable is None:
                raise SystemExit(f"eco_cones: clock gate {gate} has no enable in {self.path}")
            gates, registers = groups.setdefault(enable, (set(), set()))
            gates.add(gate)
            registers.add(name)
            behind[name] = enable
        return groups, behind


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    return compile(expression, text, "eval")


class Undecided(Exception):
    pass


def evaluate(netlist, root, patterns, functions, ones):
    """Value of ROOT over the patterns of its leaves, one bit a pattern."""
    values = {}
    stack = [root]
    while stack:
        net = stack[-1]
        if net in values:
            stack.pop()
            continue
        leaf = netlist.leaf(net)
        if leaf:
            values[net] = patterns[leaf]
            stack.pop()
            continue
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        missing = [input_net for input_net in netlist.inputs(name) if input_net not in values]
        if missing:
            if len(stack) > 100000:
                raise Undecided(f"the cone of {root} loops")
            stack.extend(missing)
            continue
        code = functions.get((master, pin))
        if code is None:
            raise Undecided(f"{master} pin {pin} has no function")
        scope = {input_pin: values[pins[input_pin]] for input_pin in pins
                 if netlist.directions[master].get(input_pin) == "INPUT"}
        scope["ONES"] = ones
        values[net] = eval(code, {"__builtins__": {}}, scope) & ones
        stack.pop()
    return values[root]


def same_function(first, first_net, second, second_net, functions):
    """Compares two enables over their leaves by name: 'equal' (every pattern), 'differ', or
    'untested' (equal on random patterns alone, or not evaluated)."""
    leaves = sorted(set(first.cone([first_net])[1].values()) | set(second.cone([second_net])[1].values()))
    exhaustive = len(leaves) <= 20
    width = 1 << len(leaves) if exhaustive else 4096
    ones = (1 << width) - 1
    patterns = {}
    draw = random.Random(1)
    for index, leaf in enumerate(leaves):
        if exhaustive:
            run = 1 << index
            pattern = ((1 << run) - 1) << run
            span = 2 * run
            while span < width:
                pattern |= pattern << span
                span *= 2
            patterns[leaf] = pattern & ones
        else:
            patterns[leaf] = draw.getrandbits(width)
    try:
        if evaluate(first, first_net, patterns, functions, ones) != evaluate(second, second_net, patterns, functions, ones):
            return "differ"
    except Undecided:
        return "untested"
    return "equal" if exhaustive else "untested"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty, for sequential cells")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    sequential, gate_cells, texts = read_liberty(args.liberty)
    functions = {key: compile_function(text) for key, text in texts.items()}
    copy = Netlist(args.netlist, directions, sequential)
    bypassed = copy.bypass_buffers(texts)
    release = Netlist(args.release, directions, sequential)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [p for p in patterns if p]

    registers = sorted(name for name, (master, _) in copy.instances.items()
                       if master in sequential and master not in gate_cells
                       and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            raise SystemExit(f"eco_cones: pattern {pattern} matches no register")
    listed = set(registers)

    # Clock gates of the copy against the release's, compared by the registers behind each enable.
    # The ECO keeps every gate of the release, so a listed register must have the same gate in both,
    # and an enable that changes is built anew on the gates of the release.
    release_groups, release_behind = release.clock_gates(gate_cells)
    copy_groups, copy_behind = copy.clock_gates(gate_cells)
    copy_by_registers = {frozenset(group[1]): enable for enable, group in copy_groups.items()}
    release_by_registers = {frozenset(group[1]): enable for enable, group in release_groups.items()}
    print(f"eco_cones: {bypassed} buffer outputs and inverter pairs of the patched copy bypassed")
    print(f"eco_cones: clock gates: {sum(len(g[0]) for g in release_groups.values())} on "
          f"{len(release_groups)} enables in the release, {sum(len(g[0]) for g in copy_groups.values())} on "
          f"{len(copy_groups)} enables in the patched copy")

    def gate_name(groups, enable):
        gates, members = groups[enable]
        return f"{min(gates)}, shared by {len(members)} registers on {len(gates)} gate{'' if len(gates) == 1 else 's'}"

    moved = {}
    for name in registers:
        old = release_behind.get(name)
        new = copy_behind.get(name)
        if old is None and new is None or old and new and release_groups[old][1] == copy_groups[new][1]:
            continue
        moved.setdefault((old, new), []).append(name)
    refusals = []
    for (old, new), names in moved.items():
        who = f"register {names[0]}" + (f" and {len(names) - 1} other listed registers" if len(names) > 1 else "")
        if old is None:
            refusals.append(f"{who}: the patched copy puts them behind clock gate {gate_name(copy_groups, new)}, "
                            f"which the release does not have; a metal-only change cannot add a clock gate")
        elif new is None:
            refusals.append(f"{who}: the change moves their load condition, which in the release is the enable "
                            f"of clock gate {gate_name(release_groups, old)}, and the patched copy gives them no "
                            f"gate; a metal-only change cannot take a register off its gate")
        else:
            refusals.append(f"{who}: the change moves their load condition, which in the release is the enable "
                            f"of clock gate {gate_name(release_groups, old)}, and in the patched copy that of "
                            f"{gate_name(copy_groups, new)}; a metal-only change cannot split or join clock gates")

    for members, enable in sorted(release_by_registers.items(), key=lambda item: min(item[0])):
        if members not in copy_by_registers and not members & listed:
            refusals.append(f"clock gate {gate_name(release_groups, enable)}: the patched copy gates these "
                            f"registers otherwise, and none of them is listed")
    for members, enable in sorted(copy_by_registers.items(), key=lambda item: min(item[0])):
        if members not in release_by_registers and not members & listed:
            refusals.append(f"clock gate {gate_name(copy_groups, enable)}, of the patched copy, has no "
                            f"counterpart in the release, and none of its registers is listed")

    # enables of matching gates, each over its leaves
    rebuilt = {}
    untested = 0
    for members, enable in sorted(release_by_registers.items(), key=lambda item: min(item[0])):
        if members not in copy_by_registers:
            continue
        new = copy_by_registers[members]
        verdict = same_function(release, enable, copy, new, functions)
        if verdict == "equal":
            continue
        if members & listed:
            rebuilt[enable] = new
            print(f"eco_cones: clock gate {gate_name(release_groups, enable)}: enable "
                  f"{'changed' if verdict == 'differ' else 'not shown equal'}, built anew on its gates")
        elif verdict == "differ":
            refusals.append(f"clock gate {gate_name(release_groups, enable)}: the change reaches its enable, "
                            f"and none of its registers is listed")
        else:
            untested += 1
    if untested:
        print(f"eco_cones: {untested} enables of unlisted registers not shown equal to the release's")

    if refusals:
        for text in refusals:
            print(f"eco_cones: FAIL {text}")
        sys.exit(f"eco_cones: {len(refusals)} changes cannot be made on the release's clock gates")

    # A listed register whose data cone computes what the release's does keeps the release's cone,
    # so that a change of the load condition alone takes no spare for the data path. Cones of more
    # than 20 leaves are compared on random patterns, and sign-off's equivalence check proves them.
    pins = []
    kept = {"equal": 0, "untested": 0}
    for name in registers:
        new_net = copy.instances[name][1]["D"]
        old_net = release.instances[name][1].get("D") if name in release.instances else None
        verdict = "differ" if old_net is None else same_function(release, old_net, copy, new_net, functions)
        if verdict == "differ":
            pins.append((name, "D", new_net))
        else:
            kept[verdict] += 1
    if kept["equal"] or kept["untested"]:
        print(f"eco_cones: {kept['equal']} data cones equal to the release's on every pattern and "
              f"{kept['untested']} on random patterns only, kept as they are")
    data_pins = len(pins)
    for enable, new in sorted(rebuilt.items()):
        pins += [(gate, "GATE", new) for gate in sorted(release_groups[enable][0])]
    cone, leaves = copy.cone([net for _, _, net in pins])
    for net, (kind, owner, pin) in leaves.items():
        if kind == "pin" and copy.instances[owner][0] in gate_cells:
            raise SystemExit(f"eco_cones: net {net} of a new cone is the output of clock gate {owner}")

    internal = {}
    for name in sorted(cone):
        for pin, net in copy.instances[name][1].items():
            if net not in leaves:
                internal.setdefault(net, len(internal))

    with open(args.output, "w") as out:
        out.write("# generated by flow/eco_cones.py from " + args.netlist.split("/")[-1] + "\n")
        out.write("set eco_pins {\n")
        for name, pin, net in pins:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\nset eco_leaves {\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"  {{{tcl_word(net)} {kind} {tcl_word(name)} {tcl_word(pin)}}}\n")
        out.write("}\nset eco_nets {\n")
        for net, index in sorted(internal.items(), key=lambda item: item[1]):
            out.write(f"  {{{tcl_word(net)} {index}}}\n")
        out.write("}\nset eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, connections = copy.instances[name]
            connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"  {{{index} {master} {{{connections}}}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(registers)} registers, {len(pins) - data_pins} clock gate enables, "
          f"{len(cone)} cells, {len(leaves)} leaf nets, {len(internal)} new nets")


if __name__ == "__main__":
    sys.exit(main())
