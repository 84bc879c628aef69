#!/usr/bin/env python3
"""Utilization of the final layout: standard cells of every level and the SRAMs over the core less the keep-out."""
import argparse
import sys

from layout_reader import Layout, macro_sizes


def read_layout(path, sizes, site_name):
    """Core from the rows, and the area of each master placed."""
    layout = Layout(path)
    core = layout.core(sizes, site_name) if layout.units is not None else None
    if core is None:
        raise SystemExit(f"FAIL inputs: {path} has no units or no rows")
    areas = {}
    unknown = set()
    for item in layout.components:
        if item.master not in sizes or sizes[item.master]["size"] is None:
            unknown.add(item.master)
            continue
        width, height = sizes[item.master]["size"]
        areas[item.master] = areas.get(item.master, 0.0) + width * height
    if unknown:
        raise SystemExit(f"FAIL inputs: masters of {path} in no LEF: {sorted(unknown)[:5]}")
    return tuple(value / layout.units for value in core), areas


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
