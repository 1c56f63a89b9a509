// Petropolis-PWE chip top

module pwe_chip #(
  parameter int NUM_PW = 8
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire  [7:0] line_rx_clk,
  input  wire  [7:0] line_rx_sync,
  input  wire  [7:0] line_rx_data,
  output wire  [7:0] line_tx_clk,
  output wire  [7:0] line_tx_sync,
  output wire  [7:0] line_tx_data,

  input  wire        mii_tx_clk,
  output wire  [3:0] mii_txd,
  output wire        mii_tx_en,
  input  wire        mii_rx_clk,
  input  wire  [3:0] mii_rxd,
  input  wire        mii_rx_dv,
  input  wire        mii_rx_er,

  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_start,
  output wire        bist_done,
  output wire        bist_fail
);

  // core side of the pads
  logic       core_clk;
  logic       core_rst_n;
  logic [7:0] core_line_rx_clk;
  logic [7:0] core_line_rx_sync;
  logic [7:0] core_line_rx_data;
  logic [7:0] core_line_tx_clk;
  logic [7:0] core_line_tx_sync;
  logic [7:0] core_line_tx_data;
  logic [7:0] core_scan_out;
  logic [7:0] pad_line_tx_data;
  logic       core_mii_tx_clk;
  logic [3:0] core_mii_txd;
  logic       core_mii_tx_en;
  logic       core_mii_rx_clk;
  logic [3:0] core_mii_rxd;
  logic       core_mii_rx_dv;
  logic       core_mii_rx_er;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_test_mode;
  logic       core_scan_en;
  logic       core_bist_start;
  logic       core_bist_done;
  logic       core_bist_fail;

  // line port pads
  for (genvar port = 0; port < 8; port++) begin : line_pad
    pad_in u_rx_clk (
      .pad  (line_rx_clk[port]),
      .core (core_line_rx_clk[port])
    );
    pad_in u_rx_sync (
      .pad  (line_rx_sync[port]),
      .core (core_line_rx_sync[port])
    );
    pad_in u_rx_data (
      .pad  (line_rx_data[port]),
      .core (core_line_rx_data[port])
    );
    pad_out u_tx_clk (
      .core (core_line_tx_clk[port]),
      .pad  (line_tx_clk[port])
    );
    pad_out u_tx_sync (
      .core (core_line_tx_sync[port]),
      .pad  (line_tx_sync[port])
    );

    // scan chain output shares the transmit data pin
    assign pad_line_tx_data[port] = core_test_mode ? core_scan_out[port] : core_line_tx_data[port];

    pad_out u_tx_data (
      .core (pad_line_tx_data[port]),
      .pad  (line_tx_data[port])
    );
  end

  // MII pads
  pad_in u_pad_mii_tx_clk (
    .pad  (mii_tx_clk),
    .core (core_mii_tx_clk)
  );
  pad_in u_pad_mii_rx_clk (
    .pad  (mii_rx_clk),
    .core (core_mii_rx_clk)
  );
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : mii_pad
    pad_out u_txd (
      .core (core_mii_txd[bit_index]),
      .pad  (mii_txd[bit_index])
    );
    pad_in u_rxd (
      .pad  (mii_rxd[bit_index]),
      .core (core_mii_rxd[bit_index])
    );
  end
  pad_out u_pad_mii_tx_en (
    .core (core_mii_tx_en),
    .pad  (mii_tx_en)
  );
  pad_in u_pad_mii_rx_dv (
    .pad  (mii_rx_dv),
    .core (core_mii_rx_dv)
  );
  pad_in u_pad_mii_rx_er (
    .pad  (mii_rx_er),
    .core (core_mii_rx_er)
  );

  // clock, reset, SPI and test pads
  pad_in u_pad_clk (
    .pad  (clk),
    .core (core_clk)
  );
  pad_in u_pad_rst_n (
    .pad  (rst_n),
    .core (core_rst_n)
  );
  pad_in u_pad_spi_sclk (
    .pad  (spi_sclk),
    .core (core_spi_sclk)
  );
  pad_in u_pad_spi_cs_n (
    .pad  (spi_cs_n),
    .core (core_spi_cs_n)
  );
  pad_in u_pad_spi_mosi (
    .pad  (spi_mosi),
    .core (core_spi_mosi)
  );
  pad_out u_pad_spi_miso (
    .core (core_spi_miso),
    .pad  (spi_miso)
  );
  pad_in u_pad_test_mode (
    .pad  (test_mode),
    .core (core_test_mode)
  );
  pad_in u_pad_scan_en (
    .pad  (scan_en),
    .core (core_scan_en)
  );
  pad_in u_pad_bist_start (
    .pad  (bist_start),
    .core (core_bist_start)
  );
  pad_out u_pad_bist_done (
    .core (core_bist_done),
    .pad  (bist_done)
  );
  pad_out u_pad_bist_fail (
    .core (core_bist_fail),
    .pad  (bist_fail)
  );

  // supply pads: five core pairs, three I/O pairs
  for (genvar pair = 0; pair < 5; pair++) begin : core_supply
    pad_vdd u_vdd ();
    pad_vss u_vss ();
  end
  for (genvar pair = 0; pair < 3; pair++) begin : io_supply
    pad_iovdd u_iovdd ();
    pad_iovss u_iovss ();
  end

  pwe_core #(
    .NUM_PW (NUM_PW)
  ) u_core (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .line_rx_clk  (core_line_rx_clk),
    .line_rx_sync (core_line_rx_sync),
    .line_rx_data (core_line_rx_data),
    .line_tx_clk  (core_line_tx_clk),
    .line_tx_sync (core_line_tx_sync),
    .line_tx_data (core_line_tx_data),
    .scan_out     (core_scan_out),
    .mii_tx_clk   (core_mii_tx_clk),
    .mii_txd      (core_mii_txd),
    .mii_tx_en    (core_mii_tx_en),
    .mii_rx_clk   (core_mii_rx_clk),
    .mii_rxd      (core_mii_rxd),
    .mii_rx_dv    (core_mii_rx_dv),
    .mii_rx_er    (core_mii_rx_er),
    .spi_sclk     (core_spi_sclk),
    .spi_cs_n     (core_spi_cs_n),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .test_mode    (core_test_mode),
    .scan_en      (core_scan_en),
    .bist_start   (core_bist_start),
    .bist_done    (core_bist_done),
    .bist_fail    (core_bist_fail)
  );

endmodule
