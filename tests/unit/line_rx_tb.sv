// Line receiver unit test

`timescale 1ns / 1ps

module line_rx_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       line_clk = 1'b0;
  logic       line_sync = 1'b0;
  logic       line_data = 1'b0;
  logic       t1_mode = 1'b0;
  logic       run = 1'b0;
  logic       asm_valid;
  logic       asm_ready;
  logic [5:0] asm_addr;
  logic [2:0] asm_lane;
  logic [7:0] asm_data;
  logic       frame_valid;
  logic       frame_ready;
  logic [3:0] frame_index;
  logic       rx_los;
  logic       rx_lock;
  logic       frame_boundary;

  int errors = 0;
  int half_period = 6;

  line_rx dut (.*);

  always #4.3475 clk = !clk;

  function automatic logic [7:0] line_byte(input int frame, input int timeslot);
    return 8'(frame * 29 + timeslot * 7 + 1);
  endfunction

  // Assembly buffer and contexts with random stalls
  logic [7:0] ring [64][8];
  int         events;
  int         boundaries;
  int         writes_in_frame;
  int         expected_frames [$];
  int         expected_index;
  logic       last_write_seen;

  // Every write carries a whole byte of the frame on the line or the one before
  int sending_frame;
  always @(posedge clk) begin
    if (asm_valid && asm_ready) begin
      ring[asm_addr][asm_lane] <= asm_data;
      check_write(int'({asm_addr[1:0], asm_lane}), asm_data);
    end
    if (frame_boundary) begin
      boundaries++;
    end
    if (frame_valid && frame_ready) begin
      check_event(frame_index);
    end
    asm_ready   <= ($urandom % 4) != 0;
    frame_ready <= ($urandom % 3) != 0;
  end

  // Compare the stored frame with the frame that was sent
  task automatic check_event(input logic [3:0] index);
    int frame;
    int last_timeslot;
    logic [7:0] value;
    events++;
    if (expected_frames.size() == 0) begin
      errors++;
      $display("  error: frame event %0d with no complete frame sent", index);
      return;
    end
    frame = expected_frames.pop_front();
    if (index != 4'(expected_index)) begin
      errors++;
      $display("  error: frame event for ring frame %0d, expected %0d", index, expected_index);
    end
    expected_index++;
    last_timeslot = t1_mode ? 24 : 31;
    for (int timeslot = 1; timeslot <= last_timeslot; timeslot++) begin
      // the write of this cycle has not landed yet, so look at it directly
      if (asm_valid && asm_ready && asm_addr == {index, 2'(timeslot / 8)} && asm_lane == 3'(timeslot % 8)) begin
        value = asm_data;
      end else begin
        value = ring[{index, 2'(timeslot / 8)}][timeslot % 8];
      end
      if (value !== line_byte(frame, timeslot)) begin
        errors++;
        if (errors < 20) begin
          $display("  error: ring frame %0d timeslot %0d is %02h, expected %02h", index, timeslot, value, line_byte(frame, timeslot));
        end
      end
    end
  endtask

  task automatic check_write(input int timeslot, input logic [7:0] value);
    if (timeslot == 0 || (t1_mode && timeslot > 24)) begin
      errors++;
      $display("  error: write to timeslot %0d", timeslot);
    end else if (value !== line_byte(sending_frame, timeslot) && value !== line_byte(sending_frame - 1, timeslot)) begin
      errors++;
      if (errors < 20) begin
        $display("  error: timeslot %0d written as %02h in frame %0d", timeslot, value, sending_frame);
      end
    end
  endtask

  task automatic send_bit(input logic sync, input logic data);
    line_sync = sync;
    line_data = data;
    repeat (half_period) @(posedge clk);
    line_clk = 1'b1;
    repeat (half_period) @(posedge clk);
    line_clk = 1'b0;
  endtask

  // Send a frame, or only its first bits when cut is given
  task automatic send_frame(input int frame, input bit with_sync, input int cut = -1);
    int total;
    int bit_number;
    logic [7:0] value;
    total = t1_mode ? 193 : 256;
    sending_frame = frame;
    for (bit_number = 0; bit_number < total; bit_number++) begin
      if (cut >= 0 && bit_number >= cut) begin
        break;
      end
      if (t1_mode) begin
        value = bit_number == 0 ? 8'h00 : line_byte(frame, (bit_number - 1) / 8 + 1);
        send_bit(with_sync && bit_number == 0, bit_number == 0 ? 1'b1 : value[7 - (bit_number - 1) % 8]);
      end else begin
        value = bit_number < 8 ? 8'h9B : line_byte(frame, bit_number / 8);
        send_bit(with_sync && bit_number == 0, value[7 - bit_number % 8]);
      end
    end
  endtask

  task automatic settle;
    repeat (200) @(posedge clk);
  endtask

  int boundaries_before;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    run   = 1'b1;
    repeat (3) @(posedge clk);

    $display("line_rx: E1, bits before the first sync are ignored");
    repeat (37) send_bit(1'b0, 1'b1);
    if (rx_lock) begin
      errors++;
      $display("  error: lock without sync");
    end
    for (int frame = 0; frame < 5; frame++) begin
      expected_frames.push_back(frame);
      send_frame(frame, 1'b1);
      if (!rx_lock) begin
        errors++;
        $display("  error: no lock in frame %0d", frame);
      end
    end
    $display("line_rx: E1, frames without sync keep their count");
    for (int frame = 5; frame < 7; frame++) begin
      expected_frames.push_back(frame);
      send_frame(frame, frame == 5 ? 1'b0 : 1'b1);
    end
    settle;
    if (events != 7) begin
      errors++;
      $display("  error: %0d frame events, expected 7", events);
    end

    $display("line_rx: E1, a misplaced sync drops the partial frame and the lock");
    boundaries_before = boundaries;
    send_frame(7, 1'b1, 100);
    expected_frames.push_back(8);
    send_frame(8, 1'b1);
    if (rx_lock) begin
      errors++;
      $display("  error: lock held after a misplaced sync");
    end
    expected_frames.push_back(9);
    send_frame(9, 1'b1);
    if (!rx_lock) begin
      errors++;
      $display("  error: lock not regained at an aligned sync");
    end
    settle;
    if (events != 9 || boundaries - boundaries_before != 3) begin
      errors++;
      $display("  error: %0d events and %0d boundaries after the slip", events, boundaries - boundaries_before);
    end

    $display("line_rx: loss of clock");
    send_frame(10, 1'b1, 50);
    repeat (1024 - half_period - 6) @(posedge clk);
    if (rx_los) begin
      errors++;
      $display("  error: loss of clock before 1024 cycles");
    end
    repeat (10) @(posedge clk);
    if (!rx_los || rx_lock) begin
      errors++;
      $display("  error: loss of clock not seen after 1024 cycles (los %0b lock %0b)", rx_los, rx_lock);
    end
    expected_frames.push_back(11);
    send_frame(11, 1'b1);
    if (rx_los) begin
      errors++;
      $display("  error: loss of clock held with the clock back");
    end
    settle;
    if (events != 10) begin
      errors++;
      $display("  error: %0d events after loss of clock, expected 10", events);
    end

    $display("line_rx: run low drops the frame in progress");
    send_frame(12, 1'b1, 120);
    run = 1'b0;
    repeat (20) @(posedge clk);
    if (rx_lock || rx_los) begin
      errors++;
      $display("  error: status held while stopped");
    end
    send_frame(13, 1'b1, 40);
    settle;
    run = 1'b1;

    $display("line_rx: T1");
    t1_mode = 1'b1;
    for (int frame = 20; frame < 26; frame++) begin
      expected_frames.push_back(frame);
      send_frame(frame, 1'b1);
    end
    settle;
    if (events != 16 || expected_frames.size() != 0) begin
      errors++;
      $display("  error: %0d events, %0d frames unreported", events, expected_frames.size());
    end

    $display("line_rx: fastest line clock, three cycles a level");
    half_period = 3;
    t1_mode     = 1'b0;
    for (int frame = 30; frame < 33; frame++) begin
      expected_frames.push_back(frame);
      send_frame(frame, 1'b1);
    end
    settle;
    if (events != 19) begin
      errors++;
      $display("  error: %0d events, expected 19", events);
    end

    if (errors == 0) begin
      $display("line_rx PASS");
    end else begin
      $display("line_rx FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
