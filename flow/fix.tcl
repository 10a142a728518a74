# Functional ECO on the released layout
# The edits come from the changed RTL's synthesis (scripts/eco_cone.py).
# New cells are placed with every other cell held, only the nets whose
# pins changed are routed again, and the layout is then filled, checked,
# extracted and written like the final stage's.

source flow/config.tcl
source flow/scenes.tcl
set out_dir $::env(FIX_DIR)
file mkdir $out_dir
set_thread_count $threads
set start_time [clock seconds]

read_db $::env(FIX_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
load_scenes
set ::clock_tree_built 1
reload_constraints
add_scenes fast $repair_modes
sram_hold_margin

# Index instances and nets by their names without escapes
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
  dict set net_by_name [string map {\\ ""} [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    error "ECO: no instance $name in the layout"
  }
  return [dict get $::inst_by_name $name]
}

proc find_net {name} {
  if {![dict exists $::net_by_name $name]} {
    error "ECO: no net $name in the layout"
  }
  return [dict get $::net_by_name $name]
}

# Resolve a reference of the edit file: {net NAME} or {pin INSTANCE PIN}
proc resolve {reference} {
  lassign $reference kind first second
  if {$kind eq "net"} {
    return [find_net $first]
  }
  set iterm [[find_inst $first] findITerm $second]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: pin $first/$second has no net"
  }
  return [$iterm getNet]
}

# Edit commands
set new_cells {}
set touched_nets {}
proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::net_by_name $name $net
  lappend ::touched_nets $net
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  dict set ::inst_by_name $name $inst
  lappend ::new_cells $inst
  foreach {pin reference} $pins {
    if {[llength $reference] == 1} {
      set net [find_net $reference]
    } else {
      set net [resolve $reference]
    }
    [$inst findITerm $pin] connect $net
    if {$net ni $::touched_nets} {
      lappend ::touched_nets $net
    }
  }
}

set endpoints {}
set freed_nets {}
proc eco_endpoint {inst_name pin reference} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [resolve $reference]
  $iterm disconnect
  $iterm connect $net
  lappend ::endpoints $inst
  lappend ::freed_nets $old
  foreach item [list $old $net] {
    if {$item ni $::touched_nets} {
      lappend ::touched_nets $item
    }
  }
  puts "ECO: $inst_name/$pin moves from [$old getName] to [$net getName]"
}

# Apply the edits
puts "ECO: applying $::env(FIX_EDITS)"
source $::env(FIX_EDITS)
puts "ECO: [llength $new_cells] new cells, [llength $endpoints] register inputs changed"

# Remove the logic that the changed inputs no longer read
# A net with no load loses its driver, if that is a plain gate, and the
# search goes on through the gate's inputs. Registers, macros, clock
# gates and latches always stay.
set removed {}
set destroyed {}
set queue $freed_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net in $destroyed} {
    continue
  }
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {dfr|sdf|dll|lgcp|sighold|RM_IHP} $master]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend queue $input
      if {$input ni $touched_nets} {
        lappend touched_nets $input
      }
    }
  }
  lappend removed "[$driver getName] $master"
  set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
  odb::dbInst_destroy $driver
  lappend destroyed $net
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells removed: $removed"

# Start each new cell at the middle of the cells that it meets
set sum_x 0
set sum_y 0
set count 0
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ni $new_cells && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
}
if {$count == 0} {
  error "ECO: the new cells meet no placed cell"
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
puts [format "ECO: new cells start at %.2f %.2f um" [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
foreach inst $new_cells {
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
}

# Clear fill from a window around that point
# The window holds about four times the new cells' area, so that the
# legalizer finds sites close by without moving anything else.
set new_area 0.0
foreach inst $new_cells {
  set master [$inst getMaster]
  set new_area [expr {$new_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set half_width [expr {max(10.0, sqrt(4.0 * $new_area))}]
set window [list [expr {$center_x - round($half_width * $dbu)}] [expr {$center_y - round($half_width * $dbu)}] \
  [expr {$center_x + round($half_width * $dbu)}] [expr {$center_y + round($half_width * $dbu)}]]
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= [lindex $window 0] && $x <= [lindex $window 2] && $y >= [lindex $window 1] && $y <= [lindex $window 3]} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts [format "ECO: %d fill cells cleared within %.1f um of the start point" $cleared $half_width]

# Legalize the new cells with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO: placed %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
check_placement
filler_placement -prefix FILLER_ECO_ $fill_cells
global_connect

# Route the touched nets again
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/drc_fix.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_time_limit $route_mend_time_limit -verbose 1
set rerouted [lmap net $touched_nets {$net getName}]
puts "ECO: [llength $rerouted] nets routed again: $rerouted"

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

# Time the changed layout on extracted wires
extract_routed
foreach scene $scenes_defined {
  puts [format "ECO: timing in %s: setup %.3f ns, hold %.3f ns" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells [lmap inst $new_cells {$inst getName}]]] \
  -format full_clock_expanded > $out_dir/paths_fix.rpt

# Write the layout and the netlist as the final stage does
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [lsort $fill_cells] $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [lsort $fill_cells] $out_dir/${design}_power.v
extract_for_spef
write_spef $out_dir/$design.spef

# Summarize for the run record
set summary [open $out_dir/fix_summary.txt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "cells_removed [llength $removed]"
puts $summary "nets_rerouted [llength $rerouted]"
puts $summary "fill_cleared $cleared"
puts $summary "markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts "ECO took [expr {[clock seconds] - $start_time}] s, design written to $out_dir"
if {$markers > 0 || $antenna_nets > 0} {
  error "ECO: the routed layout has $markers markers and $antenna_nets antenna nets"
}
