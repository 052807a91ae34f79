read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL ROUTE: $message"
  incr failures
}

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc find {item} {
  upvar 1 parent parent
  while {$parent($item) ne $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}

proc join_items {a b} {
  upvar 1 parent parent
  set root_a [find $a]
  set root_b [find $b]
  if {$root_a ne $root_b} {
    set parent($root_a) $root_b
  }
}

# MARKERS
# Global routing leaves its overflow in the database as markers, and detailed routing its
# violations. A database without the latter was never checked.
proc marker_sources {marker} {
  set names {}
  foreach source [$marker getSources] {
    if {[catch {$source getName} name]} {
      set name $source
    }
    lappend names $name
  }
  return [join $names " and "]
}

if {[$block findMarkerCategory DRC] eq "NULL"} {
  fail "the database holds no detailed routing markers, so it was never checked"
}
set markers 0
foreach category [$block getMarkerCategories] {
  foreach group [$category getMarkerCategories] {
    set count [$group getMarkerCount]
    if {$count == 0} {
      continue
    }
    incr markers $count
    set shown 0
    foreach marker [$group getMarkers] {
      set box [$marker getBBox]
      set layer [expr {[$marker getTechLayer] eq "NULL" ? "no layer" : [[$marker getTechLayer] getName]}]
      fail [format "%s marker (%s) at (%.3f, %.3f) on %s, %s" [$category getName] [$group getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $layer [marker_sources $marker]]
      if {[incr shown] == 5} {
        break
      }
    }
    if {$count > $shown} {
      fail "[expr {$count - $shown}] more [$category getName] markers ([$group getName])"
    }
  }
}

# NETS
# Every piece of a net's metal is a node, and so is every pin. Metal on one layer joins where
# it touches, a via joins its layers, and a pin joins the metal of its layer that touches it.
set signal_nets 0
set pin_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  incr signal_nets
  set name [$net getName]
  array unset parent
  array unset metal
  set pins {}
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set shapes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    lappend pins [list $label $shapes]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    lappend pins [list [$bterm getName] $shapes]
  }
  incr pin_count [llength $pins]

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no wire"
    foreach pin $pins {
      fail "pin [lindex $pin 0] of net $name is touched by no wire"
    }
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  set count 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via_node v$count
      set parent($via_node) $via_node
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set node m$count.[$layer getName]
        set parent($node) $node
        lappend metal([$layer getName]) [list $node [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        join_items $node $via_node
      }
    } else {
      set node m$count
      set parent($node) $node
      lappend metal([[$shape getTechLayer] getName]) \
        [list $node [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    incr count
  }
  if {$count == 0} {
    fail "net $name has an empty wire"
    continue
  }
  foreach layer [array names metal] {
    set pieces $metal($layer)
    set length [llength $pieces]
    for {set i 0} {$i < $length} {incr i} {
      lassign [lindex $pieces $i] node box
      for {set j [expr {$i + 1}]} {$j < $length} {incr j} {
        lassign [lindex $pieces $j] other other_box
        if {[touches $box $other_box]} {
          join_items $node $other
        }
      }
    }
  }
  set index 0
  foreach pin $pins {
    lassign $pin label shapes
    set pin_node p$index
    set parent($pin_node) $pin_node
    set touched 0
    foreach pin_shape $shapes {
      lassign $pin_shape layer pin_box
      if {![info exists metal($layer)]} {
        continue
      }
      foreach piece $metal($layer) {
        if {[touches $pin_box [lindex $piece 1]]} {
          join_items $pin_node [lindex $piece 0]
          set touched 1
        }
      }
    }
    if {!$touched} {
      fail "pin $label of net $name is touched by no wire"
    }
    incr index
  }
  set roots {}
  foreach node [array names parent] {
    lappend roots [find $node]
  }
  set pieces [llength [lsort -unique $roots]]
  if {$pieces > 1} {
    fail "net $name is open, in $pieces pieces"
  }
}

if {$signal_nets == 0} {
  fail "the database holds no signal nets"
}
puts "ROUTE CHECK: $signal_nets signal nets, $pin_count pins, $markers router markers"
if {$failures > 0} {
  puts "ROUTE CHECK FAIL: $failures faults"
  exit 1
}
puts "ROUTE CHECK PASS"
