// Port state unit test

`timescale 1ns / 1ps

module port_ctrl_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       provision = 1'b0;
  logic       soft_reset = 1'b0;
  logic       rx_frame_boundary = 1'b0;
  logic       tx_frame_boundary = 1'b0;
  logic       bist_active = 1'b0;
  logic [1:0] state;
  logic       rx_run;
  logic       tx_run;
  logic       accepting;
  logic       clock_request;

  int errors = 0;

  port_ctrl dut (.*);

  always #4.3475 clk = !clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("  error at %0t: %s (state %0d rx_run %0b tx_run %0b)", $time, what, state, rx_run, tx_run);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic pulse_rx;
    rx_frame_boundary = 1'b1;
    cycles(1);
    rx_frame_boundary = 1'b0;
  endtask

  task automatic pulse_tx;
    tx_frame_boundary = 1'b1;
    cycles(1);
    tx_frame_boundary = 1'b0;
  endtask

  // Count the cycles until the port is idle
  task automatic wait_idle(input int limit, output int taken);
    taken = 0;
    while (state != 2'd0 && taken < limit) begin
      cycles(1);
      taken++;
    end
  endtask

  int taken;

  initial begin
    $display("port_ctrl: reset");
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
    check(state == 2'd0, "idle after reset");
    check(!clock_request, "no clock request when idle");
    check(!rx_run && !tx_run && !accepting, "nothing runs when idle");

    $display("port_ctrl: provision");
    provision = 1'b1;
    #1;
    check(clock_request, "provision asks for the clock at once");
    cycles(1);
    check(state == 2'd1, "active one cycle after provision");
    check(rx_run && tx_run && accepting, "both directions run when active");

    $display("port_ctrl: soft reset while active");
    soft_reset = 1'b1;
    #1;
    check(!accepting, "no accepting during soft reset");
    check(clock_request, "clock held during soft reset");
    cycles(2);
    soft_reset = 1'b0;
    #1;
    check(accepting, "accepting again after soft reset");

    $display("port_ctrl: drain at frame boundaries, transmit first");
    provision = 1'b0;
    cycles(1);
    check(state == 2'd2, "draining after provision clears");
    check(rx_run && !tx_run, "receive runs on, transmit stops starting frames");
    check(!accepting, "draining port does not accept");
    check(clock_request, "clock held while draining");
    cycles(20);
    pulse_tx;
    check(state == 2'd2, "still draining while receive runs");
    cycles(50);
    pulse_rx;
    check(!rx_run, "receive stops at its boundary");
    wait_idle(100, taken);
    check(state == 2'd0, "idle after both boundaries");
    check(taken >= 14 && taken <= 17, $sformatf("receive settles about 16 cycles, took %0d", taken));
    check(!clock_request, "clock released when idle");

    $display("port_ctrl: drain with receive boundary first");
    provision = 1'b1;
    cycles(3);
    provision = 1'b0;
    cycles(2);
    pulse_rx;
    cycles(40);
    check(state == 2'd2, "waits for the transmit boundary");
    pulse_tx;
    cycles(1);
    check(state == 2'd0, "idle right after the transmit boundary");

    $display("port_ctrl: bounded drain without boundaries");
    provision = 1'b1;
    cycles(3);
    provision = 1'b0;
    cycles(1);
    wait_idle(40000, taken);
    check(state == 2'd0, "idle after the bound");
    check(taken >= 32767 + 16 && taken <= 32767 + 19, $sformatf("drain bound of 32768 cycles, took %0d", taken));

    $display("port_ctrl: provision again while draining");
    provision = 1'b1;
    cycles(3);
    provision = 1'b0;
    cycles(5);
    provision = 1'b1;
    pulse_tx;
    pulse_rx;
    wait_idle(100, taken);
    cycles(1);
    check(state == 2'd1, "active again after the drain ends");
    check(rx_run && tx_run, "both directions run again");

    $display("port_ctrl: BIST keeps the clock");
    provision = 1'b0;
    cycles(1);
    pulse_tx;
    pulse_rx;
    wait_idle(100, taken);
    check(state == 2'd0 && !clock_request, "idle without request");
    bist_active = 1'b1;
    #1;
    check(clock_request, "clock requested during BIST");
    bist_active = 1'b0;

    $display("port_ctrl: reset while draining");
    provision = 1'b1;
    cycles(3);
    provision = 1'b0;
    cycles(3);
    rst_n = 1'b0;
    #1;
    check(state == 2'd0 && !rx_run && !tx_run, "reset clears the state");
    cycles(1);
    rst_n = 1'b1;
    cycles(2);

    if (errors == 0) begin
      $display("port_ctrl PASS");
    end else begin
      $display("port_ctrl FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
