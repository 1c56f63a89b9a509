// Gating case: one gated flop, a gate held open and a flop on the root

module gating_case (clk, test_mode, enable, d, q);
 input clk;
 input test_mode;
 input enable;
 input d;
 output [2:0] q;
 wire clk_pad;
 wire clk_buffered;
 wire gated_clk;
 wire open_clk;
 wire clk_inverted;
 wire tie_high;

 sg13g2_IOPadIn \u_pad_clk.u_cell  (.p2c(clk_pad), .pad(clk));
 sg13g2_buf_2 root_buffer (.A(clk_pad), .X(clk_buffered));
 sg13g2_slgcp_1 \u_core.u_gate.u_cell  (.GATE(enable), .SCE(test_mode), .CLK(clk_buffered), .GCLK(gated_clk));
 sg13g2_tiehi tie (.L_HI(tie_high));
 sg13g2_slgcp_1 \u_core.u_open_gate.u_cell  (.GATE(tie_high), .SCE(test_mode), .CLK(clk_buffered), .GCLK(open_clk));
 sg13g2_inv_1 root_inverter (.A(clk_buffered), .Y(clk_inverted));
 sg13g2_dfrbpq_1 \u_core.u_unit.gated_q  (.CLK(gated_clk), .D(d), .RESET_B(tie_high), .Q(q[0]));
 sg13g2_dfrbpq_1 \u_core.u_unit.open_q  (.CLK(open_clk), .D(d), .RESET_B(tie_high), .Q(q[1]));
 sg13g2_dfrbpq_1 \u_core.u_sync.root_q  (.CLK(clk_inverted), .D(d), .RESET_B(tie_high), .Q(q[2]));
endmodule
