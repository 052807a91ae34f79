# GRADE
source constraints/grade.tcl

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]

# In the netlist reading each engine divides its own control clock, defined where the block's
# constraints define it.
foreach engine {upper lower} {
    set divided_clock_pin [get_pins -quiet engine_$engine/u_clock_divider.u_clock_buffer/Y]
    if {[llength $divided_clock_pin]} {
        create_generated_clock -name control_clk_$engine -source [get_ports clk] -edges {1 2 5} $divided_clock_pin
    }
}
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# VARIATION
set early_derate 0.95
set late_derate 1.05
set_timing_derate -early $early_derate
set_timing_derate -late $late_derate

# MODE
set_case_analysis 0 [get_ports {*_scan_en *_test_mode}]

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# One root driver feeds both engines' clk pins. It is a BUFx4 against the BUFx2 of the block's own
# constraints, so that each engine's clk pin sees about the slew that the block was closed at.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

source [file join [file dirname [info script]] clock_reference.tcl]

foreach engine {upper lower} {
    # Each budget counts from the engine's mean register arrival, where the chip balances it.
    lassign [engine_reference $engine core_clk $early_derate $late_derate] core_early core_late
    lassign [engine_reference $engine control_clk $early_derate $late_derate] control_early control_late

    # SEGMENTS
    set segment_inputs [get_ports "${engine}_segment_valid ${engine}_segment_data* ${engine}_segment_bytes*
        ${engine}_segment_first ${engine}_segment_last ${engine}_segment_flow* ${engine}_segment_header*"]
    set_input_delay -clock core_clk -max [expr {276 + $core_late}] $segment_inputs
    set_input_delay -clock core_clk -min [expr {0 + $core_early}] $segment_inputs
    set_output_delay -clock core_clk -max [expr {310 - $core_early}] [get_ports ${engine}_segment_ready]
    set_output_delay -clock core_clk -min [expr {0 - $core_late}] [get_ports ${engine}_segment_ready]

    # RECORDS AND STATE RETURNS
    set return_outputs [get_ports "${engine}_record_valid ${engine}_record_data* ${engine}_state_valid
        ${engine}_state_data* ${engine}_state_flow*"]
    set_output_delay -clock core_clk -max [expr {310 - $core_early}] $return_outputs
    set_output_delay -clock core_clk -min [expr {0 - $core_late}] $return_outputs
    set return_inputs [get_ports "${engine}_record_ready ${engine}_state_ready"]
    set_input_delay -clock core_clk -max [expr {276 + $core_late}] $return_inputs
    set_input_delay -clock core_clk -min [expr {0 + $core_early}] $return_inputs

    # RESETS
    set reset_inputs [get_ports "${engine}_rst_n ${engine}_control_rst_n"]
    set_input_delay -clock core_clk -max [expr {276 + $core_late}] $reset_inputs
    set_input_delay -clock core_clk -min [expr {0 + $core_early}] $reset_inputs

    # CONTROL PHASE
    set_output_delay -clock core_clk -max [expr {310 - $core_early}] [get_ports ${engine}_control_phase]
    set_output_delay -clock core_clk -min [expr {0 - $core_late}] [get_ports ${engine}_control_phase]

    # SCAN PORTS
    set_input_delay -clock core_clk -max [expr {276 + $core_late}] [get_ports ${engine}_scan_in*]
    set_input_delay -clock core_clk -min [expr {0 + $core_early}] [get_ports ${engine}_scan_in*]
    set_output_delay -clock core_clk -max [expr {310 - $core_early}] [get_ports ${engine}_scan_out*]
    set_output_delay -clock core_clk -min [expr {0 - $core_late}] [get_ports ${engine}_scan_out*]

    # AXI4-LITE
    # The master launches after the clk edge that ends a control_phase cycle and samples at the
    # next such edge, so its ports get two core cycles for setup and the same edge for hold. They
    # are timed on core_clk in both readings, because the views give every arc from clk and a port
    # delay on the divided clock would count the divider twice in the netlist reading.
    set axi_inputs [get_ports "${engine}_s_axi_awvalid ${engine}_s_axi_awaddr* ${engine}_s_axi_wvalid
        ${engine}_s_axi_wdata* ${engine}_s_axi_wstrb* ${engine}_s_axi_bready ${engine}_s_axi_arvalid
        ${engine}_s_axi_araddr* ${engine}_s_axi_rready"]
    set_input_delay -clock core_clk -max [expr {690 + $control_late}] $axi_inputs
    set_input_delay -clock core_clk -min [expr {0 + $control_early}] $axi_inputs
    set_multicycle_path -setup 2 -start -from $axi_inputs
    set_multicycle_path -hold 1 -start -from $axi_inputs
    set axi_outputs [get_ports "${engine}_s_axi_awready ${engine}_s_axi_wready ${engine}_s_axi_bvalid
        ${engine}_s_axi_bresp* ${engine}_s_axi_arready ${engine}_s_axi_rvalid ${engine}_s_axi_rdata*
        ${engine}_s_axi_rresp*"]
    set_output_delay -clock core_clk -max [expr {690 - $control_early}] $axi_outputs
    set_output_delay -clock core_clk -min [expr {0 - $control_late}] $axi_outputs
    set_multicycle_path -setup 2 -end -to $axi_outputs
    set_multicycle_path -hold 1 -end -to $axi_outputs
}
