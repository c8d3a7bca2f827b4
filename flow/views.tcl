# Hand-off views of one corner

source flow/settings.tcl

# Time this corner alone, so that no view takes another corner's delays
set corners [list $::env(VIEW_CORNER)]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

source flow/util.tcl

# Read the constraints without the drivers at the inputs
# A view must not count the slow library's input driver into its arcs,
# since the parent supplies its own.
set sdc_copy $build/views_$::env(VIEW_CORNER).sdc
set original [open $sdc_func]
set copy [open $sdc_copy w]
foreach line [split [read $original] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $original
close $copy
set sdc_func $sdc_copy

load_stage 8_final
set ::clock_tree_built 1
read_constraints
read_corner_parasitics views_$::env(VIEW_CORNER)

# Write the timing model, and the abstract once
write_timing_model -corner $::env(VIEW_CORNER) -library_name ${design}_$::env(VIEW_CORNER) \
    $view_dir/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq $setup_corner} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "views: wrote the $::env(VIEW_CORNER) view to $view_dir"
