# Dawsonite-VPC scan shift mode

set constraint_mode shift
set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc

# Hold test mode on at the TAP's test-mode register, so that tck drives every tree through the root muxes. The scan enable stays free, so that capture on tck is timed with the shift.
set_case_analysis 1 [get_pins -of_objects [get_cells {u_tap.test_mode_q$*}] -filter "direction == output"]

source $constraint_dir/environment.sdc
source $constraint_dir/ports.sdc
