# Scan flop swap

source flow/config.tcl
set out_dir [stage_dir scan]
set_thread_count $threads

read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
set db    [ord::get_db]

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[regexp $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# Find the flops to swap
set swaps {}
set kept [dict create]
set other_sequential 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} {
    if {[string match sg13g2_sdf* $master_name] || [string match sg13g2_dl* $master_name]} {
      incr other_sequential
    }
    continue
  }
  set pattern [scan_excluded [$inst getName]]
  if {$pattern ne ""} {
    dict lappend kept $pattern [$inst getName]
    continue
  }
  lappend swaps $inst
}

# Swap each for its scan twin, keeping name, place and nets
foreach inst $swaps {
  set name   [$inst getName]
  set master [$db findMaster [dict get $scan_swap [[$inst getMaster] getName]]]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
}

# Report the swap
set report [open $out_dir/scan_swap.rpt w]
puts $report "swapped [llength $swaps]"
dict for {pattern names} $kept {
  puts $report "kept [llength $names] $pattern"
  foreach name $names {
    puts $report "  $name"
  }
}
puts $report "other_sequential $other_sequential"
close $report
puts "Swapped [llength $swaps] flops for scan flops, kept [llength [concat {*}[dict values $kept]]] plain"

write_db $out_dir/$design.odb
write_def $out_dir/$design.def
