# SRAM clock branches
#
# An SRAM's inputs need about 50 ps of hold at every corner, and a lead
# built from buffers shrinks at FF. Each SRAM is therefore clocked at least
# SRAM_CLOCK_LEAD before the mean arrival at the registers that drive it at
# SS (about 90 ps) and at least SRAM_CLOCK_LEAD_FAST before it at FF, from
# the tree net whose arrival comes closest. Both corners are measured,
# because a branch with a long wire keeps its wire delay at FF while the
# registers' buffers speed up: on top-30 a branch with 85 ps of lead at SS
# had 18 ps at FF.
#
# Where the SRAM sits behind a clock gate, the tree below the gate is too
# short for that lead, so the gate is copied for the SRAM, with the same
# enables, and the copy is fed from the free tree above. Buffers after the
# branch's cell take back a lead that comes out too large.
#
# The branch's cell stands at the SRAM, and a buffer at the tree net that
# feeds it drives the wire between them, with any delay buffers beside it.
# With that wire hung on the standing tree, the registers below it came up
# to 60 ps late after the tree had been evened out (top-27), and with the
# cell itself at the tree net, its wire to the SRAM cost up to 180 ps of
# lead (top-29).

set sram_buffer_cell [$db findMaster $SRAM_CLOCK_BUFFER]
set delay_buffer_cell [$db findMaster $SRAM_DELAY_BUFFER]

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the tree below a net, through buffers alone
proc tree_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc pin_pattern {name} {
    string map {[ \\[ ] \\]} $name
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Top net of the tree above a net, through buffers
proc tree_top {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Arrival of a clock net at its driver, in ps, at the slow corner
# (arrival_max_rise) or the fast one (arrival_min_rise)
proc net_arrival {net {property arrival_max_rise}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [get_property [get_pins [pin_pattern [$inst getName]/[[$iterm getMTerm] getName]]] $property]
        }
    }
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] $property]
    }
    return ""
}

proc driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_xy $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
}

# Mean arrival at the registers that drive an SRAM's inputs, at the slow
# (max) and fast (min) corners
proc driver_registers {inst_name} {
    set clocks {}
    foreach pin [get_fanin -to [get_pins [pin_pattern $inst_name]/*] -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {[string match */CLK $name] && ![string match $inst_name/* $name]} {
            lappend clocks $pin
        }
    }
    return $clocks
}

proc mean_arrival {pins property} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin $property]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

# A copied gate is named as the tree builder names its own copies, so that
# sign-off's equivalence check pairs it with the gate it copies (named
# sram_clock_gate_N, the copies were left without a partner).
proc clone_name {name} {
    set block [ord::get_db_block]
    set stem [regsub -all {[^A-Za-z0-9]} $name _]
    for {set copy 1} {[$block findInst clone_${copy}_$stem] ne "NULL"} {incr copy} {}
    return clone_${copy}_$stem
}

set sram_branches {}
set made 0
foreach entry $sram_clocks {
    lassign $entry pin root_name
    set inst [$pin getInst]
    set inst_name [$inst getName]
    set registers [driver_registers $inst_name]
    set mean [mean_arrival $registers arrival_max_rise]
    set target [expr {$mean - $SRAM_CLOCK_LEAD}]
    set mean_fast [mean_arrival $registers arrival_min_rise]
    set target_fast [expr {$mean_fast - $SRAM_CLOCK_LEAD_FAST}]
    lassign [pin_xy $pin] pin_x pin_y

    # The branch's cell: a copy of the clock gate that drove the SRAM, or a
    # buffer on the tree below the SRAM's own driver
    set root [$block findNet $root_name]
    set gate NULL
    set driver [net_driver $root]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set nets [tree_nets [tree_top [[$gate findITerm CLK] getNet]]]
        set cell [odb::dbInst_create $block [$gate getMaster] [clone_name [$gate getName]]]
        incr made
        foreach term {ENA SE} {
            [$cell findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set input [$cell findITerm CLK]
        set output [$cell findITerm GCLK]
        set cell_delay 40.0
        set cell_delay_fast 20.0
    } else {
        set nets [tree_nets $root]
        set cell [odb::dbInst_create $block $sram_buffer_cell sram_clock_buffer_[incr made]]
        set input [$cell findITerm A]
        set output [$cell findITerm Y]
        set cell_delay 25.0
        set cell_delay_fast 12.0
    }
    set branch [odb::dbNet_create $block sram_clock_net_$made]
    $branch setSigType CLOCK
    $output connect $branch
    $pin connect $branch
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED

    set tap [odb::dbInst_create $block $sram_buffer_cell sram_clock_tap_$made]
    set tap_net [odb::dbNet_create $block sram_clock_tap_net_$made]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    $input connect $tap_net
    set input [$tap findITerm A]
    set cell_delay [expr {$cell_delay + 30.0}]
    set cell_delay_fast [expr {$cell_delay_fast + 15.0}]
    $tap setLocation $pin_x $pin_y
    $tap setPlacementStatus PLACED

    set candidates {}
    foreach net $nets {
        if {[string match sram_clock_* [$net getName]]} {
            continue
        }
        set arrival [net_arrival $net]
        if {$arrival ne ""} {
            lassign [driver_xy $net] x y
            lappend candidates [list $net $arrival [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}] \
                [net_arrival $net arrival_min_rise]]
        }
    }

    # The branch's own delay is first guessed and then measured, and the
    # choice is made again with the measured values. The latest net that
    # still gives the full lead at both corners is taken, or else the
    # earliest.
    for {set round 0} {$round < 5} {incr round} {
        set best ""
        set best_arrival -1e9
        set earliest ""
        foreach candidate $candidates {
            lassign $candidate net arrival distance arrival_fast
            if {$arrival + $cell_delay <= $target && $arrival_fast + $cell_delay_fast <= $target_fast &&
                    $arrival > $best_arrival} {
                set best $candidate
                set best_arrival $arrival
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
                set earliest $candidate
            }
        }
        if {$best eq ""} {
            set best $earliest
        }
        lassign $best net arrival distance arrival_fast
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        lassign [driver_xy $net] tap_x tap_y
        $tap setLocation $tap_x $tap_y
        $tap setPlacementStatus PLACED
        detailed_placement
        estimate_parasitics -placement
        set sram_arrival [get_property [get_pins [pin_pattern $inst_name]/clk] arrival_max_rise]
        set sram_fast [get_property [get_pins [pin_pattern $inst_name]/clk] arrival_min_rise]
        set cell_delay [expr {$sram_arrival - $arrival}]
        set cell_delay_fast [expr {$sram_fast - $arrival_fast}]
        puts [format "sram branch: %s from %s at %.1f ps (FF %.1f), target %.1f (FF %.1f)" \
            $inst_name [$net getName] $sram_arrival $sram_fast $target $target_fast]
        if {$sram_arrival <= $target + 5.0 && $sram_fast <= $target_fast + 3.0} {
            break
        }
    }

    # Delay buffers where even the latest net leaves too large a lead at
    # both corners. They go ahead of the branch's cell, which alone drives
    # the SRAM's clock pin of 25 fF. A buffer that takes the fast corner's
    # lead below its target is taken out again.
    set delays 0
    while {$target - $sram_arrival > 8.0 && $target_fast - $sram_fast > 4.0 && $delays < 6} {
        set delay [odb::dbInst_create $block $delay_buffer_cell sram_clock_delay_${made}_[incr delays]]
        set feed [odb::dbNet_create $block sram_clock_feed_${made}_$delays]
        $feed setSigType CLOCK
        set upstream [$input getNet]
        set previous $input
        $input disconnect
        [$delay findITerm A] connect $upstream
        [$delay findITerm Y] connect $feed
        $input connect $feed
        set input [$delay findITerm A]
        lassign [driver_xy $upstream] tap_x tap_y
        $delay setLocation $tap_x $tap_y
        $delay setPlacementStatus PLACED
        detailed_placement
        estimate_parasitics -placement
        set sram_arrival [get_property [get_pins [pin_pattern $inst_name]/clk] arrival_max_rise]
        set sram_fast [get_property [get_pins [pin_pattern $inst_name]/clk] arrival_min_rise]
        puts [format "sram branch: %s with %d delay buffers at %.1f ps (FF %.1f), target %.1f (FF %.1f)" \
            $inst_name $delays $sram_arrival $sram_fast $target $target_fast]
        if {$sram_fast > $target_fast} {
            [$delay findITerm A] disconnect
            [$delay findITerm Y] disconnect
            $previous disconnect
            $previous connect $upstream
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $feed
            set input $previous
            incr delays -1
            detailed_placement
            estimate_parasitics -placement
            set sram_arrival [get_property [get_pins [pin_pattern $inst_name]/clk] arrival_max_rise]
            set sram_fast [get_property [get_pins [pin_pattern $inst_name]/clk] arrival_min_rise]
            break
        }
    }
    global_connect
    lappend sram_branches [list $inst_name $registers]
    puts [format "sram branch: %s by %s from %s (%.1f ps), %d delay buffers, lead %.1f ps at SS and %.1f ps at FF" \
        $inst_name [$cell getName] [$net getName] $arrival $delays [expr {$mean - $sram_arrival}] [expr {$mean_fast - $sram_fast}]]
}
