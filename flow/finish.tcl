# Final design

source flow/config.tcl
set out_dir [stage_dir final]
set_thread_count $threads

read_db $build_dir/eco/$design.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# Check the layout before it is handed on
check_placement
check_antennas -report_file $out_dir/antenna.rpt

# Write the layout and the netlist
# The netlist leaves out the fill cells, which have no function.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells [lsort $fill_cells] $out_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells [lsort $fill_cells] $out_dir/${design}_power.v

# Extract the wires
# The kit's extraction rules hold one nominal model, so the slow and the
# fast timing views read the same SPEF.
extract_for_spef
write_spef $out_dir/$design.spef
puts "Final design written to $out_dir"
