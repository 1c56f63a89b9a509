// MII transmitter unit test

`timescale 1ns / 1ps

module mii_tx_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       txf_valid;
  logic       txf_ready;
  logic [7:0] txf_data;
  logic       txf_last;
  logic [3:0] mii_txd;
  logic       mii_tx_en;
  logic       frame_active;

  int errors = 0;

  mii_tx dut (.*);

  always #20 clk = !clk;

  // FIFO read side: a queue of bytes, held back while starved is set
  logic [8:0] fifo [$];
  bit         starved = 1'b0;

  assign txf_valid = fifo.size() != 0 && !starved;
  assign txf_data  = fifo.size() != 0 ? fifo[0][7:0] : 8'h00;
  assign txf_last  = fifo.size() != 0 ? fifo[0][8] : 1'b0;

  always @(posedge clk) begin
    if (txf_valid && txf_ready) begin
      void'(fifo.pop_front());
    end
  end

  // Queue a frame of count bytes starting from seed
  logic [7:0] sent_frames [$][$];

  task automatic queue_frame(input int count, input int seed, input bit expect_whole);
    logic [7:0] frame [$];
    for (int index = 0; index < count; index++) begin
      frame.push_back(8'(seed + index * 3));
      fifo.push_back({index == count - 1, 8'(seed + index * 3)});
    end
    if (expect_whole) begin
      sent_frames.push_back(frame);
    end
  endtask

  // Decode the MII: preamble, bytes low nibble first, and the gap between frames
  logic [3:0] nibbles [$];
  int         gap;
  int         frames_seen;
  int         cut_frames;
  bit         seen_first;
  bit         last_cut;

  always @(posedge clk) begin
    #1;
    if (mii_tx_en) begin
      if (seen_first && nibbles.size() == 0 && gap < 24) begin
        errors++;
        $display("  error: gap of %0d nibbles", gap);
      end
      nibbles.push_back(mii_txd);
      if (!frame_active) begin
        errors++;
        $display("  error: frame_active low during a frame");
      end
    end else begin
      if (nibbles.size() != 0) begin
        check_frame();
        nibbles.delete();
        gap = 0;
        seen_first = 1'b1;
      end
      gap++;
      // A cut frame leaves the engine idle while the FIFO is dry
      if (gap < 24 && seen_first && !last_cut && !frame_active) begin
        errors++;
        $display("  error: frame_active low in the gap");
      end
    end
  end

  task automatic check_frame;
    logic [7:0] bytes [$];
    logic [7:0] expected [$];
    if (nibbles.size() % 2 != 0) begin
      errors++;
      $display("  error: odd nibble count %0d", nibbles.size());
      return;
    end
    for (int index = 0; index < nibbles.size(); index += 2) begin
      bytes.push_back({nibbles[index + 1], nibbles[index]});
    end
    for (int index = 0; index < 8; index++) begin
      if (bytes[index] !== (index == 7 ? 8'hD5 : 8'h55)) begin
        errors++;
        $display("  error: preamble byte %0d is %02h", index, bytes[index]);
      end
    end
    bytes = bytes[8:$];
    last_cut = sent_frames.size() == 0 || bytes.size() < sent_frames[0].size();
    if (last_cut) begin
      cut_frames++;
      $display("mii_tx: frame cut after %0d bytes", bytes.size());
      return;
    end
    expected = sent_frames.pop_front();
    if (bytes != expected) begin
      errors++;
      $display("  error: frame %0d differs (%0d bytes, expected %0d)", frames_seen, bytes.size(), expected.size());
    end
    frames_seen++;
  endtask

  task automatic wait_empty;
    while (fifo.size() != 0 || mii_tx_en) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (frame_active || mii_tx_en) begin
      errors++;
      $display("  error: active while empty");
    end

    $display("mii_tx: single frames");
    queue_frame(64, 1, 1'b1);
    wait_empty;
    queue_frame(1, 7, 1'b1);
    wait_empty;

    $display("mii_tx: back to back frames keep the gap");
    queue_frame(64, 11, 1'b1);
    queue_frame(80, 12, 1'b1);
    queue_frame(64, 13, 1'b1);
    wait_empty;

    $display("mii_tx: a FIFO that runs dry cuts the frame and drops its rest");
    queue_frame(30, 21, 1'b0);
    repeat (40) @(posedge clk);
    starved = 1'b1;
    repeat (20) @(posedge clk);
    starved = 1'b0;
    queue_frame(64, 23, 1'b1);
    wait_empty;
    if (cut_frames != 1) begin
      errors++;
      $display("  error: %0d cut frames, expected 1", cut_frames);
    end

    $display("mii_tx: frame_active drops once idle");
    if (frame_active) begin
      errors++;
      $display("  error: frame_active high when idle");
    end
    if (frames_seen != 6 || sent_frames.size() != 0) begin
      errors++;
      $display("  error: %0d frames seen, %0d missing", frames_seen, sent_frames.size());
    end

    if (errors == 0) begin
      $display("mii_tx PASS");
    end else begin
      $display("mii_tx FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
