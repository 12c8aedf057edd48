name,figure,value
ballast_kvp,bench_bound_bytes_per_cycle,15.714
ballast_kvp,bench_bound_keys_per_cycle,0.5043
ballast_kvp,bench_bound_keys_per_cycle_max,0.5049
ballast_kvp,bench_cut_key_latency_max,16
ballast_kvp,bench_cut_key_latency_max_48,6
ballast_kvp,bench_cut_keys_timed,697
ballast_kvp,bench_cycles,2899
ballast_kvp,bench_fabric_reply_cycles_max,1701
ballast_kvp,bench_fabric_value_stall_max,7
ballast_kvp,bench_linerate_bytes_per_cycle,16
ballast_kvp,bench_lookup_occupancy_max,26
ballast_kvp,bench_misses_all_bytes_per_cycle,16
ballast_kvp,bench_misses_all_keys_per_cycle,0.5137
ballast_kvp,bench_misses_half_bytes_per_cycle,16
ballast_kvp,bench_misses_half_keys_per_cycle,0.5137
ballast_kvp,bench_one_packet_key_latency_max,16
ballast_kvp,bench_one_packet_key_latency_max_48,6
ballast_kvp,bench_punt_row_share_min,0.5
ballast_kvp,bench_slice_bytes_per_cycle,16
ballast_kvp,bench_slice_keys_per_cycle,0.5152
ballast_kvp,bench_value_channel_busy,1
ballast_kvp,bench_value_first_edge_max,9
ballast_kvp,bench_value_first_edge_min,2
ballast_kvp,bench_value_rready_low_pct,8.7
ballast_kvp,bench_virus_steady_cycles,2301
ballast_kvp,bench_virus_steady_from_ns,174
ballast_kvp,bench_virus_steady_to_ns,2343.8
ballast_kvp,cell_area_um2,8009.83
ballast_kvp,core_area_um2,427080
ballast_kvp,die_area_um2,427199
ballast_kvp,excepted_endpoints,332
ballast_kvp,exceptions,16
ballast_kvp,hold_slack_ns,-0.022389
ballast_kvp,max_delays_ns,23.3
ballast_kvp,period_ns,0.943
ballast_kvp,power_mw,633.635
ballast_kvp,setup_slack_ns,-0.018852
ballast_kvp,synth_cells,25471
ballast_kvp,timed_endpoints,74484
ballast_kvp,wire_length_um,1.48343e+06
kvp_slice,bench_bound_bytes_per_cycle,15.714
kvp_slice,bench_bound_keys_per_cycle,0.5043
kvp_slice,bench_bound_keys_per_cycle_max,0.5049
kvp_slice,bench_cut_key_latency_max,16
kvp_slice,bench_cut_key_latency_max_48,6
kvp_slice,bench_cut_keys_timed,697
kvp_slice,bench_cycles,2899
kvp_slice,bench_fabric_reply_cycles_max,1701
kvp_slice,bench_fabric_value_stall_max,7
kvp_slice,bench_linerate_bytes_per_cycle,16
kvp_slice,bench_lookup_occupancy_max,26
kvp_slice,bench_misses_all_bytes_per_cycle,16
kvp_slice,bench_misses_all_keys_per_cycle,0.5137
kvp_slice,bench_misses_half_bytes_per_cycle,16
kvp_slice,bench_misses_half_keys_per_cycle,0.5137
kvp_slice,bench_one_packet_key_latency_max,16
kvp_slice,bench_one_packet_key_latency_max_48,6
kvp_slice,bench_punt_row_share_min,0.5
kvp_slice,bench_slice_bytes_per_cycle,16
kvp_slice,bench_slice_keys_per_cycle,0.5152
kvp_slice,bench_value_channel_busy,1
kvp_slice,bench_value_first_edge_max,9
kvp_slice,bench_value_first_edge_min,2
kvp_slice,bench_value_rready_low_pct,8.7
kvp_slice,bench_virus_steady_cycles,2301
kvp_slice,bench_virus_steady_from_ns,174
kvp_slice,bench_virus_steady_to_ns,2343.8
kvp_slice,cell_area_um2,18685.2
kvp_slice,core_area_um2,44926.2
kvp_slice,die_area_um2,45902
kvp_slice,excepted_endpoints,0
kvp_slice,exceptions,4
kvp_slice,hold_slack_ns,0.008306
kvp_slice,period_ns,0.943
kvp_slice,power_mw,74.7717
kvp_slice,setup_slack_ns,0.026112
kvp_slice,synth_cells,81104
kvp_slice,timed_endpoints,120184
kvp_slice,wire_length_um,1.14645e+06
