name,figure,value
arlberg_icu,bench_bypass_end_ns,2819.46
arlberg_icu,bench_bypass_latency_cycles,4
arlberg_icu,bench_bypass_start_ns,510.731
arlberg_icu,bench_cycles_per_instance,10.669
arlberg_icu,bench_draw_1_cycles_per_instance,33.806
arlberg_icu,bench_draw_2_cycles_per_instance,17.581
arlberg_icu,bench_draw_4_cycles_per_instance,10.589
arlberg_icu,bench_draw_8_cycles_per_instance,10.782
arlberg_icu,bench_half_cycles_per_instance,21.334
arlberg_icu,bench_half_end_ns,48770.1
arlberg_icu,bench_half_start_ns,9681.64
arlberg_icu,bench_idle_end_ns,2370.52
arlberg_icu,bench_idle_start_ns,592.519
arlberg_icu,bench_lanes,3
arlberg_icu,bench_workload_end_ns,44687.8
arlberg_icu,bench_workload_start_ns,5089.06
arlberg_icu,cell_area_um2,11266.4
arlberg_icu,core_area_um2,31210.9
arlberg_icu,die_area_um2,33043
arlberg_icu,excepted_endpoints,254
arlberg_icu,exceptions,16
arlberg_icu,hold_slack_ns,0.012588
arlberg_icu,lane_cycles_per_instance,32.007
arlberg_icu,max_delays_ns,0.889
arlberg_icu,period_ns,0.889
arlberg_icu,power_mw,65.9064
arlberg_icu,setup_slack_ns,0.010899
arlberg_icu,synth_cells,57919
arlberg_icu,timed_endpoints,56923
arlberg_icu,wire_length_um,737814
arlberg_icu-eco,bench_bypass_end_ns,2819.46
arlberg_icu-eco,bench_bypass_latency_cycles,4
arlberg_icu-eco,bench_bypass_start_ns,510.731
arlberg_icu-eco,bench_cycles_per_instance,10.669
arlberg_icu-eco,bench_draw_1_cycles_per_instance,33.806
arlberg_icu-eco,bench_draw_2_cycles_per_instance,17.581
arlberg_icu-eco,bench_draw_4_cycles_per_instance,10.589
arlberg_icu-eco,bench_draw_8_cycles_per_instance,10.782
arlberg_icu-eco,bench_half_cycles_per_instance,21.334
arlberg_icu-eco,bench_half_end_ns,48770.1
arlberg_icu-eco,bench_half_start_ns,9681.64
arlberg_icu-eco,bench_idle_end_ns,2370.52
arlberg_icu-eco,bench_idle_start_ns,592.519
arlberg_icu-eco,bench_lanes,3
arlberg_icu-eco,bench_workload_end_ns,44687.8
arlberg_icu-eco,bench_workload_start_ns,5089.06
arlberg_icu-eco,cell_area_um2,11282.6
arlberg_icu-eco,core_area_um2,31210.9
arlberg_icu-eco,die_area_um2,33043
arlberg_icu-eco,excepted_endpoints,254
arlberg_icu-eco,exceptions,16
arlberg_icu-eco,hold_slack_ns,0.012593
arlberg_icu-eco,lane_cycles_per_instance,32.007
arlberg_icu-eco,max_delays_ns,0.889
arlberg_icu-eco,period_ns,0.889
arlberg_icu-eco,power_mw,40.3349
arlberg_icu-eco,setup_slack_ns,0.010897
arlberg_icu-eco,synth_cells,58035
arlberg_icu-eco,timed_endpoints,56941
arlberg_icu-eco,wire_length_um,738369
arlberg_icu-lowpower,bench_bypass_end_ns,2819.46
arlberg_icu-lowpower,bench_bypass_latency_cycles,4
arlberg_icu-lowpower,bench_bypass_start_ns,510.731
arlberg_icu-lowpower,bench_cycles_per_instance,10.669
arlberg_icu-lowpower,bench_draw_1_cycles_per_instance,33.806
arlberg_icu-lowpower,bench_draw_2_cycles_per_instance,17.581
arlberg_icu-lowpower,bench_draw_4_cycles_per_instance,10.589
arlberg_icu-lowpower,bench_draw_8_cycles_per_instance,10.782
arlberg_icu-lowpower,bench_half_cycles_per_instance,21.334
arlberg_icu-lowpower,bench_half_end_ns,48770.1
arlberg_icu-lowpower,bench_half_start_ns,9681.64
arlberg_icu-lowpower,bench_idle_end_ns,2370.52
arlberg_icu-lowpower,bench_idle_start_ns,592.519
arlberg_icu-lowpower,bench_lanes,3
arlberg_icu-lowpower,bench_workload_end_ns,44687.8
arlberg_icu-lowpower,bench_workload_start_ns,5089.06
arlberg_icu-lowpower,cell_area_um2,11337.4
arlberg_icu-lowpower,core_area_um2,31210.9
arlberg_icu-lowpower,die_area_um2,33043
arlberg_icu-lowpower,excepted_endpoints,254
arlberg_icu-lowpower,exceptions,16
arlberg_icu-lowpower,hold_slack_ns,0.011235
arlberg_icu-lowpower,lane_cycles_per_instance,32.007
arlberg_icu-lowpower,max_delays_ns,0.889
arlberg_icu-lowpower,period_ns,0.889
arlberg_icu-lowpower,power_mw,39.8302
arlberg_icu-lowpower,setup_slack_ns,0.032568
arlberg_icu-lowpower,synth_cells,58635
arlberg_icu-lowpower,timed_endpoints,56941
arlberg_icu-lowpower,wire_length_um,717938
arlberg_icu-metal,bench_bypass_end_ns,2819.46
arlberg_icu-metal,bench_bypass_latency_cycles,4
arlberg_icu-metal,bench_bypass_start_ns,510.731
arlberg_icu-metal,bench_cycles_per_instance,10.669
arlberg_icu-metal,bench_draw_1_cycles_per_instance,33.806
arlberg_icu-metal,bench_draw_2_cycles_per_instance,17.581
arlberg_icu-metal,bench_draw_4_cycles_per_instance,10.589
arlberg_icu-metal,bench_draw_8_cycles_per_instance,10.782
arlberg_icu-metal,bench_half_cycles_per_instance,21.334
arlberg_icu-metal,bench_half_end_ns,48770.1
arlberg_icu-metal,bench_half_start_ns,9681.64
arlberg_icu-metal,bench_idle_end_ns,2370.52
arlberg_icu-metal,bench_idle_start_ns,592.519
arlberg_icu-metal,bench_lanes,3
arlberg_icu-metal,bench_workload_end_ns,44687.8
arlberg_icu-metal,bench_workload_start_ns,5089.06
arlberg_icu-metal,cell_area_um2,11418.4
arlberg_icu-metal,core_area_um2,31210.9
arlberg_icu-metal,die_area_um2,33043
arlberg_icu-metal,excepted_endpoints,254
arlberg_icu-metal,exceptions,16
arlberg_icu-metal,hold_slack_ns,0.012593
arlberg_icu-metal,lane_cycles_per_instance,32.007
arlberg_icu-metal,max_delays_ns,0.889
arlberg_icu-metal,period_ns,0.889
arlberg_icu-metal,power_mw,40.3381
arlberg_icu-metal,setup_slack_ns,0.010758
arlberg_icu-metal,synth_cells,58200
arlberg_icu-metal,timed_endpoints,56941
arlberg_icu-metal,wire_length_um,739395
arlberg_icu-spares,bench_bypass_end_ns,2819.46
arlberg_icu-spares,bench_bypass_latency_cycles,4
arlberg_icu-spares,bench_bypass_start_ns,510.731
arlberg_icu-spares,bench_cycles_per_instance,10.669
arlberg_icu-spares,bench_draw_1_cycles_per_instance,33.806
arlberg_icu-spares,bench_draw_2_cycles_per_instance,17.581
arlberg_icu-spares,bench_draw_4_cycles_per_instance,10.589
arlberg_icu-spares,bench_draw_8_cycles_per_instance,10.782
arlberg_icu-spares,bench_half_cycles_per_instance,21.334
arlberg_icu-spares,bench_half_end_ns,48770.1
arlberg_icu-spares,bench_half_start_ns,9681.64
arlberg_icu-spares,bench_idle_end_ns,2370.52
arlberg_icu-spares,bench_idle_start_ns,592.519
arlberg_icu-spares,bench_lanes,3
arlberg_icu-spares,bench_workload_end_ns,44687.8
arlberg_icu-spares,bench_workload_start_ns,5089.06
arlberg_icu-spares,cell_area_um2,11418.4
arlberg_icu-spares,core_area_um2,31210.9
arlberg_icu-spares,die_area_um2,33043
arlberg_icu-spares,excepted_endpoints,254
arlberg_icu-spares,exceptions,16
arlberg_icu-spares,hold_slack_ns,0.012593
arlberg_icu-spares,lane_cycles_per_instance,32.007
arlberg_icu-spares,max_delays_ns,0.889
arlberg_icu-spares,period_ns,0.889
arlberg_icu-spares,power_mw,40.3377
arlberg_icu-spares,setup_slack_ns,0.010907
arlberg_icu-spares,synth_cells,58035
arlberg_icu-spares,timed_endpoints,56941
arlberg_icu-spares,wire_length_um,739158
arlberg_icu_1200mhz,bench_bypass_end_ns,2643.53
arlberg_icu_1200mhz,bench_bypass_latency_cycles,4
arlberg_icu_1200mhz,bench_bypass_start_ns,480.225
arlberg_icu_1200mhz,bench_cycles_per_instance,10.669
arlberg_icu_1200mhz,bench_draw_1_cycles_per_instance,33.806
arlberg_icu_1200mhz,bench_draw_2_cycles_per_instance,17.581
arlberg_icu_1200mhz,bench_draw_4_cycles_per_instance,10.589
arlberg_icu_1200mhz,bench_draw_8_cycles_per_instance,10.782
arlberg_icu_1200mhz,bench_half_cycles_per_instance,21.334
arlberg_icu_1200mhz,bench_half_end_ns,45699.6
arlberg_icu_1200mhz,bench_half_start_ns,9073.43
arlberg_icu_1200mhz,bench_idle_end_ns,2223.69
arlberg_icu_1200mhz,bench_idle_start_ns,557.694
arlberg_icu_1200mhz,bench_lanes,3
arlberg_icu_1200mhz,bench_workload_end_ns,41874.5
arlberg_icu_1200mhz,bench_workload_start_ns,4770.15
arlberg_icu_1200mhz,cell_area_um2,11456.8
arlberg_icu_1200mhz,core_area_um2,31210.9
arlberg_icu_1200mhz,die_area_um2,33043
arlberg_icu_1200mhz,excepted_endpoints,254
arlberg_icu_1200mhz,exceptions,16
arlberg_icu_1200mhz,hold_slack_ns,0.013277
arlberg_icu_1200mhz,lane_cycles_per_instance,32.007
arlberg_icu_1200mhz,max_delays_ns,0.833
arlberg_icu_1200mhz,period_ns,0.833
arlberg_icu_1200mhz,power_mw,41.8171
arlberg_icu_1200mhz,setup_slack_ns,0.016355
arlberg_icu_1200mhz,synth_cells,59210
arlberg_icu_1200mhz,timed_endpoints,56941
arlberg_icu_1200mhz,wire_length_um,733320
arlberg_icu_compact,bench_bypass_end_ns,2819.46
arlberg_icu_compact,bench_bypass_latency_cycles,4
arlberg_icu_compact,bench_bypass_start_ns,510.731
arlberg_icu_compact,bench_cycles_per_instance,10.669
arlberg_icu_compact,bench_draw_1_cycles_per_instance,33.806
arlberg_icu_compact,bench_draw_2_cycles_per_instance,17.581
arlberg_icu_compact,bench_draw_4_cycles_per_instance,10.589
arlberg_icu_compact,bench_draw_8_cycles_per_instance,10.782
arlberg_icu_compact,bench_half_cycles_per_instance,21.334
arlberg_icu_compact,bench_half_end_ns,48770.1
arlberg_icu_compact,bench_half_start_ns,9681.64
arlberg_icu_compact,bench_idle_end_ns,2370.52
arlberg_icu_compact,bench_idle_start_ns,592.519
arlberg_icu_compact,bench_lanes,3
arlberg_icu_compact,bench_workload_end_ns,44687.8
arlberg_icu_compact,bench_workload_start_ns,5089.06
arlberg_icu_compact,cell_area_um2,11240.8
arlberg_icu_compact,core_area_um2,26338
arlberg_icu_compact,die_area_um2,28023.2
arlberg_icu_compact,excepted_endpoints,254
arlberg_icu_compact,exceptions,16
arlberg_icu_compact,hold_slack_ns,0.013321
arlberg_icu_compact,lane_cycles_per_instance,32.007
arlberg_icu_compact,max_delays_ns,0.889
arlberg_icu_compact,period_ns,0.889
arlberg_icu_compact,power_mw,40.009
arlberg_icu_compact,setup_slack_ns,0.018084
arlberg_icu_compact,synth_cells,58635
arlberg_icu_compact,timed_endpoints,56941
arlberg_icu_compact,wire_length_um,712103
arlberg_icu_wide_record,bench_bypass_end_ns,2819.46
arlberg_icu_wide_record,bench_bypass_latency_cycles,4
arlberg_icu_wide_record,bench_bypass_start_ns,510.731
arlberg_icu_wide_record,bench_cycles_per_instance,10.669
arlberg_icu_wide_record,bench_draw_1_cycles_per_instance,33.806
arlberg_icu_wide_record,bench_draw_2_cycles_per_instance,17.581
arlberg_icu_wide_record,bench_draw_4_cycles_per_instance,10.589
arlberg_icu_wide_record,bench_draw_8_cycles_per_instance,10.782
arlberg_icu_wide_record,bench_half_cycles_per_instance,21.334
arlberg_icu_wide_record,bench_half_end_ns,48770.1
arlberg_icu_wide_record,bench_half_start_ns,9681.64
arlberg_icu_wide_record,bench_idle_end_ns,2370.52
arlberg_icu_wide_record,bench_idle_start_ns,592.519
arlberg_icu_wide_record,bench_lanes,3
arlberg_icu_wide_record,bench_workload_end_ns,44687.8
arlberg_icu_wide_record,bench_workload_start_ns,5089.06
arlberg_icu_wide_record,cell_area_um2,11652.1
arlberg_icu_wide_record,core_area_um2,26338
arlberg_icu_wide_record,die_area_um2,28023.2
arlberg_icu_wide_record,excepted_endpoints,254
arlberg_icu_wide_record,exceptions,16
arlberg_icu_wide_record,hold_slack_ns,0.011392
arlberg_icu_wide_record,lane_cycles_per_instance,32.007
arlberg_icu_wide_record,max_delays_ns,0.889
arlberg_icu_wide_record,period_ns,0.889
arlberg_icu_wide_record,power_mw,38.6545
arlberg_icu_wide_record,setup_slack_ns,0.032913
arlberg_icu_wide_record,synth_cells,59941
arlberg_icu_wide_record,timed_endpoints,57539
arlberg_icu_wide_record,wire_length_um,682826
