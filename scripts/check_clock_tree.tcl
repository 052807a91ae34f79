# Each corner gets a session of its own, because a divided clock's latency mixes corners in a
# session that holds several. Shift runs on the same tree, so the functional mode is measured.
if {![info exists ::env(FLAT_CORNER)]} {
    set failed 0
    foreach corner {SS TT FF} {
        set ::env(FLAT_MODE) func
        set ::env(FLAT_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    puts [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
    exit $failed
}

source [file join [file dirname [info script]] flat_design.tcl]

# LIMITS (ps)
set insertion_limit(core_clk) 650
set insertion_limit(control_clk) 765
set partition_insertion_limit 380
set partition_skew_limit 60
set block_skew_limit 120

# Insertion and skew are read without the OCV derates, which the slack checks carry.
unset_timing_derate

# SINKS
# Every register clock pin and every memory clock pin, with the clock that reaches it, the
# control clock's divider register among them. Clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
        lappend sinks $pin
    }
}
foreach memory [get_cells -hierarchical -filter "ref_name == fakeram7_128x64" *] {
    lappend sinks [get_pins [get_full_name $memory]/clk]
}
set partitions [lmap cell [get_cells -filter "ref_name == match_partition" *] {get_full_name $cell}]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    return [expr {$value eq "" || [string is alpha $value] ? "" : $value}]
}

array set latest {}
array set earliest {}
set unclocked 0
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set time [arrival $pin]
    if {![llength $clocks] || $time eq ""} {
        incr unclocked
        continue
    }
    set name [get_full_name $pin]
    set owner top
    foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
            set owner $partition
        }
    }
    foreach clock $clocks {
        set key [get_name $clock],$owner
        lappend times($key) $time
        set where($key,$time) $name
    }
}

set failures 0
proc judge {label value limit words} {
    global failures
    set bad [expr {$value > $limit}]
    puts [format "%s %-44s %8.1f ps (at most %g) %s" [expr {$bad ? "FAIL" : "ok  "}] $label $value $limit $words]
    incr failures $bad
}

puts "CLOCK TREE: $flat_corner, [llength $sinks] sinks, $unclocked without a clock"
if {$unclocked} {
    puts "FAIL $unclocked sinks take no clock"
    incr failures
}

# BLOCK
foreach clock {core_clk control_clk} {
    set all {}
    foreach key [array names times $clock,*] {
        lappend all {*}$times($key)
    }
    if {![llength $all]} {
        puts "FAIL $clock reaches no sink"
        incr failures
        continue
    }
    set all [lsort -real $all]
    judge "$clock insertion from clk" [lindex $all end] $insertion_limit($clock) ""
    judge "$clock skew across the block" [expr {[lindex $all end] - [lindex $all 0]}] $block_skew_limit \
        "([format %.1f [lindex $all 0]] to [format %.1f [lindex $all end]])"
}

# PARTITIONS
# A partition's own insertion counts from its clock pin, read at the first cells inside it.
foreach partition $partitions {
    set key core_clk,$partition
    if {![info exists times($key)]} {
        puts "FAIL $partition: core_clk reaches none of its sinks"
        incr failures
        continue
    }
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $partition/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" && [arrival $pin] ne ""} {
            lappend entry [arrival $pin]
        }
    }
    if {![llength $entry]} {
        puts "FAIL $partition: no cell on its clock pin"
        incr failures
        continue
    }
    set start [tcl::mathfunc::min {*}$entry]
    set own [lsort -real $times($key)]
    judge "$partition insertion from its pin" [expr {[lindex $own end] - $start}] $partition_insertion_limit \
        "([lindex [array get where $key,[lindex $own end]] 1])"
    judge "$partition skew" [expr {[lindex $own end] - [lindex $own 0]}] $partition_skew_limit \
        "(earliest [lindex [array get where $key,[lindex $own 0]] 1])"
}

# PARTITION CLOCK PINS
# The partitions' hold minimums count on their six clock pins meeting within 8 ps at every
# corner (specification, section I/O budgets). Flat timing judges the hops themselves.
set pin_spread_limit 8
set pin_arrivals {}
foreach partition $partitions {
    set time [arrival [get_pins $partition/clk]]
    if {$time eq ""} {
        puts "FAIL $partition: no clock at its pin"
        incr failures
        continue
    }
    lappend pin_arrivals $time
}
if {[llength $pin_arrivals]} {
    set pin_arrivals [lsort -real $pin_arrivals]
    judge "partition clock pins" [expr {[lindex $pin_arrivals end] - [lindex $pin_arrivals 0]}] $pin_spread_limit \
        "([format %.1f [lindex $pin_arrivals 0]] to [format %.1f [lindex $pin_arrivals end]])"
}

puts "CLOCK TREE: $flat_corner, $failures failed"
exit [expr {$failures > 0}]
