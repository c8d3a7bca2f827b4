# Final layout and netlist

source flow/settings.tcl
source flow/util.tcl

load_stage 7_eco
set ::clock_tree_built 1
read_constraints

# Extract the routed layout and time it at the sign-off RC corners
read_corner_parasitics $design
report_stage 8_final
report_paths 8_final
report_clock_skew
report_power -corner $setup_corner > $reports/8_final.power.rpt

# Write the netlist, constraints and layout
write_verilog -remove_cells $fill_cells $results/$design.v
write_sdc $results/$design.sdc
write_def $results/$design.def
save_stage 8_final
