#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as kdb

# Metal and via layers, which a change in metal alone may redraw, with every datatype on them. The
# PDK's layer map does not name Passiv, so it is compared with the base layers.
BACK_END = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4",
    "TopVia1", "TopVia2", "TopMetal1", "TopMetal2",
}


def parse_args():
    parser = argparse.ArgumentParser(description="compare the base layers of two GDS files")
    parser.add_argument("--base", required=True, help="GDS of the release")
    parser.add_argument("--eco", required=True, help="GDS of the change")
    parser.add_argument("--layer-map", required=True, help="the PDK's layer map, which sorts the layers")
    parser.add_argument("--layer-names", help="the PDK's KLayout layer properties, which name them in the report")
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args()


def read_map(path):
    """Layer number to name, for every number that the map names."""
    names = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#") or words[0] == "NAME":
                continue
            try:
                number = int(words[2])
                int(words[3])
            except ValueError:
                raise SystemExit(f"FAIL base_layers: unparsed line of {path}: {line.strip()}")
            names.setdefault(number, words[0])
    if not names:
        raise SystemExit(f"FAIL base_layers: no layers in {path}")
    return names


def read_names(path):
    """Layer and datatype to the name that the layer properties give them."""
    if path is None:
        return {}
    with open(path) as stream:
        content = stream.read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", content):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise SystemExit(f"FAIL base_layers: no layer names in {path}")
    return names


def read_gds(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a damaged stream raises KLayout's own error types
        raise SystemExit(f"FAIL base_layers: KLayout stopped on {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"FAIL base_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def used_layers(layout, top):
    """Layer and datatype of every layer with a shape under the top cell."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            found[(info.layer, info.datatype)] = index
    return found


def main():
    args = parse_args()
    names = read_map(args.layer_map)
    layer_names = read_names(args.layer_names)
    start = time.monotonic()
    base, base_top = read_gds(args.base)
    eco, eco_top = read_gds(args.eco)
    if abs(base.dbu - eco.dbu) > 1e-9:
        raise SystemExit(f"FAIL base_layers: database units {base.dbu} and {eco.dbu} um")
    base_layers = used_layers(base, base_top)
    eco_layers = used_layers(eco, eco_top)
    read_seconds = time.monotonic() - start

    store = kdb.DeepShapeStore()
    store.threads = args.threads
    failed = []
    compared = 0
    skipped = set()
    for key in sorted(set(base_layers) | set(eco_layers)):
        name = names.get(key[0])
        if name in BACK_END:
            skipped.add(name)
            continue
        label = f"{layer_names.get(key, name or 'unnamed')} {key[0]}/{key[1]}"
        compared += 1
        if key not in eco_layers or key not in base_layers:
            print(f"FAIL base_layers/{label}: only in the {'release' if key in base_layers else 'change'}")
            failed.append(label)
            continue
        before = kdb.Region(base_top.begin_shapes_rec(base_layers[key]), store)
        after = kdb.Region(eco_top.begin_shapes_rec(eco_layers[key]), store)
        difference = before ^ after
        texts = []
        for top, layers in ((base_top, base_layers), (eco_top, eco_layers)):
            shapes = top.begin_shapes_rec(layers[key])
            shapes.shape_flags = kdb.Shapes.STexts
            texts.append(Counter((text.string, text.x, text.y) for text in kdb.Texts(shapes).each()))
        unmatched = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        if difference.is_empty() and not unmatched:
            count = f"{before.count():,} shapes" + (f" and {texts[0].total():,} labels" if texts[0] else "")
            print(f"PASS base_layers/{label}: {count} in each, no difference")
            continue
        detail = [f"release {before.count():,} shapes and {texts[0].total():,} labels, "
                  f"change {after.count():,} and {texts[1].total():,}"]
        if not difference.is_empty():
            box = difference.bbox().to_dtype(base.dbu)
            detail.append(f"{difference.count():,} shapes of XOR within ({box.left:g}, {box.bottom:g}) "
                          f"to ({box.right:g}, {box.top:g}) um")
        if unmatched:
            detail.append(f"{unmatched:,} labels in one file only")
        print(f"FAIL base_layers/{label}: " + ", ".join(detail))
        failed.append(label)

    seconds = time.monotonic() - start
    if compared == 0:
        print("FAIL base_layers: no base layer found")
        return 1
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} base_layers: {compared - len(failed)} of {compared} base layers equal, "
          f"{len(skipped)} back-end layers left out ({' '.join(sorted(skipped))}); "
          f"{read_seconds:.0f} s to read, {seconds:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
