# Layout picture

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $sram_ref/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Hide the rails and, unless asked for, the supply straps and the wires
set options [list {Layers/Metal1 false}]
if {!$::env(IMAGE_POWER)} {
    lappend options {Nets/Power false} {Nets/Ground false}
}
if {!$::env(IMAGE_SIGNALS)} {
    lappend options {Nets/Signal false} {Nets/Clock false}
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width $::env(IMAGE_WIDTH) {*}$arguments $::env(IMAGE_PNG)
puts "image: wrote $::env(IMAGE_PNG)"
