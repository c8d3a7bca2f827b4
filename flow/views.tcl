# Hand-off views of one corner

source flow/settings.tcl

# Time this corner alone, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set threads $::env(VIEW_THREADS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Refuse a session without the timer settings that make the layout tool
# agree with the sign-off timer, which flow/util.tcl applies. An empty
# FLOW_TIMER says that none are needed.
if {![info exists ::env(FLOW_TIMER)]} {
    puts "views: FAIL, FLOW_TIMER is not set"
    exit 1
}

source flow/util.tcl

# Read the routed layout
# The extraction puts back the kit's via resistances, as sign-off has them.
read_kit
puts "views: reading $results/8_final.odb"
read_db $results/8_final.odb

# Extract the parasitics at this corner's RC and keep them as a view
read_corner_parasitics views_$corner
file rename -force $results/views_${corner}_$corner.spef $view_dir/${design}_$corner.spef

# Copy the functional constraints without the input drivers
# The parent supplies its own drivers, and a driver given here is counted
# into every arc of the model.
set sdc_copy $results/views_${corner}_func.sdc
set original [open $sdc_func]
set copy [open $sdc_copy w]
set dropping 0
foreach line [split [read $original] \n] {
    if {[string match "set_driving_cell*" [string trim $line]]} {
        set dropping 1
    }
    if {!$dropping} {
        puts $copy $line
    }
    if {![string match {*\\} $line]} {
        set dropping 0
    }
}
close $original
close $copy

# Read them as sign-off does, after the parasitics and with the tree built
unset -nocomplain ::scan_en_free
set ::clock_tree_built 1
read_sdc $sdc_copy
puts [format "views: %s worst slack %.3f ns setup, %.3f ns hold" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Write the timing model
set lib_file $view_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $lib_file

# Name the corner, the mode and its held inputs in the model's comment
set held {}
foreach port [all_inputs] {
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if {$value in {0 1}} {
        lappend held "[get_full_name $port] at $value"
    }
}
set note "$design at $cell_corner($corner), functional mode of $sdc_func with\
    [expr {[llength $held] ? [join $held {, }] : {no input held}}], clocks propagated,\
    no input drivers, written by flow/views.tcl"
puts "views: $note"
set file [open $lib_file]
set text [read $file]
close $file
set file [open $lib_file w]
puts -nonewline $file [regsub {comment : "[^"]*";} $text "comment : \"$note\";"]
close $file

# Write the abstract in the session that is asked for it
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
    puts "views: wrote $::env(VIEW_ABSTRACT)"
}
puts "views: wrote the $corner views to $view_dir"
