source $::env(FLOW_DIR)/match_engine/setup.tcl

# NETLIST
read_top_lefs
read_verilog $stage_dir/synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set partition_master [$db findMaster match_partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set partition_sites [expr {int(round($partition_width / $site_width))}]

# AREA OF THE TOP UNITS
# Registers keep their unit's name; a gate counts with the first registers whose inputs it
# feeds, found by walking back from every named register. Flops count as their scan twins.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc unit_of {inst} {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

set unit_cells [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of $inst]
  if {$unit ne ""} {
    dict set unit_cells $inst $unit
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set unit [dict get $unit_cells $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![[$source getMaster] isBlock] && ![dict exists $unit_cells $source]} {
          dict set unit_cells $source $unit
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

set unit_area [dict create]
set other_area 0.0
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isSequential] && [scan_twin_name [$master getName]] ne ""} {
    set master [$db findMaster [scan_twin_name [$master getName]]]
  }
  set area [master_area $master]
  set total_area [expr {$total_area + $area}]
  if {[dict exists $unit_cells $inst]} {
    set unit [dict get $unit_cells $inst]
    if {![dict exists $unit_area $unit]} {
      dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}
set dispatcher_area [dict get $unit_area u_segment_dispatcher]
set merge_area [dict get $unit_area u_record_merge]
set south_area [expr {$total_area - $dispatcher_area - $merge_area}]
dict for {unit area} $unit_area {
  puts [format "FLOORPLAN: %-22s %7.1f um2 with scan flops" $unit $area]
}
puts [format "FLOORPLAN: %-22s %7.1f um2 (port and partition logic, counted in the south strip)" other $other_area]

# OUTLINE
# The partitions stand in two rows of three with channels just under 12 um. The dispatcher's
# west strip and the merge's east strip are equally wide, so the middle column and the clock
# pin lie on the die's centre line. The top row is flush with the core's north edge, and the
# south strip takes the height that makes the die exactly 2:1.
#
# With core margin m, strip width S, partition W x H, channels c (columns) and c_y (rows):
#   die width  = 2m + 2S + 3W + 2c
#   die height = 2m + south + 2H + c_y
# and 2:1 gives south = S + (3W + 2c - 4H - 2m) / 2 - c_y.
#
# On the site grid (M sites, N rows, both with margin m on each side) 2:1 asks
# M x site = 2 N x row + 2m, so M - 2 N x row / site is fixed. Partition origins stay on a
# multiple of 8 sites (0.432 um), which is also a multiple of the M5 track pitch, so the
# partitions' south pins stay on the top's M5 tracks.
set core_margin 1.08
set margin_sites [expr {int(round($core_margin / $site_width))}]
set channel_limit 12.0
set channel_sites [expr {int(floor($channel_limit / $site_width))}]
while {($partition_sites + $channel_sites) % 8 != 0} {
  incr channel_sites -1
}
set channel [expr {$channel_sites * $site_width}]
set channel_rows [expr {int(floor(($channel_limit - 0.1) / $row_height))}]
set channel_y [expr {$channel_rows * $row_height}]
set partition_rows [expr {int(round($partition_height / $row_height))}]

# Strip utilization at synthesis, with scan flops. The strips are sized for their wires as
# much as for their cells: beside the top row the west strip carries half the segment pins
# and the whole beat bus of that row, and at 40% its tracks ran out in global routing.
set strip_utilization 0.30
set strip_logic [expr {max($dispatcher_area, $merge_area)}]
set row_ratio [expr {int(round($row_height / $site_width))}]
set margin_extra [expr {2 * $margin_sites}]
# An odd partition width leaves one site over, which the east strip takes.
set east_extra [expr {(3 * $partition_sites) % 2}]
for {set strip_sites 1} {$strip_sites < 2000} {incr strip_sites} {
  if {($margin_sites + $strip_sites) % 8 != 0} {
    continue
  }
  set sites [expr {2 * $strip_sites + $east_extra + 3 * $partition_sites + 2 * $channel_sites}]
  # M = 2 N (row / site) + 2 margin_sites
  if {($sites - $margin_extra) % (2 * $row_ratio) != 0} {
    continue
  }
  set rows [expr {($sites - $margin_extra) / (2 * $row_ratio)}]
  set south_rows [expr {$rows - 2 * $partition_rows - $channel_rows}]
  set strip [expr {$strip_sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  if {$south_rows > 0 && $strip_logic / ($strip * $core_height) <= $strip_utilization} {
    break
  }
}
set core_width [expr {$sites * $site_width}]
set south [expr {$south_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "FLOORPLAN: partition %.3f x %.3f um, channels %.3f um (columns) and %.3f um (rows)" \
  $partition_width $partition_height $channel $channel_y]
puts [format "FLOORPLAN: strips %.3f um west and east (dispatcher %.0f um2 at %.1f%%, merge %.0f um2 at %.1f%%)" \
  $strip $dispatcher_area [expr {100 * $dispatcher_area / ($strip * $core_height)}] \
  $merge_area [expr {100 * $merge_area / ($strip * $core_height)}]]
puts [format "FLOORPLAN: south strip %.3f um (%.0f um2 at %.1f%%)" $south $south_area \
  [expr {100 * $south_area / ($south * $core_width)}]]
puts [format "FLOORPLAN: die %.3f x %.3f um = 2m %.2f + 2S %.3f + 3W %.3f + 2c %.3f by 2m %.2f + south %.3f + 2H %.3f + c_y %.3f, aspect %.4f" \
  $die_width $die_height [expr {2 * $core_margin}] [expr {2 * $strip + $east_extra * $site_width}] \
  [expr {3 * $partition_width}] \
  [expr {2 * $channel}] [expr {2 * $core_margin}] $south [expr {2 * $partition_height}] $channel_y \
  [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# PARTITIONS
# Partition p = 3 row + column. The top row stands R0 and the bottom row MX, so the south
# edge of every partition (clock, reset, table port and scan) faces the middle channel.
set bottom_y [expr {$core_ly + $south}]
set top_y [expr {$bottom_y + $partition_height + $channel_y}]
# Mirrored about x, side pins on M4 and M6 cannot all meet the top's tracks, since the two
# layers' track offsets differ by a quarter of their common pitch. The bottom row puts its M6
# side pins exactly on track and stands at the first height that keeps the middle channel
# within 12 um and leaves its M4 side pins half a track off. A second set of M4 tracks, half
# a pitch from the first, then runs through those pins; the router's spacing rules keep wires
# off neighbouring tracks of the two sets.
proc track_pattern {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc mirrored_offset {y layer_name centre} {
  global partition_height
  lassign [track_pattern $layer_name] origin pitch
  set offset [expr {fmod($y + $partition_height - $centre - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

set side_layers [dict create]
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer_name [[$box getTechLayer] getName]
      if {[$box xMin] == 0 && ![dict exists $side_layers $layer_name]} {
        dict set side_layers $layer_name [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      }
    }
  }
}
set exact_layer [expr {[dict exists $side_layers M6] ? "M6" : [lindex [dict keys $side_layers] 0]}]
lassign [track_pattern $exact_layer] origin pitch
set mirrored_low [expr {$top_y - $channel_limit - $partition_height}]
set mirrored_y [expr {$mirrored_low - [mirrored_offset $mirrored_low $exact_layer [dict get $side_layers $exact_layer]]}]
set mirrored_y [expr {$mirrored_y < $mirrored_low - 1e-6 ? $mirrored_y + $pitch : $mirrored_y}]
set extra_tracks {}
for {set step 0} {$step < 8} {incr step} {
  set extra_tracks {}
  set fits 1
  dict for {layer_name centre} $side_layers {
    if {$layer_name eq $exact_layer} {
      continue
    }
    lassign [track_pattern $layer_name] layer_origin layer_pitch
    set offset [mirrored_offset $mirrored_y $layer_name $centre]
    if {abs($offset - $layer_pitch / 2) < 1e-6} {
      lappend extra_tracks $layer_name [expr {$layer_origin + $offset}] $layer_pitch
    } elseif {$offset > 1e-6 && $layer_pitch - $offset > 1e-6} {
      set fits 0
    }
  }
  if {$fits} {
    break
  }
  set mirrored_y [expr {$mirrored_y + $pitch}]
}
set mirrored_y [expr {round($mirrored_y * $dbu) / double($dbu)}]
puts [format "FLOORPLAN: bottom row at y %.3f um with its %s side pins on track" $mirrored_y $exact_layer]
foreach {layer_name layer_origin layer_pitch} $extra_tracks {
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  make_tracks $layer_name -x_offset [expr {double($x_origin) / $dbu}] -x_pitch [expr {double($x_step) / $dbu}] \
    -y_offset $layer_origin -y_pitch $layer_pitch
  puts [format "FLOORPLAN: second set of %s tracks from %.3f um, through the bottom row's %s side pins" \
    $layer_name $layer_origin $layer_name]
}
set bottom_y $mirrored_y

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "match_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 6} {
  error "found [llength $partitions] partitions, not 6"
}
foreach inst $partitions {
  set name [$inst getName]
  if {![regexp {u_partition_([0-5])$} $name -> index]} {
    error "partition $name has no index"
  }
  set column [expr {$index % 3}]
  set x [expr {$core_lx + $strip + $column * ($partition_width + $channel)}]
  if {$index < 3} {
    place_macro -macro_name $name -location [list $x $top_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $mirrored_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set partition_box($index) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  puts [format "FLOORPLAN: %s at (%.3f, %.3f) %s" $name {*}[lrange $partition_box($index) 0 1] [$inst getOrient]]
}
foreach {west east} {0 1 1 2 3 4 4 5} {
  puts [format "FLOORPLAN: channel between partitions %d and %d: %.3f um" $west $east \
    [expr {[lindex $partition_box($east) 0] - [lindex $partition_box($west) 2]}]]
}
puts [format "FLOORPLAN: middle channel: %.3f um" [expr {[lindex $partition_box(0) 1] - [lindex $partition_box(3) 3]}]]

# SCAN
# The constraints come after the swap, because an exception that names a register would lose
# it when the register is rebuilt as a scan flop.
swap_scan_flops scan_en
read_stage_constraints

# PINS
# Pins of one partition edge, by their distance from the partition's south edge.
proc lef_pin_offsets {pattern} {
  global partition_master dbu
  set offsets {}
  foreach mterm [$partition_master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend offsets [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
  }
  return [lsort -real $offsets]
}

proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

proc ports_in_order {prefix fields} {
  set ports {}
  foreach field $fields {
    lappend ports {*}[bus_bits ${prefix}${field}*]
  }
  return $ports
}

# Segment and return pins alternate north and south of the middle channel, in the order of
# the partition's own chain pins, so that each bit lies level with the pins it feeds.
# Every side pin is on M4. A chip that mirrors the engine about x can put only one of M4 and M6
# on its tracks, as the top does with its bottom row, and the obstruction leaves an off-track pin
# no access.
proc place_side_pins {pins x low high} {
  global top_y bottom_y partition_height
  set count [expr {([llength $pins] + 1) / 2}]
  set pitch [expr {($high - $low) / max(1, $count - 1)}]
  set index 0
  foreach pin $pins {
    set offset [expr {$low + ($index / 2) * $pitch}]
    if {$index % 2 == 0} {
      set y [expr {$top_y + $offset}]
    } else {
      set y [expr {$bottom_y + $partition_height - $offset}]
    }
    place_pin -pin_name $pin -layer M4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
  return [llength $pins]
}

set die_lx 0.0
set die_ly 0.0
set beat_offsets [lef_pin_offsets beat_in_*]
set item_offsets [lef_pin_offsets item_out_*]
set segment_pins [ports_in_order segment_ {valid ready first last bytes flow header data}]
set return_pins [concat [ports_in_order record_ {valid ready data}] [ports_in_order state_ {valid ready flow data}]]
set placed [place_side_pins $segment_pins $die_lx [lindex $beat_offsets 0] [lindex $beat_offsets end]]
incr placed [place_side_pins $return_pins $die_width [lindex $item_offsets 0] [lindex $item_offsets end]]
puts [format "FLOORPLAN: %d segment pins west, %d return pins east, between %.1f and %.1f um off the middle channel" \
  [llength $segment_pins] [llength $return_pins] [lindex $beat_offsets 0] [lindex $beat_offsets end]]

# The clock enters at the middle of the south edge on M7, where its trunk rises. Reset, test
# and phase pins stand east of it, the AXI4-Lite pins west, and each column's scan ports
# under that column, east of its centre.
set south_pitch 0.48
set centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $centre $die_ly] -force_to_die_boundary

proc place_south_pins {pins start step} {
  global die_ly
  set x $start
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $die_ly] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return [llength $pins]
}

set axi_pins [concat \
  [ports_in_order s_axi_ {awvalid awready awaddr wvalid wready wstrb wdata bvalid bready bresp}] \
  [ports_in_order s_axi_ {arvalid arready araddr rvalid rready rresp rdata}]]
incr placed [place_south_pins [lreverse $axi_pins] [expr {$centre - 4.0}] [expr {-$south_pitch}]]
incr placed [place_south_pins {rst_n control_rst_n control_phase test_mode scan_en} [expr {$centre + 4.0}] $south_pitch]
set chains [llength [get_ports scan_in*]]
set partition_chains 0
foreach mterm [$partition_master getMTerms] {
  if {[string match scan_in* [$mterm getName]]} {
    incr partition_chains
  }
}
for {set column 0} {$column < 3} {incr column} {
  set scan_pins {}
  foreach partition [list $column [expr {$column + 3}]] {
    set first [expr {$partition_chains * $partition}]
    for {set chain $first} {$chain < $first + $partition_chains} {incr chain} {
      lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  # The top's own chains start and end beside the clock.
  if {$column == 1} {
    for {set chain [expr {6 * $partition_chains}]} {$chain < $chains} {incr chain} {
      lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  set column_centre [expr {([lindex $partition_box($column) 0] + [lindex $partition_box($column) 2]) / 2}]
  incr placed [place_south_pins $scan_pins [expr {$column_centre + 12.0}] $south_pitch]
}
incr placed 1
set all_ports [llength [get_ports *]]
if {$placed != $all_ports} {
  error "placed $placed of $all_ports ports"
}
puts [format "FLOORPLAN: %d AXI4-Lite pins west of the clock, %d scan pins under their columns" \
  [llength $axi_pins] [expr {2 * $chains}]]

# TAPS
tapcell -distance 25.0 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0.54 -halo_width_y 0.54

# CHANNEL KEEP-OUTS
# The channels carry wires. Cells stay out of them but for a window round each column's
# centre in the middle channel, which holds the clock taps and the buffers of the table bus
# and the reset. Without this the dispatcher spills into the channel's west mouth, where the
# horizontal tracks run out.
set window 15.0
set blockages {}
foreach {west east} {0 1 1 2 3 4 4 5} {
  lappend blockages [list [lindex $partition_box($west) 2] [lindex $partition_box($east) 1] \
    [lindex $partition_box($east) 0] [lindex $partition_box($east) 3]]
}
set channel_low [lindex $partition_box(3) 3]
set channel_high [lindex $partition_box(0) 1]
set previous [lindex $partition_box(0) 0]
for {set column 0} {$column < 3} {incr column} {
  set column_centre [expr {([lindex $partition_box($column) 0] + [lindex $partition_box($column) 2]) / 2}]
  lappend blockages [list $previous $channel_low [expr {$column_centre - $window}] $channel_high]
  set previous [expr {$column_centre + $window}]
}
lappend blockages [list $previous $channel_low [lindex $partition_box(2) 2] $channel_high]
# Soft, so the taps in the channel rows stay legal and repair may still buffer there.
foreach box $blockages {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
  $blockage setSoft
}
puts [format "FLOORPLAN: %d channel keep-outs, windows of %.0f um round the column centres" \
  [llength $blockages] [expr {2 * $window}]]

source $::env(FLOW_DIR)/match_engine/pdn.tcl

report_utilization 2_floorplan
save_stage 2_floorplan
