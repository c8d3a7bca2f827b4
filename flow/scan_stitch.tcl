# Scan chain stitching

set block [ord::get_db_block]
set chain_count 8

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc scan_loads {net} {
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    return $loads
}

# Name the flop or port behind a net, through buffers alone
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return port } }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm SCD] ne "NULL"} { return [$driver getName] }
        if {![string match *_buf_* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Remove a cell that drives nothing, and then the ties and buffers before it
proc scan_remove_dead {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [scan_loads $net] > 0} return
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[scan_loads $net] > 0} continue
        set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
        if {[llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        foreach driver $drivers { scan_remove_dead $driver }
    }
}

proc scan_buffer {block master name input_net x y} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output_net
}

# Split items {object x y} by place into groups of at most size
proc scan_bisect {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $size - 1) / $size}]
    set split [expr {int(double($count) * ($groups / 2) / $groups + 0.5)}]
    concat [scan_bisect [lrange $sorted 0 $split-1] $size] [scan_bisect [lrange $sorted $split end] $size]
}

# Collect scan flops with their clock nets
# Before the tree is built, a flop's clock net is either the port's or the
# output of its clock gate.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
    if {[string match ${::spare_prefix}_* [$inst getName]]} continue
    lappend flops [list $inst {*}[scan_centre $inst] [[[$inst findITerm CLK] getNet] getName]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "scan_stitch: only $flop_count scan flops" }

# Order flops along a serpentine
# Strips run north to south and follow one another along the long axis.
# Inside each square of a strip the flops of one clock net come together,
# to keep clock crossings within a chain few.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set strip [expr {max(1, int(2 * sqrt($core_area / $flop_count)))}]
set keyed {}
foreach flop $flops {
    lassign $flop inst x y clock
    set column [expr {($x - [$core xMin]) / $strip}]
    set along [expr {$column % 2 ? [$core yMax] - $y : $y - [$core yMin]}]
    lappend keyed [list [format %06d%06d $column [expr {$along / $strip}]] $clock $along $flop]
}
set order [lmap item [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]

# Cut the serpentine into chains of equal length
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $flop_count / $chain_count}]
    set last [expr {($k + 1) * $flop_count / $chain_count - 1}]
    lappend chains [lrange $order $first $last]
}

# Find the pipelines that start at an input pin
# Every flop whose D comes from a port, or from such a flop through buffers
# alone, counts as a synchronizer stage. That covers the reset pipeline and
# costs nothing where it also takes in the registered inputs.
set stages [dict create]
for {set depth 0} {$depth < 4} {incr depth} {
    foreach flop $flops {
        set inst [lindex $flop 0]
        if {[dict exists $stages [$inst getName]]} continue
        set source [scan_source [[$inst findITerm D] getNet]]
        if {$source eq "port" || ($source ne "" && [dict exists $stages $source])} {
            dict set stages [$inst getName] $depth
        }
    }
}
puts "scan_stitch: [dict size $stages] flops in pipelines from input pins"

# Keep synchronizer stages off the chain ends
# A chain's last flop also drives scan_out, and a synchronizer stage that
# feeds anything beside the next stage breaks the crossing rule.
set chains [lmap chain $chains {
    set end [expr {[llength $chain] - 1}]
    set fit $end
    while {$fit >= 0 && [dict exists $stages [[lindex $chain $fit 0] getName]]} { incr fit -1 }
    if {$fit < 0} { error "scan_stitch: a chain holds synchronizer stages only" }
    if {$fit < $end} { set chain [concat [lreplace $chain $fit $fit] [list [lindex $chain $fit]]] }
    set chain
}]

# Stitch each chain between its ports
# A lockup latch is added only where ::scan_lockup_latches is set, because
# the shift clock is one balanced tree with every gate held open and hold
# repair covers the skew between gated and free leaves.
set lockup [expr {[info exists ::scan_lockup_latches] && $::scan_lockup_latches}]
set summary {}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch: scan_in\[$k\] or scan_out\[$k\] is missing" }

    # Buffer the chain input
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
        $in_port connect $in_net
    }
    lassign [lrange [lindex $chain 0] 1 2] x y
    set previous_net [scan_buffer $block sg13g2_buf_2 "scan_in_buffer_$k" $in_net $x $y]

    # Link the flops
    set previous_clock ""
    set crossings 0
    set latches 0
    foreach flop $chain {
        lassign $flop inst x y clock
        set scd [$inst findITerm SCD]
        $scd disconnect
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            incr crossings
            if {$lockup} {
                set name "scan_lockup_${k}_$latches"
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "${name}_tie"]
                set tie_net [odb::dbNet_create $block "${name}_reset_b"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect [$block findNet $previous_clock]
                set previous_net [odb::dbNet_create $block "${name}_q"]
                [$latch findITerm Q] connect $previous_net
                foreach cell [list $latch $tie] {
                    $cell setLocation $x $y
                    $cell setPlacementStatus PLACED
                }
                incr latches
            }
        }
        $scd connect $previous_net
        set previous_net [scan_q_net $block $inst]
        set previous_clock $clock
    }

    # Drive the chain output
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$k\]"]
        $out_port connect $out_net
    }
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        scan_remove_dead $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    lappend summary [list $k [llength $chain] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName] $crossings $latches]
}

# Follow scan_en through a port buffer, if one was placed
set scan_en_net [[$block findBTerm scan_en] getNet]
while {[scan_loads $scan_en_net] == 1} {
    set buffer ""
    foreach iterm [$scan_en_net getITerms] {
        if {[$iterm isInputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match *_buf_* [[$buffer getMaster] getName]]} break
    set scan_en_net [[$buffer findITerm X] getNet]
}

# Buffer scan_en as a tree
# Sinks are grouped by place, eight to a buffer, level by level, until the
# net drives eight loads at most.
set items {}
foreach iterm [$scan_en_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend items [list $iterm {*}[scan_centre [$iterm getInst]]]
}
set scan_en_sinks [llength $items]
set level 0
set tree_buffers 0
while {[llength $items] > 8} {
    set next {}
    set index 0
    foreach group [scan_bisect $items 8] {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [$block getDbUnitsPerMicron]}]
        set master [expr {$span > 400 ? "sg13g2_buf_8" : $span > 100 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
        set name "scan_en_buffer_${level}_$index"
        set net [scan_buffer $block $master $name $scan_en_net $x $y]
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [list [[$block findInst $name] findITerm A] $x $y]
        incr index
        incr tree_buffers
    }
    set items $next
    incr level
}

# Write the chain report
set report_dir [expr {[info exists ::reports] ? $::reports : "."}]
file mkdir $report_dir
set report [open [file join $report_dir scan_chains.rpt] w]
puts $report [format "%-6s %7s %9s %8s  %-40s %s" chain length crossings latches first last]
foreach row $summary {
    lassign $row k length first last crossings latches
    puts $report [format "%-6s %7d %9d %8d  %-40s %s" $k $length $crossings $latches $first $last]
}
puts $report ""
puts $report "scan flops: $flop_count"
puts $report "scan_en sinks: $scan_en_sinks, buffers: $tree_buffers in $level levels"
close $report
foreach row $summary {
    puts "scan_stitch: chain [lindex $row 0], [lindex $row 1] flops, [lindex $row 4] clock crossings"
}
puts "scan_stitch: scan_en tree of $tree_buffers buffers in $level levels over $scan_en_sinks sinks"
