#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(sg13g2_fill_|sg13g2_decap_|sg13g2_Filler|sg13g2_Corner|bondpad_|sg13g2_antennanp$)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FOOTER = ["foreach {objects setter}", "foreach object $objects {", "set name [string map", "if {[info exists", "}", "}"]
LIBERTY = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
MAX_LEAVES = 14
MAX_DEPTH = 6


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", " ")
        stack = []
        for match in LIBERTY.finditer(text):
            group, name, key, value = match.groups()
            if group:
                name = name.strip().strip('"')
                if group == "cell":
                    cells[name] = {"pins": {}, "sequential": False, "gate": False, "pad": False}
                    stack.append(("cell", cells[name]))
                elif group in ("pin", "bus") and stack and stack[-1][0] == "cell":
                    pin = stack[-1][1]["pins"].setdefault(name, {})
                    stack.append(("pin", pin))
                else:
                    if group in ("ff", "latch") and stack and stack[-1][0] == "cell":
                        stack[-1][1]["sequential"] = True
                    stack.append(("other", None))
            elif key:
                value = value.strip().strip('"')
                kind, target = stack[-1] if stack else (None, None)
                if kind == "pin" and key in ("direction", "function", "clock"):
                    target[key] = value
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    target["gate"] = True
                elif kind == "cell" and key == "pad_cell":
                    target["pad"] = value == "true"
            elif stack:
                stack.pop()
            else:
                fail(f"{path}: unbalanced braces")
    return cells


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
    return power


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach") and number == len(lines) - 5:
            break
        else:
            fail(f"{path}:{number}: cannot parse {line!r}")
    tail = [line.strip() for line in lines[-6:]]
    if len(lines) < 6 or not all(line.startswith(start) for line, start in zip(tail, FOOTER)):
        fail(f"{path}: the closing annotation loop is missing, so the file is truncated")
    return activity


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{path}: expected one flat module")
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("", "module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or word == "assign":
            fail(f"{path}: cannot parse statement {statement[:120]!r}")
        cell, name, body = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()\s]*)\s*\)", body):
            pins[pin] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        if body.count(".") and not pins:
            fail(f"{path}: cannot parse pins of {name}")
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


class Design:
    def __init__(self, args):
        self.library = read_liberty(args.liberty)
        self.power = read_power(args.power)
        self.activity = read_activity(args.activity)
        self.instances = read_netlist(args.netlist)
        self.check_names(args.allow_missing)
        self.driver = {}
        self.readers = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if self.direction(cell, pin) == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.readers[net].append((name, pin))
        self.compiled = {}
        self.fanouts = {}

    def check_names(self, allowed):
        missing = [name for name, row in self.power.items() if name not in self.instances
                   and not PHYSICAL.match(row[0]) and row[0] not in allowed]
        extra = [name for name in self.instances if name not in self.power]
        if missing or extra:
            fail(f"{len(missing)} power rows not in the netlist (first {missing[:3]}), "
                 f"{len(extra)} netlist instances without power (first {extra[:3]})")
        for name, (cell, _) in self.instances.items():
            if cell not in self.library and not PHYSICAL.match(cell):
                fail(f"no Liberty for {cell} ({name})")
        known = {name.replace("/", ".") for name in list(self.instances) + list(self.power)}
        for key in self.activity:
            if "." in key and key.rsplit(".", 1)[0] not in known:
                fail(f"activity for {key}, which the netlist lacks")

    def direction(self, cell, pin):
        info = self.library.get(cell, {"pins": {}})["pins"].get(pin)
        if info is None:
            fail(f"{cell} has no Liberty pin {pin}")
        return info.get("direction", "input")

    def kind(self, name):
        cell = self.instances[name][0]
        info = self.library[cell]
        if info["pad"]:
            return "pad"
        if info["sequential"]:
            return "register"
        if info["gate"]:
            return "gate"
        outputs = [pin for pin, data in info["pins"].items() if data.get("direction") == "output"]
        if outputs and all("function" in info["pins"][pin] for pin in outputs):
            return "logic"
        return "macro"

    def pin_activity(self, name, pin):
        return self.activity.get(f"{name.replace('/', '.')}.{pin}")

    def net_activity(self, net):
        places = [self.driver[net]] if net in self.driver else []
        for name, pin in places + self.readers.get(net, []):
            found = self.pin_activity(name, pin)
            if found:
                return found
        return self.activity.get(net)

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.library[cell]["pins"][pin]["function"]
            if not re.fullmatch(r"[\w!*+^() ]+", text):
                fail(f"{cell}.{pin}: cannot evaluate function {text!r}")
            code = re.sub(r"[A-Za-z_]\w*", lambda m: f"v[{m.group(0)!r}]", text)
            code = code.replace("!", "~").replace("*", "&").replace("+", "|")
            code = re.sub(r"\b([01])\b", lambda m: "m" if m.group(1) == "1" else "0", code)
            self.compiled[key] = eval(f"lambda v, m: ({code}) & m")
        return self.compiled[key]

    def fanout(self, net):
        if net not in self.fanouts:
            self.fanouts[net] = 0
            for name, _ in self.readers.get(net, []):
                cell, pins = self.instances[name]
                through = self.single_input(name) and self.kind(name) == "logic"
                outputs = [n for p, ns in pins.items() if through and self.direction(cell, p) == "output" for n in ns]
                self.fanouts[net] += self.fanout(outputs[0]) if outputs else 1
        return self.fanouts[net]

    def single_input(self, name):
        cell, pins = self.instances[name]
        outputs = [p for p in pins if self.direction(cell, p) == "output"]
        if len(outputs) != 1:
            return None
        text = self.library[cell]["pins"][outputs[0]].get("function", "")
        match = re.fullmatch(r"(!?)\(?(\w+)\)?", text)
        return (match.group(2), match.group(1) == "!") if match and match.group(2) in pins else None


def unit_of(name, depth, deep):
    levels = name.split("/")[:-1]
    extra = any(name.startswith(prefix + "/") for prefix in deep)
    return "/".join(levels[:depth + extra]) or "(top)"


def clock_paths(design):
    paths = {}
    for name, (cell, pins) in design.instances.items():
        if design.kind(name) not in ("register", "gate", "macro"):
            continue
        for pin, nets in pins.items():
            clock = design.library[cell]["pins"].get(pin, {}).get("clock") == "true" or pin.endswith("CLK")
            if not clock or not nets or design.direction(cell, pin) == "output":
                continue
            path, net = [], nets[0]
            while net in design.driver:
                source, _ = design.driver[net]
                kind = design.kind(source)
                cell_name, source_pins = design.instances[source]
                if kind == "gate":
                    inputs = [p for p in source_pins if design.library[cell_name]["pins"][p].get("clock") == "true"]
                elif cell_name.startswith("sg13g2_mux2"):
                    select = design.pin_activity(source, "S")
                    inputs = ["A1" if select and select[1] > 0.5 else "A0"]
                elif design.single_input(source):
                    inputs = [design.single_input(source)[0]]
                else:
                    break
                path.append(source)
                net = source_pins[inputs[0]][0]
            root = design.driver[net][0] if net in design.driver else net
            if root in design.instances and design.instances[root][0].startswith("sg13g2_tie"):
                continue
            paths[name] = (path, root)
            break
    return paths


def hold_cube(design, register):
    cell, pins = design.instances[register]
    own = set(pins.get("Q", []) + pins.get("QN", []))
    nodes, leaves = {}, []
    frontier = [(pins["D"][0], 0)]
    while frontier:
        net, depth = frontier.pop(0)
        if net in nodes or net in leaves:
            continue
        source = design.driver.get(net)
        expand = (source and net not in own and design.kind(source[0]) == "logic" and depth < MAX_DEPTH
                  and len(leaves) + len(frontier) < MAX_LEAVES)
        if not expand:
            leaves.append(net)
            continue
        name, pin = source
        cell_name, cell_pins = design.instances[name]
        inputs = {p: nets[0] for p, nets in cell_pins.items() if design.direction(cell_name, p) != "output"}
        nodes[net] = (name, pin, inputs)
        step = 0 if design.single_input(name) else 1
        frontier += [(child, depth + step) for child in inputs.values()]
    if not own & set(leaves):
        return None
    order, placed = [], set()

    def place(net):
        if net in nodes and net not in placed:
            placed.add(net)
            for child in nodes[net][2].values():
                place(child)
            order.insert(0, net)

    place(pins["D"][0])
    mask = (1 << (1 << len(leaves))) - 1
    pattern = {}
    for index, leaf in enumerate(leaves):
        block = 1 << index
        word = ((1 << block) - 1) << block
        while block * 2 < (1 << len(leaves)):
            word |= word << (block * 2)
            block *= 2
        pattern[leaf] = word & mask
    depends = {leaf: leaf in own for leaf in leaves}
    for net in reversed(order):
        depends[net] = any(depends[child] for child in nodes[net][2].values())
    q = next(leaf for leaf in leaves if leaf in own)

    def evaluate(fixed):
        values = dict(pattern)
        values.update(fixed)
        for net in reversed(order):
            if net not in fixed:
                name, pin, inputs = nodes[net]
                function = design.function(design.instances[name][0], pin)
                values[net] = function({p: values[n] for p, n in inputs.items()}, mask)
        return values

    roots = {net: root_literal(design, net, False) for net in list(nodes) + leaves}
    candidates = []
    for net in order:
        for child in nodes[net][2].values():
            if depends[net] and not depends[child] and roots[child][0] not in candidates:
                candidates.append(roots[child][0])
    # prefer the cube whose nets fan out widest, so that a shared select wins over a data bit
    for size in (1, 2, 3):
        found = []
        for chosen in itertools.combinations(candidates, size):
            for values in itertools.product((False, True), repeat=size):
                literals = dict(zip(chosen, values))
                fixed = {net: mask * (literals[root] ^ inverted) for net, (root, inverted) in roots.items()
                         if root in literals and not depends[net]}
                if evaluate(fixed)[pins["D"][0]] == pattern[q]:
                    found.append((min(design.fanout(net) for net in chosen), literals, fixed))
        if found:
            _, literals, fixed = max(found, key=lambda item: item[0])
            marked = set()
            for net in reversed(order):
                inputs = nodes[net][2].values()
                if depends[net] and any(n in fixed or n in marked for n in inputs):
                    marked.add(net)

            # a net of the cone that computes the whole hold term gives its duty exactly
            values, hold = evaluate({}), mask
            for net, value in fixed.items():
                hold &= values[net] if value else ~values[net]
            exact = next(((roots[net][0], roots[net][1] ^ (values[net] == hold)) for net in values
                          if not depends[net] and 0 < hold < mask and values[net] in (hold, ~hold & mask)), None)
            return literals, {nodes[net][0] for net in marked}, exact
    return None


def root_literal(design, net, value):
    while net in design.driver:
        source = design.single_input(design.driver[net][0])
        if not source or design.kind(design.driver[net][0]) != "logic":
            break
        net = design.instances[design.driver[net][0]][1][source[0]][0]
        value ^= source[1]
    return net, value


def inputs(design, pins, cell):
    return [net for pin, nets in pins.items() if design.direction(cell, pin) != "output" for net in nets]


def unit_table(design, tree, named, macro_w):
    # logic without a path name belongs to the units whose inputs it feeds
    units_of = defaultdict(set)
    for unit in set(named.values()):
        nets = [net for name, unit_name in named.items() if unit_name == unit and design.kind(name) != "logic"
                for net in inputs(design, design.instances[name][1], design.instances[name][0])]
        seen = set()
        while nets:
            source = design.driver.get(nets.pop())
            if not source or source[0] in seen or source[0] in tree or source[0] in named:
                continue
            if design.kind(source[0]) != "logic":
                continue
            seen.add(source[0])
            units_of[source[0]].add(unit)
            cell, pins = design.instances[source[0]]
            nets += inputs(design, pins, cell)

    table = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage, total) in design.power.items():
        if name not in design.instances:
            table["(physical)"]["leak"] += total
            continue
        kind = design.kind(name)
        if kind == "macro" and cell in macro_w:
            internal, switching, leakage = macro_w[cell], 0.0, 0.0
        if name in tree:
            shares = defaultdict(float)
            for sink in tree[name]:
                shares[named.get(sink, "(top)")] += 1 / len(tree[name])
        elif name in named:
            shares = {named[name]: 1.0}
        else:
            found = units_of.get(name) or {"(unassigned)"}
            shares = {unit: 1 / len(found) for unit in found}
        for unit, share in shares.items():
            row = table[unit]
            if kind == "register":
                row["reg int"] += internal * share
                row["reg sw"] += switching * share
            else:
                row["clock" if name in tree or kind == "gate" else kind] += (internal + switching) * share
            row["leak"] += leakage * share
    return table


def register_groups(design, args, paths, tree, named):
    groups = defaultdict(lambda: {"bits": 0, "units": set(), "names": set(), "internal": 0.0, "mux": set(),
                                  "exact": set(), "leaf": 0.0, "path": 0.0, "q": 0.0})
    left = defaultdict(lambda: [0, 0.0])
    unresolved = defaultdict(int)
    for name in design.instances:
        if design.kind(name) != "register":
            continue
        internal = design.power[name][1]
        path, root = paths.get(name, ([], None))
        keep = next((pattern for pattern in args.keep if re.search(pattern, name)), None)
        if root != args.clock or keep:
            reason = f"clock {root}" if root != args.clock else f"kept: {keep}"
            left[reason][0] += 1
            left[reason][1] += internal
            continue
        found = hold_cube(design, name)
        if found:
            literals, mux, exact = found
            key = tuple(sorted(literals.items()))
        else:
            key, mux, exact = (), set(), None
            if "$_DFFE" in name:
                unresolved[re.sub(r"(\[\d+\])*\$.*$", "", name)] += 1
        group = groups[key]
        group["bits"] += 1
        group["units"].add(named.get(name, "(top)"))
        group["names"].add(re.sub(r"(\[\d+\])*\$.*$", "", name.rsplit("/", 1)[-1]))
        group["internal"] += internal
        group["mux"] |= mux
        group["exact"].add(exact)
        q = design.pin_activity(name, "Q")
        clock = design.pin_activity(name, "CLK")
        group["q"] = max(group["q"], q[0] / clock[0] if q and clock and clock[0] else 0.0)
        if path and path[0] in tree:
            group["leaf"] += design.power[path[0]][4] / len(tree[path[0]])
            group["path"] += sum(design.power[c][4] / len(tree[c]) for c in path if c in tree)
    return groups, left, unresolved


def enable_duty(design, key, group):
    if not key:
        return 1.0, 1.0
    hold = []
    for net, value in key:
        found = design.net_activity(net)
        if found is None:
            fail(f"no activity for enable net {net}")
        hold.append(found[1] if value else 1 - found[1])
    low, high = 1 - min(hold), min(1.0, 1 - max(0.0, sum(hold) - len(hold) + 1))
    if len(group["exact"]) == 1 and None not in group["exact"] and len(key) > 1:
        net, value = next(iter(group["exact"]))
        low = high = 1 - design.net_activity(net)[1] if value else design.net_activity(net)[1]
    return max(low, group["q"]), max(high, group["q"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="instances.tsv of the power run")
    parser.add_argument("activity", help="activity.tcl of the workload")
    parser.add_argument("netlist", help="final Verilog netlist of the same level")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--deep", action="append", default=[], help="prefix whose units lie one level lower")
    parser.add_argument("--macro", action="append", default=[], help="CELL=instances.tsv of a hardened partition")
    parser.add_argument("--clock", default="core_clk", help="the only clock whose registers may be gated")
    parser.add_argument("--keep", action="append", default=[], help="regular expression of registers left ungated")
    parser.add_argument("--gate-w", type=float, help="power of one added clock gate")
    parser.add_argument("--allow-missing", action="append", default=[], help="cell allowed in power rows only")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    design = Design(args)

    macro_w = {}
    for item in args.macro:
        cell, path = item.split("=", 1)
        macro_w[cell] = sum(row[4] for row in read_power(path).values())
    paths = clock_paths(design)
    tree = {}
    for sink, (path, root) in paths.items():
        for cell in path:
            if design.kind(cell) != "pad":
                tree.setdefault(cell, []).append(sink)
    named = {name: unit_of(name + "/" * (design.kind(name) == "macro"), args.depth, args.deep)
             for name in design.instances if "/" in name or design.kind(name) != "logic"}

    table = unit_table(design, tree, named, macro_w)
    columns = ["reg int", "reg sw", "clock", "logic", "macro", "pad", "leak"]

    print("power by unit (mW)")
    print(f"{'unit':44s}" + "".join(f"{c:>9s}" for c in columns) + f"{'total':>9s}")
    grand = defaultdict(float)
    for unit in sorted(table):
        row = table[unit]
        print(f"{unit:44s}" + "".join(f"{row[c] * 1e3:9.3f}" for c in columns) + f"{sum(row.values()) * 1e3:9.3f}")
        for c in columns:
            grand[c] += row[c]
    print(f"{'total':44s}" + "".join(f"{grand[c] * 1e3:9.3f}" for c in columns) + f"{sum(grand.values()) * 1e3:9.3f}")
    now = sum(grand.values())

    gates = [row[4] for row in design.power.values() if row[0].startswith("sg13g2_slgcp")]
    if args.gate_w is None and not gates:
        fail("no clock gate rows to take the gate power from, give --gate-w")
    gate_w = args.gate_w if args.gate_w is not None else sum(gates) / len(gates)

    groups, left, unresolved = register_groups(design, args, paths, tree, named)
    rows = []
    for key, group in groups.items():
        duty = enable_duty(design, key, group)
        mux_w = sum(design.power[cell][4] for cell in group["mux"])
        saving = group["internal"] * (1 - duty[1]) + mux_w - gate_w if key else 0.0
        clock = group["leaf"] * (1 - duty[1]) if key else 0.0
        rows.append((saving, key, group, duty, mux_w, clock))
    rows.sort(key=lambda row: -row[0])

    print(f"\nregister groups by enable (gate {gate_w * 1e6:.2f} uW each, saving at the high duty)")
    print(f"{'enable':50s}{'bits':>6s} {'unit':30s}{'reg int uW':>11s}{'duty lo':>8s}{'duty hi':>8s}"
          f"{'mux uW':>8s}{'saving uW':>10s}{'tree uW':>9s}  registers")
    shown = [row for row in rows if row[1]][:args.top] + [row for row in rows if not row[1]]
    for saving, key, group, duty, mux_w, clock in shown:
        enable = " & ".join(("" if value else "!") + net for net, value in key) or "(loads every cycle)"
        enable = "hold " + enable if key else enable
        units = ",".join(sorted(group["units"]))
        names = ",".join(sorted(group["names"]))
        print(f"{enable[:49]:50s}{group['bits']:6d} {units[:29]:30s}{group['internal'] * 1e6:11.1f}"
              f"{duty[0]:8.3f}{duty[1]:8.3f}{mux_w * 1e6:8.1f}{saving * 1e6:10.1f}{clock * 1e6:9.1f}  {names[:80]}")
    gated = [row for row in rows if row[1] and row[0] > 0]
    print(f"{len(rows) - 1} enable groups, {len(gated)} with a positive saving")
    covered = [sum(row[2]["internal"] for row in part) for part in
               (gated, [row for row in rows if row[1] and row[0] <= 0], [row for row in rows if not row[1]])]
    print("register internal power {:.3f} mW in gated groups, {:.3f} mW in groups too small to gain, "
          "{:.3f} mW loading every cycle".format(*(value * 1e3 for value in covered)))
    print(f"{sum(unresolved.values())} registers of {len(unresolved)} buses named as enabled without a hold found: "
          + ", ".join(sorted(unresolved)))

    print("\nregisters left out")
    for reason, (bits, internal) in sorted(left.items()):
        print(f"  {reason:60s}{bits:6d} bits{internal * 1e3:9.3f} mW internal")

    by_unit = defaultdict(lambda: [0.0, 0.0])
    for saving, key, group, duty, mux_w, clock in gated:
        for unit in group["units"]:
            by_unit[unit][0] += saving / len(group["units"])
            by_unit[unit][1] += clock / len(group["units"])
    saved = sum(row[0] for row in gated)
    tree_saved = sum(row[5] for row in gated)
    tree_upper = sum(row[2]["path"] * (1 - row[3][1]) for row in gated)
    print("\npredicted saving by unit (mW)")
    print(f"  {'unit':44s}{'groups':>9s}{'tree':>9s}")
    for unit, (value, clock) in sorted(by_unit.items(), key=lambda item: -sum(item[1])):
        print(f"  {unit:44s}{value * 1e3:9.3f}{clock * 1e3:9.3f}")
    print("\ntotals (mW)")
    print(f"  power now                                  {now * 1e3:9.3f}")
    print(f"  saving by the gated groups                 {saved * 1e3:9.3f}")
    print(f"  clock tree behind the gates (leaf level)   {tree_saved * 1e3:9.3f}"
          f"   (whole path, upper bound {tree_upper * 1e3:.3f})")
    print(f"  predicted after gating                     {(now - saved - tree_saved) * 1e3:9.3f}")
    for cell, value in macro_w.items():
        print(f"  of which {cell} as measured, not gated here {value * 1e3:9.3f}")


if __name__ == "__main__":
    main()
