// Small scan netlist whose logic feeds only a memory

module atpg_blocked (clk, rst_n, scan_en, test_mode, scan_in, scan_out, a, b);
  input clk, rst_n, scan_en, test_mode, scan_in, a, b;
  output scan_out;
  wire q0, q1, q2, q3, n1, n2, n3, n4, one;
  wire [31:0] dout;

  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_nand2_1 u_n1 (.A(a), .B(q0), .Y(n1));
  sg13g2_xor2_1 u_n2 (.A(b), .B(q1), .X(n2));
  sg13g2_a21oi_1 u_n3 (.A1(n1), .A2(n2), .B1(q2), .Y(n3));
  sg13g2_nor2_1 u_n4 (.A(n3), .B(q3), .Y(n4));

  RM_IHPSG13_1P_256x32_c2_bm_bist u_memory (
    .A_CLK(clk), .A_MEN(one), .A_WEN(n4), .A_REN(n3), .A_DLY(one),
    .A_ADDR({n1, n2, n3, n4, q0, q1, q2, q3}), .A_DIN({28'd0, n1, n2, n3, n4}), .A_BM({one, one, one, one, one, one, one, one,
      one, one, one, one, one, one, one, one,
      one, one, one, one, one, one, one, one,
      one, one, one, one, one, one, one, one}),
    .A_DOUT(dout));

  sg13g2_sdfrbpq_1 u_f0 (.CLK(clk), .D(dout[0]), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 u_f1 (.CLK(clk), .D(dout[1]), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 u_f2 (.CLK(clk), .D(dout[2]), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_sdfrbpq_1 u_f3 (.CLK(clk), .D(dout[3]), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(q3));
  sg13g2_buf_1 u_so (.A(q3), .X(scan_out));
endmodule
