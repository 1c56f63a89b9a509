// Testbench component self-test

`timescale 1ns / 1ps

module pwe_tb_selftest;

  import pwe_tb_pkg::*;
  import pwe_ref_pkg::*;

  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic mii_tx_clk;
  logic mii_rx_clk;
  logic [3:0] mii_txd;
  logic mii_tx_en;
  logic [3:0] mii_rxd;
  logic mii_rx_dv;
  logic mii_rx_er;
  logic line_clk;
  logic line_sync;
  logic line_data;
  int errors = 0;

  spi_master u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  spi_reg_model u_registers (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  mii_phy u_phy (
    .tx_clk (mii_tx_clk),
    .txd    (mii_txd),
    .tx_en  (mii_tx_en),
    .rx_clk (mii_rx_clk),
    .rxd    (mii_rxd),
    .rx_dv  (mii_rx_dv),
    .rx_er  (mii_rx_er)
  );

  // port 1 line looped straight into its own monitor
  line_driver #(
    .PORT (1)
  ) u_driver (
    .line_clk  (line_clk),
    .line_sync (line_sync),
    .line_data (line_data)
  );

  line_monitor #(
    .PORT (1)
  ) u_monitor (
    .line_clk  (line_clk),
    .line_sync (line_sync),
    .line_data (line_data)
  );

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR: %s", $realtime, text);
    end
    else
      $display("[%0t] ok: %s", $realtime, text);
  endfunction

  // Send a frame on the MII transmit pins, preamble included
  task automatic send_tx(byte_queue_t frame);
    logic [7:0] value;
    for (int i = 0; i < 8 + frame.size(); i++) begin
      value = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : frame[i - 8];
      for (int half = 0; half < 2; half++) begin
        @(posedge mii_tx_clk);
        #(2.0);
        mii_tx_en = 1;
        mii_txd = half ? value[7:4] : value[3:0];
      end
    end
    @(posedge mii_tx_clk);
    #(2.0);
    mii_tx_en = 0;
    repeat (30)
      @(posedge mii_tx_clk);
  endtask

  // Collect the next frame that the far end sends back
  task automatic receive_rx(output byte_queue_t frame);
    logic [3:0] low;
    bit odd;
    frame.delete();
    odd = 0;
    while (mii_rx_dv !== 1'b1)
      @(posedge mii_rx_clk);
    while (mii_rx_dv === 1'b1) begin
      if (!odd)
        low = mii_rxd;
      else
        frame.push_back({mii_rxd, low});
      odd = !odd;
      @(posedge mii_rx_clk);
    end
    repeat (8)
      void'(frame.pop_front());
  endtask

  initial begin
    byte_queue_t known;
    byte_queue_t built;
    byte_queue_t looped;
    logic [31:0] data;
    logic [31:0] unused;
    mii_tx_en = 0;
    mii_txd = '0;
    u_phy.check_enable = 1;
    ref_model = new();
    $timeformat(-6, 3, " us", 12);

    // CRC-32 check value and a frame whose FCS was computed elsewhere
    for (int i = 0; i < 9; i++)
      known.push_back(8'h31 + i);
    check(frame_fcs(known, 0, 8) == 32'hCBF4_3926, "CRC-32 of 123456789 is CBF43926");
    ref_model.peer_mac = 48'h02_50_57_45_00_02;
    ref_model.local_mac = 48'h02_50_57_45_00_01;
    ref_model.pw_ctrl[0] = 32'h0000_0001;
    ref_model.pw_mask[0] = 32'hFFFF_FFFE;
    ref_model.pw_tx_label[0] = 20'd1000;
    ref_model.pw_rx_label[0] = 20'd2000;
    built = ref_model.build_packet(0, 5, 5, 0, 0, 0);
    check(built.size() == 64, "E1 bundle at one frame a packet is padded to 64 bytes");
    check({built[60], built[61], built[62], built[63]} == 32'h8FAC_58F8, "packet FCS matches the reference value F858AC8F");
    check({built[18], built[19], built[20], built[21]} == 32'h0023_0005, "control word carries length 35 and sequence 5");

    // SPI master against the register model, clear of the time-0 settings
    #(100.0);
    u_spi.write(3, 32'hCAFE_0003);
    u_spi.read(3, data);
    check(data == 32'hCAFE_0003, $sformatf("SPI write then read returns the data, %08h", data));
    u_spi.read(7, data);
    check(data == 32'h1000_0007, "SPI read of an untouched register");
    u_spi.transfer({1'b0, 15'd7}, 32'hDEAD_BEEF, unused, 40);
    u_spi.read(7, data);
    check(data == 32'h1000_0007, "SPI write cut after 40 clocks has no effect");

    // PHY model: good frame looped back with its addresses swapped
    fork
      send_tx(built);
      receive_rx(looped);
    join
    check(u_phy.tx_frames == 1 && ref_model.errors == 0, "PHY accepts a good 64-byte frame");
    check(looped.size() == 64, $sformatf("PHY sends the frame back, %0d bytes", looped.size()));
    check({looped[0], looped[1], looped[2], looped[3], looped[4], looped[5]} == 48'h02_50_57_45_00_01, "looped frame is addressed to the local MAC");
    check({looped[14], looped[15], looped[16][7:4]} == 20'd2000, "looped frame carries the receive label");
    check(frame_fcs(looped, 0, 59) == {looped[63], looped[62], looped[61], looped[60]}, "looped frame has a good FCS");

    // PHY model: short frame and bad FCS are rejected
    built[30] = ~built[30];
    send_tx(built);
    check(u_phy.tx_rejected == 1 && ref_model.errors == 1, "PHY rejects a frame with a bad FCS");
    for (int i = 0; i < 5; i++)
      void'(built.pop_back());
    ref_model.renew_fcs(built);
    send_tx(built);
    check(u_phy.tx_rejected == 2 && ref_model.errors == 2, "PHY rejects a 59-byte frame");

    // line driver into the monitor: framing and rate
    line_ppm[1] = 100.0;
    mon_enable[1] = 1;
    #(10000.0);
    mon_count_restart[1] = 1;
    #(500000.0);
    check(ref_model.errors == 2, "monitor finds the driver's framing and timeslot 0 good");
    check(mon_hz[1] > 2.048e6 * 1.00009 && mon_hz[1] < 2.048e6 * 1.00011, $sformatf("line clock measured at %0.1f Hz for 100 ppm", mon_hz[1]));
    check(mon_frame[1] >= 3, "monitor counted frames");

    if (errors == 0)
      $display("SELFTEST PASS");
    else
      $display("SELFTEST FAIL");
    $finish;
  end

endmodule
