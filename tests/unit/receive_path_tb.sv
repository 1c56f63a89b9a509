// Receive path testbench

module receive_path_tb;

  localparam int          NUM_PW    = 12;
  localparam logic [47:0] LOCAL_MAC = 48'h02_50_57_45_00_01;
  localparam logic [19:0] LABEL     = 20'h12345;
  localparam int          FRAME_GAP = 2200;

  logic clk;
  logic mii_clk;
  logic rst_n;

  initial clk = 1'b0;
  always #4.3475 clk = !clk;

  initial mii_clk = 1'b0;
  always #20 mii_clk = !mii_clk;

  // ---------------------------------------------------------------------
  // MII, FIFO, depacketizer, contexts and the jitter buffer of port 1
  // ---------------------------------------------------------------------

  logic [3:0]  mii_rxd;
  logic        mii_rx_dv;
  logic        mii_rx_er;
  logic        mii_valid;
  logic        mii_ready;
  logic [7:0]  mii_data;
  logic        mii_last;
  logic        mii_error;
  logic        mii_overflow;
  logic        mii_rst_n;
  logic        rxf_valid;
  logic        rxf_ready;
  logic [7:0]  rxf_data;
  logic        rxf_last;
  logic        rxf_error;
  logic        rxf_overflow;

  mii_rx u_mii_rx (
    .clk         (mii_clk),
    .rst_n       (mii_rst_n),
    .mii_rxd     (mii_rxd),
    .mii_rx_dv   (mii_rx_dv),
    .mii_rx_er   (mii_rx_er),
    .wr_valid    (mii_valid),
    .wr_ready    (mii_ready),
    .wr_data     (mii_data),
    .wr_last     (mii_last),
    .wr_error    (mii_error),
    .wr_overflow (mii_overflow),
    .idle        ()
  );

  async_fifo #(
    .WIDTH            (11),
    .REQUEST_ON_WRITE (1'b0)
  ) u_rx_fifo (
    .test_mode     (1'b0),
    .wr_clk        (mii_clk),
    .wr_rst_n      (rst_n),
    .wr_valid      (mii_valid),
    .wr_ready      (mii_ready),
    .wr_data       ({mii_overflow, mii_error, mii_last, mii_data}),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_valid      (rxf_valid),
    .rd_ready      (rxf_ready),
    .rd_data       ({rxf_overflow, rxf_error, rxf_last, rxf_data}),
    .reset_request (1'b0),
    .far_idle      (1'b1),
    .reset_busy    (),
    .reset_done    (),
    .near_rst_n    (),
    .far_rst_n     (mii_rst_n)
  );

  logic [NUM_PW-1:0]       pw_enable;
  logic [NUM_PW-1:0][19:0] pw_rx_label;
  logic [NUM_PW-1:0][2:0]  pw_port;
  logic [NUM_PW-1:0][2:0]  pw_fpp_m1;
  logic [NUM_PW-1:0][6:0]  pw_depth;
  logic [NUM_PW-1:0][31:0] pw_ts_mask;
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
  logic [7:0][8:0]         wr_addr;
  logic [7:0][2:0]         wr_lane;
  logic [7:0][7:0]         wr_data;
  logic [15:0]             rx_packets;
  logic [15:0]             rx_fcs_errors;
  logic [15:0]             rx_discards;
  logic [15:0]             rx_overflows;

  depacketizer u_depacketizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_active    (1'b0),
    .rxf_valid      (rxf_valid),
    .rxf_ready      (rxf_ready),
    .rxf_data       (rxf_data),
    .rxf_last       (rxf_last),
    .rxf_error      (rxf_error),
    .rxf_overflow   (rxf_overflow),
    .local_mac      (LOCAL_MAC),
    .pw_enable      (pw_enable),
    .pw_rx_label    (pw_rx_label),
    .pw_port        (pw_port),
    .pw_fpp_m1      (pw_fpp_m1),
    .pw_ts_mask     (pw_ts_mask),
    .port_t1_mode   (8'h00),
    .port_accepting (8'h01),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_pw         (hdr_pw),
    .hdr_seq        (hdr_seq),
    .hdr_done       (hdr_done),
    .hdr_status     (hdr_status),
    .hdr_frame      (hdr_frame),
    .cmt_valid      (cmt_valid),
    .cmt_ready      (cmt_ready),
    .cmt_pw         (cmt_pw),
    .cmt_frame      (cmt_frame),
    .cmt_abort      (cmt_abort),
    .cmt_done       (cmt_done),
    .cmt_ok         (cmt_ok),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_addr        (wr_addr),
    .wr_lane        (wr_lane),
    .wr_data        (wr_data),
    .rx_packets     (rx_packets),
    .rx_fcs_errors  (rx_fcs_errors),
    .rx_discards    (rx_discards),
    .rx_overflows   (rx_overflows)
  );

  logic [7:0]        take_valid;
  logic [7:0]        take_ready;
  logic [7:0][15:0]  take_frame;
  logic [7:0]        take_done;
  logic [7:0][31:0]  take_mask;
  logic [7:0][15:0]  play_frame;
  logic              arr_valid;

  pw_contexts u_pw_contexts (
    .clk              (clk),
    .rst_n            (rst_n),
    .pw_enable        (pw_enable),
    .pw_port          (pw_port),
    .pw_fpp_m1        (pw_fpp_m1),
    .pw_depth         (pw_depth),
    .pw_ts_mask       (pw_ts_mask),
    .port_t1_mode     (8'h00),
    .frame_valid      (8'h00),
    .frame_ready      (),
    .frame_index      ('0),
    .tx_ready         (),
    .tx_first_frame   (),
    .tx_seq           (),
    .sent_valid       (1'b0),
    .sent_ready       (),
    .sent_pw          (4'd0),
    .tx_reset         (1'b0),
    .take_valid       (take_valid),
    .take_ready       (take_ready),
    .take_frame       (take_frame),
    .take_done        (take_done),
    .take_mask        (take_mask),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (hdr_ready),
    .hdr_pw           (hdr_pw),
    .hdr_seq          (hdr_seq),
    .hdr_done         (hdr_done),
    .hdr_status       (hdr_status),
    .hdr_frame        (hdr_frame),
    .cmt_valid        (cmt_valid),
    .cmt_ready        (cmt_ready),
    .cmt_pw           (cmt_pw),
    .cmt_frame        (cmt_frame),
    .cmt_abort        (cmt_abort),
    .cmt_done         (cmt_done),
    .cmt_ok           (cmt_ok),
    .play_frame       (play_frame),
    .bit_index        ('0),
    .nco_top          ('0),
    .arr_valid        (arr_valid),
    .arr_ready        (arr_valid),
    .arr_port         (),
    .arr_pw           (),
    .arr_frame_diff   (),
    .arr_bit          (),
    .arr_nco          (),
    .owned_mask       (),
    .pw_locked        (),
    .pw_r_bit         (),
    .pw_tx_packets    (),
    .pw_rx_packets    (),
    .pw_rx_late       (),
    .pw_rx_duplicates (),
    .bist_clear       (1'b0),
    .port_reset       (8'h00),
    .busy             ()
  );

  logic        rd_valid;
  logic        rd_ready;
  logic [8:0]  rd_addr;
  logic [63:0] rd_rdata;
  logic        rd_rdata_valid;

  assign wr_ready[7:1] = '1;

  jitter_buffer u_jitter_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_active    (1'b0),
    .wr_valid       (wr_valid[0]),
    .wr_ready       (wr_ready[0]),
    .wr_addr        (wr_addr[0]),
    .wr_lane        (wr_lane[0]),
    .wr_data        (wr_data[0]),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_addr        (rd_addr),
    .rd_rdata       (rd_rdata),
    .rd_rdata_valid (rd_rdata_valid),
    .bist_en        (1'b0),
    .bist_read      (1'b0),
    .bist_write     (1'b0),
    .bist_addr      ('0),
    .bist_wdata     ('0),
    .bist_rdata     ()
  );

  // ---------------------------------------------------------------------
  // Far end: packets of one E1 frame, timeslot t of packet s is s x 31 + t
  // ---------------------------------------------------------------------

  localparam int FIRST_SEQ = 65530;

  int errors;
  bit good_seq [int];
  int lock_seq;
  int lock_frame;

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) begin
      crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'd0);
    end
    return crc;
  endfunction

  function automatic logic [7:0] payload_byte(input int seq, input int timeslot);
    return 8'(seq * 31 + timeslot);
  endfunction

  task automatic mii_nibble(input logic [3:0] value, input logic dv);
    @(posedge mii_clk);
    #2;
    mii_rxd   = value;
    mii_rx_dv = dv;
  endtask

  task automatic send_packet(input int seq, input bit corrupt);
    byte         bytes [$];
    logic [31:0] crc;
    logic [15:0] seq_field;
    seq_field = 16'(seq);
    for (int i = 5; i >= 0; i--) bytes.push_back(LOCAL_MAC[8*i +: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(8'hAA);
    bytes.push_back(8'h88);
    bytes.push_back(8'h47);
    bytes.push_back(LABEL[19:12]);
    bytes.push_back(LABEL[11:4]);
    bytes.push_back({LABEL[3:0], 4'h1});
    bytes.push_back(8'hFF);
    bytes.push_back(8'h00);
    bytes.push_back(8'h00);
    bytes.push_back(seq_field[15:8]);
    bytes.push_back(seq_field[7:0]);
    for (int t = 1; t < 32; t++) bytes.push_back(payload_byte(seq, t));
    while (bytes.size() < 60) bytes.push_back(8'h00);
    crc = '1;
    foreach (bytes[i]) crc = crc_update(crc, bytes[i]);
    crc = ~crc;
    if (corrupt) crc[3] = !crc[3];
    for (int i = 0; i < 4; i++) bytes.push_back(crc[8*i +: 8]);
    for (int i = 0; i < 15; i++) mii_nibble(4'h5, 1'b1);
    mii_nibble(4'hD, 1'b1);
    foreach (bytes[i]) begin
      mii_nibble(bytes[i][3:0], 1'b1);
      mii_nibble(bytes[i][7:4], 1'b1);
    end
    repeat (24) mii_nibble(4'h0, 1'b0);
  endtask

  // Remember the first accepted header, which locks the pseudowire
  always @(posedge clk) begin
    if (hdr_done && hdr_status == 2'd0 && lock_seq < 0) begin
      lock_seq   = hdr_seq;
      lock_frame = hdr_frame;
    end
  end

  // ---------------------------------------------------------------------
  // Line side: take each frame and read its four words
  // ---------------------------------------------------------------------

  task automatic play(input int frame, output logic [31:0] mask, output logic [3:0][63:0] words);
    take_valid[0] = 1'b1;
    take_frame[0] = 16'(frame);
    play_frame[0] = 16'(frame - 1);
    @(negedge clk);
    while (!take_ready[0]) @(negedge clk);
    @(posedge clk);
    #1;
    take_valid[0] = 1'b0;
    while (!take_done[0]) begin
      @(posedge clk);
      #1;
    end
    mask = take_mask[0];
    for (int w = 0; w < 4; w++) begin
      rd_valid = 1'b1;
      rd_addr  = {7'(frame), 2'(w)};
      @(negedge clk);
      while (!rd_ready) @(negedge clk);
      @(posedge clk);
      #1;
      rd_valid = 1'b0;
      while (!rd_rdata_valid) begin
        @(posedge clk);
        #1;
      end
      words[w] = rd_rdata;
    end
  endtask

  initial begin
    int          order [$];
    int          frames_full;
    int          frames_idle;

    errors = 0;
    lock_seq = -1;
    lock_frame = 0;
    rst_n = 1'b0;
    mii_rxd = '0;
    mii_rx_dv = 1'b0;
    mii_rx_er = 1'b0;
    take_valid = '0;
    take_frame = '0;
    play_frame = '0;
    rd_valid = 1'b0;
    rd_addr = '0;
    pw_enable = '0;
    pw_rx_label = '0;
    pw_port = '0;
    pw_fpp_m1 = '0;
    pw_depth = '0;
    pw_ts_mask = '0;
    pw_rx_label[0] = LABEL;
    pw_ts_mask[0]  = 32'hFFFF_FFFE;
    pw_depth[0]    = 7'd4;
    pw_enable[0]   = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    #1;

    // The sequence numbers wrap, 4 and 3 are swapped, 5 comes twice, 6 has
    // a bad FCS and 9 is lost.
    for (int n = 0; n < 40; n++) begin
      order.push_back(FIRST_SEQ + n);
    end
    order[3] = FIRST_SEQ + 4;
    order[4] = FIRST_SEQ + 3;
    order.insert(6, FIRST_SEQ + 5);
    foreach (order[i]) begin
      if (order[i] == FIRST_SEQ + 9) begin
        order.delete(i);
        break;
      end
    end
    foreach (order[i]) begin
      good_seq[order[i] % 65536] = 1'b1;
    end
    good_seq.delete((FIRST_SEQ + 6) % 65536);

    $display("receive_path: %0d packets, wrapping, misordered, repeated, corrupted and lost", order.size());
    frames_full = 0;
    frames_idle = 0;
    fork
      foreach (order[i]) begin
        send_packet(order[i], order[i] == FIRST_SEQ + 6);
        repeat (20) @(posedge mii_clk);
      end
      for (int f = 0; f < 60; f++) begin
        logic [31:0]      mask;
        logic [3:0][63:0] words;
        int               seq;
        play(f, mask, words);
        seq = (lock_seq + f - lock_frame + 65536) % 65536;
        if (lock_seq >= 0 && f >= lock_frame && f < lock_frame + 40 && good_seq.exists(seq)) begin
          frames_full++;
          if (mask != 32'hFFFF_FFFE) begin
            $display("receive_path: FAILED frame %0d of packet %0d has mask %08h", f, seq, mask);
            errors++;
          end
          for (int t = 1; t < 32; t++) begin
            if (words[t / 8][8 * (t % 8) +: 8] !== payload_byte(seq, t)) begin
              $display("receive_path: FAILED frame %0d timeslot %0d", f, t);
              errors++;
            end
          end
        end else begin
          frames_idle++;
          if (mask != 32'd0) begin
            $display("receive_path: FAILED frame %0d plays data, mask %08h", f, mask);
            errors++;
          end
        end
        repeat (FRAME_GAP) @(posedge clk);
        #1;
      end
    join

    $display("receive_path: %0d frames with data, %0d idle, %0d committed, %0d FCS errors",
             frames_full, frames_idle, rx_packets, rx_fcs_errors);
    if (frames_full != 38 || rx_fcs_errors != 1) begin
      $display("receive_path: FAILED expected 38 frames with data and one FCS error");
      errors++;
    end
    if (errors == 0) begin
      $display("receive_path PASS");
    end else begin
      $display("receive_path FAIL");
    end
    $finish;
  end

endmodule
