name,figure,value
acs_lane,bench_headers_per_cycle,2.447
acs_lane,bench_last_group_cycle,25213
acs_lane,bench_latency_cycles,12
acs_lane,cell_area_um2,2711.82
acs_lane,core_area_um2,5822.67
acs_lane,die_area_um2,6065.28
acs_lane,excepted_endpoints,0
acs_lane,exceptions,7
acs_lane,hold_slack_ns,0.006847
acs_lane,period_ns,0.8888
acs_lane,power_mw,15.0454
acs_lane,setup_slack_ns,0.115119
acs_lane,synth_cells,11661
acs_lane,timed_endpoints,47676
acs_lane,wire_length_um,99071.6
acs_lane_1250,bench_headers_per_cycle,2.447
acs_lane_1250,bench_last_group_cycle,25213
acs_lane_1250,bench_latency_cycles,12
acs_lane_1250,cell_area_um2,2711.82
acs_lane_1250,core_area_um2,5822.67
acs_lane_1250,die_area_um2,6065.28
acs_lane_1250,excepted_endpoints,0
acs_lane_1250,exceptions,7
acs_lane_1250,hold_slack_ns,0.006847
acs_lane_1250,logic_power_mw,10.9263
acs_lane_1250,period_ns,0.8
acs_lane_1250,power_mw,16.6931
acs_lane_1250,setup_slack_ns,0.026319
acs_lane_1250,synth_cells,11661
acs_lane_1250,timed_endpoints,47676
acs_lane_1250,wire_length_um,99071.6
acs_lane_b12,bench_headers_per_cycle,2.749
acs_lane_b12,bench_last_group_cycle,23299
acs_lane_b12,bench_latency_cycles,12
acs_lane_b12,cell_area_um2,2747.15
acs_lane_b12,core_area_um2,5895.45
acs_lane_b12,die_area_um2,6139.93
acs_lane_b12,excepted_endpoints,0
acs_lane_b12,exceptions,7
acs_lane_b12,hold_slack_ns,0.007043
acs_lane_b12,period_ns,0.8
acs_lane_b12,power_mw,17.2598
acs_lane_b12,setup_slack_ns,0.021073
acs_lane_b12,synth_cells,11939
acs_lane_b12,timed_endpoints,48031
acs_lane_b12,wire_length_um,99126.4
acs_top,bench_headers_per_cycle,2.447
acs_top,bench_last_group_cycle,25213
acs_top,bench_latency_cycles,12
acs_top,cell_area_um2,2126.42
acs_top,core_area_um2,44073.9
acs_top,die_area_um2,44305.5
acs_top,excepted_endpoints,4844
acs_top,exceptions,15
acs_top,hold_slack_ns,0.008858
acs_top,max_delays_ns,18.8888
acs_top,period_ns,0.8888
acs_top,power_mw,108.978
acs_top,setup_slack_ns,0.102645
acs_top,synth_cells,7708
acs_top,timed_endpoints,29241
acs_top,wire_length_um,292498
acs_top_1250,bench_headers_per_cycle,2.447
acs_top_1250,bench_last_group_cycle,25213
acs_top_1250,bench_latency_cycles,12
acs_top_1250,cell_area_um2,2126.42
acs_top_1250,core_area_um2,44073.9
acs_top_1250,die_area_um2,44305.5
acs_top_1250,excepted_endpoints,4844
acs_top_1250,exceptions,15
acs_top_1250,hold_slack_ns,0.008858
acs_top_1250,logic_power_mw,8.03441
acs_top_1250,max_delays_ns,18.8
acs_top_1250,period_ns,0.8
acs_top_1250,power_mw,120.895
acs_top_1250,setup_slack_ns,0.013845
acs_top_1250,synth_cells,7708
acs_top_1250,timed_endpoints,29241
acs_top_1250,wire_length_um,292498
acs_top_b12,bench_headers_per_cycle,2.749
acs_top_b12,bench_last_group_cycle,23299
acs_top_b12,bench_latency_cycles,12
acs_top_b12,cell_area_um2,2536.31
acs_top_b12,core_area_um2,52703.1
acs_top_b12,die_area_um2,52961.8
acs_top_b12,excepted_endpoints,5748
acs_top_b12,exceptions,15
acs_top_b12,hold_slack_ns,0.008022
acs_top_b12,max_delays_ns,18.8
acs_top_b12,period_ns,0.8
acs_top_b12,power_mw,146.848
acs_top_b12,setup_slack_ns,0.02
acs_top_b12,synth_cells,9320
acs_top_b12,timed_endpoints,32494
acs_top_b12,wire_length_um,354450
