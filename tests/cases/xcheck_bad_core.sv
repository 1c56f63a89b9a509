// Core with an unreset control output, the bad input of the X-check

module pwe_core #(
  parameter int NUM_PW = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] line_rx_clk,
  input  logic [7:0] line_rx_sync,
  input  logic [7:0] line_rx_data,
  output logic [7:0] line_tx_clk,
  output logic [7:0] line_tx_sync,
  output logic [7:0] line_tx_data,
  output logic [7:0] scan_out,
  input  logic       mii_tx_clk,
  output logic [3:0] mii_txd,
  output logic       mii_tx_en,
  input  logic       mii_rx_clk,
  input  logic [3:0] mii_rxd,
  input  logic       mii_rx_dv,
  input  logic       mii_rx_er,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail
);

  // the transmit enable holds itself and is never reset
  always_ff @(posedge mii_tx_clk)
    mii_tx_en <= mii_tx_en;

  assign line_tx_clk = '0;
  assign line_tx_sync = '0;
  assign line_tx_data = '0;
  assign scan_out = '0;
  assign mii_txd = '0;
  assign spi_miso = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;

endmodule
