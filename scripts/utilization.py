#!/usr/bin/env python3
"""Utilization of the final layout: standard cells of every level and the SRAMs over the core less the keep-out."""
import argparse
import re
import sys


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                    name = words[1]
                    sizes[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and sizes[name]["class"] is None:
                    sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return sizes


def read_layout(path, sizes, site_name):
    """Core from the rows, and the area of each master placed."""
    units = None
    rows = []
    areas = {}
    unknown = set()
    with open(path) as layout:
        inside = False
        statement = ""
        for line in layout:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("ROW ") and line.split()[2] == site_name:
                words = line.split()
                x, y, count_x, count_y, step_x, step_y = (int(words[i]) for i in (3, 4, 7, 9, 11, 12))
                site = sizes.get(words[2], {}).get("size")
                if site is None:
                    raise SystemExit(f"FAIL inputs: site {words[2]} of {path} is in no LEF")
                rows.append((x, y, x + max(count_x - 1, 0) * step_x + site[0] * units,
                             y + max(count_y - 1, 0) * step_y + site[1] * units))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                statement += line
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    statement = ""
                    master = words[2]
                    if master not in sizes or sizes[master]["size"] is None:
                        unknown.add(master)
                        continue
                    width, height = sizes[master]["size"]
                    areas[master] = areas.get(master, 0.0) + width * height
    if units is None or not rows:
        raise SystemExit(f"FAIL inputs: {path} has no units or no rows")
    if unknown:
        raise SystemExit(f"FAIL inputs: masters of {path} in no LEF: {sorted(unknown)[:5]}")
    x0 = min(row[0] for row in rows) / units
    y0 = min(row[1] for row in rows) / units
    x1 = max(row[2] for row in rows) / units
    y1 = max(row[3] for row in rows) / units
    return (x0, y0, x1, y1), areas


def cell_area(areas, sizes):
    """Standard cells without fill and decap, as the floorplan check counts them."""
    return sum(area for master, area in areas.items()
               if sizes[master]["class"].startswith("CORE") and "SPACER" not in sizes[master]["class"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--block", action="append", default=[], help="final DEF of a hardened block inside")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--site", default="CoreSite", help="the rows of this site make up the core")
    parser.add_argument("--sram", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--keepout", type=float, default=0.0, help="side of the square keep-out, um")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    core, areas = read_layout(args.layout, sizes, args.site)
    cells = cell_area(areas, sizes)
    blocks = 0.0
    for block in args.block:
        blocks += cell_area(read_layout(block, sizes, args.site)[1], sizes)
    srams = areas.get(args.sram, 0.0)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - args.keepout ** 2
    percent = 100.0 * (cells + blocks + srams) / core_area
    ok = percent <= args.limit
    print(f"{'PASS' if ok else 'FAIL'} utilization/{args.level}: {percent:.1f}% of the core less the keep-out "
          f"({args.limit}% at most): cells {cells:,.0f} um2, blocks {blocks:,.0f}, SRAMs {srams:,.0f}, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um less {args.keepout ** 2:,.0f} um2")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
