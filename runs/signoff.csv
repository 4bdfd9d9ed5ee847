name,figure,value
witherite_psm,bench_frame_latency_cycles,13
witherite_psm,bench_lanes,32
witherite_psm,bench_power_window_end_ns,39451.6
witherite_psm,bench_power_window_start_ns,37111.8
witherite_psm,bench_throughput_gdps,36
witherite_psm,cell_area_um2,3912.44
witherite_psm,core_area_um2,12504.7
witherite_psm,die_area_um2,12995.5
witherite_psm,excepted_endpoints,30
witherite_psm,exceptions,4
witherite_psm,hold_slack_ns,0.008285
witherite_psm,max_delays_ns,0.1
witherite_psm,period_ns,0.888889
witherite_psm,power_mw,44.8243
witherite_psm,setup_slack_ns,0.039561
witherite_psm,std_cell_power_mw,10.4686
witherite_psm,synth_cells,18327
witherite_psm,throughput_ratio,1
witherite_psm,timed_endpoints,25161
witherite_psm,wire_length_um,182818
witherite_psm-1250,bench_frame_latency_cycles,13
witherite_psm-1250,bench_lanes,32
witherite_psm-1250,bench_power_window_end_ns,35542
witherite_psm-1250,bench_power_window_start_ns,33434.1
witherite_psm-1250,bench_throughput_gdps,40
witherite_psm-1250,cell_area_um2,3912.44
witherite_psm-1250,core_area_um2,12504.7
witherite_psm-1250,die_area_um2,12995.5
witherite_psm-1250,excepted_endpoints,30
witherite_psm-1250,exceptions,4
witherite_psm-1250,hold_slack_ns,0.008285
witherite_psm-1250,max_delays_ns,0.1
witherite_psm-1250,period_ns,0.8
witherite_psm-1250,power_mw,48.349
witherite_psm-1250,setup_slack_ns,0.039561
witherite_psm-1250,std_cell_power_mw,11.6188
witherite_psm-1250,synth_cells,18327
witherite_psm-1250,throughput_ratio,1.11111
witherite_psm-1250,throughput_ratio_1250,1
witherite_psm-1250,timed_endpoints,25161
witherite_psm-1250,wire_length_um,182818
witherite_psm-1p,bench_frame_latency_cycles,13
witherite_psm-1p,bench_lanes,32
witherite_psm-1p,bench_power_window_end_ns,39451.6
witherite_psm-1p,bench_power_window_start_ns,37111.8
witherite_psm-1p,bench_throughput_gdps,36
witherite_psm-1p,cell_area_um2,3973.3
witherite_psm-1p,core_area_um2,12504.7
witherite_psm-1p,die_area_um2,12995.5
witherite_psm-1p,excepted_endpoints,30
witherite_psm-1p,exceptions,4
witherite_psm-1p,hold_slack_ns,0.009087
witherite_psm-1p,max_delays_ns,0.1
witherite_psm-1p,period_ns,0.888889
witherite_psm-1p,power_mw,45.6839
witherite_psm-1p,setup_slack_ns,0.041751
witherite_psm-1p,std_cell_power_mw,10.9246
witherite_psm-1p,synth_cells,18617
witherite_psm-1p,throughput_ratio,1
witherite_psm-1p,timed_endpoints,25235
witherite_psm-1p,wire_length_um,188687
witherite_psm-1p-1250,bench_frame_latency_cycles,13
witherite_psm-1p-1250,bench_lanes,32
witherite_psm-1p-1250,bench_power_window_end_ns,35542
witherite_psm-1p-1250,bench_power_window_start_ns,33434.1
witherite_psm-1p-1250,bench_throughput_gdps,40
witherite_psm-1p-1250,cell_area_um2,3973.3
witherite_psm-1p-1250,core_area_um2,12504.7
witherite_psm-1p-1250,die_area_um2,12995.5
witherite_psm-1p-1250,excepted_endpoints,30
witherite_psm-1p-1250,exceptions,4
witherite_psm-1p-1250,hold_slack_ns,0.009087
witherite_psm-1p-1250,max_delays_ns,0.1
witherite_psm-1p-1250,period_ns,0.8
witherite_psm-1p-1250,power_mw,49.1792
witherite_psm-1p-1250,setup_slack_ns,0.027387
witherite_psm-1p-1250,std_cell_power_mw,12.1241
witherite_psm-1p-1250,synth_cells,18617
witherite_psm-1p-1250,throughput_ratio,1.11111
witherite_psm-1p-1250,throughput_ratio_1250,1
witherite_psm-1p-1250,timed_endpoints,25235
witherite_psm-1p-1250,wire_length_um,188687
witherite_psm-compact,bench_frame_latency_cycles,13
witherite_psm-compact,bench_lanes,32
witherite_psm-compact,bench_power_window_end_ns,39451.6
witherite_psm-compact,bench_power_window_start_ns,37111.8
witherite_psm-compact,bench_throughput_gdps,36
witherite_psm-compact,cell_area_um2,3926.48
witherite_psm-compact,core_area_um2,10593.5
witherite_psm-compact,die_area_um2,11045.7
witherite_psm-compact,excepted_endpoints,30
witherite_psm-compact,exceptions,4
witherite_psm-compact,hold_slack_ns,0.009594
witherite_psm-compact,max_delays_ns,0.1
witherite_psm-compact,period_ns,0.888889
witherite_psm-compact,power_mw,45.0806
witherite_psm-compact,setup_slack_ns,0.066047
witherite_psm-compact,std_cell_power_mw,10.7334
witherite_psm-compact,synth_cells,18327
witherite_psm-compact,throughput_ratio,1
witherite_psm-compact,timed_endpoints,25125
witherite_psm-compact,wire_length_um,178024
witherite_psm-compact-1250,bench_frame_latency_cycles,13
witherite_psm-compact-1250,bench_lanes,32
witherite_psm-compact-1250,bench_power_window_end_ns,35542
witherite_psm-compact-1250,bench_power_window_start_ns,33434.1
witherite_psm-compact-1250,bench_throughput_gdps,40
witherite_psm-compact-1250,cell_area_um2,3926.48
witherite_psm-compact-1250,core_area_um2,10593.5
witherite_psm-compact-1250,die_area_um2,11045.7
witherite_psm-compact-1250,excepted_endpoints,30
witherite_psm-compact-1250,exceptions,4
witherite_psm-compact-1250,hold_slack_ns,0.009594
witherite_psm-compact-1250,max_delays_ns,0.1
witherite_psm-compact-1250,period_ns,0.8
witherite_psm-compact-1250,power_mw,48.6329
witherite_psm-compact-1250,setup_slack_ns,0.03626
witherite_psm-compact-1250,std_cell_power_mw,11.9122
witherite_psm-compact-1250,synth_cells,18327
witherite_psm-compact-1250,throughput_ratio,1.11111
witherite_psm-compact-1250,throughput_ratio_1250,1
witherite_psm-compact-1250,timed_endpoints,25125
witherite_psm-compact-1250,wire_length_um,178024
