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

# Route afresh the nets that markers still name
# The router's checker runs on the whole layout; each net that a marker
# names loses its wires and is routed again from new guides. Where the same
# markers come back, the named nets also lose their non-default rule, and
# a cell that a marker names moves by two sites, so that its pins are
# reached another way.
proc marker_sources {report} {
  set nets {}
  set insts {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} $line] {
      set name [string map {"\\" ""} $name]
      if {$kind eq "net" && $name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      } elseif {$kind eq "inst" && $name ni $insts} {
        lappend insts $name
      }
    }
  }
  close $file
  return [list $nets $insts]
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
      $inst setLocation [expr {$x + 2 * $site * ($round % 2 ? 1 : -1)}] $y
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
