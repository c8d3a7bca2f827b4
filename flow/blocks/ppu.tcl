# Eight-lane block ppu

# Outline, fixed at RTL freeze from the first placed netlist
set frozen_outline {8790 373}

# Spine channels, for the nets that cross the spine
set spine_channel_wires 300

# Units, by the prefix of their registers' names
set slice_prefixes {g_slice[0]. g_slice[1]. g_slice[2]. g_slice[3].}
set north_units {u_energy. u_formatter. u_bist.}
set south_units {u_ingest. u_sample_path. u_sequencer. u_reset.}

# Spare pool grid: 48 clusters, about 1.4% of the placed logic cells
set spare_columns 12
set spare_rows 4
