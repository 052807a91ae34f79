source $::env(FLOW_DIR)/match_partition/setup.tcl

# The constraints leave out the port drivers for a view, because a view would count the
# clock port's driver into every arc.
set ::env(TIMING_VIEW) 1
load_stage 6_eco 1
set corner $::env(VIEW_CORNER)
set view_dir $stage_dir/views
file mkdir $view_dir

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# SUPPLY PIN PIECES
# Each M6 supply strap goes into the LEF as pieces 5.4 um long, one for each M7 strap of the
# top that crosses it, broken midway between those straps. The top places the partitions so
# that its M7 straps stand 0.136 um past a multiple of 5.4 um from each partition's origin, so
# the breaks fall at 2.836 um past one; its grid script fails where a strap crosses a break.
# A drop analysis at the top then draws the partition's current at every piece, where the
# top's straps take it in the layout. Written as whole straps, the current of each strap went
# in at its middle and ran up to 97 um along M6 to the nearest M7 strap, which put the top's
# drop at 17.3% over the middle bottom partition. The metal is the same either way, and the
# partition's own database keeps its whole straps.
proc write_pin_pieces {pitch first_break} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch_dbu [expr {round($pitch * $dbu)}]
  set break_dbu [expr {round($first_break * $dbu)}]
  set pieces 0
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
        foreach box $boxes {
          lassign $box layer x_low y_low x_high y_high
          set start $x_low
          set next [expr {$break_dbu + (($x_low - $break_dbu) / $pitch_dbu + 1) * $pitch_dbu}]
          while {$start < $x_high} {
            set end [expr {min($next, $x_high)}]
            set piece [odb::dbBPin_create $bterm]
            odb::dbBox_create $piece $layer $start $y_low $end $y_high
            $piece setPlacementStatus FIRM
            incr pieces
            set start $end
            incr next $pitch_dbu
          }
        }
      }
    }
  }
  puts [format "VIEWS: supply pins written as %d pieces of %.1f um" $pieces $pitch]
}

if {$corner eq "slow"} {
  write_pin_pieces 5.4 2.836
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
