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

# Remove the wires of the nets that an edit touched, for the router
proc eco_unwire {names} {
    set count 0
    foreach name $names {
        set touched_net [[ord::get_db_block] findNet $name]
        if {$touched_net eq "NULL"} continue
        set wire [$touched_net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

proc eco_route {round} {
    global reports signal_layers route_seed
    global_route -end_incremental -congestion_report_file $reports/spare_eco.congestion.rpt
    detailed_route -output_drc $reports/spare_eco.drc.rpt -or_seed $route_seed \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    global_connect
    puts "eco: routing round $round done"
}

# Rewire the spares and route only what the edits touched
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set eco_shift_paths {}
source $edits
set rerouted [eco_unwire $touched]
puts "eco: $rerouted nets lose their wires"
eco_route 0

# Hold the new shift paths to the hold margin at both corners
# A path under the margin takes the nearest delay that the edits offer it
# before its capture pin, and the stage routes again. A spare flop's clock
# comes late through its cluster's gate, so the paths into a run of spares
# are the ones at risk. The layout times SCD paths with scan_en free, so
# this is the check that shift mode makes.
proc eco_shift_hold {capture pin} {
    set worst [list none none]
    foreach corner $::corners {
        set paths [find_timing_paths -to [get_pins "$capture/$pin"] -path_delay min -corner $corner]
        if {![llength $paths]} continue
        set slack [get_property [lindex $paths 0] slack]
        if {[lindex $worst 0] eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack $corner]
        }
    }
    return $worst
}

proc eco_hold_delay {capture pin offer} {
    set net [eco_net_of $capture $pin]
    set spares {}
    foreach cell [split $offer ,] {
        lassign [split $cell :] spare input output
        set delayed [odb::dbNet_create [ord::get_db_block] "${spare}_hold"]
        eco_connect $spare $input $net
        eco_connect $spare $output $delayed
        set net $delayed
        lappend spares $spare
    }
    eco_connect $capture $pin $net
    return $spares
}

set taken {}
set delays 0
set all_touched $touched
for {set round 1} {1} {incr round} {
    read_corner_parasitics ${design}_eco_hold
    set ::touched {}
    set fixes 0
    set rows {}
    foreach path $eco_shift_paths {
        lassign $path launch capture pin offers
        lassign [eco_shift_hold $capture $pin] slack corner
        lappend rows [format "%-44s %-44s %8s %s" $launch "$capture/$pin" \
            [expr {$slack eq "none" ? "none" : [format %.3f $slack]}] $corner]
        if {$slack eq "none"} {
            error "eco: the new shift path into $capture/$pin is not timed"
        }
        if {$slack >= $eco_hold_margin} continue
        set buffer ""
        foreach offer $offers {
            set free 1
            foreach cell [split $offer ,] {
                if {[lindex [split $cell :] 0] in $taken} { set free 0 }
            }
            if {$free} { set buffer $offer; break }
        }
        if {$buffer eq ""} {
            error "eco: the new shift path into $capture/$pin holds [format %.3f $slack] ns, under the\
                margin of $eco_hold_margin ns, and no offered spare is left for a delay"
        }
        lappend taken {*}[eco_hold_delay $capture $pin $buffer]
        puts [format "eco: shift path %s -> %s/%s holds %.3f ns at the %s corner; %s delays it" \
            $launch $capture $pin $slack $corner $buffer]
        incr fixes
        incr delays
    }
    set report [open $reports/spare_eco.shift_hold.rpt w]
    puts $report "# New shift paths of the ECO, hold slack after routing round [expr {$round - 1}] (margin $eco_hold_margin ns)"
    puts $report [format "%-44s %-44s %8s %s" launch capture slack corner]
    puts $report [join $rows \n]
    close $report
    if {$fixes == 0} break
    if {$round > 6} {
        error "eco: the new shift paths still miss the hold margin after $round rounds of delays"
    }
    global_route -start_incremental
    puts "eco: [eco_unwire $::touched] nets lose their wires for $fixes hold delays"
    eco_route $round
    set all_touched [lsort -unique [concat $all_touched $::touched]]
}
set touched $all_touched
puts "eco: [llength $eco_shift_paths] new shift paths, $delays hold delays, report $reports/spare_eco.shift_hold.rpt"
set list [open $reports/spare_eco.nets w]
puts $list [join $touched \n]
close $list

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
foreach file [glob -nocomplain $results/${design}_eco_hold*.spef] {
    file delete $file
}
read_corner_parasitics $design
report_stage 8_final
report_paths 8_final
report_power -corner $setup_corner > $reports/8_final.power.rpt

# Report the slack at every end that the ECO's logic reaches, and on its shift paths
proc eco_slack {pin side corner} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner]
    if {![llength $paths]} { return none }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}
set report [open $reports/spare_eco.paths.rpt w]
puts $report "# Ends of the ECO's logic and its new shift paths: setup at the $setup_corner corner, hold at every corner"
puts $report [format "%-52s %8s %8s %8s" end setup "hold $setup_corner" "hold fast"]
set worst_setup ""
foreach end [concat $eco_endpoints [lmap path $eco_shift_paths { join [lrange $path 1 2] / }]] {
    set setup [eco_slack $end max $setup_corner]
    set row [format "%-52s %8s %8s %8s" $end $setup [eco_slack $end min slow] [eco_slack $end min fast]]
    puts $report $row
    puts "eco: $row"
    if {$setup ne "none" && ($worst_setup eq "" || $setup < $worst_setup)} { set worst_setup $setup }
}
close $report
puts "eco: worst setup slack at the ECO's ends $worst_setup ns, report $reports/spare_eco.paths.rpt"

# Keep the full paths for reading
set paths_file $reports/spare_eco.paths_full.rpt
file delete $paths_file
foreach end $eco_endpoints {
    report_checks -to [get_pins $end] -path_delay max -corner $setup_corner -fields {slew cap fanout} -digits 3 >> $paths_file
}
foreach path $eco_shift_paths {
    report_checks -to [get_pins [join [lrange $path 1 2] /]] -path_delay min -corner fast -fields {slew cap fanout} \
        -digits 3 >> $paths_file
}

# Write the netlist, constraints and layout
write_verilog -remove_cells $fill_cells $results/$design.v
write_sdc $results/$design.sdc
write_def $results/$design.def
save_stage 8_final
