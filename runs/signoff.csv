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
binner,cell_area_um2,5443.73
binner,core_area_um2,27538.3
binner,die_area_um2,28471.7
binner,excepted_endpoints,320
binner,exceptions,9
binner,hold_slack_ns,0.002496
binner,max_delays_ns,1
binner,period_ns,1
binner,power_mw,44.8728
binner,rescan_rate_scaled,0.946
binner,setup_slack_ns,0.016989
binner,synth_cells,32840
binner,timed_endpoints,25548
binner,wire_length_um,237151
