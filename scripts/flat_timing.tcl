# Flat timing of a level with each partition's own netlist and parasitics, one corner and mode a session

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set level [setting LEVEL mipg]
set corner [string tolower [setting CORNER ss]]
set mode [setting MODE func]
set build_root [setting BUILD_ROOT build]
set netlist [setting NETLIST $build_root/$level/final/$level.v]
set spef [setting SPEF $build_root/$level/final/$level.spef]
set sdc [setting SDC constraints/${level}_$mode.sdc]
set partition [setting PARTITION [expr {$level eq "mipg" ? "mipg_enc" : ""}]]
set partition_netlist [setting PARTITION_NETLIST $build_root/$partition/final/$partition.v]
set partition_spef [setting PARTITION_SPEF $build_root/$partition/final/$partition.spef]
set parasitics [setting PARASITICS extracted]
set report [setting REPORT build/own/flat/${level}_${corner}_$mode.rpt]
set_thread_count 4

# Development only: the level's netlist and parasitics estimated from a
# placed or clock-tree database, for a level that is not routed yet. A run
# on them is marked as estimated and never passes.
if {[info exists ::env(ESTIMATE_FROM)]} {
    read_db $::env(ESTIMATE_FROM)
    source flow/setup.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $spef
    write_verilog $netlist
    puts "estimated parasitics of $::env(ESTIMATE_FROM) written to $spef"
    exit 0
}

set faults {}
set figure_prefix "FIGURE flat $corner $mode"

proc fault {text} {
    lappend ::faults $text
    puts "FAULT $text"
}

proc stop {text} {
    fault $text
    puts FAIL
    exit 1
}

proc figure {name value} {
    puts "$::figure_prefix $name $value"
}

proc read_checked {command file args} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    if {[catch {$command {*}$args $file} message]} {
        stop "$command $file: $message"
    }
}

puts "flat timing of $level at $corner, mode $mode, [expr {$partition eq "" ? "no partitions" : "partition $partition"}]"
if {$corner ni {ss tt ff}} {
    stop "unknown corner $corner"
}

# Libraries of the corner, as the flow reads them, with both SRAMs. The
# partition is linked from its netlist, so its timing views stay out.
set lib_dir $platform/lib/NLDM
set kit_corner [string toupper $corner]
foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
            OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
            SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
        read_checked read_liberty $lib_dir/asap7sc7p5t_$lib
    }
}
read_checked read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
read_checked read_liberty $lib_dir/fakeram7_64x256.lib
read_checked read_liberty $lib_dir/fakeram7_256x32.lib

# Netlists
if {$partition ne ""} {
    read_checked read_verilog $partition_netlist
}
read_checked read_verilog $netlist
if {[catch {link_design $level} message] || $message eq "0"} {
    stop "link_design $level failed: $message"
}

# Fill and tap cells have no timing view. Every other cell must link to a
# library cell or, for a partition, to its netlist.
set physical_only {}
foreach settings [list flow/$level.cfg flow/$partition.cfg] {
    if {[file exists $settings]} {
        source $settings
        lappend physical_only {*}$FILL_CELLS $TAP_CELL_NAME
    }
}
set cell_counts {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
        dict incr cell_counts [get_property $cell ref_name]
    }
}
set linked 0
set unlinked 0
dict for {name count} $cell_counts {
    if {[llength [get_lib_cells -quiet */$name]]} {
        incr linked $count
    } elseif {$name ni $physical_only} {
        incr unlinked $count
        puts "unlinked: $count instances of $name"
    }
}
figure cells $linked
figure unlinked_cells $unlinked
if {$unlinked > 0} {
    fault "$unlinked instances link to no library cell"
}

set instances {}
if {$partition ne ""} {
    foreach cell [get_cells * -filter "ref_name == $partition"] {
        lappend instances [get_full_name $cell]
    }
    if {![llength $instances]} {
        stop "$level holds no instance of $partition"
    }
    puts "partition instances: $instances"
}

# Parasitics: the level's own, then the partition's onto each instance.
# Each file must be written for the design that it is read onto.
proc read_parasitics {file design args} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set in [open $file]
    set header [read $in 2000]
    close $in
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $header -> written_for] || $written_for ne $design} {
        fault "$file is not written for $design"
    }
    if {[catch {read_spef {*}$args $file} message]} {
        stop "read_spef $file: $message"
    }
}

read_parasitics $spef $level
foreach instance $instances {
    read_parasitics $partition_spef $partition -path $instance
}

# A driver without parasitics counts unless nothing is connected to it,
# as with a buffer left without loads.
proc has_loads {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            return 1
        }
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net in {"" NULL}} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set dangling 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        if {$section eq "partial"} {
            lappend partial $name
        } elseif {[has_loads $name]} {
            lappend unannotated $name
        } else {
            incr dangling
        }
    }
}
figure unannotated_nets [llength $unannotated]
figure partially_annotated_nets [llength $partial]
if {[llength $unannotated]} {
    fault "[llength $unannotated] driven nets have no parasitics, such as [lindex $unannotated 0]"
}
if {[llength $partial]} {
    fault "[llength $partial] nets have parasitics for only some of their pins, such as [lindex $partial 0]"
}
if {$dangling} {
    puts "note: $dangling drivers have no loads and no parasitics"
}
if {$parasitics ne "extracted"} {
    fault "the level's parasitics are $parasitics, not extracted: development only"
}

# Mode constraints, read once the parasitics are in, so that the port
# budgets count from the mean arrival on extracted clock wires
set ::clock_tree_built 1
read_checked read_sdc $sdc
set_propagated_clock [all_clocks]

# Endpoints without a check. The sign-off constraints cut hold from rst_n
# and keep its setup by set_max_delay, and an input that drives nothing has
# nothing to time, so an endpoint timed on either side passes.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set exempt 0
foreach line [split $setup_text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $object]} {
        lappend unconstrained $name
    } elseif {[get_property $object direction] eq "input" && ![has_loads $name]} {
        incr exempt
    } elseif {[llength [find_timing_paths -to $object -path_delay min_max -group_path_count 1]]} {
        incr exempt
    } else {
        lappend unconstrained $name
    }
}
figure unconstrained_endpoints [llength $unconstrained]
if {$exempt} {
    puts "note: $exempt endpoints are timed on one side only or drive nothing"
}
if {[llength $unconstrained]} {
    fault "[llength $unconstrained] endpoints are unconstrained, such as [lindex $unconstrained 0]"
}

# Slack
proc worst_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc slack_figure {name slack} {
    if {$slack eq ""} {
        fault "no timed path for $name"
        figure $name none
        return
    }
    figure $name [format %.1f $slack]
    if {$slack < 0} {
        fault [format "%s %.1f ps" $name $slack]
    }
}

foreach {kind side} {setup max hold min} {
    slack_figure ${kind}_wns_ps [worst_slack -path_delay $side]
    with_output_to_variable text { report_tns -$side -digits 1 }
    set total none
    regexp {tns\s+(?:max\s+|min\s+)?(\S+)} $text -> total
    figure ${kind}_tns_ps $total
    figure ${kind}_failing_endpoints [sta::endpoint_violation_count $side]
}

# Paths across each partition's boundary and inside each partition
set boundary_pins {}
foreach instance $instances {
    lappend boundary_pins {*}[get_pins $instance/*]
}
if {[llength $instances]} {
    foreach {kind side} {setup max hold min} {
        slack_figure boundary_${kind}_wns_ps [worst_slack -path_delay $side -through $boundary_pins]
    }
}
foreach instance $instances {
    set cells [get_cells $instance/*]
    foreach {kind side} {setup max hold min} {
        slack_figure ${instance}_${kind}_wns_ps [worst_slack -path_delay $side -from $cells -to $cells]
    }
}

# Report
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Flat timing of $level, corner $corner, mode $mode"
puts $out "netlist $netlist"
puts $out "parasitics $spef ($parasitics)"
foreach instance $instances {
    puts $out "$instance: $partition_netlist, $partition_spef"
}
puts $out "constraints $sdc\n"
puts $out $annotation
puts $out $setup_text
close $out

proc heading {text} {
    set out [open $::report a]
    puts $out "\n$text\n"
    close $out
}

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
set path_options {-group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1}
foreach {kind side} {setup max hold min} {
    heading "Worst $kind paths"
    report_checks -path_delay $side {*}$path_options >> $report
}
if {[llength $instances]} {
    foreach {kind side} {setup max hold min} {
        heading "Worst $kind paths across the boundary of [join $instances {, }]"
        report_checks -path_delay $side -through $boundary_pins {*}$path_options >> $report
    }
}
foreach instance $instances {
    set cells [get_cells $instance/*]
    foreach {kind side} {setup max hold min} {
        heading "Worst $kind paths inside $instance"
        report_checks -path_delay $side -from $cells -to $cells {*}$path_options >> $report
    }
}
puts "report: $report"

if {[llength $faults]} {
    puts FAIL
    exit 1
}
puts PASS
