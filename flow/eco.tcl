# Routed design changes
# The markers that the detailed route left are mended first; then the
# design is timed on extracted wires, and setup and hold misses are
# repaired and routed again.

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

# Mend the route's markers
set start [clock seconds]
set left [mend_route $out_dir]
puts "Mending the route took [expr {[clock seconds] - $start}] s, $left markers left"

# Time the routed design on extracted wires
extract_routed
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "Before the repair: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# Repair what the extracted wires show
if {$setup_slack < 0 || $hold_slack < 0} {
  set start [clock seconds]
  repair_routed $out_dir $setup_slack $hold_slack
  check_placement
  puts "Repair on the routed design took [expr {[clock seconds] - $start}] s"
} else {
  puts "No setup or hold miss on the extracted wires: the routed design is kept as it is"
}

# Save the changed design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "ECO design written to $out_dir"
