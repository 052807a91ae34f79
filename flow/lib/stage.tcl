# Repeated steps of every layout stage.

proc read_stage_constraints {} {
  global platform
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  # Shift paths get their hold repair at the functional clock, so layout leaves the
  # scan enable and test mode free. Timing views keep the functional mode as written.
  if {![info exists ::env(TIMING_VIEW)]} {
    foreach port {scan_en test_mode} {
      unset_case_analysis [get_ports $port]
    }
    # Shift mode holds scan_en to the constraints' minimum outside delay on the same tree, so
    # layout gives it that minimum too and pads its tree with the other hold repairs.
    set_input_delay {*}[at_mean_arrival core_clk] -min $::outside_input_min [get_ports scan_en]
  }
  source $platform/setRC.tcl
  # The tree runs on M5, whose resistance is well under the platform's mean for clock wires.
  set_wire_rc -clock -layer M5
}

# Stages behind the clock tree read the constraints with the tree built, so port delays
# count from the mean arrival at the registers.
proc load_stage {name {tree_built 0}} {
  global stage_dir signal_layers clock_layers dont_use_cells
  set ::clock_tree_built $tree_built
  read_db $stage_dir/$name.odb
  read_stage_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb.partial
  write_def $stage_dir/$name.def
  file rename -force $stage_dir/$name.odb.partial $stage_dir/$name.odb
}

proc masters_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc report_timing_summary {name corner} {
  global report_dir
  set file $report_dir/$name.timing.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end -digits 1 >> $file
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance input_pin fanout} \
    -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps at %s" $name $wns $tns $corner]
}

# Utilization counts cells, taps and macros over the core, as sign-off does; fill and
# decap cells are left out.
proc report_utilization {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set cells 0
  set slvt 0
  set standard 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    if {![$master isBlock] && ![string match TAPCELL* $master_name]} {
      incr standard
      if {[string match *_ASAP7_75t_SL $master_name]} {
        incr slvt
      }
    }
  }
  puts [format "UTILIZATION %s: %d instances, %.0f um2 of %.0f um2 core, %.1f%%" \
    $name $cells $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
  puts [format "VT %s: %d of %d standard cells SLVT, %.1f%%" $name $slvt $standard \
    [expr {100.0 * $slvt / $standard}]]
}

# Read path from the outer banks' macros to the walkers' word registers
proc report_read_path {name} {
  global report_dir
  set outer {}
  foreach macro [get_cells -filter "ref_name == fakeram7_128x64" *] {
    if {[regexp {gen_bank\[([0-3])\]} [get_full_name $macro]]} {
      lappend outer $macro
    }
  }
  set words [get_cells *turn_word*]
  set file $report_dir/$name.read_path.rpt
  report_checks -path_delay max -corner slow -from $outer -to $words \
    -fields {slew capacitance input_pin fanout} -digits 1 > $file
  report_checks -path_delay max -corner slow -from $outer -to $words -group_path_count 16 \
    -endpoint_path_count 1 -format end -digits 1 >> $file
}

# PORT CELLS AT THEIR PINS
# The first cell behind each input port, and at the top the last cell ahead of each output, is
# moved to its pin for the next legalization to settle. Placed where its logic pulls it, up to
# 21 ps of port wire lay between it and the pin, and a timing view cannot follow that wire: the
# partition's view read setup at its inputs up to 2 ps early at 20 ps of slew, and the top's
# view read its AXI4-Lite outputs up to 27 ps early on a chip wire of 85 fF. Only cells with
# the status PLACED move, so a locked round leaves the others where they are.
proc move_port_cells_to_pins {directions} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ni $directions || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells [$net getITerms]
    if {[llength $cells] != 1} {
      continue
    }
    set inst [[lindex $cells 0] getInst]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$box getDY])}]
    $inst setLocation $x $y
    incr moved
  }
  puts "PORT CELLS: $moved cells moved to their pins ([join $directions { and }])"
}
