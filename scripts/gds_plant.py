#!/usr/bin/env python3
import os
import sys

import klayout.db as db

source, target, layer = sys.argv[1:4]
number, datatype = (int(part) for part in layer.split("/"))

layout = db.Layout()
layout.read(source)
top = layout.cell(os.environ.get("TOP", "portia_lsc"))
if top is None:
    sys.exit(f"{source} holds no top cell")

# one small box at the middle of the layout
centre = top.dbbox().center()
top.shapes(layout.layer(number, datatype)).insert(db.DBox(centre.x, centre.y, centre.x + 0.2, centre.y + 0.3))
layout.write(target)
print(f"{target}: {source} with a 0.2 x 0.3 um box on {number}/{datatype} at {centre.x:.2f}, {centre.y:.2f} um")
