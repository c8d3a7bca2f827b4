# Final layout and netlist

source flow/settings.tcl
source flow/util.tcl

load_stage 7_eco
set ::clock_tree_built 1
read_constraints

# Route the listed nets again, each alone with the fillers out
set listed [expr {[dict exists $reroute_nets $design] ? [dict get $reroute_nets $design] : {}}]
if {[llength $listed] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    remove_fillers
    global_route -start_incremental
    foreach name $listed {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            puts "final: FAIL, $name is listed to route again and has no wire"
            exit 1
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    filler_placement $fill_cells
    detailed_route -output_drc $reports/8_final.drc.rpt -or_seed $route_seed
    global_connect
    if {[file size $reports/8_final.drc.rpt] > 0} {
        puts "final: FAIL, the nets routed again left router violations in $reports/8_final.drc.rpt"
        exit 1
    }
    check_antennas -report_file $reports/8_final.antenna.rpt
    puts "final: routed again: $listed"
}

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
