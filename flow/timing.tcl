# Timing of a stage in one mode

source flow/config.tcl
set stage $::env(TIMING_STAGE)
set mode  $::env(TIMING_MODE)
set out_dir [stage_dir $stage]
set_thread_count $threads

read_db $build_dir/$stage/$design.odb
set placed [expr {$stage eq "place"}]
set routed [expr {$stage ni {place cts}}]

# Read the corners: the slow one alone before the tree
set scene_corners [expr {$placed ? {slow} : $corners}]
foreach corner $scene_corners {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
if {!$placed} {
  set ::clock_tree_built 1
}
read_sdc -mode $mode [set sdc_$mode]
foreach corner $scene_corners {
  define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_estimate_wires

# Estimate or extract the wires
if {$routed} {
  extract_routed
} else {
  estimate_parasitics -placement
}

# Report setup at the slow corner, by path group
set slow_scene ${mode}_slow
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

# Report hold at each corner once the tree stands
if {!$placed} {
  foreach corner $scene_corners {
    set hold [sta::worst_slack -min -scene ${mode}_$corner]
    set hold_tns [sta::total_negative_slack -min -scene ${mode}_$corner]
    puts $report [format "hold_%s_worst_slack_ns %.3f" $corner $hold]
    puts $report [format "hold_%s_tns_ns %.3f" $corner $hold_tns]
    puts [format "Timing of %s in %s: hold at %s %.3f ns, TNS %.3f ns" $stage $mode $corner $hold $hold_tns]
  }
}
close $report
report_checks -path_delay max -group_path_count 10 -digits 3 > $out_dir/paths_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out_dir/hold_$mode.rpt
puts [format "Timing of %s in %s: worst slack %.3f ns, TNS %.3f ns" $stage $mode [expr {$wns}] [expr {$tns}]]
