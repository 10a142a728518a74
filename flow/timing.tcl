# Timing of a stage in one mode

source flow/config.tcl
set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)
set out_dir [stage_dir $stage]
set_thread_count $threads

read_db $build_dir/$stage/$design.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc [set sdc_$mode]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -signal -layers $wire_rc_signal
set_wire_rc -clock -layers $wire_rc_clock

# Estimate wires from the placement
estimate_parasitics -placement

# Report setup at the slow corner, by path group
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set report [open $out_dir/timing_$mode.rpt w]
puts $report [format "mode %s" $mode]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set line [format "group {%s} worst_slack_ns %.3f endpoint %s" [$path path_group_name] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  puts $report $line
  puts "Timing of $stage in $mode: $line"
}
puts $report [format "wns_ns %.3f" [expr {min(0.0, $wns)}]]
puts $report [format "worst_slack_ns %.3f" [expr {$wns}]]
puts $report [format "tns_ns %.3f" [expr {$tns}]]
close $report
report_checks -path_delay max -group_path_count 10 -digits 3 > $out_dir/paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/hold_$mode.rpt
puts [format "Timing of %s in %s: worst slack %.3f ns, TNS %.3f ns" $stage $mode [expr {$wns}] [expr {$tns}]]
