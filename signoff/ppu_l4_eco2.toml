include = ["signoff/ppu_l4.limits.toml", "signoff/ppu_l4.power.toml"]
design = "build/ppu_l4/eco2/src/design_root.json"
patience = 6

[vars]
synth = "build/ppu_l4/eco2/flow/synth/ppu_l4.v"
layout = "build/ppu_l4/eco2/flow/results"
base = "build/ppu_l4/flow/results"

[files]
synth = "$synth"
def = "$layout/ppu_l4.def"
gds = "$layout/ppu_l4.gds"

# The extra rules and density run on their own, as for the base
[decks]
extra_rules = false


# The quiet bench, for the mutant and coverage checks: BIST entry with a
# packet in progress that pauses, stops or is cut short by the next header,
# and the ports at a reset, which the main bench's cases do not reach
# (Verification, section Quiet bench). A bench takes twelve runs at most, so
# its sixteen stand in two entries.
[[extra_bench]]
top = "ppu_quiet_tb"
files = ["tb/ppu_quiet_tb.sv"]
timescale = "1ns/1ps"
defines = { PPU_TOP = "ppu_l4", PPU_LANES = "4" }
plusargs = ["+test=cut_record", "+test=cut_basis", "+test=cut_map_header", "+test=cut_map_beat", "+test=cut_unknown", "+test=record_continues", "+test=record_gap", "+test=record_pause", "+test=cut_by_map", "+test=cut_by_record", "+test=map_cut", "+test=cut_waiting"]

[[extra_bench]]
top = "ppu_quiet_tb"
files = ["tb/ppu_quiet_tb.sv"]
timescale = "1ns/1ps"
defines = { PPU_TOP = "ppu_l4", PPU_LANES = "4" }
plusargs = ["+test=reset_event", "+test=reset_bist_read", "+test=reset_bist_mode", "+test=reset_header"]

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

# The outline frozen at the first placed netlist: 4,030.08 x 1,387.26 um
[[goal]]
figure = "die_area_um2"
max = 5590769

# The ECO keeps the base's power goal, run 17's 67.22 mW with 0.4% over it
[[goal]]
figure = "power_mw"
max = 67.5

# Metal-only ECO 2 on the base's routed layout, built in the same run
# Only metal and via layers may change. The cells, their places and the
# clock tree stay as the base has them, since each spare flop that the ECO
# uses is clocked by its cluster's spare clock gate, which the base's tree
# already reaches.
[frozen]
start = "$base/ppu_l4.def"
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

# The sequence count's faults, planted in the patched copy
# The reset term left out of the count gate's enable, the count stepped
# when an event enters the formatter's queue, and a count that stops at 15
# in place of wrapping must each fail the patched bench.
[[fault]]
patch = "tests/faults/eco2_l4_count_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_l4_count_on_entry.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_l4_count_stops.patch"
fails = "bench"
