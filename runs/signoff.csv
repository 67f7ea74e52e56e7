name,figure,value
acs_lane,bench_headers_per_cycle,2.447
acs_lane,bench_latency_cycles,12
acs_lane,cell_area_um2,2790.38
acs_lane,core_area_um2,6004.63
acs_lane,die_area_um2,6251.9
acs_lane,excepted_endpoints,0
acs_lane,exceptions,7
acs_lane,hold_slack_ns,0.002287
acs_lane,period_ns,0.8888
acs_lane,power_mw,16.6282
acs_lane,setup_slack_ns,0.032812
acs_lane,synth_cells,12606
acs_lane,timed_endpoints,49790
acs_lane,wire_length_um,95864.5
acs_top,bench_headers_per_cycle,2.447
acs_top,bench_latency_cycles,12
acs_top,cell_area_um2,1989.63
acs_top,core_area_um2,44073.9
acs_top,die_area_um2,44305.5
acs_top,excepted_endpoints,4852
acs_top,exceptions,15
acs_top,hold_slack_ns,0.004737
acs_top,max_delays_ns,18.8888
acs_top,period_ns,0.8888
acs_top,power_mw,114.793
acs_top,setup_slack_ns,0.040111
acs_top,synth_cells,7568
acs_top,timed_endpoints,29341
acs_top,wire_length_um,238508
