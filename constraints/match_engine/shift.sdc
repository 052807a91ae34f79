# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Test mode puts the control domain on clk through the select and opens every register clock gate, so every flop shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -max 2000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports -filter "direction == input" {segment_* record_ready state_ready rst_n control_rst_n s_axi_*}]
set_input_delay {*}$scan -max 2000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {segment_* record_* state_* control_phase s_axi_*}]
set_output_delay {*}$scan -max 2000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs
