source $::env(FLOW_DIR)/match_partition/setup.tcl
load_stage 3_place

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the
# registers. Their clock pins leave the net for the build and join the register tree after.
set macro_clock_pins {}
foreach macro [masters_of fakeram7_128x64] {
  set pin [$macro findITerm clk]
  lappend macro_clock_pins $pin
  set macro_clock_root [[$pin getNet] getName]
  $pin disconnect
}

# TREE
# A leaf buffer takes up to 64 sinks within 80 um. With 24 within 30 um the tree had 1,509 cells
# against about 850, and the register arrivals spread over 33 ps at the slow corner against 38.
# The context buffers' gated groups of 343 registers stand up to 90 um tall. Within 60 um they
# split into leaves of about ten registers (904 leaves against 738 within 80 um), and the
# partition's clock came about 6 ps later at its registers.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -max_skew 40 -sink_clustering_size 64 -sink_clustering_max_diameter 80

# UPPER LEVELS OF THE TREE
# The buffers above the leaves switch every cycle at high drive, and the tree builder puts
# several of them side by side near the tree's centre. There they made the partition's worst
# static drop (0.510% of VDD at the root's level-5 buffer against 0.5%, with about 0.40% at
# most elsewhere). Each keeps 20 sites free on either side, so that legalisation spreads them
# over several of the M5 straps' rail sections.
set upper_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_* $name] && ![string match clkbuf_leaf_* $name]} {
    lappend upper_buffers $name
  }
}
set_placement_padding -instances [get_cells $upper_buffers] -left 20 -right 20
puts "CTS: [llength $upper_buffers] buffers above the leaves kept 20 sites apart"

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own, at the foot of its pin channel. Its input goes to the
# net on the way down to the nearest leaf buffer whose arrival brings the macro nearest to
# the mean clock arrival at the walkers' word registers.
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_stage_constraints
estimate_parasitics -placement

set word_clock_pins [get_pins -of_objects [get_cells *turn_word*] -filter "is_clock"]
set word_arrival 0.0
foreach word_pin $word_clock_pins {
  set word_arrival [expr {$word_arrival + [get_property $word_pin arrival_max_rise]}]
}
set word_arrival [expr {$word_arrival / [llength $word_clock_pins]}]
set word_earliest ""
foreach word_pin $word_clock_pins {
  set arrival [get_property $word_pin arrival_max_rise]
  if {$word_earliest eq "" || $arrival < $word_earliest} {
    set word_earliest $arrival
  }
}

# Only leaves of the free tree qualify; those behind the clock gates would gate the macros.
set leaf_buffers {}
foreach net [$block getNets] {
  if {[string match "clknet_leaf_*_$macro_clock_root" [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_buffers [$iterm getInst]
      }
    }
  }
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Three strengths of buffer for each feed, the weakest first
set macro_buffer_masters [lmap name {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
set macro_buffer_master [lindex $macro_buffer_masters 0]
set foot ""
foreach macro [masters_of fakeram7_128x64] {
  set bottom [[$macro getBBox] yMin]
  if {$foot eq "" || $bottom - $dbu < $foot} {
    set foot [expr {$bottom - $dbu}]
  }
}
set index 0
foreach pin $macro_clock_pins {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found pin_x pin_y
  # The nearest leaves by distance; the nearest alone can sit on a late branch, which left four
  # macros 60 ps behind the word registers with every feed above it later still.
  set by_distance {}
  foreach leaf $leaf_buffers {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lappend by_distance [list $leaf $distance]
  }
  set nearest_leaves [lmap entry [lrange [lsort -integer -index 1 $by_distance] 0 5] {lindex $entry 0}]

  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
  set macro_net [odb::dbNet_create $block "macro_clock_net_$index"]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  $buffer setLocation $pin_x $foot
  $buffer setPlacementStatus PLACED
  set macro_pin [get_pins -of_objects [get_cells [$macro getName]] -filter "is_clock"]

  set best ""
  set best_error 0
  set tried {}
  foreach nearest $nearest_leaves {
    set level_inst $nearest
    for {set level 0} {$level < 4} {incr level} {
      set feed [input_net $level_inst]
      if {$feed eq "" || [$feed getName] in $tried} {
        break
      }
      lappend tried [$feed getName]
      [$buffer findITerm A] connect $feed
      foreach master $macro_buffer_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set arrival [get_property $macro_pin arrival_max_rise]
        set error [expr {abs($arrival - $word_arrival)}]
        # A feed above the leaf is taken only where the macro still arrives no earlier than the
        # earliest word register. An earlier macro sets the partition's skew: one fed two levels up
        # arrived 17 ps before every register in the routed layout.
        set early [expr {$level > 0 && $arrival < $word_earliest}]
        if {!$early && ($best eq "" || $error < $best_error)} {
          set best $feed
          set best_master $master
          set best_error $error
          set best_arrival $arrival
        }
      }
      [$buffer findITerm A] disconnect
      set level_inst [driver_of $feed]
      if {$level_inst eq ""} {
        break
      }
    }
  }
  [$buffer findITerm A] connect $best
  $buffer swapMaster $best_master
  puts [format "CTS: %s clocked by %s (%s) from %s, arrival %.1f ps against %.1f ps at the word registers" \
    [$macro getName] [$buffer getName] [$best_master getName] [$best getName] $best_arrival $word_arrival]
  incr index
}

# SCAN ORDER
set longest [order_scan_chains_by_leaf [llength [get_ports scan_in*]] scan_in scan_out]
if {$longest >= 2000} {
  puts "SCAN: the longest chain has $longest flops, over the limit of 1999"
}
detailed_placement

# REPAIR
# The constraints were read again behind the tree, so port budgets follow it.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Hold repair may use the delay cells that the platform bars, which take far fewer cells
# for the port minimum budgets and the scan paths.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $dont_use_cells
# A small delay cell in front of both macros of a pair drove their write-data pins at 340 ps of
# slew against the 320 ps limit at the slow corner, so slews are mended with 10% in hand.
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap
move_port_cells_to_pins INPUT
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_utilization 4_cts
report_clock_latency -digits 1 > $report_dir/4_cts.clock.rpt
report_clock_skew -digits 1 >> $report_dir/4_cts.clock.rpt
report_clock_skew -hold -digits 1 >> $report_dir/4_cts.clock.rpt
report_timing_summary 4_cts slow
report_read_path 4_cts

save_stage 4_cts
