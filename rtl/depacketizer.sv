// Depacketizer

module depacketizer #(
  parameter int NUM_PW = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_active,

  input  logic                    rxf_valid,
  output logic                    rxf_ready,
  input  logic [7:0]              rxf_data,
  input  logic                    rxf_last,
  input  logic                    rxf_error,
  input  logic                    rxf_overflow,

  input  logic [47:0]             local_mac,
  input  logic [NUM_PW-1:0]       pw_enable,
  input  logic [NUM_PW-1:0][19:0] pw_rx_label,
  input  logic [NUM_PW-1:0][2:0]  pw_port,
  input  logic [NUM_PW-1:0][2:0]  pw_fpp_m1,
  input  logic [NUM_PW-1:0][31:0] pw_ts_mask,
  input  logic [7:0]              port_t1_mode,
  input  logic [7:0]              port_accepting,

  output logic                    hdr_valid,
  input  logic                    hdr_ready,
  output logic [3:0]              hdr_pw,
  output logic [15:0]             hdr_seq,
  input  logic                    hdr_done,
  input  logic [1:0]              hdr_status,
  input  logic [15:0]             hdr_frame,

  output logic                    cmt_valid,
  input  logic                    cmt_ready,
  output logic [3:0]              cmt_pw,
  output logic [15:0]             cmt_frame,
  output logic                    cmt_abort,
  input  logic                    cmt_done,
  input  logic                    cmt_ok,

  output logic [7:0]              wr_valid,
  input  logic [7:0]              wr_ready,
  output logic [7:0][8:0]         wr_addr,
  output logic [7:0][2:0]         wr_lane,
  output logic [7:0][7:0]         wr_data,

  output logic [15:0]             rx_packets,
  output logic [15:0]             rx_fcs_errors,
  output logic [15:0]             rx_discards,
  output logic [15:0]             rx_overflows
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HEADER,
    PHASE_LOOKUP,
    PHASE_CHECK,
    PHASE_PAYLOAD,
    PHASE_TAIL,
    PHASE_SKIP,
    PHASE_END
  } phase_t;

  phase_t      phase;
  logic        take_byte;
  logic        byte_last;

  // Frame checks
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        crc_good;
  logic        frame_error;
  logic        frame_overflow;
  logic [4:0]  header_index;
  logic        two_labels;
  logic        address_bad;
  logic [39:0] address_rest;
  logic        ethertype_bad;
  logic        stack_bad;
  logic        control_bad;
  logic        too_short;
  logic [19:0] bottom_label;
  logic [5:0]  length_field;
  logic [15:0] sequence_number;
  logic [4:0]  control_start;

  // Lookup
  logic [2:0]        lookup_step;
  logic [NUM_PW-1:0] label_hit;
  logic              pw_found;
  logic [3:0]        pw_index;
  logic [2:0]        packet_port;
  logic [2:0]        packet_fpp_m1;
  logic [31:0]       packet_mask;
  logic [5:0]        timeslot_count;
  logic [4:0]        first_timeslot;
  logic [8:0]        payload_size;
  logic              length_good;

  // Payload
  logic              accepted;
  logic [15:0]       first_frame;
  logic [8:0]        payload_left;
  logic [2:0]        frame_number;
  logic [4:0]        timeslot;
  logic [4:0]        next_timeslot;
  logic              next_found;
  logic [2:0]        tail_count;
  logic              write_dropped;
  logic              write_waiting;
  logic              write_allowed;
  logic              write_taken;
  logic              commit_sent;
  logic              bist_seen;
  logic              header_dropped;
  logic [8:0]        write_addr;
  logic [2:0]        write_lane;
  logic [7:0]        write_data;

  crc32_byte u_crc (
    .crc_in  (crc),
    .data    (rxf_data),
    .crc_out (crc_next)
  );

  assign byte_last = rxf_last;

  // Read a byte whenever the phase can use it
  always_comb begin
    case (phase)
      PHASE_IDLE:    rxf_ready = !bist_active;
      PHASE_HEADER:  rxf_ready = 1'b1;
      PHASE_PAYLOAD: rxf_ready = !write_waiting || write_taken;
      PHASE_TAIL:    rxf_ready = 1'b1;
      PHASE_SKIP:    rxf_ready = 1'b1;
      default:       rxf_ready = 1'b0;
    endcase
  end

  assign take_byte = rxf_valid && rxf_ready;

  // Widen the per-pseudowire arrays to 16 entries, so a four-bit index never
  // reads past the end when NUM_PW is below 16
  logic [15:0]       enable_wide;
  logic [15:0][2:0]  port_wide;
  logic [15:0][2:0]  fpp_m1_wide;
  logic [15:0][31:0] mask_wide;

  always_comb begin
    enable_wide = '0;
    port_wide   = '0;
    fpp_m1_wide = '0;
    mask_wide   = '0;
    for (int i = 0; i < NUM_PW; i++) begin
      enable_wide[i] = pw_enable[i];
      port_wide[i]   = pw_port[i];
      fpp_m1_wide[i] = pw_fpp_m1[i];
      mask_wide[i]   = pw_ts_mask[i];
    end
  end

  // A write goes ahead only while its port and pseudowire still take it. Once
  // one write of a packet is lost the packet cannot commit, so the rest of it
  // is dropped too.
  assign write_allowed = port_accepting[packet_port] && enable_wide[pw_index] && !bist_active
                         && !bist_seen && !write_dropped;
  assign write_taken   = write_waiting && wr_ready[packet_port];

  // Find the next selected timeslot after the current one
  always_comb begin
    logic [31:0] above;
    above = packet_mask & ~((32'd2 << timeslot) - 32'd1);
    next_found    = 1'b0;
    next_timeslot = first_timeslot;
    for (int t = 31; t >= 0; t--) begin
      if (above[t]) begin
        next_found    = 1'b1;
        next_timeslot = 5'(t);
      end
    end
  end

  // Copy the write to every port, where only one valid is set
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      wr_addr[p] = write_addr;
      wr_lane[p] = write_lane;
      wr_data[p] = write_data;
    end
  end

  // Find the first selected timeslot and count them
  logic [5:0]  count_bits;
  logic [4:0]  lowest_bit;
  logic [31:0] lookup_mask;

  assign lookup_mask = mask_wide[pw_index] & (port_t1_mode[port_wide[pw_index]] ? 32'h01FF_FFFE : 32'hFFFF_FFFE);

  always_comb begin
    logic [3:0][3:0] byte_count;
    byte_count = '0;
    for (int b = 0; b < 4; b++) begin
      for (int t = 0; t < 8; t++) begin
        byte_count[b] = byte_count[b] + 4'(packet_mask[8*b + t]);
      end
    end
    count_bits = 6'(byte_count[0]) + 6'(byte_count[1]) + 6'(byte_count[2]) + 6'(byte_count[3]);
    lowest_bit = '0;
    for (int t = 31; t >= 0; t--) begin
      if (packet_mask[t]) begin
        lowest_bit = 5'(t);
      end
    end
  end

  // Frame state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= PHASE_IDLE;
      crc             <= '1;
      crc_good        <= 1'b0;
      frame_error     <= 1'b0;
      frame_overflow  <= 1'b0;
      header_index    <= '0;
      two_labels      <= 1'b0;
      address_bad     <= 1'b0;
      address_rest    <= '0;
      ethertype_bad   <= 1'b0;
      stack_bad       <= 1'b0;
      control_bad     <= 1'b0;
      too_short       <= 1'b0;
      bottom_label    <= '0;
      length_field    <= '0;
      sequence_number <= '0;
      control_start   <= '0;
      lookup_step     <= '0;
      label_hit       <= '0;
      pw_found        <= 1'b0;
      pw_index        <= '0;
      packet_port     <= '0;
      packet_fpp_m1   <= '0;
      packet_mask     <= '0;
      timeslot_count  <= '0;
      first_timeslot  <= '0;
      payload_size    <= '0;
      length_good     <= 1'b0;
      accepted        <= 1'b0;
      first_frame     <= '0;
      payload_left    <= '0;
      frame_number    <= '0;
      timeslot        <= '0;
      tail_count      <= '0;
      write_dropped   <= 1'b0;
      write_waiting   <= 1'b0;
      wr_valid        <= '0;
      write_addr      <= '0;
      write_lane      <= '0;
      write_data      <= '0;
      bist_seen       <= 1'b0;
      header_dropped  <= 1'b0;
      hdr_valid       <= 1'b0;
      hdr_pw          <= '0;
      hdr_seq         <= '0;
      cmt_valid       <= 1'b0;
      cmt_pw          <= '0;
      cmt_frame       <= '0;
      cmt_abort       <= 1'b0;
      commit_sent     <= 1'b0;
      rx_packets      <= '0;
      rx_fcs_errors   <= '0;
      rx_discards     <= '0;
      rx_overflows    <= '0;
    end else begin
      if (phase != PHASE_IDLE && bist_active) begin
        bist_seen <= 1'b1;
      end

      // check every byte of the frame
      if (take_byte) begin
        crc <= crc_next;
        if (rxf_error) begin
          frame_error <= 1'b1;
        end
        if (byte_last) begin
          crc_good       <= (crc_next == CRC_RESIDUE);
          frame_overflow <= rxf_overflow;
        end
      end

      // Retire the waiting write once the jitter buffer takes it. Only BIST
      // refuses a write, so a write waits only while BIST runs, and it stays
      // requested until BIST ends, whatever happens to its pseudowire or
      // port meanwhile. The packet does not commit, because BIST was seen.
      if (write_taken) begin
        write_waiting <= 1'b0;
        wr_valid      <= '0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (take_byte) begin
            frame_error     <= rxf_error;
            bist_seen       <= 1'b0;
            header_dropped  <= 1'b0;
            header_index    <= 5'd1;
            two_labels      <= 1'b0;
            address_bad     <= (rxf_data != local_mac[47:40]);
            address_rest    <= local_mac[39:0];
            ethertype_bad   <= 1'b0;
            stack_bad       <= 1'b0;
            control_bad     <= 1'b0;
            too_short       <= 1'b0;
            accepted        <= 1'b0;
            write_dropped   <= 1'b0;
            commit_sent     <= 1'b0;
            control_start   <= 5'd18;
            phase           <= byte_last ? PHASE_END : PHASE_HEADER;
            too_short       <= byte_last;
          end
        end

        // Parse the Ethernet header, label stack and control word. The rest of
        // the address is taken with its first byte, so that a register write
        // during the address cannot split it between two values.
        PHASE_HEADER: begin
          if (take_byte) begin
            header_index <= header_index + 5'd1;
            case (header_index)
              5'd1:  address_bad <= address_bad || (rxf_data != address_rest[39:32]);
              5'd2:  address_bad <= address_bad || (rxf_data != address_rest[31:24]);
              5'd3:  address_bad <= address_bad || (rxf_data != address_rest[23:16]);
              5'd4:  address_bad <= address_bad || (rxf_data != address_rest[15:8]);
              5'd5:  address_bad <= address_bad || (rxf_data != address_rest[7:0]);
              5'd12: ethertype_bad <= (rxf_data != 8'h88);
              5'd13: ethertype_bad <= ethertype_bad || (rxf_data != 8'h47);
              5'd14: bottom_label[19:12] <= rxf_data;
              5'd15: bottom_label[11:4] <= rxf_data;
              5'd16: begin
                bottom_label[3:0] <= rxf_data[7:4];
                two_labels        <= !rxf_data[0];
                control_start     <= rxf_data[0] ? 5'd18 : 5'd22;
              end
              default: begin
              end
            endcase

            // second label, which must end the stack
            if (two_labels) begin
              case (header_index)
                5'd18: bottom_label[19:12] <= rxf_data;
                5'd19: bottom_label[11:4] <= rxf_data;
                5'd20: begin
                  bottom_label[3:0] <= rxf_data[7:4];
                  stack_bad         <= !rxf_data[0];
                end
                default: begin
                end
              endcase
            end

            // control word
            if (header_index == control_start) begin
              control_bad <= (rxf_data[7:4] != 4'd0);
            end
            if (header_index == control_start + 5'd1) begin
              length_field <= rxf_data[5:0];
            end
            if (header_index == control_start + 5'd2) begin
              sequence_number[15:8] <= rxf_data;
            end
            if (header_index == control_start + 5'd3) begin
              sequence_number[7:0] <= rxf_data;
            end

            if (byte_last) begin
              too_short <= 1'b1;
              phase     <= PHASE_END;
            end else if (header_index == control_start + 5'd3) begin
              lookup_step <= '0;
              phase       <= PHASE_LOOKUP;
            end
          end
        end

        // map the label to a pseudowire and size its payload
        PHASE_LOOKUP: begin
          lookup_step <= lookup_step + 3'd1;
          case (lookup_step)
            3'd0: begin
              for (int i = 0; i < NUM_PW; i++) begin
                label_hit[i] <= pw_enable[i] && (pw_rx_label[i] == bottom_label);
              end
            end
            3'd1: begin
              pw_found <= (label_hit != '0);
              pw_index <= '0;
              for (int i = NUM_PW - 1; i >= 0; i--) begin
                if (label_hit[i]) begin
                  pw_index <= 4'(i);
                end
              end
            end
            3'd2: begin
              packet_port   <= port_wide[pw_index];
              packet_fpp_m1 <= fpp_m1_wide[pw_index];
              packet_mask   <= lookup_mask;
            end
            3'd3: begin
              timeslot_count <= count_bits;
              first_timeslot <= lowest_bit;
            end
            3'd4: begin
              payload_size <= 9'(timeslot_count) * (9'(packet_fpp_m1) + 9'd1);
            end
            default: begin
              length_good <= (length_field == 6'd0) || ({3'd0, length_field} == payload_size + 9'd4);
              phase       <= PHASE_CHECK;
            end
          endcase
        end

        // drop a bad frame, or ask the contexts about the packet. A frame
        // dropped here is counted here, whatever its FCS turns out to be.
        PHASE_CHECK: begin
          if (!hdr_valid && !accepted) begin
            if (address_bad || ethertype_bad || stack_bad || control_bad || !pw_found || !length_good) begin
              header_dropped <= 1'b1;
              rx_discards    <= rx_discards + 16'd1;
              phase          <= PHASE_SKIP;
            end else if (!port_accepting[packet_port] || bist_active) begin
              // Count it as a discard without asking the contexts, because none of it could be written
              header_dropped <= 1'b1;
              rx_discards    <= rx_discards + 16'd1;
              phase          <= PHASE_SKIP;
            end else begin
              hdr_valid <= 1'b1;
              hdr_pw    <= pw_index;
              hdr_seq   <= sequence_number;
              accepted  <= 1'b1;
            end
          end
          if (hdr_valid && hdr_ready) begin
            hdr_valid <= 1'b0;
          end
          if (accepted && hdr_done) begin
            frame_number <= '0;
            timeslot     <= first_timeslot;
            payload_left <= payload_size;
            tail_count   <= '0;
            first_frame  <= hdr_frame;
            // the contexts count a late or duplicate packet themselves
            if (hdr_status != 2'd0) begin
              accepted       <= 1'b0;
              header_dropped <= 1'b1;
              phase          <= PHASE_SKIP;
            end else if (payload_size == '0) begin
              phase <= PHASE_TAIL;
            end else begin
              phase <= PHASE_PAYLOAD;
            end
          end
        end

        // write each payload byte into its frame slot and lane
        PHASE_PAYLOAD: begin
          if (take_byte) begin
            if (write_allowed) begin
              wr_valid              <= '0;
              wr_valid[packet_port] <= 1'b1;
              write_waiting         <= 1'b1;
              write_addr            <= {first_frame[6:0] + 7'(frame_number), timeslot[4:3]};
              write_lane            <= timeslot[2:0];
              write_data            <= rxf_data;
            end else begin
              write_dropped <= 1'b1;
            end
            if (next_found) begin
              timeslot <= next_timeslot;
            end else begin
              timeslot     <= first_timeslot;
              frame_number <= frame_number + 3'd1;
            end
            payload_left <= payload_left - 9'd1;
            if (byte_last) begin
              too_short <= 1'b1;
              phase     <= PHASE_END;
            end else if (payload_left == 9'd1) begin
              phase <= PHASE_TAIL;
            end
          end
        end

        // pad and FCS
        PHASE_TAIL: begin
          if (take_byte) begin
            if (tail_count != 3'd4) begin
              tail_count <= tail_count + 3'd1;
            end
            if (byte_last) begin
              too_short <= (tail_count < 3'd3);
              phase     <= PHASE_END;
            end
          end
        end

        PHASE_SKIP: begin
          if (take_byte && byte_last) begin
            phase <= PHASE_END;
          end
        end

        // count the frame and close the packet with the contexts
        default: begin
          if (accepted && !commit_sent) begin
            if (!write_waiting) begin
              cmt_valid   <= 1'b1;
              cmt_pw      <= pw_index;
              cmt_frame   <= first_frame;
              cmt_abort   <= frame_overflow || frame_error || !crc_good || too_short || write_dropped
                             || bist_seen || bist_active;
              commit_sent <= 1'b1;
            end
          end else begin
            if (cmt_valid && cmt_ready) begin
              cmt_valid <= 1'b0;
            end
            if (!accepted || cmt_done) begin
              phase <= PHASE_IDLE;
              crc   <= '1;
              // a frame dropped at its header was counted there
              if (!header_dropped) begin
                if (frame_overflow) begin
                  rx_overflows <= rx_overflows + 16'd1;
                end else if (frame_error || !crc_good) begin
                  rx_fcs_errors <= rx_fcs_errors + 16'd1;
                end else if (too_short) begin
                  rx_discards <= rx_discards + 16'd1;
                end
              end
              if (accepted && cmt_ok) begin
                rx_packets <= rx_packets + 16'd1;
              end
            end
          end
        end
      endcase
    end
  end

  // Check the requests hold until they are taken
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    hdr_valid && !hdr_ready |=> hdr_valid && $stable(hdr_pw) && $stable(hdr_seq));
  assert property (@(posedge clk) disable iff (!rst_n)
    cmt_valid && !cmt_ready |=> cmt_valid && $stable(cmt_frame) && $stable(cmt_abort));
  /* verilator lint_on SYNCASYNCNET */

endmodule
