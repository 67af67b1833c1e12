# Pass-through legs
#
# The neighbour's bus crosses the core in single-fanout legs: from each
# pt_in pin to its stage-1 register, from stage 1 to stage 2 across most of
# the width, and from stage 2 to its pt_out pin. Left to repair, these legs
# collected six to nine buffers a bit, most of them BUFx2 on paths with
# over 250 ps of setup slack in hand (top-37), and they switch at every load.
# The legs between and after the stages are therefore buffered by plan and
# kept from later repairs. The input legs are kept too, except during hold
# repair, which alone knows what padding they need.

# Loads of a net other than scan inputs
proc pass_through_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Repeaters on the legs that start at a stage register
#
# Each register's inverter is placed beside it, and its output net gets
# one repeater every PASS_THROUGH_SPACING um or less on the straight line
# to the far load, the first one beside the inverter.
proc plan_pass_through_repeaters {cell spacing layers} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set kept {}
    set legs 0
    set skipped 0
    foreach inst [$block getInsts] {
        if {![regexp {^u_pt\.(stage|out)_(data|side)} [$inst getName]]} {
            continue
        }
        set loads [pass_through_loads [[$inst findITerm QN] getNet]]
        set inverter [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
        if {$inverter eq "" || ![string match INV* [[$inverter getMaster] getName]]} {
            incr skipped
            continue
        }
        set net [[$inverter findITerm Y] getNet]
        set far [pass_through_loads $net]
        if {[llength $far] == 1} {
            set target [sta::db_to_sta_pin [lindex $far 0]]
            lassign [[lindex $far 0] getAvgXY] found far_x far_y
        } elseif {[llength $far] == 0 && [llength [$net getBTerms]] == 1} {
            set target ""
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found far_x far_y
        } else {
            incr skipped
            continue
        }
        lassign [$inst getLocation] x y
        $inverter setLocation $x $y
        lappend kept $inverter

        # From the far end back to the inverter, each new repeater drives the
        # one placed before it
        set length [expr {(abs($far_x - $x) + abs($far_y - $y)) / double($dbu)}]
        set count [expr {max(1, int(ceil($length / $spacing)))}]
        for {set k $count} {$k >= 1} {incr k -1} {
            set share [expr {($k - 1.0) / $count}]
            set location [list [expr {($x + ($far_x - $x) * $share) / double($dbu) + 1.0}] \
                [expr {($y + ($far_y - $y) * $share) / double($dbu)}]]
            if {$target eq ""} {
                set repeater [insert_buffer -buffer_cell $cell -net [sta::db_to_sta_net $net] -location $location \
                    -buffer_name pt_repeater -net_name pt_leg]
            } else {
                set repeater [insert_buffer -buffer_cell $cell -load_pins $target -location $location \
                    -buffer_name pt_repeater -net_name pt_leg]
            }
            set repeater [sta::sta_to_db_inst $repeater]
            set target [sta::db_to_sta_pin [$repeater findITerm A]]
            lappend kept $repeater
        }
        incr legs
    }

    # Every net that a kept cell drives, and the nets into the output pins
    set nets {}
    foreach inst $kept {
        lappend nets [sta::db_to_sta_net [[$inst findITerm Y] getNet]]
    }
    foreach port [get_ports {pt_out_data[*] pt_out_side[*]}] {
        lappend nets [get_nets -of_objects $port]
    }
    keep_nets_on_layers $layers $nets
    set_dont_touch $nets
    set_dont_touch [lmap inst $kept {sta::db_to_sta_inst $inst}]
    puts "pass-through: [expr {[llength $kept] - $legs}] repeaters on $legs legs, $skipped registers left to repair"
}

# Nets and buffers from each pt_in pin to its stage-1 register
proc pass_through_input_legs {} {
    set block [ord::get_db_block]
    set nets {}
    set cells {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^pt_in_(data|side)} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        while {1} {
            lappend nets [sta::db_to_sta_net $net]
            set loads [pass_through_loads $net]
            if {[llength $loads] != 1} {
                break
            }
            set inst [[lindex $loads 0] getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                break
            }
            lappend cells [sta::db_to_sta_inst $inst]
            set net [[$inst findITerm Y] getNet]
        }
    }
    return [list $nets $cells]
}

proc hold_pass_through_inputs {} {
    lassign [pass_through_input_legs] nets cells
    set_dont_touch $nets
    if {[llength $cells] > 0} {
        set_dont_touch $cells
    }
    puts "pass-through: [llength $nets] input nets and [llength $cells] buffers kept from repair"
}

proc release_pass_through_inputs {} {
    lassign [pass_through_input_legs] nets cells
    unset_dont_touch $nets
    if {[llength $cells] > 0} {
        unset_dont_touch $cells
    }
}

# Padding on the input legs that setup can no longer afford
#
# Hold repair pads the input legs against the port budget on estimated
# wires, and setup repair does not take a hold cell out again. The padding
# can then exceed what hold needs while setup misses (top-59, routed: five
# hold cells on pt_in_data[264], 200 ps at SS, with 62 ps of hold slack
# left at FF and -3.1 ps of setup). On each path from a
# pass-through input with less than setup_margin ps of setup slack, one
# single-load buffer or hold cell is taken out per round: the one with the
# longest min-corner delay whose removal still leaves hold_margin ps of hold
# slack at its output over all corners. The port's own input buffer stays.
proc pin_min_arrival {pin} {
    set arrivals {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            lappend arrivals $value
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

proc pin_min_slack {pin} {
    set slacks {}
    foreach property {slack_min_rise slack_min_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
            lappend slacks $value
        }
    }
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc trim_pass_through_padding {setup_margin hold_margin} {
    set removed {}
    for {set round 1} {$round <= 8} {incr round} {
        set chosen {}
        set started {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                -slack_max $setup_margin] {
            set start [get_full_name [get_property $path startpoint]]
            if {![string match pt_in* $start] || [lsearch -exact $started $start] >= 0} {
                continue
            }
            set best ""
            set best_delay 0
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set inst [$pin instance]
                if {$inst eq "NULL" || $inst eq ""} {
                    continue
                }
                set name [get_full_name $inst]
                set master [get_property $inst ref_name]
                if {![regexp {^(BUF|HB)} $master] || [string match input* $name]} {
                    continue
                }
                set db_inst [sta::sta_to_db_inst $inst]
                if {[llength [pass_through_loads [[$db_inst findITerm Y] getNet]]] != 1} {
                    continue
                }
                set in_pin [get_pins $name/A]
                set delay [expr {[pin_min_arrival $pin] - [pin_min_arrival $in_pin]}]
                set slack [pin_min_slack $pin]
                if {$slack eq "" || $slack - $delay < $hold_margin} {
                    continue
                }
                if {$delay > $best_delay && [lsearch -exact $chosen $name] < 0} {
                    set best $name
                    set best_delay $delay
                }
            }
            # One cell a leg and round, since the hold slack read at one
            # cell counts on the others of its leg
            if {$best ne ""} {
                lappend chosen $best
                lappend started $start
            }
        }
        if {![llength $chosen]} {
            break
        }
        remove_buffers {*}$chosen
        lappend removed {*}$chosen
        puts "pass-through: round $round took [llength $chosen] padding cells out of the input legs"
    }
    puts "pass-through: [llength $removed] padding cells taken out of the input legs"
    return $removed
}
