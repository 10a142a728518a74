# Floorplan

source flow/config.tcl
set out_dir [stage_dir floorplan]
set_thread_count $threads

# Read the synthesized netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Measure cells and macros
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 10} {
  error "expected ten $sram_master instances, found [llength $macros]"
}
if {$outline_cell_area ne ""} {
  set cell_area $outline_cell_area
}
lassign [outline_size $cell_area $macro_area] die_width die_height
set half_width  [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]
puts [format "Outline %.2f x %.2f um from %.0f um2 of cells and %.0f um2 of macros" \
  $die_width $die_height $cell_area $macro_area]

# Make the die and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0.24 -y_pitch 0.42 -y_offset 0.21
}
make_tracks TopMetal1
make_tracks TopMetal2

# Shorten the rows that reach into the notch
# The row under the notch is shortened too: its top rail would lie half in
# the notch, and a rail cut back to the edge would leave its cells there
# without a supply.
set notch [list [um $half_width] [um $half_height] [um $die_width] [um $die_height]]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site   [$row getSite]
  if {[lindex $origin 1] + [$site getHeight] < [lindex $notch 1]} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set sites  [expr {([lindex $notch 0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Keep cells and wires out of the notch
# The routing blockage stands back from the inner edges by a spacing, so
# that the coefficient pins can touch the edge without a spacing fault.
odb::dbBlockage_create $block {*}$notch
set tech [ord::get_db_tech]
set clearance [um $notch_clearance]
set notch_wires [list [expr {[lindex $notch 0] + $clearance}] [expr {[lindex $notch 1] + $clearance}] \
  {*}[lrange $notch 2 3]]
foreach layer_name $notch_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_wires
}

# Place the macros in facing pairs
set macro_width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set pair_height  [expr {2 * $macro_height + $macro_channel}]
set pair_pitch   [expr {ceil(($pair_height + $pair_gap) / 0.42) * 0.42}]
set pair_box [dict create]
foreach {pair place} $macro_pairs {
  lassign $place corner slot
  switch $corner {
    southwest {
      set x 0.0
      set y [expr {$slot * $pair_pitch}]
    }
    southeast {
      set x [expr {floor(($die_width - $macro_width) / $site_width) * $site_width}]
      set y [expr {$slot * $pair_pitch}]
    }
    northwest {
      set x 0.0
      set y [expr {floor(($die_height - $pair_height) / 0.42) * 0.42 - $slot * $pair_pitch}]
    }
  }
  dict set pair_box $pair [list $x $y [expr {$x + $macro_width}] [expr {$y + $pair_height}]]
}

foreach inst $macros {
  regexp {(\d+)\D*$} [$inst getName] -> index
  set pair [lindex [dict keys $pair_box] [expr {$index / 2}]]
  lassign [dict get $pair_box $pair] x y
  if {$index % 2 == 0} {
    $inst setOrient MX
  } else {
    $inst setOrient R0
    set y [expr {$y + $macro_height + $macro_channel}]
  }
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %d (%s) at %.2f %.2f %s" $index [$inst getName] $x $y [$inst getOrient]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold channel density and keep the mouths open
# The rows next to each macro are left out: they take its own cells.
dict for {pair box} $pair_box {
  lassign $box x0 y0 x1 y1
  set channel_bottom [expr {$y0 + $macro_height + $macro_halo}]
  set channel_top    [expr {$y0 + $macro_height + $macro_channel - $macro_halo}]
  set inner_bottom [expr {(ceil($channel_bottom / $row_height) + $pin_rows) * $row_height}]
  set inner_top    [expr {(floor($channel_top / $row_height) - $pin_rows) * $row_height}]
  create_blockage -region [list $x0 $inner_bottom $x1 $inner_top] -max_density $channel_max_density
  if {$x0 == 0.0} {
    set mouth [list $x1 $channel_bottom [expr {$x1 + $channel_mouth_depth}] $channel_top]
  } else {
    set mouth [list [expr {$x0 - $channel_mouth_depth}] $channel_bottom $x0 $channel_top]
  }
  create_blockage -region $mouth -soft
}

# Leave room for wires along the macro edges that face the core
# The routes that pass a pair between its channel and the logic beside it
# crowd the vertical tracks along the pair's open edge and round its
# corners; fewer cells there leave those tracks to the wires.
dict for {pair box} $pair_box {
  lassign $box x0 y0 x1 y1
  set sy0 [expr {max(0.0, $y0 - $edge_strip_width)}]
  set sy1 [expr {min($die_height, $y1 + $edge_strip_width)}]
  if {$x0 == 0.0} {
    set strip [list $x1 $sy0 [expr {$x1 + $edge_strip_width}] $sy1]
  } else {
    set strip [list [expr {$x0 - $edge_strip_width}] $sy0 $x0 $sy1]
  }
  create_blockage -region $strip -max_density $edge_strip_density
}

# Keep cells out of the gap between stacked pairs
dict for {pair box} $pair_box {
  lassign $box x0 y0 x1 y1
  dict for {other other_box} $pair_box {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$ox0 == $x0 && $oy0 > $y1 && $oy0 - $y1 < 2 * $pair_gap} {
      create_blockage -region [list $x0 $y1 $x1 $oy0]
      puts [format "Gap %.2f %.2f %.2f %.2f between pairs %s and %s kept free of cells" $x0 $y1 $x1 $oy0 $pair $other]
    }
  }
}

# Keep cells out of the strip between pair E and the notch
# The strip is closed by the notch's routing blockage above and by the
# macro's blocked layers below, so its wires can only leave along it, and
# they ran short of tracks there.
set strip_top 0.0
dict for {pair box} $pair_box {
  lassign $box x0 y0 x1 y1
  if {$x0 >= $half_width && $y1 > $strip_top} {
    set strip [list $x0 $y1 $x1 $half_height]
    set strip_top $y1
  }
}
create_blockage -region $strip
puts [format "Strip %.2f %.2f %.2f %.2f below the notch kept free of cells" {*}$strip]

# Place every signal pin where release 1.1 has it
# The block keeps its slot in the chip from release 1.1 on, so the pins are
# read from the table of 1.1's abstract instead of being placed afresh: a
# placer that follows the netlist moved 261 of them in a first 2.0 build.
# Release 1.1 put the coefficient pins at a fixed pitch along the notch
# edges, the matrix stream on the west edge between pairs A and B, and the
# rest on the middle of the south edge, clear of the VSS straps' via stacks.
set pin_table [open $pin_table_file r]
set placed_pins 0
set supply_pins {}
while {[gets $pin_table line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "pin" && [lindex $fields 3] in {POWER GROUND}} {
    lappend supply_pins [lindex $fields 1]
  }
  if {[lindex $fields 0] ne "portshape"} {
    continue
  }
  lassign $fields kind name port layer mask shape coordinates
  if {$name in $supply_pins} {
    continue
  }
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "pin $name of $pin_table_file is not a port of the design"
  }
  if {$shape ne "rect"} {
    error "pin $name of $pin_table_file is not a rectangle"
  }
  lassign $coordinates x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] \
    -pin_size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
  incr placed_pins
}
close $pin_table
set signal_ports [llength [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set term
}]]
if {$placed_pins != $signal_ports} {
  error "$pin_table_file places $placed_pins pins of $signal_ports signal ports"
}
puts "Placed $placed_pins signal pins where release 1.1 has them"

# Close the strip along the notch's inner edges
# The blockage stands back from the edges for the pins, and wires ran in the
# strip, partly outside the L. Each coefficient pin keeps a window on its
# own layer, too narrow for another net's wire.
set margin [um $notch_pin_margin]
set windows [dict create]
foreach term [$block getBTerms] {
  if {![string match coef_* [$term getName]]} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      if {abs([$box xMax] - [lindex $notch 0]) <= 1} {
        dict lappend windows $layer_name,vertical [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]]
      } else {
        dict lappend windows $layer_name,horizontal [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
      }
    }
  }
}
set strip_count 0
foreach layer_name $notch_layers {
  set layer [$tech findLayer $layer_name]
  foreach side {vertical horizontal} {
    if {$side eq "vertical"} {
      set low [lindex $notch 1]
      set high [lindex $notch 3]
    } else {
      set low [lindex $notch 0]
      set high [lindex $notch 2]
    }
    set open_windows [expr {[dict exists $windows $layer_name,$side] ? [dict get $windows $layer_name,$side] : {}}]
    set start $low
    foreach window [concat [lsort -integer -index 0 $open_windows] [list [list $high $high]]] {
      lassign $window window_low window_high
      if {$window_low > $start} {
        if {$side eq "vertical"} {
          odb::dbObstruction_create $block $layer [lindex $notch 0] $start [lindex $notch_wires 0] $window_low
        } else {
          odb::dbObstruction_create $block $layer $start [lindex $notch 1] $window_low [lindex $notch_wires 1]
        }
        incr strip_count
      }
      set start [expr {max($start, $window_high)}]
    }
  }
}
puts "Closed the notch strip with $strip_count blockages, [dict size $windows] pin layers and edges left open at the pins"

# Save the floorplan
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set report [open $out_dir/floorplan.rpt w]
puts $report [format "die %.2f %.2f" $die_width $die_height]
puts $report [format "notch %.2f %.2f %.2f %.2f" $half_width $half_height $die_width $die_height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_l %.4f" [expr {($cell_area + $macro_area) / (0.75 * $die_width * $die_height)}]]
dict for {pair box} $pair_box {
  puts $report "pair $pair [format {%.2f %.2f %.2f %.2f} {*}$box]"
}
close $report
puts "Floorplan written to $out_dir"
