name,figure,value
witherite_psm,bench_frame_latency_cycles,13
witherite_psm,bench_lanes,32
witherite_psm,bench_power_window_end_ns,39451.6
witherite_psm,bench_power_window_start_ns,37111.8
witherite_psm,bench_throughput_gdps,36
witherite_psm,cell_area_um2,3766.26
witherite_psm,core_area_um2,12504.7
witherite_psm,die_area_um2,12995.5
witherite_psm,excepted_endpoints,30
witherite_psm,exceptions,4
witherite_psm,hold_slack_ns,0.009714
witherite_psm,max_delays_ns,1.77778
witherite_psm,period_ns,0.888889
witherite_psm,power_mw,44.5861
witherite_psm,setup_slack_ns,0.064468
witherite_psm,std_cell_power_mw,10.2331
witherite_psm,synth_cells,18023
witherite_psm,throughput_ratio,1
witherite_psm,timed_endpoints,24909
witherite_psm,wire_length_um,173311
witherite_psm-eco,bench_frame_latency_cycles,13
witherite_psm-eco,bench_lanes,32
witherite_psm-eco,bench_power_window_end_ns,39451.6
witherite_psm-eco,bench_power_window_start_ns,37111.8
witherite_psm-eco,bench_throughput_gdps,36
witherite_psm-eco,cell_area_um2,3789.66
witherite_psm-eco,core_area_um2,12504.7
witherite_psm-eco,die_area_um2,12995.5
witherite_psm-eco,excepted_endpoints,30
witherite_psm-eco,exceptions,4
witherite_psm-eco,hold_slack_ns,0.009715
witherite_psm-eco,max_delays_ns,1.77778
witherite_psm-eco,period_ns,0.888889
witherite_psm-eco,power_mw,44.6198
witherite_psm-eco,setup_slack_ns,0.06449
witherite_psm-eco,std_cell_power_mw,10.2668
witherite_psm-eco,synth_cells,18090
witherite_psm-eco,throughput_ratio,1
witherite_psm-eco,timed_endpoints,24909
witherite_psm-eco,wire_length_um,173929
