// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage;
  logic released;

  // Assert at once, release two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Pass the pin straight through in test mode so scan controls the reset.
  // A kit cell keeps the select a plain mux: written as logic, synthesis
  // adds a term in which rst_n reaches the output without the select.
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
