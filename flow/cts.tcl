# Clock tree

source flow/config.tcl
source flow/scenes.tcl
set out_dir [stage_dir cts]
set_thread_count $threads

read_db $build_dir/place/$design.odb
load_scenes
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Part tck from the root muxes while the trees are built
# The tree builder follows tck through the muxes' test inputs, which case
# analysis holds off, and would build one tree from tck for every register.
set test_inputs {}
foreach name $root_muxes {
  set iterm [[$block findInst $name] findITerm A1]
  lappend test_inputs $iterm [$iterm getNet]
  $iterm disconnect
}

# Build the trees of clk, aclk and tck
# The skew bound keeps the port registers inside sign-off's window. Gates
# are not copied, because a copy of a root mux would lack its test input.
set start [clock seconds]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew -no_gate_clones
puts "Clock tree synthesis took [expr {[clock seconds] - $start}] s"
report_cts -out_file $out_dir/cts.rpt

# Join tck to the root muxes again
foreach {iterm net} $test_inputs {
  $iterm connect $net
}

# Report the tree's latencies
estimate_parasitics -placement
foreach clock {clk aclk tck} {
  puts [format "Latency of %s after the tree: mean %.3f ns over %d registers" $clock \
    [mean_latency $clock] [llength [register_clock_pins $clock]]]
}

# Delay aclk's tree to clk's latency
# aclk is clk divided outside the block with aligned edges, so the two trees
# must arrive together. Delay cells go after the AXI root mux, one at a time,
# and are kept from repair, which would otherwise resize them.
set aclk_root [get_pins [lindex $root_muxes 1]/X]
set added 0
while {$added < 16} {
  set gap [expr {[mean_latency clk] - [mean_latency aclk]}]
  puts [format "aclk arrives %.3f ns before clk" $gap]
  if {$gap < $aclk_match_tolerance} {
    break
  }
  set delay_cell [lindex $aclk_delay_cells [expr {$gap < $aclk_long_delay ? 1 : 0}]]
  set mux [$block findInst [lindex $root_muxes 1]]
  lassign [$mux getLocation] x y
  set net [[$mux findITerm X] getNet]
  set delay [insert_buffer -net [$net getName] -buffer_cell $delay_cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name aclk_delay_$added -net_name aclk_delayed_$added]
  set_dont_touch $delay
  incr added
  detailed_placement
  estimate_parasitics -placement
}
puts "Inserted $added delay cells on aclk"

# Clock the staging registers after their macro
# Where a staging register's leaf arrives before its macro's clock pin, a
# buffer is put after the leaf's driver. The read path gains that time, and
# the path on from the staging register has a whole cycle.
delay_staging_leaves

# Read the constraints again against the built tree
# Port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
reload_constraints
add_scenes fast $repair_modes

# Keep a larger hold margin at the SRAM clock pins
sram_hold_margin

# Repair setup and hold at both corners
set start [clock seconds]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
puts "Timing repair after the tree took [expr {[clock seconds] - $start}] s"

# Check the macros' lead again after repair
# Repair resizes clock buffers, which can take the lead back below zero.
estimate_parasitics -placement
if {[report_macro_clocks $out_dir/macro_clocks.rpt] < 0} {
  delay_staging_leaves
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement
  estimate_parasitics -placement
  report_macro_clocks $out_dir/macro_clocks.rpt
}
foreach corner {slow fast} {
  puts [format "Latency after repair at the %s corner: clk %.3f ns, aclk %.3f ns" $corner \
    [scene_latency clk func_$corner] [scene_latency aclk func_$corner]]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Save the tree
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
puts "Clock tree written to $out_dir"
