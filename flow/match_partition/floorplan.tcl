source $::env(FLOW_DIR)/match_partition/setup.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_verilog $stage_dir/synth.v
link_design $design
read_stage_constraints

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

# OUTLINE
# The outline stays the one that 62% utilization gave at the RTL freeze (497 rows of 3,578
# sites, a die of 195.4 x 136.4 um), on which the top's partition places, its grid and the
# supply pin pieces rest. The 1.6 GHz netlist holds 0.3% more cell area, which derived afresh
# grew the die past the outline's 26,700 um2. Flops count at the size of their scan twins,
# which replace them below. A netlist that no longer starts within 2% of 62% in the outline
# needs the outline derived again.
set utilization 0.62
set rows 497
set sites 3578
set core_margin 1.08

set macros [masters_of fakeram7_128x64]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap_master_db [$db findMaster $tap_master]
set tap_area [expr {double([$tap_master_db getWidth]) * [$tap_master_db getHeight] / $dbu / $dbu}]
set tap_distance 25.0
set tap_total [expr {$rows * (ceil($sites * $site_width / $tap_distance) + 1) * $tap_area}]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "FLOORPLAN: cells %.0f um2, macros %.0f um2, taps about %.0f um2" $cell_area $macro_area $tap_total]
set start_utilization [expr {($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]
puts [format "FLOORPLAN: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $rows $sites $die_ux $die_uy [expr {100.0 * $start_utilization}]]
if {abs($start_utilization - $utilization) > 0.02} {
  error "FLOORPLAN: the netlist starts at [format %.1f [expr {100.0 * $start_utilization}]]% of the outline"
}

# MACROS
# Two rows of eight along the north edge. A column holds an outer and an inner bank; the two
# macros of a bank face each other across the column's pin channel, the lower half mirrored
# (MY) on the west. Columns stand back to back, so the spare width goes to the channels. A
# gap of four sites between columns and a row below the north edge leave room for place_macro
# to put the pins on their tracks. Four rows between the macro rows keep the inner row's top
# pins clear of the outer row's obstructions.
set column_gap [expr {4 * $site_width}]
set channel [expr {($core_width - 8 * $macro_width - 3 * $column_gap) / 4}]
set channel [expr {floor($channel / $site_width) * $site_width}]
set column_width [expr {2 * $macro_width + $channel + $column_gap}]
set row_gap [expr {4 * $row_height}]
set inner_y [expr {$core_uy - 2 * $macro_height - $row_gap - $row_height}]
set inner_y [expr {$core_ly + floor(($inner_y - $core_ly) / $row_height) * $row_height}]
set outer_y [expr {$inner_y + $macro_height + $row_gap}]

# Macros are found by master and sorted into banks by the state bank instance above them;
# within a bank the lower half by name (word[7] = 0) goes west.
set banks {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[([0-9]+)\\?\]\.u_state_bank\.} $name -> bank]} {
    error "macro $name is in no state bank"
  }
  dict lappend banks $bank $inst
}
foreach bank [lsort -integer [dict keys $banks]] {
  set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $bank]]
  if {[llength $pair] != 2} {
    error "bank $bank has [llength $pair] macros"
  }
  set column [expr {$bank % 4}]
  set y [expr {$bank < 4 ? $outer_y : $inner_y}]
  set column_x [expr {$core_lx + $column * $column_width}]
  foreach inst $pair half {lower upper} {
    if {$half eq "lower"} {
      set x $column_x
      set orientation MY
    } else {
      set x [expr {$column_x + $macro_width + $channel}]
      set orientation R0
    }
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "FLOORPLAN: bank %d %s half %s at (%.3f, %.3f) %s" $bank $half [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}
puts [format "FLOORPLAN: pin channels %.3f um wide" $channel]

# The pin channels stay free of cells from the inner row's foot to the north edge.
for {set column 0} {$column < 4} {incr column} {
  set x1 [expr {$core_lx + $column * $column_width + $macro_width}]
  set x2 [expr {$x1 + $channel}]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($inner_y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($core_uy * $dbu)}]
}

# SCAN
swap_scan_flops scan_en

# PINS
# Chain ports sit on the west and east edges below the macros, M4 and M6 in turn. Each
# west pin is level with its east partner, so a hop to the next partition runs straight.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    lappend bits [get_full_name $port]
  }
  return [lsort -dictionary $bits]
}

set west {}
set east {}
foreach field {valid first last column context bytes flow header data} {
  lappend west {*}[bus_bits beat_in_$field*]
  lappend east {*}[bus_bits beat_out_$field*]
}
foreach field {valid column context} {
  lappend west {*}[bus_bits credit_out_$field*]
  lappend east {*}[bus_bits credit_in_$field*]
}
foreach field {valid ready kind data} {
  lappend west {*}[bus_bits item_in_$field*]
  lappend east {*}[bus_bits item_out_$field*]
}
if {[llength $west] != [llength $east]} {
  error "west and east pin lists differ: [llength $west] and [llength $east]"
}

set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]
set side_low [expr {$core_ly + 2.0}]
set side_high [expr {$inner_y - 2.0}]
set side_pitch [expr {($side_high - $side_low) / [llength $west]}]
set track(M4) {0.012 0.048}
set track(M6) {0.016 0.064}
set index 0
foreach west_pin $west east_pin $east {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  lassign $track($layer) offset pitch
  set y [expr {$side_low + $index * $side_pitch}]
  set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $west_pin -layer $layer -location [list $die_lx $y] -force_to_die_boundary
  place_pin -pin_name $east_pin -layer $layer -location [list $die_ux $y] -force_to_die_boundary
  incr index
}
puts [format "FLOORPLAN: %d pins on each side edge, %.3f um apart, from %.1f to %.1f um" \
  [llength $west] $side_pitch $side_low $side_high]

# The clock sits at the middle of the south edge. Reset, test and the table request fan out
# to its west, the column index and the table response to its east, scan ports outermost.
set south_west [concat rst_n test_mode scan_en [bus_bits table_request_valid] [bus_bits table_request_write] \
  [bus_bits table_request_address*] [bus_bits table_request_data*] [bus_bits scan_in*]]
set south_east [concat [bus_bits column_index*] [bus_bits table_response_valid] \
  [bus_bits table_response_data*] [bus_bits scan_out*]]
set south_pitch 0.48
set centre [expr {($die_lx + $die_ux) / 2}]
set centre [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_ly] -force_to_die_boundary
set step 1
foreach pin $south_west {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$centre - $step * $south_pitch}] $die_ly] \
    -force_to_die_boundary
  incr step
}
set step 1
foreach pin $south_east {
  place_pin -pin_name $pin -layer M5 -location [list [expr {$centre + $step * $south_pitch}] $die_ly] \
    -force_to_die_boundary
  incr step
}
set placed_south [expr {1 + [llength $south_west] + [llength $south_east]}]
set all_ports [llength [get_ports *]]
if {[llength $west] * 2 + $placed_south != $all_ports} {
  error "placed [expr {[llength $west] * 2 + $placed_south}] of $all_ports ports"
}

# TAPS
# The horizontal halo spans a whole pin channel, so the channels keep no rows. Short rows
# there would need taps of their own and lie under the blockages.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [expr {$channel + $site_width}] -halo_width_y 0.54

source $::env(FLOW_DIR)/match_partition/pdn.tcl

report_utilization 2_floorplan
save_stage 2_floorplan
