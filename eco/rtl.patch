diff --git a/rtl/line_tx.sv b/rtl/line_tx.sv
--- a/rtl/line_tx.sv
+++ b/rtl/line_tx.sv
@@ -29,6 +29,8 @@ module line_tx (
   output logic [15:0] play_frame,
   output logic [7:0]  bit_index,
   output logic [7:0]  nco_top,
+  output logic        line_running,
+  output logic        bit_carry,
 
   output logic [15:0] idle_frames,
   output logic        frame_boundary
@@ -99,6 +101,11 @@ module line_tx (
 
   assign frame_boundary = wrap;
 
+  // The bit on the line: play_frame and bit_index move on one cycle after
+  // the NCO's carry, so bit_carry tells the contexts to count it
+  assign line_running = running;
+  assign bit_carry    = step;
+
   // Pick timeslot 0 or the F bit for the next frame
   always_comb begin
     if (t1_mode) begin
diff --git a/rtl/pw_contexts.sv b/rtl/pw_contexts.sv
--- a/rtl/pw_contexts.sv
+++ b/rtl/pw_contexts.sv
@@ -50,6 +50,8 @@ module pw_contexts #(
   input  logic [7:0][15:0]        play_frame,
   input  logic [7:0][7:0]         bit_index,
   input  logic [7:0][7:0]         nco_top,
+  input  logic [7:0]              line_running,
+  input  logic [7:0]              bit_carry,
 
   output logic                    arr_valid,
   input  logic                    arr_ready,
@@ -430,6 +432,12 @@ module pw_contexts #(
   logic             context_current;
   logic             context_match;
 
+  logic [15:0]      sample_taken;
+  logic [15:0]      sample_play;
+  logic [7:0]       sample_bit;
+  logic [7:0]       sample_nco;
+  logic             sample_restart;
+  logic             sample_frame_end;
   logic [15:0]      position_taken;
   logic [15:0]      position_play;
   logic [7:0]       position_bit;
@@ -535,6 +543,49 @@ module pw_contexts #(
     end
   end
 
+  // The port position that a header samples is the bit on the line. In the
+  // cycle of the NCO's carry the line has moved to the next bit, and past the
+  // frame's last bit to bit 0 of the next frame. A port that is not running
+  // sits at the start of its restarted frame count. Until the first take
+  // after a restart, the last taken frame is the restarted count's frame 0,
+  // not a take from before the port went down.
+  // A take pending for frame 0 while the last take was not frame 0xFFFF is
+  // the first take after a restart: every other take follows the last one.
+  logic [7:0] take_restarts;
+
+  always_comb begin
+    for (int p = 0; p < 8; p++) begin
+      take_restarts[p] = take_valid[p] && take_frame[p] == '0 && last_take[p] != '1;
+    end
+  end
+
+  always_comb begin
+    sample_restart   = take_restarts[op_port];
+    sample_frame_end = bit_index[op_port] == (port_t1_mode[op_port] ? 8'd192 : 8'd255);
+    sample_taken     = last_take[op_port];
+    sample_play      = play_frame[op_port];
+    sample_bit       = bit_index[op_port];
+    sample_nco       = nco_top[op_port];
+    if (!line_running[op_port]) begin
+      sample_taken = '0;
+      sample_play  = '0;
+      sample_bit   = '0;
+      sample_nco   = '0;
+    end else begin
+      if (sample_restart) begin
+        sample_taken = '0;
+      end
+      if (bit_carry[op_port]) begin
+        if (sample_frame_end) begin
+          sample_play = play_frame[op_port] + 16'd1;
+          sample_bit  = '0;
+        end else begin
+          sample_bit  = bit_index[op_port] + 8'd1;
+        end
+      end
+    end
+  end
+
   // Step through the operation
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -664,10 +715,10 @@ module pw_contexts #(
             end
             // sample the port position
             5'd1: begin
-              position_taken <= last_take[op_port];
-              position_play  <= play_frame[op_port];
-              position_bit   <= bit_index[op_port];
-              position_nco   <= nco_top[op_port];
+              position_taken <= sample_taken;
+              position_play  <= sample_play;
+              position_bit   <= sample_bit;
+              position_nco   <= sample_nco;
               seq_diff       <= op_seq - context_seq_ref;
             end
             // map the sequence number to frames
diff --git a/rtl/pwe_core.sv b/rtl/pwe_core.sv
--- a/rtl/pwe_core.sv
+++ b/rtl/pwe_core.sv
@@ -276,6 +276,8 @@ module pwe_core #(
   logic [7:0][15:0] play_frame;
   logic [7:0][7:0]  bit_index;
   logic [7:0][7:0]  nco_top;
+  logic [7:0]       line_running;
+  logic [7:0]       bit_carry;
   logic [7:0][31:0] owned_mask;
 
   // Depacketizer writes into the jitter buffers
@@ -382,6 +384,8 @@ module pwe_core #(
       .play_frame     (play_frame[k]),
       .bit_index      (bit_index[k]),
       .nco_top        (nco_top[k]),
+      .line_running   (line_running[k]),
+      .bit_carry      (bit_carry[k]),
       .idle_frames    (idle_frames[k]),
       .frame_boundary (tx_frame_boundary)
     );
@@ -758,6 +762,8 @@ module pwe_core #(
     .play_frame       (play_frame),
     .bit_index        (bit_index),
     .nco_top          (nco_top),
+    .line_running     (line_running),
+    .bit_carry        (bit_carry),
     .arr_valid        (arr_valid),
     .arr_ready        (arr_ready),
     .arr_port         (arr_port),
