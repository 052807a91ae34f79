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
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
# The placer changes no cells. Its own repair passes ran while the cells were still spreading
# and left 4,230 buffers, where the repairs below buffer the placed nets with about 2,800.
global_placement -timing_driven -density $density -skip_initial_place -keep_resize_below_overflow 0
move_port_cells_to_pins INPUT
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design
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

report_read_path 3_place

save_stage 3_place

# CONGESTION
# A global route of the placed design, for its congestion report only; the stage's database
# is already written.
global_route -congestion_report_file $report_dir/3_place.congestion.rpt -verbose
