# Timing ECO on the routed database
#
# Slack is read on extracted wires. Where setup or hold still fails, the
# design is repaired in place, the touched nets are routed again in an
# incremental global route and a detailed route, and the step repeats its
# reading. Otherwise the database passes through unchanged.
#
# A repair can come out worse once its nets are routed again (top-23: setup
# from -4.7 to -7.4 ps with hold met). The repaired database is then dropped
# and the routed one passes through unchanged.

read_db $::env(BUILD)/drt/$::env(LEVEL).odb
source flow/setup.tcl
if {$level eq "mipg"} {
    source flow/pass_through.tcl
}

# The wires are extracted before the constraints are read, so that the
# port budgets count from the mean clock arrival on extracted wires, as in
# sign-off and in the flat timing. Read before the extraction, the budgets
# counted from a register that the routed tree clocks 6 ps before the mean
# (top-59: +3.0 ps here against -3.5 ps in the flat timing on the
# pass-through inputs).
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]
source flow/clock_gates.tcl
source flow/reports.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_ROUTING_LAYER-$MAX_ROUTING_LAYER
file mkdir $build/eco

proc worst {kind} {
    global build
    report_worst_slack -$kind -digits 2 > $build/eco/worst.rpt
    set in [open $build/eco/worst.rpt]
    regexp {worst slack \S+ (\S+)} [read $in] -> slack
    close $in
    return $slack
}

set setup [worst max]
set hold [worst min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]

if {$setup < 0 || $hold < 0} {
    # Slew, load and fanout are repaired only where a net breaks a limit. A
    # repair of every long wire, with hold padding at every endpoint that
    # met narrowly, took 542 buffers for one hold miss of 11 ps on top-26
    # and cost 40 ps of setup. A hold margin just under zero repairs the
    # failing endpoints alone.
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    puts "eco: $electrical slew, load and fanout violations"
    global_route -start_incremental
    if {$electrical > 0} {
        repair_design
    }
    if {$setup < 0} {
        # The pass-through input legs are free here too. Their hold padding
        # from the clock tree and global route can outgrow the setup that
        # the port budget leaves once the legs are routed (top-56: five
        # hold cells on pt_in_data[280], 200 ps at SS, setup -13.6 ps).
        # Setup repair does not take hold cells out (top-59: no move kept
        # at -3.1 ps), so the padding that hold no longer needs is trimmed
        # first, to 6 ps of setup while 12 ps of hold stay.
        if {$level eq "mipg"} {
            release_pass_through_inputs
            trim_pass_through_padding 6 12
        }
        repair_timing -setup -setup_margin 0
        if {$level eq "mipg"} {
            hold_pass_through_inputs
        }
    }
    if {$hold < 0} {
        unset_dont_use $hold_delay_cells
        if {$level eq "mipg"} {
            release_pass_through_inputs
        }
        repair_timing -hold -hold_margin -0.01
        if {$level eq "mipg"} {
            hold_pass_through_inputs
        }
        set_dont_use $hold_delay_cells
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/eco/drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
    check_placement
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set setup_after [worst max]
    set hold_after [worst min]
    puts [format "eco: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
    if {min($setup_after, $hold_after) < min($setup, $hold)} {
        puts "eco: the repair made the worst slack worse, so the routed database is kept"
        file copy -force $build/drt/$level.odb $build/eco/$level.odb
        catch {file rename -force $build/eco/drc.rpt $build/eco/drc_dropped.rpt}
        exit
    }
}

write_db $build/eco/$level.odb
stage_reports $build/eco
