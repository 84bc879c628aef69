#!/usr/bin/env python3
"""Map of an ECO: cells of the start layout in grey, removed ones in blue, added ones in red; fillers left out."""

import argparse
import re
import struct
import zlib

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)


def cells(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {name: (master, int(x) / units, int(y) / units) for name, master, x, y in PLACED.findall(section)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after it")
    parser.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per micron")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    start = cells(args.start)
    final = cells(args.final)
    start = {name: place for name, place in start.items() if not place[0].startswith("sg13g2_fill")}
    final = {name: place for name, place in final.items() if not place[0].startswith("sg13g2_fill")}
    removed = [place for name, place in start.items() if name not in final]
    added = [place for name, place in final.items() if name not in start]
    kept = [place for name, place in final.items() if name in start]

    x0, y0, x1, y1 = args.area
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = bytearray([255] * (width * height * 3))

    def dot(place, colour, size):
        _, x, y = place
        column = int((x - x0) * args.scale)
        row = height - 1 - int((y - y0) * args.scale)
        for dy in range(size):
            for dx in range(size):
                c, r = column + dx, row - dy
                if 0 <= c < width and 0 <= r < height:
                    pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes(colour)

    for place in kept:
        dot(place, (200, 200, 200), 1)
    for place in removed:
        dot(place, (40, 80, 220), 3)
    for place in added:
        dot(place, (220, 30, 30), 3)
    write_png(args.png, width, height, pixels)
    print(f"eco_map: {len(kept)} cells kept, {len(removed)} removed, {len(added)} added")


if __name__ == "__main__":
    main()
