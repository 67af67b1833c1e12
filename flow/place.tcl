# Placement

read_db $::env(BUILD)/pdn/$::env(LEVEL).odb
source flow/setup.tcl
read_sdc constraints/${level}_flow.sdc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# First pass on wire length alone, for the chains
global_placement -density $PLACE_DENSITY
source flow/stitch.tcl

if {!$DONT_BUFFER_PORTS} {
    buffer_ports
}

# Timing-driven placement from there
global_placement -skip_initial_place -timing_driven -routability_driven -density $PLACE_DENSITY

# Repair on placed wires, against ideal clocks
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
improve_placement
check_placement

file mkdir $build/place
write_db $build/place/$level.odb
write_def $build/place/$level.def

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/place/timing.rpt
report_tns -digits 1 >> $build/place/timing.rpt

# Hold is not repaired before the clock tree; this is for reference only.
report_worst_slack -min -digits 1 >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $build/place/endpoints.rpt
report_design_area > $build/place/area.rpt
set out [open $build/place/area.rpt a]
puts $out "instances [llength [[ord::get_db_block] getInsts]]"
close $out
report_check_types -max_slew -max_capacitance -max_fanout >> $build/place/area.rpt
