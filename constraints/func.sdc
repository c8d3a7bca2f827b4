# Functional mode

# Core clock
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low, because the functional mode never shifts. A flow that
# sets ::scan_en_free leaves it unset, so that repair also sees the shift
# paths.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingest stream, south edge
set ingest_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid}]
set ingest_outputs [get_ports s_axis_tready]
set_input_delay {*}$outside -max 3.1 $ingest_inputs
set_input_delay {*}$outside -min 0 $ingest_inputs
set_output_delay {*}$outside -max 3.1 $ingest_outputs
set_output_delay {*}$outside -min 0 $ingest_outputs

# Event stream, north edge
set event_inputs [get_ports m_axis_tready]
set event_outputs [get_ports {m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$outside -max 3.8 $event_inputs
set_input_delay {*}$outside -min 0 $event_inputs
set_output_delay {*}$outside -max 3.8 $event_outputs
set_output_delay {*}$outside -min 0 $event_outputs

# SRAM BIST port, north edge
set bist_inputs [get_ports {bist_en bist_req bist_target[*] bist_addr[*] bist_write bist_wdata[*] bist_wmask[*]}]
set bist_outputs [get_ports {bist_active bist_rdata[*] bist_rvalid}]
set_input_delay {*}$outside -max 3.8 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 3.8 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Reset and scan at 40% of the period
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.077 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 3.077 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
