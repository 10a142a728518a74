module dawsonite_vpc (clk, rst_n, scan_en, scan_in, coef_tvalid);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output coef_tvalid;
 wire valid_d;
 wire valid_q;
 wire clk_root;
 wire clk_leaf;
 wire hold_d;
 sg13g2_sdfrbpq_1 \u_stream_out.valid_q$_DFF_P_  (.CLK(clk_leaf), .D(hold_d), .Q(valid_q), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en));
 sg13g2_inv_2 _000001_ (.A(valid_q), .Y(valid_d));
 sg13g2_buf_1 mystery1 (.A(valid_d), .X(hold_d));
 sg13g2_buf_4 output1 (.A(valid_q), .X(coef_tvalid));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clk_root));
 sg13g2_buf_2 clkbuf_leaf_0_clk (.A(clk_root), .X(clk_leaf));
 sg13g2_antennanp ANTENNA_1 (.A(valid_d));
endmodule
