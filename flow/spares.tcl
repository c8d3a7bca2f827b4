# Spare cell pool

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]

# Keep clusters off the macros
# A cluster needs about 40 um square of free rows, so each macro's box
# grows by its halo and by that much again.
set reach [expr {round(($macro_halo + 20.0) * $units)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}
set inner [list [expr {[$core xMin] + $reach}] [expr {[$core yMin] + $reach}] \
    [expr {[$core xMax] - $reach}] [expr {[$core yMax] - $reach}]]

proc spare_blocked {x y} {
    foreach box $::blocked {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return $box
        }
    }
    return ""
}

# Move a point off the macros to the nearest free place in the core
proc spare_free_point {x y} {
    lassign $::inner left bottom right top
    set candidates [list [list $x $y]]
    set best ""
    for {set round 0} {$round < 4 && $best eq ""} {incr round} {
        set next {}
        foreach point $candidates {
            lassign $point px py
            set px [expr {min(max($px, $left), $right)}]
            set py [expr {min(max($py, $bottom), $top)}]
            set box [spare_blocked $px $py]
            if {$box eq ""} {
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $px $py]
                }
                continue
            }
            lassign $box x1 y1 x2 y2
            lappend next [list [expr {$x1 - 1}] $py] [list [expr {$x2 + 1}] $py] \
                [list $px [expr {$y1 - 1}]] [list $px [expr {$y2 + 1}]]
        }
        set candidates $next
    }
    if {$best eq ""} {
        error "spares: no free place near [expr {$x / $::units}] [expr {$y / $::units}]"
    }
    return [lrange $best 1 2]
}

set clock_net [[$block findBTerm clk] getNet]

proc spare_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Build each cluster at its grid point
# Spare logic takes every input from a tie cell and drives nothing. The
# flops hold D, SCD and SCE low and stand behind the cluster's clock gate,
# whose GATE and test enable are tied low. A flop behind a closed gate
# launches nothing that timing can check, so the flops stay out of the scan
# chains, and an ECO that opens the gate gets registers outside the chains.
# The diode waits for an ECO net that breaks the antenna rule.
set db [ord::get_db]
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set spare_count 0
set tie_count 0
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set grid_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
        lassign [spare_free_point $grid_x $grid_y] x y
        set x [expr {round($x)}]
        set y [expr {round($y)}]
        set stem "${spare_prefix}_${column}_${row}"
        set index 0
        set cells {}
        set tie_nets {}
        foreach {master_name count} $spare_cluster {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            for {set k 0} {$k < $count} {incr k} {
                lappend cells [odb::dbInst_create $block $master "${stem}_$index"]
                incr index
            }
        }

        # Sort the pins by what they are tied to
        set low_pins {}
        set high_pins {}
        set gate ""
        set flops {}
        set kept {}
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {$name eq $clock_gate_cell} {
                set gate $inst
                lappend low_pins [$inst findITerm GATE] [$inst findITerm SCE]
                [$inst findITerm CLK] connect $clock_net
            } elseif {[$inst findITerm SCD] ne "NULL"} {
                lappend flops $inst
                lappend low_pins [$inst findITerm D] [$inst findITerm SCD] [$inst findITerm SCE]
                lappend high_pins [$inst findITerm RESET_B]
            } elseif {$name ne $diode_cell} {
                lappend low_pins {*}[spare_inputs $inst]
                lappend kept $inst
            }
        }
        set gated_net [odb::dbNet_create $block "${stem}_clock"]
        [$gate findITerm GCLK] connect $gated_net
        foreach flop $flops {
            [$flop findITerm CLK] connect $gated_net
        }

        # Tie the inputs, a bounded number to each tie cell
        foreach {pins master pin_name label} [list $low_pins $tie_low L_LO low $high_pins $tie_high L_HI high] {
            for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_loads} {
                set tie [odb::dbInst_create $block $master "${stem}_$index"]
                incr index
                incr tie_count
                set net [odb::dbNet_create $block "${stem}_${label}_[expr {$first / $spare_tie_loads}]"]
                [$tie findITerm $pin_name] connect $net
                foreach iterm [lrange $pins $first [expr {$first + $spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                lappend kept $tie
                lappend tie_nets $net
                lappend cells $tie
            }
        }

        # Keep repair off the spare logic, its ties and their nets
        # The flops and the clock gate follow once they are stitched.
        foreach inst $kept {
            $inst setDoNotTouch 1
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }

        # Leave the cells at the point for the legalizer
        foreach inst $cells {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr spare_count [llength $cells]
        puts [format "spares: %s at %.1f %.1f um, %d cells" $stem [expr {$x / double($units)}] \
            [expr {$y / double($units)}] [llength $cells]]
    }
}
puts "spares: $spare_count cells in [expr {$spare_rows * $spare_columns}] clusters, $tie_count of them ties"
