// Small scan netlist for the pattern generator's own tests

module atpg_small (clk, rst_n, scan_en, test_mode, scan_in, scan_out, a, b, c, y, z);
  input clk, rst_n, scan_en, test_mode, scan_in, a, b, c;
  output scan_out, y, z;
  wire q0, q1, q2, q3, q4, q5, d0, d1, d2, d3, d4, d5, n1, n2, n3, n4, gclk, enable, tie, mode_n;

  sg13g2_tielo u_tie (.L_LO(tie));
  sg13g2_inv_1 u_mode (.A(test_mode), .Y(mode_n));
  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gclk));
  sg13g2_or2_1 u_enable (.A(q5), .B(a), .X(enable));

  sg13g2_nand2_1 u_n1 (.A(a), .B(q0), .Y(n1));
  sg13g2_xor2_1 u_n2 (.A(b), .B(q1), .X(n2));
  sg13g2_a21oi_1 u_n3 (.A1(n1), .A2(n2), .B1(q2), .Y(n3));
  sg13g2_mux2_1 u_n4 (.A0(q3), .A1(c), .S(q4), .X(n4));
  sg13g2_nor2_1 u_d0 (.A(n3), .B(tie), .Y(d0));
  sg13g2_buf_1 u_d1 (.A(n4), .X(d1));
  sg13g2_and2_1 u_d2 (.A(n1), .B(mode_n), .X(d2));
  sg13g2_inv_1 u_d3 (.A(n2), .Y(d3));
  sg13g2_nand2_1 u_d4 (.A(q1), .B(q4), .Y(d4));
  sg13g2_xnor2_1 u_d5 (.A(q3), .B(b), .Y(d5));
  sg13g2_buf_1 u_y (.A(n3), .X(y));
  sg13g2_inv_1 u_z (.A(n4), .Y(z));

  sg13g2_sdfrbpq_1 u_f0 (.CLK(clk), .D(d0), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(q0));
  sg13g2_sdfrbpq_1 u_f1 (.CLK(clk), .D(d1), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(q1));
  sg13g2_sdfrbpq_1 u_f2 (.CLK(gclk), .D(d2), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .Q(q2));
  sg13g2_sdfrbpq_1 u_f3 (.CLK(gclk), .D(d3), .RESET_B(rst_n), .SCD(q2), .SCE(scan_en), .Q(q3));
  sg13g2_sdfrbpq_1 u_f4 (.CLK(clk), .D(d4), .RESET_B(rst_n), .SCD(q3), .SCE(scan_en), .Q(q4));
  sg13g2_sdfrbpq_1 u_f5 (.CLK(clk), .D(d5), .RESET_B(rst_n), .SCD(q4), .SCE(scan_en), .Q(q5));
  sg13g2_buf_1 u_so (.A(q5), .X(scan_out));
endmodule
