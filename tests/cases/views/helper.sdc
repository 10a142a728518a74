create_clock -name clk -period 8.696 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay {*}[at_mean_arrival clk] -max 4.35 [get_ports mat_tvalid]
