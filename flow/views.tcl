# Partition views: abstract and one corner's timing

# The top is floorplanned and placed against the views of the placed
# block, and built from the clock tree on against those of the routed one
# (SOURCE=final VIEWS=abstract).
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "place"}]
read_db $::env(BUILD)/$source/$::env(LEVEL).odb
source flow/setup.tcl
set views $build/[expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "views"}]
file mkdir $views

# The views are written without the driving cell at the ports, which would
# otherwise be counted into every arc of the model.
set sdc [open constraints/${level}_flow.sdc]
set text [read $sdc]
close $sdc
set out [open $views/views_$corner.sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $out $line
    }
}
close $out
if {$source eq "place"} {
    read_sdc $views/views_$corner.sdc
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_sdc $views/views_$corner.sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${level}_$corner.spef
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
