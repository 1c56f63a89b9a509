// Line port monitor

`timescale 1ns / 1ps

module line_monitor #(
  parameter int PORT = 1
) (
  input logic line_clk,
  input logic line_sync,
  input logic line_data
);

  import pwe_tb_pkg::*;
  import pwe_ref_pkg::*;

  bit enabled = 0;
  bit t1_mode = 0;
  bit in_frame = 0;
  int frame = 0;
  realtime half_bit_ns = 244.0;
  int bit_index = 0;
  int frames_seen = 0;
  int epoch = 0;
  int framing_errors = 0;
  logic [7:0] bytes[32];

  // clock measurement
  realtime frame_started = 0;
  realtime count_start = 0;
  longint rises = 0;

  function automatic int frame_bits();
    return t1_mode ? T1_BITS : E1_BITS;
  endfunction

  function automatic int take_bit();
    return t1_mode ? 185 : 248;
  endfunction

  always @(posedge line_clk) begin
    int good;

    // start afresh whenever the bench enables the port
    if (mon_enable[PORT] && (!enabled || epoch != mon_epoch[PORT])) begin
      epoch = mon_epoch[PORT];
      in_frame = 0;
      bit_index = 0;
      t1_mode = mon_t1[PORT];
      mon_first_seen[PORT] = 0;
      half_bit_ns = 1.0e9 / ((t1_mode ? T1_HZ : E1_HZ) * 2.0);
    end
    enabled = mon_enable[PORT];

    if (enabled) begin
      // measure the clock from the first rise after a restart
      if (mon_count_restart[PORT]) begin
        mon_count_restart[PORT] = 0;
        rises = 0;
        count_start = $realtime;
      end
      else begin
        rises++;
        mon_hz[PORT] = real'(rises) * 1.0e9 / ($realtime - count_start);
      end

      if (line_sync === 1'b1) begin
        if (in_frame && bit_index != frame_bits()) begin
          framing_errors++;
          ref_model.error($sformatf("port %0d: sync after %0d bits of a frame", PORT, bit_index));
        end
        // the take of the first frame seen came eight bits before its sync
        if (!in_frame)
          ref_model.take(PORT, frame + 1, $realtime - half_bit_ns * 17.0, 1);
        in_frame = 1;
        bit_index = 0;
        frame++;
        mon_frame[PORT] = frame;
        frames_seen++;
        frame_started = $realtime;
        foreach (bytes[i])
          bytes[i] = '0;
      end
      else if (line_sync !== 1'b0) begin
        ref_model.error($sformatf("port %0d: line_tx_sync is %b", PORT, line_sync));
      end
      else if (in_frame && bit_index == frame_bits()) begin
        framing_errors++;
        ref_model.error($sformatf("port %0d: no sync after %0d bits", PORT, bit_index));
        in_frame = 0;
      end

      if (in_frame) begin
        if (line_data !== 1'b0 && line_data !== 1'b1)
          ref_model.error($sformatf("port %0d: line_tx_data is %b", PORT, line_data));
        if (t1_mode) begin
          if (bit_index == 0 && line_data !== 1'b0)
            ref_model.error($sformatf("port %0d: T1 F bit is %b", PORT, line_data));
          else if (bit_index > 0)
            bytes[(bit_index - 1) / 8 + 1][7 - (bit_index - 1) % 8] = line_data;
        end
        else
          bytes[bit_index / 8][7 - bit_index % 8] = line_data;

        // the take of the next frame starts with the last timeslot
        if (bit_index == take_bit()) begin
          mon_last_take[PORT] = $realtime - half_bit_ns;
          ref_model.take(PORT, frame + 1, mon_last_take[PORT]);
        end

        bit_index++;
        if (bit_index == frame_bits()) begin
          // keep timeslot 0 of the first whole frame after a restart
          if (!mon_first_seen[PORT]) begin
            mon_first_ts0[PORT] = bytes[0];
            mon_first_seen[PORT] = 1;
          end
          good = ref_model.frame_check(PORT, frame, bytes);
          mon_good_bytes[PORT] += good;
          if (frame_started >= mon_window_start && frame_started < mon_window_end)
            mon_window_bytes[PORT] += good;
        end
      end
    end
  end

endmodule
