# The kit's extra DRC rules on the filled GDS, run on their own
# Sign-off leaves them out at this size (signoff/ppu.toml), so this
# configuration runs the drc check alone with them (make extra-drc).
include = ["signoff/ppu.limits.toml"]
name = "ppu_extra"
design = "design.json"

[vars]
synth = "build/flow/synth/ppu.v"
layout = "build/flow/results"

[files]
synth = "$synth"
def = "$layout/ppu.def"
gds = "$layout/ppu.gds"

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
