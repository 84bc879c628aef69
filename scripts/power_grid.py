#!/usr/bin/env python3
"""Static IR shares and DC current density of the power grid, from the files of a sign-off run."""
import argparse
import csv
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

GRID = 20.0
TOLERANCE = 0.002
PAD_SUM_SHARE = 0.01
PARTITION_SHARE = 0.03
RING_REACH = 80.0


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
            layer = {"name": line[1], "type": None, "density": None, "pitch": None, "sheet": None}
            while index < len(words) and words[index][:2] != ["END", line[1]]:
                item = words[index]
                if item and item[0] == "TYPE":
                    layer["type"] = item[1]
                if item[:2] == ["RESISTANCE", "RPERSQ"]:
                    layer["sheet"] = float(item[2])
                if item and item[0] == "PITCH":
                    layer["pitch"] = float(item[1])
                if item and item[0] == "DCCURRENTDENSITY" and item[1] == "AVERAGE":
                    layer["density"] = float(item[2])
                index += 1
            tech["layers"][line[1]] = layer
            tech["order"].append(line[1])
        elif keyword == "VIA" and len(line) >= 2:
            rects = []
            current = None
            while index < len(words) and not (words[index][:1] == ["END"] and words[index][1:2] == [line[1]]):
                item = words[index]
                if item and item[0] == "LAYER":
                    current = item[1]
                elif item and item[0] == "RECT":
                    rects.append((current, *map(float, item[1:5])))
                index += 1
            tech["vias"][line[1]] = rects
        elif keyword == "MACRO" and len(line) == 2:
            name = line[1]
            macro = {"size": (0.0, 0.0), "pins": defaultdict(list), "class": None}
            pin = None
            layer = None
            while index < len(words) and words[index][:2] != ["END", name]:
                item = words[index]
                if item[:1] == ["CLASS"] and pin is None:
                    macro["class"] = item[1]
                elif item[:1] == ["SIZE"]:
                    macro["size"] = (float(item[1]), float(item[3]))
                elif item[:1] == ["PIN"]:
                    pin = item[1]
                elif item[:1] == ["LAYER"] and pin:
                    layer = item[1]
                elif item[:1] == ["RECT"] and pin:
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

    def holds(self, layer, point):
        return any(x0 - TOLERANCE <= point[0] <= x1 + TOLERANCE and y0 - TOLERANCE <= point[1] <= y1 + TOLERANCE
                   for x0, y0, x1, y1 in self.buckets.get((layer, int(point[0] // GRID), int(point[1] // GRID)), ()))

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
        if found is None and (a[0] == b[0] or a[1] == b[1]):
            found = self.spanned_width(layer, a, b)
        elif found is None:
            # a slanted segment across merged rectangles goes by the better of its two right-angled paths
            paths = []
            for corner in ((b[0], a[1]), (a[0], b[1])):
                legs = [self.spanned_width(layer, a, corner), self.spanned_width(layer, corner, b)]
                if None not in legs:
                    paths.append(min(legs))
            found = max(paths) if paths else None
        return found

    def spanned_width(self, layer, a, b):
        """Width of a straight segment that runs through several abutting or overlapping rectangles, as the
        analysis merges them: the narrowest of the widest rectangles along it, or None where a gap is left."""
        along = 0 if a[1] == b[1] else 1
        level = a[1 - along]
        low, high = sorted((a[along], b[along]))
        pieces = set()
        for bucket in range(int(low // GRID), int(high // GRID) + 1):
            key = (layer, bucket, int(level // GRID)) if along == 0 else (layer, int(level // GRID), bucket)
            for rect in self.buckets.get(key, ()):
                if rect[1 - along] - TOLERANCE <= level <= rect[3 - along] + TOLERANCE \
                        and rect[along] <= high + TOLERANCE and rect[2 + along] >= low - TOLERANCE:
                    pieces.add(rect)
        edges = sorted({low, high} | {edge for rect in pieces for edge in (rect[along], rect[2 + along]) if low < edge < high})
        found = None
        for start, end in zip(edges, edges[1:]):
            middle = (start + end) / 2
            across = [rect[3 - along] - rect[1 - along] for rect in pieces
                      if rect[along] - TOLERANCE <= middle <= rect[2 + along] + TOLERANCE]
            if not across:
                return None
            found = max(across) if found is None else min(found, max(across))
        return found


class Arrays:
    """Via arrays of one net by cut layer: the box around their cuts and the number of cuts."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.arrays = []

    def add(self, layer, box, count):
        self.arrays.append((layer, box, count))
        number = len(self.arrays) - 1
        for bx in range(int(box[0] // GRID), int(box[2] // GRID) + 1):
            for by in range(int(box[1] // GRID), int(box[3] // GRID) + 1):
                self.buckets[(layer, bx, by)].append(number)

    def nearest(self, layer, points, reach):
        """Number of the array on the layer closest to any of the points, if within reach um."""
        best = (reach + TOLERANCE, None)
        for x, y in points:
            for bx in range(int((x - reach) // GRID), int((x + reach) // GRID) + 1):
                for by in range(int((y - reach) // GRID), int((y + reach) // GRID) + 1):
                    for number in self.buckets.get((layer, bx, by), ()):
                        x0, y0, x1, y1 = self.arrays[number][1]
                        distance = math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))
                        if distance < best[0]:
                            best = (distance, number)
        return best[1]


def via_rule(text, units):
    """Cut and metal rectangles of a via that the DEF generates from a via rule, around its origin."""
    numbers = {}
    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
        match = re.search(rf"\+ {key}" + r" (-?\d+)" * count, text)
        if match:
            numbers[key] = [int(value) for value in match.groups()]
    if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text) or not all(key in numbers for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE")):
        raise Failure(f"via not understood: {text}")
    bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text).groups()
    rows, cols = numbers.get("ROWCOL", (1, 1))
    (width, height), (space_x, space_y) = numbers["CUTSIZE"], numbers["CUTSPACING"]
    span_x = (cols * width + (cols - 1) * space_x) / 2
    span_y = (rows * height + (rows - 1) * space_y) / 2
    rects = []
    for row in range(rows):
        for col in range(cols):
            x0 = -span_x + col * (width + space_x)
            y0 = -span_y + row * (height + space_y)
            rects.append((cut, x0 / units, y0 / units, (x0 + width) / units, (y0 + height) / units))
    bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
    for layer, (extra_x, extra_y) in ((bottom, (bottom_x, bottom_y)), (top, (top_x, top_y))):
        rects.append((layer, -(span_x + extra_x) / units, -(span_y + extra_y) / units,
                      (span_x + extra_x) / units, (span_y + extra_y) / units))
    return rects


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
        text = " ".join(tokens)
        if "+ VIARULE" in text:
            vias[tokens[1]] = via_rule(text, units)
            continue
        rects = []
        for layer, numbers in re.findall(r"\+ RECT (\S+) ((?:\( -?\d+ -?\d+ \) ?){2})", text):
            x0, y0, x1, y1 = (int(value) / units for value in re.findall(r"-?\d+", numbers))
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if "+ POLYGON" in text or not rects:
            raise Failure(f"via not understood: {text}")
        vias[tokens[1]] = rects

    # placed macros, pads and cells
    placed = []
    for tokens in statements(path, "COMPONENTS", "END COMPONENTS"):
        if len(tokens) < 3 or tokens[2] not in tech["macros"]:
            continue
        text = " ".join(tokens)
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            placed.append((tokens[1], tokens[2], (int(match.group(1)) / units, int(match.group(2)) / units), match.group(3)))

    # pins of the nets, where the analysis feeds them
    feeds = {net: [] for net in nets}
    shapes = {net: Shapes() for net in nets}
    for tokens in statements(path, "PINS", "END PINS"):
        text = " ".join(tokens)
        match = re.search(r"\+ NET (\S+)", text)
        if not match or match.group(1) not in nets:
            continue
        net = match.group(1)
        for port in re.split(r"\+ PORT", text):
            place_match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place_match:
                continue
            location = (int(place_match.group(1)) / units, int(place_match.group(2)) / units)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) (?:\+ \S+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                # a DEF pin turns about its own point, so it is placed as a shape of no size
                box = place([int(value) / units for value in (x0, y0, x1, y1)], location, place_match.group(3), (0.0, 0.0))
                shapes[net].add(layer, box)
                feeds[net].append(box)

    # pad ring cells, where the straps from the core ring land
    pad_cells = []
    pad_ring = Shapes()
    for name, master, location, orient in placed:
        macro = tech["macros"][master]
        if macro["class"] == "PAD":
            box = place((0.0, 0.0, *macro["size"]), location, orient, macro["size"])
            pad_cells.append((name, master, box))
            pad_ring.add("pad", box)

    # special wiring, and the instance pins that each net names
    cell_pins = {net: Shapes() for net in nets}
    ring = {net: Shapes() for net in nets}
    landing = {net: set() for net in nets}
    arrays = {net: Arrays() for net in nets}
    joined = {net: set() for net in nets}
    for tokens in statements(path, "SPECIALNETS", "END SPECIALNETS"):
        net = tokens[1]
        if net not in nets:
            continue
        text = " ".join(tokens)
        joined[net] = set(re.findall(r"\( (\S+) (\S+) \)", text.split(" + ", 1)[0]))
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", text)[1:]:
            words = part.split()
            layer = words[0]
            kind = words[words.index("SHAPE") + 1] if "SHAPE" in words else None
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
                    if words[position + 1:position + 2] == ["DO"]:
                        raise Failure(f"via array of {net} not understood: {part[:200]}")
                    x, y = points[-1]
                    boxes = defaultdict(list)
                    on_pad_ring = pad_ring.holds("pad", (x, y))
                    for via_layer, x0, y0, x1, y1 in vias[word]:
                        box = (x + x0, y + y0, x + x1, y + y1)
                        if tech["layers"].get(via_layer, {}).get("type") == "CUT":
                            boxes[via_layer].append(box)
                        else:
                            shapes[net].add(via_layer, box)
                            if on_pad_ring:
                                landing[net].add(via_layer)
                    for cut_layer, cuts in boxes.items():
                        arrays[net].add(cut_layer, (min(box[0] for box in cuts), min(box[1] for box in cuts),
                                                    max(box[2] for box in cuts), max(box[3] for box in cuts)), len(cuts))
                position += 1
            half = width / 2
            for a, b in zip(points, points[1:]):
                rect = (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)
                shapes[net].add(layer, rect)
                # the core ring, and the straps that join it to the pad ring
                ends = [pad_ring.holds("pad", point) for point in (a, b)]
                if kind == "RING" or kind == "STRIPE" and any(ends) and not all(ends):
                    ring[net].add(layer, rect)
                if any(ends):
                    landing[net].add(layer)

    blocks = {net: defaultdict(Shapes) for net in nets}
    for name, master, location, orient in placed:
        macro = tech["macros"][master]
        for pin, rects in macro["pins"].items():
            for net in nets:
                if (name, pin) not in joined[net] and ("*", pin) not in joined[net]:
                    continue
                for layer, *rect in rects:
                    moved = place(rect, location, orient, macro["size"])
                    if macro["class"] == "CORE":
                        cell_pins[net].add(layer, moved)
                    else:
                        shapes[net].add(layer, moved)
                    if macro["class"] == "BLOCK":
                        blocks[net][name.replace("\\", "")].add(layer, moved)

    # the pad cell against each feed
    pads = {net: [] for net in nets}
    for net in nets:
        for box in feeds[net] if pad_cells else ():
            touching = [(name, master) for name, master, cell in pad_cells
                        if cell[0] <= box[2] + TOLERANCE and box[0] <= cell[2] + TOLERANCE
                        and cell[1] <= box[3] + TOLERANCE and box[1] <= cell[3] + TOLERANCE]
            if len(touching) != 1:
                raise Failure(f"pin of {net} at {box} touches {len(touching)} pad cells")
            name, master = touching[0]
            pins = [pin for pin in tech["macros"][master]["pins"] if (name, pin) in joined[net] or ("*", pin) in joined[net]]
            if len(pins) != 1:
                raise Failure(f"{net} joins {len(pins)} pins of pad {name} ({master})")
            cell = next(cell for other, _, cell in pad_cells if other == name)
            pads[net].append((name, master, pins[0], box, cell))
    return shapes, cell_pins, arrays, pads, ring, landing, blocks


def gds_layers(path):
    """GDS layer and datatype of each drawn metal and via, from the kit's layer map."""
    found = {}
    with open(path) as source:
        for line in source:
            words = line.split("#")[0].split()
            if len(words) == 4 and words[3] == "0" and ("NET" in words[1].split(",") or words[1] == "VIA"):
                found.setdefault(words[0], (int(words[2]), int(words[3])))
    return found


def narrowest_section(region, along, low, high, dbu):
    """Smallest total width of a region across a current that runs along x (0) or y (1) from low to high.
    All pieces that one section line crosses are summed, since they carry the current side by side."""
    import klayout.db as db
    low, high = round(low / dbu), round(high / dbu)
    coordinates = {low, high}
    for polygon in region.each():
        points = list(polygon.each_point_hull())
        for hole in range(polygon.holes()):
            points += list(polygon.each_point_hole(hole))
        coordinates.update(point.x if along == 0 else point.y for point in points)
    edges = sorted(value for value in coordinates if low <= value <= high)
    found = None
    for start, end in zip(edges, edges[1:]):
        middle = (start + end) // 2
        line = db.Box(middle, -10**9, middle + 1, 10**9) if along == 0 else db.Box(-10**9, middle, 10**9, middle + 1)
        width = (region & db.Region(line)).area() * dbu
        found = width if found is None else min(found, width)
    return found or 0.0


def rate_pad(master, pin, tech, layout, gds, landing):
    """DC rating of a supply pad cell from its drawn metal, as (rating mA, binding layer, rows of the path).
    Every layer on the path from the bond pad edge to the layer where the core ring's straps land is held
    alone to the whole current, which is conservative where the pad ring's rails share it."""
    import klayout.db as db
    macro = tech["macros"][master]
    width = macro["size"][0]
    rects = macro["pins"][pin]

    # the bond pad joins the pin at the bottom edge, and the pad ring's rails span the cell
    edge = [rect for rect in rects if rect[2] <= TOLERANCE]
    rails = {rect[0] for rect in rects if rect[1] <= TOLERANCE and rect[3] >= width - TOLERANCE}
    edge_top = max((rect[4] for rect in edge), default=None)
    rail_low = min((rect[2] for rect in rects if rect[0] in rails and edge_top is not None and rect[2] > edge_top), default=None)
    if rail_low is None:
        raise Failure(f"pin {pin} of {master} has no port at the bond pad edge or no rail across the cell")
    cell = layout.cell(master)
    if cell is None:
        raise Failure(f"the pad GDS has no cell {master}")

    # the metal of the pin's net, grown from the edge ports through the cuts
    order = [name for name in tech["order"] if tech["layers"][name]["type"] in ("ROUTING", "CUT")]
    order = order[next(index for index, name in enumerate(order) if tech["layers"][name]["type"] == "ROUTING"):]
    missing = [name for name in order if name not in gds or tech["layers"][name]["density"] is None]
    if missing:
        raise Failure(f"no GDS layer or no DC limit for {', '.join(missing)}")
    drawn = {}
    for name in order:
        index = layout.find_layer(*gds[name])
        drawn[name] = db.Region(cell.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    net = {name: db.Region() for name in order}
    for layer, *rect in edge:
        net[layer] += drawn[layer].interacting(db.Region(db.Box(*(round(value / layout.dbu) for value in rect))))
    joins = [order[position - 1:position + 2] for position in range(1, len(order) - 1, 2)]
    size = -1
    while size != sum(region.count() for region in net.values()):
        size = sum(region.count() for region in net.values())
        for below, cut, above in joins:
            net[cut] = drawn[cut].interacting(net[below] + net[above])
            net[below] = drawn[below].interacting(net[below] + net[cut])
            net[above] = drawn[above].interacting(net[above] + net[cut])
    for below, cut, above in joins:
        net[cut] = net[cut].interacting(net[below]).interacting(net[above])

    # straps from the edge to the rails, and the layer where the core ring lands
    above_edge = db.Region(db.Box(-10**9, round(edge_top / layout.dbu), 10**9, 10**9))
    band = db.Region(db.Box(-10**9, round(edge_top / layout.dbu), 10**9, round(rail_low / layout.dbu)))
    straps = {name: narrowest_section(net[name] & band, 1, edge_top, rail_low, layout.dbu)
              for name in order if tech["layers"][name]["type"] == "ROUTING"}
    straps = {name: section for name, section in straps.items() if section > 0}
    targets = [name for name in order if name in rails and name in landing]
    if not straps or not targets:
        raise Failure(f"{master} has no strap from its bond pad edge to its rails, or no core ring strap lands on them")

    rows = []
    for strap, section in straps.items():
        rows.append((strap, section, "um"))
        start = order.index(strap)
        target = min(targets, key=lambda name: abs(order.index(name) - start))
        step = 1 if order.index(target) > start else -1
        for name in order[start + step:order.index(target) + step:step]:
            if tech["layers"][name]["type"] == "CUT":
                rows.append((name, float((net[name] & above_edge).count()), "cuts"))
            elif name in rails:
                rows.append((name, narrowest_section(net[name] & above_edge, 0, 0.0, width, layout.dbu), "um"))
            else:
                raise Failure(f"{master}: {name} lies on the path from the strap to the rails but is no rail")
    table = []
    for name, amount, unit in rows:
        density = tech["layers"][name]["density"]
        table.append((name, amount, unit, density, amount * density))
    binding = min(table, key=lambda row: row[4])
    if binding[4] <= 0:
        raise Failure(f"{master}: no {binding[0]} on the path from the bond pad to the rails")
    return binding[4], binding[0], table


def pad_views(pad_gds, layer_map):
    """The kit's pad GDS and its layer numbers, read once."""
    if not pad_gds or not layer_map:
        raise Failure("no pad GDS or layer map given")
    key = (pad_gds, layer_map)
    if key not in PAD_VIEWS:
        for path in key:
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
        try:
            import klayout.db as db
            layout = db.Layout()
            layout.read(pad_gds)
        except Exception as error:
            raise Failure(f"{pad_gds} not read: {error}")
        PAD_VIEWS[key] = (layout, gds_layers(layer_map))
    return PAD_VIEWS[key]


def pad_rating(master, pin, tech, args, landing):
    """rate_pad for each pad cell, pin and landing layers once."""
    key = (master, pin, tuple(sorted(landing)))
    if key not in PAD_RATINGS:
        layout, gds = pad_views(args.pad_gds, args.layer_map)
        PAD_RATINGS[key] = rate_pad(master, pin, tech, layout, gds, landing)
    return PAD_RATINGS[key]


PAD_VIEWS = {}
PAD_RATINGS = {}


def cut_layer_between(tech, lower, upper):
    order = tech["order"]
    if lower not in order or upper not in order:
        return None
    first, second = sorted((order.index(lower), order.index(upper)))
    between = [name for name in order[first + 1:second] if tech["layers"][name]["type"] == "CUT"]
    return between[0] if len(between) == 1 else None


def below(share):
    """How many times the limit could fall before the share reaches it."""
    if share <= 0 or share > 1:
        return ""
    return f", {1 / share:.0f} times below it" if share < 0.1 else f", {1 / share:.2f} times below it"


def corner_scale(path):
    """Corner, current ratio to the typical corner and supply, from the corner currents' file."""
    try:
        with open(path) as source:
            figures = json.load(source)
        corner = figures["corner"]
        return corner, float(figures["scale"]), float(figures["corners"][corner]["volts"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"no corner scale in {path}: {error}")


def supply_of(run, net):
    log = os.path.join(run, "ir", f"{net}.log")
    if not os.path.exists(log):
        raise Failure(f"{log} is missing")
    with open(log) as text:
        match = re.search(r"Supply voltage\s*:\s*(\S+) V", text.read())
    if not match:
        raise Failure(f"{log} gives no supply voltage")
    return float(match.group(1))


def total_power(run, net):
    with open(os.path.join(run, "ir", f"{net}.log")) as text:
        match = re.search(r"Total power\s*:\s*(\S+) W", text.read())
    if not match:
        raise Failure(f"{net}.log of {run} gives no total power")
    return float(match.group(1))


def own_power(run):
    """Power of a partition from the report of its own sign-off run, in mW."""
    report = os.path.join(run, "report.json")
    if not os.path.exists(report):
        raise Failure(f"{report} is missing")
    with open(report) as source:
        milliwatts = json.load(source).get("figures", {}).get("power_mw")
    if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
        raise Failure(f"{report} gives no power")
    return float(milliwatts), report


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
            # the voltage file keeps the database's escaped hierarchy separators
            instance = row["Instance"].replace("\\/", "/")
            by_instance[instance] = max(by_instance[instance], drop)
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
    parser.add_argument("--scale-from", help="corner currents: the typical analysis is scaled to the corner named")
    parser.add_argument("--pad-gds", help="the kit's GDS of the pad cells")
    parser.add_argument("--layer-map", help="the kit's map of layer names to GDS layers")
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

        # The drop and the currents scale with the corner's current, and the drop is a share of its supply.
        corner = ""
        drop_scale = 1.0
        if args.scale_from:
            corner, drop_scale, corner_volts = corner_scale(args.scale_from)
            args.current_scale *= drop_scale
            corner = f", scaled {drop_scale:.4f} times to {corner}"

        # static drop against the shares
        level_drops, volts = drops(args.run, nets)
        limit_volts = corner_volts if args.scale_from else volts
        for net in nets:
            (drop, where), _ = level_drops[net]
            drop *= drop_scale
            percent = 100.0 * drop / limit_volts
            verdict(percent <= args.share, f"ir/{net}",
                    f"{percent:.3f}% ({1000 * drop:.2f} mV) at {where}, {args.share}% at most{corner}")
        for entry in args.block:
            instance, run = entry.split("=", 1)
            block_drops, block_volts = drops(run, nets)
            for net in nets:
                at_pins = level_drops[net][1].get(instance)
                if at_pins is None:
                    raise Failure(f"{net}: no pin of {instance} in the voltage file of {args.level}")
                at_pins *= drop_scale
                inside = block_drops[net][0][0] * drop_scale
                block_volts = limit_volts if args.scale_from else block_volts
                percent = 100.0 * at_pins / limit_volts + 100.0 * inside / block_volts
                verdict(percent <= args.total, f"ir_total/{net}",
                        f"{percent:.3f}% ({1000 * at_pins:.2f} mV at the pins of {instance} and {1000 * inside:.2f} mV inside), "
                        f"{args.total}% at most{corner}")

        # current density
        tech = {"layers": {}, "order": [], "vias": {}, "macros": {}}
        for lef in args.lef:
            read_lef(lef, tech)
        shapes, cell_pins, arrays, pads, ring, landing, blocks = read_def(
            os.path.join(args.run, "layout", "final.def"), set(nets), tech)
        partitions = {}
        for entry in args.block:
            instance, run = entry.split("=", 1)
            partitions[instance] = own_power(run)
            for net in nets:
                if instance not in blocks[net]:
                    raise Failure(f"{net} joins no supply pin of {instance} in the layout of {args.level}")
        for net in nets:
            worst = defaultdict(lambda: (0.0, "no current"))
            unmatched = []
            through_array = defaultdict(float)
            pad_current = defaultdict(float)
            ring_worst = defaultdict(lambda: (0.0, "no segment"))
            into_block = defaultdict(float)
            block_vias = defaultdict(int)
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
                    for name, master, pin, box, cell in pads[net]:
                        inside = [box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3] for p in (a, b)]
                        if inside[0] != inside[1]:
                            pad_current[name] += amperes

                    # The file gives magnitudes only, so the current into a partition is summed over the segments
                    # that cross onto its supply pins, and a current that passes through them adds to it.
                    for instance in partitions:
                        if blocks[net][instance].holds(lower, a) != blocks[net][instance].holds(upper, b):
                            into_block[instance] += amperes
                            block_vias[instance] += 1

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
                        ratio = 1000.0 * amperes / limit
                        if ratio > worst[kind][0]:
                            worst[kind] = (ratio, f"{1000 * amperes:.3f} mA of {limit:.3f} at {a}-{b}")
                        if ring[net].holds(lower, a) and ring[net].holds(lower, b):
                            near = ring[net].width(lower, a, b) or width
                            middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
                            for name, master, pin, box, cell in pads[net]:
                                if math.hypot(max(cell[0] - middle[0], 0.0, middle[0] - cell[2]),
                                              max(cell[1] - middle[1], 0.0, middle[1] - cell[3])) <= RING_REACH:
                                    share = 1000.0 * amperes / (density * near)
                                    if share > ring_worst[name][0]:
                                        ring_worst[name] = (share, f"{lower} {1000 * amperes:.3f} mA of "
                                                                   f"{density * near:.3f} at {a}-{b}")
                        continue

                    # A wide via array is meshed as a node per cut, and the nodes within a few pitches are merged
                    # afterwards, so a segment between layers can end off the array's center and even off its cuts.
                    # Its current is summed with the others of the nearest array and judged against all its cuts.
                    cut = cut_layer_between(tech, lower, upper)
                    reach = max(min(10.0, 10 * (tech["layers"][name]["pitch"] or 1.0)) for name in (lower, upper)) if cut else 0
                    number = arrays[net].nearest(cut, (a, b), reach) if cut else None
                    if number is None or tech["layers"][cut]["density"] is None:
                        unmatched.append(f"{lower}-{upper} {a}-{b}")
                        continue
                    through_array[number] += amperes

            for number, amperes in through_array.items():
                cut, box, count = arrays[net].arrays[number]
                limit = tech["layers"][cut]["density"] * count
                ratio = 1000.0 * amperes / limit
                if ratio > worst[cut][0]:
                    worst[cut] = (ratio, f"{1000 * amperes:.3f} mA of {limit:.3f} through {count} cuts "
                                         f"at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})")

            verdict(not unmatched, f"em_shapes/{net}",
                    f"{segments - len(unmatched) - in_cells} of {segments} segments and vias on the grid, "
                    f"{in_cells} inside standard cell pins, {len(unmatched)} unmatched: {unmatched[:3]}")
            for kind in sorted(worst, key=lambda kind: (tech["order"].index(kind.split()[0]), kind)):
                ratio, detail = worst[kind]
                layer = tech["layers"][kind.split()[0]]
                unit = "per cut" if layer["type"] == "CUT" else "per um"
                verdict(ratio <= 1.0, f"em/{net}/{kind.replace(' ', '_')}",
                        f"{100 * ratio:.2f}% of {layer['density']} mA {unit}{below(ratio)}, worst {detail}{corner}")

            # The analysis ties a pad cell's pins together with ideal links that the current file leaves out, so
            # the current of one pad is read where it leaves the pin on its bond pad.
            if pads[net]:
                drawn = 1000.0 * total_power(args.run, net) / volts * args.current_scale
                fed = 1000.0 * sum(pad_current.values())
                verdict(abs(fed - drawn) <= PAD_SUM_SHARE * drawn, f"pads/{net}",
                        f"{len(pads[net])} supply pads carry {fed:.2f} mA of the {drawn:.2f} mA that the log's total "
                        f"power draws, {100 * PAD_SUM_SHARE:.0f}% apart at most{corner}")
                for name, master, pin, box, cell in sorted(pads[net]):
                    label = name.replace("\\", "")
                    try:
                        rating, binding, table = pad_rating(master, pin, tech, args, landing[net])
                    except Failure as error:
                        verdict(False, f"pad_em/{net}/{label}", f"no rating of {master}: {error}")
                        continue
                    current = 1000.0 * pad_current[name]
                    path = ", ".join(f"{layer} {amount:.2f} um {value:.1f} mA" if unit == "um" else
                                     f"{layer} {amount:.0f} cuts {value:.1f} mA" for layer, amount, unit, _, value in table)
                    verdict(current <= rating, f"pad_em/{net}/{label}",
                            f"{current:.2f} mA, {100 * current / rating:.2f}% of the {rating:.1f} mA of {master} "
                            f"pin {pin}{below(current / rating)}, bound by {binding} ({path}){corner}")
                    share, detail = ring_worst[name]
                    verdict(share <= 1.0 and detail != "no segment", f"ring/{net}/{label}",
                            f"{100 * share:.2f}% of the limit{below(share)}, worst {detail}, core ring and pad straps "
                            f"within {RING_REACH:.0f} um of the pad cell{corner}")

            for instance, (milliwatts, report) in sorted(partitions.items()):
                expected = milliwatts / volts * drop_scale
                found = 1000.0 * into_block[instance]
                verdict(abs(found - expected) <= PARTITION_SHARE * expected, f"partition/{net}/{instance}",
                        f"{found:.3f} mA crosses onto the supply pins of {instance} through {block_vias[instance]} "
                        f"segments, against {expected:.3f} mA from the {milliwatts:.3f} mW of {report} at {volts} V, "
                        f"{100 * PARTITION_SHARE:.0f}% apart at most{corner}")
    except Failure as error:
        verdict(False, "inputs", str(error))

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
