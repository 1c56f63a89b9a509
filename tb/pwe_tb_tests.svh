// Testbench runs, included in pwe_tb

  // ---------------------------------------------------------------
  // output checks after reset

  int unknown_outputs = 0;

  always @(posedge clk) begin
    if (outputs_checked && rst_n === 1'b1) begin
      if ($isunknown({mii_tx_en, line_tx_clk, line_tx_sync, spi_miso, bist_done, bist_fail})
          || (mii_tx_en === 1'b1 && $isunknown(mii_txd))) begin
        unknown_outputs++;
        if (unknown_outputs <= 5)
          fail($sformatf("control output unknown: tx_en %b txd %b tx_clk %b tx_sync %b miso %b bist %b%b",
                         mii_tx_en, mii_txd, line_tx_clk, line_tx_sync, spi_miso, bist_done, bist_fail));
      end
    end
  end

  // ---------------------------------------------------------------
  // full load

  task automatic test_workload();
    int frames;
    int contexts;
    logic [31:0] data;
    frames = 4;
    if ($value$plusargs("window_frames=%d", frames))
      ;
    power_up();
    outputs_checked = 1;

    // A netlist may hold fewer pseudowire contexts than the interface's 12;
    // the registers of a missing one read 0. With 8, each port carries one
    // bundle, which moves the same payload.
    reg_write(pw_reg(11, PW_TX_LABEL), 32'h0005_A5A5);
    reg_read(pw_reg(11, PW_TX_LABEL), data);
    reg_write(pw_reg(11, PW_TX_LABEL), 32'h0);
    contexts = (data[19:0] == 20'h5_A5A5) ? 12 : 8;
    base_config(1);
    for (int port = 1; port <= 8; port++)
      provision_port(port, 0, 1);
    if (contexts == 12) begin
      full_load_pseudowires(1, 8, 3);
      for (int port = 1; port <= 8; port++)
        loop_setup(port, first_pw_of_port(port), 0, 4, 256, 16);
    end
    else begin
      for (int port = 1; port <= 8; port++) begin
        pw_setup(port - 1, port, 32'hFFFF_FFFE, 1, 3);
        loop_setup(port, port - 1, 0, 4, 256, 16);
      end
    end
    progress($sformatf("eight E1 ports and %0d pseudowires configured, SPI now quiet", contexts));
    wait_frames(5.0);
    measure_throughput("", frames, 1984);
    check_tx_counters();

    // every loop locked and near its nominal word at these small gains
    for (int port = 1; port <= 8; port++) begin
      expect_reg(port_reg(port, PORT_LOOP_STATUS), 32'h1, 32'h3, $sformatf("LOOP_STATUS %0d", port));
      reg_read(port_reg(port, PORT_NCO_FREQ), data);
      if (real'(data) > real'(NCO_E1) * 1.0002 || real'(data) < real'(NCO_E1) * 0.9998)
        fail($sformatf("port %0d NCO_FREQ %0d is more than 200 ppm from nominal", port, data));
    end
    progress("checking counters");
    check_rx_counters(0);
  endtask

  // ---------------------------------------------------------------
  // partial load

  task automatic test_partial();
    power_up();
    outputs_checked = 1;
    base_config(0);
    provision_port(1, 0, 1);
    provision_port(2, 0, 1);
    pw_setup(0, 1, 32'hFFFF_FFFE, 1, 3);
    pw_setup(1, 2, 32'hFFFF_FFFE, 1, 3);
    loop_setup(1, 0, 0, 4, 256, 16);
    loop_setup(2, 1, 0, 4, 256, 16);
    progress("two E1 ports configured, SPI now quiet");
    wait_frames(5.0);
    measure_throughput("partial_", 4, 496);
  endtask

  // ---------------------------------------------------------------
  // idle

  task automatic test_idle();
    logic [31:0] data;
    power_up();
    outputs_checked = 1;

    // reset values and register map rules
    progress("checking reset values");
    expect_reg(REG_GLOBAL_CTRL, 32'h0, 32'hFFFF_FFFF, "GLOBAL_CTRL");
    expect_reg(REG_GLOBAL_STATUS, 32'h0, 32'h00FF_FF07, "GLOBAL_STATUS");
    expect_reg(REG_LOCAL_MAC_LO, 32'h0, 32'hFFFF_FFFF, "LOCAL_MAC_LO");
    expect_reg(port_reg(1, PORT_CTRL), 32'h0000_FF00, 32'hFFFF_FFFF, "PORT_CTRL 1");
    expect_reg(port_reg(8, PORT_STATUS), 32'h0, 32'h3, "PORT_STATUS 8 state");
    expect_reg(port_reg(8, PORT_NCO_NOMINAL), NCO_E1, 32'hFFFF_FFFF, "NCO_NOMINAL 8");
    expect_reg(pw_reg(11, PW_CTRL), 32'h0, 32'hFFFF_FFFF, "PW_CTRL 11");
    reg_write(REG_LOCAL_MAC_HI, 32'hFFFF_FFFF);
    expect_reg(REG_LOCAL_MAC_HI, 32'h0000_FFFF, 32'hFFFF_FFFF, "LOCAL_MAC_HI reserved bits");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, CHIP_ID, 32'hFFFF_FFFF, "ID after a write");
    reg_write('h0009, 32'h1234_5678);
    expect_reg('h0009, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x0009");
    expect_reg('h0180, 32'h0, 32'hFFFF_FFFF, "unlisted address 0x0180");
    reg_read(port_reg(8, PORT_STATUS), data);
    reg_write(port_reg(8, PORT_STATUS), ~data);
    reg_write(port_reg(8, PORT_NCO_FREQ), 32'h1234_5678);
    expect_reg(port_reg(8, PORT_STATUS), data, 32'hFFFF_FFFF, "PORT_STATUS 8 after a write");
    expect_reg(port_reg(8, PORT_NCO_FREQ), NCO_E1, 32'hFFFF_FFFF, "NCO_FREQ 8 after a write");

    // a cut transaction has no effect
    begin
      logic [31:0] unused;
      u_spi.transfer({1'b0, 15'(REG_PEER_MAC_LO)}, 32'hDEAD_BEEF, unused, 40);
    end
    expect_reg(REG_PEER_MAC_LO, 32'h0, 32'hFFFF_FFFF, "PEER_MAC_LO after a cut write");
    base_config(0);

    // nothing provisioned, SPI quiet
    progress("idle with SPI quiet");
    $display("FIGURE power_from_ns %0d", int'($realtime));
    #(250000.0);
    $display("FIGURE power_to_ns %0d", int'($realtime));
    if (u_phy.tx_frames != 0)
      fail($sformatf("%0d frames sent with nothing provisioned", u_phy.tx_frames));
    reg_read(REG_GLOBAL_STATUS, data);
    if (data[23:8] != 0)
      fail($sformatf("GLOBAL_STATUS shows active ports at idle: %08h", data));
    test_mode_checks();
  endtask

  // Shifts that flush every scan chain, over four times the longest
  localparam int SCAN_FLUSH_CYCLES = 6000;

  // In test mode both MII domains run on clk, and line_tx_data carries the
  // scan outputs. Ports are set up without their monitors for that reason.
  task automatic test_mode_checks();
    int enabled_cycles;
    int ones;

    // A packet leaves on clk with mii_tx_clk stopped. Enter test mode under
    // a chip reset, as a tester does, so that no transfer between the MII
    // clocks is in flight when they switch.
    progress("test mode with mii_tx_clk stopped");
    u_phy.tx_clock_run = 0;
    u_phy.tolerate_cut = 1;
    u_phy.check_enable = 0;
    test_mode = 1;
    chip_reset(200.0);
    #(1000.0);
    for (int port = 1; port <= 8; port++)
      reg_write(port_reg(port, PORT_CTRL), port_ctrl_value(1, 0, 0, 8'hFF));
    pw_setup(0, 1, 32'hFFFF_FFFE, 1, 3);
    enabled_cycles = 0;
    for (int i = 0; i < 3 * 14400 && enabled_cycles < 100; i++) begin
      @(posedge clk);
      if (mii_tx_en === 1'b1)
        enabled_cycles++;
    end
    if (enabled_cycles < 100)
      fail($sformatf("mii_tx_en high in %0d clk cycles in test mode with mii_tx_clk stopped", enabled_cycles));
    else
      progress("a packet left on clk in test mode");

    // Shift zeros through every chain for longer than the longest one. The
    // transmit pins must then read 0, although the ports play idle_pattern.
    progress("scan shift of zeros with every port provisioned");
    // The control outputs carry what the chains hold until the chip reset.
    outputs_checked = 0;
    for (int k = 1; k <= 8; k++)
      line_zero[k] = 1;
    #(1000.0);
    scan_en = 1;
    repeat (SCAN_FLUSH_CYCLES)
      @(posedge clk);
    ones = 0;
    repeat (2000) begin
      @(negedge clk);
      if (line_tx_data !== 8'h00)
        ones++;
    end
    if (ones > 0)
      fail($sformatf("line_tx_data not 0 in %0d of 2000 cycles after shifting zeros", ones));
    scan_en = 0;
    for (int k = 1; k <= 8; k++)
      line_zero[k] = 0;

    // leave test mode through a chip reset
    test_mode = 0;
    u_phy.tx_clock_run = 1;
    chip_reset(200.0);
    #(10000.0);
    outputs_checked = 1;
  endtask

  // ---------------------------------------------------------------
  // memory BIST

  // time of the last rising edge of bist_done
  realtime bist_done_time = 0.0;

  always @(posedge bist_done)
    bist_done_time = $realtime;

  task automatic wait_bist_done(input realtime limit_ns, input string how);
    realtime start;
    start = $realtime;
    while (bist_done !== 1'b1 && $realtime - start < limit_ns)
      #(100.0);
    if (bist_done !== 1'b1)
      fail($sformatf("BIST %s not done after %0.1f us", how, limit_ns / 1000.0));
    else
      progress($sformatf("BIST %s done after %0.2f us, fail %b", how, ($realtime - start) / 1000.0, bist_fail));
    if (bist_fail !== 1'b0)
      fail($sformatf("BIST %s failed", how));
  endtask

  // Deprovision port 1 so that its transmit side stops at the frame boundary
  // inside a BIST, with a playout read that the BIST holds, and provision it
  // again 300 ns before the BIST ends. The read is answered after the port
  // has restarted, and the restarted frame 0 must still carry 0x1B in
  // timeslot 0.
  task automatic reprovision_under_bist(input realtime bist_ns);
    realtime boundary;
    realtime bist_effect;
    realtime start;
    progress("port 1 provisioned again as a BIST that holds its playout read ends");
    wait_take(1);
    start = $realtime;
    boundary = mon_last_take[1] + 8.0 * 1.0e9 / E1_HZ + FRAME_NS;
    for (int k = 1; k <= 8; k++)
      ref_model.add_loose(k, start - FRAME_NS, boundary + 7.0 * FRAME_NS);
    mon_enable[1] = 0;
    pw_disable(0);
    pw_disable(1);
    deprovision_port(1, 0);

    // BIST from 8 us before the boundary, over two playout reads
    bist_effect = boundary - 8000.0;
    ref_model.add_rx_void(bist_effect - 10000.0, bist_effect + bist_ns + 10000.0);
    write_at(REG_GLOBAL_CTRL, 32'h1, bist_effect);

    // the monitor waits for the first sync of the restarted line
    mon_epoch[1]++;
    mon_enable[1] = 1;
    write_at(port_reg(1, PORT_CTRL), port_ctrl_value(1, 0, 1, 8'hFF), bist_effect + bist_ns - 300.0);
    ref_model.port_restart(1);
    wait_bist_done(70000.0, "over the restart of port 1");
    ref_model.bist_end($realtime);
    wait_frames(1.2);
    if (!mon_first_seen[1])
      fail("no whole frame on port 1 after it was provisioned again");
    else if (mon_first_ts0[1] !== 8'h1B)
      fail($sformatf("port 1 restarted with %02h in timeslot 0 of frame 0, not 1B", mon_first_ts0[1]));
    else
      progress("frame 0 of the restarted port 1 carries 1B in timeslot 0");

    // pseudowires back on
    pw_enable(0);
    pw_enable(1);
    wait_frames(4.0);
    expect_data_flowing(1, 1);
  endtask

  task automatic test_bist();
    logic [31:0] data;
    realtime start;
    realtime duration;
    int frames_before;
    realtime effect;
    realtime bist_ns;
    power_up();
    outputs_checked = 1;
    base_config(0);

    // by pin at idle
    progress("BIST by pin at idle");
    $display("FIGURE power_from_ns %0d", int'($realtime));
    start = $realtime;
    bist_start = 1;
    #(100.0);
    bist_start = 0;
    reg_read(REG_GLOBAL_STATUS, data);
    if (data[0] !== 1'b1)
      fail($sformatf("GLOBAL_STATUS %08h does not show BIST running", data));
    wait_bist_done(70000.0, "by pin");
    duration = $realtime - start;
    $display("FIGURE power_to_ns %0d", int'($realtime));
    expect_reg(REG_GLOBAL_STATUS, 32'h2, 32'h7, "GLOBAL_STATUS after BIST");
    expect_reg(REG_BIST_RESULT, 32'h0, 32'h3FF, "BIST_RESULT");

    // by register at idle
    // by register at idle, with a pin start while it runs that must be ignored
    progress("BIST by register at idle");
    effect = $realtime + 60.0 + 47.5 * u_spi.period_ns + 100.0;
    write_at(REG_GLOBAL_CTRL, 32'h1, effect);
    start = $realtime;
    if (bist_done !== 1'b0)
      fail("bist_done still high after a new start");
    expect_reg(REG_GLOBAL_CTRL, 32'h1, 32'h1, "GLOBAL_CTRL bist_start while running");
    bist_start = 1;
    #(100.0);
    bist_start = 0;
    wait_bist_done(70000.0, "by register");
    if ($realtime - start > duration + 2000.0)
      fail($sformatf("BIST took %0.1f us with a second start while it ran", ($realtime - start) / 1000.0));
    expect_reg(REG_GLOBAL_CTRL, 32'h0, 32'h1, "GLOBAL_CTRL bist_start after BIST");
    bist_ns = bist_done_time - effect;
    progress($sformatf("BIST takes %0.3f us from the write to bist_done", bist_ns / 1000.0));

    // during traffic, and traffic after it
    progress("BIST during traffic");
    provision_port(1, 0, 1);
    provision_port(5, 0, 0);
    pw_setup(0, 1, 32'h0000_FFFE, 1, 3);
    pw_setup(1, 1, 32'hFFFF_0000, 1, 3);
    pw_setup(2, 5, 32'hFFFF_FFFE, 1, 3);
    loop_setup(1, 0, 0, 2, 256, 16);
    wait_frames(5.0);
    expect_data_flowing(1, 1);
    expect_data_flowing(5, 5);

    start = $realtime;
    for (int k = 1; k <= 8; k++)
      ref_model.add_loose(k, start - FRAME_NS, start + 4.0 * FRAME_NS);
    ref_model.add_rx_void(start - 10000.0, start + 80000.0);
    reg_write(REG_GLOBAL_CTRL, 32'h1);
    #(10000.0);
    frames_before = u_phy.tx_frames;
    wait_bist_done(70000.0, "during traffic");
    if (u_phy.tx_frames != frames_before)
      fail($sformatf("%0d packets sent while BIST ran", u_phy.tx_frames - frames_before));
    ref_model.bist_end($realtime);
    ref_model.add_loose(1, start, $realtime + 4.0 * FRAME_NS);
    ref_model.add_loose(5, start, $realtime + 4.0 * FRAME_NS);
    ref_model.add_rx_void(start, $realtime + 10000.0);

    // pseudowires relock by themselves and play again
    wait_frames(5.0);
    expect_data_flowing(1, 1);
    expect_data_flowing(5, 5);
    expect_reg(pw_reg(0, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 0 locked after BIST");
    reprovision_under_bist(bist_ns);

    // a chip reset ends the done state
    u_phy.tolerate_cut = 1;
    chip_reset(200.0);
    #(1000.0);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after a chip reset", bist_done, bist_fail));
    expect_reg(REG_GLOBAL_STATUS, 32'h0, 32'h7, "GLOBAL_STATUS after a chip reset");
  endtask

  // ---------------------------------------------------------------
  // receive errors

  function automatic real target_increment(real ppm);
    return (2.0 ** 32) * E1_HZ * (1.0 + ppm * 1.0e-6) * clk_period_ns * 1.0e-9;
  endfunction

  // Frame that the far end sends for a pseudowire, with a longer pad
  function automatic byte_queue_t far_end_packet(int pw, int seq, int pad);
    byte_queue_t bytes;
    bytes = ref_model.build_packet(pw, seq, seq, 8 + pw, 0, 0);
    for (int i = 0; i < 4; i++)
      void'(bytes.pop_back());
    for (int i = 0; i < pad; i++)
      bytes.push_back(8'h00);
    for (int i = 0; i < 4; i++)
      bytes.push_back(8'h00);
    return ref_model.loop_back(bytes, pw);
  endfunction

  // Send a padded packet whose header check falls 10 us before the take
  // that lies the given number of frames after the last one, with its first
  // frame two frames ahead, so that the commit lands after or before the
  // playout of that frame starts.
  task automatic late_at_commit(input int pw, input int port, input int pad, input int ahead, input string what);
    realtime header_time;
    int first;
    int seq;
    rx_guess g;
    g = ref_model.guess[pw][0];
    header_time = mon_last_take[port] + real'(ahead) * FRAME_NS * target_increment(0.0) / real'(NCO_E1) - 10000.0;
    first = mon_frame[port] + 1 + (ahead - 1) + 2;
    seq = (g.seq_ref + (first - g.f_ref)) & 'hFFFF;
    u_phy.set_action(pw, seq, ACT_DROP);
    u_phy.inject_with_header_at(far_end_packet(pw, seq, pad), header_time);
    progress($sformatf("pw %0d seq %0d sent with %0d pad bytes, %s", pw, seq, pad, what));
  endtask

  task automatic test_errors();
    int seq;
    logic [31:0] data;
    power_up();
    outputs_checked = 1;
    base_config(0);
    for (int port = 1; port <= 6; port++)
      provision_port(port, 0, 0);
    pw_setup(0, 1, 32'h0000_FFFE, 1, 4);
    pw_setup(1, 1, 32'hFFFF_0000, 1, 4);
    pw_setup(2, 2, 32'hFFFF_FFFE, 1, 4);
    pw_setup(3, 3, 32'hFFFF_FFFE, 1, 4);
    pw_setup(4, 4, 32'hFFFF_FFFE, 1, 4);
    pw_setup(5, 5, 32'hFFFF_FFFE, 1, 5);
    pw_setup(6, 6, 32'hFFFF_FFFE, 1, 5);

    // the first packet of pw 7 arrives with a far-off sequence number under
    // a bad FCS, and must not set its reference
    provision_port(7, 0, 0);
    u_phy.set_action(7, 0, ACT_SEQ_FCS, -1000);
    pw_setup(7, 7, 32'hFFFF_FFFE, 1, 4);
    progress("seven ports configured");
    wait_frames(7.0);
    expect_data_flowing(1, 7);

    // configuration of an enabled pseudowire ignores writes
    progress("writes to an enabled pseudowire");
    reg_write(pw_reg(2, PW_TS_MASK), 32'h0000_FFFE);
    reg_write(pw_reg(2, PW_TX_LABEL), 32'h0000_0777);
    reg_write(pw_reg(2, PW_CTRL), pw_ctrl_value(1, 7, 3, 9));
    expect_reg(pw_reg(2, PW_TS_MASK), 32'hFFFF_FFFE, 32'hFFFF_FFFF, "PW_TS_MASK 2 while enabled");
    expect_reg(pw_reg(2, PW_TX_LABEL), {12'd0, tx_label(2)}, 32'h000F_FFFF, "PW_TX_LABEL 2 while enabled");
    expect_reg(pw_reg(2, PW_CTRL), pw_ctrl_value(1, 2, 1, 4), 32'h007F_0771, "PW_CTRL 2 while enabled");

    // two pseudowires on port 1, one losing packets, one with FCS errors
    progress("loss on pw 0 and FCS errors on pw 1, both on port 1");
    seq = ref_model.tx_seq_next[0];
    for (int i = 0; i < 3; i++)
      u_phy.set_action(0, seq + 2 + 2 * i, ACT_DROP);
    seq = ref_model.tx_seq_next[1];
    for (int i = 0; i < 3; i++)
      u_phy.set_action(1, seq + 3 + 2 * i, ACT_PAYLOAD_FCS);

    // loss, misorder and a duplicate on pw 2
    progress("loss, misorder and duplicate on pw 2");
    seq = ref_model.tx_seq_next[2];
    u_phy.set_action(2, seq + 2, ACT_DROP);
    u_phy.set_action(2, seq + 4, ACT_DELAY, 150000);
    u_phy.set_action(2, seq + 6, ACT_DUPLICATE);

    // FCS errors that look like other packets, and a receive error
    progress("corrupted sequence number and label, and mii_rx_er, on pw 3");
    seq = ref_model.tx_seq_next[3];
    u_phy.set_action(3, seq + 2, ACT_SEQ_FCS, 1);
    u_phy.set_action(3, seq + 4, ACT_LABEL_FCS, 2);
    u_phy.set_action(3, seq + 6, ACT_RX_ER);

    // each discard reason on pw 4
    progress("discards on pw 4");
    seq = ref_model.tx_seq_next[4];
    u_phy.set_action(4, seq + 2, ACT_BAD_MAC);
    u_phy.set_action(4, seq + 3, ACT_BAD_TYPE);
    u_phy.set_action(4, seq + 4, ACT_BAD_STACK);
    u_phy.set_action(4, seq + 5, ACT_BAD_CW);
    u_phy.set_action(4, seq + 6, ACT_BAD_LENGTH);
    u_phy.set_action(4, seq + 7, ACT_UNKNOWN_LABEL);
    u_phy.set_action(4, seq + 8, ACT_SHORT);

    // a destination wrong in one byte alone, each byte in turn, on pw 7
    progress("destination wrong in each of its six bytes on pw 7");
    seq = ref_model.tx_seq_next[7];
    for (int i = 0; i < 6; i++)
      u_phy.set_action(7, seq + 2 + i, ACT_BAD_MAC, i);

    // late at the header and too early on pw 5
    progress("late at header and too early on pw 5");
    seq = ref_model.tx_seq_next[5];
    u_phy.set_action(5, seq + 2, ACT_DELAY, 690000);
    u_phy.queue_frame(far_end_packet(5, (seq + 140) & 'hFFFF, 0), $realtime + 20000.0, 0, 0);

    // late only at the commit on pw 6, and a long packet that commits in time
    while (ref_model.guess[6][1].alive || !ref_model.guess[6][0].locked)
      wait_frames(1.0);
    wait_take(6);
    late_at_commit(6, 6, 1800, 6, "commit after the playout start");
    late_at_commit(6, 6, 1350, 8, "commit before the playout start");

    wait_frames(10.0);
    progress("checking counters");
    check_rx_counters(0);
    for (int port = 1; port <= 7; port++) begin
      reg_read(port_reg(port, PORT_IDLE_FRAMES), data);
      ref_model.check_range($sformatf("IDLE_FRAMES %0d", port), int'(data[15:0]),
                            ref_model.idle_frames_seen[port], ref_model.idle_frames_seen[port], 3);
    end
    for (int pw = 0; pw <= 7; pw++) begin
      reg_read(pw_reg(pw, PW_TX_PACKETS), data);
      ref_model.check_range($sformatf("PW%0d_TX_PACKETS", pw), int'(data[15:0]),
                            ref_model.tx_packets[pw], ref_model.tx_packets[pw] + 2, 0);
    end
    for (int pw = 0; pw <= 7; pw++)
      expect_reg(pw_reg(pw, PW_STATUS), 32'h1, 32'h1, $sformatf("PW_STATUS %0d locked", pw));
    reg_read(REG_RX_OVERFLOWS, data);
    if (data[15:0] != 0)
      fail($sformatf("RX_OVERFLOWS is %0d", data[15:0]));
  endtask

  // ---------------------------------------------------------------
  // T1 ports and several frames per packet

  task automatic test_t1();
    logic [31:0] data;
    power_up();
    outputs_checked = 1;
    base_config(1);
    provision_port(3, 1, 1);
    provision_port(4, 1, 0);
    provision_port(5, 0, 0);
    pw_setup(0, 3, 32'h01FF_FFFE, 2, 5);
    pw_setup(1, 4, 32'h0000_1FFE, 1, 5);
    pw_setup(2, 4, 32'h01FF_E000, 1, 5);
    pw_setup(3, 5, 32'hFFFF_FFFE, 2, 5);
    loop_setup(3, 0, 0, 2, 256, 16);
    progress("T1 ports 3 and 4, E1 port 5 at two frames a packet");
    wait_frames(9.0);
    expect_data_flowing(3, 5);
    expect_reg(port_reg(4, PORT_STATUS), 32'h9, 32'hF, "PORT_STATUS 4 active and locked");

    // misplaced sync on port 4
    progress("misplaced sync on port 4");
    ref_model.add_line_bad(4, $realtime, $realtime + 3.0 * FRAME_NS);
    line_slip[4] = 1;
    wait_frames(3.0);
    expect_reg(port_reg(4, PORT_STATUS), 32'h8, 32'hC, "PORT_STATUS 4 relocked");

    // line clock stopped on port 4
    progress("line clock stopped on port 4");
    ref_model.add_line_bad(4, $realtime, $realtime + 4.0 * FRAME_NS);
    line_running[4] = 0;
    #(15000.0);
    expect_reg(port_reg(4, PORT_STATUS), 32'h4, 32'h4, "PORT_STATUS 4 loss of clock");
    line_running[4] = 1;
    #(12000.0);
    expect_reg(port_reg(4, PORT_STATUS), 32'h0, 32'h4, "PORT_STATUS 4 clock back");
    wait_frames(5.0);
    expect_data_flowing(3, 5);
    check_tx_counters();

    // take every port down, so that nothing else reaches the contexts
    progress("ports 3 to 5 down for the position sweeps");
    for (int pw = 0; pw <= 3; pw++)
      pw_disable(pw);
    for (int k = 3; k <= 5; k++) begin
      ref_model.add_loose(k, $realtime, 1.0e18);
      reg_write(port_reg(k, PORT_CTRL), port_ctrl_value(0, k != 5, 0, 8'hFF));
    end
    for (int k = 3; k <= 5; k++)
      poll_reg(port_reg(k, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS, $sformatf("PORT_STATUS %0d state", k));
    position_sweep(6, 1, 6);
    position_sweep(8, 0, 7);
    position_report();
  endtask

  // ---------------------------------------------------------------
  // provisioning

  task automatic test_provision();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] discards;
    realtime start;
    int frame;
    power_up();
    outputs_checked = 1;
    base_config(0);
    for (int port = 1; port <= 3; port++) begin
      provision_port(port, 0, 0);
      pw_setup(port - 1, port, 32'hFFFF_FFFE, 1, 3);
    end
    progress("three ports running");
    wait_frames(5.0);
    expect_data_flowing(1, 3);

    // deprovision port 2 just after a frame has come in
    progress("deprovisioning port 2 after a frame boundary");
    frame = ref_model.line_frame_last[2];
    while (ref_model.line_frame_last[2] == frame)
      #(200.0);
    ref_model.add_loose(2, $realtime - FRAME_NS, 1.0e18);
    pw_disable(1);
    deprovision_port(2, 0);
    start = $realtime;
    poll_reg(port_reg(2, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS + 300000.0, "PORT_STATUS 2 state");
    progress($sformatf("port 2 idle after %0.1f us", ($realtime - start) / 1000.0));
    mon_enable[2] = 0;
    expect_reg(REG_GLOBAL_STATUS, 32'h0, 32'h0000_0200, "GLOBAL_STATUS port 2 active");

    // packets for a pseudowire of the idle port must not block the others
    progress("packets for an idle port");
    pw_enable(1);
    reg_read(pw_reg(1, PW_RX_PACKETS), previous);
    reg_read(REG_RX_DISCARDS, discards);
    for (int i = 0; i < 4; i++)
      u_phy.queue_frame(far_end_packet(1, i, 0), $realtime + 1000.0 + 30000.0 * i, 0, 0);
    wait_frames(1.5);
    expect_data_flowing(1, 1);
    expect_data_flowing(3, 3);
    reg_read(pw_reg(1, PW_RX_PACKETS), data);
    if (data[15:0] != previous[15:0])
      fail($sformatf("%0d packets committed for an idle port", data[15:0] - previous[15:0]));
    reg_read(REG_RX_DISCARDS, data);
    if (data[15:0] != discards[15:0] + 4)
      fail($sformatf("RX_DISCARDS rose by %0d for 4 frames for an idle port", data[15:0] - discards[15:0]));
    pw_disable(1);

    // reprovision; the first packet is checked like any other
    progress("reprovisioning port 2");
    provision_port(2, 0, 0);
    ref_model.loose_windows[2].close($realtime);
    ref_model.add_loose(2, $realtime - FRAME_NS, $realtime + 2.0 * FRAME_NS);
    pw_enable(1);
    wait_frames(5.0);
    expect_data_flowing(1, 3);
    if (ref_model.tx_first[1])
      fail("no packet from pw 1 after reprovisioning");

    // deprovision port 3 with its line clock stopped
    progress("deprovisioning port 3 with its line clock stopped");
    line_running[3] = 0;
    ref_model.add_loose(3, $realtime - FRAME_NS, 1.0e18);
    ref_model.add_line_bad(3, $realtime - FRAME_NS, 1.0e18);
    #(20000.0);
    pw_disable(2);
    deprovision_port(3, 0);
    start = $realtime;
    poll_reg(port_reg(3, PORT_STATUS), 32'h3, 32'h0, 32768.0 * clk_period_ns + 2.0 * FRAME_NS, "PORT_STATUS 3 state");
    progress($sformatf("port 3 idle after %0.1f us", ($realtime - start) / 1000.0));
    mon_enable[3] = 0;
    line_running[3] = 1;
    expect_data_flowing(1, 2);

    // port 3 comes back once its line runs again
    progress("reprovisioning port 3");
    provision_port(3, 0, 0);
    ref_model.loose_windows[3].close($realtime);
    ref_model.line_windows[3].close($realtime);
    ref_model.add_loose(3, $realtime - FRAME_NS, $realtime + 2.0 * FRAME_NS);
    pw_enable(2);
    wait_frames(5.0);
    expect_data_flowing(1, 3);

    // single frames into the closed depacketizer gate; one pseudowire
    // stays enabled, since the MII domains stop with none
    progress("frames into a closed depacketizer gate");
    pw_disable(1);
    deprovision_port(2, 0);
    ref_model.add_loose(2, $realtime - FRAME_NS, 1.0e18);
    u_phy.loop_enable = 0;
    #(50000.0);
    reg_read(REG_RX_DISCARDS, previous);
    for (int i = 0; i < 8; i++) begin
      byte_queue_t bytes;
      bytes = far_end_packet(0, i, 0);
      bytes[0] = 8'h0E;
      ref_model.renew_fcs(bytes);
      u_phy.queue_frame(bytes, $realtime + 1000.0, 0, 0);
      #(15000.0 + 1.1 * i);
    end
    #(5000.0);
    reg_read(REG_RX_DISCARDS, data);
    if (data[15:0] != previous[15:0] + 8)
      fail($sformatf("RX_DISCARDS rose by %0d for 8 frames into a closed gate", data[15:0] - previous[15:0]));
    u_phy.loop_enable = 1;
  endtask

  // ---------------------------------------------------------------
  // clock recovery

  task automatic expect_increment(input int port, input real target, input real tolerance, input string what);
    logic [31:0] data;
    reg_read(port_reg(port, PORT_NCO_FREQ), data);
    progress($sformatf("port %0d NCO_FREQ %0d, target %0.0f, %s", port, data, target, what));
    if (real'(data) > target + tolerance || real'(data) < target - tolerance)
      fail($sformatf("port %0d NCO_FREQ %0d is more than %0.0f from %0.0f (%s)", port, data, tolerance, target, what));
  endtask

  // Port 7 steers from pw 3 with kp alone, so that NCO_FREQ shows kp x e / 256
  // of the last arrival. A step of the PHY delay by d ns moves e by d times
  // the line rate in 1/256 bit, and the increment by kp x d x rate.
  localparam int STEP_KP = 4096;

  function automatic real step_change(logic [31:0] base, real delay_ns);
    real rate;
    rate = real'(base) / (2.0 ** 32) / (clk_period_ns * 1.0e-9);
    return -real'(STEP_KP) * delay_ns * 1.0e-9 * rate;
  endfunction

  task automatic read_increment(input int port, output logic [31:0] data);
    reg_read(port_reg(port, PORT_NCO_FREQ), data);
  endtask

  // Delay every packet of pw 3 by the given time and compare the change of
  // port 7's increment two frames later with kp x e / 256
  task automatic delay_step(input real delay_ns);
    logic [31:0] base;
    logic [31:0] data;
    real expected;
    real seen;
    u_phy.pw_delay_ns[3] = 0.0;
    wait_frames(2.0);
    read_increment(7, base);
    u_phy.pw_delay_ns[3] = delay_ns;
    wait_frames(2.0);
    read_increment(7, data);
    expected = step_change(base, delay_ns);
    seen = real'(data) - real'(base);
    progress($sformatf("port 7 delay %0.0f ns: increment %0d to %0d, change %0.0f, expected %0.0f",
                       delay_ns, base, data, seen, expected));
    if (seen > expected * 0.96 + 3000.0 || seen < expected * 1.04 - 3000.0)
      fail($sformatf("port 7 increment moved by %0.0f for a delay of %0.0f ns, expected %0.0f",
                     seen, delay_ns, expected));
  endtask

  // Shared transmit: port 3's line runs shared_ppm fast and port 4's at its
  // nominal rate, with port 4's frames ending just after port 3's, so that
  // port 4's packets wait behind port 3's and that wait shrinks frame by
  // frame. Port 4's loop steers from its own pseudowire.
  real shared_ppm = 2000.0;
  bit shared_watch = 0;
  realtime shared_phase[$];
  realtime shared_phase_time[$];

  // Phase of port 4's transmit frames against the frames of its line source
  always @(posedge line_tx_clk[3]) begin
    int key;
    if (shared_watch && line_tx_sync[3] === 1'b1) begin
      key = 4 * (1 << 20) + ref_model.line_frame_last[4];
      if (ref_model.line_frame_time.exists(key)) begin
        shared_phase.push_back($realtime - ref_model.line_frame_time[key]);
        shared_phase_time.push_back($realtime);
      end
    end
  end

  // Start-to-start time of back-to-back frames on mii_txd
  realtime mii_tx_start = 0.0;
  realtime mii_back_to_back = 1.0e18;

  always @(posedge mii_tx_en) begin
    if ($realtime - mii_tx_start < mii_back_to_back)
      mii_back_to_back = $realtime - mii_tx_start;
    mii_tx_start = $realtime;
  end

  // Phase error that the loop adds on its own while it follows a change of
  // rate
  localparam real SHARED_LOOP_NS = 2000.0;

  task automatic shared_report(input realtime from_time, input realtime to_time);
    real first;
    real value;
    real phase_low;
    real phase_high;
    real lag_low;
    real lag_high;
    int samples;
    first = -1.0;
    phase_low = 1.0e18;
    phase_high = -1.0e18;
    samples = 0;
    foreach (shared_phase[i]) begin
      if (shared_phase_time[i] < from_time || shared_phase_time[i] > to_time)
        continue;
      value = shared_phase[i];
      if (first < 0.0)
        first = value;
      while (value - first > FRAME_NS / 2.0)
        value -= FRAME_NS;
      while (value - first < -FRAME_NS / 2.0)
        value += FRAME_NS;
      if (value < phase_low)
        phase_low = value;
      if (value > phase_high)
        phase_high = value;
      samples++;
      if (samples % 4 == 1)
        progress($sformatf("port 4 frame at %0.1f us: phase %0.1f ns against its source", shared_phase_time[i] / 1000.0, value - first));
    end
    lag_low = 1.0e18;
    lag_high = -1.0e18;
    foreach (ref_model.departure_lag[i]) begin
      if (ref_model.departure_pw[i] != 5 || ref_model.departure_time[i] < from_time || ref_model.departure_time[i] > to_time)
        continue;
      if (ref_model.departure_lag[i] < lag_low)
        lag_low = ref_model.departure_lag[i];
      if (ref_model.departure_lag[i] > lag_high)
        lag_high = ref_model.departure_lag[i];
    end
    $display("FIGURE shared_frame_ns %0d", int'(mii_back_to_back));
    $display("FIGURE shared_departure_range_ns %0d", int'(lag_high - lag_low));
    $display("FIGURE shared_phase_excursion_ns %0d", int'(phase_high - phase_low));
    progress($sformatf("%0d frames of port 4 from %0.1f to %0.1f us: departure after the frame end %0.1f to %0.1f us, phase %0.1f to %0.1f ns",
                       samples, from_time / 1000.0, to_time / 1000.0, lag_low / 1000.0, lag_high / 1000.0,
                       phase_low - first, phase_high - first));
    if (samples < 16)
      fail($sformatf("only %0d frames of port 4 measured", samples));
    if (lag_high - lag_low > mii_back_to_back + 500.0)
      fail($sformatf("port 4's departures moved by %0.1f ns, more than one frame time", lag_high - lag_low));
    if (phase_high - phase_low > mii_back_to_back + SHARED_LOOP_NS)
      fail($sformatf("port 4's phase moved by %0.1f ns, beyond one frame time and the loop's own %0.0f ns",
                     phase_high - phase_low, SHARED_LOOP_NS));
  endtask

  task automatic test_recovery();
    logic [31:0] data;
    logic [31:0] held;
    logic [31:0] base;
    real target1;
    real target2;
    real tolerance;
    real expected_hz;
    realtime shared_from;
    int seq;
    // Port 1's far end runs 1000 ppm fast, port 2's 500 ppm slow with two
    // delays. The offsets stand well clear of the loop's noise, which the
    // byte-wide arrival times set at about 10,000 increment steps here.
    line_ppm[1] = 1000.0;
    line_ppm[2] = -500.0;
    line_start_ns[1] = 0.0;

    // Start port 2's line half a frame after port 1's. In phase, port 2's
    // packets wait behind port 1's on the shared MII, and that wait shrinks
    // at the lines' relative rate, so port 2's loop would follow port 1.
    line_start_ns[2] = 0.5 * FRAME_NS;

    // Ports 3 and 4 share the MII on purpose, a quarter frame away from the
    // others, and port 7 lies between ports 1 and 2
    if ($value$plusargs("shared_ppm=%f", shared_ppm))
      ;
    line_ppm[3] = shared_ppm;
    line_ppm[4] = 0.0;
    line_start_ns[3] = 0.75 * FRAME_NS;
    line_start_ns[4] = 0.75 * FRAME_NS + 250.0;
    line_start_ns[7] = 0.25 * FRAME_NS;
    power_up();
    outputs_checked = 1;
    base_config(0);
    target1 = target_increment(1000.0);
    target2 = target_increment(-500.0);
    provision_port(1, 0, 1);
    provision_port(2, 0, 1);
    provision_port(3, 0, 0);
    provision_port(4, 0, 1);
    provision_port(7, 0, 1);
    pw_setup(0, 1, 32'hFFFF_FFFE, 1, 6);
    pw_setup(1, 2, 32'h0000_FFFE, 1, 6);
    pw_setup(2, 2, 32'hFFFF_0000, 1, 6);
    pw_setup(3, 7, 32'hFFFF_FFFE, 1, 6);
    pw_setup(4, 3, 32'hFFFF_FFFE, 1, 6);
    pw_setup(5, 4, 32'hFFFF_FFFE, 1, 6);
    u_phy.pw_delay_step_ns[2] = 300.0;
    loop_setup(1, 0, 0, 1, 65535, 1024);
    loop_setup(2, 1, 0, 1, 65535, 1024);
    loop_setup(4, 5, 0, 1, 65535, 1024);
    loop_setup(7, 3, 0, 1, STEP_KP, 0);
    ref_model.log_departures = 1;
    shared_watch = 1;
    progress($sformatf("loops on ports 1, 2, 4 and 7 running, port 3 at %0.0f ppm", shared_ppm));

    for (int i = 0; i < 8; i++) begin
      logic [31:0] other;
      logic [31:0] shared;
      wait_frames(2.0);
      reg_read(port_reg(1, PORT_NCO_FREQ), data);
      reg_read(port_reg(2, PORT_NCO_FREQ), other);
      reg_read(port_reg(4, PORT_NCO_FREQ), shared);
      progress($sformatf("NCO_FREQ port 1 %0d (target %0.0f), port 2 %0d (target %0.0f), port 4 %0d",
                         data, target1, other, target2, shared));
      if (i == 0)
        shared_from = $realtime;

      // port 4 follows port 3 while its wait shrinks
      if (i == 5) begin
        progress($sformatf("port 4 NCO_FREQ %0d, port 3's rate %0.0f, its own source's %0.0f",
                           shared, target_increment(shared_ppm), target_increment(0.0)));
        if ((real'(shared) - target_increment(0.0)) < 0.5 * (target_increment(shared_ppm) - target_increment(0.0)))
          fail($sformatf("port 4 NCO_FREQ %0d does not follow port 3 while its wait shrinks", shared));
      end
    end
    mon_count_restart[1] = 1;
    wait_frames(2.0);

    // converged from the offset, and the port runs at that rate
    tolerance = 0.3 * (target1 - real'(NCO_E1));
    tolerance = (tolerance < 0.0) ? -tolerance : tolerance;
    expect_increment(1, target1, tolerance, "converged");
    expect_reg(port_reg(1, PORT_LOOP_STATUS), 32'h1, 32'h3, "LOOP_STATUS 1 locked");
    reg_read(port_reg(1, PORT_NCO_FREQ), data);
    expected_hz = real'(data) * 1.0e9 / (clk_period_ns * (2.0 ** 32));
    if (mon_hz[1] > expected_hz * 1.001 || mon_hz[1] < expected_hz * 0.999)
      fail($sformatf("line_tx_clk 1 runs at %0.1f Hz, NCO_FREQ gives %0.1f Hz", mon_hz[1], expected_hz));
    else
      progress($sformatf("line_tx_clk 1 at %0.1f Hz", mon_hz[1]));

    // port 2 follows its source, not the drifting pseudowire
    tolerance = 0.3 * (real'(NCO_E1) - target2);
    tolerance = (tolerance < 0.0) ? -tolerance : tolerance;
    expect_increment(2, target2, tolerance + 800.0, "source on a steady delay");

    // switching the source to the drifting pseudowire slows the port
    progress("clock source of port 2 moved to pw 2");
    reg_read(port_reg(2, PORT_NCO_FREQ), held);
    loop_setup(2, 2, 0, 1, 65535, 1024);
    wait_frames(4.0);
    reg_read(port_reg(2, PORT_NCO_FREQ), data);
    progress($sformatf("port 2 NCO_FREQ %0d", data));
    if (real'(data) > real'(held) - 20000.0)
      fail($sformatf("port 2 NCO_FREQ went from %0d to %0d, not following the slower source", held, data));

    // holdover when the source is disabled
    progress("source of port 2 disabled");
    pw_disable(2);
    #(5000.0);
    expect_reg(port_reg(2, PORT_LOOP_STATUS), 32'h2, 32'h2, "LOOP_STATUS 2 holdover");
    reg_read(port_reg(2, PORT_NCO_FREQ), held);
    wait_frames(1.0);
    expect_reg(port_reg(2, PORT_NCO_FREQ), held, 32'hFFFF_FFFF, "NCO_FREQ 2 held");

    // loop off gives the nominal word
    reg_write(port_reg(1, PORT_CTRL), port_ctrl_value(1, 0, 0, 8'hFF));
    #(2000.0);
    expect_reg(port_reg(1, PORT_NCO_FREQ), NCO_E1, 32'hFFFF_FFFF, "NCO_FREQ 1 with the loop off");

    // Ports 1 and 2 off the MII from here. Port 7's delayed frames then
    // meet no other frame on mii_rxd, and ports 3 and 4 run on.
    for (int pw = 0; pw <= 2; pw++)
      if (ref_model.pw_enabled[pw])
        pw_disable(pw);

    // delay steps of 41 and 82 bits: one of them moves the arrival bit
    // across a multiple of 64
    progress("delay steps on pw 3, the clock source of port 7");
    delay_step(20000.0);
    delay_step(40000.0);

    // Three packets in four 30 us late: the minimum of the last four
    // windows is always an early one, so the increment stays where it was
    progress("three packets in four late on pw 3, over a history of four windows");
    u_phy.pw_delay_ns[3] = 0.0;
    loop_setup(7, 3, 0, 4, STEP_KP, 0);
    wait_frames(2.0);
    read_increment(7, base);
    seq = ref_model.tx_seq_next[3] + 2;
    for (int i = 0; i < 48; i++)
      if (i % 4 != 0)
        u_phy.set_action(3, (seq + i) & 'hFFFF, ACT_DELAY, 30000);
    wait_frames(3.0);
    for (int i = 0; i < 4; i++) begin
      wait_frames(1.0);
      read_increment(7, data);
      progress($sformatf("port 7 NCO_FREQ %0d, %0d before the late packets", data, base));
      if (real'(data) > real'(base) + 8000.0 || real'(data) < real'(base) - 8000.0)
        fail($sformatf("port 7 NCO_FREQ %0d moved from %0d with an early packet in every four windows", data, base));
    end

    // port 4's wait has long gone, and its loop is back on its own source
    shared_watch = 0;
    expect_increment(4, target_increment(0.0), 20000.0, "own source again");
    shared_report(shared_from, $realtime);
    ref_model.log_departures = 0;
  endtask

  // ---------------------------------------------------------------
  // holdover after silence of the clock source

  // The far end stops sending pw 0, the clock source of port 1. Holdover
  // must come between 2^22 - 2^16 and 2^22 + 2 cycles after the last header
  // check of pw 0, which lies a few microseconds before the end of its
  // last frame on mii_rxd.
  task automatic test_holdover();
    realtime last_header;
    realtime earliest;
    realtime latest;
    watchdog_ns = 45.0e6;
    power_up();
    outputs_checked = 1;
    base_config(0);
    provision_port(1, 0, 1);
    pw_setup(0, 1, 32'hFFFF_FFFE, 1, 4);
    loop_setup(1, 0, 0, 1, 256, 16);
    wait_frames(6.0);
    expect_data_flowing(1, 1);
    expect_reg(port_reg(1, PORT_LOOP_STATUS), 32'h1, 32'h3, "LOOP_STATUS 1 locked");

    progress("far end stops sending pw 0");
    ref_model.add_loose(1, $realtime, 1.0e18);
    u_phy.route[0] = -1;
    wait_frames(2.0);
    last_header = u_phy.last_rx_end - u_phy.frame_ns(64) + u_phy.frame_ns(22);
    earliest = last_header + real'((1 << 22) - (1 << 16)) * clk_period_ns;
    latest = last_header + real'((1 << 22) + 2) * clk_period_ns;
    progress($sformatf("last header near %0.1f us, holdover due from %0.1f to %0.1f us",
                       last_header / 1000.0, earliest / 1000.0, latest / 1000.0));

    // not before the window
    #(earliest - 10000.0 - $realtime);
    expect_reg(port_reg(1, PORT_LOOP_STATUS), 32'h0, 32'h2, "LOOP_STATUS 1 before 64 ticks of silence");

    // and by its end
    #(latest + 10000.0 - $realtime);
    expect_reg(port_reg(1, PORT_LOOP_STATUS), 32'h2, 32'h2, "LOOP_STATUS 1 after 64 ticks of silence");
    progress("holdover read at the end of the window");
  endtask

  // ---------------------------------------------------------------
  // each reset alone in mid-traffic

  task automatic two_port_traffic(input int loop_window);
    base_config(0);
    provision_port(1, 0, 1);
    provision_port(2, 0, 0);
    pw_setup(0, 1, 32'hFFFF_FFFE, 1, 3);
    pw_setup(1, 2, 32'hFFFF_FFFE, 1, 3);
    loop_setup(1, 0, loop_window, 1, 256, 16);
  endtask

  task automatic relock_all();
    for (int pw = 0; pw < NUM_PW; pw++)
      if (ref_model.pw_enabled[pw]) begin
        pw_disable(pw);
        pw_enable(pw);
      end
  endtask

  // Chip reset; an SPI read starts in the cycle rst_n rises
  task automatic chip_reset_with_access(input realtime length_ns);
    logic [31:0] data;
    u_phy.tolerate_cut = 1;
    u_phy.rx_queue.delete();
    chip_reset(length_ns);
    reg_read(REG_ID, data);
    if (data !== CHIP_ID)
      fail($sformatf("ID read in the first cycle after reset gave %08h", data));
    #(10000.0);
    u_phy.tolerate_cut = 0;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    realtime start;
    watchdog_ns = 10.0e6;
    power_up();
    outputs_checked = 1;
    two_port_traffic(2);
    wait_frames(5.0);
    expect_data_flowing(1, 2);

    // soft reset of each port while the other carries on; the port's
    // framing restarts, so its monitor does too, and its pseudowire relocks
    // by itself
    for (int k = 1; k <= 2; k++) begin
      progress($sformatf("soft reset of port %0d", k));
      start = $realtime;
      ref_model.add_loose(k, start - FRAME_NS, start + 9.0 * FRAME_NS);
      mon_enable[k] = 0;
      reg_write(port_reg(k, PORT_CTRL), port_ctrl_value(1, 0, k == 1, 8'hFF) | 32'h4);
      poll_reg(port_reg(k, PORT_CTRL), 32'h4, 32'h0, 20000.0, $sformatf("PORT_CTRL %0d soft_reset", k));
      ref_model.port_restart(k);
      mon_epoch[k]++;
      mon_enable[k] = 1;
      expect_reg(port_reg(k, PORT_STATUS), 32'h1, 32'h3, $sformatf("PORT_STATUS %0d after its soft reset", k));
      ref_model.skip_frames(k - 1);
      wait_frames(5.0);
      expect_data_flowing(1, 2);
    end

    // a soft reset of an unprovisioned port must still finish
    progress("soft reset of the unprovisioned ports 3 to 8");
    for (int k = 3; k <= 8; k++)
      reg_write(port_reg(k, PORT_CTRL), port_ctrl_value(0, 0, 0, 8'hFF) | 32'h4);
    for (int k = 3; k <= 8; k++) begin
      poll_reg(port_reg(k, PORT_CTRL), 32'h4, 32'h0, 20000.0, $sformatf("PORT_CTRL %0d soft_reset", k));
      expect_reg(port_reg(k, PORT_STATUS), 32'h0, 32'h3, $sformatf("PORT_STATUS %0d after its soft reset", k));
    end

    first_header_after_reset();

    // loop reset: nominal word until the loop relocks
    progress("soft reset of the recovery loop");
    reg_write(REG_GLOBAL_CTRL, 32'h8);
    poll_reg(REG_GLOBAL_CTRL, 32'h8, 32'h0, 20000.0, "GLOBAL_CTRL loop_reset");
    expect_reg(port_reg(1, PORT_NCO_FREQ), NCO_E1, 32'hFFFF_FFFF, "NCO_FREQ 1 after the loop reset");

    // depacketizer reset: the frame in progress is dropped
    progress("soft reset of the depacketizer");
    start = $realtime;
    ref_model.add_rx_void(start - 10000.0, start + 40000.0);
    reg_write(REG_GLOBAL_CTRL, 32'h4);
    poll_reg(REG_GLOBAL_CTRL, 32'h4, 32'h0, 30000.0, "GLOBAL_CTRL depkt_reset");

    // with the receive clock stopped the MII side never acknowledges
    progress("soft reset of the depacketizer with mii_rx_clk stopped");
    u_phy.rx_clock_run = 0;
    ref_model.add_rx_void($realtime - 10000.0, $realtime + 60000.0);
    reg_write(REG_GLOBAL_CTRL, 32'h4);
    #(5000.0);
    expect_reg(REG_GLOBAL_CTRL, 32'h4, 32'h4, "GLOBAL_CTRL depkt_reset with mii_rx_clk stopped");
    u_phy.rx_clock_run = 1;
    poll_reg(REG_GLOBAL_CTRL, 32'h4, 32'h0, 30000.0, "GLOBAL_CTRL depkt_reset");
    wait_frames(3.0);
    expect_data_flowing(1, 2);

    // packetizer reset: no frame may be cut on the MII
    progress("soft reset of the packetizer");
    start = $realtime;
    for (int k = 1; k <= 2; k++)
      ref_model.add_loose(k, start - FRAME_NS, start + 10.0 * FRAME_NS);
    reg_write(REG_GLOBAL_CTRL, 32'h2);
    poll_reg(REG_GLOBAL_CTRL, 32'h2, 32'h0, 50000.0, "GLOBAL_CTRL pkt_reset");

    // and with the transmit clock stopped it waits for it
    progress("soft reset of the packetizer with mii_tx_clk stopped");
    u_phy.tx_clock_run = 0;
    reg_write(REG_GLOBAL_CTRL, 32'h2);
    #(5000.0);
    expect_reg(REG_GLOBAL_CTRL, 32'h2, 32'h2, "GLOBAL_CTRL pkt_reset with mii_tx_clk stopped");
    u_phy.tx_clock_run = 1;
    poll_reg(REG_GLOBAL_CTRL, 32'h2, 32'h0, 50000.0, "GLOBAL_CTRL pkt_reset");
    for (int pw = 0; pw < 2; pw++)
      ref_model.skip_frames(pw);
    relock_all();
    wait_frames(5.0);
    expect_data_flowing(1, 2);

    // chip reset in mid-traffic, then everything again
    progress("chip reset in mid-traffic");
    chip_reset_with_access(200.0);
    expect_reg(port_reg(1, PORT_CTRL), 32'h0000_FF00, 32'hFFFF_FFFF, "PORT_CTRL 1 after reset");
    expect_reg(pw_reg(0, PW_CTRL), 32'h0, 32'hFFFF_FFFF, "PW_CTRL 0 after reset");
    expect_reg(REG_LOCAL_MAC_LO, 32'h0, 32'hFFFF_FFFF, "LOCAL_MAC_LO after reset");
    two_port_traffic(0);
    wait_frames(5.0);
    expect_data_flowing(1, 2);
  endtask

  // ---------------------------------------------------------------
  // resets at their minimum length from a random start

  // The shortest chip reset from the random power-up state, with an SPI
  // read starting in the cycle rst_n rises
  task automatic reset_from_random_start();
    logic [31:0] data;
    u_phy.tolerate_cut = 1;
    u_phy.check_enable = 0;
    progress("minimum chip reset from a random start");
    chip_reset(200.0);
    reg_read(REG_ID, data);
    if (data !== CHIP_ID)
      fail($sformatf("ID read in the first cycle after reset gave %08h", data));
    #(2000.0);
    u_phy.tolerate_cut = 0;
    u_phy.check_enable = 1;
    outputs_checked = 1;
    two_port_traffic(0);
    wait_frames(5.0);
    expect_data_flowing(1, 2);
  endtask

  task automatic test_reset_start();
    realtime offset;
    realtime predicted;
    realtime effect;
    int frames;
    reset_from_random_start();

    // depacketizer reset at each offset into an arriving frame
    progress("depacketizer resets across an arriving frame");
    for (int i = 0; i < 8; i++) begin
      offset = -400.0 + 200.0 * i + real'($urandom_range(60, 0));
      ref_model.add_rx_void($realtime - 10000.0, $realtime + 30000.0);
      effect = $realtime + 60.0 + 48.0 * u_spi.period_ns;
      u_phy.queue_frame(far_end_packet(0, 40000 + i, 0), effect + offset - 8.0 * 2.0 * u_phy.rx_period_ns, 1, 0);
      reg_write(REG_GLOBAL_CTRL, 32'h4);
      poll_reg(REG_GLOBAL_CTRL, 32'h4, 32'h0, 30000.0, "GLOBAL_CTRL depkt_reset");
    end
    wait_frames(3.0);
    expect_data_flowing(1, 2);

    // packetizer reset at offsets into a frame on its way out
    progress("packetizer resets across a departing frame");
    for (int i = 0; i < 2; i++) begin
      for (int k = 1; k <= 2; k++)
        ref_model.add_loose(k, $realtime - FRAME_NS, $realtime + 3.0 * FRAME_NS);
      frames = u_phy.tx_frames;
      while (u_phy.tx_frames == frames)
        #(100.0);
      predicted = u_phy.last_tx_end + FRAME_NS - 6000.0 + 3000.0 * i + real'($urandom_range(3000, 0));
      #(predicted - $realtime - 60.0 - 48.0 * u_spi.period_ns);
      reg_write(REG_GLOBAL_CTRL, 32'h2);
      poll_reg(REG_GLOBAL_CTRL, 32'h2, 32'h0, 50000.0, "GLOBAL_CTRL pkt_reset");
      for (int pw = 0; pw < 2; pw++)
        ref_model.skip_frames(pw);
    end
    relock_all();
    wait_frames(5.0);
    expect_data_flowing(1, 2);
  endtask

  task automatic test_reset_together();
    reset_from_random_start();

    // every soft reset at once, and the chip reset over them
    progress("all soft resets together, chip reset while they run");
    for (int k = 1; k <= 2; k++)
      mon_enable[k] = 0;
    reg_write(port_reg(2, PORT_CTRL), port_ctrl_value(1, 0, 0, 8'hFF) | 32'h4);
    reg_write(REG_GLOBAL_CTRL, 32'hE);
    chip_reset_with_access(200.0);
    expect_reg(REG_GLOBAL_CTRL, 32'h0, 32'hF, "GLOBAL_CTRL after reset");
    two_port_traffic(0);
    wait_frames(5.0);
    expect_data_flowing(1, 2);

    // shortest chip reset at an offset into a departing frame
    progress("chip reset across a departing frame");
    begin
      int frames;
      frames = u_phy.tx_frames;
      while (u_phy.tx_frames == frames)
        #(100.0);
      #(FRAME_NS - 6000.0 + real'($urandom_range(6000, 0)));
      chip_reset_with_access(200.0);
      two_port_traffic(0);
      wait_frames(5.0);
      expect_data_flowing(1, 2);
    end
  endtask

  // ---------------------------------------------------------------
  // ordering cases of the jitter-buffer models

  // Time from a header or commit at the pins to the cycle in which the
  // chip checks it, as seen in simulation; the sweeps below cover the
  // spread around these values
  localparam realtime HEADER_LAG_NS = 230.0;
  localparam realtime COMMIT_LAG_NS = 220.0;

  // Sequence number that maps a locked pseudowire's packet onto a frame
  function automatic int seq_for_frame(int pw, int first);
    rx_guess g;
    g = ref_model.guess[pw][0];
    return (g.seq_ref + (first - g.f_ref) / ref_model.pw_fpp(pw)) & 'hFFFF;
  endfunction

  // Start an SPI write so that it takes effect at the given time
  task automatic write_at(input int addr, input logic [31:0] data, input realtime effect);
    #(effect - 60.0 - 47.5 * u_spi.period_ns - $realtime);
    reg_write(addr, data);
  endtask

  // Soft-reset a port and restart its monitor, keeping its data checked
  // from the second frame after the reset on
  task automatic port_soft_reset(input int port, input realtime effect);
    ref_model.add_loose(port, effect - FRAME_NS, effect + 2.0 * FRAME_NS);
    ref_model.add_port_down(port, effect - HEADER_LAG_NS, effect - HEADER_LAG_NS + 32.0 * clk_period_ns);
    mon_enable[port] = 0;
    write_at(port_reg(port, PORT_CTRL), port_ctrl_value(1, 0, 0, 8'hFF) | 32'h4, effect);
    poll_reg(port_reg(port, PORT_CTRL), 32'h4, 32'h0, 20000.0, $sformatf("PORT_CTRL %0d soft_reset", port));
    ref_model.port_restart(port);
    mon_epoch[port]++;
    mon_enable[port] = 1;
  endtask

  // Port 3 steers its loop from pw 2 with kp 256 and ki 0, so that after
  // the loop has taken its reference from one arrival, NCO_FREQ lies below
  // NCO_NOMINAL by the next arrival's delay against it. Each round takes the
  // port down after the take of frame 1, soft-resets it while it is idle and
  // provisions it again, with the header of a packet of pw 2 checked near
  // the first take. That packet has a bad FCS, so that the pseudowire stays
  // unlocked, and a good one follows 10 us later. Both are placed on the
  // restarted frame count, and the second arrives about 21 bits later
  // (5,300 steps). A packet placed on the count from before the reset
  // measures a whole frame less, which the loop limits to 32,767 steps.
  localparam int RESTART_FIRST_OFFSET = 19;
  localparam int RESTART_OFFSETS = 6;

  task automatic first_header_after_reset();
    logic [31:0] data;
    byte_queue_t bad_packet;
    realtime header_time;
    realtime provision_time;
    int seq;
    int offset;
    int below;
    progress("port 3 soft reset while idle, then a header near its first take");
    ref_model.add_loose(3, $realtime, 1.0e18);
    u_phy.route[2] = -1;
    pw_setup(2, 3, 32'hFFFF_FFFE, 1, 4);
    reg_write(port_reg(3, PORT_CTRL), port_ctrl_value(1, 0, 1, 8'hFF));
    loop_setup(3, 2, 0, 1, 256, 0);
    provision_time = $realtime;
    seq = 100;
    for (int i = 0; i < RESTART_OFFSETS; i++) begin
      offset = RESTART_FIRST_OFFSET + i;

      // take the port down once frame 1 is taken, and reset it while idle
      #(provision_time + 122000.0 - $realtime);
      pw_disable(2);
      reg_write(port_reg(3, PORT_CTRL), port_ctrl_value(0, 0, 1, 8'hFF));
      poll_reg(port_reg(3, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS, "PORT_STATUS 3 state");
      reg_write(port_reg(3, PORT_CTRL), port_ctrl_value(0, 0, 1, 8'hFF) | 32'h4);
      poll_reg(port_reg(3, PORT_CTRL), 32'h4, 32'h0, 20000.0, "PORT_CTRL 3 soft_reset");
      pw_enable(2);

      // Place the header on an edge of mii_rx_clk well inside a clk period,
      // and the provisioning write on a fixed phase of clk, so that both
      // reach the core in a known cycle in every round.
      header_time = rx_rise + $ceil(($realtime + 20000.0 - rx_rise) / u_phy.rx_period_ns) * u_phy.rx_period_ns;
      while (clk_phase(header_time) < 0.25 || clk_phase(header_time) > 0.75)
        header_time += u_phy.rx_period_ns;

      // send the two packets and provision the port between them
      bad_packet = far_end_packet(2, seq, 0);
      bad_packet[30] = ~bad_packet[30];
      ref_model.add_rx_void(header_time - 4000.0, header_time);
      u_phy.inject_with_header_at(bad_packet, header_time);
      u_phy.inject_with_header_at(far_end_packet(2, seq + 1, 0), header_time + 10000.0);
      seq += 2;
      write_at(port_reg(3, PORT_CTRL), port_ctrl_value(1, 0, 1, 8'hFF),
               clk_edge_before(header_time) + (real'(offset) + 0.5) * clk_measured_ns());
      provision_time = $realtime;

      // compare the two arrivals
      #(header_time + 20000.0 - $realtime);
      reg_read(port_reg(3, PORT_NCO_FREQ), data);
      below = int'(NCO_E1 - data);
      progress($sformatf("provisioned %0d cycles after the header: NCO_FREQ 3 %0d below nominal", offset, below));
      if (below < 0 || below > 16384)
        fail($sformatf("port 3 NCO_FREQ %0d, %0d below nominal, after a restart with the header %0d cycles before the provisioning",
                       data, below, offset));
    end

    first_header_after_provisioning(provision_time, seq);

    // take port 3 down for the rest of the run
    pw_disable(2);
    reg_write(port_reg(3, PORT_CTRL), port_ctrl_value(0, 0, 0, 8'hFF));
    poll_reg(port_reg(3, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS, "PORT_STATUS 3 state");
    u_phy.route[2] = 2;
  endtask

  // Delay of a header sampled at a capture edge against the restarted frame
  // count, in 1/256 bit. Before the line runs the position is frame 0, bit
  // 0. From its start edge the accumulator adds the increment in every
  // cycle, and the line parks on the last bit of the frame before frame 0
  // until the first carry.
  function automatic int restart_units(longint capture, longint start, logic [31:0] increment);
    if (capture <= start)
      return 0;
    return int'(((capture - 1 - start) * longint'(increment)) >>> 24) - 256;
  endfunction

  // clk cycles from the first clk edge after a header at the pins to the
  // edge that ends the depacketizer's check of the port state, on a quiet
  // chip. The position is sampled four cycles later.
  localparam int HEADER_CHECK_CYCLES = POSITION_LAG_CYCLES - 4;

  // A header checked in the cycle of the port's start can be sampled one
  // cycle early, as the first take meets it, and the ports that stay up can
  // move a check by a cycle with a take: 16 steps cover three cycles.
  localparam int RESTART_TOLERANCE = 16;

  // Port 3 is taken down after the take of its frame 1 and provisioned
  // again without a soft reset, with its loop off while it is down, so that
  // the line starts at NCO_NOMINAL. The write is placed so that the header
  // of the bad packet is checked in the first, second and third cycle in
  // which the provisioned bit is set. The port accepts it only from the
  // cycle after its restart edge, which is the cycle before its line starts.
  // An accepted header must be placed on the restarted frame count, so
  // NCO_FREQ lies below nominal by the second header's delay against the
  // first, as the line pins give it. Otherwise the second packet sets the
  // reference and NCO_FREQ reads nominal.
  task automatic first_header_after_provisioning(input realtime provision_time, inout int seq);
    logic [31:0] data;
    byte_queue_t bad_packet;
    realtime header_time;
    realtime second_time;
    longint header_edge;
    longint second_edge;
    longint start;
    bit accepted;
    int expected;
    int below;
    // Keep ports 1 and 2's packets off the MII, so that nothing ahead of
    // the two packets moves their checks by a cycle
    progress("port 3 provisioned again without a soft reset, a header checked in each of its first three cycles");
    u_phy.loop_enable = 0;
    for (int cycle = 1; cycle <= 3; cycle++) begin
      #(provision_time + 122000.0 - $realtime);
      pw_disable(2);
      reg_write(port_reg(3, PORT_CTRL), port_ctrl_value(0, 0, 0, 8'hFF));
      poll_reg(port_reg(3, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS, "PORT_STATUS 3 state");
      pw_enable(2);

      header_time = rx_rise + $ceil(($realtime + 20000.0 - rx_rise) / u_phy.rx_period_ns) * u_phy.rx_period_ns;
      while (clk_phase(header_time) < 0.25 || clk_phase(header_time) > 0.75)
        header_time += u_phy.rx_period_ns;
      second_time = header_time + 250.0 * u_phy.rx_period_ns;
      while (clk_phase(second_time) < 0.25 || clk_phase(second_time) > 0.75)
        second_time += u_phy.rx_period_ns;
      bad_packet = far_end_packet(2, seq, 0);
      bad_packet[30] = ~bad_packet[30];
      ref_model.add_rx_void(header_time - 4000.0, header_time);
      u_phy.inject_with_header_at(bad_packet, header_time);
      u_phy.inject_with_header_at(far_end_packet(2, seq + 1, 0), second_time);
      seq += 2;

      // set the provisioned bit at the edge a given number of cycles before
      // the end of the header check
      header_edge = cycle_at(clk_edge_before(header_time)) + 1;
      second_edge = cycle_at(clk_edge_before(second_time)) + 1;
      watch_line(3, 0);
      write_at(port_reg(3, PORT_CTRL), port_ctrl_value(1, 0, 1, 8'hFF),
               cycle_time(header_edge + HEADER_CHECK_CYCLES - cycle) + 0.5 * clk_measured_ns());
      provision_time = $realtime;
      #(header_time + 20000.0 - $realtime);

      // the line's first falling edge, at the start of bit 1, gives its start edge
      start = fall_cycle[0] - 1 - ((longint'(1) << 33) + longint'(NCO_E1) - 1) / longint'(NCO_E1);
      watch_port = 0;
      accepted = header_edge + HEADER_CHECK_CYCLES >= start;
      expected = accepted ? restart_units(second_edge + POSITION_LAG_CYCLES, start, NCO_E1)
                            - restart_units(header_edge + POSITION_LAG_CYCLES, start, NCO_E1) : 0;
      reg_read(port_reg(3, PORT_NCO_FREQ), data);
      below = int'(NCO_E1 - data);
      progress($sformatf("header checked in cycle %0d after provisioning (edge %0d), %0s, line started at edge %0d: NCO_FREQ 3 %0d below nominal, %0d expected",
                         cycle, header_edge + HEADER_CHECK_CYCLES, accepted ? "accepted" : "discarded", start, below, expected));
      if (below > expected + RESTART_TOLERANCE || below < expected - RESTART_TOLERANCE)
        fail($sformatf("port 3 NCO_FREQ %0d below nominal, a correct reference gives %0d, with the header checked in cycle %0d after provisioning",
                       below, expected, cycle));
    end
    u_phy.loop_enable = 1;
  endtask

  task automatic test_ordering();
    realtime header_time;
    realtime commit_time;
    int seq;
    int first;
    longint played;
    power_up();
    outputs_checked = 1;
    base_config(0);
    provision_port(1, 0, 0);
    provision_port(3, 0, 0);
    pw_setup(0, 1, 32'h0000_FFFE, 1, 4);
    pw_setup(1, 1, 32'hFFFF_0000, 2, 4);
    pw_setup(2, 3, 32'hFFFF_FFFE, 1, 4);
    progress("pw 0 and pw 1 on port 1, pw 2 on port 3");
    wait_frames(6.0);
    expect_data_flowing(1, 1);
    expect_data_flowing(3, 3);

    // disable and enable between the last write and the commit
    progress("pw 0 disabled and enabled again inside a long packet");
    header_time = $realtime + 20000.0;
    seq = seq_for_frame(0, mon_frame[1] + 6);
    u_phy.inject_with_header_at(far_end_packet(0, seq, 1200), header_time);
    #(header_time + 3000.0 - $realtime);
    pw_disable(0);
    pw_enable(0);
    expect_reg(pw_reg(0, PW_STATUS), 32'h0, 32'h1, "PW_STATUS 0 after the disable inside a packet");
    #(header_time + u_phy.frame_ns(1264) - $realtime);

    // A disable that takes effect in the cycle of a commit, swept over 16
    // cycles. Pw 0 gets no other packets, so it is unlocked at every header
    // and its timeslots must play idle throughout. Each packet may or may
    // not commit, so the model counts it either way.
    progress("pw 0 disabled in the cycles around a commit");
    u_phy.route[0] = -1;
    wait_frames(0.2);
    pw_disable(0);
    pw_enable(0);
    for (int i = 0; i < 16; i++) begin
      header_time = $realtime + 8000.0;
      commit_time = header_time + u_phy.frame_ns(64) - real'(8 + 22) * 2.0 * u_phy.rx_period_ns;
      u_phy.inject_with_header_at(far_end_packet(0, 500 + i, 0), header_time);
      ref_model.add_rx_void(commit_time - u_phy.frame_ns(64) - u_phy.rx_period_ns,
                            commit_time - u_phy.frame_ns(64) + u_phy.rx_period_ns);
      write_at(pw_reg(0, PW_CTRL), pw_ctrl_value(0, 1, 1, 4),
               commit_time + COMMIT_LAG_NS + real'(i - 8) * clk_period_ns);
      pw_enable(0);
    end
    expect_reg(pw_reg(0, PW_STATUS), 32'h0, 32'h1, "PW_STATUS 0 after the disables at commits");
    u_phy.route[0] = 0;

    // port soft reset between the last write and the commit
    progress("port 3 soft reset inside a long packet");
    header_time = $realtime + 20000.0;
    seq = seq_for_frame(2, mon_frame[3] + 6);
    u_phy.inject_with_header_at(far_end_packet(2, seq, 1200), header_time);
    port_soft_reset(3, header_time + 5000.0);

    // header check while the port is in soft reset, in the middle of its
    // 32 cycles, once the long packet has gone by
    progress("header of pw 2 while port 3 is in soft reset");
    header_time += u_phy.frame_ns(1264) + 10000.0;
    u_phy.inject_with_header_at(far_end_packet(2, ref_model.tx_seq_next[2], 0), header_time);
    port_soft_reset(3, header_time + HEADER_LAG_NS - 16.0 * clk_period_ns);

    // Port soft reset with frames committed ahead of playout, and no
    // packets after it. The frame count restarted at the last reset, so
    // those frames sit in the slots that the next count reaches first.
    wait_frames(2.0);
    progress("port 3 soft reset with frames waiting, then no packets");
    u_phy.route[2] = -1;
    port_soft_reset(3, $realtime + 6000.0);
    wait_frames(2.0);
    played = mon_good_bytes[3];
    wait_frames(5.0);
    if (mon_good_bytes[3] != played)
      fail($sformatf("port 3 played %0d data bytes after its reset with no packets", mon_good_bytes[3] - played));
    expect_reg(pw_reg(2, PW_STATUS), 32'h0, 32'h1, "PW_STATUS 2 after the reset without packets");
    u_phy.route[2] = 2;

    // deprovisioning during a payload, with pw 2's packet right behind it
    progress("port 1 deprovisioned during a payload of pw 1");
    header_time = $realtime + 20000.0;
    first = mon_frame[1] + 6;
    first += (first - ref_model.guess[1][0].f_ref) & 1;
    u_phy.inject_with_header_at(far_end_packet(1, seq_for_frame(1, first), 0), header_time);
    u_phy.inject_with_header_at(far_end_packet(2, ref_model.tx_seq_next[2], 0),
                                header_time + u_phy.frame_ns(64) + 24.0 * u_phy.rx_period_ns);
    ref_model.add_loose(1, header_time - FRAME_NS, 1.0e18);
    write_at(port_reg(1, PORT_CTRL), port_ctrl_value(0, 0, 0, 8'hFF), header_time + HEADER_LAG_NS + 1200.0);
    poll_reg(port_reg(1, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS + 300000.0, "PORT_STATUS 1 state");
    mon_enable[1] = 0;
    wait_frames(3.0);
    expect_data_flowing(3, 3);

    progress("checking counters");
    check_rx_counters(0);
  endtask

  // ---------------------------------------------------------------
  // four-state check of the control outputs

  task automatic test_xcheck();
    power_up();
    outputs_checked = 1;
    progress("outputs after reset");
    #(2000.0);
    two_port_traffic(0);
    wait_frames(4.0);
    bist_start = 1;
    #(100.0);
    bist_start = 0;
    wait_bist_done(70000.0, "by pin");
  endtask
