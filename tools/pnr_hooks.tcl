# Stage hooks for laypnr
# flow/config.tcl reads this file last when PNR_HOOKS names it, and these
# procedures then stand in for its plain OpenROAD steps with laypnr's own
# commands (see tools/README.rst).

# Extraction that keeps its result where markers are left, so that a
# routed layout with violations still gets routed timing
proc extract_routed {} {
  extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults -for_timing
}

# finish_route mends the markers left on a routed design and returns the
# count that remains
proc mend_route {out_dir} {
  set left [finish_route -verbose]
  puts "finish_route left $left markers"
  return $left
}

# Slew and load are first repaired with a margin on the extracted wires and
# routed; repair_routed_timing then repairs setup and hold, routes and
# extracts again, and undoes rounds that make things worse
proc repair_routed {out_dir setup_slack hold_slack} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_design.rpt \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] 1] \
    -droute_time_limit $::route_mend_time_limit -verbose 1
  repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin \
    -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] \
    -extract_args [list -ext_model_file $::rcx_rules -allow_connection_faults] \
    -route_args [list -droute_time_limit $::route_mend_time_limit \
      -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
      -top_routing_layer [lindex [split $::signal_layers -] 1]]
  filler_placement $::fill_cells
  global_connect
}

# Estimates that foretell extraction: the LEF's layer values leave out the
# coupling between neighbours and the vias, and gave routed nets about half
# their extracted capacitance
proc set_estimate_wires {} {
  set_wire_rc -signal -layers $::wire_rc_signal
  set_wire_rc -clock -layers $::wire_rc_clock
  set_extraction_rules_file $::rcx_rules
}

# An extraction for the SPEF file; the one for timing in the session is
# handed to the timer at once (-for_timing), which it otherwise is only
# through write_spef and read_spef
proc extract_for_spef {} {
  extract_parasitics -ext_model_file $::rcx_rules -allow_connection_faults
}
