// Pseudowire contexts testbench

module pw_contexts_tb;

  localparam int NUM_PW = 12;

  localparam logic [1:0] ACCEPT    = 2'd0;
  localparam logic [1:0] LATE      = 2'd1;
  localparam logic [1:0] EARLY     = 2'd2;
  localparam logic [1:0] DUPLICATE = 2'd3;

  logic                    clk;
  logic                    rst_n;
  logic [NUM_PW-1:0]       pw_enable;
  logic [NUM_PW-1:0][2:0]  pw_port;
  logic [NUM_PW-1:0][2:0]  pw_fpp_m1;
  logic [NUM_PW-1:0][6:0]  pw_depth;
  logic [NUM_PW-1:0][31:0] pw_ts_mask;
  logic [7:0]              port_t1_mode;
  logic [7:0]              frame_valid;
  logic [7:0]              frame_ready;
  logic [7:0][3:0]         frame_index;
  logic [NUM_PW-1:0]       tx_ready;
  logic [NUM_PW-1:0][3:0]  tx_first_frame;
  logic [NUM_PW-1:0][15:0] tx_seq;
  logic                    sent_valid;
  logic                    sent_ready;
  logic [3:0]              sent_pw;
  logic                    tx_reset;
  logic [7:0]              take_valid;
  logic [7:0]              take_ready;
  logic [7:0][15:0]        take_frame;
  logic [7:0]              take_done;
  logic [7:0][31:0]        take_mask;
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
  logic [7:0][15:0]        play_frame;
  logic [7:0][7:0]         bit_index;
  logic [7:0][7:0]         nco_top;
  logic                    arr_valid;
  logic                    arr_ready;
  logic [2:0]              arr_port;
  logic [3:0]              arr_pw;
  logic [15:0]             arr_frame_diff;
  logic [7:0]              arr_bit;
  logic [7:0]              arr_nco;
  logic [7:0][31:0]        owned_mask;
  logic [NUM_PW-1:0]       pw_locked;
  logic [NUM_PW-1:0]       pw_r_bit;
  logic [NUM_PW-1:0][15:0] pw_tx_packets;
  logic [NUM_PW-1:0][15:0] pw_rx_packets;
  logic [NUM_PW-1:0][15:0] pw_rx_late;
  logic [NUM_PW-1:0][15:0] pw_rx_duplicates;
  logic                    bist_clear;
  logic [7:0]              port_reset;
  logic                    busy;

  int errors;
  int arrivals;
  int arrival_hold;
  int arrival_wait = 2;

  // Run the unit behind its own clock gate, woken by its requests and its
  // busy output as in the core, with every ready counted only while clocked
  logic       clock_on;
  logic       unit_clk;
  logic       request;
  logic [7:0] unit_frame_ready;
  logic       unit_sent_ready;
  logic [7:0] unit_take_ready;
  logic       unit_hdr_ready;
  logic       unit_cmt_ready;
  int         gated_cycles;

  pw_contexts dut (
    .clk         (unit_clk),
    .frame_ready (unit_frame_ready),
    .sent_ready  (unit_sent_ready),
    .take_ready  (unit_take_ready),
    .hdr_ready   (unit_hdr_ready),
    .cmt_ready   (unit_cmt_ready),
    .*
  );

  initial clk = 1'b0;
  always #4 clk = !clk;

  assign request = |frame_valid || |take_valid || hdr_valid || cmt_valid || sent_valid || tx_reset
                || bist_clear || |port_reset || busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_on <= 1'b1;
    end else begin
      clock_on <= request;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on),
    .test_enable (1'b0),
    .gclk        (unit_clk)
  );

  assign frame_ready = unit_frame_ready & {8{clock_on}};
  assign sent_ready  = unit_sent_ready & clock_on;
  assign take_ready  = unit_take_ready & {8{clock_on}};
  assign hdr_ready   = unit_hdr_ready & clock_on;
  assign cmt_ready   = unit_cmt_ready & clock_on;

  // Count the cycles with the gate closed, and check that every answer is
  // one cycle long and that the event to the loop is held while it waits
  always @(posedge clk) begin
    if (rst_n && !clock_on) begin
      gated_cycles <= gated_cycles + 1;
    end
    if (rst_n && (hdr_done || cmt_done || take_done != '0) && !clock_on) begin
      $display("pw_contexts: FAILED answer pulse while the gate is closed");
      errors++;
    end
    if (rst_n && arr_valid && !clock_on) begin
      $display("pw_contexts: FAILED arrival event held with the gate closed");
      errors++;
    end
  end

  // Take arrivals after 2 to 60 cycles, as a waking loop would that may
  // still be busy with the end of a window
  always @(posedge clk) begin
    if (arr_valid && !arr_ready) begin
      arrival_hold <= arrival_hold + 1;
    end
    if (arr_valid && arr_ready) begin
      arrivals <= arrivals + 1;
      arrival_hold <= 0;
      arrival_wait <= $urandom_range(2, 60);
    end
  end
  assign arr_ready = arr_valid && (arrival_hold >= arrival_wait);

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("pw_contexts: FAILED %s", message);
      errors++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic header(input int pw, input int seq, output logic [1:0] status, output logic [15:0] frame);
    hdr_valid = 1'b1;
    hdr_pw    = 4'(pw);
    hdr_seq   = 16'(seq);
    @(negedge clk);
    while (!hdr_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    hdr_valid = 1'b0;
    while (!hdr_done) begin
      @(posedge clk);
      #1;
    end
    status = hdr_status;
    frame  = hdr_frame;
  endtask

  task automatic commit(input int pw, input logic [15:0] frame, input bit abort, output bit ok);
    cmt_valid = 1'b1;
    cmt_pw    = 4'(pw);
    cmt_frame = frame;
    cmt_abort = abort;
    @(negedge clk);
    while (!cmt_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    cmt_valid = 1'b0;
    while (!cmt_done) begin
      @(posedge clk);
      #1;
    end
    ok = cmt_ok;
  endtask

  task automatic take(input int port, input int frame, output logic [31:0] mask);
    take_valid[port] = 1'b1;
    take_frame[port] = 16'(frame);
    play_frame[port] = 16'(frame - 1);
    @(negedge clk);
    while (!take_ready[port]) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    take_valid[port] = 1'b0;
    while (!take_done[port]) begin
      @(posedge clk);
      #1;
    end
    mask = take_mask[port];
  endtask

  // Requests are driven just after the rising edge and their ready is sampled
  // at the falling edge, so parallel requests settle before either is judged.

  // Accept a packet at the header and commit it
  task automatic deliver(input int pw, input int seq, input logic [1:0] want_status,
                         input logic [15:0] want_frame, input bit want_commit);
    logic [1:0]  status;
    logic [15:0] frame;
    bit          ok;
    header(pw, seq, status, frame);
    check(status == want_status, $sformatf("pw %0d seq %0d status %0d, expected %0d", pw, seq, status, want_status));
    if (status == ACCEPT) begin
      check(frame == want_frame, $sformatf("pw %0d seq %0d frame %0d, expected %0d", pw, seq, frame, want_frame));
      commit(pw, frame, 1'b0, ok);
      check(ok == want_commit, $sformatf("pw %0d seq %0d commit %0b, expected %0b", pw, seq, ok, want_commit));
    end
  endtask

  task automatic frame_done(input int port, input int index);
    frame_valid[port] = 1'b1;
    frame_index[port] = 4'(index);
    @(negedge clk);
    while (!frame_ready[port]) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    frame_valid[port] = 1'b0;
    cycles(3);
  endtask

  task automatic send(input int pw);
    sent_valid = 1'b1;
    sent_pw    = 4'(pw);
    @(negedge clk);
    while (!sent_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    #1;
    sent_valid = 1'b0;
    cycles(2);
  endtask

  initial begin
    logic [31:0] mask;
    logic [1:0]  status;
    logic [15:0] frame;
    bit          ok;
    int          late_before;
    int          rx_before;

    errors = 0;
    gated_cycles = 0;
    arrivals = 0;
    arrival_hold = 0;
    rst_n = 1'b0;
    pw_enable = '0;
    pw_port = '0;
    pw_fpp_m1 = '0;
    pw_depth = '0;
    pw_ts_mask = '0;
    port_t1_mode = '0;
    frame_valid = '0;
    frame_index = '0;
    sent_valid = 1'b0;
    sent_pw = '0;
    tx_reset = 1'b0;
    take_valid = '0;
    take_frame = '0;
    hdr_valid = 1'b0;
    hdr_pw = '0;
    hdr_seq = '0;
    cmt_valid = 1'b0;
    cmt_pw = '0;
    cmt_frame = '0;
    cmt_abort = 1'b0;
    play_frame = '0;
    bit_index = '0;
    nco_top = '0;
    bist_clear = 1'b0;
    port_reset = '0;
    cycles(3);
    rst_n = 1'b1;
    cycles(3);

    // ------------------------------------------------------------------
    $display("pw_contexts: transmit gathering and sequence numbers");
    pw_port[0]   = 3'd0;
    pw_fpp_m1[0] = 3'd1;
    pw_ts_mask[0] = 32'h0000_FFFE;
    pw_enable[0] = 1'b1;
    cycles(2);
    frame_done(0, 5);
    check(!tx_ready[0], "frame before the first boundary counted");
    frame_done(0, 6);
    check(!tx_ready[0], "ready after one of two frames");
    frame_done(0, 7);
    check(tx_ready[0] && tx_first_frame[0] == 4'd6 && tx_seq[0] == 16'd0,
          $sformatf("first packet ready %0b first %0d seq %0d", tx_ready[0], tx_first_frame[0], tx_seq[0]));
    send(0);
    check(!tx_ready[0] && tx_seq[0] == 16'd1 && pw_tx_packets[0] == 16'd1, "sent packet cleared");
    frame_done(0, 8);
    frame_done(0, 9);
    check(tx_ready[0] && tx_first_frame[0] == 4'd8 && tx_seq[0] == 16'd1, "second packet ready");
    frame_done(0, 10);
    frame_done(0, 11);
    check(tx_ready[0] && tx_first_frame[0] == 4'd10 && tx_seq[0] == 16'd2,
          $sformatf("overrun skips a number: first %0d seq %0d", tx_first_frame[0], tx_seq[0]));
    tx_reset = 1'b1;
    cycles(3);
    tx_reset = 1'b0;
    check(!tx_ready[0] && tx_seq[0] == 16'd2, "transmit reset drops the packet and keeps the number");
    frame_done(0, 12);
    frame_done(0, 13);
    frame_done(0, 14);
    check(tx_ready[0] && tx_first_frame[0] == 4'd13, "gathering restarts after a transmit reset");
    pw_enable[0] = 1'b0;
    cycles(2);
    check(!tx_ready[0] && tx_seq[0] == 16'd0, "disable clears the transmit state");

    // ------------------------------------------------------------------
    $display("pw_contexts: lock, header checks and commits");
    pw_port[1]    = 3'd1;
    pw_fpp_m1[1]  = 3'd0;
    pw_depth[1]   = 7'd4;
    pw_ts_mask[1] = 32'h0000_FFFE;
    pw_port[2]    = 3'd1;
    pw_fpp_m1[2]  = 3'd1;
    pw_depth[2]   = 7'd6;
    pw_ts_mask[2] = 32'hFFFF_0000;
    pw_enable[1]  = 1'b1;
    pw_enable[2]  = 1'b1;
    cycles(200);
    take(1, 100, mask);
    check(mask == 32'd0, "nothing has arrived yet");
    bit_index[1] = 8'd77;
    nco_top[1]   = 8'h5A;
    deliver(1, 500, ACCEPT, 16'd104, 1'b1);
    check(pw_locked[1], "first packet locks");
    check(arr_pw == 4'd1 && arr_port == 3'd1 && arr_frame_diff == 16'(99 - 104)
          && arr_bit == 8'd77 && arr_nco == 8'h5A, "arrival event fields");
    deliver(1, 501, ACCEPT, 16'd105, 1'b1);
    deliver(1, 501, DUPLICATE, 16'd0, 1'b0);
    deliver(1, 499, ACCEPT, 16'd103, 1'b1);
    deliver(1, 498, ACCEPT, 16'd102, 1'b1);
    deliver(1, 497, LATE, 16'd0, 1'b0);
    deliver(1, 623, ACCEPT, 16'd227, 1'b1);
    deliver(1, 624, EARLY, 16'd0, 1'b0);
    deliver(1, 500 + 40000, LATE, 16'd0, 1'b0);
    cycles(2);
    check(pw_rx_packets[1] == 16'd5 && pw_rx_late[1] == 16'd3 && pw_rx_duplicates[1] == 16'd1,
          $sformatf("counters rx %0d late %0d duplicates %0d", pw_rx_packets[1], pw_rx_late[1], pw_rx_duplicates[1]));
    check(arrivals == 5, $sformatf("%0d arrival events, expected 5", arrivals));

    // second pseudowire, two frames a packet
    deliver(2, 7, ACCEPT, 16'd106, 1'b1);
    deliver(2, 8, ACCEPT, 16'd108, 1'b1);
    deliver(1, 506, ACCEPT, 16'd110, 1'b1);
    deliver(2, 9, ACCEPT, 16'd110, 1'b1);

    $display("pw_contexts: takes and ownership");
    take(1, 101, mask);
    check(mask == 32'd0 && pw_r_bit[1] && pw_r_bit[2], $sformatf("frame 101 mask %08h", mask));
    take(1, 102, mask);
    check(mask == 32'h0000_FFFE && !pw_r_bit[1] && pw_r_bit[2], $sformatf("frame 102 mask %08h", mask));
    check(owned_mask[1] == 32'hFFFF_FFFE, $sformatf("owned mask %08h", owned_mask[1]));
    take(1, 103, mask);
    take(1, 104, mask);
    take(1, 105, mask);
    check(mask == 32'h0000_FFFE, $sformatf("frame 105 mask %08h", mask));
    take(1, 106, mask);
    check(mask == 32'hFFFF_0000, $sformatf("frame 106 mask %08h", mask));
    take(1, 107, mask);
    check(mask == 32'hFFFF_0000, $sformatf("frame 107 mask %08h", mask));
    take(1, 108, mask);
    take(1, 109, mask);
    take(1, 110, mask);
    check(mask == 32'hFFFF_FFFE, $sformatf("frame 110 mask %08h", mask));

    // the take cleared the slot
    check(!dut.arrived[110][1] && !dut.arrived[110][2], "slot cleared by the take");

    // overlapping masks go to the lowest enabled pseudowire
    pw_port[3]    = 3'd1;
    pw_fpp_m1[3]  = 3'd0;
    pw_depth[3]   = 7'd3;
    pw_ts_mask[3] = 32'h001F_FC00;
    pw_enable[3]  = 1'b1;
    cycles(200);
    deliver(3, 0, ACCEPT, 16'd113, 1'b1);
    deliver(3, 1, ACCEPT, 16'd114, 1'b1);
    deliver(2, 11, ACCEPT, 16'd114, 1'b1);
    deliver(3, 2, ACCEPT, 16'd115, 1'b1);
    deliver(1, 511, ACCEPT, 16'd115, 1'b1);
    deliver(2, 12, ACCEPT, 16'd116, 1'b1);
    take(1, 111, mask);
    check(mask == 32'hFFFF_0000, $sformatf("frame 111 mask %08h", mask));
    take(1, 112, mask);
    take(1, 113, mask);
    check(mask == 32'd0, $sformatf("overlap: a pseudowire owning nothing plays nothing, mask %08h", mask));
    take(1, 114, mask);
    check(mask == 32'hFFFF_0000, $sformatf("overlap: only the owners count, mask %08h", mask));
    port_t1_mode[1] = 1'b1;
    take(1, 115, mask);
    check(mask == 32'h01FF_FFFE, $sformatf("T1 port drops timeslots 25 to 31, mask %08h", mask));
    check(owned_mask[1] == 32'h01FF_FFFE, $sformatf("T1 owned mask %08h", owned_mask[1]));
    port_t1_mode[1] = 1'b0;
    pw_enable[3] = 1'b0;
    cycles(200);

    // ------------------------------------------------------------------
    $display("pw_contexts: late at the commit");
    late_before = pw_rx_late[1];
    header(1, 514, status, frame);
    check(status == ACCEPT && frame == 16'd118, $sformatf("header before a slow commit: %0d %0d", status, frame));
    take(1, 116, mask);
    take(1, 117, mask);
    take(1, 118, mask);
    commit(1, frame, 1'b0, ok);
    check(!ok && pw_rx_late[1] == 16'(late_before + 1), "commit after the take is refused and counted late");
    check(!dut.arrived[118][1], "refused commit left no arrival");

    // ------------------------------------------------------------------
    $display("pw_contexts: lock released when the locking packet fails");
    pw_enable[1] = 1'b0;
    cycles(2);
    check(!pw_locked[1], "disable unlocks");
    pw_enable[1] = 1'b1;
    cycles(200);
    header(1, 1000, status, frame);
    cycles(1);
    check(status == ACCEPT && frame == 16'd122 && pw_locked[1],
          $sformatf("relock: status %0d frame %0d locked %0b", status, frame, pw_locked[1]));
    commit(1, frame, 1'b1, ok);
    cycles(1);
    check(!ok && !pw_locked[1], "aborted locking packet releases the lock");
    deliver(1, 3000, ACCEPT, 16'd122, 1'b1);
    deliver(1, 3001, ACCEPT, 16'd123, 1'b1);
    check(pw_locked[1], "locked by a committed packet");

    // disable between header and commit spoils the commit
    header(1, 3002, status, frame);
    pw_enable[1] = 1'b0;
    cycles(2);
    pw_enable[1] = 1'b1;
    cycles(200);
    commit(1, frame, 1'b0, ok);
    check(!ok, "commit after a disable and enable refused");

    // ------------------------------------------------------------------
    $display("pw_contexts: disable, BIST clear and port reset clear arrival bits");
    deliver(1, 0, ACCEPT, 16'd122, 1'b1);
    deliver(2, 20, ACCEPT, 16'd132, 1'b1);
    pw_enable[1] = 1'b0;
    cycles(1);
    pw_enable[1] = 1'b1;
    for (int f = 119; f <= 122; f++) begin
      take(1, f, mask);
    end
    check(mask == 32'd0, $sformatf("disable cleared the arrival bit at once, mask %08h", mask));
    for (int f = 123; f <= 132; f++) begin
      take(1, f, mask);
    end
    check(mask == 32'hFFFF_0000, "other pseudowire kept its bits");
    deliver(1, 0, ACCEPT, 16'd136, 1'b1);
    deliver(2, 30, ACCEPT, 16'd152, 1'b1);
    bist_clear = 1'b1;
    cycles(1);
    bist_clear = 1'b0;
    check(pw_locked == '0, "BIST clear unlocks every pseudowire");
    for (int f = 133; f <= 136; f++) begin
      take(1, f, mask);
    end
    check(mask == 32'd0, "BIST clear cleared the bits");
    for (int f = 137; f <= 152; f++) begin
      take(1, f, mask);
    end
    check(mask == 32'd0, "BIST clear cleared the other pseudowire");
    deliver(1, 0, ACCEPT, 16'd156, 1'b1);
    port_reset[1] = 1'b1;
    play_frame[1] = 16'd3;
    cycles(32);
    check(!pw_locked[1], "port reset unlocks");
    port_reset[1] = 1'b0;
    cycles(200);
    deliver(1, 0, ACCEPT, 16'd7, 1'b1);
    take(1, 156, mask);
    check(mask == 32'd0, "port reset cleared the bits");

    // a port reset starting in the cycle that judges the commit wins over it
    pw_enable[1] = 1'b0;
    cycles(1);
    pw_enable[1] = 1'b1;
    cycles(200);
    header(1, 1, status, frame);
    check(status == ACCEPT && frame == 16'd160, $sformatf("header before a port reset: %0d %0d", status, frame));
    fork
      commit(1, frame, 1'b0, ok);
      begin
        while (!(dut.operation == dut.OP_COMMIT && dut.step == 5'd3)) begin
          @(posedge clk);
          #1;
        end
        port_reset[1] = 1'b1;
        cycles(32);
        port_reset[1] = 1'b0;
      end
    join
    check(!ok, "commit in the first cycle of a port reset refused");
    cycles(200);

    // ------------------------------------------------------------------
    $display("pw_contexts: operations meeting");
    rx_before = pw_rx_packets[2];
    fork
      deliver(2, 40, ACCEPT, 16'd161, 1'b1);
      begin
        logic [31:0] other_mask;
        cycles(3);
        take(1, 157, other_mask);
      end
    join
    check(pw_rx_packets[2] == 16'(rx_before + 1), "header and take in parallel");

    // ------------------------------------------------------------------
    $display("pw_contexts: a disabled pseudowire owns nothing");
    pw_enable[1] = 1'b0;
    pw_enable[3] = 1'b1;
    cycles(200);
    deliver(3, 0, ACCEPT, 16'd160, 1'b1);
    for (int f = 158; f <= 160; f++) begin
      take(1, f, mask);
    end
    check(mask == 32'h0000_FC00, $sformatf("disabled lower pseudowire kept timeslots, mask %08h", mask));
    check(owned_mask[1] == 32'hFFFF_FC00, $sformatf("owned mask with a disabled pseudowire %08h", owned_mask[1]));
    pw_enable[3] = 1'b0;
    pw_enable[1] = 1'b1;

    $display("pw_contexts: a header waits for the clear of its own pseudowire");
    pw_enable[2] = 1'b0;
    cycles(1);
    pw_enable[2] = 1'b1;
    deliver(2, 0, ACCEPT, 16'd166, 1'b1);
    for (int f = 161; f <= 166; f++) begin
      take(1, f, mask);
    end
    check(mask == 32'hFFFF_0000, $sformatf("commit during the clear was lost, mask %08h", mask));

    // ------------------------------------------------------------------
    $display("pw_contexts: random packets and takes while clears sweep");
    begin
      bit          committed_a [int];
      bit          committed_b [int];
      int          frame_a;
      int          seq_a;
      int          frame_b;
      int          seq_b;
      int          target;
      int          seq;
      logic [31:0] want;
      pw_port[4]    = 3'd1;
      pw_ts_mask[4] = 32'd0;
      cycles(200);
      header(1, 100, status, frame);
      commit(1, frame, 1'b0, ok);
      check(status == ACCEPT && ok && frame == 16'd170, "random run lock");
      frame_a = 170;
      seq_a   = 100;
      committed_a[170] = 1'b1;
      frame_b = 166;
      seq_b   = 0;
      committed_b[166] = 1'b1;
      committed_b[167] = 1'b1;
      for (int f = 167; f < 167 + 500; f++) begin
        pw_enable[4] = 1'b1;
        cycles($urandom_range(1, 3));
        pw_enable[4] = 1'b0;
        cycles($urandom_range(0, 20));
        if ($urandom_range(0, 99) < 70) begin
          target = f + 2 + $urandom_range(0, 6);
          seq = seq_a + (target - frame_a);
          deliver(1, seq, committed_a.exists(target) ? DUPLICATE : ACCEPT, 16'(target), 1'b1);
          committed_a[target] = 1'b1;
        end
        if ($urandom_range(0, 99) < 50) begin
          seq = seq_b + (f + 3 + $urandom_range(0, 6) - frame_b) / 2;
          target = frame_b + 2 * (seq - seq_b);
          deliver(2, seq, (committed_b.exists(target) || committed_b.exists(target + 1)) ? DUPLICATE : ACCEPT,
                  16'(target), 1'b1);
          committed_b[target] = 1'b1;
          committed_b[target + 1] = 1'b1;
        end
        take(1, f, mask);
        want = (committed_a.exists(f) ? 32'h0000_FFFE : 32'd0) | (committed_b.exists(f) ? 32'hFFFF_0000 : 32'd0);
        check(mask == want, $sformatf("random take of frame %0d: mask %08h, expected %08h", f, mask, want));
        committed_a.delete(f);
        committed_b.delete(f);
      end

      $display("pw_contexts: a line restart resets the port's pseudowires");
      target = 167 + 500 + 3;
      deliver(1, seq_a + (target - frame_a), committed_a.exists(target) ? DUPLICATE : ACCEPT, 16'(target), 1'b1);
      cycles(2);
      check(dut.arrived[target % 128][1], "packet before the restart not marked");
      take(1, 0, mask);
      check(mask == 32'd0, "restarted line took old arrivals");
      cycles(1);
      check(!pw_locked[1] && !pw_locked[2], "restart left a pseudowire locked");
      cycles(300);
      check(!dut.arrived[target % 128][1], "restart left an arrival bit");
      take(1, 1, mask);
      cycles(1);
      deliver(1, 7, ACCEPT, 16'd5, 1'b1);
      check(pw_locked[1], "consecutive take after the restart unlocked again");
    end

    // ------------------------------------------------------------------
    $display("pw_contexts: the gate closes when idle and wakes for a header");
    cycles(200);
    check(!clock_on && !busy, "gate open with nothing to do");
    @(negedge clk);
    rx_before = pw_rx_packets[1];
    header(1, 8, status, frame);
    check(status == ACCEPT, $sformatf("header in the first closed cycle: status %0d", status));
    commit(1, frame, 1'b0, ok);
    cycles(1);
    check(ok && pw_rx_packets[1] == 16'(rx_before + 1),
          $sformatf("commit after a wake: frame %0d ok %0b count %0d", frame, ok, pw_rx_packets[1] - rx_before));
    cycles(20);
    check(!clock_on, "gate open after the packet");

    cycles(20);
    $display("pw_contexts: %0d arrival events, gate closed %0d cycles", arrivals, gated_cycles);
    if (errors == 0) begin
      $display("pw_contexts PASS");
    end else begin
      $display("pw_contexts FAIL");
    end
    $finish;
  end

endmodule
