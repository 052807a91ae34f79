set platform $::env(PLATFORM_DIR)
set trial_dir $::env(TRIAL_DIR)
set report_dir $::env(REPORT_DIR)

read_db $trial_dir/1_floorplan.odb

# GLOBAL ROUTE
# Signals keep to M2 to M7, as in the block, because M8 and M9 carry the supplies.
set_routing_layers -signal M2-M7
global_route -allow_congestion -congestion_report_file $report_dir/2_route.congestion.rpt -verbose
report_wire_length -net clk -global_route

# DETAILED ROUTE
# A route that stops is saved all the same, so that the route check can name what it left.
set failed [catch {detailed_route -output_drc $report_dir/2_route.drc.rpt -verbose 1} message]
write_db $trial_dir/2_route.odb
write_def $trial_dir/2_route.def
if {$failed} {
  puts "ROUTE: detailed routing stopped: $message"
  exit 1
}

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $trial_dir/2_route.spef
