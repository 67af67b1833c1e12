# Picture of a layout, for the documents

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build $::env(BUILD)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x32.lef
if {$level eq "mipg"} {
    read_lef [file join [file dirname $build] mipg_enc abstract mipg_enc.lef]
}
read_def $build/$stage/$level.def

# Without the grid, which would hide the cells and wires at this size.
# Cells narrower than a pixel are not drawn, so the picture is made large
# and scaled down afterwards.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$stage/${level}_full.png
