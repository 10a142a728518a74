# Dawsonite-VPC functional mode

set constraint_mode func
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

# Hold test mode off at the TAP's test-mode register, so that the root muxes pass clk and aclk
set_case_analysis 0 [get_pins -of_objects [get_cells {u_tap.test_mode_q$*}] -filter "direction == output"]
# Hold the scan enable off
set_case_analysis 0 [get_ports scan_en]
# Hold the scan inputs too. The flops ignore their scan data pins while scan_en is 0, but the library's scan data check does not depend on the enable, so the tck inputs would otherwise be timed into clk flops.
set_case_analysis 0 [get_ports scan_in*]
# Hold memory BIST idle at the pair registers that drive A_BIST_EN and A_BIST_MEN, so that the macros' BIST pin checks are off
set_case_analysis 0 [get_pins -of_objects [get_cells {u_store.u_mbist.pair_enable*}] -filter "direction == output"]
# Same reason as the case above
set_case_analysis 0 [get_pins -of_objects [get_cells {u_store.u_mbist.pair_access*}] -filter "direction == output"]

source $constraint_dir/environment.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/crossings.sdc
