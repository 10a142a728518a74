# Spare cells

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Find the macro channels
set channel_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    lappend channel_boxes [list [$box xMin] [$box yMax] [$box xMax] \
      [expr {[$box yMax] + round($macro_channel * $dbu)}]]
  }
}

# Tell whether a point lies in a box
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Lay the grid
# Each half of the die is divided evenly, so that the grid's cells line up
# with the notch's edges and none of them straddles it.
set half_width  [expr {[$die dx] / 2}]
set half_height [expr {[$die dy] / 2}]
set columns [expr {int(ceil($half_width / ($spare_pitch * $dbu)))}]
set lines   [expr {int(ceil($half_height / ($spare_pitch * $dbu)))}]
set x_step  [expr {double($half_width) / $columns}]
set y_step  [expr {double($half_height) / $lines}]
set column_xs {}
for {set i 0} {$i < 2 * $columns} {incr i} {
  lappend column_xs [expr {[$die xMin] + round(($i + 0.5) * $x_step)}]
}
puts [format "Spare grid: %d columns at %.1f um, %d lines at %.1f um" [expr {2 * $columns}] \
  [expr {$x_step / $dbu}] [expr {2 * $lines}] [expr {$y_step / $dbu}]]

# Leave out the grid points in channels and the notch
# A channel gets a line of its own along its middle, at the grid's columns.
# A point in a macro moves to a free row outside the pair, if there is one
# within half a step.
set targets {}
for {set j 0} {$j < 2 * $lines} {incr j} {
  set y [expr {[$die yMin] + round(($j + 0.5) * $y_step)}]
  foreach x $column_xs {
    if {$x >= [$die xMin] + $half_width && $y >= [$die yMin] + $half_height} {
      continue
    }
    set in_channel 0
    foreach box $channel_boxes {
      if {[inside $x $y $box]} {
        set in_channel 1
      }
    }
    if {!$in_channel} {
      lappend targets [list $x $y {}]
    }
  }
}
foreach channel $channel_boxes {
  lassign $channel x0 y0 x1 y1
  foreach x $column_xs {
    if {$x > $x0 && $x < $x1} {
      lappend targets [list $x [expr {($y0 + $y1) / 2}] $channel]
    }
  }
}
puts "Spare targets: [llength $targets], [llength $channel_boxes] channels among them"

# List the cluster's cells and count the loads of each tie level
set tie_low_loads 0
set tie_high_loads 0
set members {}
foreach {kind spec} $spare_cells {
  lassign $spec master_name count high_pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cells: no master $master_name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list ${kind}_$i $high_pins $master]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getName] in $high_pins} {
        incr tie_high_loads
      } else {
        incr tie_low_loads
      }
    }
  }
}
set ties {}
foreach {level master_name loads} [list tielo $spare_tie_low $tie_low_loads tiehi $spare_tie_high $tie_high_loads] {
  for {set i 0} {$i < int(ceil(double($loads) / $spare_tie_fanout))} {incr i} {
    lappend ties [list $level $i [$db findMaster $master_name]]
  }
}
set cluster_width 0
foreach item [concat $members $ties] {
  incr cluster_width [[lindex $item end] getWidth]
}
puts [format "Spare cluster: %d cells and %d tie cells, %.2f um wide" [llength $members] [llength $ties] \
  [expr {double($cluster_width) / $dbu}]]

# Collect what a cluster may not overlap
# Fixed cells are the macros, the macro ties and the staging registers.
# Clusters keep out of partial and soft blockages too, because the
# placement check refuses a fixed cell under any blockage. A channel's
# line sits in the pin rows, outside the channel's partial blockage. The
# hard blockage over a channel holds only while cells are placed, so that
# line may use it.
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set hard [expr {![$blockage isSoft] && [$blockage getMaxDensity] == 0}]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $hard]
}

# Part the rows at the channels' ends
# The rows are cut around the macros already, and a channel's rows then
# serve its own line alone.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax] {}]]
  foreach channel $channel_boxes {
    lassign $channel cx0 cy0 cx1 cy1
    if {$y0 < $cy0 || $y1 > $cy1} {
      continue
    }
    set parted {}
    foreach piece $pieces {
      lassign $piece px0 px1 label
      if {$label ne "" || $px1 <= $cx0 || $px0 >= $cx1} {
        lappend parted $piece
        continue
      }
      if {$px0 < $cx0} {
        lappend parted [list $px0 $cx0 {}]
      }
      lappend parted [list [expr {max($px0, $cx0)}] [expr {min($px1, $cx1)}] $channel]
      if {$px1 > $cx1} {
        lappend parted [list $cx1 $px1 {}]
      }
    }
    set pieces $parted
  }
  foreach piece $pieces {
    lassign $piece px0 px1 label
    lappend rows [list $px0 $y0 $px1 $y1 [$row getOrient] [$row getSpacing] [$box xMin] $label]
  }
}

# Find the free site nearest a target, within half a grid step
proc free_place {target} {
  lassign $target x y channel
  set reach [expr {$::y_step / 2}]
  set near {}
  foreach box [concat $::fixed_boxes $::placed_boxes] {
    if {[lindex $box 1] < $y + $reach && [lindex $box 3] > $y - $reach} {
      lappend near $box
    }
  }
  foreach box $::blockage_boxes {
    if {[lindex $box 4] && $channel ne "" && [inside [lindex $box 0] [lindex $box 1] $channel]} {
      continue
    }
    if {[lindex $box 1] < $y + $reach && [lindex $box 3] > $y - $reach} {
      lappend near $box
    }
  }
  set best ""
  set best_cost $reach
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 orient step origin row_channel
    set row_cost [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$row_channel ne $channel || $row_cost >= $best_cost || $x1 - $x0 < $::cluster_width} {
      continue
    }
    set taken {}
    foreach box $near {
      if {[lindex $box 1] < $y1 && [lindex $box 3] > $y0 && [lindex $box 0] < $x1 && [lindex $box 2] > $x0} {
        lappend taken [list [lindex $box 0] [lindex $box 2]]
      }
    }
    lappend taken [list $x1 $x1]
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span taken_start taken_end
      set low  [expr {$origin + int(ceil(double($start - $origin) / $step)) * $step}]
      set high [expr {$origin + int(floor(double(min($taken_start, $x1) - $::cluster_width - $origin) / $step)) * $step}]
      if {$high >= $low} {
        set wanted [expr {$origin + round(double($x - $::cluster_width / 2 - $origin) / $step) * $step}]
        set place_x [expr {min(max($wanted, $low), $high)}]
        set cost [expr {$row_cost + abs($place_x + $::cluster_width / 2 - $x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $place_x $y0 $orient]
        }
      }
      set start [expr {max($start, $taken_end)}]
    }
  }
  return $best
}

# Make a cell of a cluster
proc spare_cell {name master} {
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::spare_insts $inst
  return $inst
}

# Place the clusters and tie their inputs
# Each cluster is held where it is placed, so that detailed placement
# legalizes the logic around it. The ties stand in the middle of the cluster.
set placed_boxes {}
set spare_insts {}
set spare_flops {}
set cluster 0
set dropped 0
foreach target $targets {
  set place [free_place $target]
  if {$place eq ""} {
    incr dropped
    continue
  }
  lassign $place x y orient
  lappend placed_boxes [list $x $y [expr {$x + $cluster_width}] [expr {$y + round($row_height * $dbu)}]]
  set prefix ${spare_prefix}_$cluster

  set tie_nets {tielo {} tiehi {}}
  set tie_insts {}
  foreach tie $ties {
    lassign $tie level index master
    set inst [spare_cell ${prefix}_${level}_$index $master]
    set net [odb::dbNet_create $block ${prefix}_${level}_${index}_net]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict lappend tie_nets $level $net
    lappend tie_insts $inst
  }
  set loads [dict create]

  set cell_insts {}
  foreach member $members {
    lassign $member name high_pins master
    set inst [spare_cell ${prefix}_$name $master]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        $iterm connect [odb::dbNet_create $block ${prefix}_${name}_[$mterm getName]]
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        lappend spare_flops $inst
      }
      set level [expr {[$mterm getName] in $high_pins ? "tiehi" : "tielo"}]
      foreach net [dict get $tie_nets $level] {
        if {![dict exists $loads $net] || [dict get $loads $net] < $spare_tie_fanout} {
          break
        }
      }
      $iterm connect $net
      dict incr loads $net
    }
    lappend cell_insts $inst
  }

  set half [expr {[llength $cell_insts] / 2}]
  foreach inst [concat [lrange $cell_insts 0 [expr {$half - 1}]] $tie_insts [lrange $cell_insts $half end]] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
  incr cluster
}
global_connect
puts "Spare targets left out, with no free row within half a step: $dropped"

# Keep repairs off the combinational spares and ties
# The flops stay free: a flop held from change stops the tree builder.
set held {}
foreach inst $spare_insts {
  if {$inst ni $spare_flops} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]

# Report the clusters
set spare_area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open [stage_dir place]/spares.rpt w]
puts $report "clusters $cluster"
puts $report "dropped_targets $dropped"
puts $report "spare_cells [expr {$cluster * [llength $members]}]"
puts $report "tie_cells [expr {$cluster * [llength $ties]}]"
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "grid_um %.2f %.2f" [expr {$x_step / $dbu}] [expr {$y_step / $dbu}]]
close $report
puts [format "Placed %d spare clusters: %d cells, %d tie cells, %.1f um2" $cluster \
  [expr {$cluster * [llength $members]}] [expr {$cluster * [llength $ties]}] $spare_area]
