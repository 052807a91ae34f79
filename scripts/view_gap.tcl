# Slack through every partition pin of the top, read twice at each corner in the function mode:
# once as the top's sign-off reads it (the top's netlist and parasitics with the partitions'
# Liberty views) and once flat (both netlists with every copy's parasitics). Each reading and
# corner gets a session of its own. scripts/view_gap.py compares the two readings pin by pin.
# A session that finds no partition pin, or no path through any of them, fails.
if {![info exists ::env(GAP_CORNER)]} {
    set failed 0
    set out_dir $::env(GAP_DIR)
    file mkdir $out_dir
    foreach corner {SS TT FF} {
        foreach reading {view flat} {
            set ::env(GAP_CORNER) $corner
            set ::env(GAP_READING) $reading
            set ::env(GAP_OUT) $out_dir/${reading}_$corner.txt
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] \
                           > $out_dir/${reading}_$corner.log 2>@ stderr}]} {
                puts "VIEW GAP: the $reading session at $corner failed (see $out_dir/${reading}_$corner.log)"
                set failed 1
            }
        }
    }
    exit $failed
}

set corner $::env(GAP_CORNER)
set reading $::env(GAP_READING)
set ::env(FLAT_CORNER) $corner
set ::env(FLAT_MODE) func

if {$reading eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$reading eq "view"} {
    proc gap_require {path} {
        if {![file isfile $path]} {
            puts "FAIL $path: missing"
            exit 1
        }
        return $path
    }
    set run_dir $::env(SIGNOFF_RUN_DIR)
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    set view_name [dict get {SS slow TT typical FF fast} $corner]
    if {[info commands set_thread_count] ne ""} {
        set_thread_count 4
    }
    foreach vt {LVT SLVT RVT} {
        read_liberty [gap_require $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [gap_require $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
        read_liberty [gap_require $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [gap_require $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
        read_liberty [gap_require $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    }
    read_liberty [gap_require $::env(PARTITION_VIEW_DIR)/match_partition_$view_name.lib]
    read_verilog [gap_require $run_dir/match_engine/layout/final.v]
    link_design match_engine
    read_spef [gap_require $run_dir/match_engine/parasitics/$corner.spef]
    set ::clock_tree_built 1
    read_sdc [gap_require constraints/match_engine/func.sdc]
    set_propagated_clock [all_clocks]
} else {
    puts "FAIL unknown reading $reading"
    exit 1
}

proc worst_slack {pin kind} {
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
    if {![llength $paths]} {
        return [list none - -]
    }
    set path [lindex $paths 0]
    return [list [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

# Each line: pin, direction, setup slack, hold slack, and the hold path's start and end points.
set out [open $::env(GAP_OUT) w]
set pins 0
set timed 0
foreach partition [get_cells -filter "ref_name == match_partition" *] {
    foreach pin [get_pins [get_full_name $partition]/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output} || [string match */clk [get_full_name $pin]]} {
            continue
        }
        set setup [lindex [worst_slack $pin max] 0]
        lassign [worst_slack $pin min] hold start end
        puts $out "[get_full_name $pin] $direction $setup $hold $start $end"
        incr pins
        if {$setup ne "none" || $hold ne "none"} {
            incr timed
        }
    }
}
close $out

# The hold paths of the pins named in GAP_PATHS, in full, to read a gap from.
if {[info exists ::env(GAP_PATHS)] && $::env(GAP_PATHS) ne ""} {
    set paths_file [file rootname $::env(GAP_OUT)]_paths.txt
    file delete $paths_file
    foreach name $::env(GAP_PATHS) {
        report_checks -path_delay min -through [get_pins $name] -fields {slew capacitance input_pin} -digits 2 >> $paths_file
    }
}
puts "VIEW GAP: $reading $corner, $pins partition pins, $timed with a path"
exit [expr {$pins == 0 || $timed == 0}]
