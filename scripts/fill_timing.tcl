# Fill effect on setup timing

foreach name {FILL_DEF FILL_BOXES FILL_OUT} {
    if {![info exists ::env($name)]} { error "fill_timing: set $name" }
}
if {![file exists $::env(FILL_BOXES)] || [file size $::env(FILL_BOXES)] == 0} {
    error "fill_timing: $::env(FILL_BOXES) holds no fill"
}
set out [file normalize $::env(FILL_OUT)]

# Point the flow's shared steps at FILL_OUT
# They write their parasitics under FLOW_BUILD, so it must never name the
# flow's own build folder here.
set ::env(FLOW_BUILD) $out
source flow/settings.tcl
source flow/util.tcl

# Time the setup corner alone
set corners $setup_corner
set_thread_count [expr {[info exists ::env(FILL_THREADS)] ? $::env(FILL_THREADS) : 4}]
set path_count 20

# Read the kit at the setup corner and the routed layout
read_kit
puts "fill_timing: reading $::env(FILL_DEF)"
read_def $::env(FILL_DEF)
set ::clock_tree_built 1
read_sdc $sdc_func

# Extract and time the layout
# Returns the total nominal capacitance of the signal nets in pF and keeps
# the worst paths, one for each endpoint, in the array paths($label).
proc measure {label} {
    global results out path_count paths
    read_corner_parasitics $label
    set total [exec awk {$1 == "*D_NET" {total += $3} END {printf "%.3f", total}} $results/$label.spef]
    set paths($label) {}
    foreach path [find_timing_paths -path_delay max \
                      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        lappend paths($label) [list [get_property $path endpoint] [get_property $path startpoint] \
                                   [get_property $path slack]]
    }
    report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew} -digits 4 > $out/$label.worst.rpt
    set worst [lindex $paths($label) 0 2]
    puts [format "fill_timing: %s: worst setup slack %.3f ns, signal net capacitance %s pF" $label $worst $total]
    return $total
}

# Give the slack at an endpoint on the parasitics now read
proc endpoint_slack {pin} {
    set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    return [get_property $path slack]
}

# Time the layout as routed
set bare_cap [measure bare]

# Add the fill as wires of a grounded special net
# The extraction then counts the coupling to every fill box as capacitance
# to ground, which overstates the effect of fill that is left floating.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set fill_net [odb::dbNet_create $block FILL]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set boxes [open $::env(FILL_BOXES)]
set count 0
while {[gets $boxes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layer($name)]} {
        set layer($name) [$tech findLayer $name]
        if {$layer($name) eq "NULL" || $layer($name) eq ""} { error "fill_timing: no layer $name" }
    }
    odb::dbSBox_create $fill_wire $layer($name) [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
        [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] STRIPE
    incr count
}
close $boxes
if {$count == 0} { error "fill_timing: $::env(FILL_BOXES) holds no fill" }
puts "fill_timing: added $count fill boxes"

# Time the filled layout
set filled_cap [measure filled]
puts [format "fill_timing: fill adds %.1f%% to the signal net capacitance" \
          [expr {100.0 * ($filled_cap - $bare_cap) / $bare_cap}]]

# Write the worst endpoints of the bare layout with their slack in both
set table [open $out/fill_timing.tsv w]
puts $table "endpoint\tstartpoint\tbare_slack_ns\tfilled_slack_ns\tdelta_ns"
set worst_delta 0.0
foreach entry $paths(bare) {
    lassign $entry endpoint startpoint slack
    set filled [endpoint_slack $endpoint]
    set delta [expr {$filled - $slack}]
    set worst_delta [expr {min($worst_delta, $delta)}]
    puts $table [format "%s\t%s\t%.4f\t%.4f\t%.4f" [get_full_name $endpoint] [get_full_name $startpoint] $slack $filled $delta]
}
close $table
puts [format "fill_timing: worst setup slack %.3f ns bare, %.3f ns filled; largest loss on the %d worst endpoints %.4f ns" \
          [lindex $paths(bare) 0 2] [lindex $paths(filled) 0 2] $path_count $worst_delta]

# List the worst endpoints with fill
set table [open $out/fill_timing_filled.tsv w]
puts $table "endpoint\tstartpoint\tfilled_slack_ns"
foreach entry $paths(filled) {
    lassign $entry endpoint startpoint slack
    puts $table [format "%s\t%s\t%.4f" [get_full_name $endpoint] [get_full_name $startpoint] $slack]
}
close $table
puts "fill_timing: wrote $out/fill_timing.tsv and $out/fill_timing_filled.tsv"

# Hold the filled slack to the bar
set bar [expr {[info exists ::env(FILL_MIN_SLACK)] ? $::env(FILL_MIN_SLACK) : 0.15}]
set filled_slack [lindex $paths(filled) 0 2]
if {$filled_slack < $bar} {
    puts [format "fill_timing: FAIL, worst setup slack %.3f ns with fill, under %.3f ns" $filled_slack $bar]
    exit 1
}
puts [format "fill_timing: PASS, worst setup slack %.3f ns with fill, at least %.3f ns" $filled_slack $bar]
