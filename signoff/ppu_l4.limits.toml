# Purlin-PPU four-lane derivative sign-off limits, from the specification's targets
# The block at LANES = 4: the same ports, clocks, modes, edges and twelve SRAMs
# as ppu, in its own outline. Planned size: about 67,000 cells (a third off the
# eight-lane block's 100,000); the ceiling is twice that.
kind = "block"
kit = "ihp-sg13g2"
cells = 134000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

# Scan shift clock on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Ingest stream, south edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"
load_ff = 20

# Event stream, north edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# SRAM BIST ports, north edge
[[timing.port]]
name = "bist_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock source, driven by the chip's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

# Every other port and mode (reset, scan, and the streams in scan shift)
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Outline frozen at the first placed netlist: 4,030.08 x 1,387.26 um at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 5591000

# Twelve SRAM macros at their kit sizes
[[goal]]
figure = "macro_area_um2"
min = 1803000

# Sustained throughput at four lanes: the bright-beam peak
[[goal]]
figure = "bench_records_per_s"
min = 460000

# Latency without contention at four lanes
[[goal]]
figure = "bench_latency_cycles"
max = 288
