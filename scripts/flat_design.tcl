proc flat_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc flat_require {path} {
    if {![file isfile $path]} {
        puts "FAIL $path: missing"
        exit 1
    }
    return $path
}

set flat_mode [flat_setting FLAT_MODE func]
set flat_corner [flat_setting FLAT_CORNER SS]
set platform_dir [flat_setting PLATFORM_DIR build/platform/asap7]
set run_dir [flat_setting SIGNOFF_RUN_DIR build/signoff]
set top_netlist [flat_setting TOP_NETLIST $run_dir/match_engine/layout/final.v]
set top_spef [flat_setting TOP_SPEF $run_dir/match_engine/parasitics/$flat_corner.spef]
set partition_netlist [flat_setting PARTITION_NETLIST $run_dir/match_partition/layout/final.v]
set partition_spef [flat_setting PARTITION_SPEF $run_dir/match_partition/parasitics/$flat_corner.spef]
set top_sdc [flat_setting FLAT_SDC constraints/match_engine/$flat_mode.sdc]

if {[info commands set_thread_count] ne ""} {
    set_thread_count 4
}

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT RVT} {
    read_liberty [flat_require $lib_dir/asap7sc7p5t_AO_${vt}_${flat_corner}_nldm_211120.lib.gz]
    read_liberty [flat_require $lib_dir/asap7sc7p5t_INVBUF_${vt}_${flat_corner}_nldm_220122.lib.gz]
    read_liberty [flat_require $lib_dir/asap7sc7p5t_OA_${vt}_${flat_corner}_nldm_211120.lib.gz]
    read_liberty [flat_require $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${flat_corner}_nldm_211120.lib.gz]
    read_liberty [flat_require $lib_dir/asap7sc7p5t_SEQ_${vt}_${flat_corner}_nldm_220123.lib]
}
read_liberty [flat_require $lib_dir/fakeram7_128x64.lib]

# NETLISTS
read_verilog [flat_require $partition_netlist]
read_verilog [flat_require $top_netlist]
link_design match_engine

set partitions [get_cells -filter "ref_name == match_partition" *]
if {[llength $partitions] != 6} {
    puts "FAIL the top holds [llength $partitions] partition copies, not 6"
    exit 1
}

# PARASITICS
# A test design without layout may set both parasitic files to none, and is then timed on pins alone.
if {$partition_spef ne "none"} {
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] [flat_require $partition_spef]
    }
}
if {$top_spef ne "none"} {
    read_spef [flat_require $top_spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [flat_require $top_sdc]
set_propagated_clock [all_clocks]

# The top's constraints see no memory, so the partitions' corner scaling of the state macros is
# added here for the copies inside them, with this session's corner.
set state_macro_corner $flat_corner
source constraints/state_macro.tcl

puts "FLAT: mode $flat_mode, corner $flat_corner, [llength [get_cells -hierarchical *]] instances, parasitics $top_spef and $partition_spef"
