# Metal-only ECO on spare cells

source flow/config.tcl
source flow/scenes.tcl

# Plan of release 2.1
# Cluster 3 is the nearest to the AXI slave's answer logic. The spare flop
# takes the aclk leaf nearest to it with room under Liberty's fanout limit.
# Its clear is gated by test_mode, taken at the aclk root mux's select.
set eco_cluster        3
set eco_lost_loads     3
set eco_clock_register u_axi.request_q
set eco_clock_mux      u_axi_clock_mux.u_mux
set eco_fanout_limit   8

set out_dir $::env(SPARE_ECO_DIR)
file mkdir $out_dir
set_thread_count $threads
set start_time [clock seconds]

read_db $::env(SPARE_ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
load_scenes
set ::clock_tree_built 1
reload_constraints
add_scenes fast $repair_modes
sram_hold_margin

# Record every cell's master and place, to show that none changes
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $state
}
set cells_before [cell_state]

# Index instances by their names without escapes
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}

proc the {items what} {
  if {[llength $items] != 1} {
    error "ECO: $what: [llength $items] found, one expected"
  }
  return [lindex $items 0]
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "ECO: no instance $name in the layout"
  }
  return [dict get $::inst_by_name $name]
}

# The one register whose name starts with the RTL's name
proc register {rtl_name} {
  set found {}
  dict for {name inst} $::inst_by_name {
    if {[string first "$rtl_name\$" $name] == 0} {
      lappend found $inst
    }
  }
  return [the $found "register $rtl_name"]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc input_terms {net} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
}

proc driver_of {net} {
  return [the [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm getInst } else { continue }
  }] "driver of [$net getName]"]
}

proc term_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets that share a two-input gate with the given net
proc partners {net} {
  set found {}
  foreach iterm [input_terms $net] {
    set inst [$iterm getInst]
    set others {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        lappend others [$other getNet]
      }
    }
    if {[llength $others] == 1} {
      lappend found [lindex $others 0]
    }
  }
  return [lsort -unique $found]
}

# Find the logic
# The core-not-ready net meets the acknowledge in the answer's gate and the
# response error in the error's gate. The gate that forms the strobe's
# request reads request_q on its B pin.
set ack_net     [pin_net [register u_axi.ack_q] Q]
set error_net   [pin_net [register u_axi.response_error_q] Q]
set request_net [pin_net [register u_axi.request_q] Q]
set not_ready [the [lmap net [partners $ack_net] {
  if {$net in [partners $error_net]} { set net } else { continue }
}] "net that meets ack_q and response_error_q"]
set ready_inverter [the [lmap iterm [input_terms $not_ready] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_inv_1"} { $iterm getInst } else { continue }
}] "inverter of [$not_ready getName]"]
set ready [pin_net $ready_inverter Y]
set lost_loads [lmap iterm [input_terms $not_ready] {
  if {[$iterm getInst] ne $ready_inverter} { set iterm } else { continue }
}]
set strobe_term [the [lmap iterm [input_terms $request_net] {
  if {[[$iterm getMTerm] getName] eq "B" && [[[$iterm getInst] getMaster] getName] eq "sg13g2_nand2b_1"} {
    set iterm
  } else {
    continue
  }
}] "strobe gate on request_q"]
puts "ECO: core not ready on [$not_ready getName], ready on [$ready getName], [llength $lost_loads] loads to move:\
  [lmap iterm $lost_loads {term_name $iterm}]"
puts "ECO: strobe request at [term_name $strobe_term]"
set test_mode [pin_net [find_inst $eco_clock_mux] S]
puts "ECO: test_mode on [$test_mode getName], [llength [input_terms $test_mode]] loads"
if {[llength $lost_loads] != $eco_lost_loads} {
  error "ECO: [llength $lost_loads] loads of [$not_ready getName], the plan has $eco_lost_loads"
}

# Take the spare cells
set cluster $eco_cluster
set flop [find_inst ${spare_prefix}_${cluster}_flop_0]
set nand [find_inst ${spare_prefix}_${cluster}_nand_0]
set clear_nand [find_inst ${spare_prefix}_${cluster}_nand_1]
set mux  [find_inst ${spare_prefix}_${cluster}_mux_0]
set tie_high [pin_net [find_inst ${spare_prefix}_${cluster}_tiehi_0] L_HI]

# Find aclk's leaves
# Walk up from the register's clock pin through the tree's buffers, then
# down again to every net that reaches a sink.
proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

set root [pin_net [register $eco_clock_register] CLK]
while {[is_clock_buffer [driver_of $root]]} {
  set root [pin_net [driver_of $root] A]
}
set leaves {}
set queue [list $root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [input_terms $net] {
    if {[is_clock_buffer [$iterm getInst]]} {
      lappend queue [pin_net [$iterm getInst] X]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}
puts "ECO: aclk tree from [$root getName], [llength $leaves] leaves"

# Take the nearest leaf with room for one more sink
set cluster_box [[find_inst ${spare_prefix}_${cluster}_flop_0] getBBox]
set best ""
foreach net $leaves {
  set sinks [llength [input_terms $net]]
  if {$sinks >= $eco_fanout_limit} {
    continue
  }
  set box [[driver_of $net] getBBox]
  set distance [expr {hypot([$box xMin] - [$cluster_box xMin], [$box yMin] - [$cluster_box yMin]) / $dbu}]
  if {$best eq "" || $distance < $best_distance} {
    set best $net
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "ECO: no aclk leaf with room under $eco_fanout_limit sinks"
}
set leaf $best
puts [format "ECO: clock leaf %s, %d sinks, driver %.1f um from the spare flop" [$leaf getName] \
  [llength [input_terms $leaf]] $best_distance]

# Move pins, each net routed again afterwards
set touched {}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::touched $net
  puts "ECO: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
}

move_pin $clear_nand A $test_mode
move_pin $clear_nand B $not_ready
move_pin $flop D $tie_high
move_pin $flop CLK $leaf
move_pin $flop RESET_B [pin_net $clear_nand Y]
set alive [pin_net $flop Q]
move_pin $nand A $ready
move_pin $nand B $alive
set lost [pin_net $nand Y]
foreach iterm $lost_loads {
  move_pin [$iterm getInst] [[$iterm getMTerm] getName] $lost
}
move_pin $mux S $alive
move_pin $mux A1 $request_net
move_pin [$strobe_term getInst] B [pin_net $mux X]
set touched [lsort -unique $touched]

# Route the touched nets again
# Every other net is held under dont_touch while the router works, since it
# cleans up metal patches of the nets around the ones that it routes: without
# this, five nets that the ECO never touched lost Metal1 patches of 2.0's
# route, and the sign-off command counted 16 nets rerouted, not 11.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && $net ni $touched && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [llength $held_nets] other nets held as they are while the router works"
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_eco.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_mend_time_limit -verbose 1
puts "ECO: [llength $touched] nets routed again: [lmap net $touched {$net getName}]"
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Show that no cell changed
set cells_after [cell_state]
set changed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
set added [expr {[dict size $cells_after] - [dict size $cells_before] + [llength $changed]}]
puts "ECO: [llength $changed] cells changed or removed, $added cells added"

# Check the routed layout
drt::check_drc -output_file $out_dir/markers.rpt
set markers 0
set file [open $out_dir/markers.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $file
set antenna_nets [check_antennas -report_file $out_dir/antenna.rpt]
puts "ECO: $markers markers of the router's checker, $antenna_nets nets over an antenna rule"

# Time the new arcs on extracted wires
extract_routed
foreach scene $scenes_defined {
  puts [format "ECO: timing in %s: setup %.3f ns, hold %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
set spare_names [lmap inst [list $flop $nand $mux $clear_nand] {$inst getName}]
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells $spare_names]] \
  -group_path_count 20 -format full_clock_expanded > $out_dir/paths_eco.rpt
report_checks -path_delay min_max -to [get_pins [lindex $spare_names 0]/RESET_B] \
  -format full_clock_expanded > $out_dir/recovery_eco.rpt

# Write the layout and the netlist as the final stage does
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [lsort $fill_cells] $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [lsort $fill_cells] $out_dir/${design}_power.v
extract_for_spef
write_spef $out_dir/$design.spef

# Summarize for the run record
set summary [open $out_dir/eco_summary.txt w]
puts $summary "cluster $cluster"
puts $summary "spares_taken [join $spare_names ,]"
puts $summary "cells_changed [llength $changed]"
puts $summary "cells_added $added"
puts $summary "nets_rerouted [llength $touched]"
puts $summary "markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts "ECO took [expr {[clock seconds] - $start_time}] s, design written to $out_dir"
if {[llength $changed] > 0 || $added != 0} {
  error "ECO: cells changed: [lrange $changed 0 9]"
}
if {$markers > 0 || $antenna_nets > 0} {
  error "ECO: the routed layout has $markers markers and $antenna_nets antenna nets"
}
