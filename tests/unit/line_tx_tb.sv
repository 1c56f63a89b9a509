// Line transmitter unit test

`timescale 1ns / 1ps

module line_tx_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        t1_mode = 1'b0;
  logic        run = 1'b0;
  logic [31:0] freq_word = 32'h048F1C55;
  logic [7:0]  idle_pattern = 8'hFF;
  logic [31:0] owned_mask = 32'hFFFF_FFFE;
  logic        tx_clk;
  logic        tx_sync;
  logic        tx_data;
  logic        take_valid;
  logic        take_ready;
  logic [15:0] take_frame;
  logic        take_done;
  logic [31:0] take_mask;
  logic        jb_valid;
  logic        jb_ready;
  logic [8:0]  jb_addr;
  logic [63:0] jb_rdata;
  logic        jb_rdata_valid;
  logic [15:0] play_frame;
  logic [7:0]  bit_index;
  logic [7:0]  nco_top;
  logic [15:0] idle_frames;
  logic        frame_boundary;

  int errors = 0;
  int busy_percent = 0;
  int read_latency = 3;

  line_tx dut (.*);

  always #4.3475 clk = !clk;

  // Stored byte of a frame slot and timeslot
  function automatic logic [7:0] stored_byte(input int frame, input int timeslot);
    return 8'((frame % 128) * 37 + timeslot * 11 + 5);
  endfunction

  // Timeslots of a frame that arrived
  function automatic logic [31:0] arrival_mask(input int frame);
    logic [31:0] mask;
    mask = 32'hFFFF_FFFF;
    if (frame % 3 == 1) begin
      mask = 32'h0000_FF00;
    end else if (frame % 3 == 2) begin
      mask = 32'hF0F0_F0F0;
    end
    return mask;
  endfunction

  // Contexts answer a take after a few cycles
  int take_wait = 0;
  bit take_hold = 1'b0;
  int take_delay = 1;
  int take_spread = 4;
  bit hold_last_take = 1'b0;
  logic [15:0] taken_frame;
  initial begin
    take_ready = 1'b0;
    take_done  = 1'b0;
    take_mask  = '0;
    forever begin
      @(posedge clk);
      #1;
      take_done  = 1'b0;
      take_ready = 1'b0;
      if (take_wait > 0) begin
        take_wait--;
        if (take_wait == 0) begin
          take_done = 1'b1;
          take_mask = arrival_mask(int'(taken_frame));
        end
      end else if (take_valid && !take_hold && ($urandom % 2 == 0)) begin
        take_ready  = 1'b1;
        taken_frame = take_frame;
        take_wait   = take_delay + $urandom % take_spread;
      end
    end
  end

  // Jitter buffer: a competing write holds off the read now and then
  logic [63:0] read_pipe [8];
  logic        valid_pipe [8];
  always @(posedge clk) begin
    for (int stage = 7; stage > 0; stage--) begin
      read_pipe[stage]  <= read_pipe[stage - 1];
      valid_pipe[stage] <= valid_pipe[stage - 1];
    end
    valid_pipe[0] <= jb_valid && jb_ready;
    for (int lane = 0; lane < 8; lane++) begin
      read_pipe[0][8 * lane +: 8] <= stored_byte(int'(jb_addr[8:2]), int'(jb_addr[1:0]) * 8 + lane);
    end
    jb_ready <= ($urandom % 100) >= busy_percent;
  end
  assign jb_rdata       = read_pipe[read_latency - 1];
  assign jb_rdata_valid = valid_pipe[read_latency - 1];

  initial begin
    for (int stage = 0; stage < 8; stage++) begin
      valid_pipe[stage] = 1'b0;
    end
  end

  // Measure tick to port register when no write competes and the take is in
  int latency_count = -1;
  int latency_worst = 0;
  bit latency_waited;
  always @(posedge clk) begin
    #1;
    if (latency_count >= 0) begin
      latency_count++;
      if (jb_valid && !jb_ready) begin
        latency_waited = 1'b1;
      end
      if (dut.port_valid) begin
        if (!latency_waited && latency_count > latency_worst) begin
          latency_worst = latency_count;
        end
        latency_count = -1;
      end
    end
    if (dut.fetch_event && !dut.read_busy && dut.mask_valid) begin
      latency_count  = 0;
      latency_waited = 1'b0;
    end
  end

  // Receive the line as the far end does, on the rising edge of tx_clk
  int          frame_count;
  int          bit_count;
  logic [255:0] frame_bits;
  int          bits_per_frame;
  int          checked_frames;
  int          expected_idle;
  logic        receiving;

  task automatic check_frame(input int frame);
    logic [7:0]  value;
    logic [7:0]  expected;
    logic [31:0] mask;
    int          last_timeslot;
    int          first_bit;
    mask          = arrival_mask(frame);
    last_timeslot = t1_mode ? 24 : 31;
    if (t1_mode) begin
      if (frame_bits[255] !== 1'b0) begin
        errors++;
        $display("  error: frame %0d F bit is 1", frame);
      end
    end else begin
      value    = frame_bits[255 -: 8];
      expected = (frame % 2 == 0) ? 8'h1B : 8'h40;
      if (value !== expected) begin
        errors++;
        $display("  error: frame %0d timeslot 0 is %02h, expected %02h", frame, value, expected);
      end
    end
    if ((owned_mask & (t1_mode ? 32'h01FF_FFFE : 32'hFFFF_FFFE) & ~mask) != 0) begin
      expected_idle++;
    end
    for (int timeslot = 1; timeslot <= last_timeslot; timeslot++) begin
      first_bit = t1_mode ? 1 + (timeslot - 1) * 8 : timeslot * 8;
      value     = frame_bits[255 - first_bit -: 8];
      expected  = mask[timeslot] ? stored_byte(frame, timeslot) : idle_pattern;
      if (value !== expected) begin
        errors++;
        if (errors < 20) begin
          $display("  error: frame %0d timeslot %0d is %02h, expected %02h", frame, timeslot, value, expected);
        end
      end
    end
    checked_frames++;
  endtask

  bit first_edge_due;

  always @(posedge tx_clk) begin
    if (first_edge_due && !tx_sync) begin
      errors++;
      $display("  error: line clock rose before the first bit of frame 0");
    end
    first_edge_due = 1'b0;
    if (receiving || tx_sync) begin
      if (dut.bit_index != 8'(tx_sync ? 0 : bit_count) || dut.play_frame != 16'(frame_count)) begin
        errors++;
        if (errors < 20) begin
          $display("  error: position frame %0d bit %0d, line at frame %0d bit %0d", dut.play_frame, dut.bit_index, frame_count, bit_count);
        end
      end
    end
    if (tx_sync) begin
      if (receiving && bit_count != 0) begin
        errors++;
        $display("  error: sync after %0d bits", bit_count);
      end
      receiving = 1'b1;
      bit_count = 0;
    end else if (receiving && bit_count == 0) begin
      errors++;
      $display("  error: no sync at the start of frame %0d", frame_count);
    end
    if (receiving) begin
      frame_bits[255 - bit_count] = tx_data;
      bit_count++;
      if (bit_count == bits_per_frame) begin
        check_frame(frame_count);
        frame_count++;
        bit_count = 0;
      end
    end
  end

  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  // Play out a number of frames from a cold start and stop at a boundary
  task automatic play(input string name, input int frames);
    int idle_before;
    int boundaries;
    int quiet_cycles;
    bits_per_frame  = t1_mode ? 193 : 256;
    frame_count     = 0;
    checked_frames  = 0;
    expected_idle   = 0;
    receiving       = 1'b0;
    idle_before     = int'(idle_frames);
    $display("line_tx: %s, %0d frames", name, frames);
    first_edge_due = 1'b1;
    run = 1'b1;
    boundaries = 0;
    while (boundaries < frames) begin
      next_cycle;
      if (frame_boundary) begin
        boundaries++;
      end
    end
    take_hold = hold_last_take;
    next_cycle;
    run = 1'b0;
    while (!frame_boundary) begin
      next_cycle;
    end
    quiet_cycles = 0;
    repeat (400) begin
      next_cycle;
      if (!tx_clk && !tx_data && !tx_sync) begin
        quiet_cycles++;
      end
    end
    if (quiet_cycles < 399) begin
      errors++;
      $display("  error: outputs not quiet after stop");
    end
    if (checked_frames != frames) begin
      errors++;
      $display("  error: %0d frames seen, %0d played", checked_frames, frames);
    end
    // The take of the frame after the last one is counted too
    if ((owned_mask & (t1_mode ? 32'h01FF_FFFE : 32'hFFFF_FFFE) & ~arrival_mask(frames)) != 0) begin
      expected_idle++;
    end
    if (int'(idle_frames) - idle_before != expected_idle) begin
      errors++;
      $display("  error: idle frame count %0d, expected %0d", int'(idle_frames) - idle_before, expected_idle);
    end
    $display("line_tx: %s done, %0d frames checked, %0d errors so far", name, checked_frames, errors);
  endtask

  // Measure the bit rate from the tx_clk edges
  task automatic measure_rate(input real expected_hz);
    int  edges;
    real measured;
    logic last_clk;
    bits_per_frame = t1_mode ? 193 : 256;
    frame_count    = 0;
    receiving      = 1'b0;
    edges    = 0;
    last_clk = tx_clk;
    repeat (115000) begin
      next_cycle;
      if (tx_clk && !last_clk) begin
        edges++;
      end
      last_clk = tx_clk;
    end
    measured = edges * 1000.0;
    if (measured < expected_hz - 2000.0 || measured > expected_hz + 2000.0) begin
      errors++;
      $display("  error: line clock %0.0f Hz, expected %0.0f Hz", measured, expected_hz);
    end else begin
      $display("line_tx: line clock %0.0f Hz", measured);
    end
  endtask

  initial begin
    if ($value$plusargs("read_latency=%d", read_latency)) begin
      $display("line_tx: jitter-buffer read latency %0d cycles", read_latency);
    end
    repeat (3) @(posedge clk);
    if (tx_clk !== 1'b0 || tx_sync !== 1'b0 || tx_data !== 1'b0 || take_valid !== 1'b0 || jb_valid !== 1'b0) begin
      errors++;
      $display("  error: outputs not low in reset");
    end
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    play("E1 without competing writes", 6);

    busy_percent = 30;
    owned_mask   = 32'h0FFF_FF0E;
    idle_pattern = 8'hD5;
    play("E1 with competing writes", 6);

    // The take of frame 3 arrives whole, so the late answer counts no idle frame
    owned_mask     = 32'hFFFF_FFFE;
    idle_pattern   = 8'hFF;
    hold_last_take = 1'b1;
    play("E1 stopped with its last take waiting", 3);
    hold_last_take = 1'b0;
    fork
      begin
        repeat (300) next_cycle;
        take_hold = 1'b0;
      end
    join_none
    play("E1 restarted once that take is taken", 3);

    // Answer each take just after the fetch of timeslot 1 is due, so that
    // fetch has to wait for the new mask
    take_delay  = 450;
    take_spread = 40;
    play("E1 with late take answers", 4);
    play("E1 restarted with late take answers", 4);
    take_delay  = 1;
    take_spread = 4;

    busy_percent = 10;
    t1_mode      = 1'b1;
    freq_word    = 32'h036FE45C;
    owned_mask   = 32'h01FF_FFFE;
    play("T1", 6);

    $display("line_tx: rate check");
    run = 1'b1;
    measure_rate(1544000.0);
    next_cycle;
    run = 1'b0;
    while (!frame_boundary) begin
      next_cycle;
    end
    repeat (100) next_cycle;
    t1_mode   = 1'b0;
    freq_word = 32'h048F1C55;
    run = 1'b1;
    measure_rate(2048000.0);
    next_cycle;
    run = 1'b0;
    while (!frame_boundary) begin
      next_cycle;
    end
    repeat (100) next_cycle;

    $display("line_tx: tick to port register at most %0d cycles without a competing write", latency_worst);
    if (latency_worst > 6) begin
      errors++;
      $display("  error: playout latency over 6 cycles");
    end

    if (errors == 0) begin
      $display("line_tx PASS");
    end else begin
      $display("line_tx FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
