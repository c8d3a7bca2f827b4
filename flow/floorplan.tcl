# Floorplan

source flow/settings.tcl
source flow/util.tcl

# Read the netlist
read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Count the area that the core must hold, each flop as its scan twin
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set index [lsearch $flop_cells [$master getName]]
    if {$index >= 0} {
        set master [$db findMaster [lindex $scan_flop_cells $index]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells with scan %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core at the target utilization and aspect ratio
set site_width 0.48
set row_height 3.78
# Once the outline is frozen, its sites and rows are given in the settings.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_area / $core_width}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline sites rows
    puts "floorplan: outline frozen at $sites sites and $rows rows"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_margin [expr {ceil($core_margin / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2)" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}]]

# Make the die, the rows and the tracks
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# Find the SRAMs by name, in bank order
proc banks {pattern} {
    global sram_masters
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch $sram_masters $master] >= 0 && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}
set ring [banks $ring_pattern]
set basis [banks $basis_pattern]
set map [banks $map_pattern]
puts "floorplan: ring $ring"
puts "floorplan: basis $basis"
puts "floorplan: map $map"
if {[llength $ring] != 4 || [llength $basis] != 6 || [llength $map] != 2} {
    error "floorplan: expected 4 ring, 6 basis and 2 map banks"
}

# Keep macro corners on the site and row grid
proc snap_x {x} {
    global core_lx site_width
    return [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
}
proc snap_y {y} {
    global core_ly row_height
    return [expr {$core_ly + floor(($y - $core_ly) / $row_height + 1e-6) * $row_height}]
}
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
lassign [macro_size [lindex $ring 0]] ring_w ring_h
lassign [macro_size [lindex $basis 0]] basis_w basis_h
set centre_x [expr {$die_width / 2.0}]

# Place the ring along the south edge, pins facing north, in two pairs
# beside the ingest pin field
set ring_x [list \
    [expr {$centre_x - $ingest_gap / 2 - 2 * $ring_w - $ring_bank_gap}] \
    [expr {$centre_x - $ingest_gap / 2 - $ring_w}] \
    [expr {$centre_x + $ingest_gap / 2}] \
    [expr {$centre_x + $ingest_gap / 2 + $ring_w + $ring_bank_gap}]]
foreach name $ring x $ring_x {
    place_macro -macro_name $name -location [list [snap_x $x] $core_ly] -orientation MX -exact
}

# Place the map in the two north corners, pins facing south, to leave the
# north centre to the energy unit and the formatter beside the pin field
set map_y [snap_y [expr {$core_uy - $basis_h}]]
place_macro -macro_name [lindex $map 0] -orientation R0 -exact -location [list $core_lx $map_y]
place_macro -macro_name [lindex $map 1] -orientation R0 -exact \
    -location [list [snap_x [expr {floor(($core_ux - $basis_w - $core_lx) / $site_width) * $site_width + $core_lx}]] $map_y]

# Size the spine channels from their wire count on the vertical layers
set vertical_tracks 0.0
foreach {layer adjustment} $layer_adjustment {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set vertical_tracks [expr {$vertical_tracks + (1.0 - $adjustment) / $track_pitch_x}]
    }
}
set channel [expr {$spine_channel_wires / ($vertical_tracks * $spine_channel_use) + 2 * $macro_halo}]
set channel [expr {ceil($channel / $site_width) * $site_width}]
puts [format "floorplan: %.2f vertical tracks per um, spine channels %.2f um" $vertical_tracks $channel]

# Place the basis spine back to back across the middle, B0 to B2 facing
# north over B3 to B5 facing south
set spine_width [expr {3 * $basis_w + 2 * $channel}]
set spine_x [expr {$centre_x - $spine_width / 2}]
set band_bottom [expr {$core_ly + $ring_h}]
set spine_middle [expr {($band_bottom + $map_y) / 2}]
set upper_y [snap_y [expr {$spine_middle + $spine_row_gap / 2}]]
set lower_y [snap_y [expr {$upper_y - $spine_row_gap - $basis_h}]]
for {set column 0} {$column < 3} {incr column} {
    set x [snap_x [expr {$spine_x + $column * ($basis_w + $channel)}]]
    place_macro -macro_name [lindex $basis $column] -location [list $x $upper_y] -orientation MX -exact
    place_macro -macro_name [lindex $basis [expr {$column + 3}]] -location [list $x $lower_y] -orientation R0 -exact
}

# Fix the macros and report where they stand
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "floorplan: %-40s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
}

# Cut the rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the spine channels for wires and repeaters
# The placer would otherwise fill them with logic, and the sample bus and
# the basis addresses then overflow at their mouths.
set spine_bottom [expr {$lower_y - $macro_halo}]
set spine_top [expr {$upper_y + $basis_h + $macro_halo}]
for {set column 0} {$column < 2} {incr column} {
    set left [expr {[snap_x [expr {$spine_x + ($column + 1) * $basis_w + $column * $channel}]]}]
    create_blockage -soft -region [list $left $spine_bottom [expr {$left + $channel}] $spine_top]
}

# Swap the flops for scan flops before the power grid is built
source flow/scan_replace.tcl

report_stage 1_floorplan
save_stage 1_floorplan
