name,figure,value
binner,bench_accept_rate,0.903
binner,bench_conflict_cycles,22
binner,bench_cycles,1666
binner,bench_fine_tiles_per_cycle,16
binner,bench_max_rescan_latency,7
binner,bench_rescan_rate,0.946
binner,bench_sorted_accept_rate,1
binner,bench_sorted_end_ns,852.5
binner,bench_sorted_rescan_rate,0.988
binner,bench_sorted_start_ns,63.8
binner,bench_stall_latency,8
binner,bench_workload_end_ns,1386.5
binner,bench_workload_start_ns,63.8
binner,cell_area_um2,5430.66
binner,core_area_um2,27538.3
binner,die_area_um2,28471.7
binner,excepted_endpoints,320
binner,exceptions,9
binner,hold_slack_ns,0.007648
binner,max_delays_ns,1
binner,period_ns,1
binner,power_mw,44.7272
binner,rescan_rate_scaled,0.946
binner,setup_slack_ns,0.027032
binner,synth_cells,32840
binner,timed_endpoints,25548
binner,wire_length_um,233689
binner_eco,bench_accept_rate,0.903
binner_eco,bench_conflict_cycles,22
binner_eco,bench_cycles,1666
binner_eco,bench_fine_tiles_per_cycle,16
binner_eco,bench_max_rescan_latency,7
binner_eco,bench_rescan_rate,0.946
binner_eco,bench_sorted_accept_rate,1
binner_eco,bench_sorted_end_ns,852.5
binner_eco,bench_sorted_rescan_rate,0.988
binner_eco,bench_sorted_start_ns,63.8
binner_eco,bench_stall_latency,8
binner_eco,bench_workload_end_ns,1386.5
binner_eco,bench_workload_start_ns,63.8
binner_eco,cell_area_um2,5447.31
binner_eco,core_area_um2,27538.3
binner_eco,die_area_um2,28471.7
binner_eco,eco_changed_pct,0.893353
binner_eco,excepted_endpoints,320
binner_eco,exceptions,9
binner_eco,hold_slack_ns,0.001723
binner_eco,max_delays_ns,1
binner_eco,period_ns,1
binner_eco,power_mw,44.7619
binner_eco,rescan_rate_scaled,0.946
binner_eco,setup_slack_ns,0.024802
binner_eco,synth_cells,32840
binner_eco,timed_endpoints,25548
binner_eco,wire_length_um,233872
