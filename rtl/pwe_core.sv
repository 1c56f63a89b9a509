// Petropolis-PWE core

module pwe_core #(
  parameter int NUM_PW = 8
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
  // Scan insertion connects scan_en to the scan flops
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       bist_start,
  output logic       bist_done,
  output logic       bist_fail
);

  // Tie the chain outputs low until scan insertion stitches them
  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------

  logic mii_tx_root_clk;
  logic mii_rx_root_clk;
  logic core_rst_n;
  logic mii_tx_rst_n;
  logic mii_rx_rst_n;

  // Run both MII domains on clk in test mode
  clock_mux u_mii_tx_clock_mux (
    .clk0    (mii_tx_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (mii_tx_root_clk)
  );

  clock_mux u_mii_rx_clock_mux (
    .clk0    (mii_rx_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (mii_rx_root_clk)
  );

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_mii_tx_reset_sync (
    .clk        (mii_tx_root_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (mii_tx_rst_n)
  );

  reset_sync u_mii_rx_reset_sync (
    .clk        (mii_rx_root_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (mii_rx_rst_n)
  );

  // Gated branches
  logic [7:0] port_clk;
  logic       packetizer_clk;
  logic       depacketizer_clk;
  logic       contexts_clk;
  logic       loop_clk;
  logic       registers_clk;
  logic       bist_clk;
  logic       mii_tx_gclk;
  logic       mii_rx_gclk;
  logic       packetizer_clock_on;
  logic       depacketizer_clock_on;
  logic       contexts_clock_on;
  logic       loop_clock_on;
  logic       registers_clock_on;

  // ---------------------------------------------------------------
  // Asynchronous inputs
  // ---------------------------------------------------------------

  logic spi_sclk_sync;
  logic spi_cs_n_sync;
  logic spi_mosi_sync;
  logic bist_start_sync;

  // Hold chip select high through reset so no transaction seems to start
  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'b0100)
  ) u_spi_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     ({bist_start, spi_cs_n, spi_sclk, spi_mosi}),
    .q     ({bist_start_sync, spi_cs_n_sync, spi_sclk_sync, spi_mosi_sync})
  );

  // ---------------------------------------------------------------
  // Configuration and status
  // ---------------------------------------------------------------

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
  logic                    pkt_reset_done;
  logic                    packetizer_in_reset;
  logic                    depkt_reset_request;
  logic                    depkt_reset_done;
  logic                    registers_request;

  logic                    bist_request;
  logic                    bist_active;
  logic [9:0]              bist_result;
  logic                    bist_clear;

  logic [7:0][1:0]         port_state;
  logic [7:0]              port_rx_run;
  logic [7:0]              port_tx_run;
  logic [7:0]              port_accepting;
  logic [7:0]              port_clock_request;
  logic [7:0]              rx_los;
  logic [7:0]              rx_lock;
  logic [7:0]              port_l_bit;
  logic [7:0][31:0]        freq_word;
  logic [7:0]              loop_locked;
  logic [7:0]              loop_holdover;
  logic                    loop_clock_request;
  logic [7:0][15:0]        idle_frames;
  logic [15:0]             tx_packets;
  logic [15:0]             rx_packets;
  logic [15:0]             rx_fcs_errors;
  logic [15:0]             rx_discards;
  logic [15:0]             rx_overflows;
  logic [NUM_PW-1:0]       pw_locked;
  logic [NUM_PW-1:0]       pw_r_bit;
  logic [NUM_PW-1:0][15:0] pw_tx_packets;
  logic [NUM_PW-1:0][15:0] pw_rx_packets;
  logic [NUM_PW-1:0][15:0] pw_rx_late;
  logic [NUM_PW-1:0][15:0] pw_rx_duplicates;

  spi_regs #(
    .NUM_PW (NUM_PW)
  ) u_spi_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .reg_clk             (registers_clk),
    .reg_clock_on        (registers_clock_on),
    .clock_request       (registers_request),
    .spi_sclk            (spi_sclk_sync),
    .spi_cs_n            (spi_cs_n_sync),
    .spi_mosi            (spi_mosi_sync),
    .spi_miso            (spi_miso),
    .local_mac           (local_mac),
    .peer_mac            (peer_mac),
    .tunnel_label        (tunnel_label),
    .tunnel_enable       (tunnel_enable),
    .port_provision      (port_provision),
    .port_t1_mode        (port_t1_mode),
    .port_idle_pattern   (port_idle_pattern),
    .loop_enable         (loop_enable),
    .nco_nominal         (nco_nominal),
    .loop_source_pw      (loop_source_pw),
    .loop_source_valid   (loop_source_valid),
    .loop_window         (loop_window),
    .loop_history_len    (loop_history_len),
    .loop_kp             (loop_kp),
    .loop_ki             (loop_ki),
    .pw_enable           (pw_enable),
    .pw_port             (pw_port),
    .pw_fpp_m1           (pw_fpp_m1),
    .pw_depth            (pw_depth),
    .pw_ts_mask          (pw_ts_mask),
    .pw_tx_label         (pw_tx_label),
    .pw_rx_label         (pw_rx_label),
    .port_soft_reset     (port_soft_reset),
    .loop_soft_reset     (loop_soft_reset),
    .pkt_reset_request   (pkt_reset_request),
    .pkt_reset_done      (pkt_reset_done),
    .depkt_reset_request (depkt_reset_request),
    .depkt_reset_done    (depkt_reset_done),
    .bist_pin            (bist_start_sync),
    .bist_request        (bist_request),
    .bist_active         (bist_active),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_result         (bist_result),
    .port_state          (port_state),
    .rx_los              (rx_los),
    .rx_lock             (rx_lock),
    .freq_word           (freq_word),
    .loop_locked         (loop_locked),
    .loop_holdover       (loop_holdover),
    .idle_frames         (idle_frames),
    .tx_packets          (tx_packets),
    .rx_packets          (rx_packets),
    .rx_fcs_errors       (rx_fcs_errors),
    .rx_discards         (rx_discards),
    .rx_overflows        (rx_overflows),
    .pw_locked           (pw_locked),
    .pw_r_bit            (pw_r_bit),
    .pw_tx_packets       (pw_tx_packets),
    .pw_rx_packets       (pw_rx_packets),
    .pw_rx_late          (pw_rx_late),
    .pw_rx_duplicates    (pw_rx_duplicates)
  );

  // ---------------------------------------------------------------
  // Line ports
  // ---------------------------------------------------------------

  // Assembly-buffer writes and frame-done events
  logic [7:0]       asm_valid;
  logic [7:0]       asm_ready;
  logic [7:0][5:0]  asm_addr;
  logic [7:0][2:0]  asm_lane;
  logic [7:0][7:0]  asm_data;
  logic [7:0]       frame_valid;
  logic [7:0]       frame_ready;
  logic [7:0][3:0]  frame_index;
  logic [7:0]       frame_held;

  // Slot takes and playout position
  logic [7:0]       take_valid;
  logic [7:0]       take_ready;
  logic [7:0][15:0] take_frame;
  logic [7:0]       take_done;
  logic [7:0][31:0] take_mask;
  logic [7:0][15:0] play_frame;
  logic [7:0][7:0]  bit_index;
  logic [7:0][7:0]  nco_top;
  logic [7:0]       line_running;
  logic [7:0]       bit_carry;
  logic [7:0][31:0] owned_mask;

  // Depacketizer writes into the jitter buffers
  logic [7:0]       jb_wr_valid;
  logic [7:0]       jb_wr_ready;
  logic [7:0][8:0]  jb_wr_addr;
  logic [7:0][2:0]  jb_wr_lane;
  logic [7:0][7:0]  jb_wr_data;

  // BIST port shared by the nine 512x64 wrappers
  logic             bist_en;
  logic             bist_read;
  logic             bist_write;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_wdata;
  logic             history_read;
  logic             history_write;
  logic [7:0][63:0] jb_bist_rdata;
  logic [63:0]      asm_bist_rdata;
  logic [31:0]      history_bist_rdata;

  for (genvar k = 0; k < 8; k++) begin : port
    logic       port_rst_n;
    logic       line_clk;
    logic       line_sync;
    logic       line_data;
    logic       rx_frame_boundary;
    logic       tx_frame_boundary;
    logic       jb_valid;
    logic       jb_ready;
    logic [8:0] jb_addr;
    logic [63:0] jb_rdata;
    logic       jb_rdata_valid;

    // Keep the soft reset off the reset pins in test mode so scan controls them
    assign port_rst_n = core_rst_n & (test_mode | !port_soft_reset[k]);

    sync_2ff #(
      .WIDTH (3)
    ) u_line_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     ({line_rx_clk[k], line_rx_sync[k], line_rx_data[k]}),
      .q     ({line_clk, line_sync, line_data})
    );

    port_ctrl u_port_ctrl (
      .clk               (port_clk[k]),
      .rst_n             (core_rst_n),
      .provision         (port_provision[k]),
      .soft_reset        (port_soft_reset[k]),
      .rx_frame_boundary (rx_frame_boundary),
      .tx_frame_boundary (tx_frame_boundary),
      .bist_active       (bist_active),
      .state             (port_state[k]),
      .rx_run            (port_rx_run[k]),
      .tx_run            (port_tx_run[k]),
      .accepting         (port_accepting[k]),
      .clock_request     (port_clock_request[k])
    );

    line_rx u_line_rx (
      .clk            (port_clk[k]),
      .rst_n          (port_rst_n),
      .core_rst_n     (core_rst_n),
      .line_clk       (line_clk),
      .line_sync      (line_sync),
      .line_data      (line_data),
      .t1_mode        (port_t1_mode[k]),
      .run            (port_rx_run[k]),
      .pkt_reset      (packetizer_in_reset),
      .asm_valid      (asm_valid[k]),
      .asm_ready      (asm_ready[k]),
      .asm_addr       (asm_addr[k]),
      .asm_lane       (asm_lane[k]),
      .asm_data       (asm_data[k]),
      .frame_valid    (frame_valid[k]),
      .frame_ready    (frame_ready[k]),
      .frame_index    (frame_index[k]),
      .frame_held     (frame_held[k]),
      .rx_los         (rx_los[k]),
      .rx_lock        (rx_lock[k]),
      .frame_boundary (rx_frame_boundary)
    );

    line_tx u_line_tx (
      .clk            (port_clk[k]),
      .rst_n          (port_rst_n),
      .t1_mode        (port_t1_mode[k]),
      .run            (port_tx_run[k]),
      .freq_word      (freq_word[k]),
      .idle_pattern   (port_idle_pattern[k]),
      .owned_mask     (owned_mask[k]),
      .tx_clk         (line_tx_clk[k]),
      .tx_sync        (line_tx_sync[k]),
      .tx_data        (line_tx_data[k]),
      .take_valid     (take_valid[k]),
      .take_ready     (take_ready[k]),
      .take_frame     (take_frame[k]),
      .take_done      (take_done[k]),
      .take_mask      (take_mask[k]),
      .jb_valid       (jb_valid),
      .jb_ready       (jb_ready),
      .jb_addr        (jb_addr),
      .jb_rdata       (jb_rdata),
      .jb_rdata_valid (jb_rdata_valid),
      .play_frame     (play_frame[k]),
      .bit_index      (bit_index[k]),
      .nco_top        (nco_top[k]),
      .line_running   (line_running[k]),
      .bit_carry      (bit_carry[k]),
      .idle_frames    (idle_frames[k]),
      .frame_boundary (tx_frame_boundary)
    );

    jitter_buffer u_jitter_buffer (
      .clk            (port_clk[k]),
      .rst_n          (port_rst_n),
      .bist_active    (bist_active),
      .wr_valid       (jb_wr_valid[k]),
      .wr_ready       (jb_wr_ready[k]),
      .wr_addr        (jb_wr_addr[k]),
      .wr_lane        (jb_wr_lane[k]),
      .wr_data        (jb_wr_data[k]),
      .rd_valid       (jb_valid),
      .rd_ready       (jb_ready),
      .rd_addr        (jb_addr),
      .rd_rdata       (jb_rdata),
      .rd_rdata_valid (jb_rdata_valid),
      .bist_en        (bist_en),
      .bist_read      (bist_read),
      .bist_write     (bist_write),
      .bist_addr      (bist_addr),
      .bist_wdata     (bist_wdata),
      .bist_rdata     (jb_bist_rdata[k])
    );
  end

  assign port_l_bit = rx_los | ~rx_lock;

  // ---------------------------------------------------------------
  // Transmit path
  // ---------------------------------------------------------------

  logic                    asm_rd_valid;
  logic                    asm_rd_ready;
  logic [8:0]              asm_rd_addr;
  logic [63:0]             asm_rd_rdata;
  logic                    asm_rd_rdata_valid;

  logic [NUM_PW-1:0]       tx_ready;
  logic [NUM_PW-1:0][3:0]  tx_first_frame;
  logic [NUM_PW-1:0][15:0] tx_seq;
  logic                    sent_valid;
  logic                    sent_ready;
  logic [3:0]              sent_pw;

  logic                    txf_valid;
  logic                    txf_ready;
  logic [7:0]              txf_data;
  logic                    txf_last;
  logic                    mii_txf_valid;
  logic                    mii_txf_ready;
  logic [7:0]              mii_txf_data;
  logic                    mii_txf_last;

  logic                    packetizer_rst_n;
  logic                    mii_tx_engine_rst_n;
  logic                    pkt_reset_busy;
  logic                    mii_tx_active;
  logic                    packetizer_hold;
  logic [7:0]              asm_buffer_ready;
  logic                    asm_buffer_busy;
  logic                    packetizer_busy;

  assign packetizer_in_reset = !packetizer_rst_n;

  asm_buffer u_asm_buffer (
    .clk            (packetizer_clk),
    .rst_n          (core_rst_n),
    .bist_active    (bist_active),
    .asm_valid      (asm_valid),
    .asm_ready      (asm_buffer_ready),
    .asm_addr       (asm_addr),
    .asm_lane       (asm_lane),
    .asm_data       (asm_data),
    .rd_valid       (asm_rd_valid),
    .rd_ready       (asm_rd_ready),
    .rd_addr        (asm_rd_addr),
    .rd_rdata       (asm_rd_rdata),
    .rd_rdata_valid (asm_rd_rdata_valid),
    .bist_en        (bist_en),
    .bist_read      (bist_read),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_rdata     (asm_bist_rdata),
    .busy           (asm_buffer_busy)
  );

  // Count a port write only while the buffer is clocked
  assign asm_ready = asm_buffer_ready & {8{packetizer_clock_on}};

  // Hold the packetizer between packets from a BIST start to its end, or
  // while its reset waits
  assign packetizer_hold = bist_request || bist_active || pkt_reset_busy;

  packetizer #(
    .NUM_PW (NUM_PW)
  ) u_packetizer (
    .clk                (packetizer_clk),
    .rst_n              (packetizer_rst_n),
    .bist_active        (packetizer_hold),
    .tx_ready           (tx_ready),
    .tx_first_frame     (tx_first_frame),
    .tx_seq             (tx_seq),
    .sent_valid         (sent_valid),
    .sent_ready         (sent_ready),
    .sent_pw            (sent_pw),
    .pw_port            (pw_port),
    .pw_fpp_m1          (pw_fpp_m1),
    .pw_ts_mask         (pw_ts_mask),
    .pw_tx_label        (pw_tx_label),
    .local_mac          (local_mac),
    .peer_mac           (peer_mac),
    .tunnel_label       (tunnel_label),
    .tunnel_enable      (tunnel_enable),
    .port_l_bit         (port_l_bit),
    .pw_r_bit           (pw_r_bit),
    .port_t1_mode       (port_t1_mode),
    .asm_rd_valid       (asm_rd_valid),
    .asm_rd_ready       (asm_rd_ready),
    .asm_rd_addr        (asm_rd_addr),
    .asm_rd_rdata       (asm_rd_rdata),
    .asm_rd_rdata_valid (asm_rd_rdata_valid),
    .txf_valid          (txf_valid),
    .txf_ready          (txf_ready),
    .txf_data           (txf_data),
    .txf_last           (txf_last),
    .tx_packets         (tx_packets),
    .busy               (packetizer_busy)
  );

  async_fifo #(
    .WIDTH            (9),
    .REQUEST_ON_WRITE (1'b1)
  ) u_tx_fifo (
    .test_mode     (test_mode),
    .wr_clk        (packetizer_clk),
    .wr_rst_n      (core_rst_n),
    .wr_valid      (txf_valid),
    .wr_ready      (txf_ready),
    .wr_data       ({txf_last, txf_data}),
    .rd_clk        (mii_tx_gclk),
    .rd_rst_n      (mii_tx_rst_n),
    .rd_valid      (mii_txf_valid),
    .rd_ready      (mii_txf_ready),
    .rd_data       ({mii_txf_last, mii_txf_data}),
    .reset_request (pkt_reset_request),
    .far_idle      (!mii_tx_active),
    .reset_busy    (pkt_reset_busy),
    .reset_done    (pkt_reset_done),
    .near_rst_n    (packetizer_rst_n),
    .far_rst_n     (mii_tx_engine_rst_n)
  );

  mii_tx u_mii_tx (
    .clk          (mii_tx_gclk),
    .rst_n        (mii_tx_engine_rst_n),
    .txf_valid    (mii_txf_valid),
    .txf_ready    (mii_txf_ready),
    .txf_data     (mii_txf_data),
    .txf_last     (mii_txf_last),
    .mii_txd      (mii_txd),
    .mii_tx_en    (mii_tx_en),
    .frame_active (mii_tx_active)
  );

  // ---------------------------------------------------------------
  // Receive path
  // ---------------------------------------------------------------

  logic       mii_rxf_valid;
  logic       mii_rxf_ready;
  logic [7:0] mii_rxf_data;
  logic       mii_rxf_last;
  logic       mii_rxf_error;
  logic       mii_rxf_overflow;
  logic       mii_rx_idle;
  logic       rxf_valid;
  logic       rxf_ready;
  logic       rxf_pop_ready;
  logic [7:0] rxf_data;
  logic       rxf_last;
  logic       rxf_error;
  logic       rxf_overflow;

  logic       depacketizer_rst_n;
  logic       mii_rx_engine_rst_n;
  logic       depkt_reset_busy;

  logic       hdr_valid;
  logic       hdr_ready;
  logic [3:0] hdr_pw;
  logic [15:0] hdr_seq;
  logic       hdr_done;
  logic [1:0] hdr_status;
  logic [15:0] hdr_frame;
  logic       cmt_valid;
  logic       cmt_ready;
  logic [3:0] cmt_pw;
  logic [15:0] cmt_frame;
  logic       cmt_abort;
  logic       cmt_done;
  logic       cmt_ok;

  mii_rx u_mii_rx (
    .clk          (mii_rx_gclk),
    .rst_n        (mii_rx_engine_rst_n),
    .mii_rxd      (mii_rxd),
    .mii_rx_dv    (mii_rx_dv),
    .mii_rx_er    (mii_rx_er),
    .wr_valid     (mii_rxf_valid),
    .wr_ready     (mii_rxf_ready),
    .wr_data      (mii_rxf_data),
    .wr_last      (mii_rxf_last),
    .wr_error     (mii_rxf_error),
    .wr_overflow  (mii_rxf_overflow),
    .idle         (mii_rx_idle)
  );

  // The read side runs on the root clock so that a waiting entry can wake
  // the depacketizer, whose ready only counts in cycles its branch is clocked
  assign rxf_pop_ready = rxf_ready && depacketizer_clock_on;

  async_fifo #(
    .WIDTH            (11),
    .REQUEST_ON_WRITE (1'b0)
  ) u_rx_fifo (
    .test_mode     (test_mode),
    .wr_clk        (mii_rx_gclk),
    .wr_rst_n      (mii_rx_rst_n),
    .wr_valid      (mii_rxf_valid),
    .wr_ready      (mii_rxf_ready),
    .wr_data       ({mii_rxf_overflow, mii_rxf_error, mii_rxf_last, mii_rxf_data}),
    .rd_clk        (clk),
    .rd_rst_n      (core_rst_n),
    .rd_valid      (rxf_valid),
    .rd_ready      (rxf_pop_ready),
    .rd_data       ({rxf_overflow, rxf_error, rxf_last, rxf_data}),
    .reset_request (depkt_reset_request),
    .far_idle      (1'b1),
    .reset_busy    (depkt_reset_busy),
    .reset_done    (depkt_reset_done),
    .near_rst_n    (depacketizer_rst_n),
    .far_rst_n     (mii_rx_engine_rst_n)
  );

  depacketizer #(
    .NUM_PW (NUM_PW)
  ) u_depacketizer (
    .clk            (depacketizer_clk),
    .rst_n          (depacketizer_rst_n),
    .bist_active    (bist_active),
    .rxf_valid      (rxf_valid),
    .rxf_ready      (rxf_ready),
    .rxf_data       (rxf_data),
    .rxf_last       (rxf_last),
    .rxf_error      (rxf_error),
    .rxf_overflow   (rxf_overflow),
    .local_mac      (local_mac),
    .pw_enable      (pw_enable),
    .pw_rx_label    (pw_rx_label),
    .pw_port        (pw_port),
    .pw_fpp_m1      (pw_fpp_m1),
    .pw_ts_mask     (pw_ts_mask),
    .port_t1_mode   (port_t1_mode),
    .port_accepting (port_accepting),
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
    .wr_valid       (jb_wr_valid),
    .wr_ready       (jb_wr_ready),
    .wr_addr        (jb_wr_addr),
    .wr_lane        (jb_wr_lane),
    .wr_data        (jb_wr_data),
    .rx_packets     (rx_packets),
    .rx_fcs_errors  (rx_fcs_errors),
    .rx_discards    (rx_discards),
    .rx_overflows   (rx_overflows)
  );

  // Keep the depacketizer clocked through a frame and its closing answers.
  // Its requests hold their valid, but the answers are single-cycle pulses,
  // so the branch stays open for a fixed time after the last sign of work,
  // and while the contexts are busy, because a header can wait there on the
  // loop for longer than that time.
  localparam int RECEIVE_LINGER = 63;

  logic [5:0] receive_linger;
  logic       receive_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      receive_linger <= '0;
    end else if (rxf_valid || hdr_valid || cmt_valid) begin
      receive_linger <= 6'(RECEIVE_LINGER);
    end else if (receive_linger != '0) begin
      receive_linger <= receive_linger - 6'd1;
    end
  end

  assign receive_pending = rxf_valid || hdr_valid || cmt_valid || receive_linger != '0 || contexts_busy;

  // ---------------------------------------------------------------
  // Pseudowire contexts and the recovery loop
  // ---------------------------------------------------------------

  logic        arr_valid;
  logic        arr_ready;
  logic [2:0]  arr_port;
  logic [3:0]  arr_pw;
  logic [15:0] arr_frame_diff;
  logic [7:0]  arr_bit;
  logic [7:0]  arr_nco;
  logic        loop_rst_n;
  logic        loop_arr_ready;
  logic        tick_valid;
  logic        tick_ready;
  logic        contexts_busy;
  logic [7:0]  contexts_frame_ready;
  logic        contexts_sent_ready;
  logic [7:0]  contexts_take_ready;
  logic        contexts_hdr_ready;
  logic        contexts_cmt_ready;

  pw_contexts #(
    .NUM_PW (NUM_PW)
  ) u_pw_contexts (
    .clk              (contexts_clk),
    .rst_n            (core_rst_n),
    .pw_enable        (pw_enable),
    .pw_port          (pw_port),
    .pw_fpp_m1        (pw_fpp_m1),
    .pw_depth         (pw_depth),
    .pw_ts_mask       (pw_ts_mask),
    .port_t1_mode     (port_t1_mode),
    .frame_valid      (frame_valid),
    .frame_ready      (contexts_frame_ready),
    .frame_index      (frame_index),
    .frame_held       (frame_held),
    .tx_ready         (tx_ready),
    .tx_first_frame   (tx_first_frame),
    .tx_seq           (tx_seq),
    .sent_valid       (sent_valid),
    .sent_ready       (contexts_sent_ready),
    .sent_pw          (sent_pw),
    .tx_reset         (!packetizer_rst_n),
    .take_valid       (take_valid),
    .take_ready       (contexts_take_ready),
    .take_frame       (take_frame),
    .take_done        (take_done),
    .take_mask        (take_mask),
    .hdr_valid        (hdr_valid),
    .hdr_ready        (contexts_hdr_ready),
    .hdr_pw           (hdr_pw),
    .hdr_seq          (hdr_seq),
    .hdr_done         (hdr_done),
    .hdr_status       (hdr_status),
    .hdr_frame        (hdr_frame),
    .cmt_valid        (cmt_valid),
    .cmt_ready        (contexts_cmt_ready),
    .cmt_pw           (cmt_pw),
    .cmt_frame        (cmt_frame),
    .cmt_abort        (cmt_abort),
    .cmt_done         (cmt_done),
    .cmt_ok           (cmt_ok),
    .play_frame       (play_frame),
    .bit_index        (bit_index),
    .nco_top          (nco_top),
    .line_running     (line_running),
    .bit_carry        (bit_carry),
    .arr_valid        (arr_valid),
    .arr_ready        (arr_ready),
    .arr_port         (arr_port),
    .arr_pw           (arr_pw),
    .arr_frame_diff   (arr_frame_diff),
    .arr_bit          (arr_bit),
    .arr_nco          (arr_nco),
    .owned_mask       (owned_mask),
    .pw_locked        (pw_locked),
    .pw_r_bit         (pw_r_bit),
    .pw_tx_packets    (pw_tx_packets),
    .pw_rx_packets    (pw_rx_packets),
    .pw_rx_late       (pw_rx_late),
    .pw_rx_duplicates (pw_rx_duplicates),
    .bist_clear       (bist_clear),
    .port_reset       (port_soft_reset),
    .busy             (contexts_busy)
  );

  // Count a transfer into the contexts or the loop only in a cycle whose
  // edge reaches that branch, because a ready from a stopped branch would
  // drop the request
  assign frame_ready = contexts_frame_ready & {8{contexts_clock_on}};
  assign sent_ready  = contexts_sent_ready & contexts_clock_on;
  assign take_ready  = contexts_take_ready & {8{contexts_clock_on}};
  assign hdr_ready   = contexts_hdr_ready & contexts_clock_on;
  assign cmt_ready   = contexts_cmt_ready & contexts_clock_on;
  assign arr_ready   = loop_arr_ready & loop_clock_on;

  assign loop_rst_n = core_rst_n & (test_mode | !loop_soft_reset);

  clock_recovery #(
    .NUM_PW (NUM_PW)
  ) u_clock_recovery (
    .clk               (loop_clk),
    .rst_n             (loop_rst_n),
    .arr_valid         (arr_valid),
    .arr_ready         (loop_arr_ready),
    .arr_port          (arr_port),
    .arr_pw            (arr_pw),
    .arr_frame_diff    (arr_frame_diff),
    .arr_bit           (arr_bit),
    .arr_nco           (arr_nco),
    .loop_enable       (loop_enable),
    .loop_source_pw    (loop_source_pw),
    .loop_source_valid (loop_source_valid),
    .loop_window       (loop_window),
    .loop_history_len  (loop_history_len),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .nco_nominal       (nco_nominal),
    .port_t1_mode      (port_t1_mode),
    .pw_enable         (pw_enable),
    .port_reset        (port_soft_reset),
    .bist_active       (bist_active),
    .tick_valid        (tick_valid),
    .tick_ready        (tick_ready),
    .freq_word         (freq_word),
    .loop_locked       (loop_locked),
    .loop_holdover     (loop_holdover),
    .clock_request     (loop_clock_request),
    .bist_en           (bist_en),
    .bist_read         (history_read),
    .bist_write        (history_write),
    .bist_addr         (bist_addr[7:0]),
    .bist_wdata        (bist_wdata[31:0]),
    .bist_rdata        (history_bist_rdata)
  );

  // ---------------------------------------------------------------
  // BIST and clock control
  // ---------------------------------------------------------------

  // Let BIST take the assembly buffer only after the packetizer has sent
  // its packet into the FIFO, since a payload read refused mid-packet would
  // run the FIFO dry and cut the frame on the MII
  logic bist_start_allowed;

  assign bist_start_allowed = bist_request && !packetizer_busy;

  mbist u_mbist (
    .clk           (bist_clk),
    .rst_n         (core_rst_n),
    .start         (bist_start_allowed),
    .active        (bist_active),
    .done          (bist_done),
    .fail          (bist_fail),
    .result        (bist_result),
    .clear         (bist_clear),
    .bist_en       (bist_en),
    .bist_read     (bist_read),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .history_read  (history_read),
    .history_write (history_write),
    .jb_rdata      (jb_bist_rdata),
    .asm_rdata     (asm_bist_rdata),
    .history_rdata (history_bist_rdata)
  );

  // Wake each shared branch for the requests waiting at it and while it is
  // busy. The contexts also see the clears that they detect by edge, and
  // the packetizer owns the write side of the transmit FIFO.
  logic packetizer_request;
  logic context_request;
  logic loop_request;

  assign packetizer_request = |asm_valid || |tx_ready || packetizer_busy || asm_buffer_busy
                           || txf_valid || sent_valid;
  assign context_request    = |frame_valid || |take_valid || hdr_valid || cmt_valid || sent_valid
                           || bist_clear || !packetizer_rst_n || contexts_busy;
  assign loop_request       = arr_valid || loop_clock_request;

  clock_control u_clock_control (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .port_request          (port_clock_request),
    .port_soft_reset       (port_soft_reset),
    .packetizer_request    (packetizer_request),
    .pkt_reset             (pkt_reset_request || pkt_reset_busy),
    .receive_pending       (receive_pending),
    .depkt_reset           (depkt_reset_request || depkt_reset_busy),
    .context_request       (context_request),
    .any_pw_enabled        (|pw_enable),
    .loop_enable           (loop_enable),
    .loop_request          (loop_request),
    .loop_reset            (loop_soft_reset),
    .registers_request     (registers_request),
    .bist_request          (bist_request),
    .bist_active           (bist_active),
    .tick_valid            (tick_valid),
    .tick_ready            (tick_ready),
    .port_clk              (port_clk),
    .packetizer_clk        (packetizer_clk),
    .depacketizer_clk      (depacketizer_clk),
    .contexts_clk          (contexts_clk),
    .loop_clk              (loop_clk),
    .registers_clk         (registers_clk),
    .bist_clk              (bist_clk),
    .packetizer_clock_on   (packetizer_clock_on),
    .depacketizer_clock_on (depacketizer_clock_on),
    .contexts_clock_on     (contexts_clock_on),
    .loop_clock_on         (loop_clock_on),
    .registers_clock_on    (registers_clock_on),
    .mii_tx_clk            (mii_tx_root_clk),
    .mii_tx_rst_n          (mii_tx_rst_n),
    .mii_tx_busy           (mii_tx_active),
    .mii_rx_clk            (mii_rx_root_clk),
    .mii_rx_rst_n          (mii_rx_rst_n),
    .mii_rx_busy           (!mii_rx_idle),
    .mii_tx_gclk           (mii_tx_gclk),
    .mii_rx_gclk           (mii_rx_gclk)
  );

endmodule
