#!/usr/bin/env python3
"""Static IR shares and DC current density of the power grid, from the files of a sign-off run."""
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import defaultdict

GRID = 20.0
TOLERANCE = 0.002


class Failure(Exception):
    pass


def statements(path, start, end):
    """Yields the ';'-ended statements of a DEF section, as lists of tokens."""
    inside = False
    tokens = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith(start):
                    inside = True
                continue
            if line.startswith(end):
                return
            tokens.extend(line.split())
            if tokens and tokens[-1] == ";":
                yield tokens[:-1]
                tokens = []
    if not inside:
        raise Failure(f"{path} has no {start.strip()} section")


def read_lef(path, tech):
    """Layers, fixed vias and macro supply pins of a LEF file, added to tech."""
    with open(path) as source:
        words = [line.split("#")[0].split() for line in source]
    index = 0
    while index < len(words):
        line = words[index]
        index += 1
        if not line:
            continue
        keyword = line[0].upper()
        if keyword == "PROPERTYDEFINITIONS":
            while index < len(words) and words[index][:2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
        elif keyword == "LAYER" and len(line) == 2:
            layer = {"name": line[1], "type": None, "density": None}
            while index < len(words) and words[index][:2] != ["END", line[1]]:
                item = words[index]
                if item and item[0] == "TYPE":
                    layer["type"] = item[1]
                if item and item[0] == "DCCURRENTDENSITY" and item[1] == "AVERAGE":
                    layer["density"] = float(item[2])
                index += 1
            tech["layers"][line[1]] = layer
            tech["order"].append(line[1])
        elif keyword == "VIA" and len(line) >= 2:
            cuts = defaultdict(int)
            current = None
            while index < len(words) and not (words[index][:1] == ["END"] and words[index][1:2] == [line[1]]):
                item = words[index]
                if item and item[0] == "LAYER":
                    current = item[1]
                elif item and item[0] == "RECT":
                    cuts[current] += 1
                index += 1
            tech["vias"][line[1]] = dict(cuts)
        elif keyword == "MACRO" and len(line) == 2:
            name = line[1]
            macro = {"size": (0.0, 0.0), "pins": defaultdict(list), "class": None}
            pin = None
            use = None
            layer = None
            while index < len(words) and words[index][:2] != ["END", name]:
                item = words[index]
                if item[:1] == ["CLASS"] and pin is None:
                    macro["class"] = item[1]
                elif item[:1] == ["SIZE"]:
                    macro["size"] = (float(item[1]), float(item[3]))
                elif item[:1] == ["PIN"]:
                    pin, use = item[1], None
                elif item[:1] == ["USE"] and pin:
                    use = item[1]
                elif item[:1] == ["LAYER"] and pin:
                    layer = item[1]
                elif item[:1] == ["RECT"] and pin and use in ("POWER", "GROUND"):
                    macro["pins"][pin].append((layer, *map(float, item[1:5])))
                elif item[:1] == ["END"] and item[1:2] == [pin]:
                    pin = None
                index += 1
            tech["macros"][name] = macro


def place(rect, location, orient, size):
    """A macro rectangle moved to its place in the die, for DEF orientations."""
    width, height = size
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (ax, ay), (bx, by) = corners
    return (location[0] + min(ax, bx), location[1] + min(ay, by), location[0] + max(ax, bx), location[1] + max(ay, by))


class Shapes:
    """Metal rectangles of one net by layer, in buckets of GRID um."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect):
        x0, y0, x1, y1 = rect
        for bx in range(int(x0 // GRID), int(x1 // GRID) + 1):
            for by in range(int(y0 // GRID), int(y1 // GRID) + 1):
                self.buckets[(layer, bx, by)].append(rect)

    def narrowest(self, layer, points):
        """Smallest side of the rectangles that hold any of the points, or None where a point lies in none."""
        found = None
        for point in points:
            sides = [min(x1 - x0, y1 - y0)
                     for x0, y0, x1, y1 in self.buckets.get((layer, int(point[0] // GRID), int(point[1] // GRID)), ())
                     if x0 - TOLERANCE <= point[0] <= x1 + TOLERANCE and y0 - TOLERANCE <= point[1] <= y1 + TOLERANCE]
            if not sides:
                return None
            found = min(sides + ([found] if found is not None else []))
        return found

    def width(self, layer, a, b):
        """Width across the current of the widest rectangle that holds segment a-b, or None."""
        found = None
        for x0, y0, x1, y1 in self.buckets.get((layer, int(a[0] // GRID), int(a[1] // GRID)), ()):
            if all(x0 - TOLERANCE <= p[0] <= x1 + TOLERANCE and y0 - TOLERANCE <= p[1] <= y1 + TOLERANCE for p in (a, b)):
                across = (y1 - y0) if abs(b[0] - a[0]) >= abs(b[1] - a[1]) else (x1 - x0)
                if a == b:
                    across = min(x1 - x0, y1 - y0)
                found = across if found is None else max(found, across)
        return found


def read_def(path, nets, tech):
    units = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
                break
    if units is None:
        raise Failure(f"{path} gives no units")

    # vias of the design
    vias = dict(tech["vias"])
    for tokens in statements(path, "VIAS", "END VIAS"):
        name = tokens[1]
        text = " ".join(tokens)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            vias[name] = {layers.group(2): rows * cols}
        else:
            cuts = defaultdict(int)
            for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text):
                cuts[layer] += 1
            vias[name] = dict(cuts)

    # supply pins of macros and pads
    placed = []
    for tokens in statements(path, "COMPONENTS", "END COMPONENTS"):
        if len(tokens) < 3 or tokens[2] not in tech["macros"]:
            continue
        text = " ".join(tokens)
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed.append((tokens[1], tokens[2], (int(match.group(1)) / units, int(match.group(2)) / units), match.group(3)))

    # special wiring
    shapes = {net: Shapes() for net in nets}
    cell_pins = {net: Shapes() for net in nets}
    cuts = {net: {} for net in nets}
    for tokens in statements(path, "SPECIALNETS", "END SPECIALNETS"):
        net = tokens[1]
        if net not in nets:
            continue
        text = " ".join(tokens)
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
            words = part.split()
            layer = words[0]
            if words[1:2] == ["RECT"] or words[1:2] == ["+"] and words[2:3] == ["RECT"]:
                numbers = [int(value) / units for value in re.findall(r"-?\d+", part.split("RECT", 1)[1])[:4]]
                shapes[net].add(layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                continue
            width = int(words[1]) / units
            points = []
            position = 2
            while position < len(words):
                word = words[position]
                if word == "(":
                    x = words[position + 1]
                    y = words[position + 2]
                    last = points[-1] if points else (None, None)
                    point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
                    points.append(point)
                    position = words.index(")", position) + 1
                    continue
                if word in vias:
                    x, y = points[-1]
                    for cut_layer, count in vias[word].items():
                        if tech["layers"].get(cut_layer, {}).get("type") == "CUT":
                            key = (cut_layer, round(x, 3), round(y, 3))
                            cuts[net][key] = cuts[net].get(key, 0) + count
                position += 1
            half = width / 2
            for a, b in zip(points, points[1:]):
                shapes[net].add(layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                                        max(a[0], b[0]) + half, max(a[1], b[1]) + half))

    pads = defaultdict(list)
    for name, master, location, orient in placed:
        macro = tech["macros"][master]
        for pin, rects in macro["pins"].items():
            for net in nets:
                if pin.rstrip("!").upper() != net.upper():
                    continue
                for layer, *rect in rects:
                    moved = place(rect, location, orient, macro["size"])
                    if macro["class"] == "CORE":
                        cell_pins[net].add(layer, moved)
                        continue
                    shapes[net].add(layer, moved)
                    if master.startswith("sg13g2_IOPad"):
                        pads[net].append((name, layer, moved))
    return shapes, cell_pins, cuts, pads


def cut_layer_between(tech, lower, upper):
    order = tech["order"]
    if lower not in order or upper not in order:
        return None
    first, second = sorted((order.index(lower), order.index(upper)))
    between = [name for name in order[first + 1:second] if tech["layers"][name]["type"] == "CUT"]
    return between[0] if len(between) == 1 else None


def supply_of(run, net):
    log = os.path.join(run, "ir", f"{net}.log")
    if not os.path.exists(log):
        raise Failure(f"{log} is missing")
    with open(log) as text:
        match = re.search(r"Supply voltage\s*:\s*(\S+) V", text.read())
    if not match:
        raise Failure(f"{log} gives no supply voltage")
    return float(match.group(1))


def voltages(run, net):
    path = os.path.join(run, "ir", f"{net}.voltage.csv")
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    with open(path) as source:
        rows = list(csv.DictReader(source))
    if not rows:
        raise Failure(f"{path} holds no pin")
    return rows


def drops(run, nets):
    """Worst drop of each rail in volts, with where it lies, and the drop at each instance's pins."""
    supplies = {net: supply_of(run, net) for net in nets}
    result = {}
    for net in nets:
        supply = supplies[net]
        worst = (0.0, None)
        by_instance = defaultdict(float)
        for row in voltages(run, net):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts - supply
            by_instance[row["Instance"]] = max(by_instance[row["Instance"]], drop)
            if drop > worst[0] or worst[1] is None:
                worst = (drop, f"{row['Instance']}/{row['Terminal']} ({row['X location']}, {row['Y location']})")
        result[net] = (worst, by_instance)
    return result, max(supplies.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--share", type=float, required=True, help="drop allowed at this level, percent of the supply")
    parser.add_argument("--block", action="append", default=[], help="INSTANCE=RUN of a hardened block inside")
    parser.add_argument("--total", type=float, help="drop allowed from pads to the cells inside a block, percent")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then macro and pad LEFs")
    parser.add_argument("--current-scale", type=float, default=1.0, help="multiplies every current read")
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
        nets = sorted(os.path.basename(path).split(".")[0] for path in glob.glob(os.path.join(args.run, "ir", "*.current.csv")))
        if not nets:
            raise Failure(f"no current file in {os.path.join(args.run, 'ir')}")

        # static drop against the shares
        level_drops, volts = drops(args.run, nets)
        for net in nets:
            (drop, where), _ = level_drops[net]
            percent = 100.0 * drop / volts
            verdict(percent <= args.share, f"ir/{net}", f"{percent:.3f}% ({1000 * drop:.2f} mV) at {where}, {args.share}% at most")
        for entry in args.block:
            instance, run = entry.split("=", 1)
            block_drops, block_volts = drops(run, nets)
            for net in nets:
                at_pins = level_drops[net][1].get(instance)
                if at_pins is None:
                    raise Failure(f"{net}: no pin of {instance} in the voltage file of {args.level}")
                inside = block_drops[net][0][0]
                percent = 100.0 * at_pins / volts + 100.0 * inside / block_volts
                verdict(percent <= args.total, f"ir_total/{net}",
                        f"{percent:.3f}% ({1000 * at_pins:.2f} mV at the pins of {instance} and {1000 * inside:.2f} mV inside), "
                        f"{args.total}% at most")

        # current density
        tech = {"layers": {}, "order": [], "vias": {}, "macros": {}}
        for lef in args.lef:
            read_lef(lef, tech)
        shapes, cell_pins, cuts, pads = read_def(os.path.join(args.run, "layout", "final.def"), set(nets), tech)
        for net in nets:
            worst = defaultdict(lambda: (0.0, "no current"))
            unmatched = []
            pad_current = defaultdict(float)
            pad_shapes = defaultdict(list)
            for name, layer, rect in pads[net]:
                pad_shapes[layer].append((name, rect))
            segments = 0
            in_cells = 0
            with open(os.path.join(args.run, "ir", f"{net}.current.csv")) as source:
                for row in csv.reader(source):
                    if row[0] == "Node0 Layer":
                        continue
                    segments += 1
                    lower, upper = row[0], row[3]
                    a = (float(row[1]), float(row[2]))
                    b = (float(row[4]), float(row[5]))
                    amperes = abs(float(row[6])) * args.current_scale
                    if lower == upper:
                        width = shapes[net].width(lower, a, b)
                        kind = lower
                        # The analysis meshes a cell's pin across its rail and stubs, so such a segment gets
                        # the narrowest pin shape at its ends.
                        if width is None:
                            width = cell_pins[net].narrowest(lower, (a, b))
                            kind = f"{lower} in cells"
                            in_cells += width is not None
                        density = tech["layers"].get(lower, {}).get("density")
                        if width is None or density is None:
                            unmatched.append(f"{lower} {a}-{b}")
                            continue
                        limit = density * width
                    else:
                        cut = cut_layer_between(tech, lower, upper)
                        count = 0
                        for point in (a, b):
                            count = count or cuts[net].get((cut, round(point[0], 3), round(point[1], 3)), 0)
                        density = tech["layers"].get(cut, {}).get("density") if cut else None
                        if not count or density is None:
                            unmatched.append(f"{lower}-{upper} {a}-{b}")
                            continue
                        limit = density * count
                        kind = cut
                    ratio = 1000.0 * amperes / limit
                    if ratio > worst[kind][0]:
                        worst[kind] = (ratio, f"{1000 * amperes:.3f} mA of {limit:.3f} at {a}-{b}")
                    for name, rect in pad_shapes.get(lower, ()) + pad_shapes.get(upper, ()):
                        inside = [rect[0] <= p[0] <= rect[2] and rect[1] <= p[1] <= rect[3] for p in (a, b)]
                        if inside[0] != inside[1]:
                            pad_current[name] += amperes

            verdict(not unmatched, f"em_shapes/{net}",
                    f"{segments - len(unmatched) - in_cells} of {segments} segments and vias on the grid, "
                    f"{in_cells} inside standard cell pins, unmatched: {unmatched[:3]}")
            for kind in sorted(worst, key=lambda kind: (tech["order"].index(kind.split()[0]), kind)):
                ratio, detail = worst[kind]
                layer = tech["layers"][kind.split()[0]]
                unit = "per cut" if layer["type"] == "CUT" else "per um"
                verdict(ratio <= 1.0, f"em/{net}/{kind.replace(' ', '_')}",
                        f"{100 * ratio:.2f}% of {layer['density']} mA {unit}, worst {detail}")
            if pads[net]:
                names = sorted({name for name, _, _ in pads[net]})
                currents = ", ".join(f"{name} {1000 * pad_current[name]:.2f} mA" for name in names)
                lines.append(f"NOTE pads/{net}/{args.level}: not judged, no current rating in the pad library; {currents}")
                print(lines[-1])
    except Failure as error:
        verdict(False, "inputs", str(error))

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
