# Dawsonite-VPC port budgets

source /opt/signoff/sdc.tcl

# Clock and budget of each interface
if {$constraint_mode eq "shift"} {
  set stream_clock tck_core
  set axi_clock tck_axi
  set scan_clock tck_core
  set matrix_budget 16.0
  set coefficient_budget 16.0
  set axi_budget 16.0
} else {
  set stream_clock clk
  set axi_clock aclk
  set scan_clock tck
  set matrix_budget 4.35
  set coefficient_budget 3.05
  set axi_budget 7.8
}

# Matrix stream
set outside [at_mean_arrival $stream_clock]
set matrix_inputs [get_ports {mat_tdata* mat_tvalid mat_tlast}]
set_input_delay {*}$outside -max $matrix_budget $matrix_inputs
set_input_delay {*}$outside -min 0.0 $matrix_inputs
set_output_delay {*}$outside -max $matrix_budget [get_ports mat_tready]
set_output_delay {*}$outside -min 0.0 [get_ports mat_tready]

# Coefficient stream
set coefficient_outputs [get_ports {coef_tdata* coef_tuser* coef_tvalid coef_tlast}]
set_input_delay {*}$outside -max $coefficient_budget [get_ports coef_tready]
set_input_delay {*}$outside -min 0.0 [get_ports coef_tready]
set_output_delay {*}$outside -max $coefficient_budget $coefficient_outputs
set_output_delay {*}$outside -min 0.0 $coefficient_outputs

# AXI4-Lite slave
set outside [at_mean_arrival $axi_clock]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Test access port, tdo launched on the falling edge
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 16.0 [get_ports tdo]
set_output_delay {*}$outside -min 0.0 [get_ports tdo]

# Scan chains and enable
set outside [at_mean_arrival $scan_clock]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {$constraint_mode ne "shift" && [llength [get_pins -quiet */SCD]] > 0} {
  # With scan_en held at 0 the chain ends only carry functional data to scan_out, which the tester reads in shift alone. The path runs from clk to a tck budget, so cut it in this mode. It exists only once the chains are stitched.
  set_false_path -to [get_ports scan_out*]
}

# Resets
set resets [get_ports {rst_n aresetn trst_n}]
set clear_pins [all_registers -async_pins]
# The resets assert asynchronously and are released through reset synchronizers, or in test mode reach the flops while the clocks stand still. Bound them to one core cycle at the clear pins and drop their hold checks.
set_max_delay -ignore_clock_latency 8.696 -from $resets -to $clear_pins
# Same reason as the bound above
set_false_path -hold -from $resets -to $clear_pins
