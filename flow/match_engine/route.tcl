source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/paths.tcl
load_stage 4_cts 1

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary 5_global_route slow

# REPAIR ON GLOBAL ROUTES
# Hold is repaired with 3 ps in hand (10 ps before). Timed on global routes and again on
# their extraction, 97% of the scan links and 96% of the functional ends under 40 ps of hold
# moved by less than 2 ps, the rest by up to 35 ps, and the port ends in shift mode by 30 ps,
# because their budgets count from the estimated tree. No margin here catches those few
# without padding every end, so the routed repair below mends what extraction moves. The ECO
# round takes these buffers out again.
repair_timing -setup
with_delay_cells {
  repair_timing -hold -hold_margin 3
}
move_port_cells_to_pins {INPUT OUTPUT}
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_route.congestion_final.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route.drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold was repaired on the tree's estimate, which put the top's registers some 70 ps later than
# the routed tree does, so paths from the partitions carry hold buffers that they no longer
# need. The sign-off timer read one table response 5.6 ps later than this repair did, so setup
# aims 10 ps beyond the clock.
source tools/routed_repair.tcl
with_delay_cells {
  repair_on_routes $platform/rcx_patterns.rules 10 5 $report_dir/5_route.drc.rpt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

report_utilization 5_route
save_stage 5_route
write_verilog $stage_dir/5_route.v

# TIMING ON EXTRACTED WIRES
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
read_spef $stage_dir/5_route.spef
report_timing_summary 5_route slow
report_top_paths 5_route slow
report_clock_latency -include_internal_latency -digits 1 > $report_dir/5_route.latency.rpt
report_clock_skew -digits 1 >> $report_dir/5_route.latency.rpt

# CONSTRAINT AND SUPPLY CHECKS
check_modes 5_route
foreach net {VDD VSS} {
  check_power_grid -net $net
}
