# Placement and scan stitching

source flow/config.tcl
set out_dir [stage_dir place]
set_thread_count $threads

read_db $build_dir/pdn/$design.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# Time both functional modes at the slow corner
foreach mode $place_modes {
  read_sdc -mode $mode [set sdc_$mode]
}
foreach mode $place_modes {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_estimate_wires

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Give each tied macro pin a tie cell of its own under the pin
# A tie shared along the macro edge, or one placed outside the channel,
# takes a track along the channel for every pin. This is done before the
# first placement, which would otherwise buffer the shared tie net.
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_step [um $row_height]
set site_step [um $site_width]
set halo [um $macro_halo]
set pinned {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {(int(ceil(double([$box yMax] + $halo) / $row_step)) + $staging_rows) * $row_step}]
  } else {
    set y [expr {(([$box yMin] - $halo) / $row_step - 1 - $staging_rows) * $row_step}]
  }
  set ties {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend ties [list [[$iterm getBBox] xCenter] $iterm [[$driver getInst] getMaster] [[$driver getMTerm] getName]]
  }
  set x_end 0
  foreach item [lsort -integer -index 0 $ties] {
    lassign $item pin_x iterm master output
    set name "macro_tie_[llength $pinned]"
    set tie [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $net
    [$tie findITerm $output] connect $net
    set width [$master getWidth]
    set x [expr {max(($pin_x - $width / 2) / $site_step * $site_step, $x_end)}]
    $tie setOrient [dict get $row_orient $y]
    $tie setLocation $x $y
    $tie setPlacementStatus FIRM
    set x_end [expr {$x + $width}]
    lappend pinned $tie
  }
}
global_connect
puts "Placed [llength $pinned] tie cells under their macro pins"

# Place for timing
set start [clock seconds]
global_placement {*}$place_options -density $place_density -random_seed $place_seed
puts "First global placement took [expr {[clock seconds] - $start}] s"

# Put the staging registers at their macro's read pins
# The macro's clock to output leaves about 1 ns of the period, so each
# register that takes A_DOUT is fixed in the channel row next to its pin.
proc staging_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [string match sg13g2_*df* $master]} {
      lappend flops $inst
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[staging_flops [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}
set staged {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set first_row [expr {int(ceil(double([$box yMax] + $halo) / $row_step)) * $row_step}]
    set row_direction 1
  } else {
    set first_row [expr {(([$box yMin] - $halo) / $row_step - 1) * $row_step}]
    set row_direction -1
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    foreach flop [staging_flops [$iterm getNet] 2] {
      lappend pins [list $pin_x $flop]
    }
  }
  set row_end {}
  for {set row 0} {$row < $staging_rows} {incr row} {
    lappend row_end 0
  }
  set index 0
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item pin_x flop
    set row [expr {$index % $staging_rows}]
    set width [[$flop getMaster] getWidth]
    set x [expr {max(($pin_x - $width / 2) / $site_step * $site_step, [lindex $row_end $row])}]
    set y [expr {$first_row + $row_direction * $row * $row_step}]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    lset row_end $row [expr {$x + $width}]
    lappend staged $flop
    incr index
  }
}
puts "Placed [llength $staged] staging registers at their macro pins"

# Keep other cells out of the channels while they are placed
# The blockages are removed before the design is saved, so that the
# tree's leaves and the hold cells at the SRAM inputs can later take the
# free row next to the pins.
set channel_blockages {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master || [$macro getOrient] ne "MX"} {
    continue
  }
  set box [$macro getBBox]
  set channel_bottom [expr {[$box yMax] + $halo}]
  set channel_top [expr {[$box yMax] + [um $macro_channel] - $halo}]
  lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] $channel_bottom [$box xMax] $channel_top]
}

# Find the scan flops and their clock trees
# A flop's tree is the cell that starts its clock net, found through buffers,
# inverters and clock gates; an inverter on the way makes another tree.
set scan_masters [dict values $scan_swap]
set tree_of_net [dict create]
proc clock_tree {net} {
  set key [$net getName]
  if {[dict exists $::tree_of_net $key]} {
    return [dict get $::tree_of_net $key]
  }
  set parity 0
  set tree ""
  for {set depth 0} {$depth < 64 && $tree eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      set ports [lmap term [$net getBTerms] {$term getName}]
      set tree "port [join $ports] $parity"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } elseif {[regexp {gcp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set tree "[$inst getName] $parity"
    }
  }
  dict set ::tree_of_net $key $tree
  return $tree
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ne "NULL" || [[$inst findITerm SCD] getNet] ne "NULL"} {
    continue
  }
  set location [$inst getLocation]
  lappend flops [list $inst [lindex $location 0] [lindex $location 1] \
    [clock_tree [[$inst findITerm CLK] getNet]]]
}
set trees [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "Stitching [llength $flops] scan flops on [llength $trees] clock trees: [join $trees {, }]"

# Split the flops into compact groups, one a chain
# Each split cuts the longer side of the group's box at the count's median.
proc split_flops {flops count} {
  if {$count == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set low_count [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($low_count) / $count)}]
  return [concat [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_flops [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Order a group by tree, then along strips in a serpentine
proc order_chain {flops} {
  set strip [um $::scan_strip_height]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y tree
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $tree $row $along $flop]
  }
  set tree_order {}
  foreach item [lsort -integer -index 1 $keyed] {
    set tree [lindex $item 0]
    if {$tree ni $tree_order} {
      lappend tree_order $tree
    }
  }
  set chain {}
  foreach tree $tree_order {
    set members [lsearch -all -inline -exact -index 0 $keyed $tree]
    foreach item [lsort -integer -index 2 [lsort -integer -index 1 $members]] {
      lappend chain [lindex $item 3]
    }
  }
  return $chain
}

# Make a net on an output pin that has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Place a new cell next to a point
proc new_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch the chains
# A lockup latch, open while its launching clock is low, joins two flops on
# different trees, so that the receiving tree's skew cannot race the data.
set groups [split_flops $flops $scan_chains]
set lockups 0
set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [order_chain [lindex $groups $chain]]
  set scan_in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set source_net $scan_in_net
  set chain_lockups 0
  foreach flop $ordered {
    lassign $flop inst x y tree
    if {$previous ne "" && [lindex $previous 3] ne $tree} {
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [new_cell $scan_lockup $name [lindex $previous 1] [lindex $previous 2]]
      set tie [new_cell $scan_tie_high "${name}_tie" [lindex $previous 1] [lindex $previous 2]]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set source_net [output_net $latch Q]
      incr chain_lockups
    }
    [$inst findITerm SCD] connect $source_net
    set source_net [output_net $inst Q]
    set previous $flop
  }
  incr lockups $chain_lockups

  # Drive scan_out from the chain's last flop
  # The netlist ties scan_out low until now: the tie's buffer is moved to
  # the chain, or a new buffer is made, and a tie left without loads goes.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set old_input ""
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq $scan_buffer_out} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_input [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $source_net
  } else {
    if {$driver ne ""} {
      set old_input $out_net
      $driver disconnect
    }
    lassign [[lindex $ordered end 0] getLocation] x y
    set buffer [new_cell $scan_buffer "scan_out_buffer_$chain" $x $y]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm X] connect $out_net
  }
  if {$old_input ne "" && $old_input ne "NULL"} {
    set loads [lmap iterm [$old_input getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    if {[llength $loads] == 0 && [llength [$old_input getBTerms]] == 0} {
      foreach iterm [$old_input getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old_input
    }
  }
  set trees_on_chain [llength [lsort -unique [lmap flop $ordered {lindex $flop 3}]]]
  lappend chain_report [list $chain [llength $ordered] $chain_lockups $trees_on_chain]
  puts "Chain $chain: [llength $ordered] flops, $chain_lockups lockup latches"
}

# Build the scan enable tree
# Sinks are grouped by location into groups of the fanout limit, a buffer
# at the middle of each, up to the port.
proc split_sinks {sinks} {
  if {[llength $sinks] <= $::scan_fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($::scan_fanout)))}]
  set low [expr {$groups / 2 * $::scan_fanout}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$low - 1}]]] \
    [split_sinks [lrange $sorted $low end]]]
}
set sinks {}
foreach flop $flops {
  lassign $flop inst x y
  lappend sinks [list [$inst findITerm SCE] $x $y]
}
set scan_en_net [[$block findBTerm scan_en] getNet]
set level 0
set buffers 0
while {[llength $sinks] > $scan_fanout} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    set name "scan_enable_${level}_$index"
    set buffer [new_cell $scan_buffer $name $x $y]
    # A net may not share its driver's instance name, which netlist readers refuse
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach sink $group {
      [lindex $sink 0] connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
  }
  incr buffers $index
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $scan_en_net
}
puts "Scan enable tree: $buffers buffers in $level levels"
global_connect

# Place again with the chains, then legalize
set start [clock seconds]
global_placement -incremental {*}$place_options -density $place_density -random_seed $place_seed
puts "Second global placement took [expr {[clock seconds] - $start}] s"
source flow/spares.tcl

# Put a buffer between every port and the logic
# buffer_ports leaves out the inputs that case analysis holds and the
# clocks, so each port whose net still reaches a cell other than a buffer
# gets one of its own.
buffer_ports -buffer_cell $port_buffer
set port_buffers 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare || [llength [$net getITerms]] > 1} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "Buffered the ports: $port_buffers by name after buffer_ports"
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup on the estimated wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose
foreach flop $staged {
  $flop setPlacementStatus PLACED
}

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Save the placement
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog $out_dir/$design.v
set report [open $out_dir/scan_chains.rpt w]
foreach row $chain_report {
  lassign $row chain count chain_lockups trees_on_chain
  puts $report "chain $chain flops $count lockups $chain_lockups trees $trees_on_chain"
}
puts $report "scan_enable_buffers $buffers"
close $report

# Report cells and utilization over the L
set cell_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set die [$block getDieArea]
set l_area [expr {0.75 * [$die dx] * [$die dy] / double($dbu * $dbu)}]
set report [open $out_dir/place.rpt w]
puts $report "cells $cell_count"
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_l %.4f" [expr {($cell_area + $macro_area) / $l_area}]]
puts $report "staging_registers [llength $staged]"
puts $report "lockup_latches $lockups"
close $report
puts "Placement written to $out_dir"
