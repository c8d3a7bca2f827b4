# Stream merge

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
design = os.environ.get("GDS_TOP", "ppu")


# Stop with status 1, since the stream tool ends with 0 on sys.exit with a message
def fail(text):
    print(text, flush=True)
    sys.exit(1)


# The SRAM layouts hold empty placeholder cells of their bit kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# Read the DEF with the abstracts, and the cells' own layouts in their place
print("gds: reading %s" % def_file, flush=True)
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram_dir, "lef", master + ".lef") for master in sram_masters]
config.macro_layout_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
                            [os.path.join(sram_dir, "gds", master + ".gds") for master in sram_masters]
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

# Check that every cell has a layout
top = layout.top_cell()
if top.name != design:
    fail("gds: the top cell is %s, not %s" % (top.name, design))
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed_empty.match(cell.name)]
if empty:
    fail("gds: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# Write the merged layout
layout.write(out_file)
print("gds: wrote %s with %d cells" % (out_file, layout.cells()), flush=True)
