# Checks of a routed level for continuous integration: constraints,
# macros, supplies, wiring, router markers and slack. Each fault is written
# to ci.rpt as one line; the make target fails on any. The database is the
# one after the timing ECO, the last step that routes.

read_db $::env(BUILD)/eco/$::env(LEVEL).odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/${level}_flow.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set faults {}

# Constraints: every endpoint timed, every name matched (the log of this
# session is searched by make for the timer's warnings on names)
set setup_report $build/drt/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $setup_report
set text [read [set in [open $setup_report]]]
close $in
# Two kinds are let through, each reasoned in the constraints: an input
# that drives nothing, and the endpoints that the level's settings name in
# UNTIMED_ENDPOINTS.
set untimed {}
if {[regexp {(\d+) unconstrained endpoints?} $text]} {
    set listing [lindex [regexp -inline {unconstrained endpoints?\.\n((?:  \S+\n?)+)} $text] 1]
    foreach name [split [string trim $listing] \n] {
        set name [string trim $name]
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
            continue
        }
        set named 0
        foreach pattern $UNTIMED_ENDPOINTS {
            if {[string match $pattern $name]} {
                set named 1
            }
        }
        if {!$named} {
            lappend untimed $name
        }
    }
}
if {[llength $untimed] > 0} {
    lappend faults "constraints: [llength $untimed] unconstrained endpoints ([lrange $untimed 0 4])"
}
if {[regexp -nocase {unclocked|no clock} $text]} {
    lappend faults "constraints: register clock pins without a clock"
}

# Macros: inside the die, on the manufacturing grid, overlapping nothing
set die [$block getDieArea]
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro: [$inst getName] outside the die"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend faults "macro: [$inst getName] off the manufacturing grid"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "macro: [$inst getName] not fixed"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro: [$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# Supplies: every power and ground pin on a net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    lappend faults "supply: $open_supplies power or ground pins unconnected"
}

# Wiring: every signal net with a load is routed
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted > 0} {
    lappend faults "wiring: $unrouted signal nets unrouted"
}
set opens [wiring_faults]
if {$opens > 0} {
    lappend faults "wiring: $opens opens or dead ends"
}

# Router markers, from the ECO's own route where it routed again
set markers 0
set marker_report $build/drt/drc.rpt
if {[file exists $build/eco/drc.rpt]} {
    set marker_report $build/eco/drc.rpt
}
if {[file exists $marker_report]} {
    set in [open $marker_report]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $in
}
if {$markers > 0} {
    lappend faults "routing: $markers router markers"
}

# Slack on extracted wires, at each corner; a miss fails unless
# signoff/pending lists it under flow_slack_LEVEL
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set pending ""
if {[file exists signoff/pending]} {
    set in [open signoff/pending]
    set pending [read $in]
    close $in
}
report_worst_slack -max -digits 2 > $build/drt/check_slack.rpt
report_worst_slack -min -digits 2 >> $build/drt/check_slack.rpt
set in [open $build/drt/check_slack.rpt]
set text [read $in]
close $in
regexp {worst slack max (\S+)} $text -> setup
regexp {worst slack min (\S+)} $text -> hold
foreach {kind slack} [list setup $setup hold $hold] {
    if {$slack < 0 && ![regexp -line "^flow_slack_${level} " $pending]} {
        lappend faults [format "slack: %s %.1f ps, not listed in signoff/pending" $kind $slack]
    }
}

set out [open $build/drt/ci.rpt w]
puts $out [format "setup %.1f ps, hold %.1f ps, %d router markers" $setup $hold $markers]
foreach fault $faults {
    puts $out "FAULT $fault"
}
close $out
puts "ci: [llength $faults] faults"
