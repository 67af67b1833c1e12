name,figure,value
mipg_enc,bench_lanes,4
mipg_enc,bench_tile_cycles,261
mipg_enc,bench_workload_end_ns,3325.8
mipg_enc,bench_workload_start_ns,233.3
mipg_enc,cell_area_um2,4552.63
mipg_enc,core_area_um2,11547.4
mipg_enc,die_area_um2,11781.8
mipg_enc,excepted_endpoints,0
mipg_enc,exceptions,2
mipg_enc,hold_slack_ns,0.007934
mipg_enc,period_ns,0.68
mipg_enc,power_mw,26.0923
mipg_enc,setup_slack_ns,0.026566
mipg_enc,synth_cells,20674
mipg_enc,timed_endpoints,29674
mipg_enc,wire_length_um,189050
