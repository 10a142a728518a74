# Timing of the ECO's new arcs, one mode and one corner a session
# A session with several corners mixes their latencies on aclk, so each
# corner is timed alone.

source flow/config.tcl
set mode   $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set out    $::env(ECO_TIMING_OUT)
set_thread_count $threads

read_db $::env(ECO_TIMING_DB)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed

set report [open $out w]
puts $report "# mode $mode, corner $corner, [file tail $::env(ECO_TIMING_DB)], the flow's extraction"

# Report the worst path of a set, or its absence
proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts $::report [format "%-28s %-4s %9s  %s" $label $delay none "no path"]
    return
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $::report [format "%-28s %-4s %9.3f  %s -> %s" $label $delay [get_property $path slack] \
    [get_full_name $start] [get_full_name $end]]
}

# The new arcs
lassign $::env(ECO_TIMING_SPARES) flop nand mux clear_nand
worst "spare flop clear" max -to [get_pins $flop/RESET_B]
worst "spare flop clear" min -to [get_pins $flop/RESET_B]
foreach pin [list $nand/Y $mux/X $clear_nand/Y] {
  worst "through $pin" max -through [get_pins $pin]
  worst "through $pin" min -through [get_pins $pin]
}
worst "from $flop" max -from [get_pins $flop/CLK]
worst "from $flop" min -from [get_pins $flop/CLK]
close $report
puts "Timing of $mode at $corner written to $out"
