// Packet builder

module packetizer #(
  parameter int NUM_PW = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_active,

  input  logic [NUM_PW-1:0]       tx_ready,
  input  logic [NUM_PW-1:0][3:0]  tx_first_frame,
  input  logic [NUM_PW-1:0][15:0] tx_seq,
  output logic                    sent_valid,
  input  logic                    sent_ready,
  output logic [3:0]              sent_pw,

  input  logic [NUM_PW-1:0][2:0]  pw_port,
  input  logic [NUM_PW-1:0][2:0]  pw_fpp_m1,
  input  logic [NUM_PW-1:0][31:0] pw_ts_mask,
  input  logic [NUM_PW-1:0][19:0] pw_tx_label,
  input  logic [NUM_PW-1:0]       pw_r_bit,
  input  logic [7:0]              port_t1_mode,
  input  logic [7:0]              port_l_bit,
  input  logic [47:0]             local_mac,
  input  logic [47:0]             peer_mac,
  input  logic [19:0]             tunnel_label,
  input  logic                    tunnel_enable,

  output logic                    asm_rd_valid,
  input  logic                    asm_rd_ready,
  output logic [8:0]              asm_rd_addr,
  input  logic [63:0]             asm_rd_rdata,
  input  logic                    asm_rd_rdata_valid,

  output logic                    txf_valid,
  input  logic                    txf_ready,
  output logic [7:0]              txf_data,
  output logic                    txf_last,

  output logic [15:0]             tx_packets,

  output logic                    busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int MIN_FRAME   = 60;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_PAD,
    PHASE_FCS,
    PHASE_SENT
  } phase_t;

  phase_t phase;

  // Pick a ready pseudowire in round-robin order
  logic [NUM_PW-1:0] last_pick;
  logic [NUM_PW-1:0] upper_ready;
  logic [NUM_PW-1:0] pick;
  logic [3:0]        pick_index;

  assign upper_ready = tx_ready & ~((last_pick << 1) - NUM_PW'(1)) & ~last_pick;

  always_comb begin
    if (upper_ready != '0) begin
      pick = upper_ready & (~upper_ready + NUM_PW'(1));
    end else begin
      pick = tx_ready & (~tx_ready + NUM_PW'(1));
    end
    pick_index = '0;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      if (pick[pw]) begin
        pick_index = 4'(pw);
      end
    end
  end

  // Latch the chosen pseudowire
  logic [3:0]  pw_sel;
  logic [2:0]  sel_port;
  logic [2:0]  sel_fpp_m1;
  logic [31:0] sel_mask;
  logic [19:0] sel_label;
  logic [3:0]  sel_first;
  logic [15:0] sel_seq;
  logic        sel_r_bit;

  always_comb begin
    sel_port   = '0;
    sel_fpp_m1 = '0;
    sel_mask   = '0;
    sel_label  = '0;
    sel_first  = '0;
    sel_seq    = '0;
    sel_r_bit  = 1'b0;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      if (pw_sel == 4'(pw)) begin
        sel_port   = pw_port[pw];
        sel_fpp_m1 = pw_fpp_m1[pw];
        sel_mask   = pw_ts_mask[pw];
        sel_label  = pw_tx_label[pw];
        sel_first  = tx_first_frame[pw];
        sel_seq    = tx_seq[pw];
        sel_r_bit  = pw_r_bit[pw];
      end
    end
  end

  logic [2:0]  port_q;
  logic [2:0]  fpp_m1_q;
  logic [31:0] mask_q;
  logic [19:0] label_q;
  logic [3:0]  first_q;
  logic [15:0] seq_q;
  logic        r_bit_q;
  logic        l_bit_q;
  logic        tunnel_q;
  logic [19:0] tunnel_label_q;
  logic [47:0] peer_mac_q;
  logic [47:0] local_mac_q;

  // Load the addresses with the rest of the header, so that a register write
  // while the header is fetched cannot split an address between two values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_q         <= '0;
      fpp_m1_q       <= '0;
      mask_q         <= '0;
      label_q        <= '0;
      first_q        <= '0;
      seq_q          <= '0;
      r_bit_q        <= 1'b0;
      l_bit_q        <= 1'b0;
      tunnel_q       <= 1'b0;
      tunnel_label_q <= '0;
      peer_mac_q     <= '0;
      local_mac_q    <= '0;
    end else if (phase == PHASE_LOAD) begin
      port_q         <= sel_port;
      fpp_m1_q       <= sel_fpp_m1;
      mask_q         <= sel_mask & (port_t1_mode[sel_port] ? 32'h01FF_FFFE : 32'hFFFF_FFFE);
      label_q        <= sel_label;
      first_q        <= sel_first;
      seq_q          <= sel_seq;
      r_bit_q        <= sel_r_bit;
      l_bit_q        <= port_l_bit[sel_port];
      tunnel_q       <= tunnel_enable;
      tunnel_label_q <= tunnel_label;
      peer_mac_q     <= peer_mac;
      local_mac_q    <= local_mac;
    end
  end

  // Size the payload in three registered steps
  logic [3:0]  word_used;
  logic [5:0]  slot_count;
  logic [7:0]  payload_len;
  logic [5:0]  cw_length;
  logic [1:0]  size_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_used   <= '0;
      slot_count  <= '0;
      payload_len <= '0;
      cw_length   <= '0;
      size_step   <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        word_used[word] <= mask_q[8 * word +: 8] != '0;
      end
      slot_count  <= 6'($countones(mask_q));
      payload_len <= 8'({2'b00, slot_count} * ({5'd0, fpp_m1_q} + 8'd1));
      cw_length   <= payload_len < 8'd60 ? 6'(payload_len + 8'd4) : 6'd0;

      if (phase == PHASE_LOAD) begin
        size_step <= '0;
      end else if (size_step != 2'd3) begin
        size_step <= size_step + 2'd1;
      end
    end
  end

  // Fetch the header one byte ahead
  logic [4:0] hdr_index;
  logic       hdr_fetching;
  logic [7:0] hdr_byte;
  logic       hdr_byte_valid;
  logic       hdr_byte_last;
  logic [7:0] hdr_mux;
  logic       hdr_take;
  logic       hdr_load;

  always_comb begin
    case (hdr_index)
      5'd0:    hdr_mux = peer_mac_q[47:40];
      5'd1:    hdr_mux = peer_mac_q[39:32];
      5'd2:    hdr_mux = peer_mac_q[31:24];
      5'd3:    hdr_mux = peer_mac_q[23:16];
      5'd4:    hdr_mux = peer_mac_q[15:8];
      5'd5:    hdr_mux = peer_mac_q[7:0];
      5'd6:    hdr_mux = local_mac_q[47:40];
      5'd7:    hdr_mux = local_mac_q[39:32];
      5'd8:    hdr_mux = local_mac_q[31:24];
      5'd9:    hdr_mux = local_mac_q[23:16];
      5'd10:   hdr_mux = local_mac_q[15:8];
      5'd11:   hdr_mux = local_mac_q[7:0];
      5'd12:   hdr_mux = 8'h88;
      5'd13:   hdr_mux = 8'h47;
      5'd14:   hdr_mux = tunnel_label_q[19:12];
      5'd15:   hdr_mux = tunnel_label_q[11:4];
      5'd16:   hdr_mux = {tunnel_label_q[3:0], 4'b0000};
      5'd17:   hdr_mux = 8'hFF;
      5'd18:   hdr_mux = label_q[19:12];
      5'd19:   hdr_mux = label_q[11:4];
      5'd20:   hdr_mux = {label_q[3:0], 4'b0001};
      5'd21:   hdr_mux = 8'hFF;
      5'd22:   hdr_mux = {4'b0000, l_bit_q, r_bit_q, 2'b00};
      5'd23:   hdr_mux = {2'b00, cw_length};
      5'd24:   hdr_mux = seq_q[15:8];
      default: hdr_mux = seq_q[7:0];
    endcase
  end

  assign hdr_load = hdr_fetching && (!hdr_byte_valid || hdr_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_index      <= '0;
      hdr_fetching   <= 1'b0;
      hdr_byte       <= '0;
      hdr_byte_valid <= 1'b0;
      hdr_byte_last  <= 1'b0;
    end else if (phase == PHASE_LOAD) begin
      hdr_index      <= '0;
      hdr_fetching   <= 1'b1;
      hdr_byte_valid <= 1'b0;
    end else if (hdr_load) begin
      hdr_byte       <= hdr_mux;
      hdr_byte_valid <= 1'b1;
      hdr_byte_last  <= hdr_index == 5'd25;
      hdr_fetching   <= hdr_index != 5'd25;
      hdr_index      <= (hdr_index == 5'd13 && !tunnel_q) ? 5'd18 : hdr_index + 5'd1;
    end else if (hdr_take) begin
      hdr_byte_valid <= 1'b0;
    end
  end

  // Read the payload ahead. Four words are kept requested or queued, so one
  // byte can leave every cycle even when each word holds a single timeslot.
  logic [3:0]  rd_ring;
  logic [2:0]  rd_frames_left;
  logic [1:0]  rd_word;
  logic        rd_active;
  logic        rd_pending;
  logic [1:0]  first_word;
  logic [1:0]  later_word;
  logic        later_found;
  logic [2:0]  reserved;
  logic        pop;
  logic        issue;

  always_comb begin
    first_word = 2'd3;
    for (int word = 3; word >= 0; word--) begin
      if (word_used[word]) begin
        first_word = 2'(word);
      end
    end
    later_word  = 2'd3;
    later_found = 1'b0;
    for (int word = 3; word >= 0; word--) begin
      if (word_used[word] && 2'(word) > rd_word) begin
        later_word  = 2'(word);
        later_found = 1'b1;
      end
    end
  end

  assign issue = rd_active && (!asm_rd_valid || asm_rd_ready) && (reserved < 3'(QUEUE_DEPTH) || pop);

  // Queue the words with their lanes still to send. The data has no reset
  // because an entry is read only after it is filled.
  logic [63:0] queue_data  [QUEUE_DEPTH];
  logic [7:0]  queue_lanes [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_filled;
  logic [1:0]  issue_ptr;
  logic [1:0]  fill_ptr;
  logic [1:0]  head_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ring        <= '0;
      rd_frames_left <= '0;
      rd_word        <= '0;
      rd_active      <= 1'b0;
      rd_pending     <= 1'b0;
      asm_rd_valid   <= 1'b0;
      asm_rd_addr    <= '0;
      reserved       <= '0;
      issue_ptr      <= '0;
      fill_ptr       <= '0;
    end else if (phase == PHASE_LOAD) begin
      rd_active  <= 1'b0;
      rd_pending <= 1'b1;
      reserved   <= '0;
      issue_ptr  <= '0;
      fill_ptr   <= '0;
    end else begin
      // Start once the used words are known
      if (rd_pending && size_step != 2'd0) begin
        rd_pending     <= 1'b0;
        rd_active      <= word_used != '0;
        rd_ring        <= first_q;
        rd_frames_left <= fpp_m1_q;
        rd_word        <= first_word;
      end

      if (issue) begin
        asm_rd_valid <= 1'b1;
        asm_rd_addr  <= {port_q, rd_ring, rd_word};
        issue_ptr    <= issue_ptr + 2'd1;
        if (later_found) begin
          rd_word <= later_word;
        end else if (rd_frames_left != '0) begin
          rd_word        <= first_word;
          rd_ring        <= rd_ring + 4'd1;
          rd_frames_left <= rd_frames_left - 3'd1;
        end else begin
          rd_active <= 1'b0;
        end
      end else if (asm_rd_ready) begin
        asm_rd_valid <= 1'b0;
      end

      if (asm_rd_rdata_valid) begin
        fill_ptr <= fill_ptr + 2'd1;
      end

      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (asm_rd_rdata_valid) begin
      queue_data[fill_ptr] <= asm_rd_rdata;
    end
  end

  // Select the lowest lane of the head word
  logic [7:0] head_lanes;
  logic [2:0] head_lane;
  logic [7:0] payload_byte;

  assign head_lanes = queue_lanes[head_ptr];

  always_comb begin
    head_lane = '0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (head_lanes[lane]) begin
        head_lane = 3'(lane);
      end
    end
  end

  assign payload_byte = queue_data[head_ptr][8 * head_lane +: 8];

  // Choose the output byte
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [8:0]  byte_count;
  logic [7:0]  payload_left;
  logic [1:0]  fcs_index;
  logic        can_emit;
  logic        byte_ok;
  logic        emit;
  logic [7:0]  emit_byte;
  logic        last_pad;

  always_comb begin
    byte_ok   = 1'b0;
    emit_byte = 8'h00;
    case (phase)
      PHASE_HEADER: begin
        byte_ok   = hdr_byte_valid;
        emit_byte = hdr_byte;
      end
      PHASE_PAYLOAD: begin
        byte_ok   = queue_filled[head_ptr];
        emit_byte = payload_byte;
      end
      PHASE_PAD: begin
        byte_ok = 1'b1;
      end
      PHASE_FCS: begin
        byte_ok   = 1'b1;
        emit_byte = ~crc[8 * fcs_index +: 8];
      end
      default: begin
        byte_ok = 1'b0;
      end
    endcase
  end

  assign can_emit = !txf_valid || txf_ready;
  assign emit     = can_emit && byte_ok;
  assign hdr_take = emit && phase == PHASE_HEADER;
  assign pop      = emit && phase == PHASE_PAYLOAD && (head_lanes & (head_lanes - 8'd1)) == '0;
  assign last_pad = byte_count >= 9'(MIN_FRAME - 1);

  crc32_byte u_crc (
    .crc_in  (crc),
    .data    (emit_byte),
    .crc_out (crc_next)
  );

  // Empty the queue as bytes leave
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_filled <= '0;
      head_ptr     <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_lanes[entry] <= '0;
      end
    end else if (phase == PHASE_LOAD) begin
      queue_filled <= '0;
      head_ptr     <= '0;
    end else begin
      if (asm_rd_rdata_valid) begin
        queue_filled[fill_ptr] <= 1'b1;
      end
      if (emit && phase == PHASE_PAYLOAD) begin
        queue_lanes[head_ptr] <= head_lanes & (head_lanes - 8'd1);
      end
      if (pop) begin
        queue_filled[head_ptr] <= 1'b0;
        head_ptr               <= head_ptr + 2'd1;
      end
      if (issue) begin
        queue_lanes[issue_ptr] <= mask_q[8 * rd_word +: 8];
      end
    end
  end

  // Sequence the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      pw_sel       <= '0;
      last_pick    <= '0;
      crc          <= '1;
      byte_count   <= '0;
      payload_left <= '0;
      fcs_index    <= '0;
      txf_valid    <= 1'b0;
      txf_data     <= '0;
      txf_last     <= 1'b0;
      sent_valid   <= 1'b0;
      sent_pw      <= '0;
      tx_packets   <= '0;
    end else begin
      if (emit) begin
        txf_valid  <= 1'b1;
        txf_data   <= emit_byte;
        txf_last   <= phase == PHASE_FCS && fcs_index == 2'd3;
        byte_count <= byte_count + 9'd1;
        if (phase != PHASE_FCS) begin
          crc <= crc_next;
        end
      end else if (txf_ready) begin
        txf_valid <= 1'b0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (!bist_active && tx_ready != '0) begin
            phase     <= PHASE_LOAD;
            pw_sel    <= pick_index;
            last_pick <= pick;
          end
        end

        PHASE_LOAD: begin
          phase      <= PHASE_HEADER;
          crc        <= '1;
          byte_count <= '0;
          fcs_index  <= '0;
        end

        PHASE_HEADER: begin
          if (emit && hdr_byte_last) begin
            payload_left <= payload_len;
            if (payload_len != '0) begin
              phase <= PHASE_PAYLOAD;
            end else if (!last_pad) begin
              phase <= PHASE_PAD;
            end else begin
              phase <= PHASE_FCS;
            end
          end
        end

        PHASE_PAYLOAD: begin
          if (emit) begin
            payload_left <= payload_left - 8'd1;
            if (payload_left == 8'd1) begin
              phase <= last_pad ? PHASE_FCS : PHASE_PAD;
            end
          end
        end

        PHASE_PAD: begin
          if (emit && last_pad) begin
            phase <= PHASE_FCS;
          end
        end

        PHASE_FCS: begin
          if (emit) begin
            fcs_index <= fcs_index + 2'd1;
            if (fcs_index == 2'd3) begin
              phase <= PHASE_SENT;
            end
          end
        end

        PHASE_SENT: begin
          if (sent_valid && sent_ready) begin
            sent_valid <= 1'b0;
            tx_packets <= tx_packets + 16'd1;
            phase      <= PHASE_IDLE;
          end else if (!txf_valid && !sent_valid) begin
            sent_valid <= 1'b1;
            sent_pw    <= pw_sel;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Ask for the clock from the pick to the last handshake of a packet
  assign busy = phase != PHASE_IDLE || txf_valid || sent_valid || asm_rd_valid;

  // The reset in disable iff is not a synchronous use, so the lint warning is
  // waived for the assertions.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    txf_valid && !txf_ready |=> txf_valid && $stable({txf_data, txf_last}));

  assert property (@(posedge clk) disable iff (!rst_n)
    asm_rd_valid && !asm_rd_ready |=> asm_rd_valid && $stable(asm_rd_addr));

  assert property (@(posedge clk) disable iff (!rst_n)
    sent_valid && !sent_ready |=> sent_valid && $stable(sent_pw));
  /* verilator lint_on SYNCASYNCNET */

endmodule
