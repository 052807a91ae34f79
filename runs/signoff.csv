name,figure,value
match_partition,bench_bytes_per_cycle,22.363
match_partition,bench_bytes_per_walker_cycle,0.9318
match_partition,bench_cycles,11666
match_partition,bench_window_end_ns,41089.1
match_partition,bench_window_start_ns,34925.5
match_partition,cell_area_um2,11939
match_partition,core_area_um2,17215.2
match_partition,die_area_um2,26639
match_partition,excepted_endpoints,0
match_partition,exceptions,3
match_partition,hold_slack_ns,0.005648
match_partition,period_ns,0.6896
match_partition,power_mw,120.321
match_partition,setup_slack_ns,0.001759
match_partition,synth_cells,45804
match_partition,timed_endpoints,102348
match_partition,wire_length_um,627531
