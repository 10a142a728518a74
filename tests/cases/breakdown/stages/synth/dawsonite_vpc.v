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
 sg13g2_sdfrbpq_1 \u_stream_out.valid_q$_DFF_P_  (.CLK(clk), .D(valid_d), .Q(valid_q), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en));
 sg13g2_inv_1 _000001_ (.A(valid_q), .Y(valid_d));
 sg13g2_buf_1 _000002_ (.A(valid_q), .X(coef_tvalid));
endmodule
