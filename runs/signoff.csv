name,figure,value
boleite_rtu,bench_hit_latency_cycles,6
boleite_rtu,bench_idle_window_end_ns,2562
boleite_rtu,bench_idle_window_start_ns,642
boleite_rtu,bench_miss_table_entries,40
boleite_rtu,bench_misses_per_us,39.1
boleite_rtu,bench_translations_per_kcycle,2000
boleite_rtu,bench_workload_window_end_ns,4565
boleite_rtu,bench_workload_window_start_ns,1365
boleite_rtu,cell_area_um2,14440.9
boleite_rtu,core_area_um2,47868.2
boleite_rtu,die_area_um2,49822.8
boleite_rtu,die_aspect,1.50001
boleite_rtu,excepted_endpoints,936
boleite_rtu,exceptions,21
boleite_rtu,hold_slack_ns,0.001314
boleite_rtu,max_delays_ns,0.64
boleite_rtu,misses_per_entry_us,0.9775
boleite_rtu,period_ns,0.64
boleite_rtu,power_mw,187.603
boleite_rtu,setup_slack_ns,0.00326
boleite_rtu,synth_cells,80211
boleite_rtu,timed_endpoints,85056
boleite_rtu,wire_length_um,801206
read_only_error,bench_hit_latency_cycles,6
read_only_error,bench_idle_window_end_ns,2562
read_only_error,bench_idle_window_start_ns,642
read_only_error,bench_miss_table_entries,40
read_only_error,bench_misses_per_us,39.2
read_only_error,bench_translations_per_kcycle,2000
read_only_error,bench_workload_window_end_ns,4564
read_only_error,bench_workload_window_start_ns,1364
read_only_error,cell_area_um2,14374.7
read_only_error,core_area_um2,47868.2
read_only_error,die_area_um2,49822.8
read_only_error,die_aspect,1.50001
read_only_error,excepted_endpoints,936
read_only_error,exceptions,21
read_only_error,hold_slack_ns,0.005776
read_only_error,max_delays_ns,0.64
read_only_error,misses_per_entry_us,0.98
read_only_error,period_ns,0.64
read_only_error,power_mw,186.79
read_only_error,setup_slack_ns,0.012399
read_only_error,synth_cells,78220
read_only_error,timed_endpoints,84390
read_only_error,wire_length_um,743855
tx_parity_count,bench_hit_latency_cycles,6
tx_parity_count,bench_idle_window_end_ns,2562
tx_parity_count,bench_idle_window_start_ns,642
tx_parity_count,bench_miss_table_entries,40
tx_parity_count,bench_misses_per_us,39.2
tx_parity_count,bench_translations_per_kcycle,2000
tx_parity_count,bench_workload_window_end_ns,4564
tx_parity_count,bench_workload_window_start_ns,1364
tx_parity_count,cell_area_um2,14374.7
tx_parity_count,core_area_um2,47868.2
tx_parity_count,die_area_um2,49822.8
tx_parity_count,die_aspect,1.50001
tx_parity_count,excepted_endpoints,936
tx_parity_count,exceptions,21
tx_parity_count,hold_slack_ns,0.005776
tx_parity_count,max_delays_ns,0.64
tx_parity_count,misses_per_entry_us,0.98
tx_parity_count,period_ns,0.64
tx_parity_count,power_mw,186.789
tx_parity_count,setup_slack_ns,0.012546
tx_parity_count,synth_cells,78428
tx_parity_count,timed_endpoints,84390
tx_parity_count,wire_length_um,743667
