# Layout checks

source flow/settings.tcl
source flow/util.tcl

set stage $::env(CHECK_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "check: pass $text"
    } else {
        puts "check: FAIL $text"
        incr failures
    }
}

# Count unconstrained endpoints
# The spare flops stand behind clock gates held closed, so they alone may
# have no clock. The listing names every pin, so each one is counted.
check_setup -verbose -unconstrained_endpoints -no_clock > $reports/$stage.check_setup.rpt
set unconstrained 0
set listed 0
set spares 0
set report [open $reports/$stage.check_setup.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {There (?:is|are) (\d+)} $line -> count]} {
        incr listed $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
        if {[string match ${spare_prefix}_* $pin] && [string match */CLK $pin]} {
            incr spares
        } else {
            incr unconstrained
        }
    }
}
close $report
verdict [expr {$unconstrained + $spares == $listed}] "every pin of the $listed in the report listed"
verdict [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints or unclocked registers, beside $spares spare flops"

# Check the macros: inside the core, on the grid, unrotated, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    verdict [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name unrotated ([$inst getOrient])"
    verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
        [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the manufacturing grid"
    foreach {other other_box} $boxes {
        set apart [expr {[$box xMin] >= [lindex $other_box 2] || [$box xMax] <= [lindex $other_box 0] || \
            [$box yMin] >= [lindex $other_box 3] || [$box yMax] <= [lindex $other_box 1]}]
        if {!$apart} {
            verdict 0 "$name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Check that every supply pin is connected and each grid is whole
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
verdict [expr {$open_supplies == 0}] "$open_supplies supply pins unconnected"
foreach net {VDD VSS} {
    verdict [expr {![catch {check_power_grid -net $net}]}] "$net grid connected"
}

# Check that every signal net is routed
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set terms [expr {[$net getITermCount] + [$net getBTermCount]}]
    if {$terms > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict [expr {$unrouted == 0}] "$unrouted signal nets unrouted"

# Count the router's violations
set markers 0
set drc_report [lindex [lsort [glob -nocomplain $reports/6_route.drc.rpt $reports/7_eco.drc.rpt $reports/spare_eco.drc.rpt]] end]
if {$drc_report ne ""} {
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
verdict [expr {$drc_report ne "" && $markers == 0}] "$markers router violations in [file tail $drc_report]"

# Check the slack, unless sign-off lists the miss as pending
read_corner_parasitics ${stage}_check
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    set pending [read $file]
    close $file
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
verdict [expr {$setup >= 0 || [regexp -line "^$design:slack:setup" $pending]}] [format "setup slack %.3f ns" $setup]
verdict [expr {$hold >= 0 || [regexp -line "^$design:slack:hold" $pending]}] [format "hold slack %.3f ns" $hold]

if {$failures > 0} {
    error "check: $failures checks failed"
}
puts "check: all checks passed"
