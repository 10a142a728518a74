# Port timing of a Liberty model or of the block

source flow/config.tcl
set_thread_count $threads
set side   $::env(MODEL_SIDE)
set mode   $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set out_file $::env(MODEL_OUT)
set views_dir $build_dir/views
set check_dir [stage_dir views/check]

proc fail {message} {
  puts "Model timing $::side $::mode $::corner: FAIL: $message"
  exit 1
}

# Interfaces and their clocks in each mode
set interfaces(func) {
  mat   clk  {mat_*}
  coef  clk  {coef_*}
  s_axi aclk {s_axi_*}
  tap   tck  {tms tdi tdo}
}
set interfaces(shift) {
  test  tck  {tms tdi tdo scan_en scan_in* scan_out*}
}
if {![info exists interfaces($mode)]} {
  fail "no interfaces for mode $mode"
}

# Lines of the mode's written constraints, continuations joined
set sdc_file $views_dir/${design}_$mode.sdc
set lib_name [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
set model_lib $views_dir/$lib_name.lib
foreach file [list $sdc_file $model_lib $views_dir/$design.lef $build_dir/final/$design.v $build_dir/final/$design.spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}
set file [open $sdc_file]
set sdc_lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file

# Write the lines whose command is in the list, or else those whose command is not
proc filter_sdc {lines commands keep out_file} {
  set file [open $out_file w]
  foreach line $lines {
    set command [lindex [split [string trim $line]] 0]
    if {($command in $commands) == $keep} {
      puts $file $line
    }
  }
  close $file
}

# Read the model in a one-instance wrapper
# The wrapper has the block's ports, taken from the abstract, and the mode's
# clocks, loads and derates. Both sides keep the 5% derates, as the chip will
# time the model with them. The model's setup and hold checks already hold
# them, and its delay arcs take them at the wrapper. Clock uncertainty is
# left out on both sides.
if {$side eq "model"} {
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  read_liberty $model_lib
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "the abstract has no macro $design"
  }
  set buses [dict create]
  foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base [list $index $direction]
    } else {
      dict set buses $name [list [list {} $direction]]
    }
  }
  set wrapper $check_dir/wrapper_${mode}_$corner.v
  set file [open $wrapper w]
  puts $file "module wrapper ([join [dict keys $buses] {, }]);"
  foreach {base bits} $buses {
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq {}} {
      puts $file "  $direction $base;"
    } else {
      set indices [lmap bit $bits {lindex $bit 0}]
      puts $file "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
  }
  puts $file "  $design u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design wrapper
  filter_sdc $sdc_lines {create_clock set_load set_timing_derate} 1 $check_dir/model_${mode}_$corner.sdc
  read_sdc $check_dir/model_${mode}_$corner.sdc

  # Propagate the clocks, so that the model's clock tree arcs count
  set_propagated_clock [all_clocks]
} elseif {$side eq "block"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_verilog $build_dir/final/$design.v
  link_design $design
  read_spef $build_dir/final/$design.spef
  filter_sdc $sdc_lines {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty} 0 \
    $check_dir/block_${mode}_$corner.sdc
  read_sdc $check_dir/block_${mode}_$corner.sdc
} else {
  fail "side $side is neither model nor block"
}

# Time every port against its clock at zero delay
set groups {}
foreach {interface clock patterns} $interfaces($mode) {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay 0 -clock [get_clocks $clock] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock [get_clocks $clock] $outputs
  }
  lappend groups $interface $inputs $outputs
}

# Time of the clock edge that launched a path
proc launch_edge {path_end} {
  set tag [[$path_end path] tag]
  if {![regexp {[\^v]m(?:ax|in) (\S+) ([\^v])} $tag -> clock_name edge]} {
    fail "no launching clock in the tag '$tag'"
  }
  set waveform [[lindex [get_clocks $clock_name] 0] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
}

# Write each port's setup and hold, or clock-to-output, at its worst path
set file [open $out_file w]
foreach {interface inputs outputs} $groups {
  foreach port $inputs {
    set name [get_full_name $port]
    foreach kind {max min} quantity {setup hold} {
      set worst ""
      foreach path [find_timing_paths -from $port -path_delay $kind -group_path_count 20 -endpoint_path_count 1] {
        if {[get_property [get_property $path endpoint] is_port]} {
          continue
        }
        set capture [sta::time_sta_ui [$path target_clk_time]]
        set slack [get_property $path slack]
        set value [expr {$kind eq "max" ? $capture - $slack : -$slack - $capture}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts $file [format "%s %s %s %.4f" $interface $quantity $name $worst]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    foreach kind {max min} quantity {output_max output_min} {
      set worst ""
      foreach path [find_timing_paths -to $port -path_delay $kind -group_path_count 20 -endpoint_path_count 1] {
        if {[get_property [get_property $path startpoint] is_port]} {
          continue
        }
        set value [expr {[sta::time_sta_ui [$path data_arrival_time]] - [launch_edge $path]}]
        if {$worst eq "" || ($kind eq "max" ? $value > $worst : $value < $worst)} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts $file [format "%s %s %s %.4f" $interface $quantity $name $worst]
      }
    }
  }
}
close $file
puts "Model timing $side $mode $corner written to $out_file"
