# Clock tree

source flow/settings.tcl
source flow/util.tcl

load_stage 4_place

# Build one balanced tree from clk
# The kit's fanout limit of 8 binds the clock nets too, so no leaf drives
# more than eight sinks. The trunks keep to the two thick upper layers,
# which the estimates then price as they will be routed.
set_max_fanout $cts_max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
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

# Clock every SRAM's capture flops after their macro
# The read data pins settle 6.96 ns after the clock with derate, so the
# capture flops take their edge later by a short chain of buffers on each
# leaf net that feeds them. The paths that they launch have time to spare.
# The last buffer of the chain is strong enough to keep the clock slew at
# the flops under the sign-off limit.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set macros {}
foreach master $sram_masters {
    lappend macros {*}[get_cells -filter "ref_name == $master"]
}
set inserted 0
set chains {}
foreach macro $macros {
    set leaves [dict create]
    foreach flop [capture_flops $macro] {
        set pin [get_pins $flop/CLK]
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $flop
    }
    dict for {net flops} $leaves {
        set pins [lmap flop $flops {string cat $flop /CLK}]
        foreach cell [lreverse $capture_delay_cells] {
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
                -buffer_name "capture_delay_[incr inserted]" -net_name "capture_clock_$inserted"]
            set pins [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
        }
        lappend chains [list $macro $pins $flops]
    }
    puts "cts: [get_full_name $macro] capture flops on [dict size $leaves] leaf nets delayed"
}
detailed_placement

# Lengthen each chain whose flops come too close to their macro's edge
# At the fast corner the buffers speed up more than the tree's own spread,
# so a chain that serves the slow corner can leave a flop early there.
for {set round 0} {$round < $capture_rounds} {incr round} {
    estimate_parasitics -placement
    set longer 0
    set next {}
    foreach chain $chains {
        lassign $chain macro head flops
        set least 1e9
        foreach flop $flops {
            lassign [capture_skews $macro $flop] late early
            set least [expr {min($least, $late, $early)}]
        }
        if {$least < $capture_min_skew} {
            set buffer [insert_buffer -buffer_cell [lindex $capture_delay_cells 0] -load_pins [get_pins $head] \
                -buffer_name "capture_delay_[incr inserted]" -net_name "capture_clock_$inserted"]
            set head [get_full_name [get_pins -of_objects [get_cells $buffer] -filter "direction == input"]]
            incr longer
        }
        lappend next [list $macro $head $flops]
    }
    set chains $next
    puts "cts: round $round, $longer capture chains lengthened"
    if {$longer == 0} {
        break
    }
    detailed_placement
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
