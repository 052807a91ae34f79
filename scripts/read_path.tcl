# The state macros' read path in the partition at the slow corner, on the sign-off run's netlist and
# parasitics, at the period that constraints/grade.tcl gives (CORE_PERIOD_PS names another grade).
proc read_path_require {path} {
    if {![file isfile $path]} {
        puts "READ PATH FAIL $path: missing"
        exit 1
    }
    return $path
}

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7"}]
set run_dir [expr {[info exists ::env(SIGNOFF_RUN_DIR)] ? $::env(SIGNOFF_RUN_DIR) : "build/signoff"}]
set lib_dir $platform_dir/lib/NLDM

# LIBRARIES
foreach vt {LVT SLVT RVT} {
    read_liberty [read_path_require $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [read_path_require $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [read_path_require $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [read_path_require $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [read_path_require $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [read_path_require $lib_dir/fakeram7_128x64.lib]

# LAYOUT
read_verilog [read_path_require $run_dir/match_partition/layout/final.v]
link_design match_partition
read_spef [read_path_require $run_dir/match_partition/parasitics/SS.spef]

# CONSTRAINTS
set ::clock_tree_built 1
set state_macro_corner SS
read_sdc constraints/match_partition/func.sdc
set_propagated_clock [all_clocks]

# WORST PATHS
set macros [get_cells -filter "ref_name == fakeram7_128x64" *]
if {[llength $macros] != 16} {
    puts "READ PATH FAIL the partition holds [llength $macros] state macros, not 16"
    exit 1
}
set paths [find_timing_paths -from $macros -path_delay max -group_path_count 1]
if {![llength $paths]} {
    puts "READ PATH FAIL no timed path leaves a state macro"
    exit 1
}
set period [get_property [get_clocks core_clk] period]
set slack [get_property [lindex $paths 0] slack]
report_checks -from $macros -path_delay max -fields {slew capacitance fanout} -digits 1
report_checks -from $macros -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end -digits 1
puts [format "READ PATH: worst slack %.1f ps at SS from a state macro, period %.1f ps" $slack $period]
puts [expr {$slack >= 0 ? "READ PATH PASS" : "READ PATH FAIL"}]
exit [expr {$slack < 0}]
