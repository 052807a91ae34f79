source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/paths.tcl
load_stage 5_route 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_eco_before.spef
}
report_timing_summary 6_eco_before slow

# ROUND OF CHANGES
# Only new and resized cells may move: the rest are locked around the legalization.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getId] $inst
  }
}
global_route -start_incremental

# CLOCK BALANCE ON EXTRACTED WIRES
# The tree stage balanced the clock on estimated wires. Routed and extracted, the middle
# column's partition pins came 50 ps before the outer columns' and the top's registers 50 ps
# earlier than estimated, so core_clk's sinks spread over 130 ps across the block (the
# registers inside the partitions sit 224 to 279 ps behind their pins). Delay cells go in
# front of the early taps and roots, at the slow corner, until each group meets the latest.
proc driven_net {cell} {
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The tree inside a partition, as its slow view gives it: the mean of the shortest and the
# longest clock path at the fastest input slew.
proc partition_inside {} {
  global view_dir
  set handle [open $view_dir/match_partition_slow.lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set total 0.0
  foreach kind {min max} {
    set start [lsearch -regexp $lines "timing_type : ${kind}_clock_tree_path"]
    set row [lsearch -regexp -start $start $lines {values\(}]
    if {$start < 0 || ![regexp {values\("([0-9.]+)} [lindex $lines $row] -> first]} {
      error "the partition view has no $kind clock tree path"
    }
    set total [expr {$total + $first}]
  }
  return [expr {$total / 2}]
}

# A delay cell in front of the given load pins, beside the first of them.
set delay_count 0
proc delay_in_front {master pin_names name} {
  global dbu delay_count
  lassign [[[ord::get_db_block] findITerm [lindex $pin_names 0]] getAvgXY] found x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin_names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${name}_$delay_count -net_name ${name}_$delay_count
  incr delay_count
}

set hand_built [get_cells "clock_root* clock_trunk* clock_tap_* top_clock_root* clock_delay_*"]
foreach cell $hand_built {
  unset_dont_touch $cell
}

# Partition pins: each column's pair hangs on one tap. The latest pair at the start is the
# target, and a tap takes delay cells while it is more than 10 ps before it; a cell adds about
# 18 ps, so each pair ends within 10 ps of the target.
proc tap_arrivals {} {
  set arrivals {}
  foreach tap [get_cells clock_tap_*] {
    lappend arrivals [list [get_full_name $tap] [mean_arrival [get_pins -of_objects \
      [get_nets [driven_net $tap]] -filter "direction == input"]]]
  }
  return $arrivals
}
set target [tcl::mathfunc::max {*}[lmap entry [tap_arrivals] {lindex $entry 1}]]
for {set round 0} {$round < 12} {incr round} {
  set arrivals [tap_arrivals]
  puts [format "ECO: tap round %d, partition pins at %s ps, target %.1f ps" $round \
    [join [lmap entry $arrivals {format "%s %.1f" {*}$entry}] ", "] $target]
  set inserted 0
  foreach entry $arrivals {
    lassign $entry tap arrival
    if {$target - $arrival <= 10.0} {
      continue
    }
    delay_in_front BUFx2_ASAP7_75t_L [list $tap/A] eco_clock_tap
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}

# Registers: the partitions' behind their pins, the top's and the control domain's.
set inside [partition_inside]
set partition_pins [get_pins u_partition_*/clk]
set control_root_pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_clock_join/Y]] \
  -filter "direction == input"] {get_full_name $pin}]
set control_sinks {}
set top_sinks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" *] -filter "name == CLK"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[string match u_clock_divider.* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  if {"control_clk" in $clocks} {
    lappend control_sinks $pin
  } elseif {"core_clk" in $clocks} {
    lappend top_sinks $pin
  }
}
# The partitions' mean register arrival at the start sets the target. The top's and the control
# registers aim 30 ps ahead of it: they launch the table requests and beats into the partitions,
# whose inputs take most of the cycle, and a first round that brought them level left seven
# table request ends up to 14 ps short of setup. Their spread and the partitions' still fit in
# 120 ps: the partitions' registers sit 224 to 279 ps behind their pins.
set lead 30.0
proc group_arrivals {} {
  global partition_pins inside top_sinks control_sinks
  return [dict create \
    partition [expr {[mean_arrival $partition_pins] + $inside}] \
    top [mean_arrival $top_sinks] \
    control [mean_arrival $control_sinks]]
}
set target [dict get [group_arrivals] partition]
# The new buffers take a number after the given name, so the roots are found by their masters.
set partition_root [get_full_name [get_cells -filter "ref_name == BUFx16f_ASAP7_75t_L" clock_root*]]
set top_root [get_full_name [get_cells -filter "ref_name == BUFx16f_ASAP7_75t_L" top_clock_root*]]
for {set round 0} {$round < 16} {incr round} {
  set arrival [group_arrivals]
  puts [format "ECO: register round %d, partitions at %.1f ps (pins + %.1f), the top at %.1f, control at %.1f, target %.1f" \
    $round [dict get $arrival partition] $inside [dict get $arrival top] [dict get $arrival control] $target]
  set roots [dict create partition [list $partition_root/A] top [list $top_root/A] control $control_root_pins]
  set inserted 0
  dict for {group pin_names} $roots {
    set early [expr {$target - ($group eq "partition" ? 0.0 : $lead) - [dict get $arrival $group]}]
    if {$early <= 10.0} {
      continue
    }
    set master [expr {$early >= 30.0 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    delay_in_front $master $pin_names eco_clock_$group
    if {$group eq "control"} {
      set control_root_pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_clock_join/Y]] \
        -filter "direction == input"] {get_full_name $pin}]
    }
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
# Table bus skew: the requests from the bridge reach the outer columns over up to 450 um of
# wire, which the sign-off extraction reads about 5% slower than this stage (23 ps on the
# longest). A column whose request ends have less than 25 ps of setup here takes one more delay
# cell at its tap, so long as its response ends keep 20 ps more than the requests had.
proc column_slack {column kind} {
  set pins {}
  foreach row {0 3} {
    lappend pins {*}[get_pins u_partition_[expr {$column + $row}]/table_${kind}*]
  }
  if {$kind eq "request"} {
    set path [lindex [find_timing_paths -to $pins -path_delay max -corner slow] 0]
  } else {
    set path [lindex [find_timing_paths -from $pins -path_delay max -corner slow] 0]
  }
  return [get_property $path slack]
}
foreach tap [get_cells clock_tap_*] {
  regexp {clock_tap_([0-2])} [get_full_name $tap] -> column
  for {set round 0} {$round < 2} {incr round} {
    set requests [column_slack $column request]
    set responses [column_slack $column response]
    puts [format "ECO: column %d, table requests %.1f ps, responses %.1f ps of setup" $column $requests $responses]
    if {$requests >= 25.0 || $responses - $requests < 20.0} {
      break
    }
    delay_in_front BUFx2_ASAP7_75t_L [list [get_full_name $tap]/A] eco_clock_tap
  }
}

puts "ECO: $delay_count delay cells on the clock"
foreach cell [get_cells "clock_root* clock_trunk* clock_tap_* top_clock_root* clock_delay_* eco_clock_*"] {
  set_dont_touch $cell
}

# REPAIR
# Setup on the scan ports is left out, as in the route stage. Setup and hold are repaired in
# one call, which also takes the scan enable's paths, now that it has a minimum budget. The
# sign-off extraction reads long wires about 5% slower than this one: two table request ends,
# 450 um of wire from the bridge to the far partitions, came 23 ps short of this stage's figure
# with 10 ps of margin, so setup aims 30 ps beyond the clock.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
repair_timing -setup_margin 30 -hold_margin 5
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]
dict for {id inst} $placed {
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {id inst} $placed {
  $inst setPlacementStatus PLACED
}

# The wires of every net whose pins moved or changed are routed afresh.
set rerouted 0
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
      incr rerouted
      break
    }
  }
}
puts "ECO: $rerouted nets routed afresh"
global_route -end_incremental -congestion_report_file $report_dir/6_eco.congestion.rpt
detailed_route -output_drc $report_dir/6_eco.drc.rpt -verbose 1
filler_placement $fill_masters
global_connect
check_placement -verbose

report_utilization 6_eco
save_stage 6_eco
write_verilog $stage_dir/6_eco.v

# TIMING ON EXTRACTED WIRES
# Extraction comes after the database is written, because it drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/6_eco.spef
}
report_timing_summary 6_eco slow
report_top_paths 6_eco slow
report_functional_slack 6_eco
report_clock_latency -include_internal_latency -digits 1 > $report_dir/6_eco.latency.rpt
report_clock_skew -digits 1 >> $report_dir/6_eco.latency.rpt
set partition_arrivals [lsort -real [lmap pin $partition_pins {get_property $pin arrival_max_rise}]]
set top_arrivals [lsort -real [lmap pin $top_sinks {get_property $pin arrival_max_rise}]]
set control_arrivals [lsort -real [lmap pin $control_sinks {get_property $pin arrival_max_rise}]]
puts [format "ECO: partition pins at %.1f to %.1f ps (registers %.1f ps further), top registers at %.1f to %.1f ps, control registers at %.1f to %.1f ps" \
  [lindex $partition_arrivals 0] [lindex $partition_arrivals end] $inside [lindex $top_arrivals 0] \
  [lindex $top_arrivals end] [lindex $control_arrivals 0] [lindex $control_arrivals end]]
puts [format "HOLD 6_eco: WNS %.1f ps" [sta::worst_slack -min]]

# CONSTRAINT AND SUPPLY CHECKS
# The constraints are read again as written, because the layout frees the scan enable.
read_sdc $::env(FUNC_SDC)
check_setup -verbose > $report_dir/6_eco.check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
