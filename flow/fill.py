import math
import os
import re
import sys
import multiprocessing

import klayout.db as db

group, chip_file, def_file, output_file = sys.argv[1:5]
threads = int(os.environ.get("FILL_THREADS", "4"))

chip = db.Layout()
chip.read(chip_file)
top = chip.top_cell()
dbu = chip.dbu


def um(value):
    return int(round(value / dbu))


# manufacturing grid
GRID = um(0.005)


def snap_up(value):
    return -(-value // GRID) * GRID


def snap_down(value):
    return value // GRID * GRID


def layer(number, datatype=0):
    return chip.layer(number, datatype)


def shapes(number, datatype=0):
    return db.Region(top.begin_shapes_rec(layer(number, datatype)))


die = top.dbbox() if shapes(189).is_empty() else shapes(189).bbox().to_dtype(dbu)
die = db.Box(um(die.left), um(die.bottom), um(die.right), um(die.top))

# inside of the seal ring, 5 um clear of it as Seal.b asks of Activ
edge_seal = shapes(39).merged()
inside = edge_seal.holes().sized(-um(5.0)) if not edge_seal.is_empty() else db.Region(die)

# keep-out of the process monitor's probe pads, from the placement blockages of the final DEF
keepout = db.Region()
with open(def_file) as stream:
    units = 1000
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("BLOCKAGES"):
            for line in stream:
                if line.startswith("END BLOCKAGES"):
                    break
                found = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if found:
                    x1, y1, x2, y2 = (um(int(value) / units) for value in found.groups())
                    keepout.insert(db.Box(x1, y1, x2, y2))
            break
print(f"keep-out: {keepout.bbox().to_dtype(dbu)}")

# instance outlines
PAD_RING = re.compile(r"^(sg13g2_(IOPad|Corner|Filler\d)|bondpad_)")
SRAM = re.compile(r"^RM_IHPSG13_")
outlines = db.Region()
pad_ring = db.Region()
macros = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if box.contains(die.p1) and box.contains(die.p2):
        continue
    outlines.insert(box)
    if PAD_RING.match(name):
        pad_ring.insert(box)
    elif SRAM.match(name):
        macros.insert(box)
outlines.merge()
print(f"{outlines.count()} merged cell outlines, {pad_ring.count()} pad ring cells, {macros.count()} SRAMs")


# pieces with a slanted edge, at the seal ring's corners, stay empty
def rectangles(region, orientation):
    for polygon in region.each():
        for part in polygon.decompose_convex(orientation):
            if part.is_box():
                yield part.bbox()


def cuts(low, high, longest):
    count = max(1, -(-(high - low) // longest))
    return [low + snap_down((high - low) * i // count) for i in range(count)] + [high]


def split(box, longest):
    xs = cuts(box.left, box.right, longest)
    ys = cuts(box.bottom, box.top, longest)
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            yield db.Box(xs[i], ys[j], xs[i + 1], ys[j + 1])


# a box turns an inverted one round, so a margin that leaves nothing gives None
def shrunk(box, margin):
    left, bottom = snap_up(box.left + margin), snap_up(box.bottom + margin)
    right, top = snap_down(box.right - margin), snap_down(box.top - margin)
    if right <= left or top <= bottom:
        return None
    return db.Box(left, bottom, right, top)


def wide(box, width):
    return box is not None and box.width() >= width and box.height() >= width


# Activ:filler and GatPoly:filler
# AFil.a 5.0 max width, AFil.a1 1.0 min width, AFil.b 0.42 space (1.0 in the tech table)
# GFil.a 5.0 max width, GFil.b 0.7 min width, GFil.c 0.8 space, GFil.j 0.18 end cap over Activ:filler
# each piece takes an Activ:filler square under a GatPoly:filler square
ACTIVE_PIECE = um(5.4)
ACTIVE_INSET = um(0.6)
POLY_INSET = um(0.4)

# AFil.c to AFil.e, GFil.d to GFil.f: 1.1 um from every device layer, so from every cell outline
CELL_SPACE = um(1.1)


def fill_active():
    region = inside - keepout - outlines.sized(CELL_SPACE)
    for number, datatype in ((1, 23), (5, 23), (26, 0)):
        region -= shapes(number, datatype).sized(CELL_SPACE)
    print(f"free for active fill: {region.area() * dbu * dbu:.0f} um2")

    active, poly = [], []
    for rectangle in rectangles(region, db.Polygon.PO_horizontal):
        for piece in split(rectangle, ACTIVE_PIECE):
            square = shrunk(piece, ACTIVE_INSET)
            if wide(square, um(1.0)):
                active.append(square)
                poly.append(shrunk(piece, POLY_INSET))
    return {(1, 22): active, (5, 22): poly}


# Metal1 to Metal5 filler
# MFil.a1 1.0 min width, MFil.a2 5.0 max width, MFil.b 0.42 space, MFil.c 0.42 space to metal
# the kit's squares on a fixed raster seldom fit between the routes of the core, so the free space
# is cut into rectangles along the routes instead
METALS = (8, 10, 30, 50, 67)
HALF_SPACE = um(0.21)
METAL_PIECE = um(5.0)
MIN_PIECE = um(1.0) + 2 * HALF_SPACE

# share of each piece that its fill may take: the dense pad ring holds the global density near the
# 60% of M1.k to M5.k, while the core's windows need 25%, and Metal2 leaves the narrowest gaps there
CAP = {8: 0.5, 10: 0.6, 30: 0.45, 50: 0.45, 67: 0.4}
TILE = um(100.0)


def metal_region(number):
    region = inside - keepout - pad_ring
    # the SRAMs have no Metal5
    if number != 67:
        region -= macros.sized(um(0.5))
    region -= shapes(number, 23).sized(um(0.42))
    for blocked, datatype in ((26, 0), (160, 0)):
        region -= shapes(blocked, datatype).sized(um(1.0))
    return region


def metal_boxes(region, orientation, cap):
    boxes = []
    for rectangle in rectangles(region, orientation):
        if rectangle.width() < MIN_PIECE or rectangle.height() < MIN_PIECE:
            continue
        for piece in split(rectangle, METAL_PIECE):
            if piece.width() < MIN_PIECE or piece.height() < MIN_PIECE:
                continue
            box = shrunk(piece, HALF_SPACE)
            excess = box.area() - cap * piece.area()
            if excess > 0:
                # same inset on all four sides
                total = box.width() + box.height()
                inset = snap_up(math.ceil((total - math.sqrt(total * total - 4 * excess)) / 4))
                box = shrunk(box, inset)
            if wide(box, um(1.0)):
                boxes.append(box)
    return boxes


def fill_tile(job):
    number, tile = job
    window = db.Region(tile) & allowed[number]
    if window.is_empty():
        return number, []
    near = tile.enlarged(um(1.0), um(1.0))
    metal = db.Region(top.begin_shapes_rec_touching(layer(number), near))
    metal += db.Region(top.begin_shapes_rec_touching(layer(number, 2), near))
    free = window - metal.sized(HALF_SPACE)

    # the direction that fills more goes first, and the other fills what it left
    best = []
    for first, second in ((db.Polygon.PO_horizontal, db.Polygon.PO_vertical),
                          (db.Polygon.PO_vertical, db.Polygon.PO_horizontal)):
        boxes = metal_boxes(free, first, CAP[number])
        rest = free - db.Region(boxes).sized(HALF_SPACE)
        boxes += metal_boxes(rest, second, CAP[number])
        if sum(box.area() for box in boxes) > sum(box.area() for box in best):
            best = boxes
    return number, best


# the workers are forked, so they share the layout and these regions
def fill_metal():
    global allowed
    allowed = {number: metal_region(number) for number in METALS}
    jobs = [(number, db.Box(x, y, x + TILE, y + TILE)) for number in METALS
            for x in range(die.left, die.right, TILE) for y in range(die.bottom, die.top, TILE)]
    result = {(number, 22): [] for number in METALS}
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        for number, boxes in pool.imap_unordered(fill_tile, jobs, chunksize=4):
            result[(number, 22)] += boxes
    return result


fill = fill_active() if group == "active" else fill_metal()

# fill shapes alone, in a top cell of the chip's name
output = db.Layout()
output.dbu = dbu
output_top = output.create_cell(top.name)
for (number, datatype), boxes in fill.items():
    target = output_top.shapes(output.layer(number, datatype))
    for box in boxes:
        target.insert(box)
    print(f"{number}/{datatype}: {len(boxes)} fill shapes")
output.write(output_file)


# density of drawn shapes and fill over the die and in windows of 800 um at a step of 400 um, the
# last row and column flush with the die's top and right edges
class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area[(ix, iy)] = value * dbu * dbu


WINDOW = 800.0
STEP = WINDOW / 2
NAMES = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
die_um = die.to_dtype(dbu)


def starts(low, high):
    values = [low + STEP * i for i in range(int((high - low - WINDOW) // STEP) + 1)]
    if values[-1] + WINDOW < high:
        values.append(high - WINDOW)
    return values


# areas in tiles of half a window, on a grid that starts at the given offset from the die's corner
def tile_areas(number, datatype, offset_x, offset_y):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(die_um.left + offset_x, die_um.bottom + offset_y)
    processor.frame = db.DBox(die_um.left + offset_x, die_um.bottom + offset_y, die_um.right, die_um.top)
    processor.input("drawn", chip, top.cell_index(), layer(number))
    processor.input("fill", output, output_top.cell_index(), output.layer(number, datatype))
    areas = Areas()
    processor.output("area", areas)
    processor.queue("_output(area, ((drawn + fill) & _tile).area)")
    processor.execute(f"density of {NAMES[number]}")
    return areas.area


for (number, datatype) in fill:
    grids = {}
    windows = {}
    for x in starts(die_um.left, die_um.right):
        for y in starts(die_um.bottom, die_um.top):
            offset = ((x - die_um.left) % STEP, (y - die_um.bottom) % STEP)
            if offset not in grids:
                grids[offset] = tile_areas(number, datatype, *offset)
            ix = int(round((x - die_um.left - offset[0]) / STEP))
            iy = int(round((y - die_um.bottom - offset[1]) / STEP))
            area = sum(grids[offset].get((ix + i, iy + j), 0) for i in (0, 1) for j in (0, 1))
            windows[(x, y)] = 100.0 * area / (WINDOW * WINDOW)
    die_density = 100.0 * sum(grids[(0.0, 0.0)].values()) / (die_um.width() * die_um.height())
    low, high = min(windows, key=windows.get), max(windows, key=windows.get)
    print(f"{NAMES[number]}: global {die_density:.2f}%, "
          f"windows {windows[low]:.2f}% at {low} to {windows[high]:.2f}% at {high}")
    xs = sorted({x for x, y in windows})
    for y in sorted({y for x, y in windows}, reverse=True):
        print(f"  {y:6.0f} " + " ".join(f"{windows[(x, y)]:6.2f}" for x in xs))
