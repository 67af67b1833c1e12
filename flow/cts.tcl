# Clock tree

read_db $::env(BUILD)/place/$::env(LEVEL).odb
source flow/setup.tcl
read_sdc constraints/${level}_flow.sdc
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The kit's script prices clock wires at an average of about 51 ohm/um,
# while the tree runs on M5 at 19.
set_wire_rc -clock -layer M5

# The builder bounds skew only if told to, and spends it on timing
# otherwise. Port registers must stay within 30 ps of the mean arrival.
clock_tree_synthesis -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW
repair_clock_nets
detailed_placement

# Port budgets follow the tree: the constraints are read again now that
# at_mean_arrival can name a reference register.
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]

# Repair against the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement

file mkdir $build/cts
write_db $build/cts/$level.odb
write_def $build/cts/$level.def

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/cts/timing.rpt
report_tns -digits 1 >> $build/cts/timing.rpt
report_worst_slack -min -digits 1 >> $build/cts/timing.rpt
report_clock_skew -digits 1 >> $build/cts/timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $build/cts/timing.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $build/cts/timing.rpt
