set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set view_dir $::env(PARTITION_VIEW_DIR)
set lib_dir $platform/lib/NLDM

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

# CORNERS
# Slow is the setup corner, fast the hold corner. The partitions come in by their own views.
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  set libraries {}
  foreach vt {LVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz $view_dir/match_partition_$corner.lib
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
  set corner_libraries($corner) $libraries
}

# MODES
# Each mode is timed and repaired against its own constraints as written: function with
# scan_en and test_mode at 0, shift with test_mode at 1. The corners above are the function
# mode's scenes, and shift gets a scene of its own at each corner.
set mode_scenes [dict create func {slow fast} shift {shift_slow shift_fast}]

proc read_stage_constraints {} {
  global platform corner_libraries
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set_mode func
  read_sdc $::env(FUNC_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  # A mode needs its scenes before its constraints are read, or the mean clock arrival that
  # the port delays count from is taken on an untimed design.
  set_mode shift
  if {![info exists ::shift_scenes]} {
    foreach corner {slow fast} {
      define_scene shift_$corner -mode shift -liberty $corner_libraries($corner)
    }
    set ::shift_scenes 1
  }
  read_sdc $::env(SHIFT_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_mode func
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  hold_open_outputs
}

# The row ends leave some partition outputs open. Repair hung chains of buffers with no load on
# six of them at 625 ps, so their nets are held as they are.
proc hold_open_outputs {} {
  foreach pin [get_pins -quiet -filter "direction == output" u_partition_*/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
      set_dont_touch $net
    }
  }
}

# Worst slack and total negative slack of one mode, over its scenes
proc mode_slack {mode kind} {
  global mode_scenes
  set scenes [dict get $mode_scenes $mode]
  set worst [lindex [find_timing_paths -path_delay $kind -scenes $scenes -sort_by_slack] 0]
  if {$worst eq ""} {
    return {}
  }
  set total 0.0
  foreach end [find_timing_paths -path_delay $kind -scenes $scenes -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list [get_property $worst slack] $total]
}

# Each mode's section of the report starts with a line 'mode NAME'.
proc report_timing_summary {name corner} {
  global report_dir mode_scenes
  set file $report_dir/$name.timing.rpt
  set handle [open $file w]
  dict for {mode scenes} $mode_scenes {
    puts $handle "mode $mode"
    foreach kind {max min} {
      set slack [mode_slack $mode $kind]
      if {![llength $slack]} {
        puts $handle "worst slack $kind none"
        continue
      }
      puts $handle [format "worst slack %s %.1f\ntns %s %.1f" $kind [lindex $slack 0] $kind [lindex $slack 1]]
    }
    set setup [mode_slack $mode max]
    set hold [mode_slack $mode min]
    puts [format "TIMING %s %s: setup WNS %s ps, TNS %s ps; hold WNS %s ps" $name $mode \
      {*}[lmap value [list [lindex $setup 0] [lindex $setup 1] [lindex $hold 0]] \
        {expr {$value eq "" ? "none" : [format %.1f $value]}}]]
  }
  close $handle
  foreach mode [dict keys $mode_scenes] {
    lassign [dict get $mode_scenes $mode] slow fast
    set handle [open $file a]
    puts $handle "\n=== $mode setup at $slow, hold at $fast"
    close $handle
    report_checks -path_delay max -scenes $slow -group_path_count 20 -format end -digits 1 >> $file
    report_checks -path_delay min -scenes $fast -group_path_count 20 -format end -digits 1 >> $file
  }
  report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew capacitance input_pin fanout} \
    -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Constraint check of each mode, into one report
proc check_modes {name} {
  global report_dir mode_scenes
  set file $report_dir/$name.check_setup.rpt
  file delete $file
  foreach mode [dict keys $mode_scenes] {
    set_mode $mode
    check_setup -verbose >> $file
  }
  set_mode func
}

# Core registers that launch beats and table requests into the partitions
proc lead_registers {} {
  set names {}
  foreach cell [get_fanin -to [get_pins "u_partition_*/beat_in_* u_partition_*/table_request_*"] -flat \
    -only_cells -startpoints_only] {
    set name [get_full_name $cell]
    if {[get_property $cell is_sequential] && ![string match u_partition_* $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# These registers are clocked this far ahead of the block's mean arrival, because the
# partitions' beat and table inputs take most of the cycle inside. A first round that brought
# them level left seven table request ends up to 14 ps short of setup.
set lead 30.0

# CELL CHOICE
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
set tap_master TAPCELL_ASAP7_75t_L

# Hold repair may use the largest delay cell, which the pattern above bars. HB4xp67 adds about
# 34 ps at the fast corner against 13 ps for a BUFx2, so a hold miss of 30 ps takes one cell
# where it took three. With HB1xp67 to HB3xp67 freed as well, the repair chose HB1xp67 for its
# area in 2,557 of 4,314 places, and it pads no more than a BUFx2. The port buffers are held
# as they are meanwhile, because at the partition the repair sized them down to HB1xp67, whose
# port wire then read up to 30 ps slower at sign-off than in the flow.
set hold_cells {HB4xp67_ASAP7_75t_L}

proc with_delay_cells {body} {
  global hold_cells dont_use_cells
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  set_dont_touch [get_cells $port_buffers]
  unset_dont_use $hold_cells
  set failed [catch {uplevel 1 $body} message options]
  set_dont_use $dont_use_cells
  unset_dont_touch [get_cells $port_buffers]
  if {$failed} {
    return -options $options $message
  }
}

# Fill of each flavour, so that every row keeps its implant next to cells of any flavour
set fill_masters {}
foreach flavour {L SL R} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${fill}_ASAP7_75t_$flavour
  }
}

# LAYERS
# Over the partitions the top owns M7 alone; M8 and M9 carry the supplies.
set signal_layers M2-M7
set clock_layers M4-M7

proc read_top_lefs {} {
  global platform view_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $view_dir/match_partition.lef
}
