// Packetizer unit test

`timescale 1ns / 1ps

module packetizer_tb;

  localparam int NUM_PW = 12;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    bist_active = 1'b0;
  logic [NUM_PW-1:0]       tx_ready = '0;
  logic [NUM_PW-1:0][3:0]  tx_first_frame;
  logic [NUM_PW-1:0][15:0] tx_seq;
  logic                    sent_valid;
  logic                    sent_ready;
  logic [3:0]              sent_pw;
  logic [NUM_PW-1:0][2:0]  pw_port;
  logic [NUM_PW-1:0][2:0]  pw_fpp_m1;
  logic [NUM_PW-1:0][31:0] pw_ts_mask;
  logic [NUM_PW-1:0][19:0] pw_tx_label;
  logic [NUM_PW-1:0]       pw_r_bit;
  logic [7:0]              port_t1_mode;
  logic [7:0]              port_l_bit;
  logic [47:0]             local_mac = 48'h02_11_22_33_44_55;
  logic [47:0]             peer_mac = 48'h02_AA_BB_CC_DD_EE;
  logic [19:0]             tunnel_label = 20'hABCDE;
  logic                    tunnel_enable = 1'b0;
  logic                    asm_rd_valid;
  logic                    asm_rd_ready;
  logic [8:0]              asm_rd_addr;
  logic [63:0]             asm_rd_rdata;
  logic                    asm_rd_rdata_valid;
  logic                    txf_valid;
  logic                    txf_ready;
  logic [7:0]              txf_data;
  logic                    txf_last;
  logic [15:0]             tx_packets;
  logic                    busy;

  int errors = 0;
  int asm_busy_percent = 0;
  int fifo_busy_percent = 0;

  packetizer dut (.*);

  // Check that the unit stays still whenever it is not busy and has no
  // packet offered, as a stopped clock would keep it
  logic idle_before = 1'b0;

  always @(posedge clk) begin
    if (idle_before && (busy || txf_valid || sent_valid || asm_rd_valid)) begin
      errors++;
      $display("  error: packetizer moved with no request and no busy");
    end
    idle_before <= rst_n && !busy && tx_ready == '0;
  end

  always #4.3475 clk = !clk;

  // Assembly buffer contents are a function of the address
  function automatic logic [7:0] asm_byte(input int port, input int ring, input int timeslot);
    return 8'(port * 71 + ring * 13 + timeslot * 5 + 3);
  endfunction

  logic [63:0] read_pipe [2];
  logic        valid_pipe [2];
  always @(posedge clk) begin
    valid_pipe[1] <= valid_pipe[0];
    read_pipe[1]  <= read_pipe[0];
    valid_pipe[0] <= asm_rd_valid && asm_rd_ready;
    for (int lane = 0; lane < 8; lane++) begin
      read_pipe[0][8 * lane +: 8] <= asm_byte(int'(asm_rd_addr[8:6]), int'(asm_rd_addr[5:2]), int'(asm_rd_addr[1:0]) * 8 + lane);
    end
    asm_rd_ready <= ($urandom % 100) >= asm_busy_percent;
    txf_ready    <= ($urandom % 100) >= fifo_busy_percent;
    sent_ready   <= ($urandom % 2) == 0;
  end
  assign asm_rd_rdata       = read_pipe[1];
  assign asm_rd_rdata_valid = valid_pipe[1];

  initial begin
    valid_pipe[0] = 1'b0;
    valid_pipe[1] = 1'b0;
  end

  // Independent bitwise CRC-32
  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      if (value[0] ^ data[bit_number]) begin
        value = (value >> 1) ^ 32'hEDB88320;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // Expected frame of a pseudowire, from the destination address to the FCS
  task automatic expected_frame(input int pw, output logic [7:0] frame [$]);
    logic [31:0] mask;
    logic [31:0] crc;
    int          payload;
    int          length;
    int          port;
    frame.delete();
    port = int'(pw_port[pw]);
    mask = pw_ts_mask[pw] & (port_t1_mode[port] ? 32'h01FF_FFFE : 32'hFFFF_FFFE);
    payload = $countones(mask) * (int'(pw_fpp_m1[pw]) + 1);
    length  = payload + 4 < 64 ? payload + 4 : 0;
    for (int index = 5; index >= 0; index--) frame.push_back(peer_mac[8 * index +: 8]);
    for (int index = 5; index >= 0; index--) frame.push_back(local_mac[8 * index +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'h47);
    if (tunnel_enable) begin
      frame.push_back(tunnel_label[19:12]);
      frame.push_back(tunnel_label[11:4]);
      frame.push_back({tunnel_label[3:0], 4'h0});
      frame.push_back(8'hFF);
    end
    frame.push_back(pw_tx_label[pw][19:12]);
    frame.push_back(pw_tx_label[pw][11:4]);
    frame.push_back({pw_tx_label[pw][3:0], 4'h1});
    frame.push_back(8'hFF);
    frame.push_back({4'h0, port_l_bit[port], pw_r_bit[pw], 2'b00});
    frame.push_back(8'(length));
    frame.push_back(tx_seq[pw][15:8]);
    frame.push_back(tx_seq[pw][7:0]);
    for (int count = 0; count <= int'(pw_fpp_m1[pw]); count++) begin
      for (int timeslot = 0; timeslot < 32; timeslot++) begin
        if (mask[timeslot]) begin
          frame.push_back(asm_byte(port, (int'(tx_first_frame[pw]) + count) % 16, timeslot));
        end
      end
    end
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (frame[index]) crc = crc_update(crc, frame[index]);
    crc = ~crc;
    for (int index = 0; index < 4; index++) frame.push_back(crc[8 * index +: 8]);
  endtask

  // Collect FIFO bytes into frames
  logic [7:0] received [$];
  int         frames_received;
  int         sent_order [$];
  int         frame_order [$];
  int         first_byte_cycle;
  int         last_byte_cycle;
  int         cycle;

  always @(posedge clk) begin
    cycle++;
    if (txf_valid && txf_ready) begin
      if (received.size() == 0) begin
        first_byte_cycle = cycle;
      end
      received.push_back(txf_data);
      if (txf_last) begin
        last_byte_cycle = cycle;
        check_received();
      end
    end
    if (sent_valid && sent_ready) begin
      sent_order.push_back(int'(sent_pw));
      tx_ready[sent_pw] <= 1'b0;
      tx_seq[sent_pw]   <= tx_seq[sent_pw] + 16'd1;
      if (!txf_last_seen) begin
        errors++;
        $display("  error: sent before the last byte went into the FIFO");
      end
      txf_last_seen = 1'b0;
    end
  end

  bit txf_last_seen = 1'b0;

  // Match the received frame with every ready pseudowire, and take the one it is
  task automatic check_received;
    logic [7:0] expected [$];
    int         match;
    match = -1;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      if (tx_ready[pw] && match < 0) begin
        expected_frame(pw, expected);
        if (expected == received) begin
          match = pw;
        end
      end
    end
    if (match < 0) begin
      errors++;
      $display("  error: frame of %0d bytes matches no ready pseudowire", received.size());
      for (int pw = 0; pw < NUM_PW; pw++) begin
        if (tx_ready[pw]) begin
          expected_frame(pw, expected);
          $display("    pw %0d expects %0d bytes", pw, expected.size());
          foreach (received[index]) begin
            if (index < expected.size() && received[index] !== expected[index]) begin
              $display("    byte %0d is %02h, expected %02h", index, received[index], expected[index]);
              break;
            end
          end
        end
      end
    end else begin
      frame_order.push_back(match);
    end
    frames_received++;
    txf_last_seen = 1'b1;
    received.delete();
  endtask

  // Configure pseudowire pw
  task automatic setup(input int pw, input int port, input int fpp, input logic [31:0] mask);
    pw_port[pw]     = 3'(port);
    pw_fpp_m1[pw]   = 3'(fpp - 1);
    pw_ts_mask[pw]  = mask;
    pw_tx_label[pw] = 20'(16 + pw * 4099);
    pw_r_bit[pw]    = pw[0];
    tx_first_frame[pw] = 4'(pw * 5);
  endtask

  task automatic run_until_sent(input int count, input int limit);
    int waited;
    waited = 0;
    while (sent_order.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (5) @(posedge clk);
    if (sent_order.size() < count) begin
      errors++;
      $display("  error: %0d of %0d packets sent", sent_order.size(), count);
    end
  endtask

  initial begin
    port_t1_mode = 8'b0000_0100;
    port_l_bit   = 8'b0001_0010;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      tx_seq[pw] = 16'(pw * 1000 + 65530);
      setup(pw, pw % 8, 1, 32'hFFFF_FFFE);
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    $display("packetizer: one full E1 bundle, one frame per packet");
    tx_ready[0] = 1'b1;
    run_until_sent(1, 2000);

    $display("packetizer: frame sizes, pad, T1 range and round robin");
    setup(1, 2, 8, 32'hFFFF_FFFF);
    setup(2, 3, 3, 32'h0000_0002);
    setup(3, 4, 2, 32'h0101_0101);
    setup(4, 5, 8, 32'h8000_0000);
    setup(5, 6, 1, 32'h0000_0000);
    setup(6, 2, 4, 32'h0FF0_0FF0);
    setup(7, 7, 8, 32'h0000_FFFE);
    setup(8, 0, 2, 32'h7FFF_FFFE);
    setup(9, 1, 7, 32'h1111_1110);
    setup(10, 3, 1, 32'h0000_00F0);
    setup(11, 5, 5, 32'hAAAA_AAAA);
    sent_order.delete();
    frame_order.delete();
    asm_busy_percent  = 20;
    fifo_busy_percent = 50;
    tx_ready = '1;
    run_until_sent(12, 40000);
    for (int index = 0; index < sent_order.size(); index++) begin
      if (sent_order[index] != (index + 1) % 12) begin
        errors++;
        $display("  error: packet %0d went to pseudowire %0d, round robin expects %0d", index, sent_order[index], (index + 1) % 12);
      end
    end
    if (frame_order != sent_order) begin
      errors++;
      $display("  error: sent events do not follow the frames");
    end

    $display("packetizer: tunnel label and sequence wrap");
    tunnel_enable = 1'b1;
    sent_order.delete();
    tx_ready = 12'b0000_0011_0110;
    run_until_sent(4, 20000);

    $display("packetizer: one byte per cycle with one timeslot in each word");
    tunnel_enable     = 1'b0;
    asm_busy_percent  = 0;
    fifo_busy_percent = 0;
    setup(3, 4, 8, 32'h0101_0100);
    sent_order.delete();
    tx_ready[3] = 1'b1;
    run_until_sent(1, 2000);
    $display("packetizer: 64 bytes in %0d cycles", last_byte_cycle - first_byte_cycle + 1);
    if (last_byte_cycle - first_byte_cycle + 1 != 64) begin
      errors++;
      $display("  error: the frame did not leave at one byte per cycle");
    end

    $display("packetizer: BIST holds it between packets");
    bist_active = 1'b1;
    sent_order.delete();
    tx_ready[1] = 1'b1;
    repeat (200) @(posedge clk);
    if (txf_valid || sent_order.size() != 0) begin
      errors++;
      $display("  error: a packet started during BIST");
    end
    bist_active = 1'b0;
    run_until_sent(1, 4000);

    if (tx_packets != 16'(1 + 12 + 4 + 1 + 1)) begin
      errors++;
      $display("  error: packet counter %0d", tx_packets);
    end
    repeat (4) @(posedge clk);
    if (busy) begin
      errors++;
      $display("  error: busy after the last packet");
    end
    $display("packetizer: %0d frames checked", frames_received);

    if (errors == 0) begin
      $display("packetizer PASS");
    end else begin
      $display("packetizer FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
