# Clock tree

source flow/settings.tcl
source flow/util.tcl

load_stage 4_place

# Take the SRAMs off the clock net
# Their read data settle late in the cycle, so each SRAM is clocked from a
# point of the tree that runs ahead of its capture flops, and the tree is
# built for the registers alone.
set block [ord::get_db_block]
set macros {}
foreach master $sram_masters {
    lappend macros {*}[get_cells -filter "ref_name == $master"]
}
set macro_clock_pins [dict create]
foreach macro $macros {
    set inst [$block findInst [string map {\\ {}} [get_full_name $macro]]]
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend macro_clock_pins [get_full_name $macro] $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [dict size $macro_clock_pins] SRAMs taken off the clock net"

# Build one balanced tree from clk
# Clusters of eight sinks keep the leaves within the kit's fanout limit,
# which binds clock nets too, and the slew aim applies to the clock paths
# alone, so signal nets keep the kit's own limits. The trunks keep to the
# two thick upper layers, which the estimates then price as they will be
# routed.
set_max_transition $cts_sink_slew -clock_path [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Take the spare clock gates off the clock net too
# A tree built out to every cluster cost 1.5 mW, so each spare clock gate is
# hung on a nearby leaf of the finished tree instead, and its flops get no
# tree of their own. The builder refuses a fixed sink, so the spares lose
# their dont_touch until the tree is built.
set spare_sinks {}
set spare_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 0
        lappend spare_sinks $inst
        if {[[$inst getMaster] getName] eq $clock_gate_cell} {
            [$inst findITerm CLK] disconnect
            lappend spare_gates $inst
        }
    }
}
puts "cts: [llength $spare_gates] spare clock gates taken off the clock net"
clock_tree_synthesis -sink_clustering_size $cts_sink_cluster -max_skew $cts_max_skew \
    -buf_list $cts_buffers -root_buf $cts_root_buffer

# Find the flops that capture an SRAM's read data
proc capture_flops {macro} {
    set flops {}
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $cell is_sequential]} {
                lappend flops [get_full_name $cell]
            }
        }
    }
    return [lsort -unique $flops]
}

# Skews from a macro's clock pins to one of its capture flops
# The late skew compares the latest arrivals and the early one the earliest,
# so the slow and the fast corner are both held.
proc capture_skews {macro flop} {
    set late 0.0
    set early 1e9
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    }
    set clock [get_pins $flop/CLK]
    return [list [expr {[get_property $clock arrival_max_rise] - $late}] \
        [expr {[get_property $clock arrival_min_rise] - $early}]]
}

# Least skew from a macro to its capture flops
proc least_capture_skew {macro} {
    set least 1e9
    foreach flop [capture_flops $macro] {
        lassign [capture_skews $macro $flop] late early
        set least [expr {min($least, $late, $early)}]
    }
    return $least
}

# Count the sinks of a clock net
proc clock_loads {net} {
    return [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
}

# Net one level up the tree from a clock net
proc parent_clock_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Hang each SRAM on the tree above its earliest capture flop
# Each SRAM gets a buffer of its own beside its clock pins, fed first from
# the leaf net of that flop. The buffer's input then climbs one level a
# round until every capture flop is clocked at least capture_min_skew
# after the SRAM at both corners.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set feeds [dict create]
set index 0
foreach macro $macros {
    set name [get_full_name $macro]
    set earliest ""
    set least 1e9
    foreach flop [capture_flops $macro] {
        set arrival [get_property [get_pins $flop/CLK] arrival_min_rise]
        if {$arrival < $least} {
            set least $arrival
            set earliest $flop
        }
    }
    set net [[$block findITerm [string map {\\ {}} $earliest]/CLK] getNet]
    set pins {}
    foreach iterm [dict get $macro_clock_pins $name] {
        $iterm connect $net
        lappend pins "$name/[[$iterm getMTerm] getName]"
    }
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pins] \
        -buffer_name "sram_clock_[incr index]" -net_name "sram_clock_net_$index"]
    dict set feeds $name [$block findITerm [string map {\\ {}} [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]]]

    # Move the feed up while its leaf is over the fanout limit
    set feed [dict get $feeds $name]
    while {[clock_loads [$feed getNet]] > $cts_sink_cluster} {
        set parent [parent_clock_net [$feed getNet]]
        while {$parent ne "NULL" && [clock_loads $parent] >= $cts_sink_cluster} {
            set parent [parent_clock_net $parent]
        }
        if {$parent eq "NULL"} {
            error "cts: no clock net above [[$feed getNet] getName] has room for the clock buffer of $name"
        }
        $feed disconnect
        $feed connect $parent
    }
}
detailed_placement
for {set round 0} {$round < $capture_rounds} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach macro $macros {
        set name [get_full_name $macro]
        if {[least_capture_skew $macro] >= $capture_min_skew} continue
        set feed [dict get $feeds $name]

        # Climb past a net that has no room for one more sink
        set parent [parent_clock_net [$feed getNet]]
        while {$parent ne "NULL" && [clock_loads $parent] >= $cts_sink_cluster} {
            set parent [parent_clock_net $parent]
        }
        if {$parent eq "NULL"} {
            puts "cts: $name is at the root and still short of its capture skew"
            continue
        }
        $feed disconnect
        $feed connect $parent
        incr raised
    }
    puts "cts: round $round, $raised SRAMs raised one level"
    if {$raised == 0} {
        break
    }
}
# Hang each spare clock gate on the leaf of clk with the nearest sink
# This runs once the SRAMs have their feeds, so a leaf has room for exactly
# the sinks it lacks below the fanout limit. A gate over spare_clock_reach
# from that sink gets a buffer beside the sink, so the wire that toggles
# with the clock runs from the nearest point of the leaf.
set units [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]] || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $x $y]
        }
    }
    lappend leaves [list $net $points [expr {$cts_sink_cluster - [llength $points]}]]
}
set spare_buffers 0
foreach gate $spare_gates {
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set index 0
    foreach leaf $leaves {
        lassign $leaf net points room
        if {$room > 0} {
            foreach point $points {
                lassign $point x y
                set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                if {$best eq "" || $distance < [lindex $best 1]} {
                    set best [list $index $distance $x $y]
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "cts: no leaf of clk has room for [$gate getName]"
    }
    lassign $best index distance x y
    set net [lindex $leaves $index 0]
    [$gate findITerm CLK] connect $net
    lset leaves $index 2 [expr {[lindex $leaves $index 2] - 1}]
    set reach [expr {$distance / double($units)}]
    puts [format "cts: %s on %s, %.0f um from its nearest sink" [$gate getName] [$net getName] $reach]
    if {$reach > $spare_clock_reach} {
        insert_buffer -buffer_cell $spare_clock_buffer -load_pins [get_pins [$gate getName]/CLK] \
            -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
            -buffer_name "pool_clock_[incr spare_buffers]" -net_name "pool_clock_net_$spare_buffers"
    }
}
puts "cts: $spare_buffers spare clock gates buffered at their leaves"
foreach inst $spare_sinks {
    $inst setDoNotTouch 1
}
detailed_placement

# Check every SRAM's capture skew once the spare gates hang on the tree
set short 0
foreach macro $macros {
    set name [get_full_name $macro]
    set net [[dict get $feeds $name] getNet]
    puts [format "cts: %s clocked from %s, driven by %s" $name [$net getName] [[[$net getFirstOutput] getInst] getName]]
    if {[least_capture_skew $macro] < $capture_min_skew} {
        incr short
    }
}
if {$short} {
    error "cts: $short SRAMs are short of a capture skew of $capture_min_skew ns"
}

# Report the skew from each macro to its capture flops
estimate_parasitics -placement
set out [open $reports/5_cts.capture_skew.rpt w]
puts $out [format "%-44s %9s %9s %9s %9s %6s" macro late_min late_max early_min early_max flops]
foreach macro $macros {
    set late {}
    set early {}
    set flops [capture_flops $macro]
    foreach flop $flops {
        lassign [capture_skews $macro $flop] one two
        lappend late $one
        lappend early $two
    }
    set line [format "%-44s %9.3f %9.3f %9.3f %9.3f %6d" [get_full_name $macro] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [llength $flops]]
    puts $out $line
    puts "cts: $line"
}
close $out

# Repair setup and hold on the built tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
report_paths 5_cts
save_stage 5_cts
