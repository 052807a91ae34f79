# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source constraints/state_macro.tcl

# MODE
# Test mode opens every clock gate, so every flop shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]

# Timing views are written without drivers, because a view would count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# The hold minimums are the functional ones, because shift runs on the same tree.
set outside_input_min 15
set outside_output_min -20

# SCAN PORTS
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan -max 2000 $scan_inputs
set_input_delay {*}$scan -min $outside_input_min $scan_inputs
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min $outside_output_min [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports -filter "direction == input" {rst_n column_index* beat_in_* credit_in_* item_* table_request_*}]
set_input_delay {*}$scan -max 2000 $functional_inputs
set_input_delay {*}$scan -min $outside_input_min $functional_inputs
set functional_outputs [get_ports -filter "direction == output" {beat_out_* credit_out_* item_* table_response_*}]
set_output_delay {*}$scan -max 2000 $functional_outputs
set_output_delay {*}$scan -min $outside_output_min $functional_outputs
