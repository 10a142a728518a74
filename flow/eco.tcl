# Routed design changes
# The markers that the detailed route left are mended first. Ports that
# repair left without a buffer get one. The design is then timed on
# extracted wires, and setup, hold, slew and load are repaired and routed
# again; last, the nets that the router's checker still marks are routed
# afresh.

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

# Give a buffer to each port whose net meets logic without one
# Timing repair removed two of the buffers that placement gave the scan
# inputs. Buffers and delay cells count as a buffer; antenna diodes do not
# count as logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bare_ports {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]] && [$master getName] ne $antenna_diode} {
      lappend bare_ports $term
      break
    }
  }
}
puts "Ports that meet logic without a buffer: [llength $bare_ports] [lmap term $bare_ports {$term getName}]"
if {[llength $bare_ports] > 0} {
  remove_fillers
  global_route -start_incremental
  set index 0
  foreach term $bare_ports {
    set net [$term getNet]
    set box [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
      -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index]
    incr index
  }
  detailed_placement
  filler_placement $fill_cells
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_ports.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_mend_time_limit -verbose 1
}

# Time the routed design on extracted wires
extract_routed
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "Before the repair: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# Trim aclk's trunk only where the routed match is off
# The trunk copies clk's and should need no trim. Sizes are chosen on the
# extracted wires, and the changed cells' nets are routed again with the
# held nets below.
set trial_spef $out_dir/trial.spef
set gaps [aclk_gaps]
puts [format "aclk against clk as routed: slow %+.4f ns, fast %+.4f ns" {*}$gaps]
set trimmed {}
if {[aclk_mismatch $gaps] > $aclk_retrim_above} {
  annotate_routed $trial_spef
  set trimmed [balance_aclk $aclk_trim_rounds $trial_spef]
}
puts "aclk trunk cells trimmed after routing: [llength $trimmed]"

# Upsize the clock drivers whose sinks' slew is over the flow's limit
# The tree is built on estimated wires; a leaf that the tree builder gave
# one register 270 um from its siblings read 162 ps at sign-off's typical
# corner on release 3.0's closing run, against 150. The resized drivers'
# nets are routed again with the held nets below.
annotate_routed $trial_spef
set resized [repair_clock_slew $clock_slew_limit $trial_spef]
puts "Clock drivers upsized for slew: [llength $resized]"
set trimmed [lsort -unique [concat $trimmed $resized]]

# Repair slew and load on the nets that the modes hold constant
# Case analysis holds test_mode, scan_en, scan_in and the BIST pair outputs
# in every mode, so the timer gives their nets no slew from the driver:
# 0.70 ns at clock gates' test enables where sign-off found 2.81 ns against
# 2.51. The holds are lifted for this repair alone.
set held_pins [concat \
  [get_pins -of_objects [get_cells {u_tap.test_mode_q$* u_store.u_mbist.pair_enable* u_store.u_mbist.pair_access*}] \
    -filter "direction == output"] \
  [get_ports {scan_en scan_in*}]]
foreach mode $repair_modes {
  set_mode $mode
  unset_case_analysis $held_pins
}
set_mode [lindex $repair_modes 0]
set start [clock seconds]
remove_fillers
global_route -start_incremental
foreach name $trimmed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_held.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_mend_time_limit -verbose 1
filler_placement $fill_cells
global_connect
reload_constraints
sram_hold_margin
extract_routed
puts "Repair of the held nets took [expr {[clock seconds] - $start}] s"
array unset ::clk_latency
set gaps [aclk_gaps]
puts [format "aclk against clk after the trim is routed: slow %+.4f ns, fast %+.4f ns" {*}$gaps]

# Trim again where routing the changed cells moved the match
# A resized cell can move in legalization, so its routed wires differ from
# those that the sizes were chosen on.
for {set pass 1} {$pass <= $aclk_retrim_passes && [aclk_mismatch $gaps] > $aclk_retrim_above} {incr pass} {
  annotate_routed $trial_spef
  set trimmed [balance_aclk $aclk_trim_rounds $trial_spef]
  if {[llength $trimmed] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  foreach name $trimmed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_trim_$pass.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_mend_time_limit -verbose 1
  filler_placement $fill_cells
  global_connect
  extract_routed
  array unset ::clk_latency
  set before [aclk_mismatch $gaps]
  set gaps [aclk_gaps]
  puts [format "aclk against clk after trim pass %d is routed: slow %+.4f ns, fast %+.4f ns" $pass {*}$gaps]

  # Stop where a pass made the match worse, since the next one moves it as far
  if {[aclk_mismatch $gaps] > $before} {
    puts "aclk trim pass $pass made the match worse; no further pass"
    break
  }
}

# Repair what the extracted wires show
# Slew and load are repaired with a margin whatever the slack: sign-off
# times the slow corner with 12% more wire capacitance than this
# extraction, and found two reset pins 1.3% over their slew limit.
set start [clock seconds]
repair_routed $out_dir $setup_slack $hold_slack
check_placement
puts "Repair on the routed design took [expr {[clock seconds] - $start}] s"

# Route afresh the nets that markers still name
# The router's checker runs on the whole layout; each net that a marker
# names loses its wires and is routed again from new guides. Where the same
# markers come back, the named nets also lose their non-default rule, and
# a cell that a marker names moves by two sites, so that its pins are
# reached another way. A short between a signal net and a supply names only
# the nets, though the supply shape is often inside the cell whose pin the
# router could not reach, so the cells of that net under the marker are
# named too. The first move goes toward the middle of the cell's row: a
# cell at the end of a row next to the notch has no way up from a pin at
# that end, since the notch's blockage is closer than the spacing rule.
proc marker_sources {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set insts {}
  set marker_nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      set marker_nets {}
      foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} $line] {
        set name [string map {"\\" ""} $name]
        if {$kind eq "net"} {
          lappend marker_nets $name
        }
        if {$kind eq "net" && $name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        } elseif {$kind eq "inst" && $name ni $insts} {
          lappend insts $name
        }
      }
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x0 y0 x1 y1]} {
      continue
    }
    set supplies [lmap name $marker_nets {expr {$name in {VDD VSS} ? $name : [continue]}}]
    set signals [lmap name $marker_nets {expr {$name ni {VDD VSS} ? $name : [continue]}}]
    if {[llength $supplies] == 0 || [llength $signals] != 1} {
      continue
    }
    set net [$block findNet [lindex $signals 0]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[$box xMin] <= $x0 * $dbu && [$box xMax] >= $x1 * $dbu &&
          [$box yMin] <= $y0 * $dbu && [$box yMax] >= $y1 * $dbu && [$inst getName] ni $insts} {
        lappend insts [$inst getName]
      }
    }
  }
  close $file
  return [list $nets $insts]
}

# Sign of a move toward the middle of the row that holds a cell
proc inward_sign {block inst} {
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return [expr {$x - [$box xMin] < [$box xMax] - $x ? 1 : -1}]
    }
  }
  return 1
}

set block [ord::get_db_block]
set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
for {set round 0} {$round < $reroute_rounds} {incr round} {
  drt::check_drc -output_file $out_dir/markers_$round.rpt
  lassign [marker_sources $out_dir/markers_$round.rpt] nets insts
  puts "Markers name [llength $nets] signal nets and [llength $insts] cells in round $round: [lrange $nets 0 9] [lrange $insts 0 9]"
  if {[llength $nets] == 0 && [llength $insts] == 0} {
    break
  }
  global_route -start_incremental
  if {$round > 0 && [llength $insts] > 0} {
    remove_fillers
    foreach name $insts {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set sign [expr {[inward_sign $block $inst] * ($round % 2 ? 1 : -1)}]
      $inst setLocation [expr {$x + 2 * $site * $sign}] $y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
          lappend nets [$net getName]
        }
      }
    }
    detailed_placement
    filler_placement $fill_cells
    global_connect
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {$round > 0} {
      $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_$round.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_mend_time_limit -verbose 1
}

# Repair the antennas that the routed design breaks or nearly breaks
# The router repairs antennas only at the end of a route with no marker
# left, and one marker that no round could mend left 1,113 nets unrepaired.
# The repair runs with its margin even where no net breaks a rule, because
# the sign-off check reads the same wires with higher ratios than this
# tool's check: 230.6 against 179.3 on Metal3 of a BIST address net.
set antenna_nets [check_antennas]
puts "Nets that break an antenna rule: $antenna_nets"
remove_fillers
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out_dir/drc_antenna.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_mend_time_limit -verbose 1
puts "Nets that break an antenna rule after the repair: [check_antennas]"

# Check the clock slew and the aclk match once more
# The antenna repair moves wires to higher layers on about a thousand nets.
# A clock driver whose loads it took over the limit is upsized and its nets
# routed again.
extract_routed
array unset ::clk_latency
puts [format "aclk against clk as written: slow %+.4f ns, fast %+.4f ns" {*}[aclk_gaps]]
set over [clock_slews_over $clock_slew_limit]
puts "Clock pins over the slew limit after the antenna repair: [expr {[llength $over] / 2}]"
if {[llength $over] > 0} {
  annotate_routed $trial_spef
  set resized [repair_clock_slew $clock_slew_limit $trial_spef]
  remove_fillers
  global_route -start_incremental
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc_clock_slew.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_mend_time_limit -verbose 1
  filler_placement $fill_cells
  global_connect
  extract_routed
  puts "Clock pins over the slew limit after their drivers were upsized: [expr {[llength [clock_slews_over $clock_slew_limit]] / 2}]"
  puts "Nets that break an antenna rule after the upsizing: [check_antennas]"
}

# Save the changed design
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
puts "ECO design written to $out_dir"
