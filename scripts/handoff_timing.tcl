set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(HANDOFF_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set report_file $::env(HANDOFF_REPORT)

# LIBRARIES
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
foreach macro_lib $::env(HANDOFF_MACRO_LIBS) {
  read_liberty -corner $corner $macro_lib
}

# FINAL LAYOUT
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The functional constraints as the views were written from, with no input drivers.
set ::env(TIMING_VIEW) 1
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set sdc_file [file rootname $report_file].sdc
set sdc [open $sdc_file w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc $line
  }
}
close $sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# MEASURING CONDITIONS
# Every port is timed from the clock edge at the clock pin, with no outside delay, so the
# slack of a path from or to a port gives the port's own requirement. Slews and the load sit
# on the views' table points or between them, and the comparison reads the tables there.
set clock_port [get_ports clk]
set data_inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_full_name $port}] clk]
set period [get_property [get_clocks core_clk] period]
set clock_slew 20
set data_slew 20
set load 4
set_input_transition $clock_slew $clock_port
set_input_transition $data_slew [get_ports $data_inputs]
set_load $load [all_outputs]
set_input_delay 0 -clock core_clk [get_ports $data_inputs]
set_output_delay 0 -clock core_clk [all_outputs]

# A timing model carries no clock uncertainty, so the chip adds its own margins at its level.
set_clock_uncertainty 0 [all_clocks]

set report [open $report_file w]
puts $report "CONDITIONS corner $corner period $period clock_slew $clock_slew data_slew $data_slew load $load"

proc worst_path {kind direction port} {
  set paths [find_timing_paths -path_delay $kind -$direction [get_ports $port] -unique_paths_to_endpoint]
  if {![llength $paths]} {
    return {}
  }
  return [lindex $paths 0]
}

# Arrival at the path's end. Every clock has an edge at time zero at the clock pin, and the
# worst path of each kind is launched there.
proc path_delay {path} {
  return [get_property $path arrival]
}

# INPUTS
foreach port $data_inputs {
  set late [worst_path max from $port]
  set early [worst_path min from $port]
  set setup [expr {[llength $late] ? [format %.2f [expr {$period - [get_property $late slack]}]] : "none"}]
  set hold [expr {[llength $early] ? [format %.2f [expr {-[get_property $early slack]}]] : "none"}]
  puts $report "INPUT $port setup $setup hold $hold"
}

# OUTPUTS
# The views give clock-to-output and insertion without the variation derates, which the chip
# applies to the view's arcs as it does to any cell. Input constraints keep the block's derates.
unset_timing_derate
foreach port [lmap port [all_outputs] {get_full_name $port}] {
  set late [worst_path max to $port]
  set early [worst_path min to $port]
  set latest [expr {[llength $late] ? [format %.2f [path_delay $late]] : "none"}]
  set earliest [expr {[llength $early] ? [format %.2f [path_delay $early]] : "none"}]
  puts $report "OUTPUT $port max $latest min $earliest"
}

# CLOCK INSERTION
# Latest and earliest clock arrival at any sink, counting a macro's own insertion from its view
foreach clock [all_clocks] {
  with_output_to_variable text {report_clock_latency -include_internal_latency -digits 2 -clock $clock}
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> } $line -> edge]} {
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> earliest latest]} {
      puts $report "CLOCK [get_name $clock] $edge earliest $earliest latest $latest"
    }
  }
}
close $report

# MEAN SINK ARRIVAL
# The port budgets count from each clock's mean arrival at the registers, which a view cannot
# carry, so it goes to a file of its own beside the report. The registers are those that the
# constraints count (rising-edge registers, without macros and clock gates), on the
# routed tree and without derates, over the clock slews of the views' tables, because a chip's
# root drives clk with a slew of its own. Early and late arrivals are averaged apart, because
# the pins' capacitance ranges keep them some picoseconds apart without any derate.
set ::clock_tree_built 1
proc register_means {clock} {
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set drives_clock 1
      }
    }
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {$drives_clock || ![regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      continue
    }
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr count
  }
  if {!$count} {
    error "no register sink found for [get_name $clock]"
  }
  return [list [expr {$early_sum / $count}] [expr {$late_sum / $count}] $count]
}

set mean_file [regsub {\.txt(\.partial)?$} $report_file {_clock.txt}]
set means [open $mean_file w]
foreach slew {5 10 20 40 80 160 320} {
  set_input_transition $slew $clock_port
  foreach clock [all_clocks] {
    lassign [register_means $clock] early late count
    set helper [mean_clock_arrival [get_name $clock]]
    if {abs(($early + $late) / 2 - $helper) > 0.05} {
      error "[get_name $clock] mean arrival [expr {($early + $late) / 2}] differs from the constraints' $helper"
    }
    puts $means [format "MEAN corner %s clock %s clock_slew %s early %.2f late %.2f registers %d" \
      $corner [get_name $clock] $slew $early $late $count]
  }
}
close $means
puts "HANDOFF TIMING: $report_file and $mean_file written"
