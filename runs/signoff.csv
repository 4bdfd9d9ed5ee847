name,figure,value
witherite_psm,bench_frame_latency_cycles,13
witherite_psm,bench_lanes,32
witherite_psm,bench_power_window_end_ns,39451.6
witherite_psm,bench_power_window_start_ns,37111.8
witherite_psm,bench_throughput_gdps,36
witherite_psm,cell_area_um2,3852.72
witherite_psm,core_area_um2,12504.7
witherite_psm,die_area_um2,12995.5
witherite_psm,excepted_endpoints,30
witherite_psm,exceptions,4
witherite_psm,hold_slack_ns,0.010264
witherite_psm,max_delays_ns,1.77778
witherite_psm,period_ns,0.888889
witherite_psm,power_mw,44.9132
witherite_psm,setup_slack_ns,0.074948
witherite_psm,std_cell_power_mw,10.5419
witherite_psm,synth_cells,18090
witherite_psm,throughput_ratio,1
witherite_psm,timed_endpoints,25049
witherite_psm,wire_length_um,178551
