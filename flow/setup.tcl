# Kit timing views and wire values, read by every stage once the LEF or
# database is in

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level.cfg
source tools/layout.tcl

# The partition's timing views: those of the placed block up to placement,
# those of the routed block from the clock tree on
set partition_views [file join [file dirname $build] mipg_enc views]
if {[info exists ::env(ENC_VIEWS)] && $::env(ENC_VIEWS) ne "none"} {
    set partition_views $::env(ENC_VIEWS)
}

# Standard cells and macros, at SS unless a step names another corner or,
# for hold, several (CORNERS)
set lib_dir $platform/lib/NLDM
proc read_corner {corner args} {
    upvar platform platform level level lib_dir lib_dir
    set kit_corner [string toupper $corner]
    foreach vt {LVT SLVT} {
        foreach lib [list AO_${vt}_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
                OA_${vt}_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
                SEQ_${vt}_${kit_corner}_nldm_220123.lib] {
            read_liberty {*}$args $lib_dir/asap7sc7p5t_$lib
        }
    }
    read_liberty {*}$args $lib_dir/asap7sc7p5t_SEQ_RVT_${kit_corner}_nldm_220123.lib
    read_liberty {*}$args $lib_dir/fakeram7_64x256.lib
    if {$level eq "mipg"} {
        read_liberty {*}$args $lib_dir/fakeram7_256x32.lib
        read_liberty {*}$args $::partition_views/mipg_enc_$corner.lib
    }
}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        read_corner $corner -corner $corner
    }
} else {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
    read_corner $corner
}

# M8 and M9 carry only the grid, and the kit gives them no resistance.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set_thread_count 4

# Cells that repair keeps out, as in synthesis; the scan flops are allowed
# here.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFHQN* DFFL* DFFASR* DHL* DLL* ICG* *_ASAP7_75t_R]

# Hold repair may use the delay cells. One of them stands in for three or
# four buffers at FF, where the top's hold misses are. They are allowed
# only around hold repair: left to setup repair and repair_design, they
# went into the pass-through's long legs as slow buffers (top-31, placed).
set hold_delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_SL}]
