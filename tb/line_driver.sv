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
    #1;
    #(line_start_ns[PORT]);
    forever begin
      // take a mode change only at a frame start
      if (bit_index == 0)
        t1_mode = line_t1[PORT];
      half_ns = 1.0e9 / ((t1_mode ? T1_HZ : E1_HZ) * (1.0 + line_ppm[PORT] * 1.0e-6)) / 2.0;

      // start a new frame early on request, so the far end loses lock
      if (line_slip[PORT] && bit_index == 100) begin
        line_slip[PORT] = 0;
        bit_index = 0;
        frame++;
      end

      // data and sync change on the falling edge
      line_clk = 0;
      line_sync = (bit_index == 0);
      line_data = line_zero[PORT] ? 1'b0 : line_bit(frame, bit_index);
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
