name,figure,value
acs_lane,bench_headers_per_cycle,2.447
acs_lane,bench_latency_cycles,12
acs_lane,cell_area_um2,2830.37
acs_lane,core_area_um2,6077.41
acs_lane,die_area_um2,6326.55
acs_lane,excepted_endpoints,0
acs_lane,exceptions,7
acs_lane,hold_slack_ns,0.007698
acs_lane,period_ns,0.8888
acs_lane,power_mw,16.8156
acs_lane,setup_slack_ns,0.013343
acs_lane,synth_cells,12757
acs_lane,timed_endpoints,50146
acs_lane,wire_length_um,99951.5
acs_lane_metal,bench_headers_per_cycle,2.447
acs_lane_metal,bench_latency_cycles,12
acs_lane_metal,cell_area_um2,2851.6
acs_lane_metal,core_area_um2,6077.41
acs_lane_metal,die_area_um2,6326.55
acs_lane_metal,excepted_endpoints,0
acs_lane_metal,exceptions,7
acs_lane_metal,hold_slack_ns,0.007698
acs_lane_metal,period_ns,0.8888
acs_lane_metal,power_mw,16.8181
acs_lane_metal,setup_slack_ns,0.013991
acs_lane_metal,synth_cells,12758
acs_lane_metal,timed_endpoints,50146
acs_lane_metal,wire_length_um,100584
acs_lane_spare,bench_headers_per_cycle,2.447
acs_lane_spare,bench_latency_cycles,12
acs_lane_spare,cell_area_um2,2851.6
acs_lane_spare,core_area_um2,6077.41
acs_lane_spare,die_area_um2,6326.55
acs_lane_spare,excepted_endpoints,0
acs_lane_spare,exceptions,7
acs_lane_spare,hold_slack_ns,0.007698
acs_lane_spare,period_ns,0.8888
acs_lane_spare,power_mw,16.816
acs_lane_spare,setup_slack_ns,0.013338
acs_lane_spare,synth_cells,12757
acs_lane_spare,timed_endpoints,50146
acs_lane_spare,wire_length_um,100157
acs_top,bench_headers_per_cycle,2.447
acs_top,bench_latency_cycles,12
acs_top,cell_area_um2,2026.97
acs_top,core_area_um2,44073.9
acs_top,die_area_um2,44305.5
acs_top,excepted_endpoints,4856
acs_top,exceptions,15
acs_top,hold_slack_ns,0.008015
acs_top,max_delays_ns,18.8888
acs_top,period_ns,0.8888
acs_top,power_mw,115.603
acs_top,setup_slack_ns,0.06757
acs_top,synth_cells,7645
acs_top,timed_endpoints,29357
acs_top,wire_length_um,247817
acs_top_metal,bench_headers_per_cycle,2.447
acs_top_metal,bench_latency_cycles,12
acs_top_metal,cell_area_um2,2053.88
acs_top_metal,core_area_um2,44073.9
acs_top_metal,die_area_um2,44305.5
acs_top_metal,excepted_endpoints,4856
acs_top_metal,exceptions,15
acs_top_metal,hold_slack_ns,0.008015
acs_top_metal,max_delays_ns,18.8888
acs_top_metal,period_ns,0.8888
acs_top_metal,power_mw,115.614
acs_top_metal,setup_slack_ns,0.067582
acs_top_metal,synth_cells,7899
acs_top_metal,timed_endpoints,29357
acs_top_metal,wire_length_um,248129
acs_top_spare,bench_headers_per_cycle,2.447
acs_top_spare,bench_latency_cycles,12
acs_top_spare,cell_area_um2,2053.88
acs_top_spare,core_area_um2,44073.9
acs_top_spare,die_area_um2,44305.5
acs_top_spare,excepted_endpoints,4856
acs_top_spare,exceptions,15
acs_top_spare,hold_slack_ns,0.008015
acs_top_spare,max_delays_ns,18.8888
acs_top_spare,period_ns,0.8888
acs_top_spare,power_mw,115.605
acs_top_spare,setup_slack_ns,0.067582
acs_top_spare,synth_cells,7645
acs_top_spare,timed_endpoints,29357
acs_top_spare,wire_length_um,248102
