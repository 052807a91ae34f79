# GRADE
# The period, the uncertainties and the port budgets that follow from the period.
source constraints/grade.tcl

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source constraints/state_macro.tcl

# MODE
# Functional mode keeps the scan muxes on their data inputs and the clock gates under their enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT LOADS AND DRIVERS
set_load 4 [all_outputs]

# Timing views are written without drivers, because a view would count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port is registered next to its pin, so the inside of a port path is fixed in ps and the outside takes the
# rest of the period (constraints/grade.tcl). Inputs get 20 ps more inside than outputs, because their hold buffers
# cost setup at the slow corner.
# Hold minimums come from the tree that the top builds, as the specification derives them in section
# I/O budgets. An output holds its data at least 20 ps more than the hold uncertainty past the mean arrival,
# and an input counts on data 15 ps past it. Across a hop the two leave 10 + 20 - 15 = 15 ps for the top's skew
# between column clock pins and the variation on their unshared paths (5 to 7 ps), so the pins may stand up
# to 8 ps apart. The top pads its own paths into a partition against the partition's timing view,
# and flat timing across the hierarchy judges every hop.
set outside_max $partition_output_outside
set outside_input_max $partition_input_outside
set outside_input_min 15
set outside_output_min -20

# BEAT CHAIN
set_input_delay {*}$core -max $outside_input_max [get_ports beat_in_*]
set_input_delay {*}$core -min $outside_input_min [get_ports beat_in_*]
set_output_delay {*}$core -max $outside_max [get_ports beat_out_*]
set_output_delay {*}$core -min $outside_output_min [get_ports beat_out_*]

# CREDIT CHAIN
set_input_delay {*}$core -max $outside_input_max [get_ports credit_in_*]
set_input_delay {*}$core -min $outside_input_min [get_ports credit_in_*]
set_output_delay {*}$core -max $outside_max [get_ports credit_out_*]
set_output_delay {*}$core -min $outside_output_min [get_ports credit_out_*]

# ITEM CHAIN
set item_inputs [get_ports -filter "direction == input" {item_in_* item_out_*}]
set_input_delay {*}$core -max $outside_input_max $item_inputs
set_input_delay {*}$core -min $outside_input_min $item_inputs
set item_outputs [get_ports -filter "direction == output" {item_in_* item_out_*}]
set_output_delay {*}$core -max $outside_max $item_outputs
set_output_delay {*}$core -min $outside_output_min $item_outputs

# TABLE PORT
set_input_delay {*}$core -max $outside_input_max [get_ports table_request_*]
set_input_delay {*}$core -min $outside_input_min [get_ports table_request_*]
set_output_delay {*}$core -max $outside_max [get_ports table_response_*]
set_output_delay {*}$core -min $outside_output_min [get_ports table_response_*]

# RESET, COLUMN AND SCAN
set static_inputs [get_ports {rst_n column_index* scan_in*}]
set_input_delay {*}$core -max $outside_input_max $static_inputs
set_input_delay {*}$core -min $outside_input_min $static_inputs
set_output_delay {*}$core -max $outside_max [get_ports scan_out*]
set_output_delay {*}$core -min $outside_output_min [get_ports scan_out*]
