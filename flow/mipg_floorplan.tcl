# mipg floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef [file join [file dirname $::env(BUILD)] mipg_enc abstract mipg_enc.lef]
source flow/setup.tcl

read_verilog $build/synth/mipg.v
link_design mipg
read_sdc constraints/mipg_flow.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {value} {
    expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

# Outline
# The core holds the top's cells with their scan twins and the buffers that
# placement adds, the partitions' cells and every SRAM, at 62% utilization
# over both levels, in a 1.6:1 rectangle.
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mipg_enc"} {
        lappend partitions $inst
        continue
    }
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
set figures [open [file join [file dirname $build] mipg_enc floorplan area.txt]]
set partition_figures [dict create {*}[read $figures]]
close $figures
set partition_cells [dict get $partition_figures cell_area_um2]
set partition_macros [dict get $partition_figures macro_area_um2]
set partition_content [expr {$partition_cells + $partition_macros}]
set placed_cells [expr {($cell_area + [llength $partitions] * $partition_cells) * $PLACEMENT_GROWTH}]
set total [expr {$placed_cells + $macro_area + [llength $partitions] * $partition_macros}]
set core_area [expr {$total * 100.0 / $CORE_UTILIZATION}]
set core_height [expr {ceil(sqrt($core_area / $CORE_ASPECT) / 2.16) * 2.16}]
set core_width [expr {ceil($core_height * $CORE_ASPECT / 0.432) * 0.432}]
set core_left $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 [expr {$core_right + $CORE_MARGIN}] [expr {$core_top + $CORE_MARGIN}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

file mkdir $build/floorplan
set out [open $build/floorplan/area.txt w]
puts $out [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\npartition_content_um2 %.1f\ncore_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f" \
    $cell_area $macro_area $partition_content [expr {$core_width * $core_height}] $core_width $core_height]
close $out

# Macros go on a 2.16 um step in y, where rows and M4 tracks meet, and on a
# 0.432 um step in x, rounded towards the inside of the core.
proc step_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc step_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}
proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
}
proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Encoder partitions
# Both stand in the north corners, below a strip for the write port
# registers and the port 1 arbiter. u_enc_l1 is mirrored, so that both
# blocks turn their code outputs and input channel towards the middle.
set partition_top [expr {$core_top - $NORTH_STRIP}]
foreach inst $partitions {
    lassign [size_of $inst] width height
    if {[string match *u_enc_l23 [$inst getName]]} {
        set x [step_up $core_left 0.432]
        place_fixed $inst $x [step_down [expr {$partition_top - $height}] 2.16] R0
        set west_partition_right [expr {$x + $width}]
    } else {
        set x [step_down [expr {$core_right - $width}] 0.432]
        place_fixed $inst $x [step_down [expr {$partition_top - $height}] 2.16] MY
        set east_partition_left $x
    }
    set partition_bottom [expr {$partition_top - $height}]
}

# Tile buffer
# Slot s feeds lanes 2s and 2s+1, so its two banks form one slice with its
# decoder and lanes: LANES/2 slices across the south edge, one for each
# decoder in the netlist. At LANES = 4 a slice holds slots s and s+2. Each
# slice stacks its SRAMs in columns on the south core edge, on the outer
# side of the slice (both sides where it holds four), with the pins turned
# to the slice's logic.
set decoders {}
foreach inst [$block getInsts] {
    if {[regexp {^g_dec\\?\[(\d+)\\?\]} [$inst getName] -> decoder] && $decoder ni $decoders} {
        lappend decoders $decoder
    }
}
set slices [llength $decoders]
set slice_width [expr {$core_width / $slices}]
set tile_srams {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {g_slot\\?\[(\d)\\?\].*u_bank_([ab])} $name -> slot bank]} {
        dict lappend tile_srams [expr {$slot % $slices}] [list $slot $bank $inst]
    }
}
set covered {}
dict for {slice members} $tile_srams {
    set members [lsort -index 1 [lsort -integer -index 0 $members]]
    set west_half [expr {$slice < $slices / 2.0}]
    set slice_left [expr {$core_left + $slice * $slice_width}]
    set slice_right [expr {$slice_left + $slice_width}]
    set columns [expr {([llength $members] + 1) / 2}]
    set index 0
    foreach member $members {
        lassign $member slot bank inst
        lassign [size_of $inst] width height
        set column [expr {$index / 2}]
        set row [expr {$index % 2}]
        if {$columns == 1} {
            set outer_west $west_half
        } else {
            set outer_west [expr {$column == 0}]
        }
        # Columns that meet at an inner slice edge keep a halo between them,
        # because the router reads their obstructions as too close.
        set inner_left [expr {$slice > 0 ? $MACRO_PLACE_HALO / 2 : 0}]
        set inner_right [expr {$slice < $slices - 1 ? $MACRO_PLACE_HALO / 2 : 0}]
        if {$outer_west} {
            set x [step_up [expr {$slice_left + $inner_left}] 0.432]
            set orient MY
        } else {
            set x [step_down [expr {$slice_right - $inner_right - $width}] 0.432]
            set orient R0
        }
        set y [step_up $core_bottom 2.16]
        if {$row == 1} {
            set y [step_up [expr {$y + $height}] 2.16]
        }
        place_fixed $inst $x $y $orient
        lappend covered [list $x [expr {$x + $width}]]
        incr index
    }
}

# Metadata SRAMs
# They stand against the partitions' inner edges, pins to the middle: the
# output metadata SRAM beside u_enc_l23 and write port 1, the source
# metadata SRAM beside u_enc_l1. The middle of the north band then stays
# one open channel for the read path from the pins down to the decoders.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
        continue
    }
    lassign [size_of $inst] width height
    set y [step_down [expr {$partition_top - $height}] 2.16]
    if {[string match *u_omd* [$inst getName]]} {
        place_fixed $inst [step_up [expr {$west_partition_right + $MACRO_PLACE_HALO}] 0.432] $y MY
    } else {
        place_fixed $inst [step_down [expr {$east_partition_left - $MACRO_PLACE_HALO - $width}] 0.432] $y R0
    }
}

# Taps, with rows cut around every macro
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_PLACE_HALO -halo_width_y $MACRO_PLACE_HALO

# Pins
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}
proc span {left right} {
    format "%.2f-%.2f" $left $right
}

# North: the read port in the middle, each write port above its encoder,
# clock and reset beside the read port
set middle [expr {($core_left + $core_right) / 2}]
set read_port [port_names {mem_rd_*}]
set_io_pin_constraint -pin_names [concat $read_port [port_names {clk rst_n}]] \
    -region top:[span [expr {$middle - $READ_PORT_SPAN / 2}] [expr {$middle + $READ_PORT_SPAN / 2}]]
set_io_pin_constraint -pin_names [port_names {mem_wr1_*}] -region top:[span $core_left $west_partition_right]
set_io_pin_constraint -pin_names [port_names {mem_wr0_*}] -region top:[span $east_partition_left $core_right]

# South: AHB-Lite, interrupt, fabric clock and scan, over the widest stretch
# of logic between the tile-buffer columns
set gaps {}
set edge $core_left
foreach cover [lsort -real -index 0 [concat $covered [list [list $core_right $core_right]]]] {
    lassign $cover left right
    if {$left - $edge > 0} {
        lappend gaps [list [expr {$edge + $MACRO_PLACE_HALO}] [expr {$left - $MACRO_PLACE_HALO}]]
    }
    set edge [expr {max($edge, $right)}]
}
set widest [lindex [lsort -real -decreasing -index 2 [lmap gap $gaps { list {*}$gap [expr {[lindex $gap 1] - [lindex $gap 0]}] }]] 0]
set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn irq scan_*}] \
    -region bottom:[span [lindex $widest 0] [lindex $widest 1]]

# West and east: the pass-through bus, bit i of pt_in level with bit i of
# pt_out, over the lower half of the edges on M6
set pairs {}
foreach port [get_ports {pt_in_*}] {
    set name [get_name $port]
    lappend pairs $name [string map {pt_in_ pt_out_} $name]
}
set_io_pin_constraint -pin_names [port_names {pt_in_*}] \
    -region left:[span [expr {$core_bottom + $PASS_THROUGH_LOW}] [expr {$core_bottom + $PASS_THROUGH_HIGH}]]
set_io_pin_constraint -mirrored_pins $pairs
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -min_distance 2 -min_distance_in_tracks

# Pass-through registers
# The neighbour may drive new data on every cycle, valid or not, while the
# stages load only on a valid beat. The leg from the west pins to stage 1 is
# therefore kept short, and stage 1 stands in the first column of logic
# from the west edge, past the tile buffer's SRAMs there. Stage 2 stands
# a quarter of the width in from the east edge, which leaves the leg between
# the stages its whole cycle and the leg to the east pins half of one. Each
# stage is held to a column in the logic between SRAM columns, level with
# the pins, which other cells may share.
proc column_at {x gaps width} {
    set best {}
    foreach gap $gaps {
        lassign $gap left right
        if {$right - $left < $width} {
            continue
        }
        set column [expr {min(max($x - $width / 2, $left), $right - $width)}]
        set distance [expr {abs($column + $width / 2 - $x)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $column]
        }
    }
    lindex $best 1
}
set low [expr {$core_bottom + $PASS_THROUGH_LOW}]
set high [expr {$core_bottom + $PASS_THROUGH_HIGH}]
foreach stage {stage out} place_at [list $PASS_THROUGH_STAGE1_AT $PASS_THROUGH_STAGE2_AT] {
    set left [column_at [expr {$core_left + $place_at * $core_width}] $gaps $PASS_THROUGH_COLUMN]
    set region [odb::dbRegion_create $block pass_through_$stage]
    odb::dbBox_create $region [microns $left] [microns $low] [microns [expr {$left + $PASS_THROUGH_COLUMN}]] [microns $high]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region pass_through_$stage]
    foreach inst [$block getInsts] {
        if {[string match u_pt.${stage}_* [$inst getName]]} {
            $group addInst $inst
        }
    }
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
write_db $build/floorplan/$level.odb
write_def $build/floorplan/$level.def
report_design_area
