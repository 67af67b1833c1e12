run,level,lanes,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,placement_overflow,drc,core_area_um2,placed_cell_area_um2,synth_cells,record
enc-1,mipg_enc,,place,-33.9,-1152.5,,,,11673,,22480,enc_first_placement.rst
enc-2,mipg_enc,,place,5.4,0.0,,,,11477,,20324,enc_first_placement.rst
enc-3,mipg_enc,,place,13.1,0.0,8.3,0.099,,11505,4278,20291,enc_outline.rst
top-synth-1,mipg,8,synth,-129,,,,,,,155857,top_trial_synthesis.rst
top-synth-1,mipg,4,synth,-129,,,,,,,98035,top_trial_synthesis.rst
top-synth-2,mipg,8,synth,-21,,,,,,,155874,top_trial_synthesis.rst
top-synth-3,mipg,8,synth,-43,,,,,,,160814,top_trial_synthesis.rst
top-synth-3,mipg,4,synth,-14,,,,,,,110489,top_trial_synthesis.rst
top-1,mipg,8,place (failed check),-23.0,,,0.099,,85566,,155874,top_first_placement.rst
top-2,mipg,8,place,-19.3,-19.3,,0.099,,85566,,155874,top_first_placement.rst
top-3,mipg,8,place,22.9,0.0,7.2,0.098,,85566,31535,160814,top_first_placement.rst
enc-4,mipg_enc,,place,14.9,0.0,2.8,0.099,,11547,4297,20461,adder_cells.rst
top-4,mipg,4,place,12.5,0.0,4.0,0.095,,74743,25258,110489,top_lanes4.rst
top-5,mipg,4,place,-15.6,-24.0,4.1,0.096,,74743,25410,111388,adder_cells.rst
top-6,mipg,4,place,19.3,0.0,3.8,0.096,,76244,24698,112091,adder_cells.rst
top-7,mipg,4,place,-8.9,-26.0,8.0,0.096,,76244,24147,112091,top_lanes4.rst
top-8,mipg,4,place,9.8,0.0,13.8,0.096,,76244,23286,112046,top_lanes4.rst
enc-4,mipg_enc,,cts,-52.9,-18539.5,4.2,,,11547,,20461,enc_first_cts.rst
top-9,mipg,4,place,19.2,0.0,7.9,0.097,,76244,24036,112509,top_lanes4.rst
bench-lanes,mipg,4/8,bench,,,,,,,,,bench_lanes.rst
power-1,mipg,4,place (estimate),,,,,,,,,power_estimate.rst
enc-5,mipg_enc,,place,7.4,0.0,3.6,,,11547,4313,20721,enc_clock_tree.rst
enc-5,mipg_enc,,cts,-39.3,-7045.0,9.6,,,11547,,20721,enc_clock_tree.rst
enc-6,mipg_enc,,cts,-19.2,-2788.3,10.0,,,11547,,20721,enc_clock_tree.rst
enc-7,mipg_enc,,cts,0.2,0.0,10.0,,,11547,,20676,enc_clock_tree.rst
enc-8,mipg_enc,,cts,-5.3,-16.8,10.1,,,11547,,20676,enc_clock_tree.rst
enc-9,mipg_enc,,place,16.0,0.0,2.3,,,11547,4257,20676,enc_clock_tree.rst
enc-9,mipg_enc,,cts,16.4,0.0,10.0,,,11547,4530,20676,enc_clock_tree.rst
enc-9,mipg_enc,,grt,5.4,0.0,10.0,,,11547,4586,20676,enc_route.rst
enc-9,mipg_enc,,final,9.3,0.0,8.8,,0,11547,4586,20676,enc_route.rst
enc-10,mipg_enc,,place,32.0,0.0,2.4,,,11547,4262,20676,enc_route.rst
enc-10,mipg_enc,,cts,8.7,0.0,10.0,,,11547,4536,20676,enc_route.rst
enc-10,mipg_enc,,grt,11.4,0.0,10.0,,,11547,4590,20676,enc_route.rst
enc-10,mipg_enc,,final,19.8,0.0,8.2,,0,11547,4590,20676,enc_route.rst
top-10,mipg,4,place,-31.2,-81.2,7.9,,,76244,,112341,top_placement_scan.rst
top-11,mipg,4,place,-142.0,-4853.8,13.8,,,76244,,,top_placement_scan.rst
top-12,mipg,4,place,-72.7,-171.8,7.8,,,76244,,,top_placement_scan.rst
top-13,mipg,4,place,22.7,0.0,7.9,,,76244,,112035,top_placement_scan.rst
top-13,mipg,4,cts,11.9,0.0,1.7,,,76244,,112035,top_clock_tree_route.rst
top-14,mipg,4,place,19.3,0.0,14.0,,,76244,,112217,top_placement_scan.rst
top-14,mipg,4,cts,-29.9,-1035.9,10.0,,,76244,,112217,top_clock_tree_route.rst
top-14,mipg,4,grt,-49.4,-1866.1,-25.0,,,76244,,112217,top_clock_tree_route.rst
top-15,mipg,4,cts,2.7,0.0,10.0,,,76244,,112217,top_clock_tree_route.rst
top-15,mipg,4,grt (failed),-136.3,-1596.9,,,,76244,,112217,top_clock_tree_route.rst
top-16,mipg,4,place,-31.6,-303.6,13.8,,,76244,,112217,top_clock_tree_route.rst
top-16,mipg,4,cts,-81.7,-2256.0,1.4,,,76244,,112217,top_clock_tree_route.rst
top-16,mipg,4,grt,-93.5,-28478.1,2.4,,,76244,,112217,top_clock_tree_route.rst
enc-signoff-1,mipg_enc,,signoff,26.6,0.0,7.9,0,0,11547,4553,20671,enc_signoff.rst
enc-11,mipg_enc,,place,17.2,0.0,10.8,,,11547,,20676,enc_second_signoff.rst
enc-11,mipg_enc,,cts,25.4,0.0,10.0,,,11547,,20676,enc_second_signoff.rst
enc-11,mipg_enc,,grt,16.3,0.0,10.0,,,11547,,20676,enc_second_signoff.rst
enc-11,mipg_enc,,final,19.9,0.0,8.6,,0,11547,,20676,enc_second_signoff.rst
enc-signoff-2,mipg_enc,,signoff,23.7,0.0,8.6,,0,11547,4469,20674,enc_second_signoff.rst
enc-12,mipg_enc,,final,21.9,0.0,9.2,,0,11547,,20676,enc_second_signoff.rst
top-17,mipg,4,place,19.8,0.0,12.5,,,76244,,112418,top_first_route.rst
top-17,mipg,4,cts,2.0,0.0,10.0,,,76244,,112418,top_first_route.rst
top-17,mipg,4,grt,-16.0,-123.3,10.0,,,76244,,112418,top_first_route.rst
top-17,mipg,4,drt,,,,,8,76244,,112418,top_first_route.rst
top-18,mipg,4,cts,0.2,0.0,10.0,,,76244,,112418,top_first_route.rst
top-18,mipg,4,grt,8.6,0.0,5.3,,,76244,,112418,top_first_route.rst
top-18,mipg,4,final,9.0,0.0,4.7,,8,76244,,112418,top_first_route.rst
top-19,mipg,4,place,-134.4,-7527.5,15.8,,,76244,,112418,top_first_route.rst
top-19,mipg,4,cts,-0.4,-0.4,9.7,,,76244,,112418,top_first_route.rst
top-19,mipg,4,grt,-26.3,-236.8,10.0,,,76244,,112418,top_first_route.rst
top-19,mipg,4,final,2.7,0.0,4.5,,0,76244,,112418,top_first_route.rst
power-2,mipg,4,final (routed),,,,,,,,,power_units.rst
enc-signoff-3,mipg_enc,,signoff,27.3,0.0,8.7,,0,11547,4448,20674,enc_second_signoff.rst
top-signoff-1,mipg,4,signoff (parts),6.9,0.0,6.2,,,76244,24308,112406,top_first_route.rst
enc-13,mipg_enc,,final,17.5,0.0,8.9,,0,11547,,20676,enc_second_signoff.rst
enc-signoff-4,mipg_enc,,signoff (parts),23.0,0.0,8.5,,0,11547,,20676,enc_second_signoff.rst
top-22,mipg,4,place,2.6,0.0,17.2,,,76244,,112418,top_signoff.rst
top-22,mipg,4,cts,-32.2,-32.5,10.0,,,76244,,112418,top_signoff.rst
top-22,mipg,4,grt,-9.7,-33.3,10.0,,,76244,,112418,top_signoff.rst
top-22,mipg,4,final,-7.4,-26.4,8.2,,0,76244,,112418,top_signoff.rst
top-signoff-2,mipg,4,signoff (slack and ir),6.3,0.0,8.7,,,76244,,112418,top_signoff.rst
top-25,mipg,4,place,8.0,0.0,12.4,,,82399,,112418,top_outline.rst
top-25,mipg,4,cts,-202.8,-202.8,9.9,,,82399,,112418,top_outline.rst
top-25,mipg,4,final,-101.2,,3.1,,0,82399,,112418,top_outline.rst
top-26,mipg,4,place,24.5,0.0,9.1,,,80838,,112418,top_outline.rst
top-26,mipg,4,cts,6.1,0.0,10.0,,,80838,,112418,top_outline.rst
top-26,mipg,4,final,10.5,0.0,6.8,,0,80838,,112418,top_outline.rst
top-27,mipg,4,place,-78.9,-2775.3,14.6,,,80838,,112525,power_enables.rst
top-27,mipg,4,cts,1.6,0.0,10.0,,,80838,,112525,sram_branches.rst
top-27,mipg,4,final,-0.8,,9.1,,0,80838,,112525,sram_branches.rst
top-30,mipg,4,cts,2.5,0.0,10.0,,,80838,,112525,sram_branches.rst
top-30,mipg,4,final,9.5,0.0,8.6,,0,80838,,112525,sram_branches.rst
enc-14,mipg_enc,,final,20.2,0.0,8.9,,0,11547,,20674,sram_branches.rst
enc-signoff-5,mipg_enc,,signoff,24.3,0.0,8.5,,0,11547,,20674,top_whole_signoff.rst
top-signoff-3,mipg,4,signoff,14.2,0.0,8.1,,0,80838,,112525,top_whole_signoff.rst
enc-17,mipg_enc,,final,15.5,0.0,7.6,,0,11547,,20653,top_whole_signoff.rst
top-34,mipg,4,place,-98.9,-214.6,9.3,,,80838,,112701,top_whole_signoff.rst
top-34,mipg,4,cts,1.3,0.0,10.0,,,80838,,112701,top_whole_signoff.rst
top-34,mipg,4,final,11.8,0.0,7.6,,0,80838,,112701,top_whole_signoff.rst
enc-18,mipg_enc,,final,15.5,0.0,7.6,,0,11547,,20653,top_whole_signoff.rst
top-35,mipg,4,final,11.8,0.0,7.6,,0,80838,,112701,top_whole_signoff.rst
enc-signoff-9,mipg_enc,,signoff,21.5,0.0,7.5,,0,11547,,20653,top_whole_signoff.rst
top-signoff-4,mipg,4,signoff,17.5,0.0,7.3,,0,80838,,112701,top_whole_signoff.rst
top-36a,mipg,4,place,20.8,0.0,3.8,,,80838,,112701,top_power_placement.rst
top-36b,mipg,4,place,25.4,0.0,10.4,,,80838,,112701,top_power_placement.rst
enc-19,mipg_enc,,final,10.0,0.0,8.8,,0,11547,,20653,top_power_placement.rst
top-36,mipg,4,place,18.2,0.0,9.4,,,80838,,112701,top_power_placement.rst
top-36,mipg,4,cts,11.8,0.0,8.7,,,80838,,112701,top_power_placement.rst
top-36,mipg,4,final,0.7,0.0,8.1,,0,80838,,112701,top_power_placement.rst
enc-20,mipg_enc,,final,17.7,0.0,8.5,,0,11547,,20653,top_power_placement.rst
top-37,mipg,4,place,18.2,0.0,9.4,,,80838,,112701,top_power_placement.rst
top-37,mipg,4,cts,2.5,0.0,8.6,,,80838,,112701,top_power_placement.rst
top-37,mipg,4,final,2.8,0.0,8.2,,0,80838,,112701,top_power_placement.rst
enc-21,mipg_enc,,final,22.1,0.0,7.6,,0,11547,,20653,top_power_placement.rst
top-38,mipg,4,cts,1.2,0.0,10.0,,,80838,,112701,top_power_placement.rst
top-38,mipg,4,final,5.1,0.0,7.6,,0,80838,,112701,top_power_placement.rst
enc-signoff-10,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,top_power_placement.rst
top-signoff-5,mipg,4,signoff,16.4,0.0,6.7,,0,80838,,112701,top_power_placement.rst
top-39,mipg,4,place,18.7,0.0,13.5,,,80838,,112701,top_pass_through_gates.rst
top-39,mipg,4,cts,3.3,0.0,10.0,,,80838,,112701,top_pass_through_gates.rst
top-39,mipg,4,final,6.6,0.0,7.1,,0,80838,,112701,top_pass_through_gates.rst
enc-signoff-11,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,top_pass_through_gates.rst
top-signoff-6,mipg,4,signoff (stopped),,,,,,80838,,112701,top_pass_through_gates.rst
top-40,mipg,4,place,18.1,0.0,12.1,,,80838,,112618,top_pass_through_gates.rst
top-40,mipg,4,cts,1.9,0.0,9.9,,,80838,,112618,top_pass_through_gates.rst
top-40,mipg,4,grt,4.1,0.0,10.0,,,80838,,112618,top_pass_through_gates.rst
top-40,mipg,4,final,9.2,0.0,7.0,,0,80838,,112618,top_pass_through_gates.rst
enc-signoff-12,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,top_pass_through_gates.rst
top-signoff-7,mipg,4,signoff,11.7,0.0,6.7,,0,80838,,112618,top_pass_through_gates.rst
top-synth-4,mipg,4,synth,-70,,,,,,,112618,synth_units.rst
enc-synth-1,mipg_enc,,synth,-5,,,,,,,20655,synth_units.rst
top-synth-5,mipg,4,synth,-35,,,,,,,112713,synth_units.rst
enc-synth-2,mipg_enc,,synth,-2,,,,,,,20586,synth_units.rst
top-synth-6,mipg,4,synth,-87,,,,,,,110401,synth_units.rst
enc-synth-3,mipg_enc,,synth,-2,,,,,,,20437,synth_units.rst
enc-signoff-13,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,clean_signoff.rst
top-signoff-8,mipg,4,signoff,11.7,0.0,6.7,,0,80838,,112618,clean_signoff.rst
top-41,mipg,4,place,18.1,0.0,12.1,,,80838,,112618,sram_window_power.rst
top-41,mipg,4,cts,5.3,0.0,8.7,,,80838,,112618,sram_window_power.rst
top-41,mipg,4,grt,10.7,0.0,8.3,,,80838,,112618,sram_window_power.rst
top-41,mipg,4,final,6.2,0.0,7.7,,0,80838,,112618,sram_window_power.rst
top-42,mipg,4,place,21.6,0.0,13.6,,,80838,,112618,sram_window_power.rst
top-42,mipg,4,cts,16.0,0.0,9.9,,,80838,,112618,sram_window_power.rst
top-42,mipg,4,grt,8.7,0.0,9.6,,,80838,,112618,sram_window_power.rst
top-42,mipg,4,final,11.5,0.0,8.5,,0,80838,,112618,sram_window_power.rst
top-43,mipg,4,grt (stopped),-139.5,-25721.5,10.0,,,80838,,,sram_window_power.rst
top-44,mipg,4,place,21.6,0.0,13.6,,,80838,,112618,sram_window_power.rst
top-44,mipg,4,cts,15.5,0.0,9.7,,,80838,,112618,sram_window_power.rst
top-44,mipg,4,grt,10.2,0.0,10.0,,,80838,,112618,sram_window_power.rst
top-44,mipg,4,final,7.3,0.0,8.5,,0,80838,,112618,sram_window_power.rst
top-45,mipg,4,place,20.4,0.0,13.7,,,80838,,112618,sram_window_power.rst
top-45,mipg,4,cts,1.4,0.0,10.0,,,80838,,112618,sram_window_power.rst
top-45,mipg,4,grt,21.5,0.0,10.0,,,80838,,112618,sram_window_power.rst
top-45,mipg,4,final,25.3,0.0,3.9,,0,80838,,112618,sram_window_power.rst
top-46,mipg,4,place,20.4,0.0,13.7,,,80838,,112618,sram_window_power.rst
top-46,mipg,4,cts,1.4,0.0,10.0,,,80838,,112618,sram_window_power.rst
top-46,mipg,4,grt,21.5,0.0,10.0,,,80838,,112618,sram_window_power.rst
top-46,mipg,4,final,25.3,0.0,3.8,,0,80838,,112618,sram_window_power.rst
enc-signoff-14,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,clean_signoff.rst
top-signoff-9,mipg,4,signoff,26.9,0.0,8.2,,0,80838,,112618,clean_signoff.rst
enc-release-1,mipg_enc,,signoff (release),23.5,0.0,7.8,,0,11547,,20653,clean_signoff.rst
top-release-1,mipg,4,signoff (release),26.9,0.0,8.2,,0,80838,,112618,clean_signoff.rst
top-47,mipg,4,final,0.7,0.0,8.3,,0,80838,,112618,free_tree_leaves.rst
top-48,mipg,4,cts,,,,,,80838,,112618,free_tree_leaves.rst
top-49,mipg,4,final,7.2,0.0,7.8,,0,80838,,112618,free_tree_leaves.rst
top-50,mipg,4,final,15.1,0.0,4.6,,0,80838,,112618,free_tree_leaves.rst
top-51,mipg,4,final,25.3,0.0,3.8,,0,80838,,112618,free_tree_leaves.rst
enc-signoff-15,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,free_tree_leaves.rst
top-signoff-10,mipg,4,signoff,17.1,0.0,5.0,,0,80838,,112618,free_tree_leaves.rst
enc-signoff-16,mipg_enc,,signoff,23.5,0.0,7.8,,0,11547,,20653,clean_signoff.rst
top-signoff-11,mipg,4,signoff,17.1,0.0,5.0,,0,80838,,112618,clean_signoff.rst
top-release-2,mipg,4,signoff (release),17.1,0.0,5.0,,0,80838,,112618,clean_signoff.rst
lanes8-intervals,mipg,4/8,bench,,,,,,,,,lanes8_intervals.rst
top-52,mipg,4,final,0.0,0.0,8.5,,0,80838,,112739,port_faults_relayout.rst
top-53,mipg,4,final,0.3,0.0,7.5,,0,80838,,112516,port_faults_relayout.rst
top-53-grt-hold-first,mipg,4,grt,7.2,0.0,9.9,,,80838,,112516,port_faults_relayout.rst
top-53-grt-repeat,mipg,4,grt,4.2,0.0,10.0,,,80838,,112516,port_faults_relayout.rst
top-54,mipg,4,final,15.1,0.0,4.6,,0,80838,,112618,port_faults_relayout.rst
top-55,mipg,4,final,11.6,0.0,8.1,,0,80838,,112476,port_faults_relayout.rst
top-55-timing,mipg,4,signoff (slack and electrical),15.3,0.0,7.1,,,80838,,112476,port_faults_relayout.rst
top-56,mipg,4,final,-13.6,-260.5,6.1,,3,80838,,112476,port_faults_relayout.rst
top-57,mipg,4,eco,-0.6,,6.1,,0,80838,,112476,port_faults_relayout.rst
top-58,mipg,4,final,-6.4,,6.1,,3,80838,,112476,port_faults_relayout.rst
top-59,mipg,4,final,3.0,0.0,5.7,,0,80838,,112476,port_faults_relayout.rst
enc-signoff-17,mipg_enc,,signoff,25.0,0.0,8.1,,0,11547,,20655,clean_signoff.rst
top-signoff-12,mipg,4,signoff,3.2,0.0,6.8,,0,80838,,112476,clean_signoff.rst
enc-21,mipg_enc,,grt,12.5,,10.0,,,11547,,20655,port_budget_wires.rst
enc-21,mipg_enc,,final,18.6,0.0,8.8,,0,11547,,20655,port_budget_wires.rst
top-60,mipg,4,grt,-0.8,,9.8,,,80838,,112476,port_budget_wires.rst
top-60,mipg,4,final,17.0,0.0,5.2,,0,80838,,112476,port_budget_wires.rst
enc-signoff-18,mipg_enc,,signoff,23.1,0.0,8.2,,0,11547,,20655,clean_signoff.rst
top-signoff-13,mipg,4,signoff,21.4,0.0,4.5,,0,80838,,112476,clean_signoff.rst
enc-signoff-19,mipg_enc,,signoff,23.1,0.0,8.2,,0,11547,,20655,clean_signoff.rst
top-signoff-14,mipg,4,signoff,21.4,0.0,4.5,,0,80838,,112476,clean_signoff.rst
