# Global route

read_db $::env(BUILD)/cts/$::env(LEVEL).odb
source flow/setup.tcl
if {$level eq "mipg"} {
    source flow/pass_through.tcl
}
source flow/clock_gates.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Partitions
# The abstract already blocks M1 to M7 over each partition. The top adds
# its own blockage there on every routing layer, so that no top-level wire
# crosses a partition even where the abstract leaves a gap. It stops
# PARTITION_PIN_BAND short of the outline, where the partition's pins
# reach 0.084 um inside.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram7_* [[$inst getMaster] getName]]} {
        continue
    }
    set band [expr {round($PARTITION_PIN_BAND * [$tech getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    foreach layer_name $PARTITION_BLOCKED_LAYERS {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] \
            [expr {[$box xMin] + $band}] [expr {[$box yMin] + $band}] \
            [expr {[$box xMax] - $band}] [expr {[$box yMax] - $band}]
    }
}

file mkdir $build/grt
global_route -congestion_iterations 100 -congestion_report_file $build/grt/congestion.rpt -verbose

# Repair on the routed estimate, then route the changes. The constraints
# are read once the wires are estimated, so that the port budgets count
# from the mean clock arrival on those wires, as in sign-off; read on the
# clock tree's estimate, they counted from a register 6 ps before the mean
# of the routed top (top-59).
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
repair_design

# Hold first, with the pass-through input legs free. Setup repair cannot
# pad those legs, and a hold miss on one makes it take its whole repair
# back: on the mended request unit's top, 211 hold misses down to -5.9 ps
# at pass-through stage 1 threw away a setup repair from -51.4 to +16.5 ps.
unset_dont_use $hold_delay_cells
if {$level eq "mipg"} {
    release_pass_through_inputs
}
repair_timing -hold -hold_margin 0
if {$level eq "mipg"} {
    hold_pass_through_inputs
}
set_dont_use $hold_delay_cells
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
unset_dont_use $hold_delay_cells
if {$level eq "mipg"} {
    release_pass_through_inputs
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
if {$level eq "mipg"} {
    hold_pass_through_inputs
}
set_dont_use $hold_delay_cells

# Setup once more with the pass-through input legs free, aiming 15 ps past
# the target, after their padding that hold no longer needs is trimmed.
# Detailed routing of the legs took up to 14 ps more than this estimate
# (top-56).
if {$level eq "mipg"} {
    release_pass_through_inputs
    trim_pass_through_padding 15 12
    repair_timing -setup -setup_margin 15
    hold_pass_through_inputs
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt/congestion_final.rpt
check_placement

write_db $build/grt/$level.odb

# Reports
source flow/reports.tcl
estimate_parasitics -global_routing
stage_reports $build/grt
