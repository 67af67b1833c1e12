# Reports of a stage: slack at each corner, skew, the worst paths and area

proc stage_reports {dir} {
    global corners
    set report $dir/timing.rpt
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 1 >> $report
    }
    report_clock_skew -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $report
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $dir/endpoints.rpt
    report_checks -path_delay min -group_path_count 2000 -format end -digits 1 > $dir/hold_endpoints.rpt
    report_design_area > $dir/area.rpt
    set out [open $dir/area.rpt a]
    puts $out "instances [llength [[ord::get_db_block] getInsts]]"
    close $out
    report_check_types -max_slew -max_capacitance -max_fanout >> $dir/area.rpt
}

# Lead of each SRAM's clock over the registers that drive its inputs, at the
# slow corner (max arrivals) and the fast one (min arrivals)
proc sram_lead_report {file} {
    set out [open $file w]
    puts $out [format "%-40s %9s %8s %8s" SRAM registers "lead SS" "lead FF"]
    foreach inst [get_cells -hier * -filter "ref_name=~fakeram7_*"] {
        set name [get_full_name $inst]
        set registers [driver_registers $name]
        set sram [get_pins [pin_pattern $name]/clk]
        set slow [expr {[mean_arrival $registers arrival_max_rise] - [get_property $sram arrival_max_rise]}]
        set fast [expr {[mean_arrival $registers arrival_min_rise] - [get_property $sram arrival_min_rise]}]
        puts $out [format "%-40s %9d %8.1f %8.1f" $name [llength $registers] $slow $fast]
    }
    close $out
}

# Registers on port paths against the mean arrival of their clock, at the
# slow corner (max arrivals) and the fast one (min arrivals). scan_en is
# held by case analysis in the functional mode and reaches every flop, so
# it is left out.
proc is_clock_port {port} {
    expr {[lsearch -exact [lmap clock [all_clocks] { get_name [get_property $clock sources] }] [get_name $port]] >= 0}
}

proc port_register_report {file} {
    set out [open $file w]
    puts $out [format "%-6s %9s %10s %10s %10s %10s  %s" clock registers "mean SS" "worst SS" "mean FF" "worst FF" "worst register"]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set all {}
        set member {}
        foreach pin [get_pins -hier */CLK -filter "is_register_clock"] {
            if {[lsearch -exact [get_name [get_property $pin clocks]] $clock_name] >= 0} {
                lappend all $pin
                dict set member $pin 1
            }
        }
        set ports {}
        set inputs {}
        foreach port [all_inputs] {
            if {[get_name $port] ni [list $clock_name scan_en] && ![is_clock_port $port]} {
                lappend inputs [get_name $port]
            }
        }
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            set cell [get_cells -of_objects $pin]
            set clock_pin [get_pins -quiet [pin_pattern [get_full_name $cell]]/CLK]
            if {[llength $clock_pin] && [dict exists $member $clock_pin]} {
                lappend ports $clock_pin
            }
        }
        foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
            if {[dict exists $member $pin]} {
                lappend ports $pin
            }
        }
        set ports [lsort -unique $ports]
        set line [format "%-6s %9d" $clock_name [llength $ports]]
        foreach property {arrival_max_rise arrival_min_rise} {
            set mean [mean_arrival $all $property]
            set worst 0.0
            set worst_pin ""
            foreach pin $ports {
                set offset [expr {[get_property $pin $property] - $mean}]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                    set worst_pin [get_full_name $pin]
                }
            }
            append line [format " %10.1f %10.1f" $mean $worst]
        }
        puts $out "$line  $worst_pin"
    }
    close $out
}
