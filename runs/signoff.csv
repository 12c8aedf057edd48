name,figure,value
kvp_slice,bench_cycles,3495
kvp_slice,bench_fabric_reply_cycles_max,1701
kvp_slice,bench_fabric_value_stall_max,7
kvp_slice,bench_linerate_bytes_per_cycle,16
kvp_slice,bench_lookup_occupancy_max,26
kvp_slice,bench_misses_all_bytes_per_cycle,16
kvp_slice,bench_misses_all_keys_per_cycle,0.5137
kvp_slice,bench_misses_half_bytes_per_cycle,16
kvp_slice,bench_misses_half_keys_per_cycle,0.5137
kvp_slice,bench_slice_bytes_per_cycle,15.714
kvp_slice,bench_slice_keys_per_cycle,0.5043
kvp_slice,bench_virus_steady_cycles,2336
kvp_slice,bench_virus_steady_from_ns,415.4
kvp_slice,bench_virus_steady_to_ns,2618.2
kvp_slice,cell_area_um2,18544.7
kvp_slice,core_area_um2,44926.2
kvp_slice,die_area_um2,45902
kvp_slice,excepted_endpoints,0
kvp_slice,exceptions,4
kvp_slice,hold_slack_ns,0.009305
kvp_slice,period_ns,0.943
kvp_slice,power_mw,68.7624
kvp_slice,setup_slack_ns,0.033744
kvp_slice,synth_cells,79235
kvp_slice,timed_endpoints,119066
kvp_slice,wire_length_um,1.12968e+06
