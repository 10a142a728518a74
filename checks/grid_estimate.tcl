# Grid drop and currents before routing

# Take the inputs
set def_file      $::env(GRID_DEF)
set activity_file $::env(GRID_ACTIVITY)
set out_dir       $::env(GRID_OUT)
set supply        [expr {[info exists ::env(GRID_SUPPLY)] ? $::env(GRID_SUPPLY) : 1.2}]
set threads       [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set kit_dir       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master   RM_IHPSG13_1P_512x64_c2_bm_bist
file mkdir $out_dir/ir
set_thread_count $threads

# Read the placed layout at the typical corner
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_def $def_file
read_sdc constraints/func.sdc

# Estimate wires from the placement
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Apply the workload's activity
# The sign-off run's activity file keeps its values in the namespace so,
# which must exist before the file is sourced.
# Its setters take transitions a second, and set_power_activity takes them
# a nanosecond, the libraries' time unit.
puts "Reading activity from $activity_file"
namespace eval ::so {}
namespace eval ::sta {}
proc ::sta::set_power_pin_activity {pin density duty} {
  ::set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  ::set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $activity_file
report_power > $out_dir/power.rpt
report_power -format json > $out_dir/power.json
puts "Power report written to $out_dir/power.rpt"

# Feed each net at its own tap pins
# Sources are written from the DEF's pins, so that they follow the outline
# of whichever netlist was placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set sources [open $out_dir/ir/$net_name.sources.csv w]
  set taps [open $out_dir/ir/$net_name.taps.csv w]
  puts $taps "x_um,y_um"
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        puts $taps [format "%.3f,%.3f" $x $y]
      }
    }
  }
  close $sources
  close $taps
}

# Solve each net
foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  puts "Solving $net_name"
  analyze_power_grid -net $net_name -vsrc $out_dir/ir/$net_name.sources.csv -enable_em \
    -voltage_file $out_dir/ir/$net_name.voltage.csv -em_outfile $out_dir/ir/$net_name.current.csv
}
puts "Grid estimate written to $out_dir/ir"
