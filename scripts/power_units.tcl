# Standard-cell power of one level by unit, and the clock gates behind it
#
#   LEVEL=mipg DEF=... SPEF=... UNIT_RUNS="workload a.saif mipg_tb/dut ..." \
#     openroad -no_splash -exit scripts/power_units.tcl

set unit_runs $::env(UNIT_RUNS)

# Tables of every instance, when a folder is named for them
set unit_out ""
if {[info exists ::env(UNIT_OUT)]} {
    set unit_out $::env(UNIT_OUT)
    file mkdir $unit_out
}

# The level, read as the power check reads it, without its reports
set ::env(RUNS) ""
source [file join [file dirname [info script]] power.tcl]
set scene [sta::cmd_scene]

# Unit of an instance name
#
# Hierarchy survives in the names as dots. Cells that the flow added carry
# a prefix and a number instead, and clones of clock gates carry the name of
# the gate they copy with its dots turned into underscores.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_dec\[\d+\])[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^([A-Za-z][A-Za-z0-9_]*)(\[\d+\])?[./]} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_[A-Za-z0-9_]+$} $name]} {
        return $name
    }
    if {[regexp {^clone_\d+_(.*)$} $name -> copied]} {
        if {[regexp {^g_dec_(\d+)_} $copied -> index]} {
            return "g_dec\[$index\]"
        }
        if {[regexp {^(u_icg_[a-z0-9]+)_} $copied -> unit]} {
            return $unit
        }
        foreach unit $::unit_names {
            if {[string match "${unit}_*" $copied]} {
                return $unit
            }
        }
        return "clock gate clones"
    }
    foreach {pattern unit} {
        {^clkbuf_}             "clock tree buffers"
        {^clkload}             "clock tree loads"
        {^clone_[0-9]+_u_icg_|^sram_clock_gate}     "SRAM clock gates"
        {^sram_clock_delay}    "SRAM clock delays"
        {^clkgate_enable}      "gate enable buffers"
        {^hold}                "hold buffers"
        {^input}               "input port buffers"
        {^output}              "output port buffers"
        {^(rebuffer|load_slew|max_length|wire|split)} "repair buffers"
        {^remap}               "remapped cells"
        {^clockgate}           "top clock gates"
        {^_\d+_$}              "top logic"
    } {
        if {[regexp $pattern $name]} {
            return $unit
        }
    }
    return "top registers"
}

# Unit names that clones may carry, longest first
set seen {}
foreach inst [get_cells *] {
    set name [string map {\\ ""} [get_full_name $inst]]
    if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $name -> unit]} {
        dict set seen $unit 1
    }
}
set unit_names [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $seen]]

# Instances with power: no fill, tap or edge cells, no macro
set cells {}
set kinds {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![info exists kind_of($master)]} {
        if {[regexp {^(FILLER|TAPCELL|DECAP|fakeram|mipg_enc)} $master]} {
            set kind_of($master) none
        } elseif {[regexp {^ICG} $master]} {
            set kind_of($master) gate
        } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
            set kind_of($master) register
        } else {
            set kind_of($master) logic
        }
    }
    if {$kind_of($master) ne "none"} {
        lappend cells $inst
        lappend kinds $kind_of($master)
    }
}
puts "UNITS [llength $cells] standard cells"

# Cells that the flow added, and the top's own logic, are charged to the
# unit or port that drives them, through any chain of such cells
proc is_unit {unit} {
    return [expr {[regexp {^(u_|g_)} $unit] || $unit eq "top registers"}]
}

array set source_cache {}
proc source_of {inst} {
    set name [get_full_name $inst]
    if {[info exists ::source_cache($name)]} {
        return $::source_cache($name)
    }
    set chain {}
    set source "undriven"
    for {set step 0} {$step < 60} {incr step} {
        set pin [lindex [get_pins -quiet -of_objects $inst -filter "direction==input"] 0]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            if {$port ne ""} {
                regsub {\[\d+\]$} [get_full_name $port] "" base
                set source "port $base"
            }
            break
        }
        lappend chain $name
        set inst [get_cells -of_objects [lindex $driver 0]]
        set name [get_full_name $inst]
        if {[info exists ::source_cache($name)]} {
            set source $::source_cache($name)
            break
        }
        set unit [unit_of $name]
        if {[is_unit $unit]} {
            set source $unit
            break
        }
    }
    foreach link $chain {
        set ::source_cache($link) $source
    }
    return $source
}

# Group as the power report groups: clock when every output is a clock pin
proc power_group {inst kind} {
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    set clock [expr {[llength $outputs] > 0}]
    foreach pin $outputs {
        if {![sta::is_clock $pin]} {
            set clock 0
            break
        }
    }
    if {$clock} {
        return clock
    }
    if {$kind eq "logic"} {
        return combinational
    }
    return sequential
}

set groups {}
set units {}
set owners {}
foreach inst $cells kind $kinds {
    lappend groups [power_group $inst $kind]
    set unit [unit_of [get_full_name $inst]]
    lappend units $unit
    if {[is_unit $unit] || [regexp {^(clock|SRAM clock|top clock)} $unit]} {
        lappend owners $unit
    } else {
        lappend owners [source_of $inst]
    }
}

# Clock structure: walk from each clock port through buffers and gates.
# Depth counts the gates above a cell, so depth 0 is the tree that runs
# whatever the enables say.
proc is_buffer {master} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

array set depth {}
array set gate_sinks {}
array set gate_parent {}
array set under {}
array set feeder {}
proc walk_clock {net level gate from} {
    if {$net eq ""} {
        return
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [get_cells -of_objects $load]
        set name [get_full_name $inst]
        if {[info exists ::depth($name)]} {
            continue
        }
        set ::feeder($name) $from
        set master [get_property $inst ref_name]
        if {[regexp {^ICG} $master]} {
            if {[get_property $load lib_pin_name] ne "CLK"} {
                continue
            }
            set ::depth($name) $level
            set ::under($name) $gate
            set ::gate_parent($name) $gate
            set ::gate_sinks($name) 0
            set out [get_pins -of_objects $inst -filter "lib_pin_name==GCLK"]
            walk_clock [get_nets -quiet -of_objects $out] [expr {$level + 1}] $name $name
        } elseif {[is_buffer $master]} {
            set ::depth($name) $level
            set ::under($name) $gate
            foreach out [get_pins -of_objects $inst -filter "direction==output"] {
                walk_clock [get_nets -quiet -of_objects $out] $level $gate $name
            }
        } else {
            set ::under($name) $gate
            if {$gate ne ""} {
                incr ::gate_sinks($gate)
            }
        }
    }
}
foreach port [get_ports -quiet {clk hclk}] {
    walk_clock [get_nets -quiet [get_full_name $port]] 0 "" [get_full_name $port]
}

# The tree as a table: every cell on it, with the cell that feeds its clock
if {$unit_out ne ""} {
    set table [open [file join $unit_out "$::env(LEVEL)_clock.tsv"] w]
    puts $table "instance\tcell\tunit\tdepth\tclock_gate\tfed_by"
    foreach name [lsort [array names feeder]] {
        set clock_depth [expr {[info exists depth($name)] ? $depth($name) : "."}]
        set master [get_property [get_cells $name] ref_name]
        puts $table "$name\t$master\t[unit_of $name]\t$clock_depth\t$under($name)\t$feeder($name)"
    }
    close $table
}

# A gate's enable, followed back through buffers to the cell that makes it
proc enable_source {inst} {
    set pin [get_pins -of_objects $inst -filter "lib_pin_name==ENA"]
    for {set step 0} {$step < 40} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return "unconnected"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            set port [get_ports -quiet -of_objects $net]
            return [expr {$port ne "" ? "port [get_full_name $port]" : "undriven"}]
        }
        set source [get_cells -of_objects $driver]
        set master [get_property $source ref_name]
        if {![is_buffer $master] || [regexp {^INV} $master]} {
            return "[get_full_name $source] ($master)"
        }
        set pin [get_pins -of_objects $source -filter "direction==input"]
    }
    return "beyond 40 buffers"
}

proc toggle_rate {pin} {
    return [lindex [get_property $pin activity] 0]
}

proc mw {watts} {
    return [format "%.3f" [expr {1e3 * $watts}]]
}

proc print_table {title rows} {
    puts [format "%-26s %11s %11s %11s %11s" $title "Seq (mW)" "Comb (mW)" "Clock (mW)" "Total (mW)"]
    foreach row [lsort -real -decreasing -index 4 $rows] {
        lassign $row name seq comb clock total
        puts [format "%-26s %11s %11s %11s %11s" $name [mw $seq] [mw $comb] [mw $clock] [mw $total]]
    }
}

proc table_rows {sums names} {
    upvar $sums sum
    set rows {}
    foreach name [lsort -unique $names] {
        set row [list $name]
        set total 0.0
        foreach group {sequential combinational clock} {
            set value [expr {[info exists sum($name,$group)] ? $sum($name,$group) : 0.0}]
            lappend row $value
            set total [expr {$total + $value}]
        }
        lappend row $total
        lappend rows $row
    }
    return $rows
}

proc add {sums key value} {
    upvar $sums sum
    if {![info exists sum($key)]} {
        set sum($key) 0.0
    }
    set sum($key) [expr {$sum($key) + $value}]
}

# Each run: power of every cell, summed by unit and group
set run_names {}
foreach {run saif scope} $unit_runs {
    puts "RUN $run $scope"
    read_saif -scope $scope $saif
    report_activity_annotation
    report_power
    lappend run_names $run

    set table ""
    if {$unit_out ne ""} {
        set table [open [file join $unit_out "$::env(LEVEL)_$run.tsv"] w]
        puts $table "instance\tcell\tunit\tsource\tgroup\tclock_depth\tclock_gate\tinternal\tswitching\tleakage\ttotal"
    }
    array unset by_unit
    array unset by_owner
    array unset by_group
    array unset tree
    foreach inst $cells unit $units owner $owners group $groups {
        set power [sta::instance_power $inst $scene]
        set total [lindex $power 3]
        set name [get_full_name $inst]
        add by_unit "$unit,$group" $total
        add by_owner "$owner,$group" $total
        add by_group $group $total
        set inst_power($run,$name) $total
        set clock_depth "."
        set clock_gate [expr {[info exists under($name)] && $under($name) ne "" ? $under($name) : "."}]
        if {[info exists depth($name)]} {
            set clock_depth $depth($name)
            add tree "$depth($name),[expr {[regexp {^ICG} [get_property $inst ref_name]] ? "gates" : "buffers"}]" $total
        }
        if {$table ne ""} {
            puts $table "$name\t[get_property $inst ref_name]\t$unit\t$owner\t$group\t$clock_depth\t$clock_gate\t[join $power \t]"
        }
    }
    if {$table ne ""} {
        close $table
    }

    print_table "Unit" [table_rows by_unit $units]
    puts ""
    print_table "Unit, added cells charged" [table_rows by_owner $owners]
    set all 0.0
    foreach group {sequential combinational clock} {
        set value [expr {[info exists by_group($group)] ? $by_group($group) : 0.0}]
        set all [expr {$all + $value}]
        puts "GROUP $run $group [mw $value]"
    }
    puts "GROUP $run total [mw $all]"

    # Clock tree by the number of gates above: depth 0 runs on every cycle
    foreach key [lsort [array names tree]] {
        lassign [split $key ,] level kind
        puts "TREE $run depth $level $kind [mw $tree($key)]"
    }
    set always_on [expr {[info exists tree(0,buffers)] ? $tree(0,buffers) : 0.0}]
    set clock_total [expr {[info exists by_group(clock)] ? $by_group(clock) : 0.0}]
    if {$clock_total > 0} {
        puts [format "ALWAYS_ON %s %s mW of %s mW clock group (%.1f%%)" $run [mw $always_on] [mw $clock_total] [expr {100.0 * $always_on / $clock_total}]]
    }

    foreach name [array names gate_sinks] {
        set rate($run,$name) [toggle_rate [get_pins -of_objects [get_cells $name] -filter "lib_pin_name==GCLK"]]
    }
    set rate_known($run) 1
    puts "END $run"
}

# Gates that stay open at quarter load, against full load, each with the
# power of the buffers and registers behind it. The quarter run does the
# full run's work in about 3.7 times the cycles, so a gate that opens only
# for work switches at about 0.27 of its full-load rate, and one that is
# held open at 1.0.
if {[info exists rate_known(quarter)] && [info exists rate_known(workload)]} {
    array set behind {}
    foreach name [array names under] {
        set gate $under($name)
        if {$gate ne "" && ![info exists gate_sinks($name)]} {
            lappend behind($gate) $name
        }
    }

    proc gated_power {run gate} {
        set total [expr {[info exists ::inst_power($run,$gate)] ? $::inst_power($run,$gate) : 0.0}]
        if {[info exists ::behind($gate)]} {
            foreach name $::behind($gate) {
                if {[info exists ::inst_power($run,$name)]} {
                    set total [expr {$total + $::inst_power($run,$name)}]
                }
            }
        }
        return $total
    }

    set ranked {}
    foreach name [array names gate_sinks] {
        set full $rate(workload,$name)
        set quarter $rate(quarter,$name)
        set ratio [expr {$full > 0 ? $quarter / $full : ($quarter > 0 ? 1e9 : 0.0)}]
        lappend ranked [list $name $gate_sinks($name) $full $quarter $ratio \
            [gated_power workload $name] [gated_power quarter $name] [enable_source [get_cells $name]]]
    }
    set ranked [lsort -real -decreasing -index 6 $ranked]
    set ranked [lsort -real -decreasing -index 4 $ranked]

    # Gates one by one, then the gates of each enable together
    set format "%-46s %-16s %5s %5s %9s %9s %6s %9s %9s  %s"
    puts [format $format "Gate" "Unit" "Gates" "Sinks" "Full /s" "Quarter" "Ratio" "Full mW" "Qtr mW" "Enable from"]
    set listed 0
    foreach row $ranked {
        lassign $row name sinks full quarter ratio full_power quarter_power enable
        if {$sinks == 0} {
            continue
        }
        puts "GATE [format $format $name [unit_of $name] 1 $sinks [format %.3g $full] [format %.3g $quarter] [format %.2f $ratio] [mw $full_power] [mw $quarter_power] $enable]"
        if {[incr listed] == 30} {
            break
        }
    }
    array unset enables
    set order {}
    foreach row $ranked {
        lassign $row name sinks full quarter ratio full_power quarter_power enable
        set key "[unit_of $name] $enable"
        if {![info exists enables($key)]} {
            set enables($key) [list $name [unit_of $name] 0 0 0.0 0.0 $ratio $full $quarter $enable]
            lappend order $key
        }
        lassign $enables($key) first unit count total_sinks total_full total_quarter
        set enables($key) [lreplace $enables($key) 2 5 [incr count] [expr {$total_sinks + $sinks}] \
            [expr {$total_full + $full_power}] [expr {$total_quarter + $quarter_power}]]
    }
    set listed 0
    foreach key $order {
        lassign $enables($key) first unit count sinks full_power quarter_power ratio full quarter enable
        if {$sinks == 0} {
            continue
        }
        puts "ENABLE [format $format $first $unit $count $sinks [format %.3g $full] [format %.3g $quarter] [format %.2f $ratio] [mw $full_power] [mw $quarter_power] $enable]"
        if {[incr listed] == 30} {
            break
        }
    }

    if {$unit_out ne ""} {
        set table [open [file join $unit_out "$::env(LEVEL)_gates.tsv"] w]
        puts $table "gate\tunit\tdepth\tparent\tsinks\tfull_rate\tquarter_rate\tratio\tfull_power\tquarter_power\tenable_from"
        foreach row $ranked {
            lassign $row name sinks full quarter ratio full_power quarter_power enable
            puts $table "$name\t[unit_of $name]\t$depth($name)\t$gate_parent($name)\t$sinks\t$full\t$quarter\t$ratio\t$full_power\t$quarter_power\t$enable"
        }
        close $table
    }
}
