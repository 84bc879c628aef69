#!/usr/bin/env python3
"""Pinout chapter of the chip, generated from its final layout, its constraints and the interface chapter."""
import argparse
import os
import re
import subprocess
import sys
import textwrap

from utilization import macro_sizes

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the ring seen from the top, counter-clockwise from pin 1 at the top-left corner
PACKAGE_SIDES = (("west", "north to south"), ("south", "west to east"),
                 ("east", "south to north"), ("north", "east to west"))
PADS_PER_SIDE = 16
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
                  "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
CORE_RAILS = ("VDD", "VSS")

# reset values of the outputs from the RTL, levels of the inputs from the specification
RESET = {
    "lhcp_data": ("any level, samples are dropped", "sampled once the LHCP sample domain leaves reset"),
    "rhcp_data": ("any level, samples are dropped", "sampled once the RHCP sample domain leaves reset"),
    "lhcp_clk": ("may run or stop", "a clock absent when ``rst_n`` rises is declared lost 64 core cycles later"),
    "rhcp_clk": ("may run or stop", "a clock absent when ``rst_n`` rises is declared lost 64 core cycles later"),
    "spi_sclk": ("low, its idle level", "low between frames"),
    "spi_csn": ("high when idle (a frame during which ``rst_n`` is low is dropped whole)",
                "the first frame after ``rst_n`` rises is accepted"),
    "spi_mosi": ("any level", "sampled only inside a frame"),
    "spi_miso": ("low (shift logic held in reset)", "low outside the data and status phases of a read"),
    "out_clk": ("low", "low until the output starts, 16,384 core cycles after the first bit after lock"),
    "out_data": ("0", "0 until the first bit after the output starts"),
    "out_lock": ("low", "rises after the first block of 256 decisions that meets its lock threshold"),
    "out_irq": ("low", "low until a status bit that ``IRQ_MASK`` enables is set (the mask resets to 0)"),
    "core_clk": ("running, because the core reset is released on its edges", "running"),
    "rst_n": ("low", "high. The core leaves reset two to three rising edges of ``core_clk`` later, through a "
              "two-register synchronizer"),
    "scan_en": ("low", "low in ``func``"),
    "test_mode": ("low (in test mode ``rst_n`` reaches every reset pin directly)", "low in ``func``"),
    "scan_out": ("low (gated by ``test_mode``)", "low in ``func``"),
}

# roles of the scan and mode pins in the test modes, where the others are tester inputs and outputs
SCAN_ROLES = {
    "lhcp_data[0]": "scan input of chain 0",
    "rhcp_data[0]": "scan input of chain 1",
    "scan_out[0]": "scan output of chain 0",
    "scan_out[1]": "scan output of chain 1",
    "core_clk": "test clock, 40 ns",
    "scan_en": "1 in ``shift``, 0 in ``capture``",
    "test_mode": "1 in ``shift`` and ``capture``",
}

# levels of the mode pins from the specification, each held by case analysis or timed as a tester input
MODE_LEVELS = {
    "func": {"test_mode": "0", "scan_en": "0"},
    "shift": {"test_mode": "1", "scan_en": "1"},
    "capture": {"test_mode": "1", "scan_en": "0"},
}
FRACTIONS = {0.25: "quarter", 0.5: "half"}

# Every SDC command is replaced by one that prints its arguments, and object queries return tagged
# patterns, so that the constraints are read by Tcl itself with their variables and mode branches.
SDC_READER = r"""
proc record {command arguments} {
  puts [join [concat [list $command] $arguments] "\t"]
}
proc query {tag arguments} {
  set patterns {}
  foreach word $arguments {
    if {![string match -* $word]} {
      lappend patterns {*}$word
    }
  }
  return "$tag:[join $patterns ,]"
}
proc get_ports {args} { return [query PORTS $args] }
proc get_clocks {args} { return [query CLOCKS $args] }
proc get_pins {args} {
  if {"-quiet" in $args} {
    return ""
  }
  return [query PINS $args]
}
proc all_inputs {} { return "ALL:inputs" }
proc all_outputs {} { return "ALL:outputs" }
proc all_clocks {} { return "ALL:clocks" }
foreach command {create_clock create_generated_clock set_case_analysis set_clock_uncertainty set_timing_derate
                 set_load set_driving_cell set_input_delay set_output_delay set_multicycle_path set_max_delay
                 set_min_delay set_false_path set_clock_groups set_input_transition} {
  proc $command {args} "record $command \$args"
}
source [lindex $argv 0]
"""


class Failure(Exception):
    pass


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def unescape(name):
    return name.replace("\\", "")


def read_def(path, wanted):
    """Die, ports, the placed instances whose master `wanted` accepts, and every net on their pins."""
    if not os.path.isfile(path):
        raise Failure(f"no layout at {path}")
    units = None
    die = None
    components = {}
    ports = {}
    connections = {}
    loads = {}
    section = None
    statement = ""
    net = None
    joined = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            stripped = line.strip()

            if section in ("COMPONENTS", "PINS"):
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                if section == "COMPONENTS":
                    if not wanted(words[2]):
                        continue
                    placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    if placed is None:
                        raise Failure(f"{unescape(words[1])} is not placed")
                    components[unescape(words[1])] = (words[2], float(placed.group(1)), float(placed.group(2)),
                                                      placed.group(3))
                else:
                    text = " ".join(words)
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    use = re.search(r"\+ USE (\S+)", text)
                    ports[words[1]] = (direction.group(1) if direction else "", use.group(1) if use else "")
                continue

            # nets: the pins come first, before any routing
            if stripped.startswith("- "):
                net = stripped.split()[1]
                joined = []
                part = stripped.split(" + ")[0]
            elif net is not None and stripped.startswith("("):
                part = stripped.split(" + ")[0]
            else:
                if net is not None:
                    for instance, pin in joined:
                        if instance in components:
                            connections[(instance, pin)] = net
                            loads[(instance, pin)] = len(joined) - 1
                net = None
                continue
            joined += [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part)]
            if stripped.endswith(";"):
                for instance, pin in joined:
                    if instance in components:
                        connections[(instance, pin)] = net
                        loads[(instance, pin)] = len(joined) - 1
                net = None
    if units is None or die is None:
        raise Failure(f"{path} has no units or no die area")
    return units, die, components, ports, connections, loads


def expand(item):
    """``name[a:b]`` into its bits, in the order written."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
    if not match:
        return [item]
    first, last = int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]


def list_tables(text):
    """Every list-table of an RST file as rows of cells, keyed by the title of its section."""
    tables = {}
    lines = text.splitlines()
    title = None
    rows = None
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and re.fullmatch(r"[-=~^]{3,}", lines[number + 1]) and line.strip():
            title = line.strip()
        if line.startswith(".. list-table::"):
            rows = []
            tables.setdefault(title, []).append(rows)
            continue
        if rows is None:
            continue
        if line and not line.startswith(" "):
            rows = None
            continue
        row = re.match(r"\s+\* - ?(.*)", line)
        cell = re.match(r"\s+- ?(.*)", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and rows and not line.strip().startswith(":"):
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    return tables


def read_interface(path):
    tables = list_tables(open(path).read())
    for title in ("Ports", "Pad order", "Board budgets"):
        if title not in tables:
            raise Failure(f"{path} has no table under {title}")

    ports = {}
    for port, direction, pad, clock, function in tables["Ports"][0][1:]:
        for name in expand(port.strip("`")):
            ports[name] = {"direction": direction, "pad": pad.strip("`"), "clock": clock, "function": function}

    # west and east run south to north, north and south west to east
    order = {}
    for side, pads in tables["Pad order"][0][1:]:
        names = []
        for item in pads.split(","):
            names += expand(item.strip().strip("`"))
        order[side] = names

    budgets = []
    for pins, mode, budget in tables["Board budgets"][0][1:]:
        patterns = [re.sub(r"\[\d+:\d+\]", "[*]", pin.strip().strip("`")) for pin in pins.split(",")]
        budgets.append((patterns, mode.strip("`"), budget))
    return ports, order, budgets


def matches(pattern, name):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def read_sdc(path, mode, ports):
    """The constraint commands of one mode, with their object patterns expanded to ports."""
    if not os.path.isfile(path):
        raise Failure(f"no constraints at {path}")
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    environment.pop("TIMING_VIEWS", None)
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=SDC_READER, capture_output=True, text=True,
                                env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"the constraints could not be read: {error}")
    if result.returncode != 0:
        raise Failure(f"the constraints of {mode} could not be read: {result.stderr.strip()[:300]}")
    commands = []
    for line in result.stdout.splitlines():
        words = line.split("\t")
        commands.append((words[0], words[1:]))
    if not commands:
        raise Failure(f"{path} gave no constraints in {mode}")

    def objects(word):
        tag, _, patterns = word.partition(":")
        if tag == "ALL":
            return {"inputs": [name for name, port in ports.items() if port[0] == "INPUT" and port[1] != "POWER"
                               and port[1] != "GROUND"],
                    "outputs": [name for name, port in ports.items() if port[0] == "OUTPUT"],
                    "clocks": []}[patterns]
        if tag == "PORTS":
            found = [name for name in ports if any(matches(pattern, name) for pattern in patterns.split(","))]
            if not found:
                raise Failure(f"{patterns} of {path} matches no port of the layout")
            return found
        return []
    return commands, objects


def port_constraints(commands, objects):
    """Delays, loads, case values and bounds per port, and the clocks by name."""
    clocks = {}
    per_port = {}
    value_flags = {"-clock", "-name", "-period", "-waveform", "-source", "-edges", "-master_clock", "-divide_by",
                   "-from", "-to", "-through", "-lib_cell", "-pin"}
    for command, words in commands:
        flags = {}
        positional = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in value_flags:
                flags[word] = words[position + 1]
                position += 2
            elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d+)?", word):
                flags[word] = True
                position += 1
            else:
                positional.append(word)
                position += 1
        if command == "create_clock":
            clocks[flags["-name"]] = {"period": float(flags["-period"]), "source": positional[-1]}
        elif command == "create_generated_clock":
            clocks[flags["-name"]] = {"period": None, "source": positional[-1], "generated": flags.get("-source")}
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(positional[0])
            edge = "falling" if "-clock_fall" in flags else "rising"
            limits = [limit for limit in ("-max", "-min") if limit in flags] or ["-max", "-min"]
            for port in objects(positional[1]):
                entry = per_port.setdefault(port, {}).setdefault(command, {})
                for limit in limits:
                    entry.setdefault((flags["-clock"].split(":")[-1], edge), {})[limit] = value
        elif command == "set_load":
            for port in objects(positional[1]):
                per_port.setdefault(port, {})["load"] = float(positional[0])
        elif command == "set_case_analysis":
            for port in objects(positional[1]):
                per_port.setdefault(port, {})["case"] = positional[0]
        elif command == "set_max_delay" and "-from" in flags and flags["-from"].startswith("PORTS:"):
            for port in objects(flags["-from"]):
                per_port.setdefault(port, {})["bound"] = float(positional[0])
        elif command == "set_driving_cell":
            for port in objects(positional[-1]):
                per_port.setdefault(port, {})["driver"] = flags["-lib_cell"]
        elif command == "set_multicycle_path" and "-to" in flags and flags["-to"].startswith("PORTS:"):
            for port in objects(flags["-to"]):
                per_port.setdefault(port, {}).setdefault("multicycle", []).append(
                    ("setup" if "-setup" in flags else "hold", int(positional[0])))
    for clock in clocks.values():
        tag, _, name = clock["source"].partition(":")
        clock["port"] = name if tag == "PORTS" else None
    return clocks, per_port


def number(value):
    return f"{value:g}"


def delay_text(entry):
    parts = []
    for (clock, edge), limits in sorted(entry.items(), key=lambda item: (item[0][0], item[0][1] == "falling")):
        low, high = limits.get("-min"), limits.get("-max")
        span = number(high) if low is None or low == high else f"{number(low)} to {number(high)}"
        parts.append((clock, edge, span))
    edges = {clock: [part[1] for part in parts if part[0] == clock] for clock, _, _ in parts}
    spans = {part[2] for part in parts}
    if len(edges) == 1 and len(spans) == 1:
        clock = parts[0][0]
        edge = "both edges" if len(edges[clock]) == 2 else f"{edges[clock][0]} edge"
        return parts[0][2], clock, edge
    return "; ".join(f"{span} from {clock} {edge}" for clock, edge, span in parts), parts[0][0], "several"


def place(component, macros, units):
    master, x, y, orient = component
    x /= units
    y /= units
    if macros.get(master, {}).get("size") is None:
        raise Failure(f"{master} is in no LEF")
    width, height = macros[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pads_by_side(units, die, components, connections, macros):
    """Each side's pad cells in package order, with their bond pad, label and geometry."""
    sides = {side: [] for side, _ in PACKAGE_SIDES}
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    for name, component in components.items():
        master = component[0]
        if not master.startswith("sg13g2_IOPad"):
            continue
        x0, y0, x1, y1 = place(component, macros, units)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        distances = {"west": centre[0], "east": width - centre[0], "south": centre[1], "north": height - centre[1]}
        side = min(distances, key=distances.get)

        bond_name = "IO_BOND_" + name
        if bond_name not in components:
            raise Failure(f"pad {name} has no bond pad {bond_name}")
        bx0, by0, bx1, by1 = place(components[bond_name], macros, units)
        bond = ((bx0 + bx1) / 2, (by0 + by1) / 2)
        along = 1 if side in ("west", "east") else 0
        if not (x0, y0)[along] <= bond[along] <= (x1, y1)[along]:
            raise Failure(f"bond pad of {name} at {bond} lies beside its pad cell")
        label = connections.get((bond_name, "pad"))
        if label is None:
            raise Failure(f"bond pad of {name} is on no net")
        if master in SUPPLY_MASTERS and SUPPLY_MASTERS[master] != label:
            raise Failure(f"{master} {name} has its bond pad on {label}")
        if master not in SUPPLY_MASTERS and connections.get((name, "pad")) != label:
            raise Failure(f"pad {name} is on {connections.get((name, 'pad'))}, its bond pad on {label}")
        sides[side].append({"instance": name, "master": master, "orient": component[3], "label": label,
                            "bond": bond, "key": centre[along], "side": side})

    # package order: west north to south, south west to east, east south to north, north east to west
    descending = {"west": True, "south": False, "east": False, "north": True}
    for side, pads in sides.items():
        pads.sort(key=lambda pad: pad["key"], reverse=descending[side])
    return sides


def check_order(sides, order):
    """The layout's pad order against the specification's, side by side."""
    problems = []
    for side, _ in PACKAGE_SIDES:
        expected = order.get(side)
        if expected is None:
            problems.append(f"the specification gives no pad order for the {side} side")
            continue
        # the specification lists west and east from the south, north and south from the west
        found = [pad["label"] for pad in sorted(sides[side], key=lambda pad: pad["key"])]
        if len(expected) != PADS_PER_SIDE:
            problems.append(f"the specification lists {len(expected)} pads on the {side} side")
        if found != expected:
            differing = [f"{index + 1}: {have} where the specification has {want}"
                         for index, (have, want) in enumerate(zip(found, expected)) if have != want]
            if len(found) != len(expected):
                differing.append(f"{len(found)} pads against {len(expected)}")
            problems.append(f"{side} side, counted from the {'south' if side in ('west', 'east') else 'west'}, "
                            f"pad " + ", pad ".join(differing))
    return problems


def read_currents(path):
    """Supply pad currents and the rail totals that the power grid check printed."""
    if not os.path.isfile(path):
        raise Failure(f"no power grid report at {path}")
    currents = {}
    totals = {}
    with open(path) as report:
        for line in report:
            total = re.match(r"(PASS|FAIL) pads/(\w+)/\w+: (\d+) supply pads carry ([\d.]+) mA of the ([\d.]+) mA", line)
            pad = re.match(r"(PASS|FAIL) pad_em/(\w+)/(\S+)/\w+: ([\d.]+) mA, ([\d.]+)% of the ([\d.]+) mA", line)
            if total:
                if total.group(1) != "PASS":
                    raise Failure(f"the power grid check failed its pad currents of {total.group(2)}")
                totals[total.group(2)] = (float(total.group(4)), float(total.group(5)))
            elif pad:
                if pad.group(1) != "PASS":
                    raise Failure(f"the power grid check failed the rating of {pad.group(3)}")
                currents[pad.group(3)] = (float(pad.group(4)), float(pad.group(6)), float(pad.group(5)))
    for rail in CORE_RAILS:
        if rail not in totals:
            raise Failure(f"{path} gives no pad currents of {rail}")
    return currents, totals


def read_io_currents(path):
    """I/O supply pad currents and ratings, the corner that draws the most and its total, from the I/O check."""
    if not os.path.isfile(path):
        raise Failure(f"no I/O supply report at {path}")
    currents = {}
    worst = None
    with open(path) as report:
        for line in report:
            if line.startswith("FAIL "):
                raise Failure(f"the I/O supply check failed: {line.strip()[:200]}")
            pad = re.match(r"PASS io_pad_em/(\w+)/(\S+)/\w+: ([\d.]+) mA, ([\d.]+)% of the ([\d.]+) mA", line)
            total = re.match(r"PASS io_current/worst/\w+: (\S+) draws the most, ([\d.]+) mA", line)
            if pad:
                currents[pad.group(2)] = (float(pad.group(3)), float(pad.group(5)), float(pad.group(4)))
            elif total:
                worst = (total.group(1), float(total.group(2)))
    if worst is None or not currents:
        raise Failure(f"{path} gives no I/O pad currents")
    return currents, worst


def corner_of(path):
    """The corner to which the power grid check scaled its currents."""
    with open(path) as report:
        match = re.search(r", scaled ([\d.]+) times to (\S+)$", report.read(), re.M)
    if not match:
        raise Failure(f"{path} names no corner")
    return match.group(2), float(match.group(1))


def mode_levels(modes):
    """The mode table's rows, each level checked against the case analysis or the input delay of its mode."""
    rows = []
    for mode, (mode_clocks, mode_constraints) in modes:
        if "core_clk" not in mode_clocks:
            raise Failure(f"the constraints of {mode} have no clock core_clk")
        levels = []
        for pin in ("test_mode", "scan_en"):
            level = MODE_LEVELS[mode][pin]
            found = mode_constraints.get(pin, {})
            if "case" in found and found["case"] != level:
                raise Failure(f"the constraints hold {pin} at {found['case']} in {mode}, the specification at {level}")
            if "case" not in found and "set_input_delay" not in found:
                raise Failure(f"{pin} is neither held nor timed in {mode}")
            levels.append(level)
        rows.append([code(mode)] + levels + [f"{number(mode_clocks['core_clk']['period'])} ns"])
    return rows


def mode_list(modes, joiner=", "):
    return joiner.join(code(mode) for mode in modes)


def tester_budgets(test_modes, ports, func_constraints, func_clock_ports):
    """The test modes' window at the pins, as a sentence and a table, from the constraints of each test mode."""
    clock_names = {name for mode_clocks, _ in test_modes.values() for name in mode_clocks}
    if len(clock_names) != 1:
        raise Failure(f"the test modes have the clocks {', '.join(sorted(clock_names)) or 'none'}, not one")
    clock = clock_names.pop()
    periods = {mode_clocks[clock]["period"] for mode_clocks, _ in test_modes.values()}
    if len(periods) != 1 or None in periods:
        raise Failure(f"{clock} has no single period in the test modes")
    period = periods.pop()
    clock_port = next(iter(test_modes.values()))[0][clock]["port"]
    inputs = [name for name, port in ports.items() if port[0] == "INPUT" and port[1] not in ("POWER", "GROUND")
              and name != clock_port]
    outputs = [name for name, port in ports.items() if port[0] == "OUTPUT"]

    # each pin's delay span per mode, and its case values
    spans = {}
    held = {}
    for mode, (_, mode_constraints) in test_modes.items():
        for name in inputs + outputs:
            found = mode_constraints.get(name, {})
            command = "set_input_delay" if name in inputs else "set_output_delay"
            if "case" in found:
                held.setdefault((name, found["case"]), []).append(mode)
            if command not in found:
                if "case" in found:
                    continue
                raise Failure(f"{name} has no {command.split('_')[1]} delay in {mode}")
            entry = found[command]
            if list(entry) != [(clock, "rising")]:
                raise Failure(f"{name} is timed in {mode} against {', '.join(f'{c} {e}' for c, e in entry)}, "
                              f"not the rising edge of {clock} alone")
            limits = entry[(clock, "rising")]
            if "-min" not in limits or "-max" not in limits:
                raise Failure(f"{name} has no minimum or no maximum delay in {mode}")
            spans.setdefault(name, {})[mode] = (limits["-min"], limits["-max"])

    # pins that share their spans in the same modes make one row
    groups = {}
    for name, by_mode in spans.items():
        key = (name in inputs, tuple(sorted(by_mode.items())))
        groups.setdefault(key, []).append(name)
    always_held = {name for (name, _), modes in held.items() if len(modes) == len(test_modes)}
    # inputs held or bounded as asynchronous in func, which the test modes time like the others
    special = {name for name, found in func_constraints.items() if ("case" in found or "bound" in found)
               and name not in func_clock_ports}

    def pins_text(names, is_input):
        every = inputs if is_input else outputs
        if sorted(names) != sorted(every):
            return ", ".join(code(name) for name in sorted(names))
        included = [code(name) for name in sorted(names) if name in special and name not in always_held]
        kind = "every input" if is_input else "every output"
        if not included:
            return kind
        listed = included[0] if len(included) == 1 else ", ".join(included[:-1]) + " and " + included[-1]
        return f"{kind}, {listed} included"

    def percent(value):
        return f"{round(100 * value / period, 1):g}%"

    delay_rows = {True: [], False: []}
    window = {}
    for (is_input, by_mode), names in sorted(groups.items(), key=lambda item: (not item[0][0], item[1])):
        for low, high in sorted({span for _, span in by_mode}):
            modes = [mode for mode in test_modes if dict(by_mode).get(mode) == (low, high)]
            budget = f"{'input' if is_input else 'output'} delay {number(low)} to {number(high)} ns"
            if is_input:
                budget += f" ({percent(low)} to {percent(high)} of the period)"
            delay_rows[is_input].append([pins_text(names, is_input), mode_list(modes), budget])
            if sorted(names) == sorted(inputs if is_input else outputs) and len(modes) == len(test_modes):
                window[is_input] = (low, high)
    held_rows = [[code(name), mode_list(modes), f"held at {value}"] for (name, value), modes in sorted(held.items())]

    sentences = [f"In {mode_list(test_modes, ' and ')} every pin but {code(clock)} is timed against the rising edge of "
                 f"{code(clock)} at its pin."]
    if True in window:
        low, high = window[True]
        sentences.append(f"The tester drives every input {number(low)} to {number(high)} ns after that edge")
    else:
        sentences.append("The tester drives the inputs in the windows below")
    if False in window and window[False][0] == 0 and window[False][1] / period in FRACTIONS:
        sentences[-1] += (f" and strobes the outputs in the last {FRACTIONS[window[False][1] / period]} of the "
                          f"{number(period)} ns period.")
    else:
        sentences[-1] += " and strobes the outputs as the output delays below allow."
    return " ".join(sentences), delay_rows[True] + held_rows + delay_rows[False]


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + cell if cell else ("   * -" if index == 0
                                                                                     else "     -"))
    return "\n".join(lines) + "\n"


def wrap(text):
    """Prose paragraphs filled to 79 columns; tables, comments and headings as they are."""
    blocks = []
    for block in text.split("\n\n"):
        lines = block.split("\n")
        heading = len(lines) > 1 and re.fullmatch(r"[=-]+", lines[1])
        if block.startswith((".. ", " ")) or heading:
            blocks.append(block)
        else:
            blocks.append(textwrap.fill(" ".join(lines), 79, break_on_hyphens=False, break_long_words=False))
    return "\n\n".join(blocks)


def code(name):
    return f"``{name}``"


def base_name(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the chip")
    parser.add_argument("--lef", action="append", default=[], help="LEFs of the pad cells and bond pads")
    parser.add_argument("--sdc", required=True, help="constraints of the chip")
    parser.add_argument("--interface", required=True, help="interface chapter")
    parser.add_argument("--currents", required=True, help="report of the power grid check of the same run")
    parser.add_argument("--worst-currents", help="report of the power grid check at the corner that draws the most")
    parser.add_argument("--io-currents", help="report of the I/O supply check of the same run")
    parser.add_argument("--run", required=True, help="run that made the layout, as the run records name it")
    parser.add_argument("--rst", required=True, help="chapter to write")
    args = parser.parse_args()

    try:
        macros = macro_sizes(args.lef)
        interface_ports, order, budgets = read_interface(args.interface)
        units, die, components, ports, connections, loads = read_def(
            args.layout, lambda master: master.startswith(("sg13g2_IOPad", "bondpad")))
        sides = pads_by_side(units, die, components, connections, macros)

        problems = check_order(sides, order)
        pads = [pad for side, _ in PACKAGE_SIDES for pad in sides[side]]
        if len(pads) != 4 * PADS_PER_SIDE:
            problems.append(f"{len(pads)} pads in the layout against {4 * PADS_PER_SIDE}")
        for port, spec in interface_ports.items():
            placed = [pad for pad in pads if pad["label"] == port]
            if len(placed) != 1:
                problems.append(f"{port} is on {len(placed)} pads")
                continue
            pad = placed[0]
            if pad["master"] != spec["pad"]:
                problems.append(f"{port} is on {pad['master']}, the specification has {spec['pad']}")
            direction = {"in": "INPUT", "out": "OUTPUT"}.get(spec["direction"])
            if ports.get(port, ("", ""))[0] != direction:
                problems.append(f"port {port} is {ports.get(port, ('none',))[0]} in the layout, {spec['direction']} "
                                f"in the specification")
            if base_name(port) not in RESET:
                problems.append(f"the generator gives {port} no state in reset")
            core_pin = "p2c" if direction == "INPUT" else "c2p"
            if loads.get((pad["instance"], core_pin), 0) < 1:
                problems.append(f"core pin {core_pin} of {pad['instance']} is unconnected")
        if problems:
            raise Failure("the layout disagrees with the specification: " + "; ".join(problems))

        func, func_objects = read_sdc(args.sdc, "func", ports)
        clocks, constraints = port_constraints(func, func_objects)
        test_modes = {}
        for mode in ("shift", "capture"):
            commands, objects = read_sdc(args.sdc, mode, ports)
            test_modes[mode] = port_constraints(commands, objects)
        mode_rows = mode_levels([("func", (clocks, constraints))] + list(test_modes.items()))
        tester_text, tester_rows = tester_budgets(test_modes, ports, constraints,
                                                  {clock["port"] for clock in clocks.values() if clock["port"]})
        currents, totals = read_currents(args.currents)
        worst_currents, worst_corner = {}, None
        if args.worst_currents:
            worst_currents, _ = read_currents(args.worst_currents)
            worst_corner = corner_of(args.worst_currents)
        io_currents, io_worst = {}, None
        if args.io_currents:
            io_currents, io_worst = read_io_currents(args.io_currents)
    except (Failure, OSError) as error:
        print(f"FAIL pinout: {error}")
        return 1

    number_of = {pad["instance"]: index + 1 for index, pad in enumerate(pads)}
    first = {side: number_of[sides[side][0]["instance"]] for side, _ in PACKAGE_SIDES}

    # pins
    pin_rows = []
    for pad in pads:
        label = pad["label"]
        direction, use = ports[label]
        supply = pad["master"] in SUPPLY_MASTERS
        drive = re.search(r"(\d+)mA", pad["master"])
        domain = ("core" if label in CORE_RAILS else "I/O") if supply else "I/O, core side on VDD"
        pin_rows.append([str(number_of[pad["instance"]]), code(label), code(pad["master"]),
                         {"INPUT": "in", "OUTPUT": "out"}[direction] if not supply else use.lower(),
                         f"{drive.group(1)} mA" if drive else "", domain,
                         pad["side"],
                         f"{pad['bond'][0]:.1f}", f"{pad['bond'][1]:.1f}"])

    # functions and reset
    function_rows = []
    for pad in pads:
        label = pad["label"]
        if label not in interface_ports:
            continue
        spec = interface_ports[label]
        function = spec["function"].split("; ")[0]
        tester = "tester input" if spec["direction"] == "in" else "tester output"
        during, after = RESET[base_name(label)]
        function_rows.append([str(number_of[pad["instance"]]), code(label), function,
                              SCAN_ROLES.get(label, tester), during, after])

    # board budgets
    budget_rows = []
    unstated = []
    for pad in pads:
        label = pad["label"]
        if label not in interface_ports:
            continue
        found = constraints.get(label, {})
        reference = ""
        delay = ""
        for command, kind in (("set_input_delay", "input delay"), ("set_output_delay", "output delay")):
            if command in found:
                span, clock, edge = delay_text(found[command])
                reference = f"{code(clock)}, {edge}"
                delay = f"{kind} {span} ns"
        clock_pin = [clock for clock in clocks.values() if clock["port"] == label and clock["period"]]
        if clock_pin:
            delay = f"clock, timed at {number(clock_pin[0]['period'])} ns"
        elif "bound" in found:
            delay += f", at most {number(found['bound'])} ns from the pin to its synchronizers"
        if "case" in found:
            delay = f"held at {found['case']}"
        if not delay and ports[label][0] == "OUTPUT":
            delay = "none in ``func``"
        window = ""
        for patterns, mode, budget in budgets:
            if mode in ("func", "all") and any(matches(pattern, label) for pattern in patterns):
                window = budget.split(": ")[0]
        if not window and reference:
            unstated.append(label)
        load = f"{number(found['load'])} pF" if "load" in found else ""
        budget_rows.append([str(number_of[pad["instance"]]), code(label), reference, delay, window, load])

    # supply pins
    supply_rows = []
    for pad in pads:
        if pad["master"] not in SUPPLY_MASTERS:
            continue
        rail = pad["label"]
        worst = "not analysed"
        if rail in CORE_RAILS:
            if pad["instance"] not in currents or args.worst_currents and pad["instance"] not in worst_currents:
                print(f"FAIL pinout: no current of {pad['instance']} in {args.currents} or {args.worst_currents}")
                return 1
            current, rating, share = currents[pad['instance']]
            current, rating = f"{current:.2f} ({share:.1f}%)", f"{rating:.1f}"
            if args.worst_currents:
                worst = f"{worst_currents[pad['instance']][0]:.2f} ({worst_currents[pad['instance']][2]:.1f}%)"
        elif args.io_currents:
            if pad["instance"] not in io_currents:
                print(f"FAIL pinout: no current of {pad['instance']} in {args.io_currents}")
                return 1
            current, rating, share = io_currents[pad['instance']]
            current, rating = "", f"{rating:.1f}"
            worst = f"{io_currents[pad['instance']][0]:.3f} ({share:.2f}%)"
        else:
            current, rating = "not analysed", ""
        supply_rows.append([str(number_of[pad["instance"]]), code(rail), code(pad["instance"]),
                            pad["side"], current, worst, rating])

    command = (f"make pinout PINOUT_DEF={relative(args.layout)} PINOUT_CURRENTS={relative(args.currents)} "
               + (f"PINOUT_WORST={relative(args.worst_currents)} " if args.worst_currents else "")
               + (f"PINOUT_IO={relative(args.io_currents)} " if args.io_currents else "")
               + f"PINOUT_RUN={args.run}")
    worst_text = "The corner that draws the most current was not analysed."
    if worst_corner:
        worst_text = (f"The core draws the most current at the corner {code(worst_corner[0])}, {worst_corner[1]:.2f} "
                      f"times the typical corner's, and each pad's current and share at that corner are given "
                      f"beside the typical figure.")
    io_text = "The I/O supply pads were not analysed."
    if io_worst:
        io_text = (f"The I/O supply pads carry the current of the pad drivers and of the board load at the outputs. "
                   f"At {code(io_worst[0])}, the corner that draws the most, the signal pads draw {io_worst[1]:.3f} mA "
                   f"from IOVDD in all, and each I/O supply pad's share of it is found from the resistance of the "
                   f"pad ring's rails (:doc:`checks`). The I/O pads are solved at that corner only.")
    drivers = " and ".join(sorted({code(port["driver"]) for port in constraints.values() if port.get("driver")}))
    core_currents = sorted(currents[pad["instance"]][0] for pad in pads if pad["label"] in CORE_RAILS)
    numbering = [[side, f"{first[side]} to {first[side] + PADS_PER_SIDE - 1}", order]
                 for side, order in PACKAGE_SIDES]
    missing_windows = ""
    if unstated:
        missing_windows = (f"\n:doc:`interface` gives no window for {', '.join(code(name) for name in unstated)}, "
                           f"so {'its' if len(unstated) == 1 else 'their'} budget is that of the constraints "
                           f"alone.\n")

    text = f""".. Generated by scripts/pinout.py with '{command}'. Edit the generator, not this file.

Pinout
======

``akikiki`` is packaged in a 64-pin LQFP, with one bond pad for each pin and
16 on each side of the die. The tables of this chapter are read from the final
layout of run {args.run}: the pad cells and their placement, and the nets on
the bond pads and pad pins. The generator stops when the pad order, a pad cell
or a port direction of the layout differs from :doc:`interface`.

The die is mounted face up with its north edge towards the top of the package,
so each side of the package carries the pads of the same side of the die. Pin 1
is at the top-left corner of the package, at the north end of its west side,
and the pins count counter-clockwise seen from the top.

{table(["side", "pins", "order"], numbering)}
Pins
----

Signal pads switch between IOVSS and IOVDD at the pin and meet the core on
VDD. The core supply VDD is 1.2 V and the pad supply IOVDD is 3.3 V. The timing
takes them as 1.08 V and 3.0 V at the slow corner and as 1.32 V and 3.6 V at
the fast corner. Positions are the centres of the 70 um bond pads, in um from
the lower-left corner of the die.

{table(["pin", "name", "pad cell", "direction", "drive", "supply", "side", "x (um)", "y (um)"], pin_rows)}
Functions and reset
-------------------

The functions in ``func`` are those of :doc:`interface`. Each reset asserts
asynchronously, so every output takes its reset value as soon as ``rst_n`` is
low. Inputs must stay at the level given while ``rst_n`` is low. The last
column is the state after ``rst_n`` rises. These states are written from the
RTL and the specification and are not read from the layout. The reset check of
:doc:`verification` finds no output unknown from 8 core cycles after ``rst_n``
falls, on the RTL and on the routed netlists, but it does not compare their
values with this table.

{table(["pin", "name", "function in func", "in shift and capture", "during reset", "after reset"],
       function_rows)}
The mode pins and the core clock set the mode as follows.

{table(["mode", "test_mode", "scan_en", "core_clk period"], mode_rows)}
In ``shift`` and ``capture`` every register runs on ``core_clk``. The sample
and SPI clocks are then ordinary inputs, and ``out_clk`` is an ordinary output.

Board budgets
-------------

The budgets in ``func`` are the delays of the constraints. They are taken at
the pins and count from the edge of the reference clock at its pin. An input
delay is the time after that edge within which the board changes the pin. An
output delay is the setup time that the board needs before its capture edge,
and a negative minimum is the hold time that it needs after the edge. The
window is the one that :doc:`interface` states for the same pins. Every input is timed as driven by
{drivers}, and every output as loaded by the capacitance given.

{table(["pin", "name", "reference", "budget", "window", "load"], budget_rows)}{missing_windows}
{tester_text}

{table(["pins", "mode", "budget"], tester_rows)}
Supply pins
-----------

The currents of the core supply pads are those of the static drop analysis of
run {args.run} at its workload power. Each is read where the pad's current
leaves its bond pad, as :doc:`checks` describes. They range from
{core_currents[0]:.2f} to {core_currents[-1]:.2f} mA, and the pads carry {totals['VDD'][0]:.2f} mA on VDD and
{totals['VSS'][0]:.2f} mA on VSS against the {totals['VDD'][1]:.2f} mA that the analysis draws in
all, ``trellis`` included at the power of its own run. The current density
check holds each pad to a rating from its own drawn metal (:doc:`checks`).
{worst_text} {io_text} The ratings hold at the PDK's current density limits
for 105 C.

Every pad instance is named by its side and its position along that side,
counted from the south on the west and east sides and from the west on the
south and north sides (``u_pads/pad_west_06_vdd`` is pin 11).

{table(["pin", "name", "pad instance", "side", "typical (mA) and share", "most current (mA) and share",
        "rating (mA)"], supply_rows)}"""
    temporary = args.rst + ".new"
    with open(temporary, "w") as chapter:
        chapter.write(wrap(text))
    os.replace(temporary, args.rst)
    print(f"PASS pinout: {len(pads)} pads in the order of the specification, {len(function_rows)} signal pins and "
          f"{len(supply_rows)} supply pins written to {relative(args.rst)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
