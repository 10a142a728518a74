# Dawsonite-VPC synthesis

set out_dir [lindex $argv 0]
set lanes [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out_dir
puts "synthesis: LANES=$lanes, [llength $rtl_files] files, output in $out_dir"

# Pin the thread count
set threads 4
if {[info exists env(THREADS)] && $env(THREADS) ne ""} {
  set threads $env(THREADS)
}
set_thread_count $threads

# Read the slow corner, the SRAM last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Read the technology and cell views for the wire estimate
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Bar the cells that the kit's flow keeps out of mapping
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# Read the design
read_rtl -top dawsonite_vpc -parameter LANES=$lanes {*}$rtl_files

# Read the functional constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The layout estimate follows the reset ports through the clear-to-output arcs of the reset synchronizers, which static timing leaves out. Cut those paths here, so that they do not set the aim of the whole clock.
set resets [get_ports {rst_n aresetn trst_n}]
set_false_path -from $resets -to [all_registers -data_pins]
set_false_path -from $resets -to [all_outputs]

# Keep the wrapped clock gates and root muxes as instantiated, also where a gate is always enabled
set_dont_touch [get_cells {*.u_icg *.u_mux}]

# Synthesize, keeping the stages for the equivalence check
puts "synthesis: mapping"
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

# Write the netlist and the constraints it was built for
write_netlist $out_dir/dawsonite_vpc.v
file delete -force $out_dir/constraints
file copy constraints $out_dir/constraints

# Report results, cells and the worst paths
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 -digits 3 > $out_dir/paths.txt
report_checks -path_count 200 -format end -digits 3 > $out_dir/endpoints.txt

# Count cells with and without buffers and ties
set total 0
set plain 0
set macros 0
set cell_area 0.0
set usage [open $out_dir/cell_usage.txt r]
foreach line [split [read $usage] "\n"] {
  if {[scan $line "%d %f %s" count area name] != 3 || $name eq "cells"} {
    continue
  }
  incr total $count
  if {$name eq $sram} {
    incr macros $count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^sg13g2_(buf|tiehi|tielo)} $name]} {
    incr plain $count
  }
}
close $usage
set summary [open $out_dir/cells.txt w]
puts $summary "LANES $lanes"
puts $summary "cells $total"
puts $summary "cells_without_buffers_ties $plain"
puts $summary "macros $macros"
puts $summary "standard_cell_area_um2 [format %.1f $cell_area]"
puts $summary "worst_setup_slack_ns [format %.3f [worst_slack -max]]"
close $summary
puts "synthesis: $total cells, $plain without buffers and ties, $macros macros, [format %.0f $cell_area] um2 of standard cells"
puts "synthesis: netlist $out_dir/dawsonite_vpc.v"
