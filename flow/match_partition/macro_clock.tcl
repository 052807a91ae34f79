# MACRO CLOCK FEEDS ON GLOBAL ROUTES

proc net_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Feeds of the free tree around one macro: the nets into its six nearest leaf buffers and up to
# three levels above each.
proc macro_feed_candidates {pin_x pin_y} {
  set block [ord::get_db_block]
  set root [[[$block findBTerm clk] getNet] getName]
  set by_distance {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$root" [$net getName]]} {
      continue
    }
    set leaf [net_driver $net]
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lappend by_distance [list $leaf $distance]
  }
  set feeds {}
  foreach entry [lrange [lsort -integer -index 1 $by_distance] 0 5] {
    set inst [lindex $entry 0]
    for {set level 0} {$level < 4 && $inst ne ""} {incr level} {
      set feed [net_input $inst]
      if {$feed eq "" || $feed in $feeds} {
        break
      }
      lappend feeds $feed
      set inst [net_driver $feed]
    }
  }
  return $feeds
}

# Each trial feed is routed globally before its arrival is read.
proc feed_macro_buffer {buffer feed} {
  global_route -start_incremental
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $feed
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# A macro that arrives before the earliest word register sets the partition's skew. It takes the
# feed and buffer strength whose arrival comes nearest the word registers' mean without arriving
# earlier than the earliest of them, or else the latest that it can reach.
proc refeed_early_macros {} {
  set block [ord::get_db_block]
  set word_arrivals [lmap pin [get_pins -of_objects [get_cells *turn_word*] -filter "is_clock"] {
    get_property $pin arrival_max_rise
  }]
  set word_mean [expr {[tcl::mathop::+ {*}$word_arrivals] / [llength $word_arrivals]}]
  set word_earliest [tcl::mathfunc::min {*}$word_arrivals]
  set masters [lmap name {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {[ord::get_db] findMaster $name}]
  set refed 0
  foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer_* [$buffer getName]]} {
      continue
    }
    set macro_iterm ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_iterm $iterm
      }
    }
    set macro_name [[$macro_iterm getInst] getName]
    set macro_pin [get_pins -of_objects [get_cells $macro_name] -filter "is_clock"]
    set before [get_property $macro_pin arrival_max_rise]
    if {$before >= $word_earliest} {
      continue
    }
    lassign [$macro_iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach feed [macro_feed_candidates $pin_x $pin_y] {
      feed_macro_buffer $buffer $feed
      foreach master $masters {
        $buffer swapMaster $master
        set arrival [get_property $macro_pin arrival_max_rise]
        set early [expr {$arrival < $word_earliest}]
        set error [expr {$early ? $word_earliest - $arrival + 1e6 : abs($arrival - $word_mean)}]
        if {$best eq "" || $error < $best_error} {
          set best $feed
          set best_master $master
          set best_error $error
          set best_arrival $arrival
        }
      }
    }
    feed_macro_buffer $buffer $best
    $buffer swapMaster $best_master
    incr refed
    puts [format "MACRO CLOCK: %s fed again by %s (%s) from %s, arrival %.1f ps, was %.1f, word registers %.1f to mean %.1f ps" \
      $macro_name [$buffer getName] [$best_master getName] [$best getName] $best_arrival $before $word_earliest $word_mean]
  }
  puts "MACRO CLOCK: $refed macros fed again on global routes"
}
