# Power of one level at TT from simulated activity, one report per run

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef

# Typical corner: 0.7 V, 25 C
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    foreach family {AO OA SIMPLE INVBUF SEQ} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib
if {$level eq "mipg"} {
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef build/mipg_enc/views/mipg_enc.lef
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_liberty build/mipg_enc/views/mipg_enc_tt.lib
}

read_def $::env(DEF)
read_sdc constraints/${level}_func.sdc

# Parasitics: extracted when routed, else estimated from the placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "PARASITICS extracted $::env(SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
}

# Each run: name, SAIF and the instance that the SAIF's scope names
foreach {name saif scope} $::env(RUNS) {
    puts "RUN $name $scope"
    read_saif -scope $scope $saif
    report_activity_annotation
    report_power
    puts "END $name"
}
