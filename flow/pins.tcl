# Pin placement

source flow/settings.tcl
source flow/util.tcl

load_stage 1_floorplan

set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set centre_x [expr {$die_width / 2.0}]

# Give a pin group a stretch of an edge, as offsets from the die centre
# The fullest field's share of the first layer's slots picks the layers.
set fullest 0.0
proc pin_field {edge field ports} {
    global centre_x fullest pin_min_distance
    lassign $field from to
    set region [format "%s:%.2f-%.2f" $edge [expr {$centre_x + $from}] [expr {$centre_x + $to}]]
    set pins [get_ports $ports]
    set fill [expr {[llength $pins] * $pin_min_distance / ($to - $from)}]
    set fullest [expr {max($fullest, $fill)}]
    puts [format "pins: %d ports of %s on %s, %.0f %% of its slots" [llength $pins] $ports $region [expr {100 * $fill}]]
    set_io_pin_constraint -pin_names $pins -region $region
    return $pins
}

# Clock, reset and ingest stream, south centre
pin_field bottom $south_field {clk rst_n s_axis_*}
set_io_pin_constraint -group -order -pin_names [get_ports {s_axis_tdata[*]}]

# Event stream, north centre
pin_field top $event_field {m_axis_*}
set_io_pin_constraint -group -order -pin_names [get_ports {m_axis_tdata[*]}]

# SRAM BIST, north, east of the event stream
pin_field top $bist_field {bist_*}
foreach bus {bist_wdata bist_wmask bist_rdata bist_addr bist_target} {
    set_io_pin_constraint -group -order -pin_names [get_ports "${bus}\[*\]"]
}

# Scan, north-east
lassign $scan_field_from_east from to
pin_field top [list [expr {$centre_x - $from}] [expr {$centre_x - $to}]] {scan_*}

# Place the pins on the vertical layers of the two long edges
# Metal4 takes them alone unless a field would fill over half its slots.
set layers [expr {$fullest > $pin_fill_limit ? $pin_layers : [lindex $pin_layers 0]}]
puts "pins: vertical pin layers $layers"
place_pins -hor_layers Metal3 -ver_layers $layers -min_distance $pin_min_distance \
    -exclude left:* -exclude right:*

report_stage 2_pins
save_stage 2_pins
