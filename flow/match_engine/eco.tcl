source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/paths.tcl
load_stage 5_route 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_eco_before.spef
read_spef $stage_dir/6_eco_before.spef
report_timing_summary 6_eco_before slow

# ROUND OF CHANGES
# Only new and resized cells may move: the rest are locked around the legalization.
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getId] [list $inst [[$inst getMaster] getName]]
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

# The tree inside a partition: the mean arrival at its registers and memories behind its clock
# pin, from its own database at the slow corner. Its view gives only the shortest and the longest
# path, whose midpoint fell 25 ps short of the mean in a flat session.
proc partition_inside {} {
  global stage_dir
  set handle [open $stage_dir/partition_clock.txt]
  set text [read $handle]
  close $handle
  if {![regexp {inside ([0-9.]+)} $text -> inside]} {
    error "partition_clock.txt gives no mean arrival"
  }
  return $inside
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

set hand_built [get_cells "clock_root* clock_trunk* clock_feed_* clock_tap_* top_clock_root* clock_delay_*"]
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

# A delay cell would overshoot a pair that is less than 10 ps early, so such a pair takes a
# weaker tap buffer instead, one size at a time, while it is more than 4 ps early. The hops'
# hold budget allows the six pins 8 ps at every corner, and the cells alone left 9.8 to 14 ps.
set tap_sizes {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L}
for {set round 0} {$round < 8} {incr round} {
  set arrivals [tap_arrivals]
  set target [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set weakened 0
  foreach entry $arrivals {
    lassign $entry tap arrival
    set inst [$block findInst $tap]
    set size [lsearch -exact $tap_sizes [[$inst getMaster] getName]]
    if {$target - $arrival <= 4.0 || $size < 0 || $size == [llength $tap_sizes] - 1} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $tap_sizes [expr {$size + 1}]]]
    incr weakened
  }
  if {$weakened == 0} {
    break
  }
}
set arrivals [tap_arrivals]
set spread [expr {[tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]] - \
  [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]}]
puts [format "ECO: partition pins at %s ps, %.1f ps apart" \
  [join [lmap entry $arrivals {format "%s %.1f" {*}$entry}] ", "] $spread]
if {$spread > 8.0} {
  error "ECO: the partition clock pins stand $spread ps apart, over 8 ps"
}

# Registers: the partitions' behind their pins, the top's core registers that take the lead,
# the top's other core registers and the control domain's.
set inside [partition_inside]
set partition_pins [get_pins u_partition_*/clk]
# The tree stage brought the control registers level in front of the pulse gate. What is left
# after extraction is trimmed below the select, which moves them in function and in shift alike.
set control_root_pins [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clock_mux.u_clock_join/Y]] \
  -filter "direction == input"] {get_full_name $pin}]
set lead_cells [lead_registers]
set control_sinks {}
set lead_sinks {}
set top_sinks {}
foreach pin [get_pins -of_objects [get_cells -filter "is_sequential == true" *] -filter "name == CLK"] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[string match ICG* [get_property [get_cells $cell] ref_name]]} {
    continue
  }
  if {"control_clk" in $clocks} {
    lappend control_sinks $pin
  } elseif {$cell in $lead_cells} {
    lappend lead_sinks $pin
  } elseif {"core_clk" in $clocks} {
    lappend top_sinks $pin
  }
}
puts "ECO: [llength $lead_sinks] core registers take the lead, [llength $top_sinks] others, [llength $control_sinks] control registers"

# The port budgets count from the block's mean arrival over all its registers, and the
# partitions hold 96% of them, so the partitions' mean stands for the block's. The top's root
# brings the leading registers the lead ahead of it, and the control root brings the control
# registers to it, because the shift mode times the bus ports on the scan clock at that mean.
proc group_arrivals {} {
  global partition_pins inside lead_sinks control_sinks
  return [dict create \
    partition [expr {[mean_arrival $partition_pins] + $inside}] \
    lead [mean_arrival $lead_sinks] \
    control [mean_arrival $control_sinks]]
}
set leads [dict create partition 0.0 lead $lead control 0.0]
# The new buffers take a number after the given name, so the roots are found by their masters.
set partition_root [get_full_name [get_cells -filter "ref_name == BUFx16f_ASAP7_75t_L" clock_root*]]
set top_root [get_full_name [get_cells -filter "ref_name == BUFx16f_ASAP7_75t_L" top_clock_root*]]
# A delay cell in front of one root also moves the partitions' pins a little, so the target is
# taken afresh in each round.
for {set round 0} {$round < 16} {incr round} {
  set arrival [group_arrivals]
  set target [dict get $arrival partition]
  puts [format "ECO: register round %d, partitions at %.1f ps (pins + %.1f), leading registers at %.1f, control at %.1f" \
    $round $target $inside [dict get $arrival lead] [dict get $arrival control]]
  set roots [dict create partition [list $partition_root/A] lead [list $top_root/A] control $control_root_pins]
  set inserted 0
  dict for {group pin_names} $roots {
    set early [expr {$target - [dict get $leads $group] - [dict get $arrival $group]}]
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

# The top's other core registers, those on port paths among them, share the leaves with the
# leading ones. Each leaf's share of them takes a delay cell of its own, a copy of the leaf's
# buffer so that the slew at the registers stays as it was, round by round, until it is within
# 10 ps of the target. A branch lower in the tree would do it with fewer cells, but
# every path between the two sets would then lose the reconvergence credit of the branch's
# common part: with separate roots the tree stage found 3,500 hold misses, most of them scan
# links and segment inputs.
# The chip times the block's outputs against the mean arrival over every register, the
# partitions' included, where flat timing found the reset of the record merge 9.9 ps short into
# state_valid at SS: its capture reference lies on a partition's branch, so none of the top tree's
# variation comes back as reconvergence credit. A register whose path to a record or state output
# could not spare the lead keeps it too. So does the control phase register, which stands in the
# middle channel beside the table bridge's request registers, 174 um from its port: flat timing
# found that output 15.8 ps short at 625 ps, where this session read it with 60 ps or more.
set return_feeds {}
set return_ports [get_ports {record_valid record_data* state_valid state_data* state_flow* control_phase}]
foreach cell [get_fanin -to $return_ports -flat -only_cells -startpoints_only] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  set index [lsearch -exact [lmap sink $top_sinks {get_full_name $sink}] [get_full_name $pin]]
  if {$index < 0} {
    continue
  }
  set slack [get_property [lindex [find_timing_paths -from $pin -to $return_ports -path_delay max -scenes slow] 0] slack]
  if {$slack < $lead + 30.0 || [string match u_reset_control.control_phase* [get_full_name $cell]]} {
    set top_sinks [lreplace $top_sinks $index $index]
    lappend lead_sinks $pin
    lappend return_feeds $pin
    puts [format "ECO: %s keeps the lead, %.1f ps of setup to the return outputs" [get_full_name $cell] $slack]
  }
}

# A register that keeps the lead and drives a port must still stand within the port skew of the
# mean (5% of the period, 31.25 ps at 625 ps). The record merge's reset led it by 37.4 ps at
# sign-off, so each such register takes a delay cell in front of its clock pin until it leads
# the target by 20 ps or less.
foreach pin $return_feeds {
  set cell [get_cells -of_objects $pin]
  for {set round 0} {$round < 3 && $target - [mean_arrival [list $pin]] > 20.0} {incr round} {
    delay_in_front BUFx2_ASAP7_75t_L [list [get_full_name $pin]] eco_clock_port
  }
  puts [format "ECO: %s is a port register and leads by %.1f ps after %d delay cells" [get_full_name $cell] \
    [expr {$target - [mean_arrival [list $pin]]}] $round]
}

set target [dict get [group_arrivals] partition]
for {set round 0} {$round < 3} {incr round} {
  set leaves [dict create]
  foreach pin $top_sinks {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set inserted 0
  dict for {net pins} $leaves {
    if {$target - [mean_arrival $pins] > 10.0} {
      set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      delay_in_front [get_property [get_cells -of_objects $driver] ref_name] [lmap pin $pins {get_full_name $pin}] \
        eco_clock_leaf
      incr inserted
    }
  }
  puts [format "ECO: leaf round %d, %d leaves, %d delay cells, other core registers at %.1f ps against %.1f" \
    $round [dict size $leaves] $inserted [mean_arrival $top_sinks] $target]
  if {$inserted == 0} {
    break
  }
}

# The table requests to the outer columns are left to the repair below. A delay cell at a
# column's tap once bought them setup, but it moves that column's pair of partition clock pins
# by about 18 ps, and at 625 ps it put the pins 21.4 ps apart against the 8 ps that the hops'
# hold budget allows (section I/O budgets of the specification).

puts "ECO: $delay_count delay cells on the clock"
foreach cell [get_cells "clock_root* clock_trunk* clock_feed_* clock_tap_* top_clock_root* clock_delay_* eco_clock_*"] {
  set_dont_touch $cell
  [$block findNet [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]] setSigType CLOCK
}

# CONSTRAINTS AFTER THE BALANCE
# The port delays count from the mean register arrival, which the balance above has moved, so
# the constraints are read again before any repair. At 625 ps the stale reference stood 18 ps
# before sign-off's, and the routed repair left the record inputs 9 ps short of what it read.
read_stage_constraints

# The chip, and flat timing, read the record and state outputs against a register inside a
# partition, so the top tree's variation gives no reconvergence credit there, where this
# session's reference is a top register that shares the tree. Flat timing read their hold at FF
# 14 ps worse than this session and their setup at SS at least 23 ps worse, so their repair
# aims at a window that much narrower in both modes: 25 ps more outside for setup and a minimum
# of -15 ps for hold, against the constraints' own reference. With the hold aim alone at -25 ps
# the hold buffers that it placed left state_valid 11.4 ps short of setup in flat timing.
foreach mode {func shift} reference [list $::core $::scan] maximum {335 2000} {
  set_mode $mode
  set outputs [get_ports {record_valid record_data* state_valid state_data* state_flow*}]
  set_output_delay {*}$reference -max $maximum $outputs
  set_output_delay {*}$reference -min -15 $outputs
}
set_mode func
read_spef $stage_dir/6_eco_before.spef

# STALE HOLD BUFFERS
# The tree and route stages padded hold against a tree that this round has since moved by up
# to 60 ps, and the padding stood on shared ends of long paths: one table response carried
# eight such buffers (190 ps) with 131 ps of hold left and missed setup by 3 ps. Every hold
# buffer comes out, and the repair below puts back those that the balanced tree needs.
set stale_nets {}
set stale {}
foreach cell [get_cells -quiet hold*] {
  if {![regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    continue
  }
  lappend stale [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    lappend stale_nets [get_full_name [get_nets -of_objects $pin]]
  }
  dict unset placed [[$block findInst [get_full_name $cell]] getId]
}
if {[llength $stale]} {
  remove_buffers {*}$stale
}
set kept 0
foreach name [lsort -unique $stale_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr kept
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Each buffer joined its two nets into one, which keeps one of the names.
if {$kept != [llength [lsort -unique $stale_nets]] - [llength $stale]} {
  error "ECO: $kept nets left of [llength [lsort -unique $stale_nets]] around [llength $stale] removed buffers"
}
puts "ECO: [llength $stale] hold buffers taken out, $kept nets to route afresh"

# REPAIR
# Setup and hold are repaired in one call, in both modes. The sign-off extraction reads long
# wires about 5% slower than this one: two table request ends, 450 um of wire from the bridge
# to the far partitions, came 23 ps short of this stage's figure with 10 ps of margin, so setup
# aims 30 ps beyond the clock. Hold aims at the last repair's 10 ps (5 ps before). The nets of
# the removed buffers are timed on estimates here, and with 5 ps extraction left ends at
# -14.7 ps, so the last repair padded every end between 5 and 10 ps again. With 10 ps here no
# end was under 10 ps once routed and extracted.
with_delay_cells {
  repair_timing -setup_margin 30 -hold_margin 10
}
# Cells that the repair resized may move too, since a wider cell can overlap its neighbours.
dict for {id entry} $placed {
  lassign $entry inst master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
  }
}
move_port_cells_to_pins {INPUT OUTPUT}
detailed_placement
dict for {id entry} $placed {
  [lindex $entry 0] setPlacementStatus PLACED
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
    if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $placed [$inst getId]] || \
      [[$inst getMaster] getName] ne [lindex [dict get $placed [$inst getId]] 1])} {
      odb::dbWire_destroy $wire
      incr rerouted
      break
    }
  }
}
puts "ECO: $rerouted nets routed afresh"
global_route -end_incremental -congestion_report_file $report_dir/6_eco.congestion.rpt
detailed_route -output_drc $report_dir/6_eco.drc.rpt -verbose 1

# PORT HOLD AT THE FAST CORNER
# Sign-off and flat timing read hold from the input ports into the record merge about 8 ps worse
# at FF than this stage's own wires, because the register's clock comes later against the
# block's mean under their early and late parasitics: with one delay cell for each register
# under 10 ps here, the pending count's bit 1 and a record buffer register still missed by
# 0.04 and 0.25 ps in flat timing in shift. Read against the constraints as written, each
# register that a data input reaches with less than 16 ps of hold at a fast scene takes delay
# cells in front of its data pin (about 7 ps each at FF and 16 ps at SS), one for every 7 ps
# short and two at most, while its setup slack is 15 ps or more for the first and 30 ps for the
# second. The cells are held as they are, and the last repair below wins back the setup that
# they cost.
read_stage_constraints
set data_inputs [lsearch -all -inline -not -exact [lmap port [get_ports -filter "direction == input"] {get_full_name $port}] clk]
set port_hold [dict create]
foreach scene {fast shift_fast} {
  foreach path [find_timing_paths -from [get_ports $data_inputs] -path_delay min -scenes $scene \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 16] {
    set end [get_property $path endpoint]
    if {[get_property [get_cells -quiet -of_objects $end] is_sequential] != 1} {
      continue
    }
    set name [get_full_name $end]
    set hold [get_property $path slack]
    if {![dict exists $port_hold $name] || $hold < [dict get $port_hold $name]} {
      dict set port_hold $name $hold
    }
  }
}
set port_cells {}
dict for {name hold} $port_hold {
  set setup [get_property [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes slow] 0] slack]
  set cells [expr {min(int(ceil((16.0 - $hold) / 7.0)), 2, $setup >= 30.0 ? 2 : $setup >= 15.0 ? 1 : 0)}]
  puts [format "ECO: %s has %.1f ps of hold from an input port and %.1f ps of setup, %d delay cells" \
    $name $hold $setup $cells]
  for {set count 0} {$count < $cells} {incr count} {
    lappend port_cells $name
  }
}
if {[llength $port_cells]} {
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept [$inst getId] $inst
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  with_delay_cells {
    foreach name $port_cells {
      delay_in_front BUFx2_ASAP7_75t_L [list $name] eco_port_hold
    }
  }
  detailed_placement
  dict for {id inst} $kept {
    $inst setPlacementStatus PLACED
  }
  # The insertion takes the wires off the nets that it splits, and the router wires them again.
  puts "ECO: [llength $port_cells] delay cells for hold from input ports"
  set_dont_touch [get_cells eco_port_hold_*]
  global_route -end_incremental -congestion_report_file $report_dir/6_eco.congestion.rpt
  detailed_route -output_drc $report_dir/6_eco.drc.rpt -verbose 1
}
# The nets of the removed hold buffers were timed on estimates until they were routed again,
# which moved one segment input 13 ps against the hold margin. A last repair on extracted wires
# mends such ends. Its hold margin is 10 ps, because a flat session reads the port registers'
# hold against the block's mean arrival, and read the scan enable's path to one register 8 ps
# worse than this stage (-0.5 ps at the fast corner in shift, with a margin of 5). Its setup
# margin is 15 ps. With the constraints read again after the balance, sign-off reads setup
# about 7 ps above this stage (+36.8 against +30.2 ps at 625 ps), and a margin of 30 ps kept
# the repair from padding the record inputs' hold in shift, which sign-off read at -0.5 ps.
source tools/routed_repair.tcl
with_delay_cells {
  repair_on_routes $platform/rcx_patterns.rules 15 10 $report_dir/6_eco.drc.rpt
}

filler_placement $fill_masters
global_connect
check_placement -verbose

report_utilization 6_eco
save_stage 6_eco
write_verilog $stage_dir/6_eco.v

# TIMING ON EXTRACTED WIRES
# Extraction comes after the database is written, because it drops the router's patches. The
# stage's figures are read against the constraints as written, without the repair's aims.
read_stage_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/6_eco.spef
read_spef $stage_dir/6_eco.spef
report_timing_summary 6_eco slow
report_top_paths 6_eco slow
report_clock_latency -include_internal_latency -digits 1 > $report_dir/6_eco.latency.rpt
report_clock_skew -digits 1 >> $report_dir/6_eco.latency.rpt
set partition_arrivals [lsort -real [lmap pin $partition_pins {get_property $pin arrival_max_rise}]]
foreach group {lead top control} {
  set times [lsort -real [lmap pin [set ${group}_sinks] {get_property $pin arrival_max_rise}]]
  lappend spans [format "%s registers at %.1f to %.1f ps" $group [lindex $times 0] [lindex $times end]]
}
puts [format "ECO: partition pins at %.1f to %.1f ps (registers %.1f ps further), %s" \
  [lindex $partition_arrivals 0] [lindex $partition_arrivals end] $inside [join $spans ", "]]

# CONSTRAINT AND SUPPLY CHECKS
check_modes 6_eco
foreach net {VDD VSS} {
  check_power_grid -net $net
}
