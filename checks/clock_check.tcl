# Clock arrivals at the port registers and the macros
#
# One session of the layout tool's timer for one mode and one corner, on a
# netlist with its SPEF, run by mk/clock.mk with the environment below.
# CLOCK_NETLIST, CLOCK_SPEF (optional), CLOCK_MODE, CLOCK_CORNER, CLOCK_REPORT,
# CLOCK_LIBS (the corner's Liberty files, space separated).
#
# It reports, for each clock, the insertion delay (least, mean and largest
# arrival) and the skew at the registers that take an input port or drive
# an output port, and at all registers. It fails where
#   - a macro's clock pin arrives after the earliest of its staging
#     registers (the registers that take its read data), or
#   - aclk's mean insertion delay at its registers differs from clk's by
#     more than CLOCK_MATCH_NS (aclk is clk divided by two outside the
#     block, with rising edges aligned at the pins),
# or where it finds no register of a clock that the mode must have.

set netlist $::env(CLOCK_NETLIST)
set mode    $::env(CLOCK_MODE)
set corner  $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
set match_ns [expr {[info exists ::env(CLOCK_MATCH_NS)] ? $::env(CLOCK_MATCH_NS) : 0.05}]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "clock check: FAIL: $message"
}

foreach lib $::env(CLOCK_LIBS) {
  if {![file exists $lib]} {
    puts "clock check: FAIL: Liberty $lib is missing"
    exit 1
  }
  read_liberty $lib
}
if {![file exists $netlist]} {
  puts "clock check: FAIL: netlist $netlist is missing"
  exit 1
}
read_verilog $netlist
link_design dawsonite_vpc
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts "clock check: FAIL: SPEF $::env(CLOCK_SPEF) is missing"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
}

# Late rising arrival at a clock pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}

# Clock pins of edge-triggered registers by clock name, macros and clock gates apart
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::sram_master || [string match *gcp* $master]} {
      continue
    }
    # all_registers follows the clock network through muxes that case
    # analysis holds, so the clocks that reach the pin decide
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock] < 0} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc summary {pins} {
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set report [open $report_file w]
puts $report "mode $mode corner $corner netlist $netlist"

# Port registers: those an input port reaches and those that reach an output port
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
puts $report "port_registers [dict size $port_cells]"

set means [dict create]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set pins [register_pins $clock]
  set port_pins {}
  foreach pin $pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  foreach {kind list} [list all $pins port $port_pins] {
    set stats [summary $list]
    if {$stats eq {}} {
      puts $report [format "clock %s %s_registers 0" $clock $kind]
      continue
    }
    lassign $stats count low mean high skew
    puts $report [format "clock %s %s_registers %d insertion_min_ns %.3f insertion_mean_ns %.3f insertion_max_ns %.3f skew_ns %.3f" \
      $clock $kind $count $low $mean $high $skew]
    if {$kind eq "all"} {
      dict set means $clock $mean
    }
  }
}

# aclk against clk
if {$mode ne "shift"} {
  foreach clock {clk aclk} {
    if {![dict exists $means $clock]} {
      fail "no register of $clock is clocked in mode $mode"
    }
  }
  if {[dict exists $means clk] && [dict exists $means aclk]} {
    set gap [expr {[dict get $means aclk] - [dict get $means clk]}]
    puts $report [format "aclk_minus_clk_ns %.3f limit_ns %.3f" $gap $match_ns]
    if {abs($gap) > $match_ns} {
      fail [format "aclk's mean insertion delay is %.3f ns from clk's, over %.3f ns" $gap $match_ns]
    }
  }
}

# Each macro's clock against its staging registers, in the modes that read them
if {$mode eq "shift"} {
  puts $report "failures [llength $failures]"
  close $report
  if {[llength $failures] > 0} {
    puts "clock check $mode $corner: FAIL ([llength $failures])"
    exit 1
  }
  puts "clock check $mode $corner: PASS"
  exit 0
}
set macros [get_cells -quiet -filter "ref_name == $sram_master" -hierarchical *]
if {[llength $macros] == 0} {
  fail "no macro $sram_master in the netlist"
}
set worst 1e9
foreach macro $macros {
  set macro_pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  set macro_clock [arrival $macro_pin]
  if {$macro_clock eq ""} {
    fail "[get_full_name $macro]/A_CLK has no clock arrival"
    continue
  }
  set earliest ""
  set count 0
  foreach out [get_pins -of_objects $macro -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set flop [get_cells -of_objects $load]
      if {![string match *df* [get_property $flop ref_name]]} {
        continue
      }
      set value [arrival [get_pins -of_objects $flop -filter "is_clock == 1"]]
      if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
        set earliest $value
      }
      incr count
    }
  }
  if {$count == 0} {
    fail "[get_full_name $macro] has no staging register on its read data"
    continue
  }
  set lead [expr {$earliest - $macro_clock}]
  set worst [expr {min($worst, $lead)}]
  puts $report [format "macro %s clock_ns %.3f staging_registers %d earliest_staging_ns %.3f lead_ns %.3f" \
    [get_full_name $macro] $macro_clock $count $earliest $lead]
  if {$lead < 0} {
    fail [format "%s clock arrives %.3f ns after its earliest staging register" [get_full_name $macro] [expr {-$lead}]]
  }
}
puts $report [format "worst_macro_lead_ns %.3f" $worst]
puts $report "failures [llength $failures]"
close $report

if {[llength $failures] > 0} {
  puts "clock check $mode $corner: FAIL ([llength $failures])"
  exit 1
}
puts "clock check $mode $corner: PASS"
exit 0
