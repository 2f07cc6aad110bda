name,figure,value
othrys_hsr,bench_block_rate_pct,98
othrys_hsr,bench_burst_block_rate_pct,99
othrys_hsr,bench_cycles,5437
othrys_hsr,bench_release_burst_cycles,2048
othrys_hsr,bench_small_block_rate_pct,86
othrys_hsr,bench_sparse_block_rate_pct,74
othrys_hsr,bench_window_end_ns,5349
othrys_hsr,bench_window_start_ns,174
othrys_hsr,cell_area_um2,11069.5
othrys_hsr,core_area_um2,25765.8
othrys_hsr,die_area_um2,26483.1
othrys_hsr,excepted_endpoints,13428
othrys_hsr,exceptions,8
othrys_hsr,hold_slack_ns,0.002944
othrys_hsr,max_delays_ns,0.952
othrys_hsr,period_ns,0.952
othrys_hsr,power_mw,125.864
othrys_hsr,setup_slack_ns,0.034121
othrys_hsr,synth_cells,62257
othrys_hsr,timed_endpoints,67036
othrys_hsr,wire_length_um,573534
othrys_hsr_eco,bench_block_rate_pct,98
othrys_hsr_eco,bench_burst_block_rate_pct,99
othrys_hsr_eco,bench_cycles,5437
othrys_hsr_eco,bench_release_burst_cycles,2048
othrys_hsr_eco,bench_small_block_rate_pct,86
othrys_hsr_eco,bench_sparse_block_rate_pct,74
othrys_hsr_eco,bench_window_end_ns,5349
othrys_hsr_eco,bench_window_start_ns,174
othrys_hsr_eco,cell_area_um2,11211.5
othrys_hsr_eco,core_area_um2,25765.8
othrys_hsr_eco,die_area_um2,26483.1
othrys_hsr_eco,eco_changed_cells,2758
othrys_hsr_eco,excepted_endpoints,13418
othrys_hsr_eco,exceptions,8
othrys_hsr_eco,hold_slack_ns,0.002219
othrys_hsr_eco,max_delays_ns,0.952
othrys_hsr_eco,period_ns,0.952
othrys_hsr_eco,power_mw,126.149
othrys_hsr_eco,setup_slack_ns,0.0123
othrys_hsr_eco,synth_cells,62019
othrys_hsr_eco,timed_endpoints,67002
othrys_hsr_eco,wire_length_um,562906
