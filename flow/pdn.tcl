# Power grid

source flow/config.tcl
set out_dir [stage_dir pdn]
set_thread_count $threads

read_db $build_dir/scan/$design.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Join supply pins
# The macros' array supply VDDARRAY! runs from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rail grid
# TopMetal1 straps start at the west edge, so that the west taps sit on them.
# The stacks down to the rails are kept to four columns of cuts: a stack as
# wide as the strap closes the Metal2 and Metal4 tracks under it, a fifth
# of all vertical tracks, and a rail draws a few microamperes a crossing.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$tap_size / 2.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

pdngen -dont_add_pins

# Metal5 straps
# They run parallel to the rails, so they are built in a pass of their own,
# each centred on a rail of its own net. A strap over a rail of the other net
# would cut that rail off from every via stack along its length.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name metal5 -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset $metal5_offset -spacing [expr {$metal5_gap - $metal5_width}] -starts_with POWER
add_pdn_stripe -grid metal5 -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$tap_size / 2.0}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}


# Macro grid
# The Metal5 straps run on over the macros and cross their Metal4
# supply pins, so the macro grid only adds the vias.
define_pdn_grid -name sram -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# Keep the strap ends: beside the rails the straps reach TopMetal1 through
# the rails' via stacks, which trimming does not count as theirs.
pdngen -skip_trim -dont_add_pins

# Find the TopMetal1 straps of a net
set topmetal1 [$tech findLayer TopMetal1]
proc strap_centers {net_name} {
  set centers {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $::topmetal1 || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      lappend centers [list [expr {[$box xCenter] / double($::dbu)}] \
        [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  return $centers
}
proc nearest_strap {net_name x y} {
  set best ""
  foreach strap [strap_centers $net_name] {
    lassign $strap center low high
    if {$y < $low - $::tap_size || $y > $high + $::tap_size} {
      continue
    }
    if {$best eq "" || abs($center - $x) < abs($best - $x)} {
      set best $center
    }
  }
  if {$best eq ""} {
    error "no $net_name strap on TopMetal1 near $x $y"
  }
  return $best
}

# Draw on TopMetal1 along a net's straps
proc add_metal {net_name x0 y0 x1 y1} {
  set net [$::block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $::topmetal1 [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

# Make the supply taps
# Each rail enters at three taps on the south edge and two on the west edge,
# as pins of 20 x 20 um over its own straps, and each strap is widened
# for current density next to its tap.
set half_tap [expr {$tap_size / 2.0}]
lassign $tap_widening wide_width wide_length
set taps {}
foreach fraction {0.1666667 0.5 0.8333333} {
  set x [expr {$fraction * $die_width}]
  foreach net_name {VDD VSS} {
    set center [nearest_strap $net_name $x 0.0]
    lappend taps $net_name [list [expr {$center - $half_tap}] 0.0 [expr {$center + $half_tap}] $tap_size]
    add_metal $net_name [expr {$center - $wide_width / 2.0}] 0.0 \
      [expr {$center + $wide_width / 2.0}] $wide_length
  }
}
foreach fraction {0.25 0.75} {
  set y [expr {$fraction * $die_height}]
  foreach net_name {VDD VSS} {
    set center [nearest_strap $net_name 0.0 $y]
    lappend taps $net_name [list [expr {$center - $half_tap}] [expr {$y - $half_tap}] \
      [expr {$center + $half_tap}] [expr {$y + $half_tap}]]
    add_metal $net_name [expr {$center - $wide_width / 2.0}] [expr {$y - $wide_length / 2.0}] \
      [expr {$center + $wide_width / 2.0}] [expr {$y + $wide_length / 2.0}]
  }
}
foreach {net_name box} $taps {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSpecial
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pin [odb::dbBPin_create $bterm]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $pin $topmetal1 [um $x0] [um $y0] [um $x1] [um $y1]
  $pin setPlacementStatus FIRM
  puts [format "Tap %s at %.1f %.1f" $net_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Widen the straps around the notch's inner corner
# The hub around the corner draws the most current and lies furthest from
# the taps, so its TopMetal1 straps are widened there for drop.
lassign $corner_widening corner_width corner_reach
set corner_x [expr {$die_width / 2.0}]
set corner_y [expr {$die_height / 2.0}]
foreach net_name {VDD VSS} {
  foreach strap [strap_centers $net_name] {
    lassign $strap center low high
    if {abs($center - $corner_x) > $corner_reach} {
      continue
    }
    set y0 [expr {max($low, $corner_y - $corner_reach)}]
    set y1 [expr {min($high, $corner_y + $corner_reach)}]
    set x0 [expr {$center - $corner_width / 2.0}]
    set x1 [expr {$center + $corner_width / 2.0}]

    # Widen a strap beside the notch to the west only, since the notch is the chip's
    if {$center < $corner_x && $y1 > $corner_y} {
      set x1 [expr {min($x1, $corner_x - $notch_clearance - 1.0)}]
    }
    if {$y1 > $y0} {
      add_metal $net_name $x0 $y0 $x1 $y1
    }
  }
}

# Check that every supply pin reaches the taps
check_power_grid -net VDD
check_power_grid -net VSS

# Save the grid
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
set report [open $out_dir/pdn.rpt w]
foreach {net_name box} $taps {
  puts $report "tap $net_name [format {%.2f %.2f %.2f %.2f} {*}$box]"
}
puts $report "metal5_strap_share [expr {2.0 * $metal5_width / $metal5_pitch}]"
close $report
puts "Power grid written to $out_dir"
