# Detailed route and antennas

read_db $::env(BUILD)/grt/$::env(LEVEL).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]

file mkdir $build/drt
detailed_route -output_drc $build/drt/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# The kit's LEF has no antenna rules, so this is expected to find nothing.
# A violation is mended with bridges and the nets are routed again.
set antennas [check_antennas -report_file $build/drt/antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $build/drt/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    check_antennas -report_file $build/drt/antenna.rpt
}

write_db $build/drt/$level.odb
