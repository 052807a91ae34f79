# CLOCK ARRIVAL AT AN ENGINE
# Rise arrival {early late} of the clock at a pin from report_arrival, or nothing where the clock
# does not reach it rising.
proc rise_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

proc required_arrival {pin clock} {
    set arrival [rise_arrival $pin $clock]
    if {![llength $arrival]} {
        error "no rise arrival of $clock at [get_full_name $pin]"
    }
    return $arrival
}

# The engine's own name for a block clock in the netlist reading.
proc engine_clock {engine clock} {
    if {$clock eq "control_clk"} {
        return control_clk_$engine
    }
    return $clock
}

# Rise arrivals {early late} at every register that the block's port budgets count: rising-edge
# registers, without macros, clock gates and the divider.
proc register_arrivals {engine clock} {
    set session_clock [engine_clock $engine $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks $session_clock] -edge_triggered -clock_pins] {
        if {![string match engine_$engine/* [get_full_name $pin]]} {
            continue
        }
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
        set arrival [rise_arrival $pin $session_clock]
        if {!$drives_clock && [llength $arrival]} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "no register of engine_$engine is clocked by $session_clock"
    }
    return $arrivals
}

# The mean early or late arrival of a block clock over the engine's registers from its clk pin, as
# the hand-off gives it for the corner, read linearly between its clock slews.
proc handoff_mean {clock side slew} {
    set path $::env(HANDOFF_DIR)/match_engine_clock.txt
    set corner $::env(DROP_IN_CORNER)
    set source [open $path]
    set lines [split [read $source] "\n"]
    close $source
    set points {}
    foreach line $lines {
        if {[regexp "^MEAN corner $corner clock $clock clock_slew (\[0-9.\]+) early (\[-0-9.\]+) late (\[-0-9.\]+) " \
                $line -> at early late]} {
            lappend points [list $at [set $side]]
        }
    }
    set points [lsort -real -index 0 $points]
    if {[llength $points] < 2} {
        error "$path gives no mean arrival of $clock over clock slews at the $corner corner"
    }
    if {$slew < [lindex $points 0 0] || $slew > [lindex $points end 0]} {
        error "clock slew $slew lies outside the slews of $path"
    }
    for {set index 1} {$index < [llength $points] - 1 && [lindex $points $index 0] < $slew} {incr index} {}
    lassign [lindex $points $index-1] low_slew low_mean
    lassign [lindex $points $index] high_slew high_mean
    expr {$low_mean + ($slew - $low_slew) / ($high_slew - $low_slew) * ($high_mean - $low_mean)}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# {early late} reference of the engine's port budgets: the mean over its registers in the netlist
# reading, and on the view the arrival at its clk pin plus the hand-off's mean at the pin's slew.
# It is read without derates and taken midway between early and late, as the block's own
# constraints take it. The budgets lie outside the block, so the chip's own variation lies within
# them, and the derates stay on the engine's paths and the trial's root alone.
proc engine_reference {engine clock early_derate late_derate} {
    unset_timing_derate
    if {[get_property [get_cells engine_$engine] is_hierarchical]} {
        set arrivals [register_arrivals $engine $clock]
        set early [mean [lmap pair $arrivals {lindex $pair 0}]]
        set late [mean [lmap pair $arrivals {lindex $pair 1}]]
    } else {
        set pin [get_pins engine_$engine/clk]
        lassign [required_arrival $pin core_clk] pin_early pin_late
        set early [expr {$pin_early + [handoff_mean $clock early [get_property $pin slew_min_rise]]}]
        set late [expr {$pin_late + [handoff_mean $clock late [get_property $pin slew_max_rise]]}]
    }
    set_timing_derate -early $early_derate
    set_timing_derate -late $late_derate
    set middle [expr {($early + $late) / 2}]
    set reference [list $middle $middle]
    dict set ::engine_references $engine $clock $reference
    return $reference
}
