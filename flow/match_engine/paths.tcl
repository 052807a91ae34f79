# WORST PATHS
# Each top-level route's worst path, split into logic levels, cell delay and wire delay.
proc summarize_path {file} {
  set cell 0.0
  set wire 0.0
  set levels 0
  set start ""
  set end ""
  set slack ""
  set launch_clock 0.0
  set capture_clock 0.0
  set section launch
  set previous_time ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
      if {$section eq "launch"} {
        set launch_clock $delay
      } else {
        set capture_clock $delay
      }
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      break
    }
    if {$section eq "launch" && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin master]} {
      if {$master eq "in" || $master eq "out"} {
        set wire [expr {$wire + $delay}]
        continue
      }
      set direction [get_property [get_pins $pin] direction]
      if {$direction eq "output"} {
        set cell [expr {$cell + $delay}]
        incr levels
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
  }
  close $handle
  # The launching register's own output is no logic level.
  return [list $slack $start $end [expr {max(0, $levels - 1)}] $cell $wire [expr {$capture_clock - $launch_clock}]]
}

proc report_route {stage corner name args} {
  global report_dir
  set scratch $report_dir/$stage.path.tmp
  report_checks -path_delay max -corner $corner -fields {input_pin} -digits 1 {*}$args > $scratch
  set text [read [set handle [open $scratch]]]
  close $handle
  set file [open $report_dir/$stage.top_paths.rpt a]
  puts $file "=== $name"
  puts $file $text
  close $file
  if {![regexp {Startpoint} $text]} {
    puts [format "PATH %-28s no path" $name]
    file delete $scratch
    return
  }
  lassign [summarize_path $scratch] slack start end levels cell wire skew
  file delete $scratch
  puts [format "PATH %-28s slack %7s ps  levels %2d  cells %6.1f  wires %6.1f  skew %6.1f  %s -> %s" \
    $name $slack $levels $cell $wire $skew $start $end]
}

proc report_top_paths {stage corner} {
  global report_dir
  file delete $report_dir/$stage.top_paths.rpt
  set row0 u_partition_0
  set row1 u_partition_3
  report_route $stage $corner "segment inputs" -from [get_ports segment_*]
  report_route $stage $corner "segment ready" -to [get_ports segment_ready]
  report_route $stage $corner "beats to the top row" -to [get_pins $row0/beat_in_*]
  report_route $stage $corner "beats to the bottom row" -to [get_pins $row1/beat_in_*]
  report_route $stage $corner "credits to the dispatcher" -through [get_pins "$row0/credit_out_* $row1/credit_out_*"]
  report_route $stage $corner "beat hops" -through [get_pins u_partition_*/beat_out_*] \
    -to [get_pins u_partition_*/beat_in_*]
  report_route $stage $corner "credit hops" -through [get_pins u_partition_*/credit_out_*] \
    -to [get_pins u_partition_*/credit_in_*]
  report_route $stage $corner "item hops" -through [get_pins u_partition_*/item_out_*] \
    -to [get_pins u_partition_*/item_in_*]
  report_route $stage $corner "item ready hops" -through [get_pins u_partition_*/item_in_ready] \
    -to [get_pins u_partition_*/item_out_ready]
  report_route $stage $corner "items to the merge" -through [get_pins "u_partition_2/item_out_* u_partition_5/item_out_*"]
  report_route $stage $corner "merge ready" -to [get_pins "u_partition_2/item_out_ready u_partition_5/item_out_ready"]
  report_route $stage $corner "returns to ports" -to [get_ports {record_* state_*}]
  report_route $stage $corner "table requests" -to [get_pins u_partition_*/table_request_*]
  report_route $stage $corner "table responses" -through [get_pins u_partition_*/table_response_*]
  report_route $stage $corner "partition resets" -to [get_pins u_partition_*/rst_n]
  report_route $stage $corner "AXI inputs" -from [get_ports s_axi_*]
  report_route $stage $corner "AXI outputs" -to [get_ports s_axi_*]
  report_route $stage $corner "control to core" -from [get_clocks control_clk] -to [get_clocks core_clk]
  report_route $stage $corner "core to control" -from [get_clocks core_clk] -to [get_clocks control_clk]
  report_route $stage $corner "inside the dispatcher" -from [all_registers] -to [get_cells u_segment_dispatcher.*]
  report_route $stage $corner "inside the merge" -from [all_registers] -to [get_cells u_record_merge.*]
  report_route $stage $corner "inside the table bridge" -from [all_registers] -to [get_cells u_table_bridge.*]
  report_route $stage $corner "into the control registers" -to [get_cells u_control_registers.*]
  report_route $stage $corner "worst" -group_path_count 1 -sort_by_slack
}
