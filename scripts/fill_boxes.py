# Metal fill as a list of boxes

import os
import sys

import pya

gds_file = os.environ["FILL_GDS"]
out_file = os.environ["FILL_BOXES"]
design = os.environ.get("FILL_TOP", "ppu")
# KLayout ends with status 0 on sys.exit with a message, so print it and exit with 1.
def fail(text):
    print("fill_boxes: %s" % text, flush=True)
    sys.exit(1)


metals = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

# Read the filled layout
print("fill_boxes: reading %s" % gds_file, flush=True)
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top.name != design:
    fail("the top cell is %s, not %s" % (top.name, design))

# Write one line for each fill box, in nanometres
total = 0
with open(out_file, "w") as out:
    for number, name in metals.items():
        index = layout.find_layer(number, 22)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                box = shape.bbox().transformed(pya.ICplxTrans(layout.dbu * 1000))
                out.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
                count += 1
        print("fill_boxes: %s has %d fill boxes" % (name, count), flush=True)
        total += count
if total == 0:
    fail("%s holds no metal fill" % gds_file)
print("fill_boxes: wrote %d boxes to %s" % (total, out_file), flush=True)
