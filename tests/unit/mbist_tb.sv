// Memory BIST unit test

`timescale 1ns / 1ps

module mbist_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             active;
  logic             done;
  logic             fail;
  logic [9:0]       result;
  logic             clear;
  logic             bist_en;
  logic             bist_read;
  logic             bist_write;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_wdata;
  logic             history_read;
  logic             history_write;
  logic [7:0][63:0] jb_rdata;
  logic [63:0]      asm_rdata;
  logic [31:0]      history_rdata;

  int errors = 0;

  mbist dut (.*);

  // Ten wrappers on the shared BIST port, functional ports idle
  for (genvar port = 0; port < 8; port++) begin : jb
    sram_512x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (1'b0),
      .write      (1'b0),
      .addr       (9'd0),
      .wdata      (64'd0),
      .wmask      (64'd0),
      .bist_en    (bist_en),
      .bist_read  (bist_read),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata),
      .rdata      (jb_rdata[port])
    );
  end

  sram_512x64 u_asm (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (1'b0),
    .write      (1'b0),
    .addr       (9'd0),
    .wdata      (64'd0),
    .wmask      (64'd0),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (asm_rdata)
  );

  sram_256x32 u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (1'b0),
    .write      (1'b0),
    .addr       (8'd0),
    .wdata      (32'd0),
    .wmask      (32'd0),
    .bist_en    (bist_en),
    .bist_read  (history_read),
    .bist_write (history_write),
    .bist_addr  (bist_addr[7:0]),
    .bist_wdata (bist_wdata[31:0]),
    .rdata      (history_rdata)
  );

  always #4.3475 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error at %0t: %s (done %0b fail %0b result %03h)", $time, what, done, fail, result);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // Count cycles, clear pulses and accesses outside bist_en
  int cycle_count;
  int clear_count;
  int stray_access;
  int history_high_access;

  always @(posedge clk) begin
    if (active) begin
      cycle_count++;
    end
    if (clear) begin
      clear_count++;
      if (!active) begin
        errors++;
        $display("  error at %0t: clear outside the run", $time);
      end
    end
    if ((bist_read || bist_write) && !bist_en) begin
      stray_access++;
    end
    if ((history_read || history_write) && bist_addr[8]) begin
      history_high_access++;
    end
  end

  task automatic run_bist(output int taken);
    cycle_count  = 0;
    clear_count  = 0;
    start = 1'b1;
    cycles(1);
    while (!active) begin
      cycles(1);
    end
    start = 1'b0;
    taken = 0;
    while (!done && taken < 7000) begin
      cycles(1);
      taken++;
    end
  endtask

  int taken;

  initial begin
    stray_access        = 0;
    history_high_access = 0;

    $display("mbist: reset");
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
    check(!active && !done && !fail && result == '0, "idle after reset");

    $display("mbist: good memories");
    run_bist(taken);
    $display("  finished in %0d cycles", cycle_count);
    check(done, "done rises");
    check(cycle_count < 6000, "run within 6000 cycles");
    check(!fail && result == '0, "no failure on good memories");
    check(clear_count == 1, "one clear pulse");
    cycles(20);
    check(done && !active, "done holds");

    $display("mbist: start while running is ignored");
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    cycles(100);
    check(active, "running");
    start = 1'b1;
    cycles(3);
    start = 1'b0;
    while (active) begin
      cycles(1);
    end
    cycles(10);
    check(!active && done, "one run only");

    $display("mbist: stuck-at 0 in jitter buffer 3");
    force jb[3].u_sram.u_macro.A_DOUT[17] = 1'b0;
    run_bist(taken);
    release jb[3].u_sram.u_macro.A_DOUT[17];
    check(done && fail, "failure flagged");
    check(result == 10'b00_0000_1000, "only jitter buffer 3 fails");

    $display("mbist: stuck-at 1 in the minima history");
    force u_history.u_macro.A_DOUT[31] = 1'b1;
    run_bist(taken);
    release u_history.u_macro.A_DOUT[31];
    check(done && fail, "failure flagged");
    check(result == 10'b10_0000_0000, "only the history fails");

    $display("mbist: stuck-at 1 in the assembly buffer, then a clean run");
    force u_asm.u_macro.A_DOUT[0] = 1'b1;
    run_bist(taken);
    release u_asm.u_macro.A_DOUT[0];
    check(result == 10'b01_0000_0000, "only the assembly buffer fails");
    run_bist(taken);
    check(done && !fail && result == '0, "result cleared by the next start");

    check(stray_access == 0, "no access without bist_en");
    check(history_high_access == 0, "history stays in its 256 words");

    if (errors == 0) begin
      $display("mbist PASS");
    end else begin
      $display("mbist FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
