source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/paths.tcl
load_stage 3_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_y [expr {[$core yMin] / double($dbu) + 2.0}]

create_ndr -name clock_double -width *2 -spacing *2

# PARTITION TRUNK
# Partition p faces partition p + 3 across the middle channel, so each column's pair of clock
# pins shares one tap there. The trunk buffer at the channel's centre drives one feed buffer for
# each column, and each feed drives its column's tap. The outer feeds stand halfway to their
# taps and the middle one as far east of the centre, so that every tap is reached through the
# same two cells over the same length of wire. With the middle tap beside the trunk and delay
# cells in front of it instead, the pins met at the slow corner, but the middle pair came 28 ps
# early at the fast one, where the long wires of the outer taps weigh more than cells.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_partition"} {
    regexp {u_partition_([0-5])$} [$inst getName] -> index
    set box($index) [$inst getBBox]
  }
}
set channel_y [expr {([$box(3) yMax] + [$box(0) yMin]) / 2.0 / $dbu}]
set feeds {}
for {set column 0} {$column < 3} {incr column} {
  set column_x($column) [expr {[lindex [[[ord::get_db_block] findITerm u_partition_$column/clk] getAvgXY] 1] / double($dbu)}]
}
set feed_reach [expr {max(abs($column_x(0) - $centre), abs($column_x(2) - $centre)) / 2.0}]
for {set column 0} {$column < 3} {incr column} {
  set pins [get_pins "u_partition_$column/clk u_partition_[expr {$column + 3}]/clk"]
  set tap [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location [list $column_x($column) $channel_y] \
    -buffer_name clock_tap_$column -net_name partition_clock_$column]
  if {$column == 1} {
    set feed_x [expr {$centre + $feed_reach}]
  } else {
    set feed_x [expr {($centre + $column_x($column)) / 2.0}]
  }
  set feed [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [get_full_name $tap]/A] \
    -location [list $feed_x $channel_y] -buffer_name clock_feed_$column -net_name partition_feed_$column]
  lappend feeds [get_full_name $feed]/A
}
set trunk [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins $feeds] \
  -location [list $centre $channel_y] -buffer_name clock_trunk -net_name partition_clock]
set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [get_pins [get_full_name $trunk]/A] \
  -location [list $centre $south_y] -buffer_name clock_root -net_name clock_trunk_wire]

# TOP TREE
# Every other load of the clock pin hangs on a root of its own beside the pin, but for the
# pulse gate and the select's test input. The pulse gate stands beside the pin and takes the
# clock from it through the control clock's delay cells only (balance below), so that the
# control clock, which comes after the gate, its buffer and the select, meets the core clock.
# The test input takes it from the pin too, and is delayed below to the divided clock's
# arrival, so that the control registers meet the core registers in shift as in function. The
# tree builder fills in below the top root and below the select. The divider register is a
# core register on the top root like any other.
set pulse_gate_clock [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_clock_divider.*] -filter "name == CLK"]
set test_clock_input [get_pins u_clock_mux.u_test_gate/A]
set top_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  if {[get_full_name $pin] ni [list [get_full_name $root]/A [get_full_name $pulse_gate_clock] [get_full_name $test_clock_input]]} {
    lappend top_loads $pin
  }
}
set top_root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $top_loads \
  -location [list [expr {$centre - 3.0}] $south_y] -buffer_name top_clock_root -net_name top_clock]
# The new nets take a number after the given name, so they are found by their drivers.
proc driven_net {cell} {
  return [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
}
set top_net [driven_net $top_root]
set port_net [get_full_name [get_nets -of_objects [get_ports clk]]]
set control_nets {}
set control_flops {}
foreach inst [masters_of SDF*] {
  set net [[$inst findITerm CLK] getNet]
  if {[$net getName] in [list $top_net $port_net]} {
    continue
  }
  lappend control_flops [$inst getName]
  if {[$net getName] ni $control_nets} {
    lappend control_nets [$net getName]
  }
}
puts "CTS: top tree on $top_net and $control_nets"

detailed_placement
set trunk_net [driven_net $root]
set feed_nets [lmap feed [get_cells clock_feed_*] {driven_net $feed}]
set channel_nets [list [driven_net $trunk] {*}$feed_nets {*}[lmap tap [get_cells clock_tap_*] {driven_net $tap}]]
set_net_routing -layers M7 [get_nets $trunk_net]
set_net_routing -layers M4-M6 [get_nets $channel_nets]
# The long trunk, channel and feed wires take double width and spacing; the short drops from
# each tap to its two pins keep the plain rule, since the pins of a pair stand in a narrow gap.
foreach net [list $trunk_net [driven_net $trunk] {*}$feed_nets] {
  assign_ndr -ndr clock_double -net $net
}
clock_tree_synthesis -clk_nets [concat $top_net $control_nets] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The partitions' registers sit behind their pins by the tree inside each partition, as the
# view gives it. A delay cell goes in front of each root whose registers are early, round by
# round, until the partitions', the top's and the control registers meet within one cell.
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

set inside [partition_inside]
set partition_pins [get_pins u_partition_*/clk]
set control_sinks [get_pins -of_objects [get_cells $control_flops] -filter "name == CLK"]
set top_sinks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" *] -filter "name == CLK"] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $control_flops && $pin ne $pulse_gate_clock} {
    lappend top_sinks $pin
  }
}
# The three pairs of pins are reached alike, so a tap takes a delay cell only where its pair is
# still 10 ps or more before the latest.
for {set round 0} {$round < 4} {incr round} {
  set arrivals {}
  foreach tap [get_cells clock_tap_*] {
    lappend arrivals [list [get_full_name $tap] [mean_arrival [get_pins -of_objects \
      [get_nets [driven_net $tap]] -filter "direction == input"]]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set inserted 0
  foreach entry $arrivals {
    lassign $entry tap arrival
    if {$latest - $arrival < 10.0} {
      continue
    }
    lassign [[[ord::get_db_block] findITerm $tap/A] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $tap/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_tap_$round -net_name clock_delay_tap_$round
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# The control registers are delayed in front of the pulse gate, which then takes the clock
# about 150 ps after the pin. Its enable comes from the divider register on the core tree, some
# 300 ps later, and has a core period less that lead to reach the gate's latch.
set control_root [list [get_full_name $pulse_gate_clock]]
set roots [dict create partition [list [get_full_name $root]/A] top [list [get_full_name $top_root]/A] \
  control $control_root]
unset_dont_touch [get_cells -of_objects $pulse_gate_clock]
for {set round 0} {$round < 16} {incr round} {
  set arrival [dict create \
    partition [expr {[mean_arrival $partition_pins] + $inside}] \
    top [mean_arrival $top_sinks] \
    control [mean_arrival $control_sinks]]
  puts [format "CTS: round %d, registers of the partitions at %.1f ps (pins + %.1f), the top at %.1f, control at %.1f" \
    $round [dict get $arrival partition] $inside [dict get $arrival top] [dict get $arrival control]]
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set inserted 0
  dict for {group pin_names} $roots {
    if {$latest - [dict get $arrival $group] < 15.0} {
      continue
    }
    lassign [[[ord::get_db_block] findITerm [lindex $pin_names 0]] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $pin_names] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_${group}_$round -net_name clock_delay_${group}_$round
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
set_dont_touch [get_cells -of_objects $pulse_gate_clock]

# TEST CLOCK BRANCH
# Delay cells before the select's test input until the core clock reaches it no more than
# 10 ps ahead of the divided clock at the function input. With the pulse gate behind the
# control clock's delay cells the branch takes about 17 cells, and it must reach that target.
set function_clock_input [get_pins u_clock_mux.u_function_gate/A]
for {set round 0} {$round < 32} {incr round} {
  set lag [expr {[get_property $function_clock_input arrival_max_rise] - [get_property $test_clock_input arrival_max_rise]}]
  if {$lag < 10.0} {
    break
  }
  lassign [[[ord::get_db_block] findITerm [get_full_name $test_clock_input]] getAvgXY] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $test_clock_input \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay_test_$round -net_name clock_delay_test_$round
  estimate_parasitics -placement
}
puts [format "CTS: %d delay cells on the test clock branch, %.1f ps behind the divided clock" $round $lag]
if {$lag >= 10.0} {
  error "CTS: the test clock branch stays $lag ps ahead of the divided clock"
}

# SCAN ORDER
# The chains were stitched by angle round their ports before the tree, so neighbours on a chain
# often hang on different leaves and each such link sees their skew at hold. Each chain keeps
# its clock domain and its ports, and is stitched again leaf by leaf. The core chains share the
# core leaves in order of angle, and each sweeps its share twice: first the registers that the
# ECO round clocks at the block's mean, then those that it clocks 30 ps ahead of it, so that no
# link launches from an early register into a late one. The control domain takes the last chain.
set chains [llength [get_ports scan_in*]]
set partition_chains 0
foreach mterm [[[ord::get_db] findMaster match_partition] getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr partition_chains
  }
}
set first_chain [expr {6 * $partition_chains}]
set core_chains [expr {$chains - $first_chain - 1}]
set heads [dict create]
set tails [dict create]
for {set chain $first_chain} {$chain < $chains} {incr chain} {
  dict set heads $chain [chain_head_net "scan_in\[$chain\]"]
  dict set tails $chain [chain_tail_iterm "scan_out\[$chain\]"]
}
set core_scan {}
set control_scan {}
foreach inst [masters_of SDF*] {
  [$inst findITerm SI] disconnect
  if {[$inst getName] in $control_flops} {
    lappend control_scan $inst
  } else {
    lappend core_scan $inst
  }
}
set lead_groups [dict create]
foreach name [lead_registers] {
  dict set lead_groups $name lead
}


# Each core chain takes a sector of the die round the clock pin, whole leaves at a time.
set pin_x [expr {$centre * $dbu}]
set leaves [dict create]
foreach inst $core_scan {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set sectors {}
dict for {leaf members} $leaves {
  set sum 0.0
  foreach inst $members {
    set flop_box [$inst getBBox]
    set sum [expr {$sum + atan2(([$flop_box yMin] + [$flop_box yMax]) / 2.0, ([$flop_box xMin] + [$flop_box xMax]) / 2.0 - $pin_x)}]
  }
  lappend sectors [list [expr {$sum / [llength $members]}] $members]
}
set parts {}
set part {}
foreach entry [lsort -real -index 0 $sectors] {
  if {[llength $parts] < $core_chains - 1 && [llength $part] >= [llength $core_scan] / $core_chains} {
    lappend parts $part
    set part {}
  }
  lappend part {*}[lindex $entry 1]
}
lappend parts $part
set links 0
for {set index 0} {$index < $core_chains} {incr index} {
  set chain [expr {$first_chain + $index}]
  set order [leaf_order [lindex $parts $index] $pin_x 0 {{} lead} $lead_groups]
  # The chain's last flop drives its port, and a register on a port path must stand within 5%
  # of the period of the mean (31.25 ps at 625 ps), where a leading one stood 31.4 ps ahead.
  # The last register clocked at the mean moves to the end, so the chain takes one link from
  # a leading register into a later one, which hold repair pads.
  set last_mean -1
  for {set position 0} {$position < [llength $order]} {incr position} {
    if {![dict exists $lead_groups [[lindex $order $position] getName]]} {
      set last_mean $position
    }
  }
  if {$index < $core_chains - 1 && $last_mean >= 0 && $last_mean < [llength $order] - 1} {
    set tail [lindex $order $last_mean]
    set order [concat [lreplace $order $last_mean $last_mean] [list $tail]]
  }
  connect_chain $chain $order [dict get $heads $chain] [dict get $tails $chain]
  incr links [links_between_leaves $order]
  puts "SCAN: chain $chain has [llength $order] flops, [links_between_leaves $order] links between leaves"
}
set chain [expr {$chains - 1}]
set order [leaf_order $control_scan $pin_x 0]
connect_chain $chain $order [dict get $heads $chain] [dict get $tails $chain]
incr links [links_between_leaves $order]
puts "SCAN: chain $chain has [llength $order] flops, [links_between_leaves $order] links between leaves"
set removed [remove_unloaded_buffers]
foreach net [$block getNets] {
  if {[string match scan_chain_* [$net getName]] && [llength [$net getITerms]] == 1} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
puts "SCAN: top chains stitched leaf by leaf, $links links between leaves, $removed unloaded buffers removed"

# Repair leaves the hand-built trunk, its taps and the roots as they are.
# Their nets are marked as clock nets too, because the routed repair took the trunk's net for
# a signal net and put two slew buffers on it, which held the outer taps 35 ps late.
foreach cell [get_cells "clock_root* clock_trunk* clock_feed_* clock_tap_* top_clock_root* clock_delay_*"] {
  set_dont_touch $cell
  [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]] setSigType CLOCK
}

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement
repair_timing -setup
with_delay_cells {
  repair_timing -hold
}
move_port_cells_to_pins {INPUT OUTPUT}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_utilization 4_cts
report_timing_summary 4_cts slow
report_top_paths 4_cts slow
report_clock_latency -include_internal_latency -digits 1 > $report_dir/4_cts.latency.rpt
report_clock_skew -digits 1 >> $report_dir/4_cts.latency.rpt
set partition_arrivals [lsort -real [lmap pin $partition_pins {get_property $pin arrival_max_rise}]]
set top_arrivals [lsort -real [lmap pin $top_sinks {get_property $pin arrival_max_rise}]]
set control_arrivals [lsort -real [lmap pin $control_sinks {get_property $pin arrival_max_rise}]]
puts [format "CTS: partition pins at %.1f to %.1f ps (registers %.1f ps further), top registers at %.1f to %.1f ps, control registers at %.1f to %.1f ps" \
  [lindex $partition_arrivals 0] [lindex $partition_arrivals end] $inside [lindex $top_arrivals 0] \
  [lindex $top_arrivals end] [lindex $control_arrivals 0] [lindex $control_arrivals end]]
puts [format "HOLD 4_cts: WNS %.1f ps at fast" [sta::worst_slack -min]]

save_stage 4_cts
