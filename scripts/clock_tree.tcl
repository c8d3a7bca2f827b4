# Clock tree report

source flow/settings.tcl
set_thread_count 4

# Name the typical corner
# The flow's settings hold only the sign-off corners.
if {![info exists cell_corner(typ)]} { set cell_corner(typ) typ_1p20V_25C }
if {![info exists sram_corner(typ)]} { set sram_corner(typ) typ_1p20V_25C }

# Check the environment
if {![info exists ::env(CLOCK_DEF)]} {
    puts "clock_tree: FAIL, set CLOCK_DEF to the routed DEF"
    exit 1
}
if {![info exists ::env(CLOCK_SPEF_DIR)]} {
    puts "clock_tree: FAIL, set CLOCK_SPEF_DIR to the folder of the sign-off SPEFs"
    exit 1
}
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/clock_tree"}]
file mkdir $out

# Run one session for each corner
# Each session reads one corner's Liberty and SPEF alone, so that no figure
# mixes corners. Every line of a session goes to its log, and the progress
# lines are passed on as they come.
if {![info exists ::env(CLOCK_CORNER)]} {
    set requested [expr {[info exists ::env(CLOCK_CORNERS)] ? [string map {, " "} $::env(CLOCK_CORNERS)] : "slow typ fast"}]
    set failed {}
    foreach corner $requested {
        file delete -force $out/tree_$corner.tsv $out/summary_$corner.txt
        set ::env(CLOCK_CORNER) $corner
        puts "clock_tree: $corner session started"
        set start [clock milliseconds]
        set log [open $out/session_$corner.log w]
        set session [open "|[list [info nameofexecutable] -no_init -exit [info script]] 2>@1" r]
        while {[gets $session line] >= 0} {
            puts $log $line
            if {[string match clock_tree:* $line] || [string match {*\[ERROR*} $line] || [string match Error* $line]} {
                puts $line
                flush stdout
            }
        }
        set status [catch {close $session}]
        close $log
        set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
        if {$status || ![file exists $out/summary_$corner.txt]} {
            lappend failed $corner
            puts [format "clock_tree: %s session FAILED after %.0f s, log in %s" $corner $seconds $out/session_$corner.log]
            continue
        }
        puts [format "clock_tree: %s session took %.0f s" $corner $seconds]
        set file [open $out/summary_$corner.txt]
        while {[gets $file line] >= 0} {
            puts $line
        }
        close $file
    }
    if {[llength $failed]} {
        puts "clock_tree: FAIL, [llength $failed] of [llength $requested] corners failed ($failed)"
        exit 1
    }
    puts "clock_tree: PASS, corners $requested"
    exit 0
}
set corner $::env(CLOCK_CORNER)

# Find the inputs of this corner
if {![info exists cell_corner($corner)] || ![info exists sram_corner($corner)]} {
    puts "clock_tree: $corner FAIL, unknown corner (known: [lsort [array names cell_corner]])"
    exit 1
}
set def $::env(CLOCK_DEF)
set liberties [list $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib]
foreach master $sram_masters {
    lappend liberties $sram_ref/lib/${master}_$sram_corner($corner).lib
}
set spef $::env(CLOCK_SPEF_DIR)/$cell_corner($corner).spef
set inputs [list DEF $def SPEF $spef]
foreach liberty $liberties {
    lappend inputs Liberty $liberty
}
set missing 0
foreach {what path} $inputs {
    if {![file isfile $path]} {
        puts "clock_tree: $corner FAIL, $what missing: $path"
        incr missing
    }
}
if {$missing} { exit 1 }

# Read the kit and the layout
puts "clock_tree: $corner reading $def"
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_ref/lef/$master.lef
}
foreach liberty $liberties {
    read_liberty $liberty
}
read_def $def
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "clock_tree: $corner FAIL, port clk not found or not connected in $def"
    exit 1
}

# Read constraints and parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "clock_tree: $corner reading $spef"
read_spef $spef
set scene [sta::cmd_scene]

# Sum the routed centre lines of a net
# Patches and vias add no length.
set decoder [odb::dbWireDecoder]
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set decoder $::decoder
    $decoder begin $wire
    set length 0
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne {}} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {double($length) / [[$net getBlock] getDbUnitsPerMicron]}]
}

# Collect the register clock pins
puts "clock_tree: $corner finding register clock pins"
set sram_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set flop_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set flop_pins [get_full_name $pin] 1
    }
}

# Walk the tree from the port
# Each entry of the queue holds a net, the level of the cells that it
# drives, its driver and the number of plain buffers above it.
puts "clock_tree: $corner walking the clock network from clk"
set root_net [get_nets [[$port getNet] getName]]
set queue [list [list $root_net 1 "" 0]]
set tree {}
set sinks {}
set other {}
set diodes 0
set kinds [dict create]
set visited [dict create]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level parent buffers
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        set pin_name [get_property $load lib_pin_name]
        if {![dict exists $kinds $master]} {
            set library_cell [get_lib_cells -quiet -of_objects $cell]
            if {$master eq $clock_gate_cell || [string match *_lgcp_* $master] || [string match *_slgcp_* $master]} {
                dict set kinds $master gate
            } elseif {$library_cell ne "" && [get_property $library_cell is_buffer]} {
                dict set kinds $master buffer
            } elseif {$library_cell ne "" && [get_property $library_cell is_inverter]} {
                dict set kinds $master inverter
            } else {
                dict set kinds $master other
            }
        }
        set class [dict get $kinds $master]
        if {[string match RM_IHPSG13_* $master] && $pin_name in $sram_clock_pins} {
            lappend sinks [list $load sram [expr {$level - 1}] $parent $buffers]
        } elseif {[dict exists $flop_pins [get_full_name $load]]} {
            lappend sinks [list $load flop [expr {$level - 1}] $parent $buffers]
        } elseif {$master eq $diode_cell} {
            incr diodes
        } elseif {($class in {buffer inverter}) || ($class eq "gate" && $pin_name eq "CLK")} {
            if {[dict exists $visited $name]} continue
            dict set visited $name 1
            if {$class eq "gate"} {
                set kind "clock gate"
            } elseif {[string match capture_delay_* $name]} {
                set kind "delay chain"
            } else {
                set kind $class
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            set output_net [get_nets -quiet -of_objects $output]
            lappend tree [dict create name $name master $master kind $kind level $level parent $parent \
                input $load output $output net $output_net]
            if {$output_net ne ""} {
                lappend queue [list $output_net [expr {$level + 1}] $name [expr {$buffers + ($kind eq "buffer")}]]
            }
        } else {
            lappend other "$name/$pin_name ($master)"
        }
    }
}
puts "clock_tree: $corner reached [llength $tree] tree cells and [llength $sinks] sinks"

# Fail on sinks that the walk missed
if {![llength $sinks]} {
    puts "clock_tree: $corner FAIL, no register clock pin is reached from clk"
    exit 1
}
set reached [dict create]
foreach sink $sinks {
    dict set reached [get_full_name [lindex $sink 0]] 1
}
set unreached {}
foreach pin [dict keys $flop_pins] {
    if {![dict exists $reached $pin]} { lappend unreached $pin }
}
if {[llength $unreached]} {
    puts "clock_tree: $corner FAIL, [llength $unreached] of [dict size $flop_pins] flop clock pins are not reached from clk"
    foreach pin [lrange [lsort $unreached] 0 9] {
        puts "clock_tree: $corner   not reached: $pin"
    }
    exit 1
}

# Measure the sinks
puts "clock_tree: $corner measuring [llength $sinks] sinks"
set direct [dict create]
set chain_ends [dict create]
foreach cell $tree {
    if {[dict get $cell kind] eq "delay chain"} { dict set chain_ends [dict get $cell name] 1 }
}
set sink_rows {}
set untimed 0
set idle_spares 0
foreach sink $sinks {
    lassign $sink pin type level parent buffers
    dict incr direct $parent
    if {$type eq "flop" && [dict exists $chain_ends $parent]} { set type chained }
    set arrival [get_property $pin arrival_max_rise]
    set slew [expr {1000.0 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        # A spare flop behind its closed clock gate has no edge, by the pool's rule
        if {[regexp "^${spare_prefix}_\\d+_\\d+_\\d+/CLK\$" [get_full_name $pin]]} {
            incr idle_spares
            continue
        }
        incr untimed
        continue
    }
    lappend sink_rows [list $type $level $arrival $slew $buffers]
}
if {$idle_spares} {
    puts "clock_tree: $corner $idle_spares spare flops behind closed clock gates have no edge"
}
if {$untimed} {
    puts "clock_tree: $corner FAIL, $untimed reached sinks have no clock arrival"
    exit 1
}

# Measure the tree cells
puts "clock_tree: $corner measuring [llength $tree] tree cells"
set rows {}
set bare 0
set unrouted 0
foreach cell $tree {
    set net [dict get $cell net]
    set fanout 0
    set wire 0.0
    set capacitance 0.0
    if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property [get_cells -of_objects $load] ref_name] ne $diode_cell} { incr fanout }
        }
        set wire [routed_length [sta::sta_to_db_net $net]]
        if {$fanout > 0 && [[sta::sta_to_db_net $net] getWire] eq "NULL"} { incr unrouted }
        set capacitance [expr {1e12 * [$net capacitance $scene max]}]
        if {$wire > 0 && [$net wire_capacitance $scene max] <= 0} { incr bare }
    }
    set output [dict get $cell output]
    set slew [expr {1000.0 * max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
    set arrival [get_property [dict get $cell input] arrival_max_rise]
    set sinks_here [expr {[dict exists $direct [dict get $cell name]] ? [dict get $direct [dict get $cell name]] : 0}]
    lappend rows [list [dict get $cell name] [dict get $cell master] [dict get $cell kind] [dict get $cell level] \
        $fanout $sinks_here $wire $capacitance $slew $arrival [dict get $cell parent]]
}
if {$unrouted} {
    puts "clock_tree: $corner FAIL, $unrouted clock nets have no routed wire in $def"
    exit 1
}
if {$bare} {
    puts "clock_tree: $corner FAIL, $bare routed clock nets carry no wire capacitance from $spef"
    exit 1
}

# Measure the net from the port
set root_wire [routed_length [sta::sta_to_db_net $root_net]]
set root_capacitance [expr {1e12 * [$root_net capacitance $scene max]}]

# Write the table of tree cells
set table [open $out/tree_$corner.tsv w]
puts $table [join {instance cell kind level fanout sinks wire_um cap_pf slew_ps arrival_ns} \t]
foreach row $rows {
    lassign $row name master kind level fanout sinks_here wire capacitance slew arrival
    puts $table [join [list $name $master $kind $level $fanout $sinks_here \
        [format %.2f $wire] [format %.5f $capacitance] [format %.1f $slew] [format %.4f $arrival]] \t]
}
close $table
puts "clock_tree: $corner wrote $out/tree_$corner.tsv"

# Summarize by level
set lines {}
lappend lines "Clock tree from clk, $corner corner ($cell_corner($corner))"
lappend lines "Layout $def"
lappend lines "Parasitics $spef"
lappend lines "Wire lengths are the routed centre lines of the database's wires (dbWire), vias excluded."
lappend lines "Fanout counts the load pins of a cell's output net, antenna diodes excluded."
lappend lines ""
lappend lines [format "%-5s %6s %6s %6s %6s %6s %7s %6s %10s %9s %8s  %s" \
    level cells buffer gate chain inv fo_mean fo_max wire_um cap_pf slew_ps cells_by_name]
set levels [lsort -integer -unique [lmap row $rows {lindex $row 3}]]
foreach level $levels {
    set count 0
    set by_kind [dict create buffer 0 "clock gate" 0 "delay chain" 0 inverter 0]
    set by_name [dict create]
    set fanouts {}
    set wire 0.0
    set capacitance 0.0
    set slew 0.0
    foreach row $rows {
        lassign $row name master kind row_level fanout sinks_here row_wire row_capacitance row_slew
        if {$row_level != $level} continue
        incr count
        dict incr by_kind $kind
        dict incr by_name $master
        lappend fanouts $fanout
        set wire [expr {$wire + $row_wire}]
        set capacitance [expr {$capacitance + $row_capacitance}]
        set slew [expr {max($slew, $row_slew)}]
    }
    set names [join [lmap master [lsort [dict keys $by_name]] {string cat $master " " [dict get $by_name $master]}] ", "]
    lappend lines [format "%-5d %6d %6d %6d %6d %6d %7.2f %6d %10.1f %9.4f %8.1f  %s" \
        $level $count [dict get $by_kind buffer] [dict get $by_kind "clock gate"] [dict get $by_kind "delay chain"] \
        [dict get $by_kind inverter] [expr {double([tcl::mathop::+ {*}$fanouts]) / [llength $fanouts]}] \
        [tcl::mathfunc::max {*}$fanouts] $wire $capacitance $slew $names]
}

# Summarize by kind and cell
set by_kind [dict create]
set by_name [dict create]
foreach row $rows {
    dict incr by_kind [lindex $row 2]
    dict incr by_name [lindex $row 1]
}
lappend lines ""
lappend lines "Tree cells: [llength $rows] ([join [lmap kind [lsort [dict keys $by_kind]] {string cat [dict get $by_kind $kind] " " $kind}] ", "])"
lappend lines "By cell: [join [lmap master [lsort [dict keys $by_name]] {string cat $master " " [dict get $by_name $master]}] ", "]"
lappend lines "Antenna diodes on tree nets: $diodes"
lappend lines "Other loads on tree nets: [llength $other]"
foreach load [lrange $other 0 9] {
    lappend lines "  $load"
}

# Summarize the leaves
set histogram [dict create]
set leaves 0
set leaf_sinks 0
foreach row $rows {
    set sinks_here [lindex $row 5]
    if {$sinks_here == 0} continue
    incr leaves
    incr leaf_sinks $sinks_here
    dict incr histogram $sinks_here
}
lappend lines ""
lappend lines "Leaf cells (driving at least one sink): $leaves, mean [format %.2f [expr {double($leaf_sinks) / $leaves}]] sinks each"
lappend lines "Leaf fanout distribution (sinks: leaves): [join [lmap size [lsort -integer [dict keys $histogram]] {string cat $size ": " [dict get $histogram $size]}] ", "]"
set leaf_kinds [dict create]
foreach row $rows {
    if {[lindex $row 5] > 0} { dict incr leaf_kinds [lindex $row 2] }
}
lappend lines "Leaves by kind: [join [lmap kind [lsort [dict keys $leaf_kinds]] {string cat [dict get $leaf_kinds $kind] " " $kind}] ", "]"

# Summarize the register clock pins
lappend lines ""
lappend lines "Register clock pins (late arrival of the rising edge, worst slew of both edges)"
lappend lines [format "%-8s %6s %9s %9s %9s %9s %8s %6s" pins count min_ns max_ns mean_ns skew_ns slew_ps depth]
foreach {label types} {flops {flop chained} "  direct" flop "  chained" chained SRAMs sram all {flop chained sram}} {
    set arrivals {}
    set slews {}
    set depths {}
    foreach row $sink_rows {
        lassign $row type level arrival slew
        if {$type ni $types} continue
        lappend arrivals $arrival
        lappend slews $slew
        lappend depths $level
    }
    if {![llength $arrivals]} {
        lappend lines [format "%-8s %6d %9s %9s %9s %9s %8s %6s" $label 0 - - - - - -]
        continue
    }
    set lowest [tcl::mathfunc::min {*}$arrivals]
    set highest [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f %8.1f %6s" $label [llength $arrivals] \
        $lowest $highest [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {$highest - $lowest}] \
        [tcl::mathfunc::max {*}$slews] "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"]
}
lappend lines "Flops clocked through a delay chain are shown as chained, the others as direct."
set all_depths [lmap row $sink_rows {lindex $row 1}]
set buffer_depths [lmap row $sink_rows {lindex $row 4}]
lappend lines "Tree levels: sinks sit [tcl::mathfunc::min {*}$all_depths] to [tcl::mathfunc::max {*}$all_depths] cells below clk"
lappend lines "Plain buffers above a sink: [tcl::mathfunc::min {*}$buffer_depths] to [tcl::mathfunc::max {*}$buffer_depths], without gates and delay chains"

# Summarize wire and capacitance
set wire 0.0
set capacitance 0.0
set kind_wire [dict create]
set kind_capacitance [dict create]
foreach row $rows {
    lassign $row name master kind level fanout sinks_here row_wire row_capacitance
    set wire [expr {$wire + $row_wire}]
    set capacitance [expr {$capacitance + $row_capacitance}]
    dict set kind_wire $kind [expr {[dict exists $kind_wire $kind] ? [dict get $kind_wire $kind] + $row_wire : $row_wire}]
    dict set kind_capacitance $kind [expr {[dict exists $kind_capacitance $kind] ? [dict get $kind_capacitance $kind] + $row_capacitance : $row_capacitance}]
}
lappend lines ""
lappend lines [format "Total tree wire: %.1f um (%.1f mm) with the port net, %.1f um on cell outputs" \
    [expr {$wire + $root_wire}] [expr {($wire + $root_wire) / 1000.0}] $wire]
lappend lines [format "Total tree capacitance: %.3f pF with the port net, %.3f pF on cell outputs" \
    [expr {$capacitance + $root_capacitance}] $capacitance]
lappend lines [format "Port net clk: %.1f um, %.4f pF" $root_wire $root_capacitance]
foreach kind [lsort [dict keys $kind_wire]] {
    lappend lines [format "  %-12s %10.1f um %9.3f pF" $kind [dict get $kind_wire $kind] [dict get $kind_capacitance $kind]]
}

# Count the sinks behind each clock gate
set children [dict create]
foreach row $rows {
    dict lappend children [lindex $row 10] [lindex $row 0]
}
proc sinks_behind {name} {
    upvar children children direct direct
    set total [expr {[dict exists $direct $name] ? [dict get $direct $name] : 0}]
    if {[dict exists $children $name]} {
        foreach child [dict get $children $name] {
            incr total [sinks_behind $child]
        }
    }
    return $total
}
set gate_rows [lsort -index 0 [lsearch -all -inline -exact -index 2 $rows "clock gate"]]
lappend lines ""
lappend lines "Clock gates: [llength $gate_rows]"
if {[llength $gate_rows]} {
    set sizes {}
    lappend lines [format "  %-60s %5s %6s %6s" gate level fanout sinks]
    foreach row $gate_rows {
        lassign $row name master kind level fanout
        set size [sinks_behind $name]
        lappend sizes $size
        lappend lines [format "  %-60s %5d %6d %6d" $name $level $fanout $size]
    }
    lappend lines "  Sinks behind gates: [tcl::mathop::+ {*}$sizes] in total, [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] per gate"
}

# Write and print the summary
# The lines go out one at a time, because long single writes to the
# console come out mangled.
set summary [open $out/summary_$corner.txt w]
foreach line $lines {
    puts $summary $line
    puts $line
}
close $summary
puts "clock_tree: $corner wrote $out/summary_$corner.txt"
puts "clock_tree: $corner PASS, [llength $rows] tree cells, [llength $sinks] sinks"
exit 0
