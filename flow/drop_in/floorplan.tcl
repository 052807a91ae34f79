set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set trial_dir $::env(TRIAL_DIR)
set engine_lef $::env(ENGINE_LEF)

# LIBRARIES AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $engine_lef
read_verilog $trial_dir/trial.v
link_design drop_in_trial

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set engine_master [$db findMaster match_engine]
set engine_width [$engine_master getWidth]
set engine_height [$engine_master getHeight]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    lassign [list $y [expr {$x % $y}]] x y
  }
  return [expr {$a / $x * $b}]
}

# ENGINE PINS
# Each signal pin by edge, with its layer and the centre line that a wire leaves it on.
set engine_pins {}
set edge_count [dict create]
foreach mterm [$engine_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set depths [dict create W [$box xMin] E [expr {$engine_width - [$box xMax]}] S [$box yMin] \
    N [expr {$engine_height - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $depths] 0]
  if {[dict get $depths $edge] > 0} {
    puts [format "FLOORPLAN: pin %s stands %.3f um inside the %s edge" [$mterm getName] \
      [microns [dict get $depths $edge]] $edge]
  }
  lappend engine_pins [list [$mterm getName] $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict incr edge_count $edge
}
dict for {edge count} $edge_count {
  puts "FLOORPLAN: $count engine pins on edge $edge"
}

# TRACKS
# Tracks are laid from the die's corner, which is the origin, so every grid below counts from 0.
set die_guess [expr {4 * $engine_width}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [microns $die_guess] [microns $die_guess]] \
  -core_area [list 0 0 [microns $die_guess] [microns $die_guess]]
source $platform/openRoad/make_tracks.tcl

proc track_grid {layer_name axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$axis eq "y"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  return [list $origin $step]
}

# Pins of one engine placed at (x, y) in one orientation, as {name layer low high centre}
# across the layer's direction, in database units of the trial.
proc placed_pins {x y orientation} {
  global engine_pins engine_height
  set placed {}
  foreach pin $engine_pins {
    lassign $pin name edge layer low_x low_y high_x high_y
    if {$edge in {S N}} {
      lappend placed [list $name $layer x [expr {$x + $low_x}] [expr {$x + $high_x}]]
    } elseif {$orientation eq "MX"} {
      lappend placed [list $name $layer y [expr {$y + $engine_height - $high_y}] [expr {$y + $engine_height - $low_y}]]
    } else {
      lappend placed [list $name $layer y [expr {$y + $low_y}] [expr {$y + $high_y}]]
    }
  }
  return $placed
}

# Pins of one placement centred on a track, pins that a wire on the nearest track still lands on
# wholly, and the offsets of every pin that is off track, by layer
proc track_counts {x y orientation} {
  set centred 0
  set reachable 0
  set off {}
  foreach pin [placed_pins $x $y $orientation] {
    lassign $pin name layer axis low high
    lassign [track_grid $layer $axis] origin step
    set offset [expr {($low + $high) / 2 - $origin}]
    set offset [expr {$offset - int(floor(double($offset) / $step)) * $step}]
    set distance [expr {min($offset, $step - $offset)}]
    set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
    if {2 * $distance + $width <= $high - $low} {
      incr reachable
    }
    if {$offset == 0} {
      incr centred
      continue
    }
    dict lappend off $layer $offset
  }
  return [list $centred $reachable $off]
}

# GRID STEPS
# The engines stand on the site grid, and in x on a multiple of the M5 and M7 pitches that
# the south pins need. The upper engine stands on rows whose height is also a multiple of the
# M4 and M6 pitches, which puts all its side pins on track.
set x_step [lcm [lcm $site_width [lindex [track_grid M5 x] 1]] [lindex [track_grid M7 x] 1]]
set y_step [lcm [lcm $row_height [lindex [track_grid M4 y] 1]] [lindex [track_grid M6 y] 1]]
puts [format "FLOORPLAN: engine origins on a %.3f um step in x and, for the upper engine, %.3f um in y" \
  [microns $x_step] [microns $y_step]]

# CHANNEL
# Every south pin but clk is brought out at the nearer end of the channel, so the end that the
# most pins face carries that count from each engine. Those wires take the M4 and M6 tracks at
# no more than the share below, and M2 is left over for the router's detours.
set clk_x 0
foreach pin $engine_pins {
  if {[lindex $pin 0] eq "clk"} {
    set clk_x [expr {([lindex $pin 3] + [lindex $pin 5]) / 2}]
  }
}
set west_nets 0
set east_nets 0
foreach pin $engine_pins {
  lassign $pin name edge layer low_x low_y high_x
  if {$edge ne "S" || $name eq "clk"} {
    continue
  }
  if {($low_x + $high_x) / 2 < $clk_x} {
    incr west_nets
  } else {
    incr east_nets
  }
}
set end_nets [expr {2 * max($west_nets, $east_nets)}]
set channel_layers {M4 M6}
set tracks_per_micron 0.0
foreach layer_name $channel_layers {
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [lindex [track_grid $layer_name y] 1]]}]
}
set track_share 0.70
set channel_least [expr {$end_nets / ($tracks_per_micron * $track_share)}]
puts [format "FLOORPLAN: %d south pins to the west end and %d to the east per engine, %d wires at the west end" \
  $west_nets $east_nets $end_nets]
puts [format "FLOORPLAN: %s give %.2f tracks per um, so %d wires at %.0f%% of them need %.2f um" \
  [join $channel_layers " and "] $tracks_per_micron $end_nets [expr {100 * $track_share}] $channel_least]

# MARGINS
# West and east margins hold the trial's pins and the jogs onto their tracks. South and north
# margins hold two pairs of the M8 straps (5.4 um a pair) that join the engines' supply straps.
set side_margin_least 5.0
set supply_margin_least 10.8
set west_margin [expr {int(ceil($side_margin_least * $dbu / $x_step)) * $x_step}]

# PLACEMENT SEARCH
# The lower engine is mirrored about x, so its side pins keep their offsets from its top edge.
# Its origin is the highest row that keeps the channel at its least width and lets a wire on
# the nearest track land wholly on every pin, with the most pins centred, and the upper engine
# moves up a step at a time until one does. The obstruction shuts each pin in, so a pin that no
# track reaches has no access: with M4 and M6 side pins no row served, since the M6 tracks lie
# 4 nm past the M4 ones modulo their common 16 nm and mirroring turns that into 12.
set pin_count [llength $engine_pins]
set best {}
set least_upper [expr {int(ceil(($supply_margin_least + [microns $engine_height] + $channel_least) * $dbu / $y_step)) * $y_step}]
for {set upper_y $least_upper} {$best eq "" && $upper_y < $least_upper + 4 * $y_step} {incr upper_y $y_step} {
  for {set row [expr {($upper_y - $engine_height) / $row_height}]} {$row > 0} {incr row -1} {
    set lower_y [expr {$row * $row_height}]
    if {$upper_y - $lower_y - $engine_height < $channel_least * $dbu} {
      continue
    }
    if {$lower_y < $supply_margin_least * $dbu} {
      break
    }
    lassign [track_counts $west_margin $lower_y MX] centred reachable
    if {$reachable == $pin_count && ($best eq "" || $centred > [lindex $best 1])} {
      set best [list $lower_y $centred $upper_y]
    }
  }
}
if {$best eq ""} {
  error "FLOORPLAN: no row lets the platform's tracks reach every pin of the mirrored engine"
}
set upper_y [lindex $best 2]
set lower_y [lindex $best 0]
set channel [expr {$upper_y - $lower_y - $engine_height}]
set north_margin [expr {int(ceil($supply_margin_least * $dbu / $row_height)) * $row_height}]
set die_width [expr {2 * $west_margin + $engine_width}]
set die_height [expr {$upper_y + $engine_height + $north_margin}]
puts [format "FLOORPLAN: outline %.3f x %.3f um, margins %.3f um west and east, %.3f um south, %.3f um north" \
  [microns $die_width] [microns $die_height] [microns $west_margin] [microns $lower_y] [microns $north_margin]]
puts [format "FLOORPLAN: channel %.3f um between the engines' south edges" [microns $channel]]

# OUTLINE
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]]
source $platform/openRoad/make_tracks.tcl

# ENGINES
place_macro -macro_name engine_lower -location [list [microns $west_margin] [microns $lower_y]] -orientation MX -exact
place_macro -macro_name engine_upper -location [list [microns $west_margin] [microns $upper_y]] -orientation R0 -exact
foreach name {engine_lower engine_upper} {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set location [$inst getLocation]
  lassign [track_counts [$box xMin] [$box yMin] [$inst getOrient]] centred reachable off
  set rows_ok [expr {[$box yMin] % $row_height == 0 && [$box yMax] % $row_height == 0}]
  set sites_ok [expr {[$box xMin] % $site_width == 0}]
  set grid [$tech getManufacturingGrid]
  set grid_ok [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  puts [format "FLOORPLAN: %s %s at (%.3f, %.3f), on rows %s, on sites %s, on the manufacturing grid %s" \
    $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
    [expr {$rows_ok ? "yes" : "no"}] [expr {$sites_ok ? "yes" : "no"}] [expr {$grid_ok ? "yes" : "no"}]]
  puts [format "FLOORPLAN: %s has %d of %d pins centred on a track and %d reached from the platform's tracks" \
    $name $centred $pin_count $reachable]
  if {$reachable != $pin_count} {
    error "FLOORPLAN: [expr {$pin_count - $reachable}] pins of $name lie where no track reaches them"
  }
  dict for {layer offsets} $off {
    lassign [track_grid $layer y] origin step
    set distances [lmap offset $offsets {expr {min($offset, $step - $offset)}}]
    puts [format "FLOORPLAN: %s has %d %s pins off track by %.3f to %.3f um" $name [llength $offsets] $layer \
      [microns [tcl::mathfunc::min {*}$distances]] [microns [tcl::mathfunc::max {*}$distances]]]
  }
}

# KEEP-OUTS
# No chip cell may stand in the channel, whose tracks the south pins' wires fill from end to
# end, nor in the margins in front of the side pins.
set channel_low [expr {$lower_y + $engine_height}]
set keepouts [list [list 0 $channel_low $die_width $upper_y]]
set side_spans [dict create]
foreach pin $engine_pins {
  lassign $pin name edge layer low_x low_y high_x high_y
  if {$edge ni {W E}} {
    continue
  }
  foreach {bottom orientation} [list $lower_y MX $upper_y R0] {
    if {$orientation eq "MX"} {
      set span [list [expr {$bottom + $engine_height - $high_y}] [expr {$bottom + $engine_height - $low_y}]]
    } else {
      set span [list [expr {$bottom + $low_y}] [expr {$bottom + $high_y}]]
    }
    set key $edge$orientation
    if {[dict exists $side_spans $key]} {
      lassign [dict get $side_spans $key] low high
      set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
    }
    dict set side_spans $key $span
  }
}
dict for {key span} $side_spans {
  lassign $span low high
  if {[string index $key 0] eq "W"} {
    lappend keepouts [list 0 $low $west_margin $high]
  } else {
    lappend keepouts [list [expr {$die_width - $west_margin}] $low $die_width $high]
  }
}
foreach box $keepouts {
  odb::dbBlockage_create $block {*}$box
  puts [format "FLOORPLAN: keep-out (%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $box {microns $value}]]
}

# SIDE PINS
# Each side pin of an engine gets its trial pin straight out on the outline, on the same layer.
set trial_pins [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    dict lappend trial_pins [[$iterm getInst] getName] [list [$bterm getName] [[$iterm getMTerm] getName]]
  }
}
set pin_edges [dict create]
foreach pin $engine_pins {
  dict set pin_edges [lindex $pin 0] [lindex $pin 1]
}
set channel_pins [dict create]
foreach name {engine_lower engine_upper} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_places [dict create]
  foreach pin [placed_pins [$box xMin] [$box yMin] [$inst getOrient]] {
    dict set pin_places [lindex $pin 0] $pin
  }
  foreach pair [dict get $trial_pins $name] {
    lassign $pair port mterm
    if {$port eq "clk"} {
      continue
    }
    lassign [dict get $pin_places $mterm] pin_name layer axis low high
    set centre [expr {($low + $high) / 2.0}]
    switch [dict get $pin_edges $mterm] {
      W {
        place_pin -pin_name $port -layer $layer -location [list 0 [microns $centre]] -force_to_die_boundary
      }
      E {
        place_pin -pin_name $port -layer $layer -location [list [microns $die_width] [microns $centre]] \
          -force_to_die_boundary
      }
      N {
        set y [expr {$name eq "engine_upper" ? $die_height : 0}]
        place_pin -pin_name $port -layer $layer -location [list [microns $centre] [microns $y]] \
          -force_to_die_boundary
      }
      S {
        set end [expr {$centre < [$box xMin] + $clk_x ? "W" : "E"}]
        dict lappend channel_pins $end$name [list $centre $port]
      }
    }
  }
}

# CHANNEL END PINS
# Each engine's pins of one end take the half of the channel on its own side, in the order of
# their distance from that end, nearest next to the engine. They alternate between the M4 and
# M6 tracks of that half, spread evenly over it.
set clearance [expr {round(0.3 * $dbu)}]
set channel_middle [expr {($channel_low + $upper_y) / 2}]
foreach key [lsort [dict keys $channel_pins]] {
  set end [string index $key 0]
  set name [string range $key 1 end]
  set pins [lsort -real -index 0 [dict get $channel_pins $key]]
  if {$end eq "E"} {
    set pins [lreverse $pins]
  }
  if {$name eq "engine_upper"} {
    set low [expr {$channel_middle + $clearance}]
    set high [expr {$upper_y - $clearance}]
  } else {
    set low [expr {$channel_low + $clearance}]
    set high [expr {$channel_middle - $clearance}]
  }
  set slots {}
  foreach layer_name $channel_layers {
    lassign [track_grid $layer_name y] origin step
    for {set y [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]} {$y <= $high} {incr y $step} {
      lappend slots [list $y $layer_name]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {$name eq "engine_upper"} {
    set slots [lreverse $slots]
  }
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "FLOORPLAN: $count pins for [llength $slots] tracks at the $end end beside $name"
  }
  set x [expr {$end eq "W" ? 0 : $die_width}]
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {int(double($index) * [llength $slots] / $count)}]] y layer_name
    place_pin -pin_name [lindex $pin 1] -layer $layer_name -location [list [microns $x] [microns $y]] \
      -force_to_die_boundary
    incr index
  }
  puts [format "FLOORPLAN: %d pins of %s at the %s end on %d tracks" $count $name $end [llength $slots]]
}

# CLOCK PIN
# The chip's root reaches the trial at the middle of the channel, level with both clk pins,
# so the two branches are straight M7 wires of equal length.
set clk_pin_x [expr {$west_margin + $clk_x}]
place_pin -pin_name clk -layer M7 -location [list [microns $clk_pin_x] [microns $channel_middle]]
puts [format "FLOORPLAN: clk pin at (%.3f, %.3f) on M7, %.3f um from each engine's clk pin" \
  [microns $clk_pin_x] [microns $channel_middle] [microns [expr {$channel_middle - $channel_low}]]]

write_db $trial_dir/1_floorplan.odb
