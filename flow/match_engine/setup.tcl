set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)
set view_dir $::env(PARTITION_VIEW_DIR)
set lib_dir $platform/lib/NLDM

source $::env(FLOW_DIR)/lib/stage.tcl
source $::env(FLOW_DIR)/lib/scan.tcl

# CORNERS
# Slow is the setup corner, fast the hold corner. The partitions come in by their own views.
define_corners slow fast
foreach corner {slow fast} code {SS FF} {
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${code}_nldm_220123.lib
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${code}_nldm_220122.lib.gz
  read_liberty -corner $corner $view_dir/match_partition_$corner.lib
}

# The top frees only the scan enable. test_mode selects the control clock, and left free it
# would clock the control registers on both clocks at once.
proc read_stage_constraints {} {
  global platform
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  unset_case_analysis [get_ports scan_en]
  # The functional constraints give the scan enable no budget. Freed, it takes the shift
  # mode's minimum, none before the mean clock arrival, so that hold repair reaches its paths;
  # without it one scan enable pin missed hold in shift by 17 ps.
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# CELL CHOICE
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* *_ASAP7_75t_R
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
set tap_master TAPCELL_ASAP7_75t_L
# Fill of each flavour, so that every row keeps its implant next to cells of any flavour
set fill_masters {}
foreach flavour {L SL R} {
  foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${fill}_ASAP7_75t_$flavour
  }
}

# LAYERS
# Over the partitions the top owns M7 alone; M8 and M9 carry the supplies.
set signal_layers M2-M7
set clock_layers M4-M7

proc read_top_lefs {} {
  global platform view_dir
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_128x64.lef
  read_lef $view_dir/match_partition.lef
}
