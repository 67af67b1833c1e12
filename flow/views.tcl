# Partition views: abstract and one corner's timing

read_db $::env(BUILD)/place/$::env(LEVEL).odb
source flow/setup.tcl
set views $build/views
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
read_sdc $views/views_$corner.sdc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
