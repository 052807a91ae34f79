read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL POWER: $message"
  incr failures
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return {}
  }
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Length of a pin's long side that the given pieces cover across its whole width
proc covered_length {pin pieces} {
  lassign $pin x0 y0 x1 y1
  set along_y [expr {$y1 - $y0 >= $x1 - $x0}]
  set spans {}
  foreach piece $pieces {
    lassign $piece px0 py0 px1 py1
    if {$along_y && $px0 <= $x0 && $px1 >= $x1} {
      lappend spans [list $py0 $py1]
    } elseif {!$along_y && $py0 <= $y0 && $py1 >= $y1} {
      lappend spans [list $px0 $px1]
    }
  }
  set total 0
  set reach {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$reach eq {} || $low > $reach} {
      incr total [expr {$high - $low}]
      set reach $high
    } elseif {$high > $reach} {
      incr total [expr {$high - $reach}]
      set reach $high
    }
  }
  return $total
}

# TRIAL METAL
# Special wires of each supply net by layer, vias left out
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets [$net getName]
  }
}
if {[lsort $supply_nets] ne {VDD VSS}} {
  fail "the supply nets are {$supply_nets}, not VDD and VSS"
}
foreach net_name $supply_nets {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      lappend metal($net_name,[[$sbox getTechLayer] getName]) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

# ENGINE SUPPLY PINS
set engines 0
set pins 0
set least_cover 1.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr engines
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set pin_name "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$pin_name is on no net"
      continue
    }
    set net_name [$net getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set layer_name [$layer getName]
      set pin [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      set where [format "%s shape at (%.3f, %.3f) on %s" $pin_name [expr {double([lindex $pin 0]) / $dbu}] \
        [expr {double([lindex $pin 1]) / $dbu}] $layer_name]
      incr pins
      set pieces {}
      if {[info exists metal($net_name,$layer_name)]} {
        foreach box $metal($net_name,$layer_name) {
          set common [overlap $pin $box]
          if {$common ne {}} {
            lappend pieces $common
          }
        }
      }
      if {![llength $pieces]} {
        fail "$where is joined by no $net_name metal"
        continue
      }
      set length [expr {max([lindex $pin 2] - [lindex $pin 0], [lindex $pin 3] - [lindex $pin 1])}]
      set least_cover [expr {min($least_cover, double([covered_length $pin $pieces]) / $length)}]
      foreach other $supply_nets {
        if {$other eq $net_name || ![info exists metal($other,$layer_name)]} {
          continue
        }
        foreach box $metal($other,$layer_name) {
          if {[overlap $pin $box] ne {}} {
            fail "$where is overlapped by $other metal"
          }
        }
      }
    }
  }
}

if {$engines == 0 || $pins == 0} {
  fail "the database holds $engines blocks with $pins supply pin shapes"
}
puts [format "POWER CHECK: %d blocks, %d supply pin shapes, the least covered along %.1f%% of its length" \
  $engines $pins [expr {100 * $least_cover}]]
if {$failures > 0} {
  puts "POWER CHECK FAIL: $failures faults"
  exit 1
}
puts "POWER CHECK PASS"
