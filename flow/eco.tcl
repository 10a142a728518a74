# Routed design changes

source flow/config.tcl
source flow/scenes.tcl
set out_dir [stage_dir eco]
set_thread_count $threads

read_db $build_dir/route/$design.odb
load_scenes
set ::clock_tree_built 1
reload_constraints
add_scenes fast $repair_modes
sram_hold_margin

# Time the routed design on extracted wires
extract_parasitics -ext_model_file $rcx_rules
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "Before the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# Repair what the extracted wires show
# The fill cells make room for new buffers, the changed nets are routed
# again from their guides, and the rows are filled again.
if {$setup_slack < 0 || $hold_slack < 0} {
  set start [clock seconds]
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin 0
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement
  puts "ECO took [expr {[clock seconds] - $start}] s"
} else {
  puts "No setup or hold miss on the extracted wires: the routed design is kept as it is"
}

# Save the changed design
# Extraction drops the router's patches, so a design that changed is not
# extracted again here.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "ECO design written to $out_dir"
