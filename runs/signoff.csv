name,figure,value
mipg,bench_busy_latency_bound_ns,7.72
mipg,bench_busy_latency_worst_ns,5
mipg,bench_checker_interval_1,261
mipg,bench_checker_interval_2,261
mipg,bench_checker_interval_3,261
mipg,bench_checker_interval_4,261
mipg,bench_checker_interval_5,261
mipg,bench_checker_interval_6,261
mipg,bench_checker_interval_7,262
mipg,bench_checker_tile_cycles,261.14
mipg,bench_done_latency_bound_ns,7.15
mipg,bench_done_latency_worst_ns,5.108
mipg,bench_done_reset_failures,0
mipg,bench_done_reset_trials,64
mipg,bench_fault_code9_reset_done,28
mipg,bench_fault_code9_reset_done_without_error,0
mipg,bench_fault_code9_reset_lost,4
mipg,bench_fault_code9_reset_other,0
mipg,bench_fault_code9_reset_trials,32
mipg,bench_fault_width9_reset_done,32
mipg,bench_fault_width9_reset_done_without_error,0
mipg,bench_fault_width9_reset_lost,0
mipg,bench_fault_width9_reset_other,0
mipg,bench_fault_width9_reset_trials,32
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
mipg,bench_lone_sector_gaps_ready100_cycles,10765
mipg,bench_lone_sector_gaps_ready100_limit,73585
mipg,bench_lone_sector_gaps_ready100_longest_silence,133
mipg,bench_lone_sector_gaps_ready100_read_requests,1840
mipg,bench_lone_sector_gaps_ready100_single_requests,143
mipg,bench_lone_sector_gaps_ready20_cycles,13873
mipg,bench_lone_sector_gaps_ready20_limit,94807
mipg,bench_lone_sector_gaps_ready20_longest_silence,113
mipg,bench_lone_sector_gaps_ready20_read_requests,1821
mipg,bench_lone_sector_gaps_ready20_single_requests,105
mipg,bench_lone_sector_gaps_ready5_cycles,40976
mipg,bench_lone_sector_gaps_ready5_limit,174390
mipg,bench_lone_sector_gaps_ready5_longest_silence,111
mipg,bench_lone_sector_gaps_ready5_read_requests,1810
mipg,bench_lone_sector_gaps_ready5_single_requests,83
mipg,bench_quarter_end_ns,11624.6
mipg,bench_quarter_start_ns,169.6
mipg,bench_quarter_tile_cycles,1032.47
mipg,bench_raw_bottom_latency1_interval_1,261
mipg,bench_raw_bottom_latency1_interval_10,261
mipg,bench_raw_bottom_latency1_interval_11,261
mipg,bench_raw_bottom_latency1_interval_12,261
mipg,bench_raw_bottom_latency1_interval_13,261
mipg,bench_raw_bottom_latency1_interval_14,261
mipg,bench_raw_bottom_latency1_interval_15,262
mipg,bench_raw_bottom_latency1_interval_2,261
mipg,bench_raw_bottom_latency1_interval_3,261
mipg,bench_raw_bottom_latency1_interval_4,261
mipg,bench_raw_bottom_latency1_interval_5,261
mipg,bench_raw_bottom_latency1_interval_6,261
mipg,bench_raw_bottom_latency1_interval_7,261
mipg,bench_raw_bottom_latency1_interval_8,261
mipg,bench_raw_bottom_latency1_interval_9,261
mipg,bench_raw_bottom_latency1_read_requests,2064
mipg,bench_raw_bottom_latency1_single_requests,16
mipg,bench_raw_bottom_latency1_tile_cycles,261.07
mipg,bench_raw_bottom_latency40_interval_1,261
mipg,bench_raw_bottom_latency40_interval_10,261
mipg,bench_raw_bottom_latency40_interval_11,261
mipg,bench_raw_bottom_latency40_interval_12,261
mipg,bench_raw_bottom_latency40_interval_13,261
mipg,bench_raw_bottom_latency40_interval_14,261
mipg,bench_raw_bottom_latency40_interval_15,262
mipg,bench_raw_bottom_latency40_interval_2,261
mipg,bench_raw_bottom_latency40_interval_3,261
mipg,bench_raw_bottom_latency40_interval_4,261
mipg,bench_raw_bottom_latency40_interval_5,261
mipg,bench_raw_bottom_latency40_interval_6,261
mipg,bench_raw_bottom_latency40_interval_7,261
mipg,bench_raw_bottom_latency40_interval_8,261
mipg,bench_raw_bottom_latency40_interval_9,261
mipg,bench_raw_bottom_latency40_read_requests,2064
mipg,bench_raw_bottom_latency40_single_requests,16
mipg,bench_raw_bottom_latency40_tile_cycles,261.07
mipg,bench_raw_checker_latency1_interval_1,261
mipg,bench_raw_checker_latency1_interval_10,261
mipg,bench_raw_checker_latency1_interval_11,261
mipg,bench_raw_checker_latency1_interval_12,261
mipg,bench_raw_checker_latency1_interval_13,261
mipg,bench_raw_checker_latency1_interval_14,261
mipg,bench_raw_checker_latency1_interval_15,262
mipg,bench_raw_checker_latency1_interval_2,261
mipg,bench_raw_checker_latency1_interval_3,261
mipg,bench_raw_checker_latency1_interval_4,261
mipg,bench_raw_checker_latency1_interval_5,261
mipg,bench_raw_checker_latency1_interval_6,261
mipg,bench_raw_checker_latency1_interval_7,261
mipg,bench_raw_checker_latency1_interval_8,261
mipg,bench_raw_checker_latency1_interval_9,261
mipg,bench_raw_checker_latency1_read_requests,2064
mipg,bench_raw_checker_latency1_single_requests,16
mipg,bench_raw_checker_latency1_tile_cycles,261.07
mipg,bench_raw_checker_latency40_interval_1,261
mipg,bench_raw_checker_latency40_interval_10,261
mipg,bench_raw_checker_latency40_interval_11,261
mipg,bench_raw_checker_latency40_interval_12,261
mipg,bench_raw_checker_latency40_interval_13,261
mipg,bench_raw_checker_latency40_interval_14,261
mipg,bench_raw_checker_latency40_interval_15,262
mipg,bench_raw_checker_latency40_interval_2,261
mipg,bench_raw_checker_latency40_interval_3,261
mipg,bench_raw_checker_latency40_interval_4,261
mipg,bench_raw_checker_latency40_interval_5,261
mipg,bench_raw_checker_latency40_interval_6,261
mipg,bench_raw_checker_latency40_interval_7,261
mipg,bench_raw_checker_latency40_interval_8,261
mipg,bench_raw_checker_latency40_interval_9,261
mipg,bench_raw_checker_latency40_read_requests,2064
mipg,bench_raw_checker_latency40_single_requests,16
mipg,bench_raw_checker_latency40_tile_cycles,261.07
mipg,bench_raw_left_latency1_interval_1,261
mipg,bench_raw_left_latency1_interval_10,261
mipg,bench_raw_left_latency1_interval_11,261
mipg,bench_raw_left_latency1_interval_12,261
mipg,bench_raw_left_latency1_interval_13,261
mipg,bench_raw_left_latency1_interval_14,261
mipg,bench_raw_left_latency1_interval_15,262
mipg,bench_raw_left_latency1_interval_2,261
mipg,bench_raw_left_latency1_interval_3,261
mipg,bench_raw_left_latency1_interval_4,261
mipg,bench_raw_left_latency1_interval_5,261
mipg,bench_raw_left_latency1_interval_6,261
mipg,bench_raw_left_latency1_interval_7,261
mipg,bench_raw_left_latency1_interval_8,261
mipg,bench_raw_left_latency1_interval_9,261
mipg,bench_raw_left_latency1_read_requests,2064
mipg,bench_raw_left_latency1_single_requests,16
mipg,bench_raw_left_latency1_tile_cycles,261.07
mipg,bench_raw_left_latency40_interval_1,261
mipg,bench_raw_left_latency40_interval_10,261
mipg,bench_raw_left_latency40_interval_11,261
mipg,bench_raw_left_latency40_interval_12,261
mipg,bench_raw_left_latency40_interval_13,261
mipg,bench_raw_left_latency40_interval_14,261
mipg,bench_raw_left_latency40_interval_15,262
mipg,bench_raw_left_latency40_interval_2,261
mipg,bench_raw_left_latency40_interval_3,261
mipg,bench_raw_left_latency40_interval_4,261
mipg,bench_raw_left_latency40_interval_5,261
mipg,bench_raw_left_latency40_interval_6,261
mipg,bench_raw_left_latency40_interval_7,261
mipg,bench_raw_left_latency40_interval_8,261
mipg,bench_raw_left_latency40_interval_9,261
mipg,bench_raw_left_latency40_read_requests,2064
mipg,bench_raw_left_latency40_single_requests,16
mipg,bench_raw_left_latency40_tile_cycles,261.07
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
mipg,cell_area_um2,23873.8
mipg,core_area_um2,80838.1
mipg,die_area_um2,82105.2
mipg,excepted_endpoints,1216
mipg,exceptions,14
mipg,hold_slack_ns,0.004535
mipg,max_delays_ns,0.68
mipg,period_ns,0.68
mipg,power_mw,202.469
mipg,setup_slack_ns,0.021355
mipg,synth_cells,112580
mipg,tile_interval_excess_cycles,-11
mipg,timed_endpoints,122512
mipg,wire_length_um,1.34804e+06
mipg_enc,bench_busy_latency_bound_ns,7.72
mipg_enc,bench_busy_latency_worst_ns,5
mipg_enc,bench_checker_interval_1,261
mipg_enc,bench_checker_interval_2,261
mipg_enc,bench_checker_interval_3,261
mipg_enc,bench_checker_interval_4,261
mipg_enc,bench_checker_interval_5,261
mipg_enc,bench_checker_interval_6,261
mipg_enc,bench_checker_interval_7,262
mipg_enc,bench_checker_tile_cycles,261.14
mipg_enc,bench_done_latency_bound_ns,7.15
mipg_enc,bench_done_latency_worst_ns,5.108
mipg_enc,bench_done_reset_failures,0
mipg_enc,bench_done_reset_trials,64
mipg_enc,bench_fault_code9_reset_done,28
mipg_enc,bench_fault_code9_reset_done_without_error,0
mipg_enc,bench_fault_code9_reset_lost,4
mipg_enc,bench_fault_code9_reset_other,0
mipg_enc,bench_fault_code9_reset_trials,32
mipg_enc,bench_fault_width9_reset_done,32
mipg_enc,bench_fault_width9_reset_done_without_error,0
mipg_enc,bench_fault_width9_reset_lost,0
mipg_enc,bench_fault_width9_reset_other,0
mipg_enc,bench_fault_width9_reset_trials,32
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
mipg_enc,bench_lone_sector_gaps_ready100_cycles,10765
mipg_enc,bench_lone_sector_gaps_ready100_limit,73585
mipg_enc,bench_lone_sector_gaps_ready100_longest_silence,133
mipg_enc,bench_lone_sector_gaps_ready100_read_requests,1840
mipg_enc,bench_lone_sector_gaps_ready100_single_requests,143
mipg_enc,bench_lone_sector_gaps_ready20_cycles,13873
mipg_enc,bench_lone_sector_gaps_ready20_limit,94807
mipg_enc,bench_lone_sector_gaps_ready20_longest_silence,113
mipg_enc,bench_lone_sector_gaps_ready20_read_requests,1821
mipg_enc,bench_lone_sector_gaps_ready20_single_requests,105
mipg_enc,bench_lone_sector_gaps_ready5_cycles,40976
mipg_enc,bench_lone_sector_gaps_ready5_limit,174390
mipg_enc,bench_lone_sector_gaps_ready5_longest_silence,111
mipg_enc,bench_lone_sector_gaps_ready5_read_requests,1810
mipg_enc,bench_lone_sector_gaps_ready5_single_requests,83
mipg_enc,bench_quarter_end_ns,11624.6
mipg_enc,bench_quarter_start_ns,169.6
mipg_enc,bench_quarter_tile_cycles,1032.47
mipg_enc,bench_raw_bottom_latency1_interval_1,261
mipg_enc,bench_raw_bottom_latency1_interval_10,261
mipg_enc,bench_raw_bottom_latency1_interval_11,261
mipg_enc,bench_raw_bottom_latency1_interval_12,261
mipg_enc,bench_raw_bottom_latency1_interval_13,261
mipg_enc,bench_raw_bottom_latency1_interval_14,261
mipg_enc,bench_raw_bottom_latency1_interval_15,262
mipg_enc,bench_raw_bottom_latency1_interval_2,261
mipg_enc,bench_raw_bottom_latency1_interval_3,261
mipg_enc,bench_raw_bottom_latency1_interval_4,261
mipg_enc,bench_raw_bottom_latency1_interval_5,261
mipg_enc,bench_raw_bottom_latency1_interval_6,261
mipg_enc,bench_raw_bottom_latency1_interval_7,261
mipg_enc,bench_raw_bottom_latency1_interval_8,261
mipg_enc,bench_raw_bottom_latency1_interval_9,261
mipg_enc,bench_raw_bottom_latency1_read_requests,2064
mipg_enc,bench_raw_bottom_latency1_single_requests,16
mipg_enc,bench_raw_bottom_latency1_tile_cycles,261.07
mipg_enc,bench_raw_bottom_latency40_interval_1,261
mipg_enc,bench_raw_bottom_latency40_interval_10,261
mipg_enc,bench_raw_bottom_latency40_interval_11,261
mipg_enc,bench_raw_bottom_latency40_interval_12,261
mipg_enc,bench_raw_bottom_latency40_interval_13,261
mipg_enc,bench_raw_bottom_latency40_interval_14,261
mipg_enc,bench_raw_bottom_latency40_interval_15,262
mipg_enc,bench_raw_bottom_latency40_interval_2,261
mipg_enc,bench_raw_bottom_latency40_interval_3,261
mipg_enc,bench_raw_bottom_latency40_interval_4,261
mipg_enc,bench_raw_bottom_latency40_interval_5,261
mipg_enc,bench_raw_bottom_latency40_interval_6,261
mipg_enc,bench_raw_bottom_latency40_interval_7,261
mipg_enc,bench_raw_bottom_latency40_interval_8,261
mipg_enc,bench_raw_bottom_latency40_interval_9,261
mipg_enc,bench_raw_bottom_latency40_read_requests,2064
mipg_enc,bench_raw_bottom_latency40_single_requests,16
mipg_enc,bench_raw_bottom_latency40_tile_cycles,261.07
mipg_enc,bench_raw_checker_latency1_interval_1,261
mipg_enc,bench_raw_checker_latency1_interval_10,261
mipg_enc,bench_raw_checker_latency1_interval_11,261
mipg_enc,bench_raw_checker_latency1_interval_12,261
mipg_enc,bench_raw_checker_latency1_interval_13,261
mipg_enc,bench_raw_checker_latency1_interval_14,261
mipg_enc,bench_raw_checker_latency1_interval_15,262
mipg_enc,bench_raw_checker_latency1_interval_2,261
mipg_enc,bench_raw_checker_latency1_interval_3,261
mipg_enc,bench_raw_checker_latency1_interval_4,261
mipg_enc,bench_raw_checker_latency1_interval_5,261
mipg_enc,bench_raw_checker_latency1_interval_6,261
mipg_enc,bench_raw_checker_latency1_interval_7,261
mipg_enc,bench_raw_checker_latency1_interval_8,261
mipg_enc,bench_raw_checker_latency1_interval_9,261
mipg_enc,bench_raw_checker_latency1_read_requests,2064
mipg_enc,bench_raw_checker_latency1_single_requests,16
mipg_enc,bench_raw_checker_latency1_tile_cycles,261.07
mipg_enc,bench_raw_checker_latency40_interval_1,261
mipg_enc,bench_raw_checker_latency40_interval_10,261
mipg_enc,bench_raw_checker_latency40_interval_11,261
mipg_enc,bench_raw_checker_latency40_interval_12,261
mipg_enc,bench_raw_checker_latency40_interval_13,261
mipg_enc,bench_raw_checker_latency40_interval_14,261
mipg_enc,bench_raw_checker_latency40_interval_15,262
mipg_enc,bench_raw_checker_latency40_interval_2,261
mipg_enc,bench_raw_checker_latency40_interval_3,261
mipg_enc,bench_raw_checker_latency40_interval_4,261
mipg_enc,bench_raw_checker_latency40_interval_5,261
mipg_enc,bench_raw_checker_latency40_interval_6,261
mipg_enc,bench_raw_checker_latency40_interval_7,261
mipg_enc,bench_raw_checker_latency40_interval_8,261
mipg_enc,bench_raw_checker_latency40_interval_9,261
mipg_enc,bench_raw_checker_latency40_read_requests,2064
mipg_enc,bench_raw_checker_latency40_single_requests,16
mipg_enc,bench_raw_checker_latency40_tile_cycles,261.07
mipg_enc,bench_raw_left_latency1_interval_1,261
mipg_enc,bench_raw_left_latency1_interval_10,261
mipg_enc,bench_raw_left_latency1_interval_11,261
mipg_enc,bench_raw_left_latency1_interval_12,261
mipg_enc,bench_raw_left_latency1_interval_13,261
mipg_enc,bench_raw_left_latency1_interval_14,261
mipg_enc,bench_raw_left_latency1_interval_15,262
mipg_enc,bench_raw_left_latency1_interval_2,261
mipg_enc,bench_raw_left_latency1_interval_3,261
mipg_enc,bench_raw_left_latency1_interval_4,261
mipg_enc,bench_raw_left_latency1_interval_5,261
mipg_enc,bench_raw_left_latency1_interval_6,261
mipg_enc,bench_raw_left_latency1_interval_7,261
mipg_enc,bench_raw_left_latency1_interval_8,261
mipg_enc,bench_raw_left_latency1_interval_9,261
mipg_enc,bench_raw_left_latency1_read_requests,2064
mipg_enc,bench_raw_left_latency1_single_requests,16
mipg_enc,bench_raw_left_latency1_tile_cycles,261.07
mipg_enc,bench_raw_left_latency40_interval_1,261
mipg_enc,bench_raw_left_latency40_interval_10,261
mipg_enc,bench_raw_left_latency40_interval_11,261
mipg_enc,bench_raw_left_latency40_interval_12,261
mipg_enc,bench_raw_left_latency40_interval_13,261
mipg_enc,bench_raw_left_latency40_interval_14,261
mipg_enc,bench_raw_left_latency40_interval_15,262
mipg_enc,bench_raw_left_latency40_interval_2,261
mipg_enc,bench_raw_left_latency40_interval_3,261
mipg_enc,bench_raw_left_latency40_interval_4,261
mipg_enc,bench_raw_left_latency40_interval_5,261
mipg_enc,bench_raw_left_latency40_interval_6,261
mipg_enc,bench_raw_left_latency40_interval_7,261
mipg_enc,bench_raw_left_latency40_interval_8,261
mipg_enc,bench_raw_left_latency40_interval_9,261
mipg_enc,bench_raw_left_latency40_read_requests,2064
mipg_enc,bench_raw_left_latency40_single_requests,16
mipg_enc,bench_raw_left_latency40_tile_cycles,261.07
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
mipg_enc,cell_area_um2,4440.97
mipg_enc,core_area_um2,11547.4
mipg_enc,die_area_um2,11781.8
mipg_enc,excepted_endpoints,0
mipg_enc,exceptions,2
mipg_enc,hold_slack_ns,0.008243
mipg_enc,period_ns,0.68
mipg_enc,power_mw,25.0335
mipg_enc,setup_slack_ns,0.023059
mipg_enc,synth_cells,20653
mipg_enc,timed_endpoints,29680
mipg_enc,wire_length_um,198528
