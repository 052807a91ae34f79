read_db $::env(COUNT_DB)
set block [ord::get_db_block]

# NAMES THE FLOW GIVES
# Synthesis names its cells after the RTL or with a bare number; every stage of the layout
# names what it adds, so the name tells which step put a cell in.
set added_patterns {
  {^hold[0-9]+$}                        hold
  {^(rebuffer|split|clone|gate_clone)[0-9]+$} setup
  {^(input|output)[0-9]+$}              port
  {^scan_out_buffer_[0-9]+$}            port
  {^(wire|load_slew|max_length|max_cap|fanout)[0-9]+$} repeater
  {^(clkbuf|clkinv|clkload|clk_gate_clone)_}         clock
  {^(macro_clock_buffer|clock_tap|clock_feed|clock_trunk|clock_root|top_clock_root|clock_delay|eco_clock)_?} clock
  {^divider_state_delay_}               hold
  {^(TAP|PHY_EDGE)_}                    tap
  {^FILLER_}                            fill
}

proc added_kind {name} {
  foreach {pattern kind} $::added_patterns {
    if {[regexp $pattern $name]} {
      return $kind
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# HOLD PATHS
# A hold buffer is judged by the path that it sits on: the pins that its run of hold buffers
# reaches downstream, and the driver of that run upstream. A scan link ends on a scan input;
# a chain hop starts or ends at a port or a partition pin, through the port buffers.
proc hold_path {inst} {
  set ends {}
  set queue [list [output_net $inst]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set kind [added_kind [$load getName]]
      if {[[$load getMaster] isBlock] && ![string match fakeram* [[$load getMaster] getName]]} {
        set kind port
      }
      if {$kind in {hold port}} {
        if {$kind eq "port"} {
          lappend ends port
        } else {
          lappend queue [output_net $load]
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend ends scan
      } else {
        lappend ends logic
      }
    }
  }
  if {"scan" in $ends} {
    return scan_link
  }
  if {"port" in $ends} {
    return chain_hop
  }

  # Upstream through the run of hold buffers to its driver
  set net [input_net $inst]
  for {set step 0} {$step < 64 && $net ne ""} {incr step} {
    if {[llength [$net getBTerms]]} {
      return chain_hop
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set kind [added_kind [$driver getName]]
    if {$kind eq "port" || ([[$driver getMaster] isBlock] && ![string match fakeram* [[$driver getMaster] getName]])} {
      return chain_hop
    }
    if {$kind ne "hold"} {
      break
    }
    set net [input_net $driver]
  }
  return functional
}

# CLASSES
set classes {
  macro      "SRAM macros"
  block      "hardened partitions"
  logic      "synthesized logic"
  flop       "flops"
  gate       "clock gates"
  clock      "clock-tree cells"
  tap        "taps"
  tie        "ties"
  port       "port buffers"
  setup      "setup repair"
  functional "hold buffers, functional paths"
  scan_link  "hold buffers, scan links"
  chain_hop  "hold buffers, chain hops and ports"
  repeater   "long-wire and slew repeaters"
  fill       "fill and decap"
}
foreach {key label} $classes {
  set count($key) 0
  set area($key) 0.0
}
set hold_masters {}
set eco_clock_cells 0
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set kind [added_kind $name]
  if {[$master isBlock]} {
    set class [expr {[string match fakeram* $master_name] ? "macro" : "block"}]
  } elseif {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    set class fill
  } elseif {[string match TAPCELL* $master_name]} {
    set class tap
  } elseif {[string match TIE* $master_name]} {
    set class tie
  } elseif {[string match ICG* $master_name]} {
    set class gate
  } elseif {[$master isSequential]} {
    set class flop
  } elseif {$kind eq "hold"} {
    set class [hold_path $inst]
    regsub {_ASAP7_75t_.*$} $master_name {} short
    dict incr hold_masters $short
  } elseif {$kind ne "" && $kind ni {tap fill}} {
    set class $kind
  } else {
    set class logic
  }
  if {[string match eco_clock_* $name]} {
    incr eco_clock_cells
  }
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# TABLE
set placed 0
set placed_area 0.0
foreach {key label} $classes {
  if {$key ne "fill"} {
    incr placed $count($key)
    set placed_area [expr {$placed_area + $area($key)}]
  }
}
set out [open $::env(COUNT_TABLE) w]
puts $out "Placed cells of [$block getName] by class, written by scripts/count_placed_cells.tcl"
puts $out "from $::env(COUNT_DB) at commit $::env(COUNT_COMMIT)"
puts $out ""
puts $out [format "%-36s %8s %10s %7s" class cells "area um2" share]
foreach {key label} $classes {
  if {$key eq "fill"} {
    continue
  }
  puts $out [format "%-36s %8d %10.1f %6.1f%%" $label $count($key) $area($key) [expr {100.0 * $count($key) / $placed}]]
}
puts $out [format "%-36s %8d %10.1f" "placed, without fill and decap" $placed $placed_area]
set standard [expr {$placed - $count(macro) - $count(block) - $count(tap)}]
puts $out [format "%-36s %8d" "placed, without macros and taps" $standard]
puts $out [format "%-36s %8d %10.1f" "fill and decap" $count(fill) $area(fill)]
puts $out ""
set masters {}
dict for {short number} $hold_masters {
  lappend masters "$short $number"
}
puts $out "hold buffers by cell: [join [lsort -dictionary $masters] {, }]"
puts $out "clock-tree cells include $eco_clock_cells clock delay cells of the repair round (eco_clock_*)"
close $out
puts "COUNT: [$block getName] $placed placed cells, table in $::env(COUNT_TABLE)"
