# Port slack of one model top at one corner

source flow/settings.tcl

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_models: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc require_file {name} {
    set path [require $name]
    if {![file readable $path]} {
        puts "check_models: FAIL, $name names $path, which can't be read"
        exit 1
    }
    return $path
}

set corner [require MODEL_CORNER]
if {[lsearch $corners $corner] < 0} {
    puts "check_models: FAIL, corner $corner is not one of $corners"
    exit 1
}
set top_file [require_file MODEL_TOP]
set out_file [require MODEL_OUT]
set threads [expr {[info exists ::env(MODEL_THREADS)] ? $::env(MODEL_THREADS) : 1}]
set_thread_count $threads

# Pick the block's view
# The model top links the block's Liberty. The flat top links the routed
# netlist flat and reads the block's SPEF renamed into the top by
# scripts/model_top.py, so that each port net carries the block's wire up
# to the top's own pin. Read with -path under a hierarchical instance, the
# port nets lost their wire or the top's pin.
if {[info exists ::env(MODEL_LIB)] && $::env(MODEL_LIB) ne ""} {
    set view model
    set block_lib [require_file MODEL_LIB]
    set block_lef [require_file MODEL_LEF]
} else {
    set view flat
    set netlist [require_file MODEL_NETLIST]
    set spef [require_file MODEL_SPEF]
}
set label "$corner $view"
puts "check_models: $label, $threads threads"

# Read the kit, and the cells and SRAMs of this corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_ref/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach master $sram_masters {
    read_liberty $sram_ref/lib/${master}_$sram_corner($corner).lib
}
if {$view eq "model"} {
    read_lef $block_lef
    read_liberty $block_lib
    puts "check_models: $label block from $block_lib"

    # Check the mode that the model states, where it states one
    set file [open $block_lib]
    set head [read $file 4000]
    close $file
    if {[regexp {comment : "([^"]*)"} $head -> note] && [regexp {functional mode} $note]} {
        set held [regexp -all -inline {\m\w+ at [01]\M} $note]
        if {$held ne {{scan_en at 0}}} {
            puts "check_models: FAIL, the model holds [expr {[llength $held] ? [join $held {, }] : "no input"}], and this top holds scan_en at 0"
            exit 1
        }
        puts "check_models: $label model states $note"
    } else {
        puts "check_models: $label note: the model states no mode"
    }
} else {
    read_verilog $netlist
    puts "check_models: $label block from $netlist"
}
read_verilog $top_file
link_design model_top

# Check that the block is linked from the view asked for
set model_cells [get_cells -quiet u_ppu]
set netlist_cells [get_cells -quiet u_ppu/*]
set cell [expr {[info exists ::env(MODEL_CELL)] ? $::env(MODEL_CELL) : "ppu"}]
if {$view eq "model" && ([llength $model_cells] != 1 || [get_property $model_cells ref_name] ne $cell
                          || ![llength [get_lib_cells -quiet */$cell]])} {
    puts "check_models: FAIL, the model top has no cell u_ppu of a Liberty cell $cell"
    exit 1
}
if {$view eq "flat" && [llength $netlist_cells] < 1000} {
    puts "check_models: FAIL, the flat top holds only [llength $netlist_cells] cells of the block"
    exit 1
}

# Annotate the block's nets
# Only the top's own nets, which no port path uses, may stay bare.
if {$view eq "flat"} {
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {$name in {launch_data register_reset_n} || [string match capture_*/Q $name]} continue

        # Skip a pin on no net, such as a spare cell's open output, and a
        # driver whose net has no load, such as a tie that an ECO emptied
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [$pin net] eq "NULL"} continue
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
            && ![llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} continue
        lappend bare $name
    }
    if {[llength $bare]} {
        puts "check_models: FAIL, $label has [llength $bare] drivers or loads without parasitics, such as [lrange $bare 0 4]"
        exit 1
    }
    puts "check_models: $label parasitics from $spef"
}

# Core clock
create_clock -name clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [all_clocks]

# Hold scan_en low, as the functional mode does
set_case_analysis 0 [get_pins launch_scan_en/Q]

# On-chip variation
# The derates apply to the model's delay arcs as to the flat cells, because
# the model's clock-to-output arcs hold no derate. Its setup and hold arcs
# already hold them, and a cell delay derate leaves those arcs alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Time the design
set start [clock seconds]
report_checks -path_delay max -group_path_count 1 -format end
puts "check_models: $label timed in [expr {[clock seconds] - $start}] s"

# Write the worst slack of each port path
# Each launch flop drives exactly one input and each capture flop takes
# exactly one output, so the worst path from or to the flop is the port's.
# Paths are searched one by one, because the slack property of a launch
# flop's output came out up to 0.18 ns above the worst path through it.
proc worst_slack {flop check} {
    if {[string match launch_* $flop]} {
        set paths [find_timing_paths -from [get_pins $flop/CLK] -path_delay $check -group_path_count 1]
    } else {
        set paths [find_timing_paths -to [get_pins $flop/D] -path_delay $check -group_path_count 1]
    }
    if {![llength $paths]} { return none }
    set value [get_property [lindex $paths 0] slack]
    if {$value eq "" || abs($value) > 1e20} { return none }
    return [format %.4f $value]
}

set flops {}
foreach cell [get_cells {launch_* capture_*}] {
    lappend flops [get_full_name $cell]
}
set start [clock seconds]
set out [open $out_file w]
puts $out "# Port slack of top $view at the $corner corner, written by scripts/check_models.tcl"
puts $out "# port setup_ns hold_ns"
set count 0
set timed 0
foreach flop [lsort $flops] {
    set pin [get_pins $flop/[expr {[string match launch_* $flop] ? "Q" : "D"}]]
    set port [get_full_name [lindex [get_nets -of_objects $pin] 0]]
    set slacks [list [worst_slack $flop max] [worst_slack $flop min]]
    puts $out "$port $slacks"
    incr count
    if {$slacks ne "none none"} { incr timed }
    if {$count % 100 == 0} {
        puts "check_models: $label $count of [llength $flops] ports"
    }
}
close $out
puts "check_models: $label wrote $count port slacks to $out_file in [expr {[clock seconds] - $start}] s"
if {$timed == 0} {
    puts "check_models: FAIL, no port path of $label is timed"
    exit 1
}
