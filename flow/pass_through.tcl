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
