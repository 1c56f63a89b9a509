// Scan flush bench

`timescale 1ns / 1ps

module scan_flush_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] line_rx_data = '0;
  logic [7:0] line_tx_data;
  logic [7:0] unused_outputs;
  logic [3:0] unused_mii_txd;
  logic [7:0] unused_tx_clk;
  logic [7:0] unused_tx_sync;
  int         cycles = 0;
  logic [31:0] pattern [8];

  pwe_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_rx_clk  (8'h00),
    .line_rx_sync (8'h00),
    .line_rx_data (line_rx_data),
    .line_tx_clk  (unused_tx_clk),
    .line_tx_sync (unused_tx_sync),
    .line_tx_data (line_tx_data),
    .mii_tx_clk   (1'b0),
    .mii_txd      (unused_mii_txd),
    .mii_tx_en    (unused_outputs[0]),
    .mii_rx_clk   (1'b0),
    .mii_rxd      (4'h0),
    .mii_rx_dv    (1'b0),
    .mii_rx_er    (1'b0),
    .spi_sclk     (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (unused_outputs[1]),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .bist_start   (1'b0),
    .bist_done    (unused_outputs[2]),
    .bist_fail    (unused_outputs[3])
  );

  // shift clock at 40 ns
  always #20.0 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) begin
      $display("SCAN FAIL: give +cycles=N");
      $finish;
    end

    // seed one pattern generator per chain
    for (int chain = 0; chain < 8; chain++)
      pattern[chain] = 32'hACE1_0000 + 32'(chain) * 32'h0101_0373 + 32'h1;

    // release the chip reset before shifting
    #100.0;
    rst_n = 1'b1;
    @(negedge clk);

    // shift: drive at each falling edge, sample 10 ns after the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        line_rx_data[chain] = pattern[chain][0];
        pattern[chain] = {pattern[chain][0], pattern[chain][31:1]} ^ (pattern[chain][0] ? 32'h0040_0006 : 32'h0);
      end
      @(posedge clk);
      #10.0;
      $display("SHIFT %0d %b %b", cycle, line_rx_data, line_tx_data);
      @(negedge clk);
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
