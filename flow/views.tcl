# Hand-off views

source flow/config.tcl
set out_dir [stage_dir views]
set check_dir [stage_dir views/check]
set_thread_count $threads
set step   $::env(VIEW_STEP)
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Write the abstract with the L on the OVERLAP layer
# The notch belongs to the chip, so the outline that the chip may not
# overlap is the L and not the bounding box.
if {$step eq "abstract"} {
  set lef_file $out_dir/$design.lef
  write_abstract_lef $lef_file
  set die [$block getDieArea]
  set width  [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set outline [format "POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
    $width $width [expr {$height / 2}] [expr {$width / 2}] [expr {$height / 2}] \
    [expr {$width / 2}] $height $height]
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file

  # Clip the obstructions to the L and leave out the chip's layers
  # The abstract's merged shapes reach over the notch and past the die edge,
  # and the notch's blockage on TopMetal2 comes out as an obstruction there.
  # TopMetal2 and TopVia2 belong to the chip, so the abstract must not name them.
  set chip_layers {TopVia2 TopMetal2}
  set notch_x [expr {$width / 2}]
  set notch_y [expr {$height / 2}]
  set clipped {}
  set in_obs 0
  set layer_line ""
  set skip_layer 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
      set layer_line $line
      set skip_layer [expr {$layer_name in $chip_layers}]
      continue
    }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend clipped $line
      continue
    }
    if {$skip_layer} {
      continue
    }
    foreach {left bottom right top} [list 0 0 $width $notch_y 0 $notch_y $notch_x $height] {
      set a0 [expr {max($x0, $left)}]
      set b0 [expr {max($y0, $bottom)}]
      set a1 [expr {min($x1, $right)}]
      set b1 [expr {min($y1, $top)}]
      if {$a1 > $a0 && $b1 > $b0} {
        # Name the layer ahead of its first shape that is kept
        if {$layer_line ne ""} {
          lappend clipped $layer_line
          set layer_line ""
        }
        lappend clipped [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $a0 $b0 $a1 $b1]
      }
    }
  }
  set lines $clipped
  set at [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$at >= 0} {
    set lines [linsert $lines [expr {$at + 1}] "      LAYER OVERLAP ;" "        $outline"]
  } else {
    set at [lsearch -regexp $lines "^END $design\\s*$"]
    set lines [linsert $lines $at "    OBS" "      LAYER OVERLAP ;" "        $outline" "    END"]
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  file copy -force $build_dir/final/$design.v $out_dir/$design.v
  file copy -force $build_dir/final/$design.spef $out_dir/$design.spef
  puts "View abstract written to $lef_file, with the L on OVERLAP"
  exit
}

# Read the corner alone
# Each corner is written in a session of its own, since with several
# corners loaded a view takes the slow clock-to-output.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_spef $build_dir/final/$design.spef

# Write the mode's constraints in full
# The port budgets come from the sign-off install's helper, which the chip's
# tools do not have. The timer writes them out as plain delays against the
# reference registers that the helper chose on this layout.
if {$step eq "sdc"} {
  set ::clock_tree_built 1
  read_sdc [set sdc_$mode]
  set_propagated_clock [all_clocks]
  set sdc_file $out_dir/${design}_$mode.sdc
  write_sdc -digits 6 $sdc_file

  # Record the slack for the read-back
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set file [open $check_dir/${mode}_slack.txt w]
  puts $file [format "setup %.6f\nhold %.6f" $setup $hold]
  close $file
  puts [format "View SDC for %s written to %s (worst setup %.3f ns, hold %.3f ns at %s)" \
    $mode $sdc_file $setup $hold $corner]
  exit
}

# Read the constraints without driving cells
# The model would otherwise count the port's driving cell into every arc.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

# Write the timing model
# The functional models keep their plain corner names.
set name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
write_timing_model -library_name $name $out_dir/$name.lib
puts "View Liberty for $mode at $corner written to $out_dir/$name.lib"
