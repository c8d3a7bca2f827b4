# Routed fixes

source flow/settings.tcl
source flow/util.tcl

load_stage 6_route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Time the extracted layout at the sign-off RC corners
read_corner_parasitics 7_eco_before
report_stage 7_eco_before
# Keep a setup margin for the metal fill, which the extraction does not
# see and which costs the worst paths up to 0.14 ns, and a hold margin for
# the SRAM inputs.
set setup_ok [expr {[sta::worst_slack -max] >= $eco_setup_margin}]
set hold_ok [expr {[sta::worst_slack -min] >= $eco_hold_margin}]

# Repair what misses, then route the touched nets again
# Setup repair changes cells of the failing paths alone. Left free, it once
# buffered 887 nets across the die to gain 0.1 ns on five endpoints, for
# 0.4 mW.
if {!$setup_ok || !$hold_ok} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental
    if {!$setup_ok} {
        repair_timing -setup -setup_margin $eco_setup_margin -few_cells
    }

    # Repair loads and slews, then hold where the extraction missed it
    # The estimates of the rerouted nets fall short of their extraction, so
    # they get a margin. Hold comes last, so that no resized driver undoes it.
    # Hold repair on the estimates once added 724 buffers to a layout whose
    # extracted hold met its margin, so it runs only where that failed.
    repair_design -cap_margin $eco_electrical_margin -slew_margin $eco_electrical_margin
    if {!$hold_ok} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    detailed_placement

    # Clear the wires of every net on a new, moved or resized cell
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    filler_placement $fill_cells
    detailed_route -output_drc $reports/7_eco.drc.rpt -or_seed $route_seed
    global_connect
    read_corner_parasitics 7_eco
} else {
    puts "eco: setup and hold meet their margins, nothing to repair"
}

check_placement
check_antennas -report_file $reports/7_eco.antenna.rpt
report_stage 7_eco
report_paths 7_eco
save_stage 7_eco
