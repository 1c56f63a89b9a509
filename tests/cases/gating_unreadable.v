// Gating case: behavioral code where a gate-level netlist belongs

module gating_case (clk, test_mode, enable, d, q);
 input clk;
 input test_mode;
 input enable;
 input d;
 output q;
 reg q;

 always @(posedge clk) if (enable) q <= d;
endmodule
