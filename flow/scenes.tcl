# Timing scenes and clock reports

# Read the corners and the modes, with the slow scenes
# Each functional mode is timed at the slow and the fast corner, each with
# the SRAM's own view. The fast scenes are added after the constraints are
# read against the tree, as the port budgets scan every scene's registers.
proc load_scenes {} {
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
  foreach mode $::place_modes {
    read_sdc -mode $mode [set ::sdc_$mode]
  }
  add_scenes slow $::place_modes
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_estimate_wires
}

# Add a corner's scenes
set ::scenes_defined {}
proc add_scenes {corner modes} {
  foreach mode $modes {
    if {"${mode}_$corner" ni $::scenes_defined} {
      set_mode $mode
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
      lappend ::scenes_defined ${mode}_$corner
    }
  }
  set_mode [lindex $modes 0]
}

# Read the constraints of every mode again, clocks propagated
# Shift mode joins here: its generated clocks at the root muxes would stop
# the tree builder.
proc reload_constraints {} {
  add_scenes slow $::repair_modes
  foreach mode $::repair_modes {
    read_sdc -mode $mode [set ::sdc_$mode]
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::repair_modes 0]
}

# Give the SRAM clock pins a larger hold uncertainty
# The margin is a flow setting only: sign-off keeps the SDC's 50 ps.
proc sram_hold_margin {} {
  foreach mode $::repair_modes {
    set_mode $mode
    set pins {}
    foreach macro [get_cells -filter "ref_name == $::sram_master" *] {
      lappend pins {*}[get_pins -of_objects $macro -filter "is_clock == 1"]
    }
    set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin}] $pins
  }
  set_mode [lindex $::repair_modes 0]
  puts "Hold margin of $::sram_hold_margin ns at [llength $pins] SRAM clock pins"
}

# Rising-edge register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $::sram_master || [string match *gcp* $master]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Mean late latency of a clock at its registers
proc mean_latency {clock} {
  set pins [register_clock_pins $clock]
  if {[llength $pins] == 0} {
    return 0.0
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Staging registers of a macro: those that take A_DOUT straight from a pin
proc staging_registers {macro} {
  set flops {}
  foreach out [get_pins -of_objects $macro -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set flop [get_cells -of_objects $load]
      if {[string match *df* [get_property $flop ref_name]]} {
        lappend flops $flop
      }
    }
  }
  return $flops
}

# Clock nets of staging registers clocked less than the lead after their macro
# A net that also clocks a macro is left alone.
proc staging_leaves_before_macro {} {
  set leaves {}
  foreach macro [get_cells -filter "ref_name == $::sram_master" *] {
    set macro_clock [get_property [get_pins -of_objects $macro -filter "name == A_CLK"] arrival_max_rise]
    foreach flop [staging_registers $macro] {
      set clock_pin [get_pins -of_objects $flop -filter "is_clock == 1"]
      if {[get_property $clock_pin arrival_max_rise] >= $macro_clock + $::staging_lead} {
        continue
      }
      set net [get_nets -of_objects $clock_pin]
      set macro_loads [get_pins -quiet -of_objects $net -filter "direction == input && is_clock == 1"]
      if {[lsearch -glob [lmap pin $macro_loads {get_property [get_cells -of_objects $pin] ref_name}] $::sram_master] >= 0} {
        continue
      }
      lappend leaves [get_full_name $net]
    }
  }
  return [lsort -unique $leaves]
}

# Put a buffer after the driver of each leaf that clocks staging registers early
# The buffers are kept from repair, which would otherwise resize them.
set ::staging_delays {}
proc delay_staging_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach delay $::staging_delays {
    unset_dont_touch $delay
  }
  for {set round 0} {$round < $::staging_rounds} {incr round} {
    set late_leaves [staging_leaves_before_macro]
    if {[llength $late_leaves] == 0} {
      break
    }
    foreach net_name $late_leaves {
      set driver [[[$block findNet $net_name] getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      lappend ::staging_delays [insert_buffer -net $net_name -buffer_cell $::staging_delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name staging_delay -net_name staging_clock]
    }
    detailed_placement
    estimate_parasitics -placement
    puts "Delayed [llength $late_leaves] staging register leaves in round $round"
  }
  foreach delay $::staging_delays {
    set_dont_touch $delay
  }
}

# Compare each macro's clock with its staging registers
# The macro's clock must not arrive after the earliest of them.
proc report_macro_clocks {file_name} {
  set report [open $file_name w]
  set worst 1e9
  foreach macro [get_cells -filter "ref_name == $::sram_master" *] {
    set macro_clock [get_property [get_pins -of_objects $macro -filter "name == A_CLK"] arrival_max_rise]
    set earliest 1e9
    set count 0
    foreach flop [staging_registers $macro] {
      set clock_pin [get_pins -of_objects $flop -filter "is_clock == 1"]
      set earliest [expr {min($earliest, [get_property $clock_pin arrival_max_rise])}]
      incr count
    }
    set lead [expr {$earliest - $macro_clock}]
    set worst [expr {min($worst, $lead)}]
    puts $report [format "macro %s clock_ns %.3f staging_registers %d earliest_staging_ns %.3f lead_ns %.3f" \
      [get_full_name $macro] $macro_clock $count $earliest $lead]
  }
  puts $report [format "worst_lead_ns %.3f" $worst]
  close $report
  puts [format "Macro clocks lead their staging registers by %.3f ns at least" $worst]
  return $worst
}

# Mean late arrival of a clock at its registers in one scene
# The pin property gives the worst over every scene, so the arrivals are
# read from the timer's report of the one scene.
proc scene_latency {clock scene} {
  set_mode [sta::scene_mode_name [sta::find_scene $scene]]
  set sum 0.0
  set count 0
  foreach pin [register_clock_pins $clock] {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 5 $pin
    set text [sta::redirect_string_end]
    if {[regexp "\\($clock \\^\\) r \[-0-9.e+\]+:(\[-0-9.e+\]+)" $text -> late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock at its registers in scene $scene"
  }
  return [expr {$sum / $count}]
}

# aclk's mean arrival less clk's, at the slow and the fast corner
proc aclk_gaps {} {
  set gaps {}
  foreach corner {slow fast} {
    if {![info exists ::clk_latency($corner)]} {
      set ::clk_latency($corner) [scene_latency clk func_$corner]
    }
    lappend gaps [expr {[scene_latency aclk func_$corner] - $::clk_latency($corner)}]
  }
  return $gaps
}

proc aclk_mismatch {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

# aclk's mean arrival at both corners
proc aclk_latencies {} {
  return [list [scene_latency aclk func_slow] [scene_latency aclk func_fast]]
}

# Parasitics of the routed wires from a SPEF file
# The session's extraction is written to the file and read back. A resized
# cell's nets lose their parasitics, and reading the file again gives them
# their routed wires back, so that a trial size is timed on the wires that
# it will drive: trials timed on estimated wires foretold the routed aclk
# match 23 to 53 ps early on release 3.0's closing run.
proc annotate_routed {file} {
  extract_for_spef
  write_spef $file
  read_spef $file
}

# Resize cells, time the routed wires and size the cells back
# changes: a list of instance and size pairs; measure: the command whose
# result is returned. The sized-back cells' nets are left without
# parasitics until the file is read again.
proc routed_trial {changes spef measure} {
  set masters {}
  foreach {name size} $changes {
    set inst [get_cells $name]
    lappend masters $inst [get_property $inst ref_name] [[[ord::get_db_block] findInst $name] isDoNotTouch]
    unset_dont_touch $inst
    replace_cell $inst $size
  }
  read_spef $spef
  set result [uplevel 1 $measure]
  foreach {inst master kept} $masters {
    replace_cell $inst $master
    if {$kept} {
      set_dont_touch $inst
    }
  }
  return $result
}

# Resize aclk's delay cells until its arrival matches clk's at both corners
# aclk's delay cells scale more from the fast to the slow corner than clk's
# tree, whose wires scale little, so no match at one corner holds at the
# other. Each round tries every delay cell in every size of the trim list,
# and the pairs of changes whose summed effects look best, and keeps the
# change that most lowers the larger of the two gaps. Each trial is timed on
# the routed wires of the SPEF file. Returns the changed instances, whose
# wires must be routed again; the session is extracted again at the end.
proc balance_aclk {rounds spef} {
  array unset ::clk_latency
  set block [ord::get_db_block]
  set delays [lsort [lmap inst [$block getInsts] {
    if {![string match aclk_trunk_* [$inst getName]]} continue
    $inst getName
  }]]
  read_spef $spef
  set gaps [aclk_gaps]
  puts [format "aclk against clk before the balance: slow %+.4f ns, fast %+.4f ns" {*}$gaps]
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {

    # Try each single change
    set singles {}
    foreach name $delays {
      set master [get_property [get_cells $name] ref_name]
      foreach size $::aclk_trim_cells {
        if {$size ne $master} {
          lappend singles [list $name $size] [routed_trial [list $name $size] $spef aclk_gaps]
        }
      }
    }
    set candidates $singles

    # Try the pairs whose summed changes look best
    set pairs {}
    foreach {first first_gaps} $singles {
      foreach {second second_gaps} $singles {
        if {[lindex $first 0] >= [lindex $second 0]} {
          continue
        }
        set sum [lmap gap $gaps one $first_gaps two $second_gaps {expr {$one + $two - $gap}}]
        lappend pairs [list [aclk_mismatch $sum] [concat $first $second]]
      }
    }
    foreach pair [lrange [lsort -real -index 0 $pairs] 0 [expr {$::aclk_trim_pairs - 1}]] {
      set change [lindex $pair 1]
      lappend candidates $change [routed_trial $change $spef aclk_gaps]
    }

    # Keep the best change
    set best [aclk_mismatch $gaps]
    set choice {}
    foreach {change trial_gaps} $candidates {
      if {[aclk_mismatch $trial_gaps] < $best - $::aclk_trim_step} {
        set best [aclk_mismatch $trial_gaps]
        set choice [list $change $trial_gaps]
      }
    }
    if {$choice eq {}} {
      break
    }
    lassign $choice change gaps
    foreach {name size} $change {
      set inst [get_cells $name]
      unset_dont_touch $inst
      replace_cell $inst $size
      set_dont_touch $inst
      lappend changed $name
      puts "aclk delay $name now $size"
    }
    puts [format "aclk against clk expected after round %d: slow %+.4f ns, fast %+.4f ns" $round {*}$gaps]
  }
  extract_routed
  return [lsort -unique $changed]
}

# Clock sink pins over a slew limit
# The sinks are the clock pins of registers, macros and clock gates. The
# slew is the worst over the session's scenes. Returns pin and slew pairs.
proc clock_slews_over {limit} {
  set over {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical *u_icg/CLK]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend over [get_full_name $pin] $slew
    }
  }
  return $over
}

# Worst slew at the loads of a net's driver
proc driver_load_slew {driver} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $driver] -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Upsize the drivers of clock sinks whose slew is over the limit
# Sign-off judges clock-pin slew at the typical corner; the flow times the
# slow one, where the same pin reads about 1.4 times as much on the flow's
# extraction. Each driver takes the smallest of the tree's buffer sizes
# that brings its loads under the limit on the routed wires of the SPEF
# file. Returns the resized instances, whose wires must be routed again.
proc repair_clock_slew {limit spef} {
  read_spef $spef
  set drivers {}
  foreach {pin slew} [clock_slews_over $limit] {
    set driver [get_full_name [get_cells -of_objects [get_pins -of_objects       [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]]]
    puts [format "Clock pin %s: slew %.3f ns over %.3f, driven by %s" $pin $slew $limit $driver]
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
  set resized {}
  foreach driver $drivers {
    set master [get_property [get_cells $driver] ref_name]
    set index [lsearch -exact $::cts_buffers $master]
    if {$index < 0} {
      puts "Clock slew: $driver is a $master, not one of the tree's buffers; left as it is"
      continue
    }
    set chosen {}
    foreach size [lrange $::cts_buffers [expr {$index + 1}] end] {
      set slew [routed_trial [list $driver $size] $spef [list driver_load_slew $driver]]
      puts [format "Clock slew: %s as %s gives %.3f ns" $driver $size $slew]
      set chosen $size
      if {$slew <= $limit} {
        break
      }
    }
    if {$chosen eq {}} {
      puts "Clock slew: $driver is the largest buffer already; left as it is"
      continue
    }
    set inst [get_cells $driver]
    set kept [[[ord::get_db_block] findInst $driver] isDoNotTouch]
    unset_dont_touch $inst
    replace_cell $inst $chosen
    if {$kept} {
      set_dont_touch $inst
    }
    lappend resized $driver
    puts "Clock slew: $driver now $chosen"
  }
  read_spef $spef
  return $resized
}

# Size aclk's trunk to clk's arrival at both corners
# Only the tree's own buffer sizes are tried, so that both trunks keep cells
# of one kind; each round keeps the single change that most lowers the
# larger of the two gaps. estimate: the command that times the wires again.
proc size_aclk_trunk {estimate} {
  set block [ord::get_db_block]
  set trunk_cells [lmap inst [$block getInsts] {
    if {![string match aclk_trunk_* [$inst getName]]} continue
    $inst getName
  }]
  foreach corner {slow fast} {
    set clk_at($corner) [scene_latency clk func_$corner]
  }
  for {set round 0} {$round < $::aclk_size_rounds} {incr round} {
    set gaps {}
    foreach corner {slow fast} {
      lappend gaps [expr {[scene_latency aclk func_$corner] - $clk_at($corner)}]
    }
    set mismatch [aclk_mismatch $gaps]
    puts [format "aclk against clk, size round %d: slow %+.4f ns, fast %+.4f ns" $round {*}$gaps]
    set best {}
    set best_mismatch 1e9
    foreach name $trunk_cells {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      foreach size $::cts_buffers {
        if {$size eq $master} continue
        unset_dont_touch $inst
        replace_cell $inst $size
        {*}$estimate
        set trial {}
        foreach corner {slow fast} {
          lappend trial [expr {[scene_latency aclk func_$corner] - $clk_at($corner)}]
        }
        if {[aclk_mismatch $trial] < $best_mismatch} {
          set best_mismatch [aclk_mismatch $trial]
          set best [list $name $size]
        }
        replace_cell $inst $master
        set_dont_touch $inst
      }
    }
    if {$best eq {} || $best_mismatch > $mismatch - $::aclk_trim_step} {
      {*}$estimate
      return
    }
    lassign $best name size
    set inst [get_cells $name]
    unset_dont_touch $inst
    replace_cell $inst $size
    set_dont_touch $inst
    {*}$estimate
    puts "aclk trunk $name now $size"
  }
}
