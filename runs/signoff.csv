name,figure,value
rauma_src,bench_lane_cycles,1536
rauma_src,bench_latency_cycles,1698
rauma_src,bench_partial_enable_permille,28
rauma_src,cell_area_um2,3.08358e+06
rauma_src,core_area_um2,9.2375e+06
rauma_src,die_area_um2,9.65296e+06
rauma_src,excepted_endpoints,120238
rauma_src,exceptions,16
rauma_src,hold_slack_ns,0.028746
rauma_src,max_delays_ns,9.259
rauma_src,period_ns,9.259
rauma_src,power_mw,65.7916
rauma_src,setup_slack_ns,0.245601
rauma_src,synth_cells,119771
rauma_src,timed_endpoints,275425
rauma_src,wire_length_um,1.19677e+07
rauma_src-1.1,bench_lane_cycles,1536
rauma_src-1.1,bench_latency_cycles,1698
rauma_src-1.1,bench_partial_enable_permille,28
rauma_src-1.1,cell_area_um2,3.09968e+06
rauma_src-1.1,core_area_um2,9.2375e+06
rauma_src-1.1,die_area_um2,9.65296e+06
rauma_src-1.1,excepted_endpoints,120366
rauma_src-1.1,exceptions,16
rauma_src-1.1,hold_slack_ns,0.028337
rauma_src-1.1,max_delays_ns,9.259
rauma_src-1.1,period_ns,9.259
rauma_src-1.1,power_mw,65.93
rauma_src-1.1,setup_slack_ns,0.318312
rauma_src-1.1,synth_cells,119793
rauma_src-1.1,timed_endpoints,275713
rauma_src-1.1,wire_length_um,1.22519e+07
rauma_src-1.2,bench_lane_cycles,1536
rauma_src-1.2,bench_latency_cycles,1698
rauma_src-1.2,bench_partial_enable_permille,28
rauma_src-1.2,cell_area_um2,3.10853e+06
rauma_src-1.2,core_area_um2,9.2375e+06
rauma_src-1.2,die_area_um2,9.65296e+06
rauma_src-1.2,excepted_endpoints,120762
rauma_src-1.2,exceptions,16
rauma_src-1.2,hold_slack_ns,0.023927
rauma_src-1.2,max_delays_ns,9.259
rauma_src-1.2,period_ns,9.259
rauma_src-1.2,power_mw,66.4947
rauma_src-1.2,setup_slack_ns,0.290315
rauma_src-1.2,synth_cells,120496
rauma_src-1.2,timed_endpoints,277714
rauma_src-1.2,wire_length_um,1.27067e+07
rauma_src-1.3,bench_lane_cycles,1536
rauma_src-1.3,bench_latency_cycles,1698
rauma_src-1.3,bench_partial_enable_permille,28
rauma_src-1.3,cell_area_um2,3.11006e+06
rauma_src-1.3,core_area_um2,9.2375e+06
rauma_src-1.3,die_area_um2,9.65296e+06
rauma_src-1.3,excepted_endpoints,120602
rauma_src-1.3,exceptions,16
rauma_src-1.3,hold_slack_ns,0.023604
rauma_src-1.3,max_delays_ns,9.259
rauma_src-1.3,period_ns,9.259
rauma_src-1.3,power_mw,66.6587
rauma_src-1.3,setup_slack_ns,0.210093
rauma_src-1.3,synth_cells,120509
rauma_src-1.3,timed_endpoints,277354
rauma_src-1.3,wire_length_um,1.26285e+07
