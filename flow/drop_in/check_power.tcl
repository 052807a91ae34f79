read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL POWER: $message"
  incr failures
}

# Shapes on one layer join where they overlap or abut along an edge of some length, as the
# engines' straps meet the trial's at the outline.
proc joined {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {($dx > 0 && $dy >= 0) || ($dx >= 0 && $dy > 0)}]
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
      set touching 0
      if {[info exists metal($net_name,$layer_name)]} {
        foreach box $metal($net_name,$layer_name) {
          if {[joined $pin $box]} {
            incr touching
          }
        }
      }
      if {!$touching} {
        fail "$where is joined by no $net_name metal"
        continue
      }
      foreach other $supply_nets {
        if {$other eq $net_name || ![info exists metal($other,$layer_name)]} {
          continue
        }
        foreach box $metal($other,$layer_name) {
          if {[joined $pin $box]} {
            fail "$where touches $other metal"
          }
        }
      }
    }
  }
}

if {$engines == 0 || $pins == 0} {
  fail "the database holds $engines blocks with $pins supply pin shapes"
}
puts [format "POWER CHECK: %d blocks, %d supply pin shapes, each joined by trial metal of its net" $engines $pins]
if {$failures > 0} {
  puts "POWER CHECK FAIL: $failures faults"
  exit 1
}
puts "POWER CHECK PASS"
