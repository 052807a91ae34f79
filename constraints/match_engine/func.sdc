# GRADE
# The period and the uncertainties.
source constraints/grade.tcl

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]

# The control clock is the core clock with every other pulse removed by a clock gate, so it rises at
# core edges 1, 5, 9 and so on and falls at edges 2, 6, 10. It is defined on the buffer after the gate.
# Synthesis reads this file on the hierarchy, and the layout tools and sign-off on the flat netlist, so the buffer is found under either name.
set divided_clock_pin [get_pins -quiet u_clock_divider.u_clock_buffer/Y]
if {![llength $divided_clock_pin]} {
    set divided_clock_pin [get_pins u_clock_divider/u_clock_buffer/Y]
}
create_generated_clock -name control_clk -source [get_ports clk] -edges {1 2 5} $divided_clock_pin

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode keeps the scan muxes on their data inputs and the control domain on the divided clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set control [at_mean_arrival control_clk]

# SEGMENTS
set segment_inputs [get_ports {segment_valid segment_data* segment_bytes* segment_first segment_last segment_flow* segment_header*}]
set_input_delay {*}$core -max 276 $segment_inputs
set_input_delay {*}$core -min 0 $segment_inputs
set_output_delay {*}$core -max 310 [get_ports segment_ready]
set_output_delay {*}$core -min 0 [get_ports segment_ready]

# RECORDS AND STATE RETURNS
set return_outputs [get_ports {record_valid record_data* state_valid state_data* state_flow*}]
set_output_delay {*}$core -max 310 $return_outputs
set_output_delay {*}$core -min 0 $return_outputs
set return_inputs [get_ports {record_ready state_ready}]
set_input_delay {*}$core -max 276 $return_inputs
set_input_delay {*}$core -min 0 $return_inputs

# RESETS
set reset_inputs [get_ports {rst_n control_rst_n}]
set_input_delay {*}$core -max 276 $reset_inputs
set_input_delay {*}$core -min 0 $reset_inputs

# CONTROL PHASE
set_output_delay {*}$core -max 310 [get_ports control_phase]
set_output_delay {*}$core -min 0 [get_ports control_phase]

# SCAN PORTS
set_input_delay {*}$core -max 276 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 310 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay {*}$control -max 690 $axi_inputs
set_input_delay {*}$control -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay {*}$control -max 690 $axi_outputs
set_output_delay {*}$control -min 0 $axi_outputs

# The control reset register gets a whole control period to the control registers and to the AXI
# ready and valid outputs that it gates. It loads only in control_phase cycles, so it changes only
# on control clock edges (assertions control_reset_on_control_edges and control_phase_before_edge
# in reset_control).
set control_reset_register [get_cells -quiet u_reset_control.control_reset*]
if {![llength $control_reset_register]} {
    set control_reset_register [get_cells u_reset_control/control_reset*]
}
set_multicycle_path -setup 2 -start -from $control_reset_register -to [get_clocks control_clk]
set_multicycle_path -hold 1 -start -from $control_reset_register -to [get_clocks control_clk]
