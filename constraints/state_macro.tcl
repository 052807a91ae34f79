# STATE MACRO CORNERS
# The state macros have a typical timing view only, so they are scaled to the corner by the kit's
# own cells. Their delays take the SRAM threshold's cells, the slowest flavour to scale: 1.62 is
# the largest TT-to-SS and 0.66 the smallest FF-to-TT ratio of an inverter, buffer, NAND, NOR or
# flop arc at the smallest table index, and the cells' 5% OCV comes on top. One pair serves every
# corner, so setup at the fast corner and hold at the slow corner read the macro pessimistically.
# Its setup checks grow as the kit's flops' do to SS (1.76), and its hold checks by 1.87 to SS
# and 1.07 to FF. A session that reads one corner takes that corner's hold check (sign-off's
# corner, or the one that flat timing names); a session that holds several takes the fast one's,
# where hold binds.
set state_macros [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late [expr {1.62 * 1.05}] $state_macros
set_timing_derate -cell_delay -early [expr {0.66 * 0.95}] $state_macros
set_timing_derate -cell_check -late 1.76 $state_macros
if {![info exists ::state_macro_corner] && [info exists ::env(SIGNOFF_CORNER)]} {
    set ::state_macro_corner $::env(SIGNOFF_CORNER)
}
if {![info exists ::state_macro_corner]} {
    set ::state_macro_corner FF
}
set_timing_derate -cell_check -early [dict get {SS 1.87 TT 1.00 FF 1.07} $::state_macro_corner] $state_macros
