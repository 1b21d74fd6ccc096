name,figure,value
binner,bench_accept_rate,0.896
binner,bench_conflict_cycles,43
binner,bench_cycles,1674
binner,bench_fine_tiles_per_cycle,16
binner,bench_max_rescan_latency,7
binner,bench_rescan_rate,0.94
binner,bench_sorted_accept_rate,1
binner,bench_sorted_end_ns,852.5
binner,bench_sorted_rescan_rate,0.988
binner,bench_sorted_start_ns,63.8
binner,bench_stall_latency,8
binner,bench_workload_end_ns,1393.5
binner,bench_workload_start_ns,63.8
binner,cell_area_um2,5381.35
binner,core_area_um2,27496
binner,die_area_um2,28428.3
binner,excepted_endpoints,320
binner,exceptions,11
binner,hold_slack_ns,0.007575
binner,max_delays_ns,1
binner,period_ns,1
binner,power_mw,44.5116
binner,rescan_rate_scaled,0.94
binner,setup_slack_ns,0.029802
binner,synth_cells,32433
binner,timed_endpoints,25464
binner,wire_length_um,232497
binner_eco,bench_accept_rate,0.896
binner_eco,bench_conflict_cycles,43
binner_eco,bench_cycles,1674
binner_eco,bench_fine_tiles_per_cycle,16
binner_eco,bench_max_rescan_latency,7
binner_eco,bench_rescan_rate,0.94
binner_eco,bench_sorted_accept_rate,1
binner_eco,bench_sorted_end_ns,852.5
binner_eco,bench_sorted_rescan_rate,0.988
binner_eco,bench_sorted_start_ns,63.8
binner_eco,bench_stall_latency,8
binner_eco,bench_workload_end_ns,1393.5
binner_eco,bench_workload_start_ns,63.8
binner_eco,cell_area_um2,5400.18
binner_eco,core_area_um2,27496
binner_eco,die_area_um2,28428.3
binner_eco,eco_changed_pct,1.01649
binner_eco,excepted_endpoints,320
binner_eco,exceptions,11
binner_eco,hold_slack_ns,0.001791
binner_eco,max_delays_ns,1
binner_eco,period_ns,1
binner_eco,power_mw,44.5364
binner_eco,rescan_rate_scaled,0.94
binner_eco,setup_slack_ns,0.027836
binner_eco,synth_cells,32433
binner_eco,timed_endpoints,25464
binner_eco,wire_length_um,232394
