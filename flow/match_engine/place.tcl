source $::env(FLOW_DIR)/match_engine/setup.tcl
source $::env(FLOW_DIR)/match_engine/paths.tcl
load_stage 2_floorplan

# The strips hold little logic, so the placer may pack it near its pins.
set density 0.60

# CLOCK CELLS
# The pulse gate, its buffer and the control clock select carry the control clock. They stand
# in a row beside the clock pin, held through global placement, and repair leaves their nets
# alone.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set clock_row_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 8 * $row_height}]
set divider [get_cells -filter "is_sequential == true && ref_name !~ ICG*" u_clock_divider.*]
set pulse_gate [get_cells -filter "ref_name =~ ICG*" u_clock_divider.*]
set clock_cells [concat $pulse_gate [get_cells u_clock_divider.u_clock_buffer] [get_cells u_clock_mux.*]]
# The divider register and the two reset samplers, which hold it, enable the pulse gate. They
# stand in the row above it.
set sampler_cells [concat $divider [get_cells {u_reset_control.core_sample* u_reset_control.control_sample*}]]
set x [expr {$centre + 4.0}]
foreach cell $clock_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($clock_row_y * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 2.16}]
}
set x [expr {$centre + 4.0}]
foreach cell $sampler_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($clock_row_y + $row_height) * $dbu)}]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 2.16}]
}

# FIRST PLACEMENT
global_placement -density $density -skip_io

# SCAN CHAINS
# Each of the top's chains runs from its port beside the clock pin through the strips in
# order of angle round that pin, and back, and holds flops of one clock domain only.
proc stitch_domain_chain {flops chain} {
  global centre
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_x [expr {$centre * $dbu}]
  set ordered {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - $pin_x}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend ordered [list $inst [expr {atan2($y, $x)}]]
  }
  set ordered [lsort -real -index 1 $ordered]
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  # The chain leaves through an AND with scan_en, as the partitions' chains do at the top, so
  # that the last flop has no functional path to the port.
  set output_net [port_net "scan_out\[$chain\]"]
  free_output_net $output_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [port_net scan_en]
  [$gate findITerm Y] connect $output_net
  set box [[lindex [lindex $ordered end] 0] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  puts "SCAN: chain $chain has [llength $ordered] flops"
}

set clock_net [port_net clk]
set core_flops {}
set control_flops {}
foreach inst [masters_of SDF*] {
  if {[[$inst findITerm CLK] getNet] eq $clock_net} {
    lappend core_flops $inst
  } else {
    lappend control_flops $inst
  }
}
# The top's chains follow the partitions' on the scan ports: the core domain's flops share all
# but the last, in order of angle, and the control domain takes the last.
set chains [llength [get_ports scan_in*]]
set partition_chains 0
foreach mterm [[[ord::get_db] findMaster match_partition] getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr partition_chains
  }
}
set first_chain [expr {6 * $partition_chains}]
set core_chains [expr {$chains - $first_chain - 1}]
set ordered {}
foreach inst $core_flops {
  set box [$inst getBBox]
  lappend ordered [list $inst [expr {atan2(([$box yMin] + [$box yMax]) / 2.0, ([$box xMin] + [$box xMax]) / 2.0 - $centre * $dbu)}]]
}
set ordered [lmap entry [lsort -real -index 1 $ordered] {lindex $entry 0}]
for {set index 0} {$index < $core_chains} {incr index} {
  set part [lrange $ordered [expr {$index * [llength $ordered] / $core_chains}] \
    [expr {($index + 1) * [llength $ordered] / $core_chains - 1}]]
  stitch_domain_chain $part [expr {$first_chain + $index}]
}
stitch_domain_chain $control_flops [expr {$chains - 1}]

# PORT BUFFERS
# Every switching port meets a buffer first, so its outside load never reaches the logic.
buffer_ports -inputs -outputs

# Repair leaves the clock cells' nets alone once the chains are stitched. The tree builder
# starts below the select's output, so that net stays free.
set_dont_touch $pulse_gate
foreach cell $clock_cells {
  if {[get_full_name $cell] ne "u_clock_mux.u_clock_join"} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set_dont_touch [get_nets -of_objects $pin]
    }
  }
}

# TIMING-DRIVEN PLACEMENT
# The placer changes no cells, as in the partition: its own repair passes run on cells that are
# still spreading, and the repairs below buffer the placed nets.
global_placement -timing_driven -density $density -skip_initial_place -keep_resize_below_overflow 0

# RESET GATES
# The samplers fan out to the divider, the pulse gate, the reset registers and the strips'
# copies of the core reset, and the placer put the gates that join them where the far loads
# pulled them. The west strip's reset once ran through a gate at the east edge (-54 ps). Every gate between the samplers and the registers that they feed stands
# beside the samplers, so that each of its nets runs straight to its loads. The reset unit's
# other registers join them, because its counters had gone to the east edge and drew the core
# reset's gate after them. The control phase register stays where its loads put it, between
# the table bridge's request registers in the middle channel and its port.
set reset_gates [lmap cell [get_cells -filter "is_sequential == true" u_reset_control.*] {get_full_name $cell}]
set reset_gates [lsearch -all -inline -not -glob $reset_gates u_reset_control.control_phase*]
set reset_gates [lsearch -all -inline -not -glob $reset_gates u_reset_control.core_sample*]
set reset_gates [lsearch -all -inline -not -glob $reset_gates u_reset_control.control_sample*]
foreach sampler $sampler_cells {
  foreach cell [get_fanout -from [get_pins -of_objects $sampler -filter "direction == output"] -flat -only_cells] {
    if {![get_property $cell is_sequential] && [get_full_name $cell] ni $reset_gates} {
      lappend reset_gates [get_full_name $cell]
    }
  }
}
set x [expr {$centre + 4.0}]
foreach name $reset_gates {
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round(($clock_row_y + 2 * $row_height) * $dbu)}]
  set x [expr {$x + 1.08}]
}
puts "PLACE: [llength $reset_gates] reset registers and gates beside the samplers"

# RETURN REGISTERS
# The registers that drive the record and state outputs take the clock ahead of the block's mean
# (ECO stage), so their outputs and the ready input that enables them both have less than a
# cycle, and all three ports stand on the east edge. One that the placer had pulled toward the
# record merge's row buffers in the middle channel, 210 um from the edge, missed setup from
# record_ready by 57 ps at sign-off. Such a register, more than 100 um from the pin of the output
# that it drives, moves beside that pin. The others stay where the placer put them, near the ready
# input: with every one of them beside its pin, the state buffer's enable spread over the whole
# edge and missed setup from state_ready by 11 ps.
set core_area [$block getCoreArea]
set return_registers 0
foreach port [get_ports {record_data* state_data* state_flow*}] {
  foreach cell [get_fanin -to $port -flat -only_cells -startpoints_only] {
    if {![get_property $cell is_sequential]} {
      continue
    }
    set other_loads 0
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only] {
      if {![get_property $end is_port] && [get_property $end lib_pin_name] ne "SI" &&
          [get_full_name [get_cells -of_objects $end]] ne [get_full_name $cell]} {
        set other_loads 1
      }
    }
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] found pin_x pin_y
    set inst [$block findInst [get_full_name $cell]]
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$other_loads || $distance <= 100 * $dbu} {
      continue
    }
    $inst setLocation [expr {min($pin_x, [$core_area xMax] - [$box getDX])}] \
      [expr {min(max($pin_y, [$core_area yMin]), [$core_area yMax] - [$box getDY])}]
    incr return_registers
  }
}
puts "PLACE: $return_registers return registers moved beside their pins"

foreach cell [concat $clock_cells $sampler_cells] {
  [$block findInst [get_full_name $cell]] setPlacementStatus PLACED
}
move_port_cells_to_pins {INPUT OUTPUT}
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_utilization 3_place
report_timing_summary 3_place slow
report_top_paths 3_place slow

save_stage 3_place
