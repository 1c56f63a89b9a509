// Depacketizer testbench

module depacketizer_tb;

  localparam int NUM_PW = 12;

  localparam logic [47:0] LOCAL_MAC = 48'h02_50_57_45_00_01;
  localparam logic [47:0] PEER_MAC  = 48'h02_50_57_45_00_02;

  logic                    clk;
  logic                    rst_n;
  logic                    bist_active;
  logic                    rxf_valid;
  logic                    rxf_ready;
  logic [7:0]              rxf_data;
  logic                    rxf_last;
  logic                    rxf_error;
  logic                    rxf_overflow;
  logic [47:0]             local_mac;
  logic [NUM_PW-1:0]       pw_enable;
  logic [NUM_PW-1:0][19:0] pw_rx_label;
  logic [NUM_PW-1:0][2:0]  pw_port;
  logic [NUM_PW-1:0][2:0]  pw_fpp_m1;
  logic [NUM_PW-1:0][31:0] pw_ts_mask;
  logic [7:0]              port_t1_mode;
  logic [7:0]              port_accepting;
  logic                    hdr_valid;
  logic                    hdr_ready;
  logic [3:0]              hdr_pw;
  logic [15:0]             hdr_seq;
  logic                    hdr_done;
  logic [1:0]              hdr_status;
  logic [15:0]             hdr_frame;
  logic                    cmt_valid;
  logic                    cmt_ready;
  logic [3:0]              cmt_pw;
  logic [15:0]             cmt_frame;
  logic                    cmt_abort;
  logic                    cmt_done;
  logic                    cmt_ok;
  logic [7:0]              wr_valid;
  logic [7:0]              wr_ready;
  logic [7:0]              port_ready;
  logic [7:0][8:0]         wr_addr;
  logic [7:0][2:0]         wr_lane;
  logic [7:0][7:0]         wr_data;
  logic [15:0]             rx_packets;
  logic [15:0]             rx_fcs_errors;
  logic [15:0]             rx_discards;
  logic [15:0]             rx_overflows;

  int errors;

  depacketizer dut (.*);

  initial clk = 1'b0;
  always #4 clk = !clk;

  // ---------------------------------------------------------------------
  // Receive FIFO model
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic [7:0] data;
    logic       last;
    logic       error;
    logic       overflow;
  } entry_t;

  entry_t fifo [$];
  int     gap_percent;
  logic   pop_pending;

  // Pop and present entries at the falling edge, away from the edge at which
  // the depacketizer samples them
  always @(posedge clk) begin
    pop_pending <= rxf_valid && rxf_ready;
  end

  always @(negedge clk) begin
    if (pop_pending) begin
      void'(fifo.pop_front());
    end
    rxf_valid    = (fifo.size() != 0) && ($urandom_range(0, 99) >= gap_percent);
    rxf_data     = (fifo.size() != 0) ? fifo[0].data : 8'h00;
    rxf_last     = (fifo.size() != 0) ? fifo[0].last : 1'b0;
    rxf_error    = (fifo.size() != 0) ? fifo[0].error : 1'b0;
    rxf_overflow = (fifo.size() != 0) ? fifo[0].overflow : 1'b0;
  end

  // ---------------------------------------------------------------------
  // Contexts model: a fixed map from sequence number to frame
  // ---------------------------------------------------------------------

  logic [1:0] next_status;
  int         headers;
  int         commits;
  bit         last_abort;
  logic [3:0] last_commit_pw;
  int         header_delay;

  assign hdr_ready = hdr_valid && (header_delay == 0);
  assign cmt_ready = cmt_valid;

  initial header_delay = 0;

  always @(posedge clk) begin
    hdr_done <= 1'b0;
    cmt_done <= 1'b0;
    if (hdr_valid && !hdr_ready) begin
      header_delay <= header_delay - 1;
    end
    if (hdr_valid && hdr_ready) begin
      headers <= headers + 1;
      header_delay <= 3;
      fork
        begin
          logic [1:0]  status;
          logic [15:0] frame;
          status = next_status;
          frame  = 16'(hdr_seq * (pw_fpp_m1[hdr_pw] + 1) + 1000);
          repeat (12) @(posedge clk);
          hdr_done   <= 1'b1;
          hdr_status <= status;
          hdr_frame  <= frame;
        end
      join_none
    end
    if (cmt_valid && cmt_ready) begin
      commits <= commits + 1;
      last_abort <= cmt_abort;
      last_commit_pw <= cmt_pw;
      fork
        begin
          bit abort;
          abort = cmt_abort;
          repeat (6) @(posedge clk);
          cmt_done <= 1'b1;
          cmt_ok   <= !abort;
        end
      join_none
    end
  end

  // ---------------------------------------------------------------------
  // Jitter-buffer write log
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic [2:0] port;
    logic [8:0] addr;
    logic [2:0] lane;
    logic [7:0] data;
  } write_t;

  write_t writes [$];
  logic   bist_before;
  logic [7:0] valid_before;

  // The jitter buffers refuse writes while BIST runs
  assign wr_ready = port_ready & {8{!bist_active}};

  int     refused_cycles;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (wr_valid[p] && wr_ready[p]) begin
        writes.push_back('{port: 3'(p), addr: wr_addr[p], lane: wr_lane[p], data: wr_data[p]});
      end
    end
    if (bist_before && (wr_valid & ~valid_before) != '0) begin
      $display("depacketizer: FAILED write raised while BIST runs");
      errors++;
    end
    bist_before  <= bist_active;
    valid_before <= wr_valid;
    if ($countones(wr_valid) > 1) begin
      $display("depacketizer: FAILED two write valids at once");
      errors++;
    end
  end

  // ---------------------------------------------------------------------
  // Frame builder
  // ---------------------------------------------------------------------

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'd0);
    end
    return crc;
  endfunction

  typedef struct {
    logic [47:0] destination;
    logic [15:0] ethertype;
    int          labels;
    logic [19:0] label;
    logic [19:0] upper_label;
    logic        last_s;
    logic [3:0]  control_top;
    int          length_field;
    logic [15:0] seq;
    int          payload_bytes;
    int          pad_to;
    bit          bad_fcs;
    int          error_at;
    int          cut_at;
    bit          overflow;
  } frame_t;

  byte payload [$];

  function automatic frame_t default_frame(input logic [19:0] label, input logic [15:0] seq, input int payload_bytes);
    frame_t f;
    f.destination   = LOCAL_MAC;
    f.ethertype     = 16'h8847;
    f.labels        = 1;
    f.label         = label;
    f.upper_label   = 20'h0ABCD;
    f.last_s        = 1'b1;
    f.control_top   = 4'd0;
    f.length_field  = (payload_bytes + 4 < 64) ? payload_bytes + 4 : 0;
    f.seq           = seq;
    f.payload_bytes = payload_bytes;
    f.pad_to        = 60;
    f.bad_fcs       = 1'b0;
    f.error_at      = -1;
    f.cut_at        = -1;
    f.overflow      = 1'b0;
    return f;
  endfunction

  // Put a frame into the FIFO model and keep its payload for checking
  task automatic send_frame(input frame_t f);
    byte         bytes [$];
    logic [31:0] crc;
    for (int i = 5; i >= 0; i--) bytes.push_back(f.destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) bytes.push_back(PEER_MAC[8*i +: 8]);
    bytes.push_back(f.ethertype[15:8]);
    bytes.push_back(f.ethertype[7:0]);
    for (int l = 0; l < f.labels; l++) begin
      logic [19:0] value;
      logic        s;
      value = (l == f.labels - 1) ? f.label : f.upper_label;
      s     = (l == f.labels - 1) ? f.last_s : 1'b0;
      bytes.push_back(value[19:12]);
      bytes.push_back(value[11:4]);
      bytes.push_back({value[3:0], 3'b000, s});
      bytes.push_back(8'd255);
    end
    bytes.push_back({f.control_top, 4'h0});
    bytes.push_back(8'(f.length_field));
    bytes.push_back(f.seq[15:8]);
    bytes.push_back(f.seq[7:0]);
    payload.delete();
    for (int i = 0; i < f.payload_bytes; i++) begin
      byte value;
      value = byte'($urandom);
      payload.push_back(value);
      bytes.push_back(value);
    end
    while (bytes.size() < f.pad_to) bytes.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
    crc = ~crc;
    if (f.bad_fcs) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    if (f.cut_at >= 0) begin
      // recompute the FCS over the shortened frame, so only the length is wrong
      bytes = bytes[0:f.cut_at - 1];
      crc = 32'hFFFF_FFFF;
      foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    end
    foreach (bytes[i]) begin
      entry_t e;
      e.data     = bytes[i];
      e.last     = (i == bytes.size() - 1);
      e.error    = (i == f.error_at);
      e.overflow = e.last && f.overflow;
      if (e.overflow) e.error = 1'b1;
      fifo.push_back(e);
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (fifo.size() == 0 && dut.phase == dut.PHASE_IDLE) quiet++;
      else quiet = 0;
    end
    #1;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("depacketizer: FAILED %s", message);
      errors++;
    end
  endtask

  // Compare the logged writes with the payload
  task automatic check_writes(input int pw, input logic [15:0] first_frame, input int count, input string name);
    int          index;
    int          fpp;
    logic [31:0] mask;
    fpp  = pw_fpp_m1[pw] + 1;
    mask = pw_ts_mask[pw] & (port_t1_mode[pw_port[pw]] ? 32'h01FF_FFFE : 32'hFFFF_FFFE);
    index = 0;
    check(writes.size() == count, $sformatf("%s: %0d writes, expected %0d", name, writes.size(), count));
    for (int k = 0; k < fpp; k++) begin
      for (int t = 0; t < 32; t++) begin
        if (mask[t] && index < count && index < writes.size()) begin
          write_t w;
          w = writes[index];
          if (w.port != pw_port[pw] || w.addr != {7'(first_frame + 16'(k)), 2'(t / 8)}
              || w.lane != 3'(t % 8) || w.data != payload[index]) begin
            $display("depacketizer: FAILED %s: write %0d port %0d addr %0d lane %0d data %02h",
                     name, index, w.port, w.addr, w.lane, w.data);
            errors++;
          end
          index++;
        end
      end
    end
    writes.delete();
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  initial begin
    frame_t f;
    int     before_packets;
    int     before_fcs;
    int     before_discards;
    int     before_overflows;
    int     before_commits;
    int     before_headers;
    int     start_cycle;
    int     payload_cycles;
    int     writes_at_bist;

    errors = 0;
    headers = 0;
    commits = 0;
    gap_percent = 0;
    pop_pending = 1'b0;
    rst_n = 1'b0;
    bist_active = 1'b0;
    local_mac = LOCAL_MAC;
    pw_enable = '0;
    pw_rx_label = '0;
    pw_port = '0;
    pw_fpp_m1 = '0;
    pw_ts_mask = '0;
    port_t1_mode = '0;
    port_accepting = 8'hFF;
    port_ready = 8'hFF;
    next_status = 2'd0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // pseudowire 0: port 3, all E1 timeslots, one frame a packet
    pw_rx_label[0] = 20'h12345;
    pw_port[0]     = 3'd2;
    pw_fpp_m1[0]   = 3'd0;
    pw_ts_mask[0]  = 32'hFFFF_FFFF;
    // pseudowire 1: port 6, timeslots 1 to 15, four frames
    pw_rx_label[1] = 20'h00777;
    pw_port[1]     = 3'd5;
    pw_fpp_m1[1]   = 3'd3;
    pw_ts_mask[1]  = 32'h0000_FFFE;
    // pseudowire 2: port 6, timeslots 16 to 19, one frame
    pw_rx_label[2] = 20'hFEDCB;
    pw_port[2]     = 3'd5;
    pw_fpp_m1[2]   = 3'd0;
    pw_ts_mask[2]  = 32'h000F_0000;
    // pseudowire 5: T1 port 8, timeslots 1 to 31 of which 24 count, two frames
    pw_rx_label[5] = 20'h00555;
    pw_port[5]     = 3'd7;
    pw_fpp_m1[5]   = 3'd1;
    pw_ts_mask[5]  = 32'hFFFF_FFFE;
    port_t1_mode[7] = 1'b1;
    // pseudowire 3: port 1, timeslots 1 and 2, a label whose bytes look
    // like a control word
    pw_rx_label[3] = 20'h00400;
    pw_port[3]     = 3'd0;
    pw_fpp_m1[3]   = 3'd0;
    pw_ts_mask[3]  = 32'h0000_0006;
    pw_enable = 12'b0000_0010_1111;

    // --------------------------------------------------------------
    $display("depacketizer: good packets");
    before_packets = rx_packets;
    send_frame(default_frame(20'h12345, 16'd5, 31));
    wait_idle();
    check_writes(0, 16'd1005, 31, "full E1 packet");
    check(!last_abort && rx_packets == 16'(before_packets + 1), "full E1 packet committed");

    f = default_frame(20'h00777, 16'd9, 60);
    f.labels = 2;
    send_frame(f);
    wait_idle();
    check_writes(1, 16'd1036, 60, "two labels, four frames");
    check(!last_abort && rx_packets == 16'(before_packets + 2), "tunnel packet committed");

    send_frame(default_frame(20'hFEDCB, 16'hFFFF, 4));
    wait_idle();
    check_writes(2, 16'(16'hFFFF + 1000), 4, "padded packet");
    check(!last_abort && rx_packets == 16'(before_packets + 3), "padded packet committed");

    send_frame(default_frame(20'h00555, 16'd3, 48));
    wait_idle();
    check_writes(5, 16'd1006, 48, "T1 packet");
    check(!last_abort && rx_packets == 16'(before_packets + 4), "T1 packet committed");

    // --------------------------------------------------------------
    $display("depacketizer: FCS errors");
    before_fcs = rx_fcs_errors;
    f = default_frame(20'h12345, 16'd6, 31);
    f.bad_fcs = 1'b1;
    send_frame(f);
    wait_idle();
    writes.delete();
    check(last_abort && rx_fcs_errors == 16'(before_fcs + 1), "bad FCS aborts and counts");
    f = default_frame(20'h12345, 16'd7, 31);
    f.error_at = 40;
    send_frame(f);
    wait_idle();
    writes.delete();
    check(last_abort && rx_fcs_errors == 16'(before_fcs + 2), "receive error aborts and counts");

    // --------------------------------------------------------------
    $display("depacketizer: discards");
    before_discards = rx_discards;
    before_headers  = headers;
    f = default_frame(20'h12345, 16'd8, 31);
    f.destination = PEER_MAC;
    send_frame(f);
    f = default_frame(20'h12345, 16'd8, 31);
    f.ethertype = 16'h0800;
    send_frame(f);
    f = default_frame(20'h12345, 16'd8, 31);
    f.ethertype = 16'h8848;
    send_frame(f);
    // three labels whose third would pass as a control word
    f = default_frame(20'h00400, 16'd8, 2);
    f.labels = 3;
    f.upper_label = 20'h00400;
    send_frame(f);
    f = default_frame(20'h12345, 16'd8, 31);
    f.last_s = 1'b0;
    send_frame(f);
    send_frame(default_frame(20'h54321, 16'd8, 31));
    f = default_frame(20'h12345, 16'd8, 31);
    f.control_top = 4'h1;
    send_frame(f);
    f = default_frame(20'hFEDCB, 16'd8, 4);
    f.length_field = 9;
    send_frame(f);
    pw_enable[1] = 1'b0;
    f = default_frame(20'h00777, 16'd8, 60);
    send_frame(f);
    wait_idle();
    pw_enable[1] = 1'b1;
    check(headers == before_headers, $sformatf("%0d header requests for discarded frames", headers - before_headers));
    check(writes.size() == 0, "discarded frames wrote");
    check(rx_discards == 16'(before_discards + 9), $sformatf("%0d discards, expected 9", rx_discards - before_discards));
    writes.delete();

    // too short for its payload: accepted at the header, then aborted
    before_commits = commits;
    f = default_frame(20'h12345, 16'd9, 31);
    f.pad_to = 0;
    f.cut_at = 40;
    send_frame(f);
    wait_idle();
    writes.delete();
    check(commits == before_commits + 1 && last_abort, "short frame aborted");
    check(rx_discards == 16'(before_discards + 10), "short frame counted as a discard");

    // payload whole but less than a full FCS after it
    f = default_frame(20'h12345, 16'd9, 31);
    f.pad_to = 0;
    f.cut_at = 52;
    send_frame(f);
    wait_idle();
    writes.delete();
    check(last_abort && rx_discards == 16'(before_discards + 11), "three bytes after the payload is too short");
    before_packets = rx_packets;
    f = default_frame(20'h12345, 16'd9, 31);
    f.pad_to = 0;
    f.cut_at = 53;
    send_frame(f);
    wait_idle();
    writes.delete();
    check(!last_abort && rx_packets == 16'(before_packets + 1), "four bytes after the payload is enough");

    // --------------------------------------------------------------
    $display("depacketizer: overflow");
    before_overflows = rx_overflows;
    f = default_frame(20'h12345, 16'd10, 31);
    f.overflow = 1'b1;
    send_frame(f);
    wait_idle();
    writes.delete();
    check(last_abort && rx_overflows == 16'(before_overflows + 1), "overflow aborts and counts");

    // --------------------------------------------------------------
    $display("depacketizer: header refused");
    before_commits = commits;
    before_packets = rx_packets;
    next_status = 2'd1;
    send_frame(default_frame(20'h12345, 16'd11, 31));
    wait_idle();
    next_status = 2'd0;
    check(writes.size() == 0 && commits == before_commits, "late packet wrote or committed");
    check(rx_packets == 16'(before_packets), "late packet counted");
    writes.delete();

    // --------------------------------------------------------------
    $display("depacketizer: port or pseudowire gone during the payload");
    before_headers = headers;
    before_commits = commits;
    port_accepting[2] = 1'b0;
    send_frame(default_frame(20'h12345, 16'd12, 31));
    wait_idle();
    port_accepting[2] = 1'b1;
    check(writes.size() == 0 && headers == before_headers && commits == before_commits,
          "packet for a port that does not accept reached the contexts");
    writes.delete();

    // the other ports go on meanwhile
    port_accepting[2] = 1'b0;
    f = default_frame(20'h00777, 16'd12, 60);
    send_frame(f);
    wait_idle();
    port_accepting[2] = 1'b1;
    check_writes(1, 16'd1048, 60, "other port while port 3 is down");
    check(!last_abort, "other port committed while port 3 is down");

    send_frame(default_frame(20'h12345, 16'd13, 31));
    while (writes.size() < 10) @(posedge clk);
    pw_enable[0] = 1'b0;
    wait_idle();
    pw_enable[0] = 1'b1;
    check(writes.size() <= 12 && last_abort, $sformatf("disable mid-payload: %0d writes, abort %0b", writes.size(), last_abort));
    writes.delete();

    // a write held by a busy jitter buffer is dropped when the port goes away
    send_frame(default_frame(20'h12345, 16'd14, 31));
    while (writes.size() < 5) @(posedge clk);
    #1;
    port_ready[2] = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    check(fifo.size() > 0 && dut.write_waiting, "held write stalls the FIFO");
    port_accepting[2] = 1'b0;
    wait_idle();
    port_accepting[2] = 1'b1;
    port_ready[2] = 1'b1;
    check(last_abort, "dropped held write aborts the packet");
    writes.delete();

    // --------------------------------------------------------------
    $display("depacketizer: BIST");
    bist_active = 1'b1;
    send_frame(default_frame(20'h12345, 16'd15, 31));
    repeat (50) @(posedge clk);
    check(fifo.size() > 60, "frame read while BIST runs");
    bist_active = 1'b0;
    wait_idle();
    check_writes(0, 16'd1015, 31, "frame after BIST");
    check(!last_abort, "frame after BIST committed");
    // gaps leave cycles with no write waiting, in which BIST may start
    gap_percent = 80;
    send_frame(default_frame(20'h12345, 16'd16, 31));
    while (writes.size() < 5) @(posedge clk);
    #1;
    while (dut.write_waiting) begin
      @(posedge clk);
      #1;
    end
    gap_percent = 0;
    bist_active = 1'b1;
    writes_at_bist = writes.size();
    repeat (4) @(posedge clk);
    #1;
    bist_active = 1'b0;
    wait_idle();
    check(writes.size() == writes_at_bist, $sformatf("%0d writes after BIST started", writes.size() - writes_at_bist));
    writes.delete();
    check(last_abort, "BIST during a packet aborts it");
    gap_percent = 80;
    send_frame(default_frame(20'h12345, 16'd17, 31));
    while (writes.size() < 31) @(posedge clk);
    repeat (3) @(posedge clk);
    #1;
    check(fifo.size() > 2, "tail already gone");
    bist_active = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    bist_active = 1'b0;
    wait_idle();
    gap_percent = 0;
    writes.delete();
    check(last_abort, "BIST during the FCS aborts the packet");

    // --------------------------------------------------------------
    $display("depacketizer: throughput from a full FIFO");
    before_packets = rx_packets;
    for (int n = 0; n < 4; n++) begin
      send_frame(default_frame(20'h12345, 16'(20 + n), 31));
    end
    start_cycle = $time;
    wait_idle();
    payload_cycles = ($time - start_cycle) / 8;
    writes.delete();
    $display("depacketizer: 4 frames of 64 bytes in %0d cycles", payload_cycles);
    check(rx_packets == 16'(before_packets + 4), "throughput frames committed");

    $display("depacketizer: random gaps and random packets");
    gap_percent = 60;
    for (int n = 0; n < 20; n++) begin
      int pw;
      int size;
      pw = (n % 3 == 0) ? 0 : ((n % 3 == 1) ? 1 : 5);
      size = (pw == 0) ? 31 : ((pw == 1) ? 60 : 48);
      send_frame(default_frame(pw_rx_label[pw], 16'($urandom), size));
      wait_idle();
      check_writes(pw, 16'(hdr_frame), size, $sformatf("random packet %0d", n));
      check(!last_abort, "random packet committed");
    end

    if (errors == 0) begin
      $display("depacketizer PASS");
    end else begin
      $display("depacketizer FAIL");
    end
    $finish;
  end

endmodule
