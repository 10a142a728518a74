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

# Keep the macro pins' own tie cells
# The tree step otherwise gives each of the 1,290 tied macro pins a new tie
# and leaves the ones under the pins driving nothing (9,362 um2).
set_dont_touch [get_nets macro_tie_*_net]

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

# Give aclk a trunk like clk's
# aclk is clk divided outside the block with aligned edges, so the two trees
# must arrive together at both corners. Delay cells scale with the corner
# more than clk's trunk, whose long wires scale little, so aclk gets a copy
# of clk's trunk instead: the top levels of clk's way to a register near
# aclk's registers that is clocked at clk's mean latency, same cells at the
# same places, as many levels as make up the latency that aclk's own tree
# lacks.
proc clock_path {pin root} {
  set path {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[$inst getName] eq $root} {
      return $path
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return {}
    }
    set path [linsert $path 0 $inst]
    set iterm [$inst findITerm A]
  }
}

set aclk_mux [lindex $root_muxes 1]
set clk_mux  [lindex $root_muxes 0]
set aclk_pins [register_clock_pins aclk]
set sum_x 0.0
set sum_y 0.0
foreach pin $aclk_pins {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set aclk_x [expr {$sum_x / [llength $aclk_pins]}]
set aclk_y [expr {$sum_y / [llength $aclk_pins]}]
set clk_mean [mean_latency clk]
set lacking [expr {$clk_mean - [mean_latency aclk]}]

# Find clk's register nearest aclk's among those at clk's mean latency
set nearest {}
set nearest_distance 1e18
foreach pin [register_clock_pins clk] {
  if {abs([get_property $pin arrival_max_rise] - $clk_mean) > $aclk_trunk_window} {
    continue
  }
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set distance [expr {abs($x - $aclk_x) + abs($y - $aclk_y)}]
  if {$distance < $nearest_distance} {
    set path [clock_path $pin $clk_mux]
    if {[llength $path] > 0} {
      set nearest $path
      set nearest_distance $distance
    }
  }
}

# Take the levels whose delay from the mux comes nearest the lacking latency
set mux_arrival [get_property [get_pins $clk_mux/X] arrival_max_rise]
set trunk {}
set best_error 1e9
for {set level 1} {$level <= [llength $nearest]} {incr level} {
  set last [[lindex $nearest [expr {$level - 1}]] getName]
  set delay [expr {[get_property [get_pins $last/X] arrival_max_rise] - $mux_arrival}]
  if {abs($delay - $lacking) < $best_error} {
    set best_error [expr {abs($delay - $lacking)}]
    set trunk [lrange $nearest 0 [expr {$level - 1}]]
  }
}
puts [format "clk's way to a register near aclk's: %d buffers; aclk lacks %.3f ns, which %d levels give within %.3f ns" \
  [llength $nearest] $lacking [llength $trunk] $best_error]

# Copy the trunk after aclk's root mux, deepest level first
# Each insert goes right after the mux, so the copy ends in clk's order.
set aclk_net [[[$block findInst $aclk_mux] findITerm X] getNet]
set added 0
set copies {}
foreach inst [lreverse $trunk] {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  set copy [insert_buffer -net [$aclk_net getName] -buffer_cell $master \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name aclk_trunk_$added -net_name aclk_trunk_net_$added]
  lappend copies $copy
  puts "aclk trunk level [expr {[llength $trunk] - $added - 1}]: $master beside [$inst getName]"
  incr added
}
detailed_placement
estimate_parasitics -placement
puts [format "aclk trunk of %d buffers: aclk arrives %.3f ns before clk" $added \
  [expr {[mean_latency clk] - [mean_latency aclk]}]]

# Drop the deepest copied levels while aclk arrives late
# A copy drives one buffer where its original drives a branch, so the copy
# can take longer than the way it copies.
while {[llength $copies] > 1} {
  set late [expr {[mean_latency aclk] - $clk_mean}]
  if {$late < $aclk_late_limit} {
    break
  }
  set deepest [get_full_name [lindex $copies 0]]
  set copies [lrange $copies 1 end]
  remove_buffers $deepest
  estimate_parasitics -placement
  puts [format "aclk arrived %.3f ns after clk: dropped the deepest copy, %s" $late $deepest]
}
foreach copy $copies {
  set_dont_touch $copy
}
puts [format "aclk trunk of %d buffers: aclk arrives %.3f ns before clk" [llength $copies] \
  [expr {$clk_mean - [mean_latency aclk]}]]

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

# Size aclk's trunk to clk's arrival at both corners
estimate_parasitics -placement
size_aclk_trunk {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement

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
