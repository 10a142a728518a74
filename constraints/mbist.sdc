# Dawsonite-VPC memory BIST mode

set constraint_mode mbist
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

# Hold test mode off at the TAP's test-mode register, so that the root muxes pass clk and aclk
set_case_analysis 0 [get_pins -of_objects [get_cells {u_tap.test_mode_q$*}] -filter "direction == output"]
# Hold the scan enable off
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs too. The flops ignore their scan data pins while scan_en is 0, but the library's scan data check does not depend on the enable, so the tck inputs would otherwise be timed into clk flops.
set_case_analysis 0 [get_ports scan_in*]
# Select the BIST ports of every macro at the pair registers that drive A_BIST_EN. Only one pair runs at a time, but any pair may, so all five are selected.
set_case_analysis 1 [get_pins -of_objects [get_cells {u_store.u_mbist.pair_enable*}] -filter "direction == output"]

source $constraint_dir/environment.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/crossings.sdc
