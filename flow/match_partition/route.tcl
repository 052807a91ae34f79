source $::env(FLOW_DIR)/match_partition/setup.tcl
load_stage 4_cts 1

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary 5_global_route slow

# MACRO CLOCK FEEDS
# The tree stage chose each macro's feed on placement estimates. On the routes of release 1.1 one
# macro came in ahead of every register and set the partition's skew (51.5 ps in place, 33.2 ps
# in release 1.0), so an early macro is fed again on global routes.
source $::env(FLOW_DIR)/match_partition/macro_clock.tcl
refeed_early_macros

# Repair on global routes, then legal places for what it added
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10
move_port_cells_to_pins INPUT
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/5_route.congestion_final.rpt

# DETAILED ROUTE
detailed_route -output_drc $report_dir/5_route.drc.rpt -verbose 1
filler_placement $fill_masters
global_connect
check_placement -verbose

report_utilization 5_route
save_stage 5_route
write_verilog $stage_dir/5_route.v

# SIGNOFF-LIKE TIMING
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/5_route.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/5_route.spef
}
report_timing_summary 5_route slow
report_read_path 5_route
report_clock_latency -digits 1 > $report_dir/5_route.clock.rpt
report_clock_skew -digits 1 >> $report_dir/5_route.clock.rpt

# CONSTRAINT AND SUPPLY CHECKS
# The constraints are read again as written, because the layout frees the scan and test inputs.
read_sdc $::env(FUNC_SDC)
check_setup -verbose > $report_dir/5_route.check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
