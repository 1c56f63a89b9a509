// Line receiver

module line_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,

  input  logic       line_clk,
  input  logic       line_sync,
  input  logic       line_data,
  input  logic       t1_mode,
  input  logic       run,
  input  logic       pkt_reset,

  output logic       asm_valid,
  input  logic       asm_ready,
  output logic [5:0] asm_addr,
  output logic [2:0] asm_lane,
  output logic [7:0] asm_data,

  output logic       frame_valid,
  input  logic       frame_ready,
  output logic [3:0] frame_index,
  output logic       frame_held,

  output logic       rx_los,
  output logic       rx_lock,
  output logic       frame_boundary
);

  logic       line_clk_last;
  logic       line_edge;
  logic [9:0] quiet_count;

  logic       counting;
  logic [4:0] slot;
  logic [2:0] bit_in_slot;
  logic [6:0] byte_bits;
  logic [3:0] ring_frame;
  logic       frame_due;
  logic [3:0] due_index;

  // Find the rising edge of the synchronized line clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_clk_last <= 1'b0;
    end else begin
      line_clk_last <= line_clk;
    end
  end

  assign line_edge = run && line_clk && !line_clk_last;

  // Detect loss of clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      rx_los      <= 1'b0;
    end else if (!run || line_edge) begin
      quiet_count <= '0;
      rx_los      <= 1'b0;
    end else if (quiet_count == 10'h3ff) begin
      rx_los <= 1'b1;
    end else begin
      quiet_count <= quiet_count + 10'd1;
    end
  end

  // Track the frame position
  logic [4:0] last_slot;
  logic       frame_start;
  logic       misplaced_sync;
  logic       take_bit;
  logic       slot_end;
  logic       frame_end;
  logic       byte_done;
  logic       frame_done;
  logic       lost_clock;
  logic       discard;

  assign last_slot      = t1_mode ? 5'd24 : 5'd31;
  assign frame_start    = slot == 5'd0 && bit_in_slot == 3'd0;
  assign misplaced_sync = line_edge && line_sync && counting && !frame_start;
  assign take_bit       = line_edge && (counting || line_sync);
  assign slot_end       = bit_in_slot == 3'd7 || (t1_mode && slot == 5'd0);
  assign frame_end      = slot_end && slot == last_slot;
  assign byte_done      = take_bit && !misplaced_sync && slot_end && slot != 5'd0;
  assign frame_done     = take_bit && !misplaced_sync && frame_end;
  assign lost_clock     = counting && quiet_count == 10'h3ff;
  assign discard        = misplaced_sync || lost_clock;

  assign frame_boundary = frame_done || discard;

  // Count bits within the frame. A misplaced sync drops the lock and the
  // partial frame, and counting restarts on that sync bit. Lock returns when
  // a sync arrives at a frame start again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      rx_lock     <= 1'b0;
      slot        <= '0;
      bit_in_slot <= '0;
      byte_bits   <= '0;
    end else if (!run || lost_clock) begin
      counting    <= 1'b0;
      rx_lock     <= 1'b0;
      slot        <= '0;
      bit_in_slot <= '0;
    end else if (misplaced_sync) begin
      rx_lock     <= 1'b0;
      slot        <= t1_mode ? 5'd1 : 5'd0;
      bit_in_slot <= t1_mode ? 3'd0 : 3'd1;
      byte_bits   <= {6'd0, line_data};
    end else if (take_bit) begin
      counting  <= 1'b1;
      byte_bits <= {byte_bits[5:0], line_data};

      if (line_sync) begin
        rx_lock <= 1'b1;
      end

      if (frame_end) begin
        slot        <= '0;
        bit_in_slot <= '0;
      end else if (slot_end) begin
        slot        <= slot + 5'd1;
        bit_in_slot <= '0;
      end else begin
        bit_in_slot <= bit_in_slot + 3'd1;
      end
    end
  end

  // Step the ring after each whole frame. The ring position, the waiting
  // write and the frame event stay out of the port soft reset, because the
  // contexts keep gathering and ready packets that point into the ring
  // across it. The frame in progress is lost and its slot is written again.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_frame <= '0;
    end else if (frame_done && !lost_clock) begin
      ring_frame <= ring_frame + 4'd1;
    end
  end

  // Write each timeslot to the assembly buffer. A byte that finds the previous
  // write still waiting, which happens only while BIST holds the buffer, is dropped.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      asm_valid <= 1'b0;
      asm_addr  <= '0;
      asm_lane  <= '0;
      asm_data  <= '0;
    end else if (asm_valid) begin
      if (asm_ready) begin
        asm_valid <= 1'b0;
      end
    end else if (byte_done) begin
      asm_valid <= 1'b1;
      asm_addr  <= {ring_frame, slot[4:3]};
      asm_lane  <= slot[2:0];
      asm_data  <= {byte_bits, line_data};
    end
  end

  // Report the frame after its last write. A frame that ended before or
  // during a packetizer soft reset is not reported once the reset is over,
  // since its event would count as the first boundary after the reset. BIST
  // can hold the last write, and with it the event, past the reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_due   <= 1'b0;
      due_index   <= '0;
      frame_valid <= 1'b0;
      frame_index <= '0;
    end else begin
      if (frame_valid && frame_ready) begin
        frame_valid <= 1'b0;
      end

      if (pkt_reset) begin
        frame_due <= 1'b0;
      end else if (frame_done && !frame_due) begin
        frame_due <= 1'b1;
        due_index <= ring_frame;
      end else if (frame_due && !asm_valid && !frame_valid) begin
        frame_due   <= 1'b0;
        frame_valid <= 1'b1;
        frame_index <= due_index;
      end
    end
  end

  // A frame that has ended and waits for its last write to be reported
  assign frame_held = frame_due;

  // The reset in disable iff is not a synchronous use, so the lint warning is
  // waived for the assertions.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!core_rst_n)
    asm_valid && !asm_ready |=> asm_valid && $stable({asm_addr, asm_lane, asm_data}));

  assert property (@(posedge clk) disable iff (!core_rst_n)
    frame_valid && !frame_ready |=> frame_valid && $stable(frame_index));
  /* verilator lint_on SYNCASYNCNET */

endmodule
