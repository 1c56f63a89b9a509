// Line transmitter

module line_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        t1_mode,
  input  logic        run,
  input  logic [31:0] freq_word,
  input  logic [7:0]  idle_pattern,
  input  logic [31:0] owned_mask,

  output logic        tx_clk,
  output logic        tx_sync,
  output logic        tx_data,

  output logic        take_valid,
  input  logic        take_ready,
  output logic [15:0] take_frame,
  input  logic        take_done,
  input  logic [31:0] take_mask,

  output logic        jb_valid,
  input  logic        jb_ready,
  output logic [8:0]  jb_addr,
  input  logic [63:0] jb_rdata,
  input  logic        jb_rdata_valid,

  output logic [15:0] play_frame,
  output logic [7:0]  bit_index,
  output logic [7:0]  nco_top,
  output logic        line_running,
  output logic        bit_carry,

  output logic [15:0] idle_frames,
  output logic        frame_boundary
);

  localparam logic [7:0] E1_EVEN_TS0 = 8'h1B;
  localparam logic [7:0] E1_ODD_TS0  = 8'h40;

  logic [31:0] phase;
  logic        tick;
  logic        running;
  logic        parked;

  logic [4:0]  slot;
  logic [2:0]  bit_in_slot;
  logic [7:0]  shifter;

  logic [7:0]  port_byte;
  logic        port_valid;

  logic [31:0] arrived_mask;
  logic        mask_valid;

  logic        fetch_want;
  logic [4:0]  want_slot;
  logic        read_busy;
  logic        read_current;
  logic [2:0]  read_lane;

  // Step the NCO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      tick  <= 1'b0;
    end else if (running) begin
      {tick, phase} <= {1'b0, phase} + {1'b0, freq_word};
    end else begin
      phase <= '0;
      tick  <= 1'b0;
    end
  end

  assign nco_top = phase[31:24];

  // Track the frame position
  logic [4:0]  last_slot;
  logic [31:0] slot_range;
  logic        step;
  logic        slot_end;
  logic        frame_end;
  logic        wrap;
  logic        start;
  logic        stop;
  logic [4:0]  next_slot;
  logic [15:0] next_frame;
  logic [7:0]  next_ts0;

  assign last_slot  = t1_mode ? 5'd24 : 5'd31;
  assign slot_range = t1_mode ? 32'h01FF_FFFE : 32'hFFFF_FFFE;
  assign step       = running && tick;
  assign slot_end   = bit_in_slot == 3'd7 || (t1_mode && slot == 5'd0);
  assign frame_end  = slot_end && slot == last_slot;
  assign wrap       = step && frame_end;
  assign start      = run && !running && !take_valid;
  assign stop       = wrap && !run;
  assign next_slot  = frame_end ? 5'd0 : slot + 5'd1;
  assign next_frame = play_frame + 16'd1;

  assign frame_boundary = wrap;

  // The bit on the line: play_frame and bit_index move on one cycle after
  // the NCO's carry, so bit_carry tells the contexts to count it
  assign line_running = running;
  assign bit_carry    = step;

  // Pick timeslot 0 or the F bit for the next frame
  always_comb begin
    if (t1_mode) begin
      next_ts0 = 8'h00;
    end else if (next_frame[0]) begin
      next_ts0 = E1_ODD_TS0;
    end else begin
      next_ts0 = E1_EVEN_TS0;
    end
  end

  // Decide the next fetch. A request that had to wait is retried from want_slot.
  logic        slot_start;
  logic        fetch_event;
  logic        fetch_pending;
  logic [4:0]  target_slot;
  logic [6:0]  target_frame;
  logic        fetch_go;
  logic        target_arrived;
  logic [7:0]  load_byte;
  logic [7:0]  lane_byte;
  logic        data_return;

  assign slot_start     = step && slot_end && !stop;
  assign fetch_event    = slot_start && next_slot != last_slot;
  assign fetch_pending  = fetch_event || (fetch_want && !slot_start);
  assign target_slot    = fetch_event ? next_slot + 5'd1 : want_slot;
  assign target_frame   = (fetch_event && frame_end) ? next_frame[6:0] : play_frame[6:0];
  assign fetch_go       = fetch_pending && mask_valid && !read_busy;
  assign target_arrived = arrived_mask[target_slot];
  assign load_byte      = port_valid ? port_byte : idle_pattern;
  assign lane_byte      = jb_rdata[8 * read_lane +: 8];
  assign data_return    = jb_rdata_valid && read_busy;

  // Shift out the line bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      parked      <= 1'b0;
      slot        <= '0;
      bit_in_slot <= '0;
      bit_index   <= '0;
      play_frame  <= '0;
      shifter     <= '0;
      tx_clk      <= 1'b0;
      tx_sync     <= 1'b0;
      tx_data     <= 1'b0;
    end else begin
      tx_clk <= phase[31] && !parked;

      // Park on the last bit of frame 0xFFFF, with the line clock held low,
      // so the first rising edge belongs to bit 0 of frame 0
      if (start) begin
        running     <= 1'b1;
        parked      <= 1'b1;
        slot        <= last_slot;
        bit_in_slot <= 3'd7;
        bit_index   <= t1_mode ? 8'd192 : 8'd255;
        play_frame  <= 16'hFFFF;
        shifter     <= '0;
        tx_sync     <= 1'b0;
        tx_data     <= 1'b0;
      end else if (stop) begin
        running <= 1'b0;
        tx_sync <= 1'b0;
        tx_data <= 1'b0;
      end else if (step) begin
        parked <= 1'b0;

        if (frame_end) begin
          bit_index  <= '0;
          play_frame <= next_frame;
        end else begin
          bit_index <= bit_index + 8'd1;
        end

        if (slot_end) begin
          slot        <= next_slot;
          bit_in_slot <= '0;
          tx_data     <= load_byte[7];
          shifter     <= {load_byte[6:0], 1'b0};
        end else begin
          bit_in_slot <= bit_in_slot + 3'd1;
          tx_data     <= shifter[7];
          shifter     <= {shifter[6:0], 1'b0};
        end

        tx_sync <= frame_end;
      end
    end
  end

  // Fill the port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_byte    <= '0;
      port_valid   <= 1'b0;
      fetch_want   <= 1'b0;
      want_slot    <= '0;
      read_busy    <= 1'b0;
      read_current <= 1'b0;
      read_lane    <= '0;
      jb_valid     <= 1'b0;
      jb_addr      <= '0;
    end else begin
      if (jb_valid && jb_ready) begin
        jb_valid <= 1'b0;
      end

      // Take the byte back unless its slot has already started
      if (data_return) begin
        read_busy <= 1'b0;
        if (read_current && !slot_start) begin
          port_byte  <= lane_byte;
          port_valid <= 1'b1;
        end
      end

      // Hand the port register to the shifter
      if (slot_start) begin
        port_valid   <= 1'b0;
        read_current <= 1'b0;
      end

      if (start) begin
        port_byte    <= t1_mode ? 8'h00 : E1_EVEN_TS0;
        port_valid   <= 1'b1;
        fetch_want   <= 1'b0;
        read_current <= 1'b0;
      end else if (slot_start && next_slot == last_slot) begin
        port_byte  <= next_ts0;
        port_valid <= 1'b1;
        fetch_want <= 1'b0;
      end else if (fetch_pending) begin
        fetch_want <= !fetch_go;
        want_slot  <= target_slot;
        if (fetch_go && target_arrived) begin
          jb_valid     <= 1'b1;
          jb_addr      <= {target_frame, target_slot[4:3]};
          read_lane    <= target_slot[2:0];
          read_busy    <= 1'b1;
          read_current <= 1'b1;
        end else if (fetch_go) begin
          port_byte  <= idle_pattern;
          port_valid <= 1'b1;
        end
      end
    end
  end

  // Take the next frame slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid   <= 1'b0;
      take_frame   <= '0;
      arrived_mask <= '0;
      mask_valid   <= 1'b0;
      idle_frames  <= '0;
    end else begin
      if (take_valid && take_ready) begin
        take_valid <= 1'b0;
      end

      if (take_done) begin
        arrived_mask <= take_mask & slot_range;
        mask_valid   <= 1'b1;
        if ((owned_mask & slot_range & ~take_mask) != '0) begin
          idle_frames <= idle_frames + 16'd1;
        end
      end

      if (start) begin
        take_valid <= 1'b1;
        take_frame <= '0;
        mask_valid <= 1'b0;
      end else if (slot_start && next_slot == last_slot) begin
        take_valid <= 1'b1;
        take_frame <= next_frame;
        mask_valid <= 1'b0;
      end
    end
  end

  // Bound the playout latency at 6 cycles from the tick when no write competes
  // for the jitter buffer and the take has been answered. The window is spelled
  // out with $past because ranged delays are not taken by every simulator.
  logic latency_start;
  logic byte_ready;
  assign latency_start = fetch_event && !read_busy && mask_valid;
  assign byte_ready    = port_valid || (jb_valid && !jb_ready);

  // The reset in disable iff is not a synchronous use, so the lint warning is
  // waived for the assertions.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(latency_start, 6) |-> byte_ready || $past(byte_ready, 1) || $past(byte_ready, 2)
      || $past(byte_ready, 3) || $past(byte_ready, 4) || $past(byte_ready, 5));

  // Check that requests hold
  assert property (@(posedge clk) disable iff (!rst_n)
    jb_valid && !jb_ready |=> jb_valid && $stable(jb_addr));

  assert property (@(posedge clk) disable iff (!rst_n)
    take_valid && !take_ready |=> take_valid && $stable(take_frame));
  /* verilator lint_on SYNCASYNCNET */

endmodule
