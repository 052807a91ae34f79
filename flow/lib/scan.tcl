# Scan insertion on the database: flop swap after the floorplan, stitching after placement.

proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    return SDFH${size}_$flavour
  }
  if {[regexp {^DFFLQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavour]} {
    return SDFL${size}_$flavour
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Each flop is rebuilt under its own name with its scan twin, on the same nets. The scan
# flops have only QN, as the plain flops that synthesis was held to, so no output flips.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {![$master isSequential]} {
      continue
    }
    set name [$master getName]
    if {[string match SDF* $name] || [string match ICG* $name]} {
      continue
    }
    set twin [scan_twin_name $name]
    if {$twin eq ""} {
      error "flop [$inst getName] ($name) has no scan twin"
    }
    lappend flops $inst $twin
  }
  foreach {inst twin} $flops {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan twin $twin is not in the libraries"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set iterm [$inst findITerm $pin]
      lappend nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "SCAN: $swapped flops swapped to scan flops"
  return $swapped
}

# Frees the net of a scan output from the constant that the RTL ties it to.
proc free_output_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        set inputs {}
        foreach other [$driver getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend inputs [$other getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input_net $inputs {
          free_dangling_tie $input_net
        }
      }
    }
  }
}

proc free_dangling_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Chains run up the west half of their strip and down the east half, so each starts and
# ends near the south edge, where its scan ports are.
proc stitch_scan_chains {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order [concat $up $down]

    set previous [port_net "$scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output_net [port_net "$scan_out\[$chain\]"]
    free_output_net $output_net
    # The last flop drives the port through a buffer, so its functional net stays as it is.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    set box [[lindex [lindex $order end] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set length [llength $order]
    if {$length > $longest} {
      set longest $length
    }
    puts "SCAN: chain $chain has $length flops"
  }
  puts "SCAN: $total flops on $chains chains, longest $longest"
  return $longest
}

# The net that feeds a chain's first scan input, behind the port's buffers
proc chain_head_net {port} {
  set net [port_net $port]
  for {set step 0} {$step < 16} {incr step} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set next [$other getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan input behind $port"
}

# The buffer that drives a scan output. Repairs may have rebuilt the way from the chain's
# last flop to it, even through inverters of the functional logic, so the last flop of the
# new order drives that buffer straight.
proc chain_tail_buffer {port} {
  foreach iterm [[port_net $port] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        return $driver
      }
    }
  }
  error "scan: $port has no buffer"
}

# Takes out buffers and inverters that drive nothing, and their nets, until none is left.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# Once the tree is built, the chains are stitched again leaf by leaf, so that most links join
# two flops of one clock leaf, whose common clock path leaves them no skew. A link between
# leaves sees their skew at hold. Chains kept their strip and their ports; each runs up the
# west half of its strip and down the east half, leaf after leaf.
proc order_scan_chains_by_leaf {chains scan_in scan_out} {
  set block [ord::get_db_block]
  set heads {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [chain_head_net "$scan_in\[$chain\]"]
  }

  # LEAVES
  set leaves {}
  set total 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$clock_net getName] [list $inst $x $y]
    [$inst findITerm SI] disconnect
    incr total
  }
  set clusters {}
  dict for {leaf flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set count [llength $flops]
    lappend clusters [list $flops [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
  set clusters [lsort -integer -index 1 $clusters]

  # STRIPS
  set strips {}
  set strip {}
  set filled 0
  set chain 0
  foreach cluster $clusters {
    lappend strip $cluster
    incr filled [lindex $cluster 3]
    if {$chain < $chains - 1 && $filled >= ($chain + 1) * $total / $chains} {
      lappend strips $strip
      set strip {}
      incr chain
    }
  }
  lappend strips $strip
  if {[llength $strips] != $chains} {
    error "scan: [llength $strips] strips of leaves for $chains chains"
  }

  # STITCHING
  set longest 0
  set links_between 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lindex $strips $chain]
    set length 0
    foreach cluster $strip {
      incr length [lindex $cluster 3]
    }
    set west {}
    set east {}
    set count 0
    foreach cluster $strip {
      if {$count < $length / 2} {
        lappend west $cluster
      } else {
        lappend east $cluster
      }
      incr count [lindex $cluster 3]
    }
    set order {}
    foreach cluster [lsort -integer -increasing -index 2 $west] {
      lappend order {*}[lsort -integer -increasing -index 2 [lindex $cluster 0]]
    }
    foreach cluster [lsort -integer -decreasing -index 2 $east] {
      lappend order {*}[lsort -integer -decreasing -index 2 [lindex $cluster 0]]
    }
    incr links_between [expr {[llength $strip] - 1}]

    set previous [lindex $heads $chain]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set buffer [chain_tail_buffer "$scan_out\[$chain\]"]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    if {[llength $order] > $longest} {
      set longest [llength $order]
    }
    puts "SCAN: chain $chain has [llength $order] flops on [llength $strip] leaves"
  }
  set removed [remove_unloaded_buffers]

  # Scan nets of the old order that no longer reach a scan input
  foreach net [$block getNets] {
    if {[string match scan_chain_* [$net getName]] && [llength [$net getITerms]] == 1} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "SCAN: $total flops on [dict size $leaves] leaves, $links_between links between leaves, longest chain $longest, $removed unloaded buffers removed"
  return $longest
}

# GROUPED LEAF ORDER
# A chain's flops in leaf order for a level whose chains are stitched by the caller. Flops of
# one clock leaf and one group stay together, and the groups come in the order of the list
# given. From the point (x, y), in database units, the chain goes on to the nearest leaf left
# in its group, and through each leaf from flop to nearest flop, so that its links stay short.
# The caller gives as groups the flops that a later step clocks apart on a shared leaf.
proc leaf_order {flops x y {groups {{}}} {group_of {}}} {
  set clusters [dict create]
  foreach inst $flops {
    set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : ""}]
    set key [list $group [[[$inst findITerm CLK] getNet] getName]]
    set box [$inst getBBox]
    dict lappend clusters $key [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set order {}
  foreach group $groups {
    set left {}
    dict for {key members} $clusters {
      if {[lindex $key 0] eq $group} {
        set sum_x 0
        set sum_y 0
        foreach member $members {
          incr sum_x [lindex $member 1]
          incr sum_y [lindex $member 2]
        }
        lappend left [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      }
    }
    while {[llength $left]} {
      set nearest 0
      set best ""
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [lindex $left $index] members cluster_x cluster_y
        set distance [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $index
        }
      }
      set members [lindex $left $nearest 0]
      set left [lreplace $left $nearest $nearest]
      while {[llength $members]} {
        set next 0
        set best ""
        for {set index 0} {$index < [llength $members]} {incr index} {
          lassign [lindex $members $index] inst flop_x flop_y
          set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set next $index
          }
        }
        lassign [lindex $members $next] inst x y
        lappend order $inst
        set members [lreplace $members $next $next]
      }
    }
  }
  if {[llength $order] != [llength $flops]} {
    error "scan: [llength $order] of [llength $flops] flops ordered, groups $groups"
  }
  return $order
}

# Stitches the flops in the order given, from the net at the chain's head to the given input
# pin at its tail. Each flop's scan input must be free.
proc connect_chain {chain order head_net tail_iterm} {
  set block [ord::get_db_block]
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  $tail_iterm disconnect
  $tail_iterm connect $previous
}

# Counts the links of an order that join flops of different clock nets.
proc links_between_leaves {order} {
  set count 0
  set previous ""
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr count
    }
    set previous $net
  }
  return $count
}

# The input pin that takes a chain's last flop on its way to the scan output, behind the
# port's buffers and the gate with the scan enable. Repairs may have rebuilt that gate and put
# buffers on either side of it, so the way is traced back from the port.
proc chain_tail_iterm {port} {
  set queue [list [port_net $port]]
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match SDF* [[[$other getInst] getMaster] getName]]} {
          return $iterm
        }
      }
      # A net with other loads is shared with the logic, such as a buffer that repair put on the
      # last flop's output for both the scan gate and a functional load. The way stops there, so
      # that only the scan path is stitched again: at 625 ps the top's restitch took such a
      # buffer's input and moved a partition's beat input onto another chain's last flop.
      set loads 0
      foreach other [$net getITerms] {
        incr loads [$other isInputSignal]
      }
      if {$loads > 1 || [llength [$net getBTerms]]} {
        if {[buffers_to_flop $net]} {
          return $iterm
        }
        continue
      }
      lappend queue $net
    }
  }
  error "scan: no chain flop behind $port"
}

# Whether a net is driven by a scan flop through buffers alone.
proc buffers_to_flop {net} {
  for {set step 0} {$step < 16} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
