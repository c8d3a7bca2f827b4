# Route a small top to every pin of the block's abstract

source flow/settings.tcl

proc require_file {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "pin_access: FAIL, $name is not set or can't be read"
        exit 1
    }
    return $::env($name)
}

set top_file [require_file ACCESS_TOP]
set block_lef [require_file ACCESS_LEF]
set block_lib [require_file ACCESS_LIB]
set out_dir $::env(ACCESS_OUT)
set margin [expr {[info exists ::env(ACCESS_MARGIN)] ? $::env(ACCESS_MARGIN) : 60.0}]
set_thread_count [expr {[info exists ::env(ACCESS_THREADS)] ? $::env(ACCESS_THREADS) : 4}]
file mkdir $out_dir
file delete -force $out_dir/congestion.rpt $out_dir/route_drc.rpt $out_dir/access.def

# Read the kit's cells and the block's abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner(slow).lib
read_liberty $block_lib
read_verilog $top_file
link_design model_top

# Size the die to the block and a routing margin around it
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set instance [$block findInst u_ppu]
set master [$instance getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
puts "pin_access: block [format %.2f $block_width] x [format %.2f $block_height] um, margin $margin um"
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]" -site $site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}

# Place the block in the middle on the row grid
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set block_x [expr {round($margin / $site_width) * $site_width}]
set block_y [expr {round($margin / $row_height) * $row_height}]
place_macro -macro_name u_ppu -location [list $block_x $block_y] -orientation R0

# Put each top pin on the die edge nearest its block pin
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 1

# Route the port nets on the block's signal layers
set_routing_layers -signal $signal_layers
if {[catch {global_route -congestion_report_file $out_dir/congestion.rpt} message]} {
    puts "pin_access: FAIL, global routing stopped: $message"
    exit 1
}
if {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 20} message]} {
    puts "pin_access: FAIL, detailed routing stopped: $message"
    exit 1
}

# Count the nets that the router left without wire
set unrouted 0
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "pin_access: unrouted net [$net getName]"
        }
    } else {
        incr routed
    }
}

# Count the block's pins that a routed net reaches
set pins 0
set reached 0
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr pins
    if {[$net getWire] ne "NULL"} {
        incr reached
    }
}

# Read the router's violation count from its report
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set file [open $out_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
} else {
    puts "pin_access: FAIL, the router wrote no violation report"
    exit 1
}

write_def $out_dir/access.def
puts "pin_access: $routed nets routed, $unrouted unrouted, $reached of $pins block pins reached, $violations router violations"
if {$unrouted > 0 || $reached < $pins || $violations > 0 || $pins == 0} {
    puts "pin_access: FAIL"
    exit 1
}
puts "pin_access: PASS"
