"""Writes a copy of a block's GDS with one Activ fill shape of the top cell
moved by 1 um and one GatPoly box added, for make mask-list-bad."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
unit = layout.dbu

fill = top.shapes(layout.layer(1, 22))
shape = next(iter(fill.each()))
moved = shape.polygon.moved(int(1 / unit), 0)
fill.erase(shape)
fill.insert(moved)

box = top.bbox()
centre = box.center()
top.shapes(layout.layer(5, 0)).insert(db.Box(centre.x, centre.y, centre.x + int(0.5 / unit), centre.y + int(2 / unit)))
layout.write(sys.argv[2])
