name,figure,value
flow_tracker,bench_annotation_latency_cycles,7
flow_tracker,bench_full_rate_end_ns,51637.6
flow_tracker,bench_full_rate_start_ns,18300.9
flow_tracker,bench_throughput_mpps,59.004
flow_tracker,cell_area_um2,800343
flow_tracker,core_area_um2,4.33796e+06
flow_tracker,die_area_um2,4.42407e+06
flow_tracker,excepted_endpoints,768
flow_tracker,exceptions,26
flow_tracker,hold_slack_ns,0.030541
flow_tracker,max_delays_ns,8.474
flow_tracker,period_ns,8.474
flow_tracker,power_mw,99.3259
flow_tracker,setup_slack_ns,0.356501
flow_tracker,synth_cells,22784
flow_tracker,timed_endpoints,79098
flow_tracker,wire_length_um,3.80316e+06
flow_tracker-eco1,bench_annotation_latency_cycles,7
flow_tracker-eco1,bench_full_rate_end_ns,51637.6
flow_tracker-eco1,bench_full_rate_start_ns,18300.9
flow_tracker-eco1,bench_throughput_mpps,59.004
flow_tracker-eco1,cell_area_um2,800343
flow_tracker-eco1,core_area_um2,4.33796e+06
flow_tracker-eco1,die_area_um2,4.42407e+06
flow_tracker-eco1,excepted_endpoints,768
flow_tracker-eco1,exceptions,26
flow_tracker-eco1,hold_slack_ns,0.030558
flow_tracker-eco1,max_delays_ns,8.474
flow_tracker-eco1,period_ns,8.474
flow_tracker-eco1,power_mw,99.3266
flow_tracker-eco1,setup_slack_ns,0.356485
flow_tracker-eco1,synth_cells,22871
flow_tracker-eco1,timed_endpoints,79098
flow_tracker-eco1,wire_length_um,3.80396e+06
flow_tracker-g133,bench_annotation_latency_cycles,7
flow_tracker-g133,bench_full_rate_end_ns,45717.6
flow_tracker-g133,bench_full_rate_start_ns,16212.5
flow_tracker-g133,bench_throughput_mpps,66.667
flow_tracker-g133,cell_area_um2,879915
flow_tracker-g133,core_area_um2,4.33796e+06
flow_tracker-g133,die_area_um2,4.42407e+06
flow_tracker-g133,excepted_endpoints,769
flow_tracker-g133,exceptions,27
flow_tracker-g133,hold_slack_ns,0.071221
flow_tracker-g133,max_delays_ns,47.5
flow_tracker-g133,period_ns,7.5
flow_tracker-g133,power_mw,111.816
flow_tracker-g133,setup_slack_ns,0.067511
flow_tracker-g133,synth_cells,22968
flow_tracker-g133,timed_endpoints,79098
flow_tracker-g133,wire_length_um,3.99432e+06
flow_tracker-g133b,bench_annotation_latency_cycles,7
flow_tracker-g133b,bench_full_rate_end_ns,45717.6
flow_tracker-g133b,bench_full_rate_start_ns,16212.5
flow_tracker-g133b,bench_throughput_mpps,66.667
flow_tracker-g133b,cell_area_um2,840035
flow_tracker-g133b,core_area_um2,4.33796e+06
flow_tracker-g133b,die_area_um2,4.42407e+06
flow_tracker-g133b,excepted_endpoints,769
flow_tracker-g133b,exceptions,27
flow_tracker-g133b,hold_slack_ns,0.071822
flow_tracker-g133b,max_delays_ns,47.5
flow_tracker-g133b,period_ns,7.5
flow_tracker-g133b,power_mw,111.783
flow_tracker-g133b,setup_slack_ns,0.122097
flow_tracker-g133b,synth_cells,22968
flow_tracker-g133b,timed_endpoints,79113
flow_tracker-g133b,wire_length_um,4.05581e+06
flow_tracker-g133c,bench_annotation_latency_cycles,7
flow_tracker-g133c,bench_full_rate_end_ns,45717.6
flow_tracker-g133c,bench_full_rate_start_ns,16212.5
flow_tracker-g133c,bench_throughput_mpps,66.667
flow_tracker-g133c,cell_area_um2,804507
flow_tracker-g133c,core_area_um2,4.33796e+06
flow_tracker-g133c,die_area_um2,4.42407e+06
flow_tracker-g133c,excepted_endpoints,775
flow_tracker-g133c,exceptions,26
flow_tracker-g133c,hold_slack_ns,0.035645
flow_tracker-g133c,max_delays_ns,47.5
flow_tracker-g133c,period_ns,7.5
flow_tracker-g133c,power_mw,111.403
flow_tracker-g133c,setup_slack_ns,0.19601
flow_tracker-g133c,synth_cells,22866
flow_tracker-g133c,timed_endpoints,87413
flow_tracker-g133c,wire_length_um,3.92044e+06
flow_tracker_2k,bench_annotation_latency_cycles,7
flow_tracker_2k,bench_full_rate_end_ns,102888
flow_tracker_2k,bench_full_rate_start_ns,35655.7
flow_tracker_2k,bench_throughput_mpps,59.004
flow_tracker_2k,cell_area_um2,946137
flow_tracker_2k,core_area_um2,7.18883e+06
flow_tracker_2k,die_area_um2,7.29958e+06
flow_tracker_2k,excepted_endpoints,774
flow_tracker_2k,exceptions,25
flow_tracker_2k,hold_slack_ns,0.072068
flow_tracker_2k,max_delays_ns,8.474
flow_tracker_2k,period_ns,8.474
flow_tracker_2k,power_mw,103.283
flow_tracker_2k,setup_slack_ns,0.353923
flow_tracker_2k,synth_cells,25316
flow_tracker_2k,timed_endpoints,97577
flow_tracker_2k,wire_length_um,5.31912e+06
