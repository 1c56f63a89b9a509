// Pseudowire contexts

module pw_contexts #(
  parameter int NUM_PW = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [NUM_PW-1:0]       pw_enable,
  input  logic [NUM_PW-1:0][2:0]  pw_port,
  input  logic [NUM_PW-1:0][2:0]  pw_fpp_m1,
  input  logic [NUM_PW-1:0][6:0]  pw_depth,
  input  logic [NUM_PW-1:0][31:0] pw_ts_mask,
  input  logic [7:0]              port_t1_mode,

  input  logic [7:0]              frame_valid,
  output logic [7:0]              frame_ready,
  input  logic [7:0][3:0]         frame_index,
  input  logic [7:0]              frame_held,

  output logic [NUM_PW-1:0]       tx_ready,
  output logic [NUM_PW-1:0][3:0]  tx_first_frame,
  output logic [NUM_PW-1:0][15:0] tx_seq,
  input  logic                    sent_valid,
  output logic                    sent_ready,
  input  logic [3:0]              sent_pw,
  input  logic                    tx_reset,

  input  logic [7:0]              take_valid,
  output logic [7:0]              take_ready,
  input  logic [7:0][15:0]        take_frame,
  output logic [7:0]              take_done,
  output logic [7:0][31:0]        take_mask,

  input  logic                    hdr_valid,
  output logic                    hdr_ready,
  input  logic [3:0]              hdr_pw,
  input  logic [15:0]             hdr_seq,
  output logic                    hdr_done,
  output logic [1:0]              hdr_status,
  output logic [15:0]             hdr_frame,

  input  logic                    cmt_valid,
  output logic                    cmt_ready,
  input  logic [3:0]              cmt_pw,
  input  logic [15:0]             cmt_frame,
  input  logic                    cmt_abort,
  output logic                    cmt_done,
  output logic                    cmt_ok,

  input  logic [7:0][15:0]        play_frame,
  input  logic [7:0][7:0]         bit_index,
  input  logic [7:0][7:0]         nco_top,
  input  logic [7:0]              line_running,
  input  logic [7:0]              bit_carry,

  output logic                    arr_valid,
  input  logic                    arr_ready,
  output logic [2:0]              arr_port,
  output logic [3:0]              arr_pw,
  output logic [15:0]             arr_frame_diff,
  output logic [7:0]              arr_bit,
  output logic [7:0]              arr_nco,

  output logic [7:0][31:0]        owned_mask,
  output logic [NUM_PW-1:0]       pw_locked,
  output logic [NUM_PW-1:0]       pw_r_bit,
  output logic [NUM_PW-1:0][15:0] pw_tx_packets,
  output logic [NUM_PW-1:0][15:0] pw_rx_packets,
  output logic [NUM_PW-1:0][15:0] pw_rx_late,
  output logic [NUM_PW-1:0][15:0] pw_rx_duplicates,

  input  logic                    bist_clear,
  input  logic [7:0]              port_reset,

  output logic                    busy
);

  localparam int SLOTS = 128;

  localparam logic [1:0] STATUS_ACCEPT    = 2'd0;
  localparam logic [1:0] STATUS_LATE      = 2'd1;
  localparam logic [1:0] STATUS_EARLY     = 2'd2;
  localparam logic [1:0] STATUS_DUPLICATE = 2'd3;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_HEADER,
    OP_COMMIT,
    OP_TAKE
  } operation_t;

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_READ,
    ACCESS_SET,
    ACCESS_TAKE,
    ACCESS_SWEEP
  } access_t;

  logic running;

  // Port-side views of the configuration
  logic [NUM_PW-1:0]       port_down_pw;
  logic [NUM_PW-1:0]       enable_last;
  logic [7:0]              port_reset_last;
  logic [NUM_PW-1:0]       clear_request;
  logic [7:0][31:0]        port_timeslots;
  logic                    restart_valid;
  logic [2:0]              restart_port;
  logic [NUM_PW-1:0]       restart_pw;

  always_comb begin
    for (int i = 0; i < NUM_PW; i++) begin
      restart_pw[i]    = restart_valid && (pw_port[i] == restart_port);
      port_down_pw[i]  = port_reset[pw_port[i]] || restart_pw[i];
      clear_request[i] = (enable_last[i] && !pw_enable[i]) || bist_clear || restart_pw[i]
                         || (port_reset[pw_port[i]] && !port_reset_last[pw_port[i]]);
    end
    for (int p = 0; p < 8; p++) begin
      port_timeslots[p] = port_t1_mode[p] ? 32'h01FF_FFFE : 32'hFFFF_FFFE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      enable_last     <= '0;
      port_reset_last <= '0;
    end else begin
      running         <= 1'b1;
      enable_last     <= pw_enable;
      port_reset_last <= port_reset;
    end
  end

  // ---------------------------------------------------------------------
  // Transmit side
  // ---------------------------------------------------------------------

  logic [NUM_PW-1:0]      tx_started;
  logic [NUM_PW-1:0][2:0] tx_count;
  logic [NUM_PW-1:0][3:0] tx_gather_first;
  logic [NUM_PW-1:0]      frame_event;
  logic [NUM_PW-1:0][3:0] frame_event_index;
  logic [NUM_PW-1:0]      sent_event;
  logic [NUM_PW-1:0]      packet_complete;
  logic [NUM_PW-1:0]      event_before_enable;
  logic [NUM_PW-1:0]      gather_event;

  assign frame_ready = {8{running}};
  assign sent_ready  = running;

  always_comb begin
    for (int i = 0; i < NUM_PW; i++) begin
      frame_event[i]       = running && pw_enable[i] && frame_valid[pw_port[i]];
      frame_event_index[i] = frame_index[pw_port[i]];
      sent_event[i]        = running && sent_valid && (sent_pw == 4'(i));
      gather_event[i]      = frame_event[i] && !event_before_enable[i];
      packet_complete[i]   = gather_event[i] && tx_started[i] && (tx_count[i] == pw_fpp_m1[i]);
    end
  end

  // A port's frame event that waits as a pseudowire is enabled belongs to a
  // frame that ended before the enable: BIST can hold the frame's last
  // assembly-buffer write, and with it the event, for a frame or more. It is
  // not the first boundary after the enable, so the pseudowire skips it.
  // While disabled, a pseudowire notes whether its port has an event waiting
  // that this edge does not take; once enabled, the note ends with its next
  // event, or when the port drops its waiting event at a packetizer reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_before_enable <= '0;
    end else begin
      for (int i = 0; i < NUM_PW; i++) begin
        if (!pw_enable[i]) begin
          event_before_enable[i] <= frame_held[pw_port[i]] || (frame_valid[pw_port[i]] && !running);
        end else if (frame_event[i] || !(frame_held[pw_port[i]] || frame_valid[pw_port[i]])) begin
          event_before_enable[i] <= 1'b0;
        end
      end
    end
  end

  // Gather frames, then offer the packet until it is sent or overrun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_started      <= '0;
      tx_count        <= '0;
      tx_gather_first <= '0;
      tx_ready        <= '0;
      tx_first_frame  <= '0;
      tx_seq          <= '0;
    end else begin
      for (int i = 0; i < NUM_PW; i++) begin
        if (!pw_enable[i]) begin
          tx_started[i] <= 1'b0;
          tx_count[i]   <= '0;
          tx_ready[i]   <= 1'b0;
          tx_seq[i]     <= '0;
        end else if (tx_reset) begin
          tx_started[i] <= 1'b0;
          tx_count[i]   <= '0;
          tx_ready[i]   <= 1'b0;
        end else begin
          if (gather_event[i]) begin
            if (!tx_started[i]) begin
              tx_started[i] <= 1'b1;
            end else if (tx_count[i] == pw_fpp_m1[i]) begin
              tx_count[i] <= '0;
            end else begin
              tx_count[i] <= tx_count[i] + 3'd1;
            end
            if (tx_count[i] == 3'd0) begin
              tx_gather_first[i] <= frame_event_index[i];
            end
          end

          // A packet still waiting when the next completes is dropped, and
          // its sequence number is skipped.
          if (packet_complete[i]) begin
            tx_ready[i]       <= 1'b1;
            tx_first_frame[i] <= (tx_count[i] == 3'd0) ? frame_event_index[i] : tx_gather_first[i];
          end else if (sent_event[i]) begin
            tx_ready[i] <= 1'b0;
          end
          if (tx_ready[i] && (sent_event[i] || packet_complete[i])) begin
            tx_seq[i] <= tx_seq[i] + 16'd1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Arrival bits, 128 slots of one bit per pseudowire
  // ---------------------------------------------------------------------

  // Column clears are logically immediate through clear_mask, which masks
  // every read and write, and are made physical by a sweep of all slots that
  // runs in cycles the operations leave free.
  logic [SLOTS-1:0][NUM_PW-1:0] arrived;
  logic [NUM_PW-1:0]            clear_mask;
  logic [NUM_PW-1:0]            clear_waiting;
  logic [NUM_PW-1:0]            sweep_columns;
  logic                         sweep_active;
  logic [7:0]                   sweep_slot;
  logic                         sweep_issue;

  logic                         op_issue;
  access_t                      op_access;
  logic [6:0]                   op_slot;

  access_t                      stage0_access;
  logic [6:0]                   stage0_slot;
  logic [3:0]                   stage0_pw;
  access_t                      stage1_access;
  logic [6:0]                   stage1_slot;
  logic [3:0]                   stage1_pw;
  logic [NUM_PW-1:0]            row_read;
  logic [NUM_PW-1:0]            row_q;
  logic [NUM_PW-1:0]            row_write;
  logic                         stage1_writes;
  logic [NUM_PW-1:0]            take_port_pws;
  logic [3:0]                   op_pw;

  assign clear_mask  = sweep_columns | clear_waiting;
  assign sweep_issue = sweep_active && !sweep_slot[7] && !op_issue;

  // Collect clears and sweep the slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_waiting <= '0;
      sweep_columns <= '0;
      sweep_active  <= 1'b0;
      sweep_slot    <= '0;
    end else begin
      if (!sweep_active) begin
        if ((clear_waiting | clear_request) != '0) begin
          sweep_active  <= 1'b1;
          sweep_columns <= clear_waiting | clear_request;
          clear_waiting <= '0;
          sweep_slot    <= '0;
        end
      end else begin
        clear_waiting <= clear_waiting | clear_request;
        if (sweep_issue) begin
          sweep_slot <= sweep_slot + 8'd1;
        end

        // Keep the columns masked until the last slot is written back, two
        // cycles after its issue, because only clear_mask clears that write.
        if (sweep_slot[7] && stage0_access != ACCESS_SWEEP) begin
          sweep_active  <= 1'b0;
          sweep_columns <= '0;
        end
      end
    end
  end

  // Present one access a cycle, the operation ahead of the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_access <= ACCESS_NONE;
      stage0_slot   <= '0;
      stage0_pw     <= '0;
      stage1_access <= ACCESS_NONE;
      stage1_slot   <= '0;
      stage1_pw     <= '0;
      row_q         <= '0;
    end else begin
      if (op_issue) begin
        stage0_access <= op_access;
        stage0_slot   <= op_slot;
        stage0_pw     <= op_pw;
      end else if (sweep_issue) begin
        stage0_access <= ACCESS_SWEEP;
        stage0_slot   <= sweep_slot[6:0];
        stage0_pw     <= '0;
      end else begin
        stage0_access <= ACCESS_NONE;
      end
      stage1_access <= stage0_access;
      stage1_slot   <= stage0_slot;
      stage1_pw     <= stage0_pw;
      row_q         <= row_read;
    end
  end

  // Read the slot, taking a write to the same slot in the same cycle
  assign stage1_writes = (stage1_access == ACCESS_SET) || (stage1_access == ACCESS_TAKE)
                         || (stage1_access == ACCESS_SWEEP);

  always_comb begin
    row_read = arrived[stage0_slot];
    if (stage1_writes && (stage1_slot == stage0_slot)) begin
      row_read = row_write;
    end
    row_read = row_read & ~clear_mask;
  end

  always_comb begin
    row_write = row_q;
    case (stage1_access)
      ACCESS_SET: begin
        for (int i = 0; i < NUM_PW; i++) begin
          if (stage1_pw == 4'(i)) begin
            row_write[i] = 1'b1;
          end
        end
      end
      ACCESS_TAKE: row_write = row_q & ~take_port_pws;
      default:     row_write = row_q;
    endcase
    row_write = row_write & ~clear_mask;
  end

  // Write the slot back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (stage1_writes && (stage1_slot == 7'(s))) begin
          arrived[s] <= row_write;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Receive state
  // ---------------------------------------------------------------------

  logic [NUM_PW-1:0]       locked;
  logic [NUM_PW-1:0][15:0] seq_ref;
  logic [NUM_PW-1:0][15:0] frame_ref;
  logic [7:0][15:0]        last_take;
  logic [7:0]              first_take_after_reset;

  logic                    lock_set;
  logic                    lock_release;
  logic                    current_valid;
  logic [3:0]              current_pw;
  logic                    current_locked_here;

  assign pw_locked = locked;

  // Widen the per-pseudowire arrays to 16 entries, so a four-bit index never
  // reads past the end when NUM_PW is below 16
  logic [15:0]       enable_wide;
  logic [15:0]       locked_wide;
  logic [15:0]       clear_mask_wide;
  logic [15:0]       clear_request_wide;
  logic [15:0]       port_down_wide;
  logic [15:0]       row_q_wide;
  logic [15:0][15:0] seq_ref_wide;
  logic [15:0][15:0] frame_ref_wide;
  logic [15:0][2:0]  fpp_m1_wide;
  logic [15:0][2:0]  port_wide;
  logic [15:0][6:0]  depth_wide;
  logic [15:0][15:0] tx_packets_wide;
  logic [15:0][15:0] rx_packets_wide;
  logic [15:0][15:0] late_wide;
  logic [15:0][15:0] duplicates_wide;

  always_comb begin
    enable_wide        = '0;
    locked_wide        = '0;
    clear_mask_wide    = '0;
    clear_request_wide = '0;
    port_down_wide     = '0;
    row_q_wide         = '0;
    seq_ref_wide       = '0;
    frame_ref_wide     = '0;
    fpp_m1_wide        = '0;
    port_wide          = '0;
    depth_wide         = '0;
    tx_packets_wide    = '0;
    rx_packets_wide    = '0;
    late_wide          = '0;
    duplicates_wide    = '0;
    for (int i = 0; i < NUM_PW; i++) begin
      enable_wide[i]        = pw_enable[i];
      locked_wide[i]        = locked[i];
      clear_mask_wide[i]    = clear_mask[i];
      clear_request_wide[i] = clear_request[i];
      port_down_wide[i]     = port_down_pw[i];
      row_q_wide[i]         = row_q[i];
      seq_ref_wide[i]       = seq_ref[i];
      frame_ref_wide[i]     = frame_ref[i];
      fpp_m1_wide[i]        = pw_fpp_m1[i];
      port_wide[i]          = pw_port[i];
      depth_wide[i]         = pw_depth[i];
      tx_packets_wide[i]    = pw_tx_packets[i];
      rx_packets_wide[i]    = pw_rx_packets[i];
      late_wide[i]          = pw_rx_late[i];
      duplicates_wide[i]    = pw_rx_duplicates[i];
    end
  end

  // ---------------------------------------------------------------------
  // Operations, one at a time
  // ---------------------------------------------------------------------

  operation_t       operation;
  logic [4:0]       step;
  logic [3:0]       issue_index;
  logic [4:0]       result_count;
  logic [15:0]      op_seq;
  logic [15:0]      op_frame;
  logic             op_abort;
  logic [2:0]       op_port;

  logic             context_locked;
  logic [15:0]      context_seq_ref;
  logic [15:0]      context_frame_ref;
  logic [2:0]       context_fpp_m1;
  logic [3:0]       context_fpp;
  logic [6:0]       context_depth;
  logic             context_current;
  logic             context_match;

  logic [15:0]      sample_taken;
  logic [15:0]      sample_play;
  logic [7:0]       sample_bit;
  logic [7:0]       sample_nco;
  logic             sample_restart;
  logic             sample_frame_end;
  logic [15:0]      position_taken;
  logic [15:0]      position_play;
  logic [7:0]       position_bit;
  logic [7:0]       position_nco;
  logic [15:0]      seq_diff;
  logic [15:0]      frame_offset;
  logic [15:0]      frame_base;
  logic [15:0]      frame_new;
  logic [15:0]      distance;
  logic             header_late;
  logic             header_early;
  logic             duplicate_found;
  logic             commit_pass;

  logic [NUM_PW-1:0] take_row;
  logic [31:0]       take_claimed;
  logic [31:0]       take_collected;
  logic [31:0]       scan_mask;
  logic              scan_on_port;

  logic [7:0]        take_grant;
  logic              grant_header;
  logic              grant_commit;
  logic              grant_take;
  logic [2:0]        grant_port;
  logic [31:0]       take_mask_value;

  logic              late_event;
  logic              duplicate_event;
  logic              commit_event;
  logic [3:0]        event_pw;

  assign context_fpp = {1'b0, context_fpp_m1} + 4'd1;

  // Pick the next operation: header, then commit, then the lowest port's take
  always_comb begin
    grant_header = 1'b0;
    grant_commit = 1'b0;
    grant_take   = 1'b0;
    grant_port   = '0;
    take_grant   = '0;
    if (running && operation == OP_IDLE) begin
      if (hdr_valid && !clear_mask_wide[hdr_pw]) begin
        grant_header = 1'b1;
      end else if (cmt_valid) begin
        grant_commit = 1'b1;
      end else begin
        for (int p = 7; p >= 0; p--) begin
          if (take_valid[p]) begin
            grant_take = 1'b1;
            grant_port = 3'(p);
          end
        end
        take_grant[grant_port] = grant_take;
      end
    end
  end

  assign hdr_ready  = grant_header;
  assign cmt_ready  = grant_commit;
  assign take_ready = take_grant;

  // Issue the accesses of the running operation
  always_comb begin
    op_issue  = 1'b0;
    op_access = ACCESS_NONE;
    op_slot   = op_frame[6:0];
    case (operation)
      OP_HEADER: begin
        if (step == 5'd4 || (step == 5'd5 && issue_index <= 4'(context_fpp_m1))) begin
          op_issue  = 1'b1;
          op_access = ACCESS_READ;
          op_slot   = op_frame[6:0] + 7'(issue_index);
        end
      end
      OP_COMMIT: begin
        if (step == 5'd4 && commit_pass && issue_index <= 4'(context_fpp_m1)) begin
          op_issue  = 1'b1;
          op_access = ACCESS_SET;
          op_slot   = op_frame[6:0] + 7'(issue_index);
        end
      end
      OP_TAKE: begin
        if (step == 5'd0) begin
          op_issue  = 1'b1;
          op_access = ACCESS_TAKE;
        end
      end
      default: begin
      end
    endcase
  end

  // Scan the pseudowires of the taking port in number order
  always_comb begin
    scan_mask    = '0;
    scan_on_port = 1'b0;
    for (int i = 0; i < NUM_PW; i++) begin
      if (issue_index == 4'(i)) begin
        scan_mask    = pw_ts_mask[i] & port_timeslots[op_port];
        scan_on_port = pw_enable[i] && (pw_port[i] == op_port);
      end
    end
  end

  // The port position that a header samples is the bit on the line. In the
  // cycle of the NCO's carry the line has moved to the next bit, and past the
  // frame's last bit to bit 0 of the next frame. A port that is not running
  // sits at the start of its restarted frame count. Until the first take
  // after a restart, the last taken frame is the restarted count's frame 0,
  // not a take from before the port went down.
  // A take pending for frame 0 while the last take was not frame 0xFFFF is
  // the first take after a restart: every other take follows the last one.
  logic [7:0] take_restarts;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      take_restarts[p] = take_valid[p] && take_frame[p] == '0 && last_take[p] != '1;
    end
  end

  always_comb begin
    sample_restart   = take_restarts[op_port];
    sample_frame_end = bit_index[op_port] == (port_t1_mode[op_port] ? 8'd192 : 8'd255);
    sample_taken     = last_take[op_port];
    sample_play      = play_frame[op_port];
    sample_bit       = bit_index[op_port];
    sample_nco       = nco_top[op_port];
    if (!line_running[op_port]) begin
      sample_taken = '0;
      sample_play  = '0;
      sample_bit   = '0;
      sample_nco   = '0;
    end else begin
      if (sample_restart) begin
        sample_taken = '0;
      end
      if (bit_carry[op_port]) begin
        if (sample_frame_end) begin
          sample_play = play_frame[op_port] + 16'd1;
          sample_bit  = '0;
        end else begin
          sample_bit  = bit_index[op_port] + 8'd1;
        end
      end
    end
  end

  // Step through the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation         <= OP_IDLE;
      step              <= '0;
      issue_index       <= '0;
      result_count      <= '0;
      op_pw             <= '0;
      op_seq            <= '0;
      op_frame          <= '0;
      op_abort          <= 1'b0;
      op_port           <= '0;
      context_locked    <= 1'b0;
      context_seq_ref   <= '0;
      context_frame_ref <= '0;
      context_fpp_m1    <= '0;
      context_depth     <= '0;
      context_current   <= 1'b0;
      context_match     <= 1'b0;
      position_taken    <= '0;
      position_play     <= '0;
      position_bit      <= '0;
      position_nco      <= '0;
      seq_diff          <= '0;
      frame_offset      <= '0;
      frame_base        <= '0;
      frame_new         <= '0;
      distance          <= '0;
      header_late       <= 1'b0;
      header_early      <= 1'b0;
      duplicate_found   <= 1'b0;
      commit_pass       <= 1'b0;
      take_port_pws     <= '0;
      take_row          <= '0;
      take_claimed      <= '0;
      take_collected    <= '0;
      take_mask_value   <= '0;
      take_done         <= '0;
      owned_mask        <= '0;
      pw_r_bit          <= '0;
      last_take         <= '0;
      first_take_after_reset <= '0;
      restart_valid     <= 1'b0;
      restart_port      <= '0;
      hdr_done          <= 1'b0;
      hdr_status        <= STATUS_ACCEPT;
      hdr_frame         <= '0;
      cmt_done          <= 1'b0;
      cmt_ok            <= 1'b0;
      arr_valid         <= 1'b0;
      arr_port          <= '0;
      arr_pw            <= '0;
      arr_frame_diff    <= '0;
      arr_bit           <= '0;
      arr_nco           <= '0;
      lock_set          <= 1'b0;
      lock_release      <= 1'b0;
      late_event        <= 1'b0;
      duplicate_event   <= 1'b0;
      commit_event      <= 1'b0;
      event_pw          <= '0;
    end else begin
      hdr_done        <= 1'b0;
      cmt_done        <= 1'b0;
      take_done       <= '0;
      restart_valid   <= 1'b0;
      lock_set        <= 1'b0;
      lock_release    <= 1'b0;
      late_event      <= 1'b0;
      duplicate_event <= 1'b0;
      commit_event    <= 1'b0;

      if (arr_valid && arr_ready) begin
        arr_valid <= 1'b0;
      end

      // Follow the line while the port is down, so a port that comes back up
      // starts from its own playout frame rather than a stale take. A take
      // that does not follow the last one means the line has restarted, and
      // the port's pseudowires are reset as if the port had gone down.
      // The first take after a port reset, of frame 0 on a last take of 0, is
      // not a restart. The reset has cleared the port's pseudowires already,
      // and a second sweep would hold their headers until the receive FIFO
      // overflows.
      for (int p = 0; p < 8; p++) begin
        if (port_reset[p]) begin
          last_take[p]              <= play_frame[p];
          first_take_after_reset[p] <= 1'b1;
        end
      end

      for (int i = 0; i < NUM_PW; i++) begin
        if (!pw_enable[i]) begin
          pw_r_bit[i] <= 1'b0;
        end
      end

      case (operation)
        OP_IDLE: begin
          step         <= '0;
          issue_index  <= '0;
          result_count <= '0;
          if (grant_header) begin
            operation <= OP_HEADER;
            op_pw     <= hdr_pw;
            op_seq    <= hdr_seq;
          end else if (grant_commit) begin
            operation <= OP_COMMIT;
            op_pw     <= cmt_pw;
            op_frame  <= cmt_frame;
            op_abort  <= cmt_abort;
          end else if (grant_take) begin
            operation <= OP_TAKE;
            op_port   <= grant_port;
            op_frame  <= take_frame[grant_port];
            last_take[grant_port] <= take_frame[grant_port];
            restart_valid         <= (take_frame[grant_port] != last_take[grant_port] + 16'd1)
                                     && !first_take_after_reset[grant_port];
            first_take_after_reset[grant_port] <= 1'b0;
            restart_port          <= grant_port;
          end
        end

        OP_HEADER: begin
          step <= step + 5'd1;
          case (step)
            // fetch the context
            5'd0: begin
              context_locked    <= locked_wide[op_pw];
              context_seq_ref   <= seq_ref_wide[op_pw];
              context_frame_ref <= frame_ref_wide[op_pw];
              context_fpp_m1    <= fpp_m1_wide[op_pw];
              op_port           <= port_wide[op_pw];
              context_depth     <= depth_wide[op_pw];
            end
            // sample the port position
            5'd1: begin
              position_taken <= sample_taken;
              position_play  <= sample_play;
              position_bit   <= sample_bit;
              position_nco   <= sample_nco;
              seq_diff       <= op_seq - context_seq_ref;
            end
            // map the sequence number to frames
            5'd2: begin
              frame_offset <= 16'(seq_diff * context_fpp);
              frame_base   <= context_frame_ref - position_taken;
              frame_new    <= position_taken + {9'd0, context_depth};
            end
            5'd3: begin
              if (context_locked) begin
                op_frame <= context_frame_ref + frame_offset;
                distance <= frame_base + frame_offset;
              end else begin
                op_frame <= frame_new;
                distance <= {9'd0, context_depth};
              end
            end
            // judge the distance while the slots are read
            5'd4: begin
              header_late     <= $signed(distance) < 16'sd2;
              header_early    <= !distance[15] && (distance + {12'd0, context_fpp} > 16'd128);
              duplicate_found <= 1'b0;
              issue_index     <= 4'd1;
            end
            5'd5: begin
              step <= step;
              if (issue_index <= 4'(context_fpp_m1)) begin
                issue_index <= issue_index + 4'd1;
              end
              if (stage1_access == ACCESS_READ) begin
                result_count <= result_count + 5'd1;
                if (row_q_wide[op_pw]) begin
                  duplicate_found <= 1'b1;
                end
              end
              if (result_count == 5'(context_fpp)) begin
                step <= 5'd6;
              end
            end
            // answer, waiting for the loop to take the last arrival
            default: begin
              step <= step;
              if (!arr_valid || arr_ready) begin
                operation <= OP_IDLE;
                hdr_done  <= 1'b1;
                hdr_frame <= op_frame;
                event_pw  <= op_pw;
                if (header_late) begin
                  hdr_status <= STATUS_LATE;
                  late_event <= 1'b1;
                end else if (header_early) begin
                  hdr_status <= STATUS_EARLY;
                  late_event <= 1'b1;
                end else if (duplicate_found) begin
                  hdr_status      <= STATUS_DUPLICATE;
                  duplicate_event <= 1'b1;
                end else begin
                  hdr_status          <= STATUS_ACCEPT;
                  lock_set            <= !context_locked;
                  arr_valid           <= 1'b1;
                  arr_port            <= op_port;
                  arr_pw              <= op_pw;
                  arr_frame_diff      <= position_play - op_frame;
                  arr_bit             <= position_bit;
                  arr_nco             <= position_nco;
                end
              end
            end
          endcase
        end

        OP_COMMIT: begin
          step <= step + 5'd1;
          case (step)
            5'd0: begin
              context_fpp_m1  <= fpp_m1_wide[op_pw];
              op_port         <= port_wide[op_pw];
              context_match   <= current_valid && (current_pw == op_pw);
              context_current <= current_valid && (current_pw == op_pw) && !op_abort;
            end
            5'd1: begin
              position_taken <= last_take[op_port];
            end
            5'd2: begin
              distance <= op_frame - position_taken;
            end
            // recheck lateness against the last take
            5'd3: begin
              commit_pass <= context_current && locked_wide[op_pw] && enable_wide[op_pw]
                             && !clear_mask_wide[op_pw] && !clear_request_wide[op_pw] && !port_down_wide[op_pw]
                             && ($signed(distance) >= 16'sd1);
              late_event  <= context_current && locked_wide[op_pw] && enable_wide[op_pw]
                             && ($signed(distance) < 16'sd1);
              event_pw    <= op_pw;
              issue_index <= '0;
            end
            // mark the frames, then answer
            default: begin
              step <= step;
              if (commit_pass && issue_index <= 4'(context_fpp_m1)) begin
                issue_index <= issue_index + 4'd1;
              end else begin
                operation    <= OP_IDLE;
                cmt_done     <= 1'b1;
                cmt_ok       <= commit_pass;
                commit_event <= commit_pass;
                lock_release <= !commit_pass && context_match && current_locked_here;
              end
            end
          endcase
        end

        OP_TAKE: begin
          step <= step + 5'd1;
          case (step)
            5'd0: begin
              for (int i = 0; i < NUM_PW; i++) begin
                take_port_pws[i] <= (pw_port[i] == op_port);
              end
            end
            5'd1: begin
            end
            5'd2: begin
              take_row       <= row_q;
              take_claimed   <= '0;
              take_collected <= '0;
              issue_index    <= '0;
            end
            // give each timeslot to the lowest enabled pseudowire that selects it
            5'd3: begin
              step        <= step;
              issue_index <= issue_index + 4'd1;
              if (scan_on_port) begin
                take_claimed <= take_claimed | scan_mask;
                for (int i = 0; i < NUM_PW; i++) begin
                  if (issue_index == 4'(i)) begin
                    pw_r_bit[i] <= !take_row[i];
                    if (take_row[i]) begin
                      take_collected <= take_collected | (scan_mask & ~take_claimed);
                    end
                  end
                end
              end
              if (issue_index == 4'(NUM_PW - 1)) begin
                step <= 5'd4;
              end
            end
            default: begin
              operation             <= OP_IDLE;
              take_done[op_port]    <= 1'b1;
              take_mask_value       <= take_collected;
              owned_mask[op_port]   <= take_claimed;
            end
          endcase
        end

        default: begin
          operation <= OP_IDLE;
        end
      endcase
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      take_mask[p] = take_mask_value;
    end
  end

  // Follow the packet in flight, which a disable or unlock spoils
  logic       current_next_valid;
  logic [3:0] current_next_pw;
  logic       current_next_here;

  always_comb begin
    current_next_valid = current_valid;
    current_next_pw    = current_pw;
    current_next_here  = current_locked_here;
    if (hdr_done && hdr_status == STATUS_ACCEPT) begin
      current_next_valid = 1'b1;
      current_next_pw    = event_pw;
      current_next_here  = !context_locked;
    end else if (cmt_done) begin
      current_next_valid = 1'b0;
    end
    if (!enable_wide[current_next_pw] || bist_clear || port_down_wide[current_next_pw]) begin
      current_next_valid = 1'b0;
    end
  end

  // Lock and unlock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked              <= '0;
      seq_ref             <= '0;
      frame_ref           <= '0;
      current_valid       <= 1'b0;
      current_pw          <= '0;
      current_locked_here <= 1'b0;
    end else begin
      current_valid       <= current_next_valid;
      current_pw          <= current_next_pw;
      current_locked_here <= current_next_here;
      for (int i = 0; i < NUM_PW; i++) begin
        if (!pw_enable[i] || bist_clear || port_down_pw[i]
            || (lock_release && current_pw == 4'(i))) begin
          locked[i] <= 1'b0;
        end else if (lock_set && event_pw == 4'(i)) begin
          locked[i]    <= 1'b1;
          seq_ref[i]   <= op_seq;
          frame_ref[i] <= hdr_frame;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counters, one shared incrementer for each kind
  // ---------------------------------------------------------------------

  logic [15:0] tx_count_next;
  logic [15:0] rx_count_next;
  logic [15:0] late_count_next;
  logic [15:0] duplicate_count_next;
  logic        tx_event;
  logic [3:0]  tx_event_pw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_event    <= 1'b0;
      tx_event_pw <= '0;
    end else begin
      tx_event    <= sent_valid && sent_ready;
      tx_event_pw <= sent_pw;
    end
  end

  assign tx_count_next        = tx_packets_wide[tx_event_pw] + 16'd1;
  assign rx_count_next        = rx_packets_wide[event_pw] + 16'd1;
  assign late_count_next      = late_wide[event_pw] + 16'd1;
  assign duplicate_count_next = duplicates_wide[event_pw] + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_tx_packets    <= '0;
      pw_rx_packets    <= '0;
      pw_rx_late       <= '0;
      pw_rx_duplicates <= '0;
    end else begin
      for (int i = 0; i < NUM_PW; i++) begin
        if (tx_event && tx_event_pw == 4'(i)) begin
          pw_tx_packets[i] <= tx_count_next;
        end
        if (commit_event && event_pw == 4'(i)) begin
          pw_rx_packets[i] <= rx_count_next;
        end
        if (late_event && event_pw == 4'(i)) begin
          pw_rx_late[i] <= late_count_next;
        end
        if (duplicate_event && event_pw == 4'(i)) begin
          pw_rx_duplicates[i] <= duplicate_count_next;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------

  // Ask for the clock while any flop here would change at the next edge. The
  // answer and event pulses are listed too, because each must be cleared by
  // an edge of its own before the branch stops.
  assign busy = !running || operation != OP_IDLE || sweep_active || clear_waiting != '0
             || stage0_access != ACCESS_NONE || stage1_access != ACCESS_NONE
             || arr_valid || hdr_done || cmt_done || take_done != '0 || restart_valid
             || lock_set || lock_release || late_event || duplicate_event || commit_event || tx_event
             || pw_enable != enable_last || port_reset != port_reset_last;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  // The reset in disable iff is not a synchronous use, so the lint message is
  // waived for these checks.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    hdr_valid && !hdr_ready |=> hdr_valid && $stable(hdr_pw) && $stable(hdr_seq));
  assert property (@(posedge clk) disable iff (!rst_n)
    cmt_valid && !cmt_ready |=> cmt_valid && $stable(cmt_pw) && $stable(cmt_frame) && $stable(cmt_abort));
  assert property (@(posedge clk) disable iff (!rst_n)
    arr_valid && !arr_ready |=> arr_valid && $stable(arr_frame_diff) && $stable(arr_pw));
  /* verilator lint_on SYNCASYNCNET */

endmodule
