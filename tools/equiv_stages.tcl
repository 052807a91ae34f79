# synth.tcl stays untouched, so its synthesize call gets -stages through this wrapper. The stages
# guide eqcheck and leave the netlist as the flow builds it.
rename synthesize synthesize_in_flow

proc synthesize {args} {
  synthesize_in_flow {*}$args -stages $::env(EQUIV_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
