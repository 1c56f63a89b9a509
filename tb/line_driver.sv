// Line port driver

`timescale 1ns / 1ps

module line_driver #(
  parameter int PORT = 1
) (
  output logic line_clk,
  output logic line_sync,
  output logic line_data
);

  import pwe_tb_pkg::*;
  import pwe_ref_pkg::*;

  bit t1_mode = 0;
  int frame = 0;
  int bit_index = 0;
  int frames_sent = 0;

  // pin activity for power runs, held until +activity_until_ns
  string data_mode = "pattern";
  int data_ports = 'hFF;
  int stop_ports = 0;
  real knobs_until_ns = 1.0e18;
  bit [31:0] random_state;

  function automatic bit knob_on(int ports);
    return ports[PORT - 1] && $realtime < knobs_until_ns;
  endfunction

  // Draw the random line bits from a generator of the driver's own, so that
  // the bench's other random draws stay as they were.
  function automatic logic random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  function automatic logic data_bit(int frame_number, int index);
    if (line_zero[PORT])
      return 1'b0;
    if (knob_on(data_ports) && data_mode == "zero")
      return 1'b0;
    if (knob_on(data_ports) && data_mode == "random")
      return random_bit();
    return line_bit(frame_number, index);
  endfunction

  function automatic logic line_bit(int frame_number, int index);
    logic [7:0] value;
    int timeslot;
    if (t1_mode) begin
      if (index == 0)
        return 1'b0;
      timeslot = (index - 1) / 8 + 1;
      value = line_pattern(PORT - 1, timeslot, frame_number);
      return value[7 - (index - 1) % 8];
    end
    timeslot = index / 8;
    if (timeslot == 0)
      value = frame_number[0] ? 8'h40 : 8'h1B;
    else
      value = line_pattern(PORT - 1, timeslot, frame_number);
    return value[7 - index % 8];
  endfunction

  initial begin
    real half_ns;
    line_clk = 0;
    line_sync = 0;
    line_data = 0;
    random_state = 32'h9E37_79B9 ^ (32'(PORT) << 24);

    // read the activity knobs
    void'($value$plusargs("line_data=%s", data_mode));
    void'($value$plusargs("line_data_ports=%h", data_ports));
    void'($value$plusargs("line_stop_ports=%h", stop_ports));
    void'($value$plusargs("activity_until_ns=%f", knobs_until_ns));
    if (data_mode != "pattern" && data_mode != "zero" && data_mode != "random")
      $fatal(1, "line port %0d: +line_data=%s is not pattern, zero or random", PORT, data_mode);
    if (data_mode != "pattern" && data_ports[PORT - 1])
      $display("[%0t] line port %0d: data %s until %0.0f ns", $realtime, PORT, data_mode, knobs_until_ns);
    if (stop_ports[PORT - 1])
      $display("[%0t] line port %0d: clock and sync stopped until %0.0f ns", $realtime, PORT, knobs_until_ns);
    #1;
    #(line_start_ns[PORT]);
    forever begin
      // take a mode change only at a frame start
      if (bit_index == 0)
        t1_mode = line_t1[PORT];
      half_ns = 1.0e9 / ((t1_mode ? T1_HZ : E1_HZ) * (1.0 + line_ppm[PORT] * 1.0e-6)) / 2.0;

      // hold a stopped port's pins low, as a line that is not connected
      while (knob_on(stop_ports)) begin
        line_clk = 0;
        line_sync = 0;
        line_data = 0;
        #(half_ns);
      end

      // start a new frame early on request, so the far end loses lock
      if (line_slip[PORT] && bit_index == 100) begin
        line_slip[PORT] = 0;
        bit_index = 0;
        frame++;
      end

      // data and sync change on the falling edge
      line_clk = 0;
      line_sync = (bit_index == 0);
      line_data = data_bit(frame, bit_index);
      if (bit_index == 0 && ref_model != null)
        ref_model.line_frame_start(PORT, frame, $realtime);
      #(half_ns);

      while (!line_running[PORT])
        #(half_ns);
      line_clk = 1;
      #(half_ns);

      bit_index++;
      if (bit_index == (t1_mode ? T1_BITS : E1_BITS)) begin
        bit_index = 0;
        frame++;
        frames_sent++;
      end
    end
  end

endmodule
