# Power grid

read_db $::env(BUILD)/scan/$::env(LEVEL).odb
source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps start 0.3 um into the core. In the partition they are shifted
# so that one stands at the west edge of the channel between the staging
# SRAMs: the rows there had ended 3 um from the nearest strap, and a clock
# buffer at that edge dropped 0.56% of the supply.
proc m5_offset {} {
    global level MACRO_PLACE_HALO
    if {$level ne "mipg_enc"} {
        return 0.3
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set channel_left $core_left
    foreach inst [$block getInsts] {
        if {[string match fakeram7_* [[$inst getMaster] getName]]} {
            set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
            if {$right < ($core_left + [[$block getCoreArea] dx] / double($dbu) / 2)} {
                set channel_left [expr {$right + $MACRO_PLACE_HALO}]
            }
        }
    }
    expr {fmod($channel_left - $core_left + 0.1, 5.4)}
}

# Rails and straps
# M1 and M2 follow the rows. M5 and M6 are the kit's light mesh, M7 takes
# it to the partition's pins or to the top's M8 and M9 straps.
if {$level eq "mipg_enc"} {
    define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [m5_offset]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $M7_STRAP_PITCH -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the via spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Top straps, fed from the bumps
# V8 cuts at the default pitch leave GDS wires that sign-off refuses.
if {$level eq "mipg"} {
    add_pdn_stripe -grid core -layer M8 -width $TOP_STRAP_WIDTH -spacing 1.0 -pitch $TOP_STRAP_PITCH -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width $TOP_STRAP_WIDTH -spacing 1.0 -pitch $TOP_STRAP_PITCH -offset 4.0
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAMs: their supply pins run across them on M4, under the M5 straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match fakeram7_* $name] && $name ni $sram_masters} {
        lappend sram_masters $name
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo [list $MACRO_PLACE_HALO $MACRO_PLACE_HALO $MACRO_PLACE_HALO $MACRO_PLACE_HALO]
add_pdn_connect -grid sram -layers {M4 M5}

# Encoder partitions: their M7 pins meet the top's M8 straps
if {$level eq "mipg"} {
    define_pdn_grid -name partition -voltage_domains CORE -macro -cells mipg_enc
    add_pdn_connect -grid partition -layers {M7 M8}
}

pdngen
file mkdir $build/pdn
write_db $build/pdn/$level.odb

# Feed points for the drop analysis: bumps of each rail on a 50 um grid,
# the VSS grid shifted by half a pitch. Each bump is a pad of BUMP_PAD um
# on M9, so it feeds every strap of its net that runs under it, at points
# 4 um apart along the strap.
if {$level eq "mipg"} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set half [expr {$BUMP_PAD / 2.0}]
    set out [open $build/pdn/sources.toml w]
    foreach net_name {VDD VSS} shift {0 25} {
        set straps {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                }
            }
        }
        set straps [lsort -real -unique $straps]
        set points {}
        for {set x [expr {25.0 + $shift}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $BUMP_PITCH}]} {
            set under [lmap strap $straps { expr {abs($strap - $x) <= $half ? $strap : [continue]} }]
            if {![llength $under]} {
                set under [lindex [lsort -real -index 1 [lmap strap $straps { list $strap [expr {abs($strap - $x)}] }]] 0 0]
            }
            for {set y 25.0} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $BUMP_PITCH}]} {
                foreach strap $under {
                    for {set along [expr {$y - $half + 2.0}]} {$along < $y + $half} {set along [expr {$along + 4.0}]} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap $along]
                    }
                }
            }
        }
        puts $out "sources.$net_name = \[[join $points {, }]\]"
    }
    close $out
}
