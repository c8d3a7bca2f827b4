# Synthesis of a block of the design

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner first, since it sets the units, and the SRAMs last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Keep tristate, latch, probe and low-power cells out of the logic
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the source under its own name and polarity, so
# that the rtl check and the equivalence proof pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

# Read the RTL
foreach dir $::env(SYNTH_INCLUDES) {
    read_rtl -include $dir
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# Read the functional constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build and write the netlist
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
report_results
report_cell_usage -flat
report_checks -path_count 5 -format end
report_checks -path_count 1
write_netlist $out/$top.v
write_register_record $out/registers.tsv
puts "synth: netlist written to $out/$top.v"
