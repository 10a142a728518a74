set "::so::activity(clk)" {2.3e+08 0.5}
set "::so::activity(coef_tvalid)" {1e+06 0.5}
set "::so::activity(clkbuf_leaf_0_clk.A)" {2.3e+08 0.5}
set "::so::activity(clkbuf_0_clk.A)" {2.3e+08 0.5}
set "::so::activity(u_stream_out.valid_q\$_DFF_P_.CLK)" {2.3e+08 0.5}
set "::so::activity(u_stream_out.valid_q\$_DFF_P_.Q)" {1e+06 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
    }
}
