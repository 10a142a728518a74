create_clock -name clk -period 8.696 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_pins {u_tap.test_mode_register/Q}]
