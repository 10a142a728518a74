# Routing

source flow/config.tcl
source flow/scenes.tcl
set out_dir [stage_dir route]
set_thread_count $threads

read_db $build_dir/cts/$design.odb
load_scenes
set ::clock_tree_built 1
reload_constraints
add_scenes fast $repair_modes
sram_hold_margin

# Route globally
# Global routing stops the stage where overflow is left, so detailed
# routing only ever starts from a clean global route.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]
global_route -congestion_report_file $out_dir/congestion.rpt
puts "Global routing took [expr {[clock seconds] - $start}] s"

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair what the global routes broke
set start [clock seconds]
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental
puts "Repair on the global routes took [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
set start [clock seconds]
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
puts "Antenna repair took [expr {[clock seconds] - $start}] s"

# Fill the rows before detailed routing
# Only plain fill cells: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
set start [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -droute_time_limit $route_time_limit -verbose 1
puts "Detailed routing took [expr {[clock seconds] - $start}] s"
check_antennas -report_file $out_dir/antenna.rpt

# Save the routed design
# Extraction drops the router's patches, so the design is written first.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "Routed design written to $out_dir"
