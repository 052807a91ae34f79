# GRADE
# The core clock's period in ps, the one place that every level's functional constraints and the
# drop-in trial take it from. Release 1.3 closes the 1.6 GHz grade at 625 ps (SS, 0.63 V, 100 C).
# CORE_PERIOD_PS in the environment times the same layouts at another grade, such as 689.6 ps for
# the 1.45 GHz grade of releases 1.0 to 1.2.
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 625.0
}
set setup_uncertainty 20
set hold_uncertainty 10

# PARTITION PORT BUDGETS
# Every partition port is registered next to its pin, so the inside of a port path is one flop,
# its port buffer and the wire to the pin, whatever the period. The insides stay those of the
# 1.45 GHz grade (specification, section I/O budgets), 249.6 ps for an output and 269.6 ps for an
# input (the input's hold buffers cost setup at the slow corner), and the outside takes what the
# period leaves after the setup uncertainty. A chain hop then has the period less the uncertainty
# and both insides (setup included) for the 12 um channel and the skew between its two registers
# (85.8 ps at 625 ps).
set partition_output_inside 249.6
set partition_input_inside 269.6
set partition_output_outside [expr {$core_period - $setup_uncertainty - $partition_output_inside}]
set partition_input_outside [expr {$core_period - $setup_uncertainty - $partition_input_inside}]
