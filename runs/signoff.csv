name,figure,value
match_engine,bench_bytes_per_cycle,22.363
match_engine,bench_bytes_per_walker_cycle,0.9318
match_engine,bench_cycles,11666
match_engine,bench_window_end_ns,37240
match_engine,bench_window_start_ns,31653.8
match_engine,cell_area_um2,3836.29
match_engine,core_area_um2,204045
match_engine,die_area_um2,206121
match_engine,excepted_endpoints,330
match_engine,exceptions,5
match_engine,hold_slack_ns,0.004522
match_engine,multicycles,3
match_engine,period_ns,0.625
match_engine,power_mw,791.53
match_engine,setup_slack_ns,0.006708
match_engine,synth_cells,16776
match_engine,timed_endpoints,28877
match_engine,wire_length_um,410793
match_partition,bench_bytes_per_cycle,22.363
match_partition,bench_bytes_per_walker_cycle,0.9318
match_partition,bench_cycles,11666
match_partition,bench_window_end_ns,37240
match_partition,bench_window_start_ns,31653.8
match_partition,cell_area_um2,11137.3
match_partition,core_area_um2,17215.2
match_partition,die_area_um2,26639
match_partition,excepted_endpoints,0
match_partition,exceptions,3
match_partition,hold_slack_ns,0.005375
match_partition,period_ns,0.625
match_partition,power_mw,128.543
match_partition,setup_slack_ns,0.016012
match_partition,synth_cells,47133
match_partition,timed_endpoints,102348
match_partition,wire_length_um,653417
