source $::env(FLOW_DIR)/match_partition/setup.tcl
load_stage 5_route 1
set block [ord::get_db_block]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_eco_before.spef
}
report_timing_summary 6_eco_before slow

# REPAIR ROUND
# Only new and resized cells may move: the rest are locked around the legalization.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getId] $inst
  }
}
global_route -start_incremental

# Setup and hold are repaired in one call. Separate calls undid each other on port paths whose
# one input fed both early and late ends.
repair_timing -skip_pin_swap -setup_margin 5 -hold_margin 2
dict for {id inst} $placed {
  $inst setPlacementStatus LOCKED
}
move_port_cells_to_pins INPUT
detailed_placement
dict for {id inst} $placed {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins moved or changed are routed afresh.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $placed [$inst getId]]} {
      odb::dbWire_destroy $wire
      break
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/6_eco.drc.rpt -verbose 1
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage 6_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $stage_dir/6_eco.spef
}
report_timing_summary 6_eco slow

# CLOCK TREE
# Insertion and skew are read at each corner without the OCV derates, which the slack checks carry.
unset_timing_derate
set clock_report $report_dir/6_eco.clock.rpt
file delete $clock_report
foreach corner $corners {
  set out [open $clock_report a]
  puts $out "CORNER $corner"
  close $out
  report_clock_latency -corner $corner -digits 1 >> $clock_report
  report_clock_skew -corner $corner -digits 1 >> $clock_report
}

# CONSTRAINT AND SUPPLY CHECKS
# The constraints are read again as written, because the layout frees the scan and test inputs.
read_sdc $::env(FUNC_SDC)
check_setup -verbose > $report_dir/6_eco.check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
