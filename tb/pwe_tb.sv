// Petropolis-PWE chip testbench

`timescale 1ns / 1ps

module pwe_tb;

  import pwe_tb_pkg::*;
  import pwe_ref_pkg::*;

  // pins
  logic       clk;
  logic       rst_n;
  logic [7:0] line_rx_clk;
  logic [7:0] line_rx_sync;
  logic [7:0] line_rx_data;
  wire  [7:0] line_tx_clk;
  wire  [7:0] line_tx_sync;
  wire  [7:0] line_tx_data;
  logic       mii_tx_clk;
  wire  [3:0] mii_txd;
  wire        mii_tx_en;
  logic       mii_rx_clk;
  logic [3:0] mii_rxd;
  logic       mii_rx_dv;
  logic       mii_rx_er;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  logic       test_mode;
  logic       scan_en;
  logic       bist_start;
  wire        bist_done;
  wire        bist_fail;

  pwe_chip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_rx_clk  (line_rx_clk),
    .line_rx_sync (line_rx_sync),
    .line_rx_data (line_rx_data),
    .line_tx_clk  (line_tx_clk),
    .line_tx_sync (line_tx_sync),
    .line_tx_data (line_tx_data),
    .mii_tx_clk   (mii_tx_clk),
    .mii_txd      (mii_txd),
    .mii_tx_en    (mii_tx_en),
    .mii_rx_clk   (mii_rx_clk),
    .mii_rxd      (mii_rxd),
    .mii_rx_dv    (mii_rx_dv),
    .mii_rx_er    (mii_rx_er),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // line ports
  for (genvar k = 0; k < 8; k++) begin : port
    line_driver #(
      .PORT (k + 1)
    ) u_driver (
      .line_clk  (line_rx_clk[k]),
      .line_sync (line_rx_sync[k]),
      .line_data (line_rx_data[k])
    );

    line_monitor #(
      .PORT (k + 1)
    ) u_monitor (
      .line_clk  (line_tx_clk[k]),
      .line_sync (line_tx_sync[k]),
      .line_data (line_tx_data[k])
    );
  end

  mii_phy u_phy (
    .tx_clk (mii_tx_clk),
    .txd    (mii_txd),
    .tx_en  (mii_tx_en),
    .rx_clk (mii_rx_clk),
    .rxd    (mii_rxd),
    .rx_dv  (mii_rx_dv),
    .rx_er  (mii_rx_er)
  );

  spi_master u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // ---------------------------------------------------------------
  // clock, run controls and watchdog

  real clk_period_ns = 8.695;
  string test_name = "workload";
  string then_name;
  int seed = 1;
  int bench_errors = 0;
  realtime watchdog_ns = 8.0e6;
  bit finished = 0;
  bit outputs_checked = 0;

  initial begin
    clk = 0;
    test_mode = 0;
    scan_en = 0;
    bist_start = 0;
  end

  always begin
    #(clk_period_ns / 2.0);
    clk = ~clk;
  end

  // take model events once they lie far enough in the past
  always begin
    #(1000.0);
    if (ref_model != null)
      ref_model.advance($realtime);
  end

  // check the watchdog often, so that a run can lengthen it at its start
  initial begin
    while ($realtime < watchdog_ns && !finished)
      #(10000.0);
    if (!finished) begin
      $display("[%0t] ERROR: watchdog expired in test %s", $realtime, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  function automatic int total_errors();
    return bench_errors + ref_model.errors;
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    $display("[%0t] ERROR: %s", $realtime, text);
  endfunction

  function automatic void progress(string text);
    $display("[%0t] %s: %s", $realtime, test_name, text);
  endfunction

  // ---------------------------------------------------------------
  // register access

  task automatic reg_write(input int addr, input logic [31:0] data);
    u_spi.write(addr, data);
    ref_model.reg_write(addr, data, $realtime);
  endtask

  task automatic reg_read(input int addr, output logic [31:0] data);
    if (outputs_checked && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
    u_spi.read(addr, data);
  endtask

  task automatic expect_reg(input int addr, input logic [31:0] value, input logic [31:0] mask, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // Read a register twice, an odd number of clk cycles apart, and expect
  // the same value, for a counter that nothing should move
  longint clk_cycles = 0;

  // Keep the last rising edge of clk and of mii_rx_clk, so that a run can
  // place an event on a chosen cycle
  realtime clk_first_rise = 0.0;
  realtime clk_rise = 0.0;
  realtime rx_rise = 0.0;

  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles == 1)
      clk_first_rise = $realtime;
    clk_rise = $realtime;
  end

  always @(posedge mii_rx_clk)
    rx_rise = $realtime;

  // The clock generator rounds each half period to the time precision, so
  // the period is measured rather than taken from clk_period_ns
  function automatic real clk_measured_ns();
    return (clk_rise - clk_first_rise) / real'(clk_cycles - 1);
  endfunction

  // Fraction of a clk period from the last rising edge before t to t
  function automatic real clk_phase(realtime t);
    real cycles;
    cycles = (t - clk_rise) / clk_measured_ns();
    return cycles - $floor(cycles);
  endfunction

  // Rising edge of clk at or before t
  function automatic realtime clk_edge_before(realtime t);
    return clk_rise + $floor((t - clk_rise) / clk_measured_ns()) * clk_measured_ns();
  endfunction

  task automatic read_held(input int addr, output logic [31:0] data, input string name);
    logic [31:0] again;
    longint first_cycle;
    @(posedge clk);
    first_cycle = clk_cycles;
    reg_read(addr, data);
    @(posedge clk);
    if ((clk_cycles - first_cycle) % 2 == 0)
      @(posedge clk);
    reg_read(addr, again);
    if (again !== data)
      fail($sformatf("%s read %0d and then %0d with nothing arriving", name, data, again));
  endtask

  // Poll a register until the masked bits read the value
  task automatic poll_reg(input int addr, input logic [31:0] mask, input logic [31:0] value,
                          input realtime limit_ns, input string name);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(addr, data);
      if ((data & mask) === (value & mask))
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s still %08h after %0.1f us", name, data, limit_ns / 1000.0));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------
  // set-up tasks

  logic [47:0] local_mac = 48'h02_50_57_45_00_01;
  logic [47:0] peer_mac = 48'h02_50_57_45_00_02;

  task automatic chip_reset(input realtime length_ns);
    rst_n = 0;
    for (int k = 1; k <= 8; k++)
      mon_enable[k] = 0;
    #(length_ns);
    ref_model.reset_all();
    rst_n = 1;
  endtask

  task automatic base_config(input bit tunnel_on);
    reg_write(REG_LOCAL_MAC_HI, {16'd0, local_mac[47:32]});
    reg_write(REG_LOCAL_MAC_LO, local_mac[31:0]);
    reg_write(REG_PEER_MAC_HI, {16'd0, peer_mac[47:32]});
    reg_write(REG_PEER_MAC_LO, peer_mac[31:0]);
    if (tunnel_on)
      reg_write(REG_TUNNEL, {1'b1, 11'd0, 20'h0_0BEE});
  endtask

  function automatic logic [31:0] port_ctrl_value(bit provision, bit t1, bit loop_enable, logic [7:0] idle);
    return {16'd0, idle, 4'd0, loop_enable, 1'b0, t1, provision};
  endfunction

  task automatic provision_port(input int port, input bit t1, input bit loop_enable);
    if (t1)
      reg_write(port_reg(port, PORT_NCO_NOMINAL), NCO_T1);
    line_t1[port] = t1;
    mon_t1[port] = t1;
    reg_write(port_reg(port, PORT_CTRL), port_ctrl_value(1, t1, loop_enable, 8'hFF));
    ref_model.port_restart(port);
    mon_epoch[port]++;
    mon_enable[port] = 1;
  endtask

  task automatic deprovision_port(input int port, input bit t1);
    reg_write(port_reg(port, PORT_CTRL), port_ctrl_value(0, t1, 0, 8'hFF));
  endtask

  function automatic logic [19:0] tx_label(int pw);
    return 20'(1000 + pw);
  endfunction

  function automatic logic [19:0] rx_label(int pw);
    return 20'(2000 + pw);
  endfunction

  function automatic logic [31:0] pw_ctrl_value(bit enable, int port, int fpp, int depth);
    return {9'd0, 7'(depth), 5'd0, 3'(fpp - 1), 1'b0, 3'(port - 1), 3'd0, enable};
  endfunction

  task automatic pw_setup(input int pw, input int port, input logic [31:0] mask, input int fpp, input int depth);
    reg_write(pw_reg(pw, PW_TS_MASK), mask);
    reg_write(pw_reg(pw, PW_TX_LABEL), {12'd0, tx_label(pw)});
    reg_write(pw_reg(pw, PW_RX_LABEL), {12'd0, rx_label(pw)});
    reg_write(pw_reg(pw, PW_CTRL), pw_ctrl_value(1, port, fpp, depth));
  endtask

  task automatic pw_disable(input int pw);
    logic [31:0] value;
    value = ref_model.pw_ctrl[pw];
    value[0] = 0;
    reg_write(pw_reg(pw, PW_CTRL), value);
  endtask

  task automatic pw_enable(input int pw);
    logic [31:0] value;
    value = ref_model.pw_ctrl[pw];
    value[0] = 1;
    reg_write(pw_reg(pw, PW_CTRL), value);
  endtask

  task automatic loop_setup(input int port, input int source_pw, input int window, input int history,
                            input int kp, input int ki);
    reg_write(port_reg(port, PORT_LOOP_CFG), {11'd0, 5'(history - 1), 5'd0, 3'(window), 3'd0, 1'b1, 4'(source_pw)});
    reg_write(port_reg(port, PORT_LOOP_GAIN), {16'(ki), 16'(kp)});
  endtask

  task automatic wait_frames(input real frames);
    #(frames * FRAME_NS);
  endtask

  // Wait for the next take of a port and return its time
  task automatic wait_take(input int port);
    realtime last;
    last = mon_last_take[port];
    while (mon_last_take[port] == last)
      #(200.0);
  endtask

  // Full-load layout: ports 1 to 4 carry two bundles, 5 to 8 one
  task automatic full_load_pseudowires(input int first_port, input int last_port, input int depth);
    int pw;
    pw = 0;
    for (int port = first_port; port <= last_port; port++) begin
      if (port <= 4) begin
        pw_setup(pw, port, 32'h0000_FFFE, 1, depth);
        pw_setup(pw + 1, port, 32'hFFFF_0000, 1, depth);
        pw += 2;
      end
      else begin
        pw_setup(pw, port, 32'hFFFF_FFFE, 1, depth);
        pw += 1;
      end
    end
  endtask

  function automatic int first_pw_of_port(int port);
    return (port <= 4) ? 2 * (port - 1) : port + 3;
  endfunction

  // Count payload over whole frames and print both figures
  task automatic measure_throughput(input string prefix, input int frames, input int expected);
    realtime start;
    real tx_per_ms;
    real rx_per_ms;
    longint rx_bytes;

    // start in the quiet part of port 1's frame, away from packet bursts
    wait_take(1);
    start = mon_last_take[1] + 0.5 * FRAME_NS;
    #(start - $realtime);
    ref_model.window_start = start;
    ref_model.window_end = start + frames * FRAME_NS;
    ref_model.tx_window_bytes = 0;
    mon_window_start = start;
    mon_window_end = start + frames * FRAME_NS;
    for (int k = 1; k <= 8; k++)
      mon_window_bytes[k] = 0;
    progress($sformatf("counting payload over %0d frames", frames));
    $display("FIGURE power_from_ns %0d", int'(start));
    wait_frames(frames);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    wait_frames(1.5);
    ref_model.advance($realtime);
    wait_frames(0.1);
    rx_bytes = 0;
    for (int k = 1; k <= 8; k++)
      rx_bytes += mon_window_bytes[k];
    tx_per_ms = real'(ref_model.tx_window_bytes) * 8.0 / real'(frames);
    rx_per_ms = real'(rx_bytes) * 8.0 / real'(frames);
    $display("FIGURE %stx_payload_bytes_per_ms %0d", prefix, int'(tx_per_ms));
    $display("FIGURE %srx_payload_bytes_per_ms %0d", prefix, int'(rx_per_ms));
    if (tx_per_ms < real'(expected))
      fail($sformatf("transmit payload %0.1f bytes per ms, below %0d", tx_per_ms, expected));
    if (rx_per_ms < real'(expected))
      fail($sformatf("receive payload %0.1f bytes per ms, below %0d", rx_per_ms, expected));
  endtask

  // Let the model take everything and compare the receive counters
  task automatic check_rx_counters(input int slack);
    logic [31:0] data;
    u_phy.loop_enable = 0;
    while (u_phy.rx_queue.size() != 0)
      #(1000.0);
    #(20000.0);
    ref_model.flush();
    read_held(REG_RX_PACKETS, data, "RX_PACKETS");
    ref_model.check_range("RX_PACKETS", int'(data[15:0]), ref_model.rx_packets_lo, ref_model.rx_packets_hi, slack);
    read_held(REG_RX_FCS_ERRORS, data, "RX_FCS_ERRORS");
    ref_model.check_range("RX_FCS_ERRORS", int'(data[15:0]), ref_model.rx_fcs_lo, ref_model.rx_fcs_hi, slack);
    read_held(REG_RX_DISCARDS, data, "RX_DISCARDS");
    ref_model.check_range("RX_DISCARDS", int'(data[15:0]), ref_model.rx_discard_lo, ref_model.rx_discard_hi, slack);
    for (int pw = 0; pw < NUM_PW; pw++) begin
      if (!ref_model.pw_enabled[pw])
        continue;
      read_held(pw_reg(pw, PW_RX_PACKETS), data, $sformatf("PW%0d_RX_PACKETS", pw));
      ref_model.check_range($sformatf("PW%0d_RX_PACKETS", pw), int'(data[15:0]), ref_model.pw_rx_packets_lo[pw], ref_model.pw_rx_packets_hi[pw], slack);
      read_held(pw_reg(pw, PW_RX_LATE), data, $sformatf("PW%0d_RX_LATE", pw));
      ref_model.check_range($sformatf("PW%0d_RX_LATE", pw), int'(data[15:0]), ref_model.pw_late_lo[pw], ref_model.pw_late_hi[pw], slack);
      read_held(pw_reg(pw, PW_RX_DUPLICATES), data, $sformatf("PW%0d_RX_DUPLICATES", pw));
      ref_model.check_range($sformatf("PW%0d_RX_DUPLICATES", pw), int'(data[15:0]), ref_model.pw_dup_lo[pw], ref_model.pw_dup_hi[pw], slack);
    end
    u_phy.loop_enable = 1;
  endtask

  // The counter may run up to two packets ahead of the capture
  task automatic check_tx_counters();
    logic [31:0] data;
    int seen;
    seen = u_phy.tx_frames;
    reg_read(REG_TX_PACKETS, data);
    ref_model.check_range("TX_PACKETS", int'(data[15:0]), seen, seen + 2, 0);
  endtask

  // Every port given here played data in its last frames
  task automatic expect_data_flowing(input int first_port, input int last_port);
    longint previous[1:8];
    for (int k = first_port; k <= last_port; k++)
      previous[k] = mon_good_bytes[k];
    wait_frames(1.5);
    for (int k = first_port; k <= last_port; k++)
      if (mon_good_bytes[k] == previous[k])
        fail($sformatf("port %0d played no data in one and a half frames", k));
  endtask

  // ---------------------------------------------------------------
  // start-up

  task automatic power_up();
    rst_n = 0;
    #(300.0);
    rst_n = 1;
    #(200.0);
    u_phy.check_enable = 1;
    expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID");
  endtask

  // Spread the line clocks a little around their nominal rate
  task automatic line_defaults();
    for (int k = 1; k <= 8; k++) begin
      line_ppm[k] = real'(2 * k - 9) * 5.0;
      line_start_ns[k] = real'(k) * 300.0;
    end
  endtask

`include "pwe_tb_position.svh"
`include "pwe_tb_tests.svh"
`include "pwe_tb_ring.svh"
`include "pwe_tb_sweep.svh"
`include "pwe_tb_bist_traffic.svh"
`include "pwe_tb_counting.svh"

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "bist": test_bist();
      "errors": test_errors();
      "t1": test_t1();
      "provision": test_provision();
      "recovery": test_recovery();
      "holdover": test_holdover();
      "ordering": test_ordering();
      "resets": test_resets();
      "reset_start": test_reset_start();
      "reset_together": test_reset_together();
      "xcheck": test_xcheck();
      "port_reset_ring": test_port_reset_ring();
      "context_sweep": test_context_sweep();
      "bist_traffic": test_bist_traffic();
      "rx_counting": test_rx_counting();
      "bist_withdraw": test_bist_withdraw();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Return the chip, the far end, the lines and the model to their start,
  // judging the first test's pending frames and packets first
  task automatic restart_bench();
    ref_model.flush();
    outputs_checked = 0;
    test_mode = 0;
    scan_en = 0;
    bist_start = 0;
    u_phy.restore();
    for (int k = 1; k <= 8; k++) begin
      line_running[k] = 1;
      line_slip[k] = 0;
      line_zero[k] = 0;
      line_t1[k] = 0;
    end
    u_phy.tolerate_cut = 1;
    chip_reset(1000.0);
    #(10000.0);
    u_phy.tolerate_cut = 0;
    watchdog_ns = $realtime + 8.0e6;
  endtask

  // ---------------------------------------------------------------
  // main

  initial begin
    real period;
    $timeformat(-6, 3, " us", 12);
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    if ($value$plusargs("test=%s", test_name))
      ;

    // Drive a falling edge of rst_n at power-up, so that every flop with an
    // asynchronous reset leaves its random start before the first clk edge.
    rst_n = 1;
    #(0.001);
    rst_n = 0;
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    ref_model = new();
    if ($test$plusargs("verbose"))
      ref_model.verbose = 1;
    line_defaults();
    $display("[%0t] %s: start, clk period %0.3f ns, seed %0d", $realtime, test_name, clk_period_ns, seed);

    run_test(test_name);

    // A second test after a chip reset, so that more tests share one run
    if ($value$plusargs("then=%s", then_name)) begin
      restart_bench();
      test_name = then_name;
      $display("[%0t] %s: start after a chip reset", $realtime, test_name);
      run_test(test_name);
    end

    ref_model.flush();
    if (unknown_outputs > 0)
      $display("[%0t] %s: control outputs unknown in %0d cycles", $realtime, test_name, unknown_outputs);
    $display("[%0t] %s: %0d frames and %0d packets checked, %0d errors", $realtime, test_name,
             ref_model.checked_frames, ref_model.checked_packets, total_errors());
    finished = 1;
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
