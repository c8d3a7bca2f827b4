# The kit's extra DRC rules on the filled GDS, run on their own
# Sign-off leaves them out at this size (signoff/ppu_l4.toml), so this
# configuration runs the drc check alone with them (make extra-drc).
include = ["signoff/ppu_l4.limits.toml"]
name = "ppu_l4_extra"
design = "designs/ppu_l4.json"

[vars]
synth = "build/ppu_l4/flow/synth/ppu_l4.v"
layout = "build/ppu_l4/flow/results"

[files]
synth = "$synth"
def = "$layout/ppu_l4.def"
gds = "$layout/ppu_l4.gds"

[decks]
extra_rules = true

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
