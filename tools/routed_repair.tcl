# Timing repair on a routed database with the router's own round: it extracts the wires,
# repairs setup and hold with the given margins and routes the changed nets again.
proc repair_on_routes {rules setup_margin hold_margin drc_report} {
  repair_routed_timing -extract_args "-ext_model_file $rules" -setup_margin $setup_margin \
    -hold_margin $hold_margin -route_args [list -output_drc $drc_report]
}
