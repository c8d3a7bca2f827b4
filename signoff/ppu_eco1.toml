include = ["signoff/ppu.limits.toml", "signoff/ppu.power.toml"]
design = "build/eco1/src/design.json"
patience = 6

[vars]
synth = "build/eco1/flow/synth/ppu.v"
layout = "build/eco1/flow/results"
base = "build/flow/results"

[files]
synth = "$synth"
def = "$layout/ppu.def"
gds = "$layout/ppu.gds"

# Leave out the extra rules, as a release of this size does. The GDS is
# filled, and the kit's density rules pass on it except the TopMetal2
# minimum, which the chip's straps and fill provide, so density stays off
# here and is run on its own (runs/r13_closure.rst).
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

# The chip's TopMetal2 grid takes 1% of the 3% per rail, the block the rest
[[goal]]
figure = "ir_drop_pct"
max = 2

# The ECO keeps release 1.1's power goal
[[goal]]
figure = "power_mw"
max = 114

# Metal-only ECO 1 on the base of release 1.2
# Only metal and via layers may change: the cells, their places and the
# clock tree stay as the base's routed layout has them.
[frozen]
start = "$base/ppu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change after the base layers are frozen"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The set field taken from the wrong bits must fail the patched bench
[[fault]]
patch = "tests/faults/eco1_set_bits.patch"
fails = "bench"
