source $::env(FLOW_DIR)/match_partition/setup.tcl
load_stage 2_floorplan

# Cells fill about two thirds of the free rows; 0.70 leaves the placer room to spread.
set density 0.70

# FIRST PLACEMENT
global_placement -density $density -skip_io

# SCAN CHAINS
# One chain per scan_in bit of the design.
set chain_count [llength [get_ports scan_in*]]
set longest [stitch_scan_chains $chain_count scan_in scan_out]
if {$longest >= 2000} {
  puts "SCAN: the longest chain has $longest flops, over the limit of 1999"
}

# PORT BUFFERS
# Every switching port meets a buffer first, so its outside load never reaches the logic.
# Buffering and electrical repair skip an input under case analysis, and the functional mode
# holds scan_en and test_mode at 0. Both are freed until repair_design has buffered them,
# because test_mode alone reaches every clock gate's SE pin.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density -skip_initial_place
estimate_parasitics -placement

# REPAIR
# Both modes hold test_mode's net constant, so no repair before the ECO round judges its
# slew again. 10% of each slew limit is kept in hand.
repair_design -slew_margin 10
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_utilization 3_place
report_timing_summary 3_place slow
report_mode_slacks 3_place

report_read_path 3_place

save_stage 3_place

# CONGESTION
# A global route of the placed design, for its congestion report only; the stage's database
# is already written.
global_route -congestion_report_file $report_dir/3_place.congestion.rpt -verbose
