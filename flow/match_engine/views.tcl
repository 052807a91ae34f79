set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set partition_views $::env(PARTITION_VIEW_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS typical TT fast FF} $corner]
set view_dir $stage_dir/views
file mkdir $view_dir

# LIBRARIES
# One corner per session, because a session with several corners loaded writes the slow
# clock-to-output into every view.
define_corners $corner
foreach vt {LVT SLVT} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
read_liberty -corner $corner $partition_views/match_partition_$corner.lib
read_db $stage_dir/6_eco.odb

# CONSTRAINTS
# The functional constraints as signed off, less the input drivers, because a view would count
# the clock port's driver into every arc.
set source [open $::env(FUNC_SDC)]
set lines [split [read $source] "\n"]
close $source
set view_sdc [open $view_dir/func_view.sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_sdc $line
  }
}
close $view_sdc
read_sdc $view_dir/func_view.sdc
set_propagated_clock [all_clocks]

# VIEWS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $view_dir/${design}_${corner}_all.lib

# LAUNCH CLOCK MODELS
# Where an output is launched by two clocks (the AXI ready and valid outputs, by core_clk and
# control_clk), the model writer keeps the arcs of only one of them. Each clock therefore gets a
# model of its own, with the other clocks cut by a false path -from (which the writer follows),
# and join_views.py gives each output the earliest and the latest of them.
file delete {*}[glob -nocomplain $view_dir/${design}_${corner}_from_*.lib]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach clock_name $clock_names {
  set other_clocks [get_clocks [lsearch -all -inline -not -exact $clock_names $clock_name]]
  set_false_path -from $other_clocks
  write_timing_model -corner $corner -library_name ${design}_$corner \
    $view_dir/${design}_${corner}_from_$clock_name.lib
  unset_path_exceptions -from $other_clocks
}

# ABSTRACT
# M9 holds nothing but the supply straps, which are the block's supply pins, so the abstract
# leaves M9 open. Covered, it kept the chip's own M9 straps 2 um clear of the block, and no
# chip grid could reach the pins.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef.partial
  set source [open $view_dir/$design.lef.partial]
  set abstract [read $source]
  close $source
  set obstruction_count [regsub {\n    LAYER M9 ;\n     RECT  [0-9. ]+ ;} $abstract {} abstract]
  if {$obstruction_count != 1} {
    error "VIEWS: the abstract holds $obstruction_count M9 obstructions, where one was expected"
  }
  set output [open $view_dir/$design.lef w]
  puts -nonewline $output $abstract
  close $output
  file delete $view_dir/$design.lef.partial
}
