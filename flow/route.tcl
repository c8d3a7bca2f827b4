# Routing

source flow/settings.tcl
source flow/util.tcl

load_stage 5_cts
set ::clock_tree_built 1
read_constraints

# Place a diode beside the first cell of every input port
# The abstract view tells the chip's router nothing of the gates behind a
# pin, so a long wire of the chip that reaches a pin before its driver
# could charge them. A diode on the port net protects them whatever the
# chip routes.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_width [$diode_master getWidth]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }

    # Find the load nearest the pin
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set first ""
    foreach iterm [$net getITerms] {
        set location [[$iterm getInst] getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$first eq "" || $distance < $nearest} {
            set first [$iterm getInst]
            set nearest $distance
        }
    }
    if {$first eq ""} {
        error "route: input [$bterm getName] drives no cell"
    }

    # Put the diode on the load's right and join it to the port net
    set location [$first getLocation]
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    $diode setOrient [$first getOrient]
    $diode setLocation [expr {[lindex $location 0] + [[$first getMaster] getWidth]}] [lindex $location 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
puts "route: placed $diodes input diodes"
global_connect
detailed_placement
check_placement

# Route globally on Metal1 to Metal5
# Metal1 carries the rails and a crowded Metal2 slows the router most, so
# these two keep the largest reserves.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/6_route.congestion.rpt

# Repair antennas on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement

# Repair slew, load and timing on the global routes
# Every net is then routed again from scratch. The incremental router once
# looped a three-pin net of 4 um through 1.5 mm of Metal5 around a crowded
# spot, which cost 1 ns on its path.
estimate_parasitics -global_routing
report_stage 6_route_global
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $reports/6_route.incremental.rpt
estimate_parasitics -global_routing
report_stage 6_route_repaired
report_paths 6_route_repaired

# Stop here unless timing is nearly met
set wns [sta::worst_slack -max]
if {$wns < $route_slack_floor} {
    error "route: setup slack of [format %.3f $wns] ns on global routes is below $route_slack_floor ns"
}

# Fill the rows before detailed routing, with plain fill cells only
# Decap cells break the Metal1 spacing rule against routed wires.
filler_placement $fill_cells
check_placement

# Route in detail
detailed_route -output_drc $reports/6_route.drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $reports/6_route.antenna.rpt

# Time the extracted layout
extract_parasitics -for_timing -ext_model_file $rc_rules
report_stage 6_route
report_paths 6_route
save_stage 6_route
