# Read-back of a written SDC

source flow/config.tcl
set_thread_count $threads
set sdc_file    $::env(SDC_FILE)
set slack_file  $::env(SDC_SLACK)
set netlist     [expr {[info exists ::env(SDC_NETLIST)] ? $::env(SDC_NETLIST) : "$build_dir/views/$design.v"}]
set spef        [expr {[info exists ::env(SDC_SPEF)] ? $::env(SDC_SPEF) : "$build_dir/views/$design.spef"}]
set tolerance   0.001

proc fail {message} {
  puts "SDC read-back of $::sdc_file: FAIL: $message"
  exit 1
}

foreach file [list $sdc_file $slack_file $netlist $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# Refuse the helper's names in the text
set file [open $sdc_file]
set text [read $file]
close $file
foreach pattern {
  {(?:^|[;\[])\s*source\s}
  {\mat_mean_arrival\M}
  {\mmean_clock_arrival\M}
  {::clock_arrival}
  {/signoff/}
} {
  if {[regexp -line "^.*$pattern.*$" $text line]} {
    fail "a line calls on the sign-off helper: $line"
  }
}

# Read the block as the chip does, from the netlist and the SPEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Read the constraints, with any sourced file refused
# A constraint that still needs a file of the sign-off install would read
# here without a message, so every source is an error.
rename ::source ::source_file
proc ::source {args} {
  error "the constraints source [lindex $args end]"
}
utl::teeStringBegin
set status [catch {read_sdc $sdc_file} message]
set messages [utl::teeStringEnd]
rename ::source {}
rename ::source_file ::source
if {$status} {
  fail "read_sdc stopped: $message"
}
set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $messages]
if {[llength $faults]} {
  fail "[llength $faults] message(s) while reading, first: [lindex $faults 0]"
}
if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "the helper's procedures are defined after reading"
}

# Compare the worst slack with the session that wrote the file
set file [open $slack_file]
set recorded [read $file]
close $file
if {![regexp {setup\s+(\S+)} $recorded -> setup_written] || ![regexp {hold\s+(\S+)} $recorded -> hold_written]} {
  fail "$slack_file holds no setup and hold slack"
}
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set summary [format "worst setup %.3f ns (written %.3f), hold %.3f ns (written %.3f)" \
  $setup $setup_written $hold $hold_written]
if {abs($setup - $setup_written) > $tolerance || abs($hold - $hold_written) > $tolerance} {
  fail "slack differs from the writing session's: $summary"
}
puts "SDC read-back of $sdc_file: PASS, [llength [all_clocks]] clocks, $summary"
