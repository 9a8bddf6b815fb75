name,figure,value
pte_lane,bench_iteration_cycles,5209
pte_lane,bench_point_interval,10
pte_lane,cell_area_um2,4839.54
pte_lane,core_area_um2,18768.4
pte_lane,die_area_um2,19364.9
pte_lane,excepted_endpoints,0
pte_lane,exceptions,4
pte_lane,hold_slack_ns,0.016862
pte_lane,period_ns,1
pte_lane,power_mw,40.1541
pte_lane,setup_slack_ns,0.031108
pte_lane,synth_cells,25861
pte_lane,timed_endpoints,21650
pte_lane,wire_length_um,254616
pte_top,bench_iteration_cycles,5209
pte_top,bench_point_interval,10
pte_top,cell_area_um2,3580.86
pte_top,core_area_um2,192767
pte_top,die_area_um2,193094
pte_top,excepted_endpoints,292
pte_top,exceptions,12
pte_top,hold_slack_ns,0.018469
pte_top,iteration_overhead_cycles,89
pte_top,max_delays_ns,1
pte_top,multicycles,7
pte_top,period_ns,1
pte_top,power_mw,325.622
pte_top,setup_slack_ns,0.018447
pte_top,synth_cells,10865
pte_top,timed_endpoints,23026
pte_top,wire_length_um,515233
pte_lane_b,bench_iteration_cycles,5209
pte_lane_b,bench_point_interval,10
pte_lane_b,cell_area_um2,4839.92
pte_lane_b,core_area_um2,18768.4
pte_lane_b,die_area_um2,19364.9
pte_lane_b,eco_changed_pct,0.0496902
pte_lane_b,excepted_endpoints,0
pte_lane_b,exceptions,4
pte_lane_b,hold_slack_ns,0.011862
pte_lane_b,period_ns,1
pte_lane_b,power_mw,40.1542
pte_lane_b,setup_slack_ns,0.031108
pte_lane_b,synth_cells,25861
pte_lane_b,timed_endpoints,21650
pte_lane_b,wire_length_um,254616
pte_top_b,bench_iteration_cycles,5209
pte_top_b,bench_point_interval,10
pte_top_b,cell_area_um2,3580.92
pte_top_b,core_area_um2,192767
pte_top_b,die_area_um2,193094
pte_top_b,eco_changed_pct,0.00378917
pte_top_b,excepted_endpoints,292
pte_top_b,exceptions,12
pte_top_b,hold_slack_ns,0.013469
pte_top_b,iteration_overhead_cycles,89
pte_top_b,max_delays_ns,1
pte_top_b,multicycles,7
pte_top_b,period_ns,1
pte_top_b,power_mw,325.622
pte_top_b,setup_slack_ns,0.018447
pte_top_b,synth_cells,10865
pte_top_b,timed_endpoints,23026
pte_top_b,wire_length_um,515203
pte_lane_1100,bench_iteration_cycles,5209
pte_lane_1100,bench_point_interval,10
pte_lane_1100,cell_area_um2,5031.53
pte_lane_1100,core_area_um2,18768.4
pte_lane_1100,die_area_um2,19364.9
pte_lane_1100,excepted_endpoints,0
pte_lane_1100,exceptions,4
pte_lane_1100,hold_slack_ns,0.004693
pte_lane_1100,period_ns,0.909
pte_lane_1100,power_mw,42.5314
pte_lane_1100,setup_slack_ns,0.024245
pte_lane_1100,synth_cells,27227
pte_lane_1100,timed_endpoints,21650
pte_lane_1100,wire_length_um,264475
pte_top_1100,bench_iteration_cycles,5209
pte_top_1100,bench_point_interval,10
pte_top_1100,cell_area_um2,3694.54
pte_top_1100,core_area_um2,192767
pte_top_1100,die_area_um2,193094
pte_top_1100,excepted_endpoints,292
pte_top_1100,exceptions,12
pte_top_1100,hold_slack_ns,0.011331
pte_top_1100,iteration_ns,4734.98
pte_top_1100,iteration_overhead_cycles,89
pte_top_1100,max_delays_ns,1.909
pte_top_1100,multicycles,7
pte_top_1100,period_ns,0.909
pte_top_1100,power_mw,345.115
pte_top_1100,setup_slack_ns,0.004312
pte_top_1100,synth_cells,10738
pte_top_1100,timed_endpoints,23026
pte_top_1100,wire_length_um,507642
