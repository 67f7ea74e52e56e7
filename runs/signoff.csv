name,figure,value
acs_lane,bench_headers_per_cycle,2.447
acs_lane,bench_latency_cycles,12
acs_lane,cell_area_um2,2865.23
acs_lane,core_area_um2,6077.41
acs_lane,die_area_um2,6326.55
acs_lane,excepted_endpoints,0
acs_lane,exceptions,7
acs_lane,hold_slack_ns,0.007274
acs_lane,period_ns,0.8888
acs_lane,power_mw,16.8601
acs_lane,setup_slack_ns,0.106567
acs_lane,synth_cells,12782
acs_lane,timed_endpoints,50146
acs_lane,wire_length_um,99597.6
acs_lane_1250,bench_headers_per_cycle,2.447
acs_lane_1250,bench_latency_cycles,12
acs_lane_1250,cell_area_um2,2865.23
acs_lane_1250,core_area_um2,6077.41
acs_lane_1250,die_area_um2,6326.55
acs_lane_1250,excepted_endpoints,0
acs_lane_1250,exceptions,7
acs_lane_1250,hold_slack_ns,0.007274
acs_lane_1250,period_ns,0.8
acs_lane_1250,power_mw,18.7081
acs_lane_1250,setup_slack_ns,0.017767
acs_lane_1250,synth_cells,12782
acs_lane_1250,timed_endpoints,50146
acs_lane_1250,wire_length_um,99597.6
acs_top,bench_headers_per_cycle,2.447
acs_top,bench_latency_cycles,12
acs_top,cell_area_um2,2210.23
acs_top,core_area_um2,44073.9
acs_top,die_area_um2,44305.5
acs_top,excepted_endpoints,4864
acs_top,exceptions,15
acs_top,hold_slack_ns,0.007257
acs_top,max_delays_ns,18.8888
acs_top,period_ns,0.8888
acs_top,power_mw,116.584
acs_top,setup_slack_ns,0.088056
acs_top,synth_cells,7943
acs_top,timed_endpoints,29361
acs_top,wire_length_um,307581
acs_top_1250,bench_headers_per_cycle,2.447
acs_top_1250,bench_latency_cycles,12
acs_top_1250,cell_area_um2,2210.23
acs_top_1250,core_area_um2,44073.9
acs_top_1250,die_area_um2,44305.5
acs_top_1250,excepted_endpoints,4864
acs_top_1250,exceptions,15
acs_top_1250,hold_slack_ns,0.007257
acs_top_1250,max_delays_ns,18.8
acs_top_1250,period_ns,0.8
acs_top_1250,power_mw,129.342
acs_top_1250,setup_slack_ns,0.010967
acs_top_1250,synth_cells,7943
acs_top_1250,timed_endpoints,29361
acs_top_1250,wire_length_um,307581
