include = ["signoff/ppu.limits.toml", "signoff/ppu.power.toml"]
design = "design.json"
patience = 6

[vars]
synth = "build/flow/synth/ppu.v"
layout = "build/flow/results"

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


# The quiet bench, for the mutant and coverage checks: BIST entry with a
# packet in progress that pauses, stops or is cut short by the next header,
# and the ports at a reset, which the main bench's cases do not reach
# (Verification, section Quiet bench). A bench takes twelve runs at most, so
# its sixteen stand in two entries.
[[extra_bench]]
top = "ppu_quiet_tb"
files = ["tb/ppu_quiet_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=cut_record", "+test=cut_basis", "+test=cut_map_header", "+test=cut_map_beat", "+test=cut_unknown", "+test=record_continues", "+test=record_gap", "+test=record_pause", "+test=cut_by_map", "+test=cut_by_record", "+test=map_cut", "+test=cut_waiting"]

[[extra_bench]]
top = "ppu_quiet_tb"
files = ["tb/ppu_quiet_tb.sv"]
timescale = "1ns/1ps"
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

# Release 1.1 takes the typical power at least 10% under release 1.0's
# 126.9 mW, on the same workload
[[goal]]
figure = "power_mw"
max = 114

# Four survivors of the mutant check, planted in the RTL
# The mutant check simulates without assertions, so these show that the
# bench's run on the RTL catches them through its assertions.
[[fault]]
patch = "tests/faults/mutant24_pair_valid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant105_quad_last.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant14_stage_gate.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/mutant28_data_gate.patch"
fails = "bench"

# The clock gates of release 1.1, each enabled in every cycle
# Their assertions must fail the bench on the RTL.

[[fault]]
patch = "tests/faults/gate_formatter_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_basis_write_data.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_ingest_bus.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_ingest_sum.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_ingest_slot_baseline.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_sequencer_record.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gate_sample_baseline.patch"
fails = "bench"

# The set field taken from the wrong bits must fail the bench
[[fault]]
patch = "tests/faults/set_bits.patch"
fails = "bench"

# The pin's reset left out of s_axis_tready must fail the bench's check of
# cycle n + 1 of a reset
[[fault]]
patch = "tests/faults/reset_edge_ready.patch"
fails = "bench"

# The pin's reset left out of bist_active, m_axis_tvalid and bist_rvalid,
# the cut of an open packet under the BIST hold taken out, and survivor 105
# of the mutant check must each fail the quiet bench
[[fault]]
patch = "tests/faults/reset_edge_bist_active.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "port open at edge n+1 of a reset"

[[fault]]
patch = "tests/faults/reset_edge_event_valid.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "port open at edge n+1 of a reset"

[[fault]]
patch = "tests/faults/reset_edge_read_valid.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "port open at edge n+1 of a reset"

[[fault]]
patch = "tests/faults/bist_quiet_cut.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "after the packet in progress was cut"

# The cut at the first idle edge, and a header under the hold that opens a
# packet of its own, must each fail the quiet bench
[[fault]]
patch = "tests/faults/bist_first_idle_cut.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "record with pauses not completed"

[[fault]]
patch = "tests/faults/bist_cut_header_opens.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "after the cut at edge"

[[fault]]
patch = "tests/faults/mutant105_cut_applied.patch"
command = "tools/sim_quiet.sh verilator build/faults/quiet"
says = "bist_active did not rise"
