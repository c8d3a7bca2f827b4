# Metal-only ECO on the routed base

source flow/settings.tcl
source flow/util.tcl

set base $::env(ECO_BASE)
set edits $::env(ECO_EDITS)
set ::clock_tree_built 1
read_kit
puts "eco: reading the base $base/8_final.odb"
read_db $base/8_final.odb
read_constraints

# Note every cell's master and place, to prove that none changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Rewire the spares and route only what the edits touched
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $edits
set rerouted 0
foreach name $touched {
    set touched_net [$block findNet $name]
    if {$touched_net eq "NULL"} continue
    set wire [$touched_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets lose their wires"
set list [open $reports/spare_eco.nets w]
puts $list [join $touched \n]
close $list
global_route -end_incremental -congestion_report_file $reports/spare_eco.congestion.rpt
detailed_route -output_drc $reports/spare_eco.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
global_connect

# Refuse any change of a cell
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        puts "eco: cell $name is new or changed"
        incr changed
    }
}
if {$changed > 0 || [dict size $before] != [llength [$block getInsts]]} {
    error "eco: $changed cells changed, and the base has [dict size $before] where the ECO has [llength [$block getInsts]]"
}
puts "eco: [dict size $before] cells, none added, moved or resized"

# Check the rerouted nets against the antenna rule
check_antennas -report_file $reports/spare_eco.antenna.rpt

# Time the extracted layout at the sign-off RC corners
read_corner_parasitics $design
report_stage 8_final
report_paths 8_final
report_power -corner $setup_corner > $reports/8_final.power.rpt

# Write the netlist, constraints and layout
write_verilog -remove_cells $fill_cells $results/$design.v
write_sdc $results/$design.sdc
write_def $results/$design.def
save_stage 8_final
