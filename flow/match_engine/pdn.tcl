# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GAP FOR THE TRUNK AND THE TABLE BUS
# The clock trunk and the table bus rise on M7 over the middle bottom partition. The band
# holds one M7 track for each net of the table bus and four for the trunk, whose rule doubles
# width and spacing. A blockage keeps the M7 straps out of it while the grid is built, and
# goes again afterwards so the router may use it.
set table_nets [lsort -unique [lmap pin [get_pins u_partition_*/table_*] {get_full_name [get_nets -of_objects $pin]}]]
set m7_track 0.064
set gap_width [expr {([llength $table_nets] + 4) * $m7_track}]
puts [format "PDN: M7 gap of %.1f um for %d table bus nets and the clock trunk" $gap_width [llength $table_nets]]
set gap_box [list [expr {$centre - $gap_width / 2}] $core_ly [expr {$centre + $gap_width / 2}] \
  [lindex $partition_box(0) 1]]
set m7 [[$db getTech] findLayer M7]
set gap_obstruction [odb::dbObstruction_create $block $m7 \
  {*}[lmap value $gap_box {expr {round($value * $dbu)}}]]

# PIN APPROACHES
# The chain pins stand on the partitions' west and east edges at the height of the partitions'
# own M6 straps, which the channel straps continue. The channel straps stop 1 um short of every
# partition, so that the hop wires can reach those pins.
set approach 1.0
set approach_obstructions {}
foreach index [array names partition_box] {
  lassign $partition_box($index) low_x low_y high_x high_y
  foreach box [list [list [expr {$low_x - $approach}] $low_y $low_x $high_y] \
    [list $high_x $low_y [expr {$high_x + $approach}] $high_y]] {
    lappend approach_obstructions [odb::dbObstruction_create $block [[$db getTech] findLayer M6] \
      {*}[lmap value $box {expr {round($value * $dbu)}}]]
  }
}

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps in the strips and channels, M7 over the whole core,
# and the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_pitch 10.8
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -pitch $m7_pitch -offset 1.0

# M8 straps are wider and twice as dense over the macro bands of both partition rows, where
# the SRAMs draw most of the current. The macros stand above the partition's highest chain pin.
set macro_band_low 0.0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box xMin] > 0 && [$box xMax] < [$partition_master getWidth]} {
    continue
  }
  set macro_band_low [expr {max($macro_band_low, double([$box yMax]) / $dbu + 2.0)}]
}
set band_height [expr {$partition_height - $macro_band_low}]
set bottom_band_high [expr {$mirrored_y + $band_height}]
set top_band_low [expr {$top_y + $macro_band_low}]
set m8_ranges [list \
  $core_ly $mirrored_y 1.2 10.8 \
  $mirrored_y $bottom_band_high 1.6 5.4 \
  $bottom_band_high $top_band_low 1.2 10.8 \
  $top_band_low $core_uy 1.6 5.4]
foreach {low high width pitch} $m8_ranges {
  set count [expr {int(floor(($high - $low) / $pitch))}]
  if {$count < 1} {
    continue
  }
  add_pdn_stripe -grid core_grid -layer M8 -width $width -pitch $pitch \
    -offset [expr {$low - $core_ly + ($high - $low - $count * $pitch) / 2}] -number_of_straps $count
  puts [format "PDN: M8 straps %.1f um wide every %.1f um from %.1f to %.1f um (%d sets)" \
    $width $pitch $low $high $count]
}
# The M9 straps are the block's supply pins and run to the die's north and south edges, where
# the chip's own M9 straps meet them end to end. The abstract covers M9 over the whole block.
add_pdn_stripe -grid core_grid -layer M9 -width 2.0 -pitch 10.8 -offset 2.7 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# Via cut pitches that keep the kit's V6 and V8 spacing rules
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions' supply pins are their M6 straps; the M7 straps cross them.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells match_partition
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch 0.078

pdngen
odb::dbObstruction_destroy $gap_obstruction
foreach obstruction $approach_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# PARTITION PIN PIECES
# The partition writes each M6 supply strap as pieces, one for each M7 strap of the top. Every
# M7 strap of a net that crosses a partition must lie within one piece of that net, or the
# partitions are off the places that the pieces were cut for.
set crossings 0
set misses {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7"} {
        lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $partition_master} {
      continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "PDN: [$inst getName] stands [$inst getOrient], for which the pin pieces are not checked"
    }
    set inst_box [$inst getBBox]
    set pieces {}
    foreach mpin [[$partition_master findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pieces [list [expr {[$inst_box xMin] + [$box xMin]}] [expr {[$inst_box xMin] + [$box xMax]}]]
      }
    }
    set pins_low [tcl::mathfunc::min {*}[lmap piece $pieces {lindex $piece 0}]]
    set pins_high [tcl::mathfunc::max {*}[lmap piece $pieces {lindex $piece 1}]]
    foreach strap $straps {
      lassign $strap low_x low_y high_x high_y
      # A strap that reaches past either end of the pins meets whole straps there as well.
      if {$low_x < $pins_low || $high_x > $pins_high || $high_y <= [$inst_box yMin] \
        || $low_y >= [$inst_box yMax]} {
        continue
      }
      set inside 0
      foreach piece $pieces {
        if {$low_x >= [lindex $piece 0] && $high_x <= [lindex $piece 1]} {
          set inside 1
          break
        }
      }
      incr crossings
      if {!$inside} {
        lappend misses "[$inst getName] $net_name [expr {$low_x / double($dbu)}]"
      }
    }
  }
}
puts "PDN: $crossings M7 straps cross the partitions, [llength $misses] of them across a break between pin pieces"
if {[llength $misses]} {
  error "PDN: M7 straps across a break between the partition's pin pieces: [lrange $misses 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
