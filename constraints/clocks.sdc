# Dawsonite-VPC clocks

# Test clock
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

if {$constraint_mode eq "shift"} {
  # Name tck again behind each root mux, where it drives the core and AXI trees in test mode. Port budgets then count from the registers of those trees, not from the short TAP tree, which arrives earlier.
  create_generated_clock -name tck_core -source [get_ports tck] -divide_by 1 [get_pins u_core_clock_mux.u_mux/X]
  # Same for the AXI tree
  create_generated_clock -name tck_axi -source [get_ports tck] -divide_by 1 [get_pins u_axi_clock_mux.u_mux/X]
  set_clock_uncertainty -setup 1.2 [get_clocks {tck_core tck_axi}]
  set_clock_uncertainty -hold 0.05 [get_clocks {tck_core tck_axi}]
} else {
  # Core clock
  create_clock -name clk -period 8.696 [get_ports clk]
  set_clock_uncertainty -setup 0.261 [get_clocks clk]
  set_clock_uncertainty -hold 0.05 [get_clocks clk]

  # AXI clock, clk divided by two outside the block with rising edges aligned, so clk and aclk are timed as one synchronous pair
  create_clock -name aclk -period 17.392 -waveform {0.0 8.696} [get_ports aclk]
  set_clock_uncertainty -setup 0.522 [get_clocks aclk]
  set_clock_uncertainty -hold 0.05 [get_clocks aclk]
}
