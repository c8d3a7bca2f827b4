# Scan flop swap

set block [ord::get_db_block]
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# Follow scan_en through a port buffer, if one was placed
while {[llength [$scan_en_net getITerms]] == 1} {
    set buffer [[lindex [$scan_en_net getITerms] 0] getInst]
    if {![string match *_buf_* [[$buffer getMaster] getName]]} break
    set scan_en_net [[$buffer findITerm X] getNet]
}

# Pair each flop with its scan twin
# A twin carries the flop's name with an s before its function and has
# exactly the flop's pins plus SCD and SCE.
set scan_twin [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
        if {"CLK" ni $pins || "D" ni $pins || "SCD" in $pins} continue
        set name [$master getName]
        if {![regexp {^(sg13g2_)(.*)$} $name -> prefix function]} continue
        set twin [[ord::get_db] findMaster "${prefix}s${function}"]
        if {$twin eq "NULL"} continue
        set twin_pins [lsort [lmap term [$twin getMTerms] { $term getName }]]
        if {$twin_pins ne [lsort [concat $pins SCD SCE]]} continue
        dict set scan_twin $name $twin
    }
}
puts "scan_replace: pairs [join [lmap {flop twin} $scan_twin { list $flop [$twin getName] }] {, }]"

# Refuse a flop without a twin
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins [lmap term [$master getMTerms] { $term getName }]
    if {"CLK" ni $pins || "D" ni $pins || "SCD" in $pins} continue
    if {![dict exists $scan_twin [$master getName]]} {
        error "scan_replace: [$inst getName] is a [$master getName], which has no scan twin"
    }
    lappend flops $inst
}

# Swap every flop
# odb swaps a master only between cells with the same pins, so each flop is
# made anew under its own name with its old connections. SCD sits on the
# flop's own Q until stitching, which keeps the netlist whole and adds no
# wire for the placer to pull on.
foreach inst $flops {
    set name [$inst getName]
    set twin [dict get $scan_twin [[$inst getMaster] getName]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SCE] connect $scan_en_net
    set q_net [[$scan findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}_scan_q"]
        [$scan findITerm Q] connect $q_net
    }
    [$scan findITerm SCD] connect $q_net
    if {$module ne "NULL" && $module ne [$block getTopModule]} { $module addInst $scan }
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
}
puts "scan_replace: [llength $flops] flops swapped, SCE on [$scan_en_net getName]"
