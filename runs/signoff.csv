name,figure,value
match_engine,bench_bytes_per_cycle,22.363
match_engine,bench_bytes_per_walker_cycle,0.9318
match_engine,bench_cycles,11666
match_engine,bench_window_end_ns,41089.1
match_engine,bench_window_start_ns,34925.5
match_engine,cell_area_um2,3545.97
match_engine,core_area_um2,204045
match_engine,die_area_um2,206121
match_engine,excepted_endpoints,330
match_engine,exceptions,5
match_engine,hold_slack_ns,0.010386
match_engine,multicycles,3
match_engine,period_ns,0.6896
match_engine,power_mw,733.413
match_engine,setup_slack_ns,0.00754
match_engine,synth_cells,16296
match_engine,timed_endpoints,28875
match_engine,wire_length_um,399235
match_partition,bench_bytes_per_cycle,22.363
match_partition,bench_bytes_per_walker_cycle,0.9318
match_partition,bench_cycles,11666
match_partition,bench_window_end_ns,41089.1
match_partition,bench_window_start_ns,34925.5
match_partition,cell_area_um2,10994.9
match_partition,core_area_um2,17215.2
match_partition,die_area_um2,26639
match_partition,excepted_endpoints,0
match_partition,exceptions,3
match_partition,hold_slack_ns,0.005645
match_partition,period_ns,0.6896
match_partition,power_mw,119.221
match_partition,setup_slack_ns,0.030034
match_partition,synth_cells,45804
match_partition,timed_endpoints,102348
match_partition,wire_length_um,658152
