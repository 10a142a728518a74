# Chip trial of the abstract

source flow/config.tcl
set abstract $::env(CHIP_TRIAL_LEF)
set out_dir  $::env(CHIP_TRIAL_DIR)
file mkdir $out_dir
set_thread_count $threads
if {![file exists $abstract]} {
  puts "CHIP TRIAL FAILED: $abstract is missing"
  exit 1
}

# Read the kit and the abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $abstract
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "CHIP TRIAL FAILED: $abstract holds no macro $design"
  exit 1
}
set block_width  [$master getWidth]
set block_height [$master getHeight]
puts [format "Chip trial: block %s of %.2f x %.2f um from %s" $design \
  [expr {$block_width / double($dbu)}] [expr {$block_height / double($dbu)}] $abstract]

# Size the die around the block
# The margin is a whole number of the Metal1 to Metal5 track steps (0.48 um
# across, 0.42 um up), so that the block's pins stay on the chip's tracks.
set margin      [expr {round(500.64 * $dbu)}]
set die_width   [expr {$block_width + 2 * $margin}]
set die_height  [expr {$block_height + 2 * $margin}]
set notch_x     [expr {$block_width / 2}]
set notch_y     [expr {$block_height / 2}]

# Find each signal pin's edge and its port on the die edge straight out
# The coefficient pins face the notch, so their ports lie on the east and
# north die edges beyond it.
set pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name [$mterm getSigType] $boxes
    continue
  }
  if {[llength $boxes] != 1} {
    puts "CHIP TRIAL FAILED: pin $name has [llength $boxes] shapes, not one"
    exit 1
  }
  lassign [lindex $boxes 0] layer x0 y0 x1 y1
  if {$y0 == 0} {
    set port [list $x0 [expr {-$margin}] $x1 [expr {$y1 - $y0 - $margin}]]
  } elseif {$x0 == 0} {
    set port [list [expr {-$margin}] $y0 [expr {$x1 - $x0 - $margin}] $y1]
  } elseif {$x1 == $block_width || ($x1 == $notch_x && $y0 >= $notch_y)} {
    set port [list [expr {$block_width + $margin - ($x1 - $x0)}] $y0 [expr {$block_width + $margin}] $y1]
  } elseif {$y1 == $block_height || ($y1 == $notch_y && $x0 >= $notch_x)} {
    set port [list $x0 [expr {$block_height + $margin - ($y1 - $y0)}] $x1 [expr {$block_height + $margin}]]
  } else {
    puts "CHIP TRIAL FAILED: pin $name at $x0 $y0 lies on no edge of the block"
    exit 1
  }
  lappend pins $name [$mterm getIoType] $layer [lmap value $port {expr {$value + $margin}}]
}
puts "Chip trial: [expr {[llength $pins] / 4}] signal pins, each with a port on the die edge"

# Count the pins that an obstruction on their layer comes within spacing of
# The router joins a wire to a pin across an obstruction that overlaps the
# pin, so routing alone does not show a pin under an obstruction.
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_shapes 0
set obstructed {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr pin_shapes
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set x0 [expr {[$box xMin] - $space}]
      set y0 [expr {[$box yMin] - $space}]
      set x1 [expr {[$box xMax] + $space}]
      set y1 [expr {[$box yMax] + $space}]
      set layer_name [$layer getName]
      if {![dict exists $obstructions $layer_name]} {
        continue
      }
      foreach obstruction [dict get $obstructions $layer_name] {
        lassign $obstruction a0 b0 a1 b1
        if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
          lappend obstructed "[$mterm getName] on $layer_name at [format {%.3f %.3f} \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]"
          break
        }
      }
    }
  }
}
set file [open $out_dir/obstructed.txt w]
puts -nonewline $file [join [lmap pin $obstructed {string cat $pin "\n"}] ""]
close $file
puts "Chip trial: [llength $obstructed] of $pin_shapes pin shapes within spacing of an obstruction on their layer"
foreach pin [lrange $obstructed 0 19] {
  puts "  obstructed: $pin"
}

# Write the chip's DEF with the block at the centre and one net per pin
set def_file $out_dir/chip_trial.def
set file [open $def_file w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN chip_trial ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $file "COMPONENTS 1 ;\n  - u_block $design + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $file "PINS [expr {[llength $pins] / 4}] ;"
foreach {name direction layer box} $pins {
  lassign $box x0 y0 x1 y1
  set half_x [expr {($x1 - $x0) / 2}]
  set half_y [expr {($y1 - $y0) / 2}]
  puts $file "  - $name + NET $name + DIRECTION $direction + USE SIGNAL\n    + LAYER $layer\
    ( [expr {-$half_x}] [expr {-$half_y}] ) ( $half_x $half_y ) + FIXED ( [expr {$x0 + $half_x}] [expr {$y0 + $half_y}] ) N ;"
}
puts $file "END PINS"
puts $file "SPECIALNETS 2 ;\n  - VDD ( u_block VDD ) + USE POWER ;\n  - VSS ( u_block VSS ) + USE GROUND ;\nEND SPECIALNETS"
puts $file "NETS [expr {[llength $pins] / 4}] ;"
foreach {name direction layer box} $pins {
  puts $file "  - $name ( PIN $name ) ( u_block $name ) + USE SIGNAL ;"
}
puts $file "END NETS\nEND DESIGN"
close $file
read_def $def_file
set block [ord::get_db_block]

# Make the chip's tracks as the block has them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -x_offset 0.24 -y_pitch 0.42 -y_offset 0.21
}
make_tracks TopMetal1
make_tracks TopMetal2

# Drop TopVia2 from a TopMetal2 grid onto the taps
# Each tap row gets a VDD and a VSS strap across the block, both within the
# tap's 20 um, since the two rails' taps of a site share their height.
# Straps of 6 um with 6 um between them keep the 5 um that TopMetal2 needs
# between wide wires. A macro grid joins the straps to the block's TopMetal1
# pins, and the straps are kept whole, as the chip's grid runs on past the taps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name taps -macro -instances u_block -halo 0
set tap_rows {}
foreach {name use boxes} $supply_pins {
  foreach box $boxes {
    set bottom [expr {[lindex $box 2] / double($dbu)}]
    if {$bottom ni $tap_rows} {
      lappend tap_rows $bottom
    }
  }
}
set strap_width 6.0
set strap_spacing 6.0
foreach bottom [lsort -real $tap_rows] {
  add_pdn_stripe -grid taps -layer TopMetal2 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {$die_height / double($dbu)}] -offset [expr {$bottom + 1.0 + $strap_width / 2}] \
    -number_of_straps 1 -starts_with POWER
}
add_pdn_connect -grid taps -layers {TopMetal1 TopMetal2}
pdngen -skip_trim -dont_add_pins

# Route every signal net to its port
set_routing_layers -signal Metal1-TopMetal1
global_route -critical_nets_percentage 0
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
write_def $out_dir/chip_trial_routed.def

# Run the router's checker
set drc_file $out_dir/drc.rpt
file delete $drc_file
drt::check_drc -output_file $drc_file
if {![file exists $drc_file]} {
  puts "CHIP TRIAL FAILED: the router's checker wrote no $drc_file"
  exit 1
}
set file [open $drc_file]
set violations {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
    lappend violations $type
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    lset violations end [list [lindex $violations end] $sources]
  } elseif {[regexp {^\s*bbox = (.*)$} $line -> where]} {
    lset violations end [concat [lindex $violations end] [list $where]]
  } elseif {[string trim $line] ne ""} {
    puts "CHIP TRIAL FAILED: unparsed line in $drc_file ($line)"
    exit 1
  }
}
close $file
puts "Chip trial: [llength $violations] violations from the router's checker"
foreach violation [lrange $violations 0 19] {
  lassign $violation type sources where
  puts "  violation: $type, $sources at $where"
}

# Collect a net's wire shapes, each with the number of its wire item
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iter [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iter begin $wire
  set item 0
  while {[$iter next $shape]} {
    incr item
    if {![$shape isVia]} {
      lappend shapes [list $item [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    foreach box [$via getBoxes] {
      lappend shapes [list $item [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
        [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $shapes
}

# Tell whether two shapes on one layer touch
proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Tell whether a net's wire joins its block pin to its port
# The wire items that touch the pin are reached first, and every item that
# touches a reached one is reached in turn.
proc joined {net pin port} {
  set shapes [wire_shapes $net]
  set reached {}
  set grown 1
  while {$grown} {
    set grown 0
    foreach shape $shapes {
      set item [lindex $shape 0]
      if {[dict exists $reached $item]} {
        continue
      }
      set box [lrange $shape 1 end]
      set found [touches $box $pin]
      foreach other $shapes {
        if {$found} {
          break
        }
        if {[dict exists $reached [lindex $other 0]] && [touches $box [lrange $other 1 end]]} {
          set found 1
        }
      }
      if {$found} {
        dict set reached $item 1
        set grown 1
      }
    }
  }
  foreach shape $shapes {
    if {[dict exists $reached [lindex $shape 0]] && [touches [lrange $shape 1 end] $port]} {
      return 1
    }
  }
  return 0
}

# Count the nets whose wire does not join pin and port
set unrouted {}
foreach {name direction layer port} $pins {
  set net [$block findNet $name]
  set iterm [[$block findInst u_block] findITerm $name]
  set pin_box [$iterm getBBox]
  set pin [list $layer [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
  if {![joined $net $pin [concat $layer $port]]} {
    lappend unrouted $name
  }
}
puts "Chip trial: [llength $unrouted] of [expr {[llength $pins] / 4}] signal nets unrouted"
foreach name [lrange $unrouted 0 19] {
  puts "  unrouted: $name"
}

# Count the TopVia2 cuts on each tap
set tap_layer [$tech findLayer TopVia2]
set taps 0
set dry_taps {}
foreach {name use boxes} $supply_pins {
  set net [$block findNet $name]
  foreach box $boxes {
    lassign [lmap value [lrange $box 1 end] {expr {$value + $margin}}] x0 y0 x1 y1
    set cuts 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        foreach cut [$via getBoxes] {
          if {[$cut getTechLayer] eq $tap_layer && [$cut xMin] + $x >= $x0 && [$cut xMax] + $x <= $x1 &&
              [$cut yMin] + $y >= $y0 && [$cut yMax] + $y <= $y1} {
            incr cuts
          }
        }
      }
    }
    incr taps
    set centre [format "%.2f %.2f" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    puts "  tap $name at $centre: $cuts TopVia2 cuts"
    if {$cuts == 0} {
      lappend dry_taps "$name at $centre"
    }
  }
}
puts "Chip trial: [llength $dry_taps] of $taps taps without TopVia2"

# Pass only with every count at zero
if {[llength $violations] || [llength $unrouted] || [llength $dry_taps] || $taps == 0 || [llength $obstructed]} {
  puts "CHIP TRIAL FAILED: [llength $violations] violations, [llength $unrouted] unrouted nets,\
    [llength $dry_taps] of $taps taps without TopVia2, [llength $obstructed] pin shapes under obstructions"
  exit 1
}
puts "CHIP TRIAL PASSED: no violation, all [expr {[llength $pins] / 4}] signal nets routed,\
  TopVia2 on all $taps taps, every pin clear of obstructions"
