#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as kdb

# width and height of the standard cell site (CoreSite)
SITE_UM = 0.48
ROW_UM = 3.78
METAL2 = (10, 0)
BOUNDARY = (189, 4)
SPECIAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")

source, folder = sys.argv[1], Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)

# one logic cell moved right by one site
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
boundary = layout.layer(*BOUNDARY)
moved = None
for instance in top.each_inst():
    name = instance.cell.name
    height = instance.cell.dbbox_per_layer(boundary).height()
    if name.startswith("sg13g2_") and not name.startswith(SPECIAL) and abs(height - ROW_UM) < 1e-3 \
            and not instance.is_regular_array():
        moved = instance
        break
if moved is None:
    raise SystemExit(f"no standard cell instance in the top cell of {source}")
before = moved.dcplx_trans.disp
moved.transform(kdb.DTrans(SITE_UM, 0.0))
layout.write(str(folder / "moved_cell.gds"))
print(f"moved_cell.gds: {moved.cell.name} at ({before.x:g}, {before.y:g}) um moved by {SITE_UM} um")

# one Metal2 rectangle added at the centre of the die
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
centre = top.dbbox().center()
box = kdb.DBox(centre.x, centre.y, centre.x + 2.0, centre.y + 0.5)
top.shapes(layout.layer(*METAL2)).insert(box)
layout.write(str(folder / "extra_metal2.gds"))
print(f"extra_metal2.gds: Metal2 rectangle {box} um")
