// Arrival-mark clear sweeps

  // Ports 1 and 2 play at four times the E1 rate, so that their frame count
  // reaches slot 127 within the run. Their pseudowires get only the packets
  // that the run sends.
  localparam real SWEEP_FRAME_NS = FRAME_NS / 4.0;
  localparam logic [31:0] SWEEP_TS_MASK = 32'hFFFF_FFFE;

  // The monitor counts the first frame after provisioning as the next one
  int sweep_frame_base[1:8];

  task automatic sweep_provision(input int port);
    sweep_frame_base[port] = mon_frame[port] + 1;
    provision_port(port, 0, 0);
  endtask

  // Frame of the port's count that its last take seen at the pins took
  function automatic int sweep_last_take(int port);
    return mon_frame[port] - sweep_frame_base[port] + 1;
  endfunction

  task automatic sweep_wait_take(input int port, input int frame);
    do
      wait_take(port);
    while (sweep_last_take(port) < frame);
    if (sweep_last_take(port) != frame)
      fail($sformatf("port %0d took frame %0d while the run waited for frame %0d", port, sweep_last_take(port), frame));
  endtask

  // Send a packet with its header half a frame after the port's last take
  task automatic sweep_send(input int pw, input int port, input int seq, input realtime later);
    u_phy.inject_with_header_at(far_end_packet(pw, seq, 0), mon_last_take[port] + SWEEP_FRAME_NS / 2.0 + later);
  endtask

  task automatic sweep_expect_counter(input int addr, input int expected, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (int'(data[15:0]) != expected)
      fail($sformatf("%s is %0d, expected %0d", name, data[15:0], expected));
  endtask

  // Lock pw 1 with a packet on frame 122 and mark frame 127, run BIST, then
  // send a packet that the depth places on frame 127 again
  task automatic sweep_after_bist();
    int lock_take;
    realtime start;
    progress("pw 1 locked, with frame 127 marked before BIST");
    sweep_wait_take(2, 2);
    lock_take = sweep_last_take(2);
    sweep_send(1, 2, 100, 0.0);
    sweep_send(1, 2, 100 + 127 - (lock_take + 120), 8000.0);
    #(SWEEP_FRAME_NS);
    expect_reg(pw_reg(1, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 1 before BIST");

    // skip the data of both ports until the assembly buffer is refilled
    start = $realtime;
    for (int k = 1; k <= 2; k++)
      ref_model.add_loose(k, start - SWEEP_FRAME_NS, start + 70000.0 + 4.0 * FRAME_NS);
    reg_write(REG_GLOBAL_CTRL, 32'h1);
    wait_bist_done(70000.0, "with frame 127 of pw 1 marked");
    ref_model.bist_end($realtime);

    progress("pw 1 packet on frame 127 after BIST");
    sweep_wait_take(2, 7);
    sweep_send(1, 2, 200, 0.0);
    #(SWEEP_FRAME_NS);
    sweep_expect_counter(pw_reg(1, PW_RX_DUPLICATES), 0, "PW_RX_DUPLICATES 1 after BIST");
    sweep_expect_counter(pw_reg(1, PW_RX_PACKETS), 3, "PW_RX_PACKETS 1 after BIST");
  endtask

  // Lock pw 0 with frame 127 marked, disable it and enable it again with a
  // depth that places its next packet on frame 127
  task automatic sweep_after_disable();
    int lock_take;
    int placed_take;
    int depth;
    progress("pw 0 locked, with frame 127 marked before its disable");
    pw_setup(0, 1, SWEEP_TS_MASK, 1, 110);
    wait_take(1);
    lock_take = sweep_last_take(1);
    if (lock_take + 110 > 127)
      fail($sformatf("pw 0 would lock on frame %0d, beyond 127", lock_take + 110));
    sweep_send(0, 1, 300, 0.0);
    sweep_send(0, 1, 300 + 127 - (lock_take + 110), 8000.0);
    #(SWEEP_FRAME_NS);
    expect_reg(pw_reg(0, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 0 before its disable");

    // the next packet comes half a frame after the next take
    wait_take(1);
    placed_take = sweep_last_take(1) + 1;
    depth = 127 - placed_take;
    pw_disable(0);
    reg_write(pw_reg(0, PW_CTRL), pw_ctrl_value(1, 1, 1, depth));
    progress($sformatf("pw 0 enabled again with depth %0d, packet on frame 127", depth));
    sweep_wait_take(1, placed_take);
    sweep_send(0, 1, 400, 0.0);
    #(SWEEP_FRAME_NS);
    sweep_expect_counter(pw_reg(0, PW_RX_DUPLICATES), 0, "PW_RX_DUPLICATES 0 after the disable");
    sweep_expect_counter(pw_reg(0, PW_RX_PACKETS), 3, "PW_RX_PACKETS 0 after the disable");
  endtask

  // Port 3 carries pw 2 and port 4 carries pw 3, both fed only by the run.
  // Each round soft-resets port 3 and sends a packet of pw 2 with its header
  // at the pins the given time after the write's last spi_sclk edge, with a
  // packet of pw 3 right behind it. The port's first take after the reset
  // must not clear pw 2 a second time, because its header waits for every
  // sweep and the receive FIFO fills meanwhile. The monitor misses the first
  // frames of each restarted count, so port 3's data is not checked.
  localparam int SWEEP_RESET_ROUNDS = 9;

  // Soft-reset port 3 as port_soft_reset does, but give the model the write
  // at its last spi_sclk edge, where the chip takes it, rather than at the
  // end of the transaction. A header 100 ns after that edge then meets the
  // reset in the model as it does in the chip.
  task automatic sweep_port_reset(input realtime effect);
    logic [31:0] value;
    value = port_ctrl_value(1, 0, 0, 8'hFF) | 32'h4;
    ref_model.add_port_down(3, effect - HEADER_LAG_NS, effect - HEADER_LAG_NS + 32.0 * clk_period_ns);
    mon_enable[3] = 0;
    #(effect - 60.0 - 47.5 * u_spi.period_ns - $realtime);
    u_spi.write(port_reg(3, PORT_CTRL), value);
    ref_model.reg_write(port_reg(3, PORT_CTRL), value, effect);
    poll_reg(port_reg(3, PORT_CTRL), 32'h4, 32'h0, 20000.0, "PORT_CTRL 3 soft_reset");
    ref_model.port_restart(3);
    mon_epoch[3]++;
    mon_enable[3] = 1;
  endtask

  task automatic sweep_port_resets();
    logic [31:0] data;
    realtime effect;
    realtime header_time;
    int offset;
    int packets_2;
    int packets_3;
    int next_first_3;
    int first_3;
    u_phy.route[2] = -1;
    u_phy.route[3] = -1;
    pw_setup(2, 3, SWEEP_TS_MASK, 1, 4);
    pw_setup(3, 4, SWEEP_TS_MASK, 1, 4);
    provision_port(3, 0, 0);
    provision_port(4, 0, 0);
    ref_model.add_loose(3, $realtime, 1.0e18);
    wait_frames(3.0);
    wait_take(4);
    u_phy.inject_with_header_at(far_end_packet(2, 600, 0), mon_last_take[4] + FRAME_NS / 2.0);
    u_phy.inject_with_header_at(far_end_packet(3, 700, 0), mon_last_take[4] + FRAME_NS / 2.0 + 10000.0);
    wait_frames(1.0);
    expect_reg(pw_reg(2, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 2 before the resets");
    expect_reg(pw_reg(3, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 3 before the resets");

    next_first_3 = 0;
    for (int round = 0; round < SWEEP_RESET_ROUNDS; round++) begin
      offset = 100 + 100 * round;
      reg_read(pw_reg(2, PW_RX_PACKETS), data);
      packets_2 = int'(data[15:0]);
      reg_read(pw_reg(3, PW_RX_PACKETS), data);
      packets_3 = int'(data[15:0]);

      // pw 2 is unlocked by the reset, and pw 3's packets go to new frames
      effect = $realtime + 12000.0;
      header_time = effect + real'(offset);
      first_3 = mon_frame[4] + 5;
      if (first_3 < next_first_3)
        first_3 = next_first_3;
      next_first_3 = first_3 + 1;
      u_phy.inject_with_header_at(far_end_packet(2, 800 + round, 0), header_time);
      u_phy.inject_with_header_at(far_end_packet(3, seq_for_frame(3, first_3), 0),
                                  header_time + u_phy.frame_ns(64) + 24.0 * u_phy.rx_period_ns);
      sweep_port_reset(effect);
      #(header_time + 2.0 * u_phy.frame_ns(64) + 5000.0 - $realtime);

      reg_read(REG_RX_OVERFLOWS, data);
      if (data[15:0] != 16'd0)
        fail($sformatf("RX_OVERFLOWS is %0d with the header %0d ns after the write", data[15:0], offset));
      sweep_expect_counter(pw_reg(2, PW_RX_PACKETS), packets_2 + 1,
                           $sformatf("PW_RX_PACKETS 2 with the header %0d ns after the write", offset));
      sweep_expect_counter(pw_reg(3, PW_RX_PACKETS), packets_3 + 1,
                           $sformatf("PW_RX_PACKETS 3 with the header %0d ns after the write", offset));
      progress($sformatf("port 3 soft reset with the header %0d ns after the write's last edge", offset));
    end
  endtask

  task automatic test_context_sweep();
    longint good_before[1:2];
    power_up();
    outputs_checked = 1;
    base_config(0);

    progress("ports 1 and 2 at four times the E1 rate, pw 1 on port 2 with depth 120");
    u_phy.route[0] = -1;
    u_phy.route[1] = -1;
    pw_setup(1, 2, SWEEP_TS_MASK, 1, 120);
    for (int port = 1; port <= 2; port++) begin
      reg_write(port_reg(port, PORT_NCO_NOMINAL), 4 * NCO_E1);
      sweep_provision(port);
    end

    sweep_after_bist();
    sweep_after_disable();

    progress("port 3 soft resets with a header of its pseudowire just after them");
    sweep_port_resets();

    // Frame 127 is the only frame of ports 1 and 2 that carries data
    progress("waiting for frame 127 of ports 1 and 2");
    for (int k = 1; k <= 2; k++)
      good_before[k] = mon_good_bytes[k];
    while (mon_frame[1] - sweep_frame_base[1] < 129 || mon_frame[2] - sweep_frame_base[2] < 129)
      #(2000.0);
    for (int k = 1; k <= 2; k++) begin
      if (mon_good_bytes[k] - good_before[k] != 31)
        fail($sformatf("port %0d played %0d data bytes around frame 127, not 31", k, mon_good_bytes[k] - good_before[k]));
      else
        progress($sformatf("port %0d played its packet in frame 127", k));
    end

    progress("checking counters");
    check_rx_counters(0);
    sweep_expect_counter(REG_RX_OVERFLOWS, 0, "RX_OVERFLOWS");
  endtask
