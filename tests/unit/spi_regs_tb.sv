// SPI register unit test

`timescale 1ns / 1ps

module spi_regs_tb;

  localparam int NUM_PW = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = !clk;

  // SPI pins as the board drives them
  logic pin_sclk = 1'b0;
  logic pin_cs_n = 1'b1;
  logic pin_mosi = 1'b0;
  logic pin_bist = 1'b0;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic bist_pin;

  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0010)
  ) u_pin_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pin_bist, pin_mosi, pin_cs_n, pin_sclk}),
    .q     ({bist_pin, spi_mosi, spi_cs_n, spi_sclk})
  );

  // Register branch gate as the clock control builds it, open in reset
  logic clock_request;
  logic reg_clock_on;
  logic reg_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_clock_on <= 1'b1;
    end else begin
      reg_clock_on <= clock_request;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (reg_clock_on),
    .test_enable (1'b0),
    .gclk        (reg_clk)
  );

  logic [47:0]             local_mac;
  logic [47:0]             peer_mac;
  logic [19:0]             tunnel_label;
  logic                    tunnel_enable;
  logic [7:0]              port_provision;
  logic [7:0]              port_t1_mode;
  logic [7:0][7:0]         port_idle_pattern;
  logic [7:0]              loop_enable;
  logic [7:0][31:0]        nco_nominal;
  logic [7:0][3:0]         loop_source_pw;
  logic [7:0]              loop_source_valid;
  logic [7:0][2:0]         loop_window;
  logic [7:0][4:0]         loop_history_len;
  logic [7:0][15:0]        loop_kp;
  logic [7:0][15:0]        loop_ki;
  logic [NUM_PW-1:0]       pw_enable;
  logic [NUM_PW-1:0][2:0]  pw_port;
  logic [NUM_PW-1:0][2:0]  pw_fpp_m1;
  logic [NUM_PW-1:0][6:0]  pw_depth;
  logic [NUM_PW-1:0][31:0] pw_ts_mask;
  logic [NUM_PW-1:0][19:0] pw_tx_label;
  logic [NUM_PW-1:0][19:0] pw_rx_label;
  logic [7:0]              port_soft_reset;
  logic                    loop_soft_reset;
  logic                    pkt_reset_request;
  logic                    pkt_reset_done = 1'b0;
  logic                    depkt_reset_request;
  logic                    depkt_reset_done = 1'b0;
  logic                    bist_request;
  logic                    bist_active = 1'b0;
  logic                    bist_done = 1'b0;
  logic                    bist_fail = 1'b0;
  logic [9:0]              bist_result = '0;
  logic [7:0][1:0]         port_state = '0;
  logic [7:0]              rx_los = '0;
  logic [7:0]              rx_lock = '0;
  logic [7:0][31:0]        freq_word = '0;
  logic [7:0]              loop_locked = '0;
  logic [7:0]              loop_holdover = '0;
  logic [7:0][15:0]        idle_frames = '0;
  logic [15:0]             tx_packets = 16'h1001;
  logic [15:0]             rx_packets = 16'h2002;
  logic [15:0]             rx_fcs_errors = 16'h3003;
  logic [15:0]             rx_discards = 16'h4004;
  logic [15:0]             rx_overflows = 16'h5005;
  logic [NUM_PW-1:0]       pw_locked = '0;
  logic [NUM_PW-1:0]       pw_r_bit = '0;
  logic [NUM_PW-1:0][15:0] pw_tx_packets = '0;
  logic [NUM_PW-1:0][15:0] pw_rx_packets = '0;
  logic [NUM_PW-1:0][15:0] pw_rx_late = '0;
  logic [NUM_PW-1:0][15:0] pw_rx_duplicates = '0;

  spi_regs #(
    .NUM_PW (NUM_PW)
  ) dut (.*);

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error at %0t: %s", $time, what);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // One 48-bit transaction at 10 MHz. Stop after the given number of
  // rising edges to cut it short.
  task automatic transfer(input logic read, input logic [14:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, input int edges = 48);
    logic [47:0] frame;
    frame = {read, address, wdata};
    rdata = '0;
    pin_cs_n = 1'b0;
    #50;
    for (int bit_index = 0; bit_index < edges; bit_index++) begin
      pin_mosi = frame[47 - bit_index];
      #50;
      pin_sclk = 1'b1;
      if (bit_index >= 16) begin
        rdata = {rdata[30:0], spi_miso_pin};
      end
      #50;
      pin_sclk = 1'b0;
    end
    #50;
    pin_cs_n = 1'b1;
    #100;
  endtask

  // The board sees miso through the output path, taken here as 12 ns
  logic spi_miso_pin;

  always @(spi_miso) begin
    spi_miso_pin <= #12 spi_miso;
  end

  task automatic write_reg(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b0, address, value, unused);
  endtask

  task automatic read_reg(input logic [14:0] address, output logic [31:0] value);
    transfer(1'b1, address, 32'h0, value);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_reg(address, value);
    check(value === expected, $sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Answer a BIST start as the BIST branch would
  always @(posedge clk) begin
    if (bist_request && !bist_active) begin
      repeat (3) @(posedge clk);
      bist_active <= 1'b1;
      repeat (3000) @(posedge clk);
      bist_active <= 1'b0;
      bist_done   <= 1'b1;
    end
  end

  task automatic wait_bist_over;
    int waited;
    waited = 0;
    while ((bist_request || bist_active) && waited < 5000) begin
      cycles(1);
      waited++;
    end
    check(waited < 5000, "BIST model finishes");
  endtask

  int soft_reset_cycles;
  logic [31:0] value;

  always @(posedge clk) begin
    if (port_soft_reset[5]) begin
      soft_reset_cycles++;
    end
  end

  initial begin
    soft_reset_cycles = 0;

    $display("spi_regs: reset values");
    cycles(5);
    rst_n = 1'b1;
    cycles(5);
    check(!spi_miso, "miso low while idle");
    expect_reg(15'h0000, 32'h5057_4531, "ID");
    expect_reg(15'h0102, 32'h048F_1C55, "NCO_NOMINAL of port 1");
    expect_reg(15'h0172, 32'h048F_1C55, "NCO_NOMINAL of port 8");
    expect_reg(15'h0130, 32'h0000_FF00, "PORT_CTRL of port 4");
    expect_reg(15'h0001, 32'h0, "GLOBAL_CTRL");

    $display("spi_regs: global registers");
    write_reg(15'h0004, 32'hFFFF_ABCD);
    write_reg(15'h0005, 32'h0102_0304);
    write_reg(15'h0006, 32'h1234_5678);
    write_reg(15'h0007, 32'h9ABC_DEF0);
    write_reg(15'h0008, 32'hFFFF_FFFF);
    expect_reg(15'h0004, 32'h0000_ABCD, "LOCAL_MAC_HI");
    expect_reg(15'h0005, 32'h0102_0304, "LOCAL_MAC_LO");
    expect_reg(15'h0006, 32'h0000_5678, "PEER_MAC_HI");
    expect_reg(15'h0007, 32'h9ABC_DEF0, "PEER_MAC_LO");
    expect_reg(15'h0008, 32'h800F_FFFF, "TUNNEL");
    check(local_mac == 48'hABCD_0102_0304, "local_mac output");
    check(peer_mac == 48'h5678_9ABC_DEF0, "peer_mac output");
    check(tunnel_enable && tunnel_label == 20'hFFFFF, "tunnel outputs");
    write_reg(15'h0000, 32'h0);
    expect_reg(15'h0000, 32'h5057_4531, "ID ignores writes");

    $display("spi_regs: counters and status");
    expect_reg(15'h0010, 32'h0000_1001, "TX_PACKETS");
    expect_reg(15'h0011, 32'h0000_2002, "RX_PACKETS");
    expect_reg(15'h0012, 32'h0000_3003, "RX_FCS_ERRORS");
    expect_reg(15'h0013, 32'h0000_4004, "RX_DISCARDS");
    expect_reg(15'h0014, 32'h0000_5005, "RX_OVERFLOWS");
    port_state[2]       = 2'd1;
    port_state[6]       = 2'd2;
    rx_los[2]           = 1'b1;
    rx_lock[2]          = 1'b1;
    freq_word[2]        = 32'hCAFE_F00D;
    loop_locked[2]      = 1'b1;
    loop_holdover[2]    = 1'b1;
    idle_frames[2]      = 16'hBEEF;
    bist_result         = 10'h2A5;
    pw_locked[7]        = 1'b1;
    pw_r_bit[7]         = 1'b1;
    pw_tx_packets[7]    = 16'h0707;
    pw_rx_packets[7]    = 16'h1717;
    pw_rx_late[7]       = 16'h2727;
    pw_rx_duplicates[7] = 16'h3737;
    pw_rx_late[11]      = 16'h4B4B;
    expect_reg(15'h0002, 32'h0040_0400, "GLOBAL_STATUS ports");
    expect_reg(15'h0003, 32'h0000_02A5, "BIST_RESULT");
    expect_reg(15'h0121, 32'h0000_000D, "PORT_STATUS of port 3");
    expect_reg(15'h0123, 32'hCAFE_F00D, "NCO_FREQ of port 3");
    expect_reg(15'h0126, 32'h0000_0003, "LOOP_STATUS of port 3");
    expect_reg(15'h0127, 32'h0000_BEEF, "IDLE_FRAMES of port 3");
    expect_reg(15'h0274, 32'h0000_0707, "PW_TX_PACKETS of pseudowire 7");
    expect_reg(15'h0275, 32'h0000_1717, "PW_RX_PACKETS of pseudowire 7");
    expect_reg(15'h0276, 32'h0000_2727, "PW_RX_LATE of pseudowire 7");
    expect_reg(15'h0277, 32'h0000_3737, "PW_RX_DUPLICATES of pseudowire 7");
    expect_reg(15'h0278, 32'h0000_0003, "PW_STATUS of pseudowire 7");
    expect_reg(15'h02B6, 32'h0000_4B4B, "PW_RX_LATE of pseudowire 11");

    $display("spi_regs: port registers");
    write_reg(15'h0112, 32'h036F_E45C);
    write_reg(15'h0114, 32'hFFFF_FFFF);
    write_reg(15'h0115, 32'h1234_5678);
    expect_reg(15'h0112, 32'h036F_E45C, "NCO_NOMINAL of port 2");
    expect_reg(15'h0114, 32'h001F_071F, "LOOP_CFG of port 2");
    expect_reg(15'h0115, 32'h1234_5678, "LOOP_GAIN of port 2");
    check(nco_nominal[1] == 32'h036F_E45C && loop_kp[1] == 16'h5678 && loop_ki[1] == 16'h1234,
          "port 2 outputs");
    check(loop_source_pw[1] == 4'hF && loop_source_valid[1] && loop_window[1] == 3'd7
          && loop_history_len[1] == 5'd31, "LOOP_CFG outputs");
    write_reg(15'h0110, 32'h0000_5A0B);
    expect_reg(15'h0110, 32'h0000_5A0B, "PORT_CTRL of port 2");
    check(port_provision[1] && port_t1_mode[1] && loop_enable[1] && port_idle_pattern[1] == 8'h5A,
          "PORT_CTRL outputs");

    $display("spi_regs: t1_mode changes only while the port is idle");
    write_reg(15'h0120, 32'h0000_FF03);
    expect_reg(15'h0120, 32'h0000_FF01, "PORT_CTRL of active port 3");
    port_state[2] = 2'd0;
    write_reg(15'h0120, 32'h0000_FF03);
    expect_reg(15'h0120, 32'h0000_FF03, "PORT_CTRL of idle port 3");

    $display("spi_regs: pseudowire registers and the freeze while enabled");
    write_reg(15'h0250, 32'hFFFF_FFFE);
    write_reg(15'h0251, 32'hFFFF_FFFF);
    write_reg(15'h0252, 32'hFFF1_2345);
    write_reg(15'h0253, 32'hFFF6_789A);
    expect_reg(15'h0250, 32'h007F_0770, "PW_CTRL of pseudowire 5");
    expect_reg(15'h0251, 32'hFFFF_FFFE, "PW_TS_MASK of pseudowire 5");
    expect_reg(15'h0252, 32'h0001_2345, "PW_TX_LABEL of pseudowire 5");
    expect_reg(15'h0253, 32'h0006_789A, "PW_RX_LABEL of pseudowire 5");
    write_reg(15'h0250, 32'h0010_0321);
    check(pw_enable[5] && pw_port[5] == 3'd2 && pw_fpp_m1[5] == 3'd3 && pw_depth[5] == 7'd16,
          "PW_CTRL written with enable");
    write_reg(15'h0251, 32'h0000_00F0);
    write_reg(15'h0252, 32'h0000_0001);
    write_reg(15'h0253, 32'h0000_0002);
    write_reg(15'h0250, 32'h0020_0451);
    expect_reg(15'h0250, 32'h0010_0321, "PW_CTRL frozen while enabled");
    expect_reg(15'h0251, 32'hFFFF_FFFE, "PW_TS_MASK frozen");
    expect_reg(15'h0252, 32'h0001_2345, "PW_TX_LABEL frozen");
    expect_reg(15'h0253, 32'h0006_789A, "PW_RX_LABEL frozen");
    write_reg(15'h0250, 32'h0020_0450);
    expect_reg(15'h0250, 32'h0010_0320, "disable keeps the other fields");
    write_reg(15'h0251, 32'h0000_00F0);
    expect_reg(15'h0251, 32'h0000_00F0, "PW_TS_MASK written after disable");

    $display("spi_regs: unlisted addresses");
    write_reg(15'h0009, 32'hFFFF_FFFF);
    expect_reg(15'h0009, 32'h0, "0x0009");
    write_reg(15'h0108, 32'hFFFF_FFFF);
    expect_reg(15'h0108, 32'h0, "port offset 8");
    write_reg(15'h0180, 32'hFFFF_FFFF);
    expect_reg(15'h0180, 32'h0, "port block 9");
    write_reg(15'h02C0, 32'hFFFF_FFFF);
    expect_reg(15'h02C0, 32'h0, "pseudowire 12");
    write_reg(15'h0259, 32'hFFFF_FFFF);
    expect_reg(15'h0259, 32'h0, "pseudowire offset 9");
    write_reg(15'h4000, 32'hFFFF_FFFF);
    expect_reg(15'h4000, 32'h0, "0x4000");
    check(pw_enable == '0 && port_provision == 8'h06, "no stray writes");

    $display("spi_regs: transaction cut short");
    transfer(1'b0, 15'h0005, 32'hDEAD_BEEF, value, 40);
    expect_reg(15'h0005, 32'h0102_0304, "LOCAL_MAC_LO after a cut write");

    $display("spi_regs: port soft reset");
    write_reg(15'h0150, 32'h0000_FF05);
    check(port_soft_reset[5], "port 6 in reset after the write");
    cycles(45);
    check(!port_soft_reset[5], "port 6 reset over");
    check(soft_reset_cycles >= 32 && soft_reset_cycles <= 34,
          $sformatf("port reset lasted %0d cycles", soft_reset_cycles));
    expect_reg(15'h0150, 32'h0000_FF01, "soft_reset bit clears, provision set");

    $display("spi_regs: loop reset");
    write_reg(15'h0001, 32'h0000_0008);
    check(loop_soft_reset, "loop reset running");
    cycles(45);
    check(!loop_soft_reset, "loop reset over");

    $display("spi_regs: packet engine resets wait for their handshake");
    write_reg(15'h0001, 32'h0000_0006);
    check(pkt_reset_request && depkt_reset_request, "engine resets requested");
    expect_reg(15'h0001, 32'h0000_0006, "GLOBAL_CTRL while running");
    cycles(300);
    check(pkt_reset_request && depkt_reset_request, "requests held");
    check(clock_request, "register clock held");
    pkt_reset_done = 1'b1;
    cycles(3);
    pkt_reset_done = 1'b0;
    check(!pkt_reset_request && depkt_reset_request, "packetizer reset done");
    depkt_reset_done = 1'b1;
    cycles(3);
    depkt_reset_done = 1'b0;
    expect_reg(15'h0001, 32'h0, "GLOBAL_CTRL after the resets");

    $display("spi_regs: BIST start by register and by pin");
    write_reg(15'h0001, 32'h0000_0001);
    check(bist_request || bist_active, "BIST asked for");
    expect_reg(15'h0001, 32'h0000_0001, "GLOBAL_CTRL while BIST runs");
    expect_reg(15'h0002, 32'h0040_0001, "GLOBAL_STATUS while BIST runs");
    write_reg(15'h0001, 32'h0000_0001);
    wait_bist_over();
    cycles(10);
    check(!bist_request && !bist_active, "BIST over, no second start");
    pin_bist = 1'b1;
    cycles(6);
    check(bist_request || bist_active, "pin edge starts BIST");
    wait_bist_over();
    cycles(10);
    check(!bist_request && !bist_active, "one run for one edge");
    pin_bist = 1'b0;
    cycles(10);
    check(!bist_request, "no start on the falling edge");

    $display("spi_regs: register branch sleeps when idle");
    cycles(10);
    check(!clock_request && !reg_clock_on, "branch clock off");
    check(!spi_miso, "miso low between transactions");

    if (errors == 0) begin
      $display("spi_regs PASS");
    end else begin
      $display("spi_regs FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
