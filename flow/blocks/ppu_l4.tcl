# Four-lane block ppu_l4
# Its netlist holds ppu under the instance u_ppu.

# Outline, fixed at the first placed netlist: core 3,969.60 x 1,326.78 um,
# die 4,030.08 x 1,387.26 um (5.591 mm2)
set frozen_outline {8270 351}

# Threads, pinned so that runs repeat; with the eight-lane block's 8 the two
# flows fit the machine side by side
set threads 6

# Spine channels, for the nets that cross the spine
set spine_channel_wires 300

# Units, by the prefix of their registers' names
set slice_prefixes {u_ppu.g_slice[0]. u_ppu.g_slice[1]. u_ppu.g_slice[2]. u_ppu.g_slice[3].}
set north_units {u_ppu.u_energy. u_ppu.u_formatter. u_ppu.u_bist.}
set south_units {u_ppu.u_ingest. u_ppu.u_sample_path. u_ppu.u_sequencer. u_ppu.u_reset.}

# Spare pool grid: 36 clusters, the base's share of the placed logic cells
set spare_columns 9
set spare_rows 4

# Signal slews, held to a tenth of the clock period at the slow corner
# With the kit's limit of 2.5 ns, repair leaves weak drivers on long wires,
# among them the formatter's beat select, which ECO 2's paths to the output
# registers run through, and those paths lose most to the fill. The limit
# costs 5.7% more cells, and the block stays under its power goal. ppu keeps
# the kit's limit, since its ECO ends have time to spare and its power goal
# has no room for the buffers (run 20).
set signal_max_slew 0.75
