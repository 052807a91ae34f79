set cell_name match_engine
set lef_file $::env(SOUTH_LEF)
set view_dirs $::env(SOUTH_VIEW_DIRS)
set sdc_file $::env(SOUTH_SDC)
set rc_file $::env(SOUTH_RC)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set work_dir $::env(SOUTH_DIR)
set layers $::env(SOUTH_LAYERS)
set clock_layer $::env(SOUTH_CLOCK_LAYER)
set step $::env(SOUTH_STEP)
set longest $::env(SOUTH_LONGEST)
# Outputs that the functional views hold constant (scan_en at 0), whose limits no view gives.
set shift_only [expr {[info exists ::env(SOUTH_SHIFT_ONLY)] ? $::env(SOUTH_SHIFT_ONLY) : {}}]
set sections 20
set corners {slow typical fast}
set corner_codes {slow SS typical TT fast FF}

# READERS
proc read_text {file} {
    if {![file readable $file]} {
        error "$file cannot be read"
    }
    set channel [open $file rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $file]} {
        set data [zlib gunzip $data]
    }
    return [split [string map {"\r" ""} $data] "\n"]
}

proc number_attribute {line name file number} {
    if {![regexp "^\\s*$name\\s*:\\s*(\\S+?)\\s*;\\s*\$" $line -> value]
            || ![string is double -strict $value] || $value < 0} {
        error "$file:$number: cannot read \"[string trim $line]\""
    }
    return $value
}

# Liberty: the units, the library defaults and, for one cell, each pin's direction, limits,
# capacitance and transition tables. A pin takes what it lacks from its bus, as Liberty does.
proc read_liberty_pins {file wanted_cell} {
    set library {}
    set pins {}
    set buses {}
    set types {}
    set stack {}
    set number 0
    set in_comment 0
    set found_cell 0
    foreach line [read_text $file] {
        incr number
        if {$in_comment} {
            set end [string first "*/" $line]
            if {$end < 0} {
                continue
            }
            set line [string range $line [expr {$end + 2}] end]
            set in_comment 0
        }
        regsub -all {/\*.*?\*/} $line "" line
        if {[set start [string first "/*" $line]] >= 0} {
            set line [string range $line 0 [expr {$start - 1}]]
            set in_comment 1
        }
        set bare [regsub -all {"[^"]*"} $line ""]

        if {[regexp {^\s*(\w+)\s*\(\s*"?([^"()]*?)"?\s*\)\s*\{\s*$} $line -> group name]} {
            lappend stack [list $group $name]
            if {$group eq "cell" && $name eq $wanted_cell} {
                set found_cell 1
            }
            if {[llength $stack] >= 4 && [lindex $stack 1 0] eq "cell" && [lindex $stack 1 1] eq $wanted_cell
                    && $group in {rise_transition fall_transition}} {
                foreach level [lrange $stack 2 end] {
                    if {[lindex $level 0] eq "pin"} {
                        dict set pins [lindex $level 1] $group 1
                    }
                }
            }
            continue
        }
        if {[string first "\{" $bare] >= 0} {
            error "$file:$number: cannot read \"[string trim $line]\""
        }
        set closing [regexp -all {\}} $bare]
        if {$closing} {
            if {$closing > [llength $stack]} {
                error "$file:$number: a closing brace with no group open"
            }
            set stack [lrange $stack 0 end-$closing]
            continue
        }

        set depth [llength $stack]
        set word [lindex [regexp -inline {^\s*(\w+)} $line] 1]
        if {$word eq ""} {
            continue
        }
        if {$depth == 1} {
            switch -- $word {
                default_max_transition - default_max_capacitance {
                    dict set library $word [number_attribute $line $word $file $number]
                }
                time_unit - pulling_resistance_unit {
                    if {![regexp {:\s*"([^"]+)"\s*;} $line -> unit]} {
                        error "$file:$number: cannot read \"[string trim $line]\""
                    }
                    dict set library $word [string tolower $unit]
                }
                capacitive_load_unit {
                    if {![regexp {\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> scale unit]} {
                        error "$file:$number: cannot read \"[string trim $line]\""
                    }
                    dict set library $word [string tolower "$scale$unit"]
                }
            }
            continue
        }
        if {$depth == 2 && [lindex $stack 1 0] eq "type" && $word in {bit_from bit_to}} {
            dict set types [lindex $stack 1 1] $word [expr {int([number_attribute $line $word $file $number])}]
            continue
        }
        if {$depth < 3 || [lindex $stack 1 0] ne "cell" || [lindex $stack 1 1] ne $wanted_cell} {
            continue
        }
        lassign [lindex $stack end] group name
        if {$group ni {pin bus} || $word ni {direction max_transition max_capacitance capacitance bus_type}} {
            continue
        }
        if {$word eq "direction" || $word eq "bus_type"} {
            if {![regexp "^\\s*$word\\s*:\\s*\"?(\\w+)\"?\\s*;\\s*\$" $line -> value]} {
                error "$file:$number: cannot read \"[string trim $line]\""
            }
        } else {
            set value [number_attribute $line $word $file $number]
        }
        if {$group eq "bus"} {
            dict set buses $name $word $value
        } else {
            dict set pins $name $word $value
            if {$depth >= 4 && [lindex $stack end-1 0] eq "bus"} {
                dict set pins $name bus [lindex $stack end-1 1]
            }
        }
    }
    if {[llength $stack]} {
        error "$file: [llength $stack] groups are not closed"
    }
    if {!$found_cell} {
        error "$file holds no cell $wanted_cell"
    }

    dict for {name pin} $pins {
        if {![dict exists $pin bus]} {
            continue
        }
        set bus [dict get $buses [dict get $pin bus]]
        foreach word {direction max_transition max_capacitance capacitance} {
            if {![dict exists $pin $word] && [dict exists $bus $word]} {
                dict set pins $name $word [dict get $bus $word]
            }
        }
    }
    dict for {name bus} $buses {
        if {![dict exists $bus bus_type] || ![dict exists $types [dict get $bus bus_type]]} {
            error "$file: bus $name has no type with bit_from and bit_to"
        }
        set type [dict get $types [dict get $bus bus_type]]
        if {![dict exists $type bit_from] || ![dict exists $type bit_to]} {
            error "$file: bus $name has no type with bit_from and bit_to"
        }
        dict set buses $name range [list [dict get $type bit_from] [dict get $type bit_to]]
    }
    return [dict create library $library pins $pins buses $buses]
}

# The view and the standard cells must be in ps, fF and kOhm, because the layer figures are read
# per um in those units.
proc check_units {file library} {
    foreach {word unit} {time_unit 1ps capacitive_load_unit 1ff pulling_resistance_unit 1kohm} {
        if {![dict exists $library $word]} {
            error "$file gives no $word"
        }
        if {[dict get $library $word] ne $unit} {
            error "$file has $word [dict get $library $word], not $unit"
        }
    }
}

# A limit that the pin lacks comes from the library default, and a pin with neither fails.
proc pin_limit {file view pin word} {
    if {[dict exists $view pins $pin $word]} {
        return [dict get $view pins $pin $word]
    }
    if {[dict exists $view library default_$word]} {
        return [dict get $view library default_$word]
    }
    error "$file: south pin $pin has no $word, and the library has no default_$word"
}

# LEF: every signal pin with a shape on the block's south edge (y = 0).
proc read_south_pins {file wanted_cell} {
    set pins {}
    set macro ""
    set pin ""
    set number 0
    foreach line [read_text $file] {
        incr number
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO"} {
            set macro [lindex $words 1]
            continue
        }
        if {$macro ne $wanted_cell} {
            continue
        }
        switch -- $keyword {
            PIN {
                set pin [lindex $words 1]
                set direction ""
                set use SIGNAL
                set south 0
            }
            DIRECTION - USE {
                if {$pin ne ""} {
                    if {[llength $words] != 3 || [lindex $words 2] ne ";"} {
                        error "$file:$number: cannot read \"[string trim $line]\""
                    }
                    set [string tolower $keyword] [string tolower [lindex $words 1]]
                }
            }
            RECT {
                if {$pin ne ""} {
                    set coordinates [lrange $words 1 end-1]
                    if {[lindex $coordinates 0] eq "MASK"} {
                        set coordinates [lrange $coordinates 2 end]
                    }
                    if {[lindex $words end] ne ";" || [llength $coordinates] != 4} {
                        error "$file:$number: cannot read \"[string trim $line]\""
                    }
                    foreach value $coordinates {
                        if {![string is double -strict $value]} {
                            error "$file:$number: cannot read \"[string trim $line]\""
                        }
                    }
                    lassign $coordinates x1 y1 x2 y2
                    if {abs(min($y1, $y2)) < 1e-6} {
                        set south 1
                    }
                }
            }
            POLYGON {
                if {$pin ne ""} {
                    error "$file:$number: pin $pin has a polygon, which this script does not read"
                }
            }
            END {
                if {$pin ne "" && [lindex $words 1] eq $pin} {
                    if {$south && $use ni {power ground}} {
                        if {$direction ni {input output}} {
                            error "$file: south pin $pin has direction '$direction'"
                        }
                        lappend pins [list $pin $direction]
                    }
                    set pin ""
                } elseif {[lindex $words 1] eq $wanted_cell} {
                    set macro ""
                }
            }
        }
    }
    if {![llength $pins]} {
        error "$file: no signal pin of $wanted_cell touches y = 0"
    }
    return $pins
}

# Constraints: the input driver and the output load that the block was closed with.
proc read_port_loads {file} {
    set driver ""
    set load ""
    foreach line [read_text $file] {
        if {[regexp {^\s*set_driving_cell\s+(.*)\[all_inputs\]\s*$} $line -> options]} {
            if {![regexp {\-lib_cell\s+(\S+)} $options -> cell] || ![regexp {\-pin\s+(\S+)} $options -> pin]
                    || [regexp {\-input_transition} $options]} {
                error "$file: cannot read \"[string trim $line]\""
            }
            set driver [list $cell $pin]
        }
        if {[regexp {^\s*set_load\s+(\S+)\s+\[all_outputs\]\s*$} $line -> value]} {
            if {![string is double -strict $value]} {
                error "$file: cannot read \"[string trim $line]\""
            }
            set load $value
        }
    }
    if {$driver eq "" || $load eq ""} {
        error "$file sets no driving cell on all inputs or no load on all outputs"
    }
    return [list $driver $load]
}

# Per-um resistance and capacitance of each layer (kOhm and fF).
proc read_layer_rc {file wanted} {
    set figures {}
    set number 0
    foreach line [read_text $file] {
        incr number
        if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+(.*)$} $line -> layer options]} {
            continue
        }
        if {$layer ni $wanted} {
            continue
        }
        if {![regexp {^-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $options -> resistance capacitance]
                || ![string is double -strict $resistance] || ![string is double -strict $capacitance]
                || $resistance <= 0 || $capacitance <= 0} {
            error "$file:$number: cannot read \"[string trim $line]\""
        }
        if {[dict exists $figures $layer]} {
            error "$file:$number: a second set_layer_rc for $layer"
        }
        dict set figures $layer [list $resistance $capacitance]
    }
    foreach layer $wanted {
        if {![dict exists $figures $layer]} {
            error "$file has no set_layer_rc for $layer"
        }
    }
    return $figures
}

proc view_file {corner} {
    global view_dirs cell_name
    foreach dir $view_dirs {
        set file $dir/${cell_name}_$corner.lib
        if {[file exists $file]} {
            return $file
        }
    }
    error "no ${cell_name}_$corner.lib in $view_dirs"
}

# The standard cell library of the corner and the driver's threshold flavour that holds it.
proc driver_library {corner cell} {
    global lib_dir corner_codes
    set code [dict get $corner_codes $corner]
    if {![regexp {_(R|L|SL)$} $cell -> flavour]} {
        error "driver $cell names no threshold flavour"
    }
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    set holders {}
    foreach file [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${code}_nldm_*.lib*]] {
        if {[string first "cell ($cell)" [join [read_text $file] "\n"]] >= 0} {
            lappend holders $file
        }
    }
    if {[llength $holders] != 1} {
        error "[llength $holders] libraries of $vt at $code in $lib_dir hold $cell"
    }
    return [lindex $holders 0]
}

# Everything a corner needs, read and checked before any timing.
proc corner_inputs {corner} {
    global cell_name south_pins driver
    lassign $driver driver_cell driver_pin
    set file [view_file $corner]
    set view [read_liberty_pins $file $cell_name]
    check_units $file [dict get $view library]
    set limits {}
    foreach entry $south_pins {
        lassign $entry pin direction
        if {![dict exists $view pins $pin]} {
            error "$file has no pin $pin"
        }
        if {![dict exists $view pins $pin direction]} {
            error "$file: pin $pin has no direction"
        }
        if {[dict get $view pins $pin direction] ne $direction} {
            error "$file: pin $pin is [dict get $view pins $pin direction], and $direction in the LEF"
        }
        if {![dict exists $view pins $pin capacitance]} {
            error "$file: pin $pin has no capacitance"
        }
        set slew_limit [pin_limit $file $view $pin max_transition]
        set load_limit ""
        set tables 1
        if {$direction eq "output"} {
            set load_limit [pin_limit $file $view $pin max_capacitance]
            foreach table {rise_transition fall_transition} {
                if {![dict exists $view pins $pin $table]} {
                    set tables 0
                }
            }
        }
        dict set limits $pin [list $slew_limit $load_limit $tables]
    }

    set driver_file [driver_library $corner $driver_cell]
    set cells [read_liberty_pins $driver_file $driver_cell]
    check_units $driver_file [dict get $cells library]
    if {![dict exists $cells pins $driver_pin direction] || [dict get $cells pins $driver_pin direction] ne "output"} {
        error "$driver_file: $driver_cell has no output $driver_pin"
    }
    set driver_limit [pin_limit $driver_file $cells $driver_pin max_capacitance]
    return [dict create view_file $file view $view limits $limits driver_file $driver_file driver_limit $driver_limit]
}

# NAMES
proc bus_parts {pin} {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base bit]} {
        return [list $base $bit]
    }
    return [list $pin ""]
}

# Bits of one bus with the same limit are written as ranges.
proc pin_groups {names} {
    set bits {}
    set groups {}
    foreach name $names {
        lassign [bus_parts $name] base bit
        if {$bit eq ""} {
            lappend groups $name
        } else {
            dict lappend bits $base $bit
        }
    }
    dict for {base list} $bits {
        set list [lsort -integer $list]
        set first [lindex $list 0]
        set previous $first
        foreach bit [concat [lrange $list 1 end] end] {
            if {$bit ne "end" && $bit == $previous + 1} {
                set previous $bit
                continue
            }
            lappend groups [expr {$first == $previous ? "$base\[$first\]" : "$base\[$first:$previous\]"}]
            set first $bit
            set previous $bit
        }
    }
    return [lsort -dictionary $groups]
}

proc fail_exit {message} {
    puts "FAIL $message"
    puts "SOUTH WIRES FAIL"
    exit 1
}

# PINS, PORT LOADS AND LAYERS
if {[catch {
    set south_pins [read_south_pins $lef_file $cell_name]
    lassign [read_port_loads $sdc_file] driver output_load
    set rc [read_layer_rc $rc_file [concat $layers $clock_layer]]
} message]} {
    fail_exit $message
}
set clock_pins [lsearch -all -inline -index 0 $south_pins clk]
if {[llength $clock_pins] != 1} {
    fail_exit "$lef_file: clk is not on the south edge"
}
set signal_pins [lsort -dictionary -index 0 [lsearch -all -inline -index 0 -not $south_pins clk]]

# REPORT
# Without a corner the script checks every corner's inputs, runs each corner in a session of its
# own and writes the report from what they leave.
if {![info exists ::env(SOUTH_CORNER)]} {
    file delete $work_dir/report.txt {*}[lmap corner $corners {string cat $work_dir/$corner.txt}]
    set failures {}
    set untimed {}
    set constants {}
    set stale {}
    foreach corner $corners {
        if {[catch {corner_inputs $corner} inputs]} {
            lappend failures "$corner $inputs"
            continue
        }
        dict for {pin limit} [dict get $inputs limits] {
            if {![lindex $limit 2]} {
                set constant 0
                foreach pattern $shift_only {
                    if {[string match $pattern $pin]} {
                        set constant 1
                    }
                }
                if {$constant} {
                    dict lappend constants $corner $pin
                } else {
                    dict lappend untimed $corner $pin
                }
            }
        }
    }
    if {[llength $failures]} {
        foreach failure $failures {
            puts "FAIL $failure"
        }
        puts "SOUTH WIRES FAIL"
        exit 1
    }

    # The three sessions run side by side, one thread each.
    file mkdir $work_dir
    set sessions {}
    foreach corner $corners {
        set ::env(SOUTH_CORNER) $corner
        set command [list [info nameofexecutable] -threads 1 -no_init -no_splash -exit [info script]]
        dict set sessions $corner [open "|$command > $work_dir/$corner.log 2>@1" w]
    }
    set failed 0
    dict for {corner channel} $sessions {
        if {[catch {close $channel}]} {
            set log [open $work_dir/$corner.log]
            puts -nonewline [read $log]
            close $log
            puts "FAIL the $corner session failed, see $work_dir/$corner.log"
            set failed 1
        }
    }
    if {$failed} {
        puts "SOUTH WIRES FAIL"
        exit 1
    }

    set report [open $work_dir/report.txt.partial w]
    puts $report "Longest unrepeated wire from each south pin of $cell_name"
    puts $report ""
    puts $report "LEF: $lef_file ([llength $signal_pins] signal pins and clk on the south edge)"
    puts $report "Driver of each input: [lindex $driver 0] pin [lindex $driver 1] with no input slew, from $sdc_file"
    puts $report "Load at the far end of each output: $output_load fF, from $sdc_file"
    puts $report [format "Wire: %d RC sections, %s to %s um in %s um steps, delay calculator dmp_ceff_elmore" \
        $sections $step $longest $step]
    puts $report "Layer figures: set_layer_rc of $rc_file (kOhm and fF per um, the units of the cell"
    puts $report "libraries). The same figures serve every corner."
    foreach layer [concat $layers $clock_layer] {
        lassign [dict get $rc $layer] resistance capacitance
        puts $report [format "  %s  %.2f ohm/um  %.5f fF/um" $layer [expr {$resistance * 1000}] $capacitance]
    }
    puts $report ""
    puts $report "An input passes where the slew at the pin is within its max_transition and the driver's load"
    puts $report "within the driver's max_capacitance. An output passes where its load (wire, load and pin) is"
    puts $report "within its max_capacitance and the slew at the far end within its max_transition. Each"
    puts $report "layer column gives the longest passing length in um, and what fails one step further"
    puts $report "(slew, load or both). 'none' means that the pin fails at $step um, and '$longest+' that it passes"
    puts $report "over the whole grid. The signal pins are given on [join $layers {, }], where the trial's channel"
    puts $report "wires ran, and clk on $clock_layer, where its branch ran."
    foreach corner $corners {
        set channel [open $work_dir/$corner.txt]
        puts $report ""
        puts -nonewline $report [read $channel]
        close $channel
    }

    # An output without a transition table cannot be judged, so the run fails after the report,
    # unless the functional views hold it constant. Those are named, and a pattern that names
    # no such pin fails too.
    set messages {}
    dict for {corner pins} $constants {
        lappend messages [format "NOTE %s: %d south outputs are constant in functional mode (scan_en at 0) and not judged, %s" \
            $corner [llength $pins] [join [pin_groups $pins] " "]]
    }
    foreach pattern $shift_only {
        foreach corner $corners {
            set found 0
            if {[dict exists $constants $corner]} {
                foreach pin [dict get $constants $corner] {
                    if {[string match $pattern $pin]} {
                        set found 1
                    }
                }
            }
            if {!$found} {
                lappend messages "FAIL $corner: $pattern names no constant south output"
                dict set untimed $corner [concat [expr {[dict exists $untimed $corner] ? [dict get $untimed $corner] : {}}] {}]
                dict set stale $corner 1
            }
        }
    }
    dict for {corner pins} $untimed {
        if {[llength $pins]} {
            lappend messages [format "FAIL %s %s: %d south outputs have no transition table, %s" $corner \
                [view_file $corner] [llength $pins] [join [pin_groups $pins] " "]]
        }
    }
    lappend messages [expr {[dict size $untimed] > 0 ? "SOUTH WIRES FAIL" : "SOUTH WIRES PASS"}]
    puts $report ""
    puts $report [join $messages "\n"]
    close $report
    file rename -force $work_dir/report.txt.partial $work_dir/report.txt
    puts "SOUTH WIRES: $work_dir/report.txt written"
    puts [join $messages "\n"]
    exit [expr {[dict size $untimed] > 0}]
}

# ONE CORNER
set corner $::env(SOUTH_CORNER)
set corner_dir $work_dir/$corner
file mkdir $corner_dir
if {[catch {corner_inputs $corner} inputs]} {
    fail_exit "$corner $inputs"
}
set view [dict get $inputs view]
set limits [dict get $inputs limits]
set driver_limit [dict get $inputs driver_limit]
lassign $driver driver_cell driver_pin

# NETLIST
# One engine per layer carries every signal pin, and one more carries clk alone. Each input is
# fed by its own driver through its wire, and each output drives its wire to a port. The other
# clk pins are ideal, and every pin off the south edge is left open.
set wires {}
set port_lines {}
set body {}
set declarations {}
set open_count 0
set engines {}
foreach layer $layers {
    lappend engines $layer $signal_pins
}
lappend engines $clock_layer $clock_pins
foreach {layer pins} $engines {
    set engine engine_$layer
    set pin_nets {}
    set index 0
    foreach entry $pins {
        lassign $entry pin direction
        set name ${layer}_[incr index]
        if {$direction eq "input"} {
            lappend port_lines "  input ${name}_in;"
            lappend declarations "  wire ${name}_wire;"
            lappend body "  $driver_cell ${name}_driver (.A(${name}_in), .$driver_pin\(${name}_wire));"
            set net ${name}_wire
            set driving_pin ${name}_driver:$driver_pin
            set far_pin $engine:$pin
        } else {
            lappend port_lines "  output ${name}_out;"
            set net ${name}_out
            set driving_pin $engine:$pin
            set far_pin ${name}_out
        }
        dict set pin_nets $pin $net
        lappend wires [list $layer $pin $direction $net $driving_pin $far_pin]
    }
    if {$layer ne $clock_layer} {
        dict set pin_nets clk clk
    }

    set connections {}
    foreach base [lsort -unique [lmap pin [dict keys $pin_nets] {lindex [bus_parts $pin] 0}]] {
        if {![dict exists $view buses $base]} {
            if {![dict exists $pin_nets $base]} {
                fail_exit "[dict get $inputs view_file] has no bus $base"
            }
            lappend connections "    .$base\([dict get $pin_nets $base])"
            continue
        }
        lassign [dict get $view buses $base range] from to
        set by [expr {$from > $to ? -1 : 1}]
        set bits {}
        for {set bit $from} {$bit != $to + $by} {incr bit $by} {
            if {[dict exists $pin_nets $base\[$bit\]]} {
                lappend bits [dict get $pin_nets $base\[$bit\]]
            } else {
                lappend declarations "  wire open_[incr open_count];"
                lappend bits open_$open_count
            }
        }
        lappend connections "    .$base\(\{[join $bits {, }]\})"
    }
    lappend body "  $cell_name $engine (\n[join $connections ",\n"]\n  );"
}

set port_names [lmap line $port_lines {lindex [string trimright $line ";"] end}]
set verilog [open $corner_dir/south_wires.v w]
puts $verilog "module south_wires ("
puts $verilog "  [join [concat clk $port_names] ",\n  "]"
puts $verilog ");"
puts $verilog "  input clk;"
puts $verilog [join $port_lines "\n"]
puts $verilog [join $declarations "\n"]
puts $verilog [join $body "\n"]
puts $verilog "endmodule"
close $verilog

# LIBRARIES AND DESIGN
read_liberty [dict get $inputs driver_file]
read_liberty [dict get $inputs view_file]
read_verilog $corner_dir/south_wires.v
link_design south_wires
set_delay_calculator dmp_ceff_elmore
set_load $output_load [get_ports *_out]

# Each wire must join its driving pin to its far pin and nothing else.
foreach wire $wires {
    lassign $wire layer pin direction net driving_pin far_pin
    set expected [lsort [lmap name [list $driving_pin $far_pin] {string map {: /} $name}]]
    set found [lsort [lmap object [get_pins -quiet -of_objects [get_nets $net]] {get_full_name $object}]]
    if {$direction eq "output"} {
        set expected [lsearch -all -inline -not $expected $far_pin]
    }
    if {$found ne $expected} {
        fail_exit "$corner net $net joins $found, not $expected"
    }
}

# SWEEP
proc write_wires {file length} {
    global wires rc sections
    set channel [open $file w]
    puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"south_wires\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $channel "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $channel "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
    foreach wire $wires {
        lassign $wire layer pin direction net driving_pin far_pin
        lassign [dict get $rc $layer] resistance capacitance
        set section_resistance [expr {$resistance * $length / $sections}]
        set section_capacitance [expr {$capacitance * $length / $sections}]
        set nodes [list $driving_pin]
        for {set node 1} {$node < $sections} {incr node} {
            lappend nodes $net:$node
        }
        lappend nodes $far_pin
        set lines [list "*D_NET $net [expr {$capacitance * $length}]" "*CONN"]
        if {$direction eq "input"} {
            lappend lines "*I $driving_pin O" "*I $far_pin I"
        } else {
            lappend lines "*I $driving_pin O" "*P $far_pin O"
        }
        lappend lines "*CAP"
        set count 0
        foreach node $nodes {
            set share [expr {$node eq $driving_pin || $node eq $far_pin ? $section_capacitance / 2 : $section_capacitance}]
            lappend lines "[incr count] $node $share"
        }
        lappend lines "*RES"
        for {set node 0} {$node < $sections} {incr node} {
            lappend lines "[expr {$node + 1}] [lindex $nodes $node] [lindex $nodes $node+1] $section_resistance"
        }
        lappend lines "*END" ""
        puts $channel [join $lines "\n"]
    }
    close $channel
}

# The wire nets' own parasitics must all be read, or their pins would see no wire at all.
proc check_annotation {} {
    global wires corner
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set unannotated [regexp -all -inline {\S+} $text]
    foreach wire $wires {
        if {[lsearch -exact $unannotated [string map {: /} [lindex $wire 4]]] >= 0} {
            fail_exit "$corner: the wire of [lindex $wire 1] on [lindex $wire 0] has no parasitics"
        }
    }
}

set scene [sta::cmd_scene]
set results {}
for {set length $step} {$length <= $longest + 1e-9} {set length [expr {$length + $step}]} {
    write_wires $corner_dir/wires.spef $length
    read_spef $corner_dir/wires.spef
    if {$length == $step} {
        check_annotation
    }
    foreach wire $wires {
        lassign $wire layer pin direction net driving_pin far_pin
        lassign [dict get $limits $pin] slew_limit load_limit tables
        if {!$tables} {
            continue
        }
        set load [expr {[[get_nets $net] capacitance $scene max] * 1e15}]
        if {$direction eq "input"} {
            set slew [get_property [get_pins [string map {: /} $far_pin]] slew_max]
            set load_limit $driver_limit
        } else {
            set slew [get_property [get_ports $far_pin] slew_max]
        }
        if {![string is double -strict $slew] || $slew <= 0} {
            fail_exit "$corner: no slew at the far end of $pin on $layer at $length um"
        }
        set over {}
        if {$slew > $slew_limit} {
            lappend over slew
        }
        if {$load > $load_limit} {
            lappend over load
        }
        set key [list $layer $pin]
        if {![llength $over]} {
            dict set results $key pass $length
        } elseif {![dict exists $results $key fail]} {
            dict set results $key fail $length
            dict set results $key reason [expr {[llength $over] == 2 ? "both" : $over}]
        }
    }
}

# CORNER REPORT
proc limit_text {key} {
    global results longest
    if {![dict exists $results $key]} {
        return no-table
    }
    if {![dict exists $results $key pass]} {
        return [list none [dict get $results $key reason]]
    }
    set pass [dict get $results $key pass]
    if {![dict exists $results $key fail]} {
        return [list $longest+ -]
    }
    set reason [dict get $results $key reason]
    if {[dict get $results $key fail] < $pass} {
        append reason " (first fails at [dict get $results $key fail] um)"
    }
    return [list $pass $reason]
}

set report [open $corner_dir.txt.partial w]
puts $report "CORNER $corner"
puts $report "View: [dict get $inputs view_file]"
puts $report [format "Driver: %s from %s, max_capacitance %.2f fF" $driver_cell \
    [file tail [dict get $inputs driver_file]] $driver_limit]
puts $report ""
set header [format "%-8s %-22s %-7s %10s %10s" corner pin dir max_slew max_load]
foreach layer $layers {
    append header [format "  %-14s" $layer]
}
puts $report [string trimright $header]
foreach entry $signal_pins {
    lassign $entry pin direction
    lassign [dict get $limits $pin] slew_limit load_limit
    if {$direction eq "input"} {
        set load_limit $driver_limit
    }
    set line [format "%-8s %-22s %-7s %10.2f %10.2f" $corner $pin $direction $slew_limit $load_limit]
    foreach layer $layers {
        append line [format "  %-14s" [join [limit_text [list $layer $pin]]]]
    }
    puts $report [string trimright $line]
}
puts $report ""
puts $report "Clock pin"
lassign [dict get $limits clk] slew_limit
puts $report [format "%-8s %-22s %-7s %10.2f %10.2f  %s %s" $corner clk input $slew_limit $driver_limit \
    $clock_layer [join [limit_text [list $clock_layer clk]]]]

puts $report ""
puts $report "Summary of the [llength $signal_pins] signal pins at $corner"
foreach layer $layers {
    set passing {}
    set never {}
    set untimed {}
    foreach entry $signal_pins {
        set pin [lindex $entry 0]
        if {![dict exists $results [list $layer $pin]]} {
            lappend untimed $pin
        } elseif {[dict exists $results [list $layer $pin] pass]} {
            dict lappend passing [dict get $results [list $layer $pin] pass] $pin
        } else {
            lappend never $pin
        }
    }
    if {[dict size $passing]} {
        set lengths [lsort -real [dict keys $passing]]
        set shortest [lindex $lengths 0]
        set most [lindex $lengths end]
        puts $report [format "  %s shortest %s um at %s" $layer $shortest [join [pin_groups [dict get $passing $shortest]] " "]]
        set most_text [expr {$most + $step > $longest ? "$most+" : $most}]
        puts $report [format "  %s longest %s um at %s" $layer $most_text [join [pin_groups [dict get $passing $most]] " "]]
    }
    puts $report [format "  %s never passes at %s um: %s" $layer $step \
        [expr {[llength $never] ? "[llength $never] pins, [join [pin_groups $never] { }]" : "no pin"}]]
    if {[llength $untimed]} {
        puts $report [format "  %s not judged, no transition table in the view: %d pins, %s" $layer \
            [llength $untimed] [join [pin_groups $untimed] " "]]
    }
}
close $report
file rename -force $corner_dir.txt.partial $corner_dir.txt
puts "SOUTH WIRES: $corner written"
