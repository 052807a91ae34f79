set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The slow corner alone, which the top's ECO round balances at.
foreach vt {LVT SLVT RVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib

# PARTITION
read_db $::env(PARTITION_DB)
set ::clock_tree_built 1
read_sdc $::env(PARTITION_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARTITION_SPEF)

# MEAN ARRIVAL
# Every register and memory clock pin counts, clock gates aside, with the constraints'
# derates, as the top's arrivals carry them. The figure counts from the first cell behind the
# clock pin, so that the driving cell of the partition's own constraints is left out.
set total 0.0
set sinks 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || [string is alpha $arrival]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  set total [expr {$total + $arrival}]
  incr sinks
}
set start {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"] {
  lappend start [get_property $pin arrival_max_rise]
}
set start [tcl::mathfunc::min {*}$start]
set inside [expr {$total / $sinks - $start}]
set handle [open $::env(PARTITION_CLOCK) w]
puts $handle [format "inside %.2f" $inside]
close $handle
puts [format "PARTITION CLOCK: %d sinks, mean arrival %.1f ps behind the clock pin" $sinks $inside]
