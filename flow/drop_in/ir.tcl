set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set trial_dir $::env(TRIAL_DIR)
set report_dir $::env(REPORT_DIR)

define_corners slow
read_liberty -corner slow $handoff/match_engine_slow.lib
read_db $trial_dir/3_power.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M8 and M9 carry no resistance in the platform, so they take the extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# LOADS
# Each engine draws its sign-off power at the workload.
set engine_mw 731.5
set supply 0.63
foreach inst [get_cells -filter "ref_name == match_engine" *] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$engine_mw * 1e-3}] -corner slow
}

# SOURCES
# The chip feeds the trial outside the engines: one bump every 50 um per rail along the middle
# of the south margin, the channel and the north margin, VSS half a pitch off VDD.
set bands {}
set edges [list [$die yMin]]
foreach inst [get_cells -filter "ref_name == match_engine" *] {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  lappend edges [$box yMin] [$box yMax]
}
set edges [lsort -integer [concat $edges [list [$die yMax]]]]
set pitch 50.0
set bump 8.0
set die_width [expr {double([$die xMax]) / $dbu}]
foreach net {VDD VSS} offset {25.0 50.0} volts [list $supply 0.0] {
  set file [open $report_dir/ir_$net.vsrc w]
  set count 0
  foreach {low high} $edges {
    set y [expr {($low + $high) / 2.0 / $dbu}]
    for {set x $offset} {$x + $bump / 2 <= $die_width} {set x [expr {$x + $pitch}]} {
      puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump $volts]
      incr count
    }
  }
  close $file
  puts "IR: $net fed by $count bumps"
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $report_dir/ir_$net.vsrc \
    -voltage_file $report_dir/ir_$net.voltage.csv -enable_em -em_outfile $report_dir/ir_$net.current.csv
}
