# Hand-off views

source flow/config.tcl
set out_dir [stage_dir views]
set_thread_count $threads
set corner $::env(VIEW_CORNER)

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Write the abstract with the L on the OVERLAP layer
# The notch belongs to the chip, so the outline that the chip may not
# overlap is the L and not the bounding box.
if {$corner eq "abstract"} {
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

  # Clip the obstructions to the L
  # The abstract's merged shapes reach over the notch, which the chip uses.
  set notch_x [expr {$width / 2}]
  set notch_y [expr {$height / 2}]
  set clipped {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend clipped $line
      continue
    }
    foreach {left bottom right top} [list 0 0 $width $notch_y 0 $notch_y $notch_x $height] {
      set a0 [expr {max($x0, $left)}]
      set b0 [expr {max($y0, $bottom)}]
      set a1 [expr {min($x1, $right)}]
      set b1 [expr {min($y1, $top)}]
      if {$a1 > $a0 && $b1 > $b0} {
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

# Read the functional constraints without driving cells
# The model would otherwise count the port's driving cell into every arc.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell

# Write the timing model and the constraints it was made with
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_sdc $out_dir/$design.sdc
}
puts "View Liberty for $corner written to $out_dir/${design}_$corner.lib"
