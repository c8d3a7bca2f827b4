include = ["signoff/ppu_l4.limits.toml", "signoff/ppu_l4.power.toml"]
design = "designs/ppu_l4.json"
patience = 6

[vars]
synth = "build/ppu_l4/flow/synth/ppu_l4.v"
layout = "build/ppu_l4/flow/results"

[files]
synth = "$synth"
def = "$layout/ppu_l4.def"
gds = "$layout/ppu_l4.gds"

# The extra rules and density run on their own, as for the eight-lane block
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

# Release 1.4 takes the typical power of run 17's record, 67.22 mW on the
# sustained workload, as its bound, with 0.4% over it
[[goal]]
figure = "power_mw"
max = 67.5

# The pin's reset left out of s_axis_tready must fail the bench's check of
# cycle n + 1 of a reset
[[fault]]
patch = "tests/faults/reset_edge_ready.patch"
fails = "bench"

# The pin's reset left out of bist_active, m_axis_tvalid and bist_rvalid,
# and the cut of an open packet under the BIST hold taken out, must each
# fail the quiet bench
[[fault]]
patch = "tests/faults/reset_edge_bist_active.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet designs/ppu_l4.json"
says = "port open at edge n+1 of a reset"

[[fault]]
patch = "tests/faults/reset_edge_event_valid.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet designs/ppu_l4.json"
says = "port open at edge n+1 of a reset"

[[fault]]
patch = "tests/faults/reset_edge_read_valid.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet designs/ppu_l4.json"
says = "port open at edge n+1 of a reset"

[[fault]]
patch = "tests/faults/bist_quiet_cut.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet designs/ppu_l4.json"
says = "after the packet in progress was cut"

# The cut at the first idle edge, and a header under the hold that opens a
# packet of its own, must each fail the quiet bench
[[fault]]
patch = "tests/faults/bist_first_idle_cut.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet designs/ppu_l4.json"
says = "record with pauses not completed"

[[fault]]
patch = "tests/faults/bist_cut_header_opens.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet designs/ppu_l4.json"
says = "after the cut at edge"
