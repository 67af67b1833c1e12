# Verilog netlist of one level's DEF, for gate-level simulation and power

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {$level eq "mipg"} {
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef build/mipg_enc/views/mipg_enc.lef
}
read_def $::env(DEF)
if {[[ord::get_db_block] getName] ne $level} {
    puts "ERROR $::env(DEF) holds [[ord::get_db_block] getName], not $level"
    exit 1
}
write_verilog $::env(NETLIST)
