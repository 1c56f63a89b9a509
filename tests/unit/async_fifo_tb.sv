// Clock-crossing FIFO unit test

`timescale 1ns / 1ps

module async_fifo_tb;

  // Core clock and the two MII clocks
  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk_run = 1'b1;

  always #4.3475 clk = !clk;
  always #20.0 tx_clk = tx_clk_run ? !tx_clk : tx_clk;
  always #19.3 rx_clk = !rx_clk;

  logic clk_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error at %0t: %s", $time, what);
    end
  endtask

  // An entry is {last, frame[3:0], index[3:0]}

  // -----------------------------------------------------------------
  // Transmit direction: the core writes, the MII side ends its frame
  // before it acknowledges a reset
  // -----------------------------------------------------------------

  logic       txf_wr_valid;
  logic       txf_wr_ready;
  logic [8:0] txf_wr_data;
  logic       txf_rd_valid;
  logic       txf_rd_ready;
  logic [8:0] txf_rd_data;
  logic       txf_reset_request = 1'b0;
  logic       txf_far_idle;
  logic       txf_reset_busy;
  logic       txf_reset_done;
  logic       txf_near_rst_n;
  logic       txf_far_rst_n;

  async_fifo #(
    .WIDTH            (9),
    .REQUEST_ON_WRITE (1'b1)
  ) u_tx_fifo (
    .test_mode     (1'b0),
    .wr_clk        (clk),
    .wr_rst_n      (clk_rst_n),
    .wr_valid      (txf_wr_valid),
    .wr_ready      (txf_wr_ready),
    .wr_data       (txf_wr_data),
    .rd_clk        (tx_clk),
    .rd_rst_n      (tx_rst_n),
    .rd_valid      (txf_rd_valid),
    .rd_ready      (txf_rd_ready),
    .rd_data       (txf_rd_data),
    .reset_request (txf_reset_request),
    .far_idle      (txf_far_idle),
    .reset_busy    (txf_reset_busy),
    .reset_done    (txf_reset_done),
    .near_rst_n    (txf_near_rst_n),
    .far_rst_n     (txf_far_rst_n)
  );

  // -----------------------------------------------------------------
  // Receive direction: the MII side writes, the core asks for the reset
  // -----------------------------------------------------------------

  logic       rxf_wr_valid = 1'b0;
  logic       rxf_wr_ready;
  logic [8:0] rxf_wr_data = '0;
  logic       rxf_rd_valid;
  logic       rxf_rd_ready;
  logic [8:0] rxf_rd_data;
  logic       rxf_reset_request = 1'b0;
  logic       rxf_reset_busy;
  logic       rxf_reset_done;
  logic       rxf_near_rst_n;
  logic       rxf_far_rst_n;

  async_fifo #(
    .WIDTH            (9),
    .REQUEST_ON_WRITE (1'b0)
  ) u_rx_fifo (
    .test_mode     (1'b0),
    .wr_clk        (rx_clk),
    .wr_rst_n      (rx_rst_n),
    .wr_valid      (rxf_wr_valid),
    .wr_ready      (rxf_wr_ready),
    .wr_data       (rxf_wr_data),
    .rd_clk        (clk),
    .rd_rst_n      (clk_rst_n),
    .rd_valid      (rxf_rd_valid),
    .rd_ready      (rxf_rd_ready),
    .rd_data       (rxf_rd_data),
    .reset_request (rxf_reset_request),
    .far_idle      (1'b1),
    .reset_busy    (rxf_reset_busy),
    .reset_done    (rxf_reset_done),
    .near_rst_n    (rxf_near_rst_n),
    .far_rst_n     (rxf_far_rst_n)
  );

  // -----------------------------------------------------------------
  // Frame producers. Each sends frames of 3 to 12 entries with random
  // gaps, holds an entry until it is taken, and starts again at a new
  // frame after its own side was reset.
  // -----------------------------------------------------------------

  logic       tx_produce = 1'b0;
  logic       tx_manual = 1'b0;
  logic       manual_valid = 1'b0;
  logic [8:0] manual_data = '0;
  logic       tx_auto_valid;
  logic [8:0] tx_auto_data;

  assign txf_wr_valid = tx_manual ? manual_valid : tx_auto_valid;
  assign txf_wr_data  = tx_manual ? manual_data : tx_auto_data;

  logic rx_produce = 1'b0;
  int   tx_frames_sent = 0;
  int   rx_frames_sent = 0;

  logic [3:0] tx_frame = '0;
  logic [3:0] tx_index = '0;
  logic [3:0] tx_length = 4'd5;
  logic       tx_hold_frames;

  // Finish the frame in progress, start none while a reset is pending
  assign tx_hold_frames = txf_reset_busy || txf_reset_request;

  always @(posedge clk or negedge txf_near_rst_n) begin
    if (!txf_near_rst_n) begin
      tx_auto_valid <= 1'b0;
      tx_index     <= '0;
      tx_frame     <= tx_frame + 4'd1;
    end else if (tx_auto_valid && !txf_wr_ready && !tx_manual) begin
      // hold
    end else begin
      if (tx_auto_valid && txf_wr_ready && tx_auto_data[8]) begin
        tx_frames_sent++;
        tx_frame <= tx_frame + 4'd1;
      end
      if ((tx_produce || tx_index != 4'd0) && ($urandom_range(3) != 0)
          && !(tx_index == 4'd0 && tx_hold_frames)) begin
        if (tx_index == 4'd0) begin
          tx_length = 4'($urandom_range(12, 3));
        end
        tx_auto_valid <= 1'b1;
        tx_auto_data  <= {tx_index == tx_length - 4'd1,
                         (tx_auto_valid && tx_auto_data[8]) ? tx_frame + 4'd1 : tx_frame,
                         tx_index};
        tx_index     <= (tx_index == tx_length - 4'd1) ? 4'd0 : tx_index + 4'd1;
      end else begin
        tx_auto_valid <= 1'b0;
      end
    end
  end

  logic [3:0] rx_frame = '0;
  logic [3:0] rx_index = '0;
  logic [3:0] rx_length = 4'd5;

  always @(posedge rx_clk or negedge rxf_far_rst_n) begin
    if (!rxf_far_rst_n) begin
      rxf_wr_valid <= 1'b0;
      rx_index     <= '0;
      rx_frame     <= rx_frame + 4'd1;
    end else if (rxf_wr_valid && !rxf_wr_ready) begin
      // hold
    end else begin
      if (rxf_wr_valid && rxf_wr_ready && rxf_wr_data[8]) begin
        rx_frames_sent++;
        rx_frame <= rx_frame + 4'd1;
      end
      if ((rx_produce || rx_index != 4'd0) && ($urandom_range(3) != 0)) begin
        if (rx_index == 4'd0) begin
          rx_length = 4'($urandom_range(12, 3));
        end
        rxf_wr_valid <= 1'b1;
        rxf_wr_data  <= {rx_index == rx_length - 4'd1,
                         (rxf_wr_valid && rxf_wr_data[8]) ? rx_frame + 4'd1 : rx_frame,
                         rx_index};
        rx_index     <= (rx_index == rx_length - 4'd1) ? 4'd0 : rx_index + 4'd1;
      end else begin
        rxf_wr_valid <= 1'b0;
      end
    end
  end

  // -----------------------------------------------------------------
  // Consumers check that every frame arrives whole and in order
  // -----------------------------------------------------------------

  logic tx_consume = 1'b1;
  logic rx_consume = 1'b1;
  logic tx_in_frame;
  logic [3:0] tx_expect_index;
  logic [3:0] tx_expect_frame;
  logic       tx_frame_known;
  int   tx_frames_taken = 0;
  int   rx_frames_taken = 0;

  logic tx_random;
  logic rx_random;

  always @(posedge tx_clk) tx_random <= $urandom_range(1) == 0;
  always @(posedge clk) rx_random <= $urandom_range(3) != 0;

  assign txf_rd_ready = tx_consume && tx_random;
  assign txf_far_idle = !tx_in_frame;

  always @(posedge tx_clk or negedge txf_far_rst_n) begin
    if (!txf_far_rst_n) begin
      if (tx_in_frame) begin
        errors++;
        $display("  error at %0t: transmit side reset inside a frame", $time);
      end
      tx_in_frame     <= 1'b0;
      tx_expect_index <= '0;
      tx_frame_known  <= 1'b0;
    end else if (txf_rd_valid && txf_rd_ready) begin
      if (txf_rd_data[3:0] != tx_expect_index) begin
        errors++;
        $display("  error at %0t: transmit entry %0d, expected %0d", $time, txf_rd_data[3:0], tx_expect_index);
      end
      if (tx_frame_known && tx_expect_index != 4'd0 && txf_rd_data[7:4] != tx_expect_frame) begin
        errors++;
        $display("  error at %0t: transmit frame changed inside a frame", $time);
      end
      tx_frame_known  <= 1'b1;
      tx_expect_frame <= txf_rd_data[7:4];
      tx_in_frame     <= !txf_rd_data[8];
      tx_expect_index <= txf_rd_data[8] ? 4'd0 : txf_rd_data[3:0] + 4'd1;
      if (txf_rd_data[8]) begin
        tx_frames_taken++;
      end
    end
  end

  logic [3:0] rx_expect_index;

  assign rxf_rd_ready = rx_consume && rx_random;

  always @(posedge clk or negedge rxf_near_rst_n) begin
    if (!rxf_near_rst_n) begin
      rx_expect_index <= '0;
    end else if (rxf_rd_valid && rxf_rd_ready) begin
      if (rxf_rd_data[3:0] != rx_expect_index) begin
        errors++;
        $display("  error at %0t: receive entry %0d, expected %0d", $time, rxf_rd_data[3:0], rx_expect_index);
      end
      rx_expect_index <= rxf_rd_data[8] ? 4'd0 : rxf_rd_data[3:0] + 4'd1;
      if (rxf_rd_data[8]) begin
        rx_frames_taken++;
      end
    end
  end

  // -----------------------------------------------------------------
  // Sequence checks on the soft resets
  // -----------------------------------------------------------------

  // The near side of the transmit FIFO may enter reset only after the far side
  always @(negedge txf_near_rst_n) begin
    if (clk_rst_n && txf_far_rst_n) begin
      errors++;
      $display("  error at %0t: transmit core side reset before the MII side", $time);
    end
  end

  // Nothing is accepted on either side while the other is in reset
  always @(posedge clk) begin
    if (txf_wr_valid && txf_wr_ready && !txf_far_rst_n) begin
      errors++;
      $display("  error at %0t: write accepted while the reader is in reset", $time);
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Count the core cycles that a soft reset holds the core side
  int near_reset_cycles;

  task automatic tx_soft_reset(output int taken);
    taken = 0;
    near_reset_cycles = 0;
    txf_reset_request = 1'b1;
    while (!txf_reset_done && taken < 5000) begin
      cycles(1);
      taken++;
      if (!txf_near_rst_n) begin
        near_reset_cycles++;
      end
    end
    txf_reset_request = 1'b0;
    cycles(1);
  endtask

  task automatic rx_soft_reset(output int taken);
    taken = 0;
    near_reset_cycles = 0;
    rxf_reset_request = 1'b1;
    while (!rxf_reset_done && taken < 5000) begin
      cycles(1);
      taken++;
      if (!rxf_near_rst_n) begin
        near_reset_cycles++;
      end
    end
    rxf_reset_request = 1'b0;
    cycles(1);
  endtask

  int taken;
  int frames_before;
  int accepted;

  initial begin
    $display("async_fifo: chip reset");
    cycles(5);
    clk_rst_n = 1'b1;
    tx_rst_n  = 1'b1;
    rx_rst_n  = 1'b1;
    cycles(20);
    check(txf_wr_ready && !txf_rd_valid && rxf_wr_ready && !rxf_rd_valid, "empty and ready after reset");

    $display("async_fifo: full at 16 entries");
    tx_consume = 1'b0;
    tx_manual  = 1'b1;
    accepted = 0;
    for (int entry = 0; entry < 20; entry++) begin
      manual_data  = {1'b0, 8'(accepted)};
      manual_valid = 1'b1;
      @(posedge clk);
      if (txf_wr_ready) begin
        accepted++;
      end
      #1;
    end
    manual_valid = 1'b0;
    tx_manual    = 1'b0;
    check(accepted == 16, $sformatf("16 entries accepted, saw %0d", accepted));
    clk_rst_n = 1'b0;
    tx_rst_n  = 1'b0;
    rx_rst_n  = 1'b0;
    cycles(10);
    clk_rst_n = 1'b1;
    tx_rst_n  = 1'b1;
    rx_rst_n  = 1'b1;
    tx_consume = 1'b1;
    cycles(20);

    $display("async_fifo: traffic in both directions");
    tx_produce = 1'b1;
    rx_produce = 1'b1;
    cycles(4000);
    $display("  %0d transmit and %0d receive frames", tx_frames_taken, rx_frames_taken);
    check(tx_frames_taken > 20 && rx_frames_taken > 20, "frames pass");

    $display("async_fifo: transmit soft reset in mid-traffic");
    for (int trial = 0; trial < 6; trial++) begin
      cycles($urandom_range(200, 5));
      frames_before = tx_frames_taken;
      tx_soft_reset(taken);
      check(txf_reset_done === 1'b0 && taken < 5000, "transmit reset finishes");
      check(near_reset_cycles >= 32, $sformatf("core side held %0d cycles", near_reset_cycles));
      cycles(400);
      check(tx_frames_taken > frames_before, "frames pass after the reset");
    end

    $display("async_fifo: receive soft reset in mid-traffic");
    for (int trial = 0; trial < 6; trial++) begin
      cycles($urandom_range(200, 5));
      frames_before = rx_frames_taken;
      rx_soft_reset(taken);
      check(taken < 5000, "receive reset finishes");
      check(near_reset_cycles >= 32, $sformatf("core side held %0d cycles", near_reset_cycles));
      cycles(400);
      check(rx_frames_taken > frames_before, "frames pass after the reset");
    end

    $display("async_fifo: write in the first cycle after the transmit reset");
    tx_produce = 1'b0;
    cycles(200);
    tx_manual = 1'b1;
    txf_reset_request = 1'b1;
    @(posedge txf_near_rst_n);
    #1;
    manual_data  = 9'h100;
    manual_valid = 1'b1;
    taken = 0;
    do begin
      @(posedge clk);
      taken++;
    end while (!txf_wr_ready && taken < 20);
    #1;
    manual_valid = 1'b0;
    check(taken < 20, "write taken after the reset");
    txf_reset_request = 1'b0;
    cycles(50);
    check(!txf_rd_valid, "entry read out");

    $display("async_fifo: chip reset with the MII transmit clock stopped");
    tx_clk_run = 1'b0;
    clk_rst_n = 1'b0;
    tx_rst_n  = 1'b0;
    rx_rst_n  = 1'b0;
    cycles(25);
    clk_rst_n = 1'b1;
    tx_rst_n  = 1'b1;
    rx_rst_n  = 1'b1;
    accepted = 0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      manual_valid = 1'b1;
      @(posedge clk);
      if (txf_wr_ready) begin
        accepted++;
      end
      #1;
    end
    check(accepted == 0, $sformatf("no write while the reader waits for its clock, saw %0d", accepted));
    tx_clk_run = 1'b1;
    taken = 0;
    do begin
      @(posedge clk);
      taken++;
    end while (!txf_wr_ready && taken < 40);
    #1;
    manual_valid = 1'b0;
    check(taken < 40, "write taken once the reader runs");

    tx_manual  = 1'b0;
    tx_produce = 1'b1;
    cycles(2000);
    tx_produce = 1'b0;
    rx_produce = 1'b0;
    cycles(500);
    $display("  %0d transmit and %0d receive frames in all", tx_frames_taken, rx_frames_taken);

    if (errors == 0) begin
      $display("async_fifo PASS");
    end else begin
      $display("async_fifo FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
