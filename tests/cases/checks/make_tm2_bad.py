"""TopMetal2 case with close wide straps."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ppu")
metal = layout.layer(134, 0)
metal1 = layout.layer(8, 0)

# Place two straps 6 um wide and 100 um long, 3 um apart
top.shapes(metal).insert(db.Box(0, 0, 6000, 100000))
top.shapes(metal).insert(db.Box(9000, 0, 15000, 100000))
top.shapes(metal1).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
