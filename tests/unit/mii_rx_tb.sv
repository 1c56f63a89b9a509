// MII receive framing testbench

module mii_rx_tb;

  logic       clk;
  logic       rst_n;
  logic [3:0] mii_rxd;
  logic       mii_rx_dv;
  logic       mii_rx_er;
  logic       wr_valid;
  logic       wr_ready;
  logic [7:0] wr_data;
  logic       wr_last;
  logic       wr_error;
  logic       wr_overflow;
  logic       idle;

  typedef struct packed {
    logic [7:0] data;
    logic       last;
    logic       error;
    logic       overflow;
  } entry_t;

  entry_t received [$];
  entry_t expected [$];
  int     errors;
  int     ready_percent;
  int     hold_count;
  logic   hold_low;

  mii_rx dut (.*);

  initial clk = 1'b0;
  always #20 clk = !clk;

  // Collect the FIFO writes, refusing some of them
  always @(posedge clk) begin
    if (wr_valid && wr_ready) begin
      received.push_back('{data: wr_data, last: wr_last, error: wr_error, overflow: wr_overflow});
    end
  end

  // A FIFO that is read fast is never full for two MII cycles in a row
  always @(negedge clk) begin
    if (hold_count >= 0 && wr_valid && received.size() == hold_count) begin
      hold_low = 1'b1;
    end
    wr_ready = ($urandom_range(0, 99) < ready_percent) || (ready_percent != 0 && !wr_ready);
    if (hold_low) begin
      wr_ready = 1'b0;
    end
  end

  // Send a nibble on the rising edge as a PHY would
  task automatic nibble(input logic [3:0] value, input logic dv, input logic er);
    @(posedge clk);
    #2;
    mii_rxd   = value;
    mii_rx_dv = dv;
    mii_rx_er = er;
  endtask

  // Send preamble, SFD and bytes, marking an error on one byte
  task automatic send(input byte bytes[], input int error_at, input bit dribble);
    send_with_preamble(bytes, error_at, dribble, 4'h5);
  endtask

  task automatic send_with_preamble(input byte bytes[], input int error_at, input bit dribble,
                                    input logic [3:0] third_nibble);
    nibble(4'h5, 1'b1, 1'b0);
    nibble(4'h5, 1'b1, 1'b0);
    nibble(third_nibble, 1'b1, 1'b0);
    for (int i = 0; i < 6; i++) begin
      nibble(4'h5, 1'b1, 1'b0);
      nibble(4'h5, 1'b1, 1'b0);
    end
    nibble(4'hD, 1'b1, 1'b0);
    foreach (bytes[i]) begin
      nibble(bytes[i][3:0], 1'b1, i == error_at);
      nibble(bytes[i][7:4], 1'b1, 1'b0);
    end
    if (dribble) begin
      nibble(4'hA, 1'b1, 1'b0);
    end
    for (int i = 0; i < 24; i++) begin
      nibble(4'h0, 1'b0, 1'b0);
    end
  endtask

  task automatic expect_frame(input byte bytes[], input int error_at, input bit dribble);
    foreach (bytes[i]) begin
      entry_t e;
      e.data     = bytes[i];
      e.last     = (i == bytes.size() - 1);
      e.error    = (i == error_at) || (e.last && dribble);
      e.overflow = 1'b0;
      expected.push_back(e);
    end
  endtask

  task automatic compare(input string name);
    if (received.size() != expected.size()) begin
      $display("mii_rx: FAILED %s: %0d entries, expected %0d", name, received.size(), expected.size());
      errors++;
    end
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (received[i] !== expected[i]) begin
        $display("mii_rx: FAILED %s: entry %0d is %p, expected %p", name, i, received[i], expected[i]);
        errors++;
        break;
      end
    end
    received.delete();
    expected.delete();
  endtask

  function automatic void random_bytes(ref byte bytes[], input int count);
    bytes = new[count];
    foreach (bytes[i]) bytes[i] = byte'($urandom);
  endfunction

  initial begin
    byte frame[];

    errors = 0;
    ready_percent = 100;
    hold_count = -1;
    hold_low = 1'b0;
    mii_rxd = '0;
    mii_rx_dv = 1'b0;
    mii_rx_er = 1'b0;

    // start in the middle of a frame, which must be skipped
    rst_n = 1'b0;
    mii_rx_dv = 1'b1;
    mii_rxd = 4'h5;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    $display("mii_rx: frame under way at reset");
    random_bytes(frame, 20);
    for (int i = 0; i < 8; i++) begin
      nibble(4'h5, 1'b1, 1'b0);
    end
    nibble(4'hD, 1'b1, 1'b0);
    foreach (frame[i]) begin
      nibble(frame[i][3:0], 1'b1, 1'b0);
      nibble(frame[i][7:4], 1'b1, 1'b0);
    end
    repeat (24) nibble(4'h0, 1'b0, 1'b0);
    compare("frame under way at reset");
    if (!idle) begin
      $display("mii_rx: FAILED not idle between frames");
      errors++;
    end

    $display("mii_rx: whole frames");
    for (int n = 0; n < 5; n++) begin
      random_bytes(frame, 64 + 17 * n);
      expect_frame(frame, -1, 1'b0);
      send(frame, -1, 1'b0);
    end
    compare("whole frames");

    $display("mii_rx: receive error and dribble nibble");
    random_bytes(frame, 70);
    expect_frame(frame, 33, 1'b0);
    send(frame, 33, 1'b0);
    random_bytes(frame, 70);
    expect_frame(frame, -1, 1'b1);
    send(frame, -1, 1'b1);
    compare("errors");

    $display("mii_rx: FIFO full for single cycles");
    ready_percent = 60;
    for (int n = 0; n < 3; n++) begin
      random_bytes(frame, 100);
      expect_frame(frame, -1, 1'b0);
      send(frame, -1, 1'b0);
      repeat (30) @(posedge clk);
    end
    ready_percent = 100;
    compare("slow FIFO");

    $display("mii_rx: full FIFO ends the frame with a marker");
    random_bytes(frame, 80);
    fork
      send(frame, -1, 1'b0);
      begin
        repeat (16 + 2 * 30) @(posedge clk);
        ready_percent = 0;
        repeat (12) @(posedge clk);
        ready_percent = 100;
      end
    join
    if (received.size() < 20 || received.size() > 40) begin
      $display("mii_rx: FAILED %0d entries before the marker", received.size());
      errors++;
    end else begin
      entry_t marker;
      marker = received[received.size() - 1];
      if (!(marker.last && marker.error && marker.overflow)) begin
        $display("mii_rx: FAILED frame not ended by an overflow marker");
        errors++;
      end
      for (int i = 0; i < received.size() - 1; i++) begin
        if (received[i].data !== frame[i] || received[i].last) begin
          $display("mii_rx: FAILED entry %0d before the marker", i);
          errors++;
          break;
        end
      end
    end
    received.delete();
    random_bytes(frame, 64);
    expect_frame(frame, -1, 1'b0);
    send(frame, -1, 1'b0);
    compare("frame after an overflow");

    $display("mii_rx: broken preambles are dropped");
    random_bytes(frame, 64);
    send_with_preamble(frame, -1, 1'b0, 4'h7);
    random_bytes(frame, 64);
    nibble(4'hE, 1'b1, 1'b1);
    send(frame, -1, 1'b0);
    random_bytes(frame, 64);
    expect_frame(frame, -1, 1'b0);
    send(frame, -1, 1'b0);
    compare("broken preambles");

    // The last byte of a frame waits for a full FIFO until the next frame has
    // begun. That frame is dropped whole rather than joined part way, even
    // where its data looks like a preamble.
    $display("mii_rx: full FIFO across the gap between frames");
    random_bytes(frame, 64);
    expect_frame(frame, -1, 1'b0);
    hold_count = 62;
    send(frame, -1, 1'b0);
    frame = new[64];
    foreach (frame[i]) frame[i] = (i < 60) ? 8'h55 : 8'hD5;
    fork
      send(frame, -1, 1'b0);
      begin
        repeat (40) @(posedge clk);
        hold_count = -1;
        hold_low = 1'b0;
      end
    join
    random_bytes(frame, 64);
    expect_frame(frame, -1, 1'b0);
    send(frame, -1, 1'b0);
    compare("full FIFO across the gap");

    if (errors == 0) begin
      $display("mii_rx PASS");
    end else begin
      $display("mii_rx FAIL");
    end
    $finish;
  end

endmodule
