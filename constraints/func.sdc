# Dawsonite-VPC functional mode

set constraint_mode func
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

# Hold test mode off at the TAP's test-mode register, so that the root muxes pass clk and aclk
set_case_analysis 0 [get_pins -of_objects [get_cells {u_tap.test_mode$*}] -filter "direction == output"]
# Hold the scan enable off
set_case_analysis 0 [get_ports scan_en]
# Hold memory BIST idle at the register that drives the macros' BIST select
set_case_analysis 0 [get_pins -of_objects [get_cells {u_store.bist_enable$*}] -filter "direction == output"]

source $constraint_dir/environment.sdc
source $constraint_dir/ports.sdc
source $constraint_dir/crossings.sdc
