set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(DROP_IN_CORNER)
set reading $::env(DROP_IN_READING)
set spef $::env(DROP_IN_SPEF)
set report_file $::env(DROP_IN_REPORT)
set code [dict get {slow SS typical TT fast FF} $corner]
if {$reading ni {view netlist}} {
    error "reading $reading: view or netlist"
}

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
if {$reading eq "view"} {
    read_liberty $handoff/match_engine_$corner.lib
} else {
    read_liberty $handoff/match_partition_$corner.lib
    read_verilog $handoff/match_engine.v
}

# TRIAL
read_verilog $::env(DROP_IN_NETLIST)
link_design drop_in_trial
set engine_names [lsort [lmap cell [get_cells -filter "ref_name == match_engine" *] {get_full_name $cell}]]
if {$engine_names ne {engine_lower engine_upper}} {
    error "the trial holds $engine_names, not engine_lower and engine_upper"
}

# PARASITICS
# The netlist reading takes one file of the trial's wires and both engines' parasitics, in which
# each engine port net and its trial net are one network under the trial net's name.
read_spef $spef

# CONSTRAINTS
read_sdc $::env(DROP_IN_SDC)

# ANNOTATION
# Every driver must reach all its loads through the file's resistors. A driver without parasitics
# passes only where its net has no other pin, as at the adders' unused carries and the partitions'
# unused outputs.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no driver count in report_parasitic_annotation"
}
set without_load 0
set unjoined {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr without_load
    } else {
        lappend unjoined $name
    }
}

set report [open $report_file w]
puts $report "CONDITIONS reading $reading corner $corner spef [file tail $spef]"
puts $report "ANNOTATION unannotated $unannotated partial $partial without_load $without_load unjoined [llength $unjoined] first [expr {[llength $unjoined] ? [lrange $unjoined 0 7] : "none"}]"
dict for {engine clocks} $::engine_references {
    dict for {clock pair} $clocks {
        puts $report [format "REFERENCE engine %s clock %s early %.2f late %.2f" $engine $clock {*}$pair]
    }
}

# VIEW LIMITS
# Engine pins whose slew or load breaks the view's own limits. The trial repeats no net, so such
# a net is one that the chip must repeat, and the view's tables hold only within those limits.
set over_limit {}
if {$reading eq "view"} {
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $limits "\n"] {
        if {[regexp {^(engine_(upper|lower)/\S+)\s.*VIOLATED} $line -> pin]} {
            dict set over_limit $pin 1
        }
    }
}

proc limit_text {port} {
    global reading over_limit
    if {$reading ne "view"} {
        return none
    }
    regexp {^(upper|lower)_(.+)$} $port -> engine name
    return [expr {[dict exists $over_limit engine_$engine/$name] ? "over" : "within"}]
}

# PORT SLACKS
# Every trial port but clk leads to one engine pin, so the port's worst slack is that pin's. At an
# output the worst path's last wire, from the cell or view pin that drives the trial net to the
# port, goes with it.
proc slack_text {value} {
    if {abs($value) > 1e20} {
        return none
    }
    return [format %.2f $value]
}

proc last_wire {port delay} {
    set path [find_timing_paths -to $port -path_delay $delay]
    if {![llength $path]} {
        return none
    }
    set points [get_property $path points]
    if {[llength $points] < 2} {
        return none
    }
    set driver [lindex $points end-1]
    set end [lindex $points end]
    return [format %.2f [expr {[get_property $end arrival] - [get_property $driver arrival]}]]
}

foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port eq "clk"} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set setup [slack_text [get_property $object slack_max]]
    set hold [slack_text [get_property $object slack_min]]
    set setup_wire none
    set hold_wire none
    if {$direction eq "output"} {
        set setup_wire [last_wire $object max]
        set hold_wire [last_wire $object min]
    }
    puts $report "PORT $port direction $direction setup $setup hold $hold setup_wire $setup_wire hold_wire $hold_wire limit [limit_text $port]"
}

# CLOCK ARRIVAL
# Sink arrivals are given without derates, as the views give the insertion. Each engine is read
# with the other's clock input cut, so that the latency report covers its own sinks alone.
unset_timing_derate
set clock_means {}

# In the netlist reading the clk pin is a pin of the hierarchy, and its first cells stand for it.
proc clock_loads {engine} {
    set pin [get_pins engine_$engine/clk]
    if {![get_property $pin is_hierarchical]} {
        return $pin
    }
    return [get_pins -of_objects [get_nets engine_$engine/clk] -filter "direction == input"]
}
foreach engine {upper lower} {
    set other [expr {$engine eq "upper" ? "lower" : "upper"}]
    set other_loads [clock_loads $other]
    set_disable_timing $other_loads
    set pin [lindex [clock_loads $engine] 0]
    lassign [required_arrival $pin core_clk] pin_early pin_late
    set pin_slew [get_property $pin slew_max_rise]
    set pin_slews [list [get_property $pin slew_min_rise] $pin_slew]

    foreach clock {core_clk control_clk} {
        if {$reading eq "view"} {
            set early_inside [handoff_mean $clock early [lindex $pin_slews 0]]
            set late_inside [handoff_mean $clock late [lindex $pin_slews 1]]
            set mean [expr {($pin_early + $pin_late + $early_inside + $late_inside) / 2}]
            set registers none
            set session_clock core_clk
        } else {
            set arrivals [register_arrivals $engine $clock]
            set mean [mean [lmap pair $arrivals {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]]
            set registers [llength $arrivals]
            set session_clock [engine_clock $engine $clock]
        }
        set earliest none
        set latest none
        if {$reading eq "netlist" || $clock eq "core_clk"} {
            with_output_to_variable text {
                report_clock_latency -include_internal_latency -digits 2 -clock [get_clocks $session_clock]
            }
            set edge ""
            foreach line [split $text "\n"] {
                regexp {^(rise|fall) -> } $line -> edge
                if {$edge eq "rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> earliest latest]} {
                    break
                }
            }
            if {$latest eq "none"} {
                error "no rise latency of $session_clock in engine_$engine"
            }
        }
        dict set clock_means $clock $engine $mean
        puts $report [format "CLOCK engine %s clock %s pin_slew %.2f pin_arrival %.2f earliest %s mean %.2f latest %s registers %s" \
            $engine $clock $pin_slew [expr {($pin_early + $pin_late) / 2}] $earliest $mean $latest $registers]
    }
    unset_disable_timing $other_loads
}
dict for {clock means} $clock_means {
    puts $report [format "SKEW clock %s upper_minus_lower %.2f" $clock [expr {[dict get $means upper] - [dict get $means lower]}]]
}
close $report
puts "DROP-IN TIMING: $report_file written"
