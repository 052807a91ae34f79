# Each mode and corner gets a session of its own, because a divided clock's latency mixes corners
# in a session that holds several.
if {![info exists ::env(FLAT_CORNER)]} {
    set failed 0
    foreach mode {func shift} {
        foreach corner {SS TT FF} {
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
                set failed 1
            }
        }
    }
    puts [expr {$failed ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
    exit $failed
}

source [file join [file dirname [info script]] flat_design.tcl]

proc worst {paths} {
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc judge {label setup hold} {
    global failures
    set words {}
    foreach value [list $setup $hold] {
        lappend words [expr {$value eq "" ? "no path" : [format %.1f $value]}]
    }
    set bad [expr {$setup eq "" || $hold eq "" || $setup < 0 || $hold < 0}]
    puts [format "%s %-40s setup %10s  hold %10s" [expr {$bad ? "FAIL" : "ok  "}] $label {*}$words]
    incr failures $bad
}

# A partition pin is left out where the top ties it or leaves it open (the row ends of the chains).
# Only the top's own pins count, since the partition may read its own output inside.
proc live {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return 0
    }
    if {[llength [get_ports -quiet -of_objects $net]]} {
        return 1
    }
    set inside "[get_full_name [get_cells -of_objects $pin]]/*"
    set wanted [expr {[get_property $pin direction] eq "input" ? "output" : "input"}]
    foreach other [get_pins -of_objects $net] {
        if {[get_full_name $other] eq [get_full_name $pin] || [string match $inside [get_full_name $other]]} {
            continue
        }
        if {[string match TIE* [get_property [get_cells -of_objects $other] ref_name]]} {
            continue
        }
        if {[get_property $other direction] eq $wanted} {
            return 1
        }
    }
    return 0
}

set failures 0

# WHOLE DESIGN
judge "all paths" [worst [find_timing_paths -path_delay max -sort_by_slack]] \
    [worst [find_timing_paths -path_delay min -sort_by_slack]]
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# CHAIN HOPS AND TABLE PATHS
# Every partition input that the top drives is listed, so a chain hop, a table request or a
# reset that lost its path shows as one without a path.
set groups {beat_in_* credit_in_* item_in_valid item_in_kind item_in_data* item_out_ready table_request_* rst_n
            beat_out_* credit_out_* item_out_valid item_out_kind item_out_data* item_in_ready table_response_*}
foreach partition [get_cells -filter "ref_name == match_partition" *] {
    set name [get_full_name $partition]
    foreach group $groups {
        set pins {}
        foreach pin [get_pins $name/$group] {
            if {[live $pin]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            continue
        }
        judge "$name/$group" [worst [find_timing_paths -through $pins -path_delay max -sort_by_slack]] \
            [worst [find_timing_paths -through $pins -path_delay min -sort_by_slack]]
    }
}

puts "FLAT: $flat_mode $flat_corner, $failures groups failed"
exit [expr {$failures > 0}]
