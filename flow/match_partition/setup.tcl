set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set lib_dir $platform/lib/NLDM

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

# CORNERS
# Slow is the setup corner, fast the hold corner. The macro has one typical view, read at
# every corner; the constraints derate it. A timing view is written with its corner alone.
array set corner_code {slow SS typical TT fast FF}
set corners {slow fast}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  set code $corner_code($corner)
  set corner_files($corner) {}
  foreach vt {LVT SLVT} {
    lappend corner_files($corner) $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  lappend corner_files($corner) $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz $lib_dir/fakeram7_128x64.lib
  foreach file $corner_files($corner) {
    read_liberty -corner $corner $file
  }
}

# CELL CHOICE
# RVT stands only for the instantiated clock gate and the port drivers of the constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

set tap_master TAPCELL_ASAP7_75t_L
set fill_masters {}
foreach flavour {L SL R} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${fill}_ASAP7_75t_$flavour
  }
}

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6

# MODES
# Function is timed and repaired with scan_en and test_mode held at 0, as its constraints are
# written, and shift with its own constraints on scenes of its own, so every repair meets both
# modes at both corners. Timing views keep the functional mode alone. This takes the place
# of the flow library's version, which frees scan_en and test_mode in one functional mode.
proc read_stage_constraints {} {
  global platform corners corner_files
  read_sdc -mode func $::env(FUNC_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set ::scenes $corners
  if {![info exists ::env(TIMING_VIEW)]} {
    set_mode shift
    set defined [lmap scene [get_scenes] {get_name $scene}]
    foreach corner $corners {
      if {"shift_$corner" ni $defined} {
        define_scene shift_$corner -mode shift -liberty $corner_files($corner)
      }
      lappend ::scenes shift_$corner
    }
    read_sdc -mode shift $::env(SHIFT_SDC)
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
  source $platform/setRC.tcl
  # The tree runs on M5, whose resistance is well under the platform's mean for clock wires.
  set_wire_rc -clock -layer M5
}
set clock_tree_built 0

# Worst slack of each mode and corner, behind the stage's timing summary
proc report_mode_slacks {name} {
  global report_dir scenes
  set out [open $report_dir/$name.timing.rpt a]
  puts $out "\nBY MODE AND CORNER"
  foreach scene $scenes {
    set label [expr {[string match shift_* $scene] ? "shift [string range $scene 6 end]" : "func $scene"}]
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    puts $out [format "%-12s setup %8.1f ps  hold %8.1f ps" $label $setup $hold]
    puts [format "TIMING %s %s: setup %.1f ps, hold %.1f ps" $name $label $setup $hold]
  }
  close $out
}

# REPAIR MARGINS
# The tree and route stages aim hold 5 ps past the check and the ECO round 3 ps. The item and
# beat input paths take hold buffers for the port minimum and have little setup to spare. With
# 8 ps in every stage, three item inputs were left 1.2 ps short of hold, which the ECO round
# could not pad without breaking their setup.
set hold_margin 5
set setup_margin 5
set eco_hold_margin 3

# The pattern *xp* also bars the hold delay cells, which give several times the delay of a
# BUFx2 in about the same area. They are freed for the hold repairs of the tree and route
# stages alone. Hold repair would size port buffers down to them, where their delay on a
# port's wire read up to 30 ps slower at sign-off than in the flow, so the port buffers are
# held as they are meanwhile. Freed in the ECO round as well, they left port paths 11 ps
# short of setup at sign-off.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
  uplevel 1 $body
  set_dont_use $dont_use_cells
  unset_dont_touch [get_cells $port_buffers]
}
