name,figure,value
fgx_lane,bench_cycles,5097
fgx_lane,bench_group_blocks_per_cycle,16
fgx_lane,bench_lane_blocks_per_cycle,2
fgx_lane,bench_marker_to_release_cycles,2
fgx_lane,bench_release_to_data_cycles,5
fgx_lane,cell_area_um2,2496.1
fgx_lane,core_area_um2,8295.09
fgx_lane,die_area_um2,8697.96
fgx_lane,excepted_endpoints,4
fgx_lane,exceptions,6
fgx_lane,hold_slack_ns,0.005522
fgx_lane,period_ns,0.909
fgx_lane,power_mw,31.4208
fgx_lane,setup_slack_ns,0.01399
fgx_lane,synth_cells,12308
fgx_lane,timed_endpoints,16088
fgx_lane,wire_length_um,142390
fgx_top,bench_cycles,5097
fgx_top,bench_group_blocks_per_cycle,16
fgx_top,bench_lane_blocks_per_cycle,2
fgx_top,bench_marker_to_release_cycles,2
fgx_top,bench_release_to_data_cycles,5
fgx_top,cell_area_um2,2795.29
fgx_top,core_area_um2,90241
fgx_top,die_area_um2,91581.7
fgx_top,excepted_endpoints,914
fgx_top,exceptions,6
fgx_top,hold_slack_ns,0.007505
fgx_top,max_delays_ns,10.909
fgx_top,period_ns,0.909
fgx_top,power_mw,259.76
fgx_top,setup_slack_ns,0.032432
fgx_top,synth_cells,9003
fgx_top,timed_endpoints,17818
fgx_top,wire_length_um,396438
