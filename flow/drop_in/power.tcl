set trial_dir $::env(TRIAL_DIR)

read_db $trial_dir/2_route.odb

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set engine_master [$db findMaster match_engine]
set engines {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $engine_master} {
    lappend engines $inst
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ENGINE STRAPS
# The engine's supply pins are M9 straps of one pitch per net. Mirroring about x keeps their x,
# so both engines share them.
set strap_layer M9
set straps [dict create]
foreach net_name {VDD VSS} {
  set spans {}
  foreach mpin [[$engine_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $strap_layer} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  # A strap's pin holds its whole length and a short piece at each end of the outline.
  dict set straps $net_name [lsort -unique -integer -index 0 $spans]
}
set engine_x [lindex [[lindex $engines 0] getLocation] 0]
lassign [lindex [dict get $straps VSS] 0] vss_low vss_high
lassign [lindex [dict get $straps VDD] 0] vdd_low vdd_high
set strap_width [expr {$vss_high - $vss_low}]
set strap_pitch [expr {[lindex [dict get $straps VSS] 1 0] - $vss_low}]
set first_net [expr {$vss_low < $vdd_low ? "VSS" : "VDD"}]
set strap_spacing [expr {abs($vdd_low - $vss_low) - $strap_width}]
set strap_offset [expr {$engine_x + min($vss_low, $vdd_low) + $strap_width / 2}]
foreach net_name {VDD VSS} {
  set previous {}
  foreach span [dict get $straps $net_name] {
    if {$previous ne {} && [lindex $span 0] - $previous != $strap_pitch} {
      error "POWER: the engine's $net_name straps do not keep one pitch"
    }
    set previous [lindex $span 0]
  }
}
puts [format "POWER: engine straps on %s, %d VDD and %d VSS, %.3f um wide every %.3f um, %s first at x %.3f um" \
  $strap_layer [llength [dict get $straps VDD]] [llength [dict get $straps VSS]] [microns $strap_width] \
  [microns $strap_pitch] $first_net [microns [expr {$strap_offset - $strap_width / 2}]]]

# GRID
# M9 straps continue the engines' own straps, which are their supply pins, and M8 straps cross
# them in the margins and the channel.
define_pdn_grid -name trial_grid -voltage_domains CORE -starts_with [expr {$first_net eq "VSS" ? "GROUND" : "POWER"}]
add_pdn_stripe -grid trial_grid -layer $strap_layer -width [microns $strap_width] \
  -spacing [microns $strap_spacing] -pitch [microns $strap_pitch] -offset [microns $strap_offset]

# M8 straps go in pairs, as many as each free band holds.
set m8_width 1.6
set m8_pitch 5.4
set bands {}
set edges [list [$die yMin]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $engines] {
  lappend edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
lappend edges [$die yMax]
foreach {low high} $edges {
  set height [microns [expr {$high - $low}]]
  set count [expr {int(floor($height / $m8_pitch))}]
  if {$count < 1} {
    error "POWER: band from [microns $low] to [microns $high] um holds no M8 pair"
  }
  set offset [expr {[microns $low] + ($height - $count * $m8_pitch) / 2 + $m8_width / 2}]
  add_pdn_stripe -grid trial_grid -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $offset -number_of_straps $count
  puts [format "POWER: %d M8 pairs from %.3f to %.3f um" $count [microns $low] [microns $high]]
}
# Via cut pitch that keeps the kit's V8 spacing rule
add_pdn_connect -grid trial_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

# STRAPS OVER THE ENGINES
# The grid generator keeps its straps 2 um clear of any block, so each engine strap gets trial
# metal over its whole length, on to the outline. The abstract leaves M9 open to the pins, so
# this metal lies on the pins and nowhere else over the engines.
set layer [$tech findLayer $strap_layer]
set joined 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach span [dict get $straps $net_name] {
    lassign $span low high
    odb::dbSBox_create $swire $layer [expr {$engine_x + $low}] [$die yMin] [expr {$engine_x + $high}] [$die yMax] STRIPE
    incr joined
  }
}
puts "POWER: $joined $strap_layer straps laid over the engines' supply pins"

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

write_db $trial_dir/3_power.odb.partial
file rename -force $trial_dir/3_power.odb.partial $trial_dir/3_power.odb
write_def $trial_dir/3_power.def
