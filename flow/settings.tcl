# Layout settings

# Design and kit
# The block comes from the make call (FLOW_DESIGN); its own outline, pin
# fields and spare grid stand in flow/blocks/<block>.tcl, read at the end.
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "ppu"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corners
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88
set setup_corner slow

# Constraints
set sdc_func constraints/func.sdc

# Cells
set threads 8
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1}
set diode_cell sg13g2_antennanp
set clock_gate_cell sg13g2_slgcp_1
set flop_cells {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set scan_flop_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Routing layers
set signal_layers Metal1-Metal5
set clock_layers Metal4-Metal5
set pin_layers {Metal4 Metal2}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan
set core_utilization 0.56
set core_aspect 3.0
set core_margin 30.0
set ring_pattern *ring*
set basis_pattern *basis*
set map_pattern *energy*
set ingest_gap 420.0
set ring_bank_gap 30.0
set spine_row_gap 7.56
set spine_channel_use 0.5
set macro_halo 6.0

# Pins
# Each field is given as offsets from the die centre.
set pin_min_distance 0.96
set pin_fill_limit 0.5
set south_field {-190 190}
set event_field {-170 60}
set bist_field {80 610}
# The scan field stands west of the north-east map bank, so that the scan
# inputs' buffers sit at their pins and not below the macro.
set scan_field_from_east {1000 940}

# Power grid
set rail_width 0.44
set strap_tm1_width 4.0
set strap_tm1_pitch 90.0
set sram_strap_width 2.0
set sram_strap_pitch 24.0
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0

# Placement
set place_density 0.60
set place_seed 1
set capture_band 24.0
set unit_density 0.62
set slice_overhang 200.0
set port_buffer_cell sg13g2_buf_1
set setup_margin 0.15
set hold_margin 0.10
# A block may hold every signal net to a slew at the slow corner tighter
# than the kit's 2.5 ns (signal_max_slew in flow/blocks, 0 for none).
set signal_max_slew 0

# Spare cells
# One cluster stands at the centre of each cell of the block's grid over the
# core (flow/blocks), about 350 um by 330 to 440 um, which puts every logic
# cell within about 450 um of one. Its gates follow the design's own mix, with extra
# multiplexers for new enables, an XOR for each of four changed registers
# and buffers for long nets. Its flops sit behind a spare clock gate, held
# closed, so that they cost no clock power until an ECO opens it.
set spare_prefix spare
set spare_cluster {
    sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
    sg13g2_xor2_1 4 sg13g2_mux2_1 3 sg13g2_a21oi_1 2 sg13g2_o21ai_1 1 sg13g2_a22oi_1 2 sg13g2_nand3_1 1
    sg13g2_slgcp_1 1 sg13g2_sdfrbpq_1 4 sg13g2_antennanp 1
}
set spare_tie_loads 7
set spare_reach 450.0
# The legalizer lays a cluster into the rows beside its point, up to about
# 90 um wide, and the pool check holds it to this box.
set spare_box 100.0
# Four XORs a cluster bring the pool to about 1.6% of the logic cells as
# placed, before repair adds its buffers.
set spare_share {0.8 1.6}

# Clock tree
# The leaves aim at a slew of four fifths of cts_sink_slew at the slow
# corner. Sign-off allows 150 ps at the typical corner, where the same
# tree is faster, so this leaves a margin at every corner.
set cts_sink_cluster 8
set cts_sink_slew 0.16
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_max_skew 0.15
set sram_clock_buffer sg13g2_buf_8
# Routing and extraction took up to 0.13 ns off the estimated capture skew
# at the fast corner, so the SRAMs climb until it is well above zero.
set capture_min_skew 0.15
set capture_rounds 12
# A spare clock gate further than this from its leaf driver gets a buffer
# beside the driver, so that its wire adds no slew to the leaf.
set spare_clock_reach 100.0
set spare_clock_buffer sg13g2_buf_4

# Routing
set layer_adjustment {Metal1 0.90 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_margin 15
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_seed 0
set route_slack_floor -0.40

# Routed fixes
# The setup margin is the fill-timing bar of 0.15 ns plus the largest loss
# that the fill estimate has shown on a worst path, 0.14 ns.
set eco_setup_margin 0.30
set eco_hold_margin 0.05
set eco_electrical_margin 20

# Final layout
# Nets that sign-off's extraction reads as open, though the router and the
# flow's own extraction find them whole, are routed again alone, as a block
# name and its nets. The current layouts list none.
set reroute_nets {}

# Block
source [file join [file dirname [info script]] blocks $design.tcl]
