#!/usr/bin/env python3
"""Currents, static drop and current density of the pad ring's I/O supply, IOVDD and IOVSS."""
import argparse
import os
import re
import sys

# The ring's system is small, and BLAS threads made its solve take seconds.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

from power_grid import Failure, below, narrowest_section, pad_views, place, rate_pad, read_lef, statements

TOLERANCE = 0.01
RAILS = {"IOVDD": ("iovdd", "sg13g2_IOPadIOVdd"), "IOVSS": ("iovss", "sg13g2_IOPadIOVss")}
SUPPLY_PIN = "iovdd"


def liberty_groups(path):
    """A Liberty file as nested groups: (kind, arguments, attributes, children)."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            word = tokens[position]
            position += 1
            if word == "}":
                return (kind, arguments, attributes, children)
            if position < len(tokens) and tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[word] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif position < len(tokens) and tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, values))
                else:
                    attributes.setdefault(word, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
        return (kind, arguments, attributes, children)

    while position < len(tokens) and tokens[position] != "library":
        position += 1
    if position + 3 >= len(tokens):
        raise Failure(f"{path} holds no library")
    position += 1
    end = tokens.index(")", position)
    name = [value.strip('"') for value in tokens[position + 1:end]]
    position = tokens.index("{", end) + 1
    return group("library", name)


def numbers(values):
    return [float(value) for value in " ".join(values).replace(",", " ").split()]


def table_energy(table, templates, load):
    """Energy of one transition, in the library's units, at an output load; the worst over the other index."""
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0] if arguments else None, {})
    values = numpy.array(numbers(attributes.get("values", [])))
    first = numbers(attributes.get("index_1", [])) or numbers(template.get("index_1", []))
    second = numbers(attributes.get("index_2", [])) or numbers(template.get("index_2", []))
    if values.size == 1:
        return float(values[0])
    if values.size != max(len(first), 1) * max(len(second), 1):
        raise Failure(f"power table of {len(first)} by {len(second)} with {values.size} values")
    grid = values.reshape(len(first), len(second)) if second else values.reshape(len(first), 1)
    kinds = [template.get("variable_1", ""), template.get("variable_2", "")]
    if load is not None and "total_output_net_capacitance" in kinds:
        axis = kinds.index("total_output_net_capacitance")
        index = first if axis == 0 else second
        along = grid if axis == 0 else grid.T
        return float(max(numpy.interp(load, index, column) for column in along.T))
    return float(grid.max())


def pad_library(path, masters, load):
    """Per pad master: the supply voltage, leakage on IOVDD in W, and energy per rise and fall pair in J."""
    library = liberty_groups(path)
    _, _, attributes, children = library
    voltages = {}
    for entry in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", open(path).read()):
        voltages[entry[0]] = float(entry[1])
    if SUPPLY_PIN not in voltages:
        raise Failure(f"{path} maps no voltage to {SUPPLY_PIN}")
    leakage_unit = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}.get(attributes.get("leakage_power_unit"))
    if leakage_unit is None:
        raise Failure(f"{path} has a leakage unit that is not read: {attributes.get('leakage_power_unit')}")
    # internal energy is in the voltage unit times the capacitance unit
    if attributes.get("voltage_unit") != "1V" or attributes.get("capacitive_load_unit") not in (["1", "pf"], ["1", "pF"]):
        raise Failure(f"{path} has units of voltage or capacitance that are not read")
    templates = {group[1][0]: group[2] for group in children if group[0] == "power_lut_template" and group[1]}
    cells = {}
    for kind, arguments, values, groups in children:
        if kind != "cell" or arguments[0] not in masters:
            continue
        leakage = [float(group[2]["value"]) for group in groups
                   if group[0] == "leakage_power" and group[2].get("related_pg_pin") == SUPPLY_PIN]
        energy = 0.0
        for pin in (group for group in groups if group[0] == "pin"):
            is_pad = pin[2].get("is_pad") == "true"
            for power in (group for group in pin[3] if group[0] == "internal_power"):
                if power[2].get("related_pg_pin") != SUPPLY_PIN:
                    continue
                pair = sum(table_energy(table, templates, load if is_pad else None)
                           for table in power[3] if table[0] in ("rise_power", "fall_power"))
                energy += max(pair, 0.0)
        cells[arguments[0]] = {"leakage": max(leakage, default=0.0) * leakage_unit, "energy": energy * 1e-12}
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise Failure(f"{path} has no cell {', '.join(missing)}")
    return voltages[SUPPLY_PIN], cells


def read_activity(path):
    """Transitions per second of each pin that the activity file of the bench run names."""
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    rates = {}
    with open(path) as source:
        for line in source:
            match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if not rates:
        raise Failure(f"{path} holds no activity")
    return rates


def ring_cells(path, tech):
    """Cells of the pad ring in the layout, as (name, master, box) in um."""
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
                break
    if units is None:
        raise Failure(f"{path} gives no units or no die area")
    die = [value / units for value in die]
    cells = []
    for tokens in statements(path, "COMPONENTS", "END COMPONENTS"):
        if len(tokens) < 3 or tokens[2] not in tech["macros"] or tech["macros"][tokens[2]]["class"] != "PAD":
            continue
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(tokens))
        if not match:
            raise Failure(f"{tokens[1]} is not placed")
        size = tech["macros"][tokens[2]]["size"]
        location = (int(match.group(1)) / units, int(match.group(2)) / units)
        box = place((0.0, 0.0, *size), location, match.group(3), size)
        cells.append((tokens[1].replace("\\", ""), tokens[2], box))
    if not cells:
        raise Failure(f"{path} places no pad ring cell")
    return die, cells


def ring_order(die, cells, depth):
    """The ring counter-clockwise from the south-west corner, as (name, master, kind, start, end) with start and
    end along its own side, or a Failure where two cells do not abut."""
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    corners = {}
    sides = {"south": [], "east": [], "north": [], "west": []}
    for name, master, box in cells:
        width, height = box[2] - box[0], box[3] - box[1]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if width >= depth - TOLERANCE and height >= depth - TOLERANCE:
            key = ("south" if centre[1] < middle_y else "north") + ("west" if centre[0] < middle_x else "east")
            if key in corners:
                raise Failure(f"two corner cells at the {key}: {corners[key][0]} and {name}")
            corners[key] = (name, master, box)
        elif width >= depth - TOLERANCE:
            sides["west" if centre[0] < middle_x else "east"].append((name, master, box[1], box[3]))
        else:
            sides["south" if centre[1] < middle_y else "north"].append((name, master, box[0], box[2]))
    if len(corners) != 4:
        raise Failure(f"{len(corners)} corner cells in the ring, 4 expected")

    # each side from the corner before it to the corner after it, counter-clockwise
    plan = (("south", "southwest", "southeast", 0, False), ("east", "southeast", "northeast", 1, False),
            ("north", "northeast", "northwest", 0, True), ("west", "northwest", "southwest", 1, True))
    order = []
    for side, before, after, axis, backwards in plan:
        name, master, box = corners[before]
        order.append((name, master, "corner", 0.0, 0.0))
        start = corners[before][2][2 + axis] if not backwards else corners[before][2][axis]
        stop = corners[after][2][axis] if not backwards else corners[after][2][2 + axis]
        pieces = sorted(sides[side], key=lambda cell: cell[2], reverse=backwards)
        here = start
        for name, master, low, high in pieces:
            near, far = (high, low) if backwards else (low, high)
            if abs(near - here) > TOLERANCE:
                raise Failure(f"the ring is open on the {side} side: {abs(near - here):.3f} um between "
                              f"{order[-1][0]} and {name}")
            order.append((name, master, side, low, high))
            here = far
        if abs(stop - here) > TOLERANCE:
            raise Failure(f"the ring is open on the {side} side: {abs(stop - here):.3f} um before the "
                          f"{after} corner")
    return order


def rail_sections(master, pin, tech, layout, gds, corner):
    """Width of the rail of one pin on each layer, the narrowest along the cell, and the length of its path.
    A corner cell carries the rail from its east edge round to its north edge."""
    macro = tech["macros"][master]
    width, height = macro["size"]
    rects = macro["pins"].get(pin, [])
    if corner:
        bands = [(layer, y0, y1) for layer, x0, y0, x1, y1 in rects if x1 >= width - TOLERANCE and x0 > TOLERANCE]
        low_x, high_x = width - 2.0, width
    else:
        bands = [(layer, y0, y1) for layer, x0, y0, x1, y1 in rects if x0 <= TOLERANCE and x1 >= width - TOLERANCE]
        low_x, high_x = 0.0, width
    if not bands:
        raise Failure(f"{master} has no {pin} rail across it")
    cell = layout.cell(master)
    if cell is None:
        raise Failure(f"the pad GDS has no cell {master}")
    import klayout.db as db
    layers = {}
    for layer in sorted({band[0] for band in bands}):
        if layer not in gds or tech["layers"][layer]["sheet"] is None or tech["layers"][layer]["density"] is None:
            raise Failure(f"no GDS layer, sheet resistance or DC limit for {layer}")
        drawn = db.Region(cell.begin_shapes_rec(layout.find_layer(*gds[layer]))).merged()
        window = db.Region()
        for name, y0, y1 in bands:
            if name == layer:
                window += db.Region(db.Box(round(low_x / layout.dbu), round(y0 / layout.dbu),
                                           round(high_x / layout.dbu), round(y1 / layout.dbu)))
        rail = drawn.interacting(window) & db.Region(window.bbox())
        section = narrowest_section(rail, 0, low_x, high_x, layout.dbu)
        if section <= 0:
            raise Failure(f"{master} has no drawn {layer} on its {pin} rail")
        layers[layer] = section
    centre = sum((y0 + y1) / 2 * (y1 - y0) for _, y0, y1 in bands) / sum(y1 - y0 for _, y0, y1 in bands)
    length = 2 * (width - centre) if corner else width
    return layers, length


def solve(order, sections, lengths, injected, supplies, tech):
    """Drop at every node of the ring, current through each supply pad and each piece of rail."""
    nodes = []
    edges = []
    position = {}
    for index, (name, master, kind, low, high) in enumerate(order):
        boundary = len(nodes)
        nodes.append(("edge", name))
        centre = len(nodes)
        nodes.append(("centre", name))
        position[name] = centre
        conductance = sum(width / tech["layers"][layer]["sheet"] for layer, width in sections[master].items())
        resistance = lengths[master] / 2 / conductance
        edges.append((boundary, centre, resistance, master))
        edges.append((centre, None, resistance, master))
    edges = [(a, b if b is not None else (a + 1) % len(nodes), resistance, master) for a, b, resistance, master in edges]
    size = len(nodes)
    matrix = numpy.zeros((size, size))
    for a, b, resistance, _ in edges:
        matrix[a, a] += 1 / resistance
        matrix[b, b] += 1 / resistance
        matrix[a, b] -= 1 / resistance
        matrix[b, a] -= 1 / resistance
    currents = numpy.zeros(size)
    for name, amperes in injected.items():
        currents[position[name]] += amperes
    fixed = sorted(position[name] for name in supplies)
    if not fixed:
        raise Failure("no supply pad on the ring")
    free = [node for node in range(size) if node not in fixed]
    drop = numpy.zeros(size)
    drop[free] = numpy.linalg.solve(matrix[numpy.ix_(free, free)], currents[free])
    through = {}
    for name in supplies:
        node = position[name]
        through[name] = currents[node] + sum((drop[b if a == node else a]) / resistance
                                             for a, b, resistance, _ in edges if node in (a, b))
    pieces = [(abs(drop[a] - drop[b]) / resistance, master, nodes[a][1]) for a, b, resistance, master in edges]
    return {nodes[node][1]: drop[node] for node in range(size) if nodes[node][0] == "centre"}, through, pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder of the chip")
    parser.add_argument("--def", dest="layout", help="final layout, if not the run's own")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the pad LEF")
    parser.add_argument("--pad-gds", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=FILE of the pad library")
    parser.add_argument("--load", type=float, required=True, help="board load of each output, pF")
    parser.add_argument("--nominal", type=float, required=True, help="nominal IOVDD, V")
    parser.add_argument("--share", type=float, required=True, help="drop allowed, percent of the nominal supply")
    parser.add_argument("--current-scale", type=float, default=1.0, help="multiplies every current")
    parser.add_argument("--level", default="akikiki")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    failures = 0
    lines = []

    def verdict(ok, item, detail):
        nonlocal failures
        lines.append(f"{'PASS' if ok else 'FAIL'} {item}/{args.level}: {detail}")
        print(lines[-1])
        failures += 0 if ok else 1

    try:
        tech = {"layers": {}, "order": [], "vias": {}, "macros": {}}
        for lef in args.lef:
            if not os.path.isfile(lef):
                raise Failure(f"{lef} is missing")
            read_lef(lef, tech)
        layout_path = args.layout or os.path.join(args.run, "layout", "final.def")
        if not os.path.isfile(layout_path):
            raise Failure(f"{layout_path} is missing")
        die, cells = ring_cells(layout_path, tech)
        depth = max(tech["macros"][master]["size"][1] for _, master, _ in cells)
        try:
            order = ring_order(die, cells, depth)
        except Failure as error:
            verdict(False, "io_ring", str(error))
            raise
        rates = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
        layout, gds = pad_views(args.pad_gds, args.layer_map)
        masters = sorted({master for _, master, _ in cells})
        outputs = {name for name, master, _ in cells if tech["macros"][master]["pins"].get("c2p")}
        signal = {name for name, master, _ in cells if tech["macros"][master]["pins"].get("pad")}
        verdict(True, "io_ring", f"{len(order)} cells closed round the die, {len(signal)} signal pads of which "
                                 f"{len(outputs)} outputs, {layout_path}")

        # current of every ring cell at each corner
        if not args.liberty:
            raise Failure("no pad library given")
        corners = {}
        for entry in args.liberty:
            corner, path = entry.split("=", 1)
            library_masters = [master for master in masters if master.startswith("sg13g2_IOPad")]
            volts, library = pad_library(path, library_masters, args.load)
            injected = {}
            parts = {"internal": 0.0, "load": 0.0, "leakage": 0.0}
            for name, master, _ in cells:
                if master not in library:
                    continue
                rate = 0.0
                if name in signal:
                    key = name.replace("/", ".") + ".pad"
                    if key not in rates:
                        raise Failure(f"no activity of {key} in the bench run")
                    rate = rates[key]
                internal = library[master]["energy"] * rate / 2 / volts
                load = args.load * 1e-12 * volts * rate / 2 if name in outputs else 0.0
                leakage = library[master]["leakage"] / volts
                parts["internal"] += internal
                parts["load"] += load
                parts["leakage"] += leakage
                injected[name] = (internal + load + leakage) * args.current_scale
            total = sum(injected.values())
            corners[corner] = (volts, injected, total)
            scaled = f", all taken {args.current_scale:g} times" if args.current_scale != 1 else ""
            verdict(total > 0, f"io_current/{corner}",
                    f"{1000 * total:.4f} mA from IOVDD to IOVSS at {volts} V{scaled}: {1000 * parts['load']:.4f} mA into "
                    f"{args.load:g} pF on each of {len(outputs)} outputs, {1000 * parts['internal']:.4f} mA inside "
                    f"the pads, {1000 * parts['leakage']:.4f} mA leakage")
        worst = max(corners, key=lambda corner: corners[corner][2])
        volts, injected, total = corners[worst]
        verdict(True, "io_current/worst", f"{worst} draws the most, {1000 * total:.4f} mA")

        for rail, (pin, supply_master) in RAILS.items():
            sections = {}
            lengths = {}
            for master in masters:
                corner = min(tech["macros"][master]["size"]) >= depth - TOLERANCE
                sections[master], lengths[master] = rail_sections(master, pin, tech, layout, gds, corner)
            supplies = [name for name, master, _ in cells if master == supply_master]
            drop, through, pieces = solve(order, sections, lengths, injected, supplies, tech)
            fed = sum(through.values())
            if abs(fed - total) > 1e-6 * max(total, 1e-9):
                raise Failure(f"{rail}: the supply pads carry {1000 * fed:.6f} mA of {1000 * total:.6f} mA")

            # static drop at the worst corner against the nominal supply
            where = max(drop, key=drop.get)
            percent = 100.0 * drop[where] / args.nominal
            verdict(percent <= args.share, f"io_ir/{rail}",
                    f"{percent:.5f}% ({1e6 * drop[where]:.2f} uV) at {where}, {args.share}% of {args.nominal} V at "
                    f"most, {len(supplies)} supply pads, currents of {worst}")

            # current density of the rails along the ring, each layer taking its share of the conductance
            share = (0.0, "no current")
            for amperes, master, name in pieces:
                conductance = sum(width / tech["layers"][layer]["sheet"] for layer, width in sections[master].items())
                for layer, width in sections[master].items():
                    part = amperes * width / tech["layers"][layer]["sheet"] / conductance
                    ratio = 1000 * part / (width * tech["layers"][layer]["density"])
                    if ratio > share[0]:
                        share = (ratio, f"{layer} {width:.2f} um in {master} at {name}")
            verdict(share[0] <= 1.0, f"io_em/{rail}",
                    f"{100 * share[0]:.4f}% of the DC limit{below(share[0])}, worst {share[1]}")

            # each supply pad against a rating from its own drawn metal
            # Every layer and cut from the strap to the rail farthest from it is held alone to the whole current.
            strap = rate_pad(supply_master, pin, tech, layout, gds, set(sections[supply_master]))[2][0][0]
            farthest = max(sections[supply_master],
                           key=lambda layer: abs(tech["order"].index(layer) - tech["order"].index(strap)))
            rating, binding, table = rate_pad(supply_master, pin, tech, layout, gds, {farthest})
            for name in sorted(supplies):
                current = 1000 * abs(through[name])
                path = ", ".join(f"{layer} {amount:.2f} um {value:.1f} mA" if unit == "um" else
                                 f"{layer} {amount:.0f} cuts {value:.1f} mA" for layer, amount, unit, _, value in table)
                factor = below(current / rating)
                verdict(current <= rating, f"io_pad_em/{rail}/{name}",
                        f"{current:.4f} mA, {100 * current / rating:.3f}% of the {rating:.1f} mA of {supply_master} "
                        f"pin {pin}{factor}, bound by {binding} ({path})")
    except Failure as error:
        if not lines or not lines[-1].startswith("FAIL io_ring"):
            verdict(False, "inputs", str(error))

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
