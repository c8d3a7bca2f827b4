# Clock tree and SRAM capture skew

source flow/settings.tcl
if {![info exists ::env(CLOCK_DEF)]} { error "check_clock: set CLOCK_DEF to the routed DEF" }
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/dft/clock"}]
file mkdir $out

# Run one session for each corner and mode
# A session holds one corner, as sign-off does, so that no latency mixes
# corners. The SDCs are read once each, because an input delay with a
# reference pin can't be set again for a new clock.
if {![info exists ::env(CLOCK_CORNER)]} {
    set failed 0
    foreach corner $corners {
        foreach mode {func shift} {
            set ::env(CLOCK_CORNER) $corner
            set ::env(CLOCK_MODE) $mode
            puts "check_clock: $corner corner, $mode mode"
            if {[catch {exec [info nameofexecutable] -exit -no_init [info script] 2>@1} text]} { incr failed }
            foreach line [split $text \n] {
                if {[string match check_clock:* $line] || [string match *Error* $line]} { puts $line }
            }
        }
    }
    puts "check_clock: [expr {$failed ? "FAIL, $failed of [expr {2 * [llength $corners]}] sessions failed" : "PASS"}]"
    exit [expr {$failed ? 1 : 0}]
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set label "$corner $mode"

# Read the kit and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_ref/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $sram_masters {
    read_liberty $sram_ref/lib/${master}_$sram_corner($corner).lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}]/$mode.sdc

# Read the sign-off parasitics, or extract nominal ones
set spef ""
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
    set spef [lindex [glob -nocomplain $::env(CLOCK_SPEF_DIR)/$cell_corner($corner)*.spef $::env(CLOCK_SPEF_DIR)/$corner.spef] 0]
}
if {$spef ne ""} {
    read_spef $spef
    puts "check_clock: $label parasitics from $spef"
} else {
    extract_parasitics -ext_model_file $rc_rules
    puts "check_clock: $label parasitics extracted with nominal rules (no sign-off SPEF given)"
}

# Measure insertion delay and skew at the flops
# The spare flops behind their closed clock gates get no edge, by the pool's
# rule, and every other flop must have one.
set latencies {}
set sinks {}
set idle_spares 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        if {[regexp "^${spare_prefix}_\\d+_\\d+_\\d+\$" [get_full_name $cell]]} {
            incr idle_spares
        } else {
            lappend unclocked [get_full_name $pin]
        }
        continue
    }
    lappend latencies $late $early
    dict set sinks [get_full_name $cell] $early
}
set report [open $out/clock_$corner\_$mode.rpt w]
if {[llength $unclocked]} {
    puts "check_clock: $label FAIL, [llength $unclocked] flops have no clock edge, such as [lrange $unclocked 0 4]"
    exit 1
}
if {$idle_spares} {
    puts "check_clock: $label $idle_spares spare flops behind closed clock gates have no edge"
}
if {![llength $latencies]} {
    puts "check_clock: $label FAIL, no clocked flop found"
    exit 1
}
set lowest [tcl::mathfunc::min {*}$latencies]
set highest [tcl::mathfunc::max {*}$latencies]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set line [format "check_clock: %s flops %d, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns" \
    $label [dict size $sinks] $lowest $highest $mean [expr {$highest - $lowest}]]
puts $line
puts $report $line

# Follow a net forward through buffers and inverters to the D pins of flops
proc capture_flops {net {depth 0}} {
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[regexp {_buf_|_inv_|dlygate} $master]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[capture_flops [get_nets -of_objects $output] [expr {$depth + 1}]]
        } elseif {[get_property $load lib_pin_name] eq "D"} {
            lappend found [list $cell $depth]
        }
    }
    return $found
}

# Compare each SRAM's capture flops with its clock pin
# A capture flop must never be clocked before its macro, because an early
# capture clock comes straight off the read, the longest path of the block.
set failures 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    foreach port {A B} {
        set clock_pin [get_pins -quiet $name/${port}_CLK]
        if {$clock_pin eq ""} continue
        set macro_late [get_property $clock_pin arrival_max_rise]
        set macro_early [get_property $clock_pin arrival_min_rise]
        set skews {}
        set behind 0
        foreach data [get_pins -quiet $name/${port}_DOUT*] {
            foreach found [capture_flops [get_nets -of_objects $data]] {
                lassign $found flop depth
                if {$depth > 0} { incr behind }
                set flop_clock [get_pins [get_full_name $flop]/CLK]
                lappend skews [expr {[get_property $flop_clock arrival_max_rise] - $macro_late}]
                lappend skews [expr {[get_property $flop_clock arrival_min_rise] - $macro_early}]
            }
        }
        if {![llength $skews]} {
            set line "check_clock: $label FAIL $name port $port has no capture flop"
            incr failures
        } else {
            set least [tcl::mathfunc::min {*}$skews]
            set most [tcl::mathfunc::max {*}$skews]
            set verdict [expr {$least < 0 ? "FAIL" : "pass"}]
            if {$least < 0} { incr failures }
            set line [format "check_clock: %s %s %s port %s, %d capture flops (%d behind cells), skew %.3f to %.3f ns" \
                $label $verdict $name $port [expr {[llength $skews] / 2}] $behind $least $most]
        }
        puts $line
        puts $report $line
    }
}

# Measure utilization of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set line [format "check_clock: %s utilization %.1f%% of the core" $label [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]]
puts $line
puts $report $line
close $report

puts "check_clock: $label [expr {$failures ? "FAIL" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
