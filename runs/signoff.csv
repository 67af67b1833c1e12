name,figure,value
mipg,bench_checker_interval_1,261
mipg,bench_checker_interval_2,261
mipg,bench_checker_interval_3,261
mipg,bench_checker_interval_4,261
mipg,bench_checker_interval_5,261
mipg,bench_checker_interval_6,261
mipg,bench_checker_interval_7,262
mipg,bench_checker_tile_cycles,261.14
mipg,bench_half_detail_interval_1,261
mipg,bench_half_detail_interval_2,261
mipg,bench_half_detail_interval_3,261
mipg,bench_half_detail_interval_4,261
mipg,bench_half_detail_interval_5,261
mipg,bench_half_detail_interval_6,261
mipg,bench_half_detail_interval_7,262
mipg,bench_half_detail_tile_cycles,261.14
mipg,bench_idle_end_ns,3380.8
mipg,bench_idle_start_ns,660.8
mipg,bench_lanes,4
mipg,bench_quarter_end_ns,11628.3
mipg,bench_quarter_start_ns,169.6
mipg,bench_quarter_tile_cycles,1032.8
mipg,bench_regions_7711_interval_1,261
mipg,bench_regions_7711_interval_2,261
mipg,bench_regions_7711_interval_3,261
mipg,bench_regions_7711_interval_4,261
mipg,bench_regions_7711_interval_5,261
mipg,bench_regions_7711_interval_6,261
mipg,bench_regions_7711_interval_7,262
mipg,bench_regions_7711_tile_cycles,261.14
mipg,bench_tile_cycles,261
mipg,bench_workload_end_ns,3322.1
mipg,bench_workload_start_ns,233.3
mipg,cell_area_um2,23981.7
mipg,core_area_um2,80838.1
mipg,die_area_um2,82105.2
mipg,excepted_endpoints,1216
mipg,exceptions,14
mipg,hold_slack_ns,0.005034
mipg,max_delays_ns,0.68
mipg,period_ns,0.68
mipg,power_mw,203.214
mipg,setup_slack_ns,0.017134
mipg,synth_cells,112606
mipg,tile_interval_excess_cycles,-11
mipg,timed_endpoints,122530
mipg,wire_length_um,1.39253e+06
mipg_enc,bench_checker_interval_1,261
mipg_enc,bench_checker_interval_2,261
mipg_enc,bench_checker_interval_3,261
mipg_enc,bench_checker_interval_4,261
mipg_enc,bench_checker_interval_5,261
mipg_enc,bench_checker_interval_6,261
mipg_enc,bench_checker_interval_7,262
mipg_enc,bench_checker_tile_cycles,261.14
mipg_enc,bench_half_detail_interval_1,261
mipg_enc,bench_half_detail_interval_2,261
mipg_enc,bench_half_detail_interval_3,261
mipg_enc,bench_half_detail_interval_4,261
mipg_enc,bench_half_detail_interval_5,261
mipg_enc,bench_half_detail_interval_6,261
mipg_enc,bench_half_detail_interval_7,262
mipg_enc,bench_half_detail_tile_cycles,261.14
mipg_enc,bench_idle_end_ns,3380.8
mipg_enc,bench_idle_start_ns,660.8
mipg_enc,bench_lanes,4
mipg_enc,bench_quarter_end_ns,11628.3
mipg_enc,bench_quarter_start_ns,169.6
mipg_enc,bench_quarter_tile_cycles,1032.8
mipg_enc,bench_regions_7711_interval_1,261
mipg_enc,bench_regions_7711_interval_2,261
mipg_enc,bench_regions_7711_interval_3,261
mipg_enc,bench_regions_7711_interval_4,261
mipg_enc,bench_regions_7711_interval_5,261
mipg_enc,bench_regions_7711_interval_6,261
mipg_enc,bench_regions_7711_interval_7,262
mipg_enc,bench_regions_7711_tile_cycles,261.14
mipg_enc,bench_tile_cycles,261
mipg_enc,bench_workload_end_ns,3322.1
mipg_enc,bench_workload_start_ns,233.3
mipg_enc,cell_area_um2,4435.51
mipg_enc,core_area_um2,11547.4
mipg_enc,die_area_um2,11781.8
mipg_enc,excepted_endpoints,0
mipg_enc,exceptions,2
mipg_enc,hold_slack_ns,0.007839
mipg_enc,period_ns,0.68
mipg_enc,power_mw,25.0263
mipg_enc,setup_slack_ns,0.023452
mipg_enc,synth_cells,20653
mipg_enc,timed_endpoints,29680
mipg_enc,wire_length_um,198332
