# mipg_enc floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
source flow/setup.tcl

read_verilog $build/synth/mipg_enc.v
link_design mipg_enc
read_sdc constraints/mipg_enc_flow.sdc

# Outline
# The core holds the cells, counted with their scan twins, and the two
# staging SRAMs at 62% utilization. Its height is fixed so that both SRAMs
# stand upright with a band of logic above and below them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $CORE_UTILIZATION}]
set core_width [expr {ceil($core_area / $CORE_HEIGHT / 0.432) * 0.432}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$CORE_HEIGHT + 2 * $CORE_MARGIN}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $CORE_HEIGHT}]]
source $platform/openRoad/make_tracks.tcl

file mkdir $build/floorplan
set out [open $build/floorplan/area.txt w]
puts $out [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f" \
    $cell_area $macro_area [expr {$core_width * $CORE_HEIGHT}] $core_width $CORE_HEIGHT]
close $out

# Staging SRAMs
# One SRAM stands at each end of the core, flush with its edge, with its pins
# facing the logic between them. Their bottoms sit on a 2.16 um step, where
# the rows and the M4 tracks of the pins meet.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [list [$inst getName] $inst]
    }
}
set srams [lmap pair [lsort -index 0 $srams] { lindex $pair 1 }]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_y [expr {round(($CORE_MARGIN + ($CORE_HEIGHT - $sram_height) / 2) / 2.16) * 2.16}]
set sram_x [list $CORE_MARGIN [expr {$CORE_MARGIN + $core_width - $sram_width}]]
foreach inst $srams x $sram_x orient {MY R0} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set channel_left [expr {$CORE_MARGIN + $sram_width + $MACRO_PLACE_HALO}]
set channel_right [expr {$CORE_MARGIN + $core_width - $sram_width - $MACRO_PLACE_HALO}]

# Taps, with rows cut around the SRAMs
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# Pins
# Data comes from the cascade below and leaves for the write ports above, so
# the write port, its ready included, is on the north edge and all else on
# the south edge, both within the channel between the SRAMs.
set north [lmap port [get_ports {wr_valid wr_ready wr_addr* wr_data*}] { get_name $port }]
set south {}
foreach port [get_ports *] {
    if {[get_name $port] ni $north} {
        lappend south [get_name $port]
    }
}
set span [format "%.2f-%.2f" $channel_left $channel_right]
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
write_db $build/floorplan/$level.odb
write_def $build/floorplan/$level.def
report_design_area
