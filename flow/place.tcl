# Placement

source flow/settings.tcl
source flow/util.tcl

load_stage 3_pdn

# Make an inclusive region that holds the given cells during global placement
proc hold_in_region {name box cells} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [lmap value $box {expr {round($value * $units)}}] x1 y1 x2 y2
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach cell [lsort -unique $cells] {
        if {[$cell getGroup] eq "NULL"} {
            $group addInst $cell
            incr count
        }
    }
    set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    puts [format "place: %6d cells of %s held in %.0f %.0f %.0f %.0f, %.0f %% of its area" $count $name {*}$box \
        [expr {100.0 * [cell_area [lsort -unique $cells]] / $area}]]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Share the flat netlist out to the units
# A unit owns its registers, found by name, and the logic cone in front of
# them back to other registers. Logic in the cones of two units is shared
# and stays free.
proc unit_cells {prefixes} {
    set block [ord::get_db_block]
    set owner [dict create]
    foreach prefix $prefixes {
        set frontier {}
        foreach inst [$block getInsts] {
            if {[string first $prefix [string map {\\ {}} [$inst getName]]] != 0 || ![is_register $inst]} {
                continue
            }
            dict set owner [$inst getName] $prefix
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK SCD SCE}} {
                    lappend frontier $net
                }
            }
        }
        set seen [dict create]
        while {[llength $frontier] > 0} {
            set next {}
            foreach net $frontier {
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set name [$inst getName]
                    if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} {
                        continue
                    }
                    if {[dict exists $owner $name]} {
                        if {[dict get $owner $name] ne $prefix} {
                            dict set owner $name shared
                        }
                        continue
                    }
                    dict set owner $name $prefix
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                            lappend next [$input getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    set cells [dict create]
    dict for {name prefix} $owner {
        dict lappend cells $prefix [$block findInst $name]
    }
    return $cells
}

# Area of a list of cells in um2
proc cell_area {cells} {
    set area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

# Find the macros and the bands between them
set block [ord::get_db_block]
set core [$block getCoreArea]
proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc bank_boxes {pattern} {
    global sram_masters
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch $sram_masters [[$inst getMaster] getName]] >= 0 && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return [lsort -dictionary -index 0 $boxes]
}
set ring [bank_boxes $ring_pattern]
set basis [bank_boxes $basis_pattern]
set map [bank_boxes $map_pattern]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set spine_bottom [lindex $basis 3 2]
set spine_top [lindex $basis 0 4]

# Place each SRAM's capture flops beside their pins
# The read data settle late in the cycle, so every capture flop stands in
# one of the two rows along its macro's pin edge, next to its own pin, and
# stays there. Repair must never put a cell in front of one, so the read
# data nets are not touched.
proc edge_rows {box pins_up} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
            continue
        }
        if {$pins_up && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list [$row_box yMin] $row]
        } elseif {!$pins_up && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [expr {-[$row_box yMin]}] $row]
        }
    }
    return [lmap item [lrange [lsort -integer -index 0 $rows] 0 1] {lindex $item 1}]
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set captures {}
    set pin_y 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_y [expr {$pin_y + [$pin yMin]}]
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [is_register [$load getInst]]} {
                lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
                $net setDoNotTouch 1
            }
        }
    }
    set box [$macro getBBox]
    set pins_up [expr {$pin_y / [llength $captures] > ([$box yMin] + [$box yMax]) / 2}]
    set rows [edge_rows $box $pins_up]
    if {[llength $rows] < 2} {
        error "place: no two rows along the pin edge of [$macro getName]"
    }
    set ends [list -1000000000 -1000000000]
    set index 0
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set row [lindex $rows [expr {$index % 2}]]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set width [[$flop getMaster] getWidth]
        set x [expr {max($pin_x - $width / 2, [lindex $ends [expr {$index % 2}]])}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        lset ends [expr {$index % 2}] [expr {$x + $width}]
        incr index
    }
    puts "place: $index capture flops of [$macro getName] beside its pins"
}

# Hold each vector slice where its data arrive
# The slices stand over the basis banks that hold their vectors, 0 and 1
# north of the spine and 2 and 3 south of it. The centre columns between
# them stay free for the units that reach the pin fields: the energy unit,
# the formatter and BIST in the north, and the ingest, sample path,
# sequencer and reset in the south. Each column is as wide as these need at
# the unit density, and the broadcast registers that feed both slices of a
# band find their place there too.
set units [unit_cells [concat $slice_prefixes $north_units $south_units]]
set centre_x [expr {($core_lx + $core_ux) / 2}]
set north_low [expr {$spine_top + $macro_halo + $capture_band}]
set south_high [expr {$spine_bottom - $macro_halo - $capture_band}]
set south_low [expr {[lindex $ring 0 4] + $macro_halo + $capture_band}]
set spine_left [expr {[lindex $basis 0 1] - $slice_overhang}]
set spine_right [expr {[lindex $basis 2 3] + $slice_overhang}]
proc unit_group {units prefixes} {
    set cells {}
    foreach prefix $prefixes {
        if {[dict exists $units $prefix]} {
            lappend cells {*}[dict get $units $prefix]
        }
    }
    return $cells
}
set north_cells [unit_group $units $north_units]
set south_cells [unit_group $units $south_units]
set north_half [expr {[cell_area $north_cells] / $unit_density / ($core_uy - $north_low) / 2}]
set south_half [expr {[cell_area $south_cells] / $unit_density / ($south_high - $core_ly) / 2}]
puts [format "place: north centre column %.0f um wide, south centre column %.0f um" [expr {2 * $north_half}] [expr {2 * $south_half}]]
foreach prefix $slice_prefixes box [list \
    [list $spine_left $north_low [expr {$centre_x - $north_half}] $core_uy] \
    [list [expr {$centre_x + $north_half}] $north_low $spine_right $core_uy] \
    [list $spine_left $south_low [expr {$centre_x - $south_half}] $south_high] \
    [list [expr {$centre_x + $south_half}] $south_low $spine_right $south_high]] {
    hold_in_region "slice_[regsub -all {[^0-9]} $prefix {}]" $box [dict get $units $prefix]
}
puts [format "place: %d cells shared between units stay free" [llength [unit_group $units shared]]]

# Spread the cells for wire length and timing
global_placement -timing_driven -density $place_density -random_seed $place_seed -skip_io

# Drop the regions once the cells stand in them
# The legalizer keeps every other cell out of a region, inclusive or not,
# and the logic between the held registers must be free to stand there.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Add the spare pool
source flow/spares.tcl

# Stitch the scan chains by location, then legalise
source flow/scan_stitch.tcl

# Keep repair off the spare flops and clock gates too
# The clock tree step lifts this while it builds the tree, since the
# builder refuses a fixed sink.
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
detailed_placement

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports

# Buffer the scan inputs at their pins as well
# buffer_ports leaves them out, and the chain heads lie up to 1.4 mm away,
# so the abstract would show that wire as one lumped pin load.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port [get_ports {scan_en scan_in[*]}] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / 1000.0}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height) / 1000.0}]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port] -location [list $x $y] \
        -buffer_name scan_input
}

repair_design
detailed_placement

# Keep a buffer at every port that switches
# Repair would otherwise take out some port buffers for timing, and
# sign-off wants one between each port and its logic.
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "place: $kept port buffers kept"

# Repair setup on the placed wires, with the clock still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 4_place
report_paths 4_place
save_stage 4_place

# Route globally for the congestion map only
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/4_place.congestion.rpt
estimate_parasitics -global_routing
report_stage 4_place_groute
report_paths 4_place_groute
