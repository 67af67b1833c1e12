# Scan chains, stitched by location after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain lengths that each partition's own stitch wrote
proc partition_chain_length {master link} {
    set file [file join [file dirname $::build] $master place scan_chains.txt]
    set stream [open $file]
    set lengths [read $stream]
    close $stream
    foreach {chain length} $lengths {
        if {$chain == $link} {
            return $length
        }
    }
    error "scan: no length for chain $link of $master in $file"
}

# Links: each is {x y name scan_input scan_output weight}, a flop or a
# partition's own chain, which keeps the top's clock and weighs as many
# flops as it holds.
set domains {}
set port_of {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} {
        set clock_net [[$inst findITerm CLK] getNet]
        if {![dict exists $port_of $clock_net]} {
            dict set port_of $clock_net [clock_port $clock_net]
        }
        set domain [dict get $port_of $clock_net]
        lassign [pin_center [$inst findITerm CLK]] x y
        dict lappend domains $domain [list $x $y [$inst getName] [$inst findITerm SI] [$inst findITerm QN] 1]
    } elseif {[$master isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
        for {set link 0} {[$inst findITerm scan_in\[$link\]] ne "NULL"} {incr link} {
            set input [$inst findITerm scan_in\[$link\]]
            set net [$input getNet]
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
                continue
            }
            if {$net ne "NULL"} {
                $input disconnect
            }
            lassign [pin_center $input] x y
            dict lappend domains clk [list $x $y [$inst getName]/$link $input [$inst findITerm scan_out\[$link\]] \
                [partition_chain_length [[$inst getMaster] getName] $link]]
        }
    }
}

dict for {domain links} $domains {
    if {![dict exists $SCAN_CHAINS $domain]} {
        puts "scan: [llength $links] links on clock '$domain' are left off the chains"
    }
}

# Net on an output pin, made if it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Order: the domain is cut into as many vertical bands as it has chains,
# each holding about the same count of flops. Each chain runs north through
# the west half of its band and back south through the east half, so that
# both ends lie near the south edge, where the scan ports are. A
# partition's chain sits in the north band, so it goes where the chain
# turns, and every band takes some flops of the top besides: a chain that
# started or ended on a partition had its port wire cross the die (top-25).
set min_flops 16
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set made 0
set lengths {}
dict for {domain range} $SCAN_CHAINS {
    lassign $range first last
    set chains [expr {$last - $first + 1}]
    set links [lsort -integer -index 0 [dict get $domains $domain]]
    set total 0
    foreach link $links {
        incr total [lindex $link 5]
    }
    set bands {}
    set band {}
    set weight 0
    set flops 0
    foreach link $links {
        lappend band $link
        incr weight [lindex $link 5]
        if {[lindex $link 5] == 1} {
            incr flops
        }
        if {$weight * $chains >= $total * ([llength $bands] + 1) && [llength $bands] < $chains - 1
            && $flops >= $min_flops} {
            lappend bands $band
            set band {}
            set flops 0
        }
    }
    lappend bands $band
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band {}
        set partitions {}
        foreach link [lindex $bands $chain] {
            if {[lindex $link 5] == 1} {
                lappend band $link
            } else {
                lappend partitions $link
            }
        }
        set half [expr {[llength $band] / 2}]
        set order [concat [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] $partitions \
            [lsort -integer -decreasing -index 1 [lrange $band $half end]]]

        # A chain must not end on a synchronizer's first stage.
        if {[string match *stage1* [lindex $order end 2]] && [llength $order] > 1} {
            set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
        }

        set port [expr {$first + $chain}]
        set in_term [$block findBTerm scan_in\[$port\]]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_in\[$port\]]
            $in_term connect $net
        }
        set length 0
        foreach link $order {
            lassign $link x y name input output weight
            $input connect $net
            set net [output_net $output scan_net_[incr made]]
            incr length $weight
        }
        lappend lengths $port $length

        # The scan output port loses its tie and takes a buffer on the last link.
        set out_term [$block findBTerm scan_out\[$port\]]
        set out_net [$out_term getNet]
        if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 1} {
            $out_term disconnect
            set out_net NULL
        }
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block scan_out_net_$port]
            $out_term connect $out_net
        }
        # The tied buffer that synthesis put on the port serves nothing now.
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set old [$iterm getInst]
                $iterm disconnect
                if {[regexp {^BUF} [[$old getMaster] getName]]} {
                    odb::dbInst_destroy $old
                }
            }
        }
        set cell [odb::dbInst_create $block $buffer scan_out_buffer_$port]
        $cell setLocation [lindex $order end 0] [lindex $order end 1]
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out_net
        puts "scan: chain $port on $domain, [llength $order] links, $length flops"
    }
}
file mkdir $build/place
set stream [open $build/place/scan_chains.txt w]
puts $stream $lengths
close $stream

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads == 0} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect
