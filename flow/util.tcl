# Shared stage steps

set build $::env(FLOW_BUILD)
set results $build/results
set reports $build/reports
file mkdir $results $reports
set_thread_count $threads

# Apply the layout tool's timer settings, which its tool include gives
# Sessions of the open tools leave FLOW_TIMER unset.
if {[info exists ::env(FLOW_TIMER)] && $::env(FLOW_TIMER) ne ""} {
    eval $::env(FLOW_TIMER)
    puts "flow: timer settings: $::env(FLOW_TIMER)"
}

# Read the technology, the cells and the SRAMs at both corners
proc read_kit {} {
    global tech_lef cell_lef sram_ref sram_masters corners platform
    global cell_corner sram_corner
    read_lef $tech_lef
    read_lef $cell_lef

    # Keep the kit's via resistances
    # The platform's wire estimate sets a tenth of them in the database, and
    # each extraction puts them back.
    set ::kit_via_ohms {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set ::kit_via_ohms [$layer getName] [$layer getResistance]
        }
    }
    foreach master $sram_masters {
        read_lef $sram_ref/lef/$master.lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_ref/lib/${master}_$sram_corner($corner).lib
        }
    }
}

# Read the functional constraints and the wire values
# scan_en stays free in the layout, so that repair also sees the shift
# paths. Its own paths keep their hold check, and their setup check is left
# to sign-off's shift mode, since scan_en switches only at the 40 ns shift
# period and the layout times the functional period alone.
proc read_constraints {} {
    global sdc_func platform dont_use
    set ::scan_en_free 1
    read_sdc $sdc_func
    set_false_path -setup -from [get_ports scan_en]
    if {$::signal_max_slew > 0} {
        set_max_transition $::signal_max_slew [current_design]
    }

    # Read the wire values and the barred cells
    source $platform/setRC.tcl
    set_dont_use $dont_use
}

# Load the checkpoint of an earlier stage
proc load_stage {name} {
    global results
    read_kit
    puts "flow: reading $results/$name.odb"
    read_db $results/$name.odb
    read_constraints
}

# Write the checkpoint and the DEF of a stage
# Join the supply pins of every cell that the stage added first.
proc save_stage {name} {
    global results
    global_connect
    write_db $results/$name.odb
    write_def $results/$name.def
    puts "flow: wrote $results/$name.odb and $results/$name.def"
}

# Read the extracted parasitics at each corner's RC
# Sign-off times the slow corner at the maximum and the fast corner at the
# minimum RC, which it takes as the nominal rules' capacitance scaled by
# about a tenth, with the resistance nominal. Each corner gets a copy of the
# nominal file with its capacitances scaled the same way.
proc read_corner_parasitics {name} {
    global results corners rc_rules rc_scale
    dict for {layer ohms} $::kit_via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $rc_rules
    write_spef $results/$name.spef
    foreach corner $corners {
        set scaled $results/${name}_$corner.spef
        exec awk -v factor=$rc_scale($corner) {
            /^\*/ {
                if ($1 == "*D_NET") { $NF = sprintf("%.6g", $NF * factor) }
                section = $1
                print
                next
            }
            section == "*CAP" && NF >= 3 { $NF = sprintf("%.6g", $NF * factor) }
            { print }
        } $results/$name.spef > $scaled
        read_spef -corner $corner $scaled
        puts "flow: $corner corner parasitics at [expr {$rc_scale($corner)}] times nominal capacitance"
    }
}

# Count the cells of the block by kind
proc count_cells {} {
    global flop_cells scan_flop_cells clock_gate_cell fill_cells
    set counts [dict create cells 0 buffers 0 inverters 0 flops 0 scan_flops 0 \
        clock_gates 0 macros 0 fill 0 cell_area 0.0 macro_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER" || [lsearch -glob $fill_cells $name] >= 0} {
            dict incr counts fill
            continue
        }
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
            dict incr counts buffers
        } elseif {[string match sg13g2_inv_* $name]} {
            dict incr counts inverters
        } elseif {[lsearch $scan_flop_cells $name] >= 0} {
            dict incr counts scan_flops
        } elseif {[lsearch $flop_cells $name] >= 0} {
            dict incr counts flops
        } elseif {$name eq $clock_gate_cell} {
            dict incr counts clock_gates
        }
    }
    return $counts
}

# Report a stage's figures, print them and keep them beside the reports
proc report_stage {name} {
    global reports setup_corner hold_corner
    set block [ord::get_db_block]
    set counts [count_cells]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set die_w [expr {[$die dx] / 1000.0}]
    set die_h [expr {[$die dy] / 1000.0}]
    set used [expr {[dict get $counts cell_area] + [dict get $counts macro_area]}]
    set util [expr {100.0 * $used / $core_area}]
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set whs [sta::worst_slack -min]
    set ths [sta::total_negative_slack -min]
    set figures [dict create stage $name \
        wns_ns [format %.3f $wns] tns_ns [format %.2f $tns] \
        hold_wns_ns [format %.3f $whs] hold_tns_ns [format %.2f $ths] \
        cells [dict get $counts cells] buffers [dict get $counts buffers] \
        inverters [dict get $counts inverters] flops [dict get $counts flops] \
        scan_flops [dict get $counts scan_flops] clock_gates [dict get $counts clock_gates] \
        macros [dict get $counts macros] \
        cell_area_um2 [format %.0f [dict get $counts cell_area]] \
        macro_area_um2 [format %.0f [dict get $counts macro_area]] \
        die_um [format "%.2f x %.2f" $die_w $die_h] \
        die_area_mm2 [format %.3f [expr {$die_w * $die_h / 1e6}]] \
        utilization_pct [format %.1f $util]]
    set out [open $reports/$name.figures w]
    dict for {key value} $figures {
        puts [format "flow: %-16s %s" $key $value]
        puts $out "$key $value"
    }
    close $out
}

# Write the worst paths of a stage
proc report_paths {name} {
    global reports
    report_checks -path_delay max -group_path_count 20 -format end > $reports/$name.setup_ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/$name.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.limits.rpt
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
}
