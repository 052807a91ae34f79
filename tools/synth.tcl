# Synthesis of one level from the environment that tools.mk passes in.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# LVT first: it gives the units and is the main flavour. SLVT comes second for late paths,
# and RVT only for the cells that wrappers instantiate (the clock gate and the divided clock's buffer).
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_128x64.lib

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeram7_128x64.lef]
source $platform/setRC.tcl

# HARDENED BLOCKS
# A level above a hardened block reads the block's own views and keeps its module a black box.
set block_options {}
if {[info exists ::env(SYNTH_BLOCKS)]} {
  read_liberty $::env(SYNTH_BLOCK_LIBS)
  read_lef -library $::env(SYNTH_BLOCK_LEFS)
  foreach block $::env(SYNTH_BLOCKS) {
    lappend block_options -blackbox $block
  }
}

# CELL CHOICE
# Every flop must have a scan twin (SDFH, SDFL) for the swap after the floorplan, so
# DFFHQx4, DFFLQx4, the set/reset flop and the latches are barred. Scan flops and clock
# gates come in later or by instance only.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx* *_ASAP7_75t_R]
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and polarity so that the RTL check and the scan swap can
# follow them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$block_options {*}$::env(SYNTH_FILES)
# The constraints read the grade (constraints/grade.tcl) from the folder above their own.
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 -format end > $out_dir/synth_paths.rpt
report_checks -path_count 5 >> $out_dir/synth_paths.rpt

write_netlist -flat $::env(SYNTH_NETLIST)
