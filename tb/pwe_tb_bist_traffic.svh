// BIST started under traffic

  // Frames that the PHY accepted and the length of the last one, from the
  // destination address to the FCS
  int bist_frames_seen;
  int bist_frame_bytes;
  logic [7:0] bist_frame_cw_byte;
  realtime bist_frame_start;
  logic [7:0] bist_played[32];
  bit bist_captured;

  // Keep what the PHY captured each time it accepts a frame
  task automatic watch_accepted_frames(input realtime from_ns, input realtime until_ns);
    int seen;
    if (from_ns > $realtime)
      #(from_ns - $realtime);
    seen = u_phy.tx_frames;
    while ($realtime < until_ns) begin
      #(100.0);
      if (u_phy.tx_frames != seen) begin
        seen = u_phy.tx_frames;
        bist_frames_seen++;
        bist_frame_bytes = u_phy.capture.size() - 8;
        bist_frame_cw_byte = u_phy.capture[8 + 18];
        bist_frame_start = u_phy.capture_start;
      end
    end
  endtask

  // Read one whole E1 frame from the line pins, from its sync on
  task automatic capture_line_frame(input int port, output logic [7:0] bytes[32]);
    foreach (bytes[i])
      bytes[i] = '0;
    do
      @(posedge line_tx_clk[port - 1]);
    while (line_tx_sync[port - 1] !== 1'b1);
    for (int bit_number = 0; bit_number < E1_BITS; bit_number++) begin
      if (bit_number > 0)
        @(posedge line_tx_clk[port - 1]);
      bytes[bit_number / 8][7 - bit_number % 8] = line_tx_data[port - 1];
    end
  endtask

  task automatic test_bist_traffic();
    logic [31:0] data;
    realtime frame_on;
    realtime pulse;
    realtime bist_begin;
    realtime bist_end;
    realtime rx_sync;
    realtime take;
    realtime bist_write;
    int frames_before;
    int rejected_before;
    int started;
    int idle_before;
    int idle_slots;

    power_up();
    outputs_checked = 1;
    base_config(0);

    // leave bist_done high, so that its fall marks the next start
    progress("BIST by pin at idle");
    bist_start = 1;
    #(100.0);
    bist_start = 0;
    wait_bist_done(70000.0, "at idle");

    // port 2 starts its line 99 us after a receive sync, so that its takes
    // fall about 30 us before its packets leave
    provision_port(1, 0, 0);
    @(posedge line_rx_sync[1]);
    rx_sync = $realtime;
    line_t1[2] = 0;
    mon_t1[2] = 0;
    write_at(port_reg(2, PORT_CTRL), port_ctrl_value(1, 0, 0, 8'hB3), rx_sync + 99000.0);
    ref_model.port_restart(2);
    mon_epoch[2]++;
    mon_enable[2] = 1;

    // ---------------------------------------------------------------
    // a start while a frame of 248 payload bytes is on the MII

    // the far end drops pw 0, so port 1 plays idle throughout
    u_phy.route[0] = -1;
    pw_setup(0, 1, 32'hFFFF_FFFE, 8, 12);
    progress("pw 0 sends eight frames of 31 timeslots per packet");

    // pulse the pin 6 us into the frame, inside its payload
    @(posedge mii_tx_en);
    frame_on = $realtime;
    #(6000.0);
    if (mii_tx_en !== 1'b1)
      fail("the frame of pw 0 ended within 6 us");
    frames_before = u_phy.tx_frames;
    rejected_before = u_phy.tx_rejected;
    bist_frames_seen = 0;
    pulse = $realtime;
    bist_start = 1;
    #(100.0);
    bist_start = 0;
    progress($sformatf("bist_start pulsed %0.2f us into the frame", (pulse - frame_on) / 1000.0));

    fork
      watch_accepted_frames(pulse, pulse + 150000.0);
    join_none

    // BIST starts once the frame's last byte has gone to the MII side
    while (bist_done !== 1'b0 && $realtime - pulse < 40000.0)
      #(10.0);
    if (bist_done !== 1'b0) begin
      fail("BIST did not start within 40 us of the pin");
      return;
    end
    bist_begin = $realtime;
    progress($sformatf("BIST started %0.2f us after the pin", (bist_begin - pulse) / 1000.0));
    ref_model.add_loose(1, bist_begin, bist_begin + 100.0 * FRAME_NS);

    // no frame starts while BIST runs
    started = 0;
    while (bist_done !== 1'b1 && $realtime - bist_begin < 70000.0) begin
      @(posedge mii_tx_en or posedge bist_done);
      if (mii_tx_en === 1'b1 && bist_done !== 1'b1)
        started++;
    end
    bist_end = $realtime;
    if (bist_done !== 1'b1)
      fail("BIST under a frame not done 70 us after its start");
    else if (bist_fail !== 1'b0)
      fail("BIST under a frame failed");
    else
      progress($sformatf("BIST ran %0.2f us", (bist_end - bist_begin) / 1000.0));
    ref_model.bist_end(bist_end);
    if (started != 0)
      fail($sformatf("%0d frames started on the MII while BIST ran", started));

    // the frame under way reached the PHY whole, with a good FCS
    if (u_phy.tx_rejected != rejected_before)
      fail($sformatf("the PHY rejected %0d frames around the BIST start", u_phy.tx_rejected - rejected_before));
    if (u_phy.tx_frames != frames_before + 1 || bist_frames_seen != 1)
      fail($sformatf("%0d frames accepted by the PHY during the BIST, expected the one under way", u_phy.tx_frames - frames_before));
    else if (bist_frame_bytes != 274)
      fail($sformatf("the frame under way has %0d bytes, expected 274", bist_frame_bytes));
    else
      progress($sformatf("the frame under way ended whole, %0d bytes with a good FCS", bist_frame_bytes));

    // ---------------------------------------------------------------
    // a start while mii_tx_clk is stopped 6 us into a frame: BIST waits for
    // the clock, then starts once the frame has been built, and the frame
    // ends whole

    @(posedge mii_tx_en);
    frame_on = $realtime;
    #(6000.0);
    if (mii_tx_en !== 1'b1)
      fail("the next frame of pw 0 ended within 6 us");
    u_phy.tx_clock_run = 0;
    frames_before = u_phy.tx_frames;
    rejected_before = u_phy.tx_rejected;
    bist_frames_seen = 0;
    bist_start = 1;
    #(100.0);
    bist_start = 0;
    progress("bist_start pulsed with mii_tx_clk stopped 6 us into a frame");
    #(30000.0);
    if (bist_done !== 1'b1)
      fail("BIST started while mii_tx_clk was stopped in a frame");
    expect_reg(REG_GLOBAL_CTRL, 32'h1, 32'h1, "GLOBAL_CTRL bist_start while BIST waits for mii_tx_clk");
    expect_reg(REG_GLOBAL_STATUS, 32'h0, 32'h1, "GLOBAL_STATUS BIST not running while it waits for mii_tx_clk");
    pulse = $realtime;
    fork
      watch_accepted_frames(pulse, pulse + 150000.0);
    join_none
    u_phy.tx_clock_run = 1;
    while (bist_done !== 1'b0 && $realtime - pulse < 40000.0)
      #(10.0);
    if (bist_done !== 1'b0) begin
      fail("BIST did not start within 40 us of mii_tx_clk running again");
      return;
    end
    bist_begin = $realtime;
    progress($sformatf("BIST started %0.2f us after mii_tx_clk ran again", (bist_begin - pulse) / 1000.0));
    ref_model.add_loose(1, frame_on, bist_begin + 100.0 * FRAME_NS);
    wait_bist_done(70000.0, "after mii_tx_clk ran again");
    ref_model.bist_end($realtime);
    if (u_phy.tx_rejected != rejected_before)
      fail($sformatf("the PHY rejected %0d frames around the stopped clock", u_phy.tx_rejected - rejected_before));
    if (u_phy.tx_frames != frames_before + 1 || bist_frames_seen != 1)
      fail($sformatf("%0d frames accepted by the PHY around the stopped clock, expected the one under way",
                     u_phy.tx_frames - frames_before));
    else if (bist_frame_bytes != 274)
      fail($sformatf("the frame under way has %0d bytes, expected 274", bist_frame_bytes));
    else
      progress($sformatf("the frame under way ended whole after the stop, %0d bytes with a good FCS", bist_frame_bytes));
    pw_disable(0);

    // ---------------------------------------------------------------
    // a take while BIST runs, on a pseudowire that plays data

    pw_setup(1, 2, 32'hFFFF_FFFE, 1, 4);
    progress("pw 1 plays all 31 timeslots of port 2");
    wait_frames(6.0);
    expect_data_flowing(2, 2);

    wait_take(2);
    take = mon_last_take[2] + FRAME_NS;
    bist_write = take - 20000.0;
    reg_read(port_reg(2, PORT_IDLE_FRAMES), data);
    idle_before = int'(data[15:0]);
    for (int k = 1; k <= 8; k++)
      ref_model.add_loose(k, bist_write - FRAME_NS, bist_write + 4.0 * FRAME_NS);
    ref_model.add_rx_void(bist_write - 10000.0, bist_write + 40000.0);
    bist_frames_seen = 0;
    write_at(REG_GLOBAL_CTRL, 32'h1, bist_write);
    progress($sformatf("BIST written %0.2f us before the take of port 2", (take - bist_write) / 1000.0));
    bist_captured = 0;
    fork
      begin
        capture_line_frame(2, bist_played);
        bist_captured = 1;
      end
      watch_accepted_frames(take, take + FRAME_NS);
    join_none

    // the take is counted, and the pseudowire shows it
    #(take + 8000.0 - $realtime);
    reg_read(port_reg(2, PORT_IDLE_FRAMES), data);
    if (int'(data[15:0]) != idle_before + 1)
      fail($sformatf("IDLE_FRAMES of port 2 reads %0d after the take during BIST, %0d before it",
                     data[15:0], idle_before));
    else
      progress("IDLE_FRAMES of port 2 counts the take during BIST");
    expect_reg(pw_reg(1, PW_STATUS), 32'h2, 32'h2, "PW_STATUS 1 idle bit after the take during BIST");
    wait_bist_done(70000.0, "over a take");
    ref_model.bist_end($realtime);
    for (int k = 1; k <= 8; k++)
      ref_model.add_loose(k, bist_write, $realtime + 4.0 * FRAME_NS);

    // the packet held by BIST leaves after its end and may lock pw 1, so the
    // receive model is told of BIST up to that end only
    ref_model.add_rx_void(bist_write, $realtime);

    // the frame taken while BIST runs plays the idle pattern
    wait (bist_captured);
    idle_slots = 0;
    for (int ts = 1; ts < 32; ts++)
      if (bist_played[ts] == 8'hB3)
        idle_slots++;
    if (idle_slots != 31)
      fail($sformatf("the frame taken during BIST plays B3 in %0d of 31 timeslots (ts 1 %02h, ts 31 %02h)",
                     idle_slots, bist_played[1], bist_played[31]));
    else
      progress("the frame taken during BIST plays B3 in all 31 timeslots");

    // the first packet after BIST carries R 1
    while (bist_frames_seen == 0 && $realtime < take + FRAME_NS)
      #(1000.0);
    if (bist_frames_seen == 0)
      fail("no packet of pw 1 within a frame of the take");
    else if (bist_frame_start > take + 90000.0)
      fail($sformatf("the first packet after the take left %0.1f us after it, too late to show its R bit",
                     (bist_frame_start - take) / 1000.0));
    else if (bist_frame_cw_byte[2] !== 1'b1)
      fail($sformatf("the first packet after the take, %0.1f us after it, carries R 0",
                     (bist_frame_start - take) / 1000.0));
    else
      progress($sformatf("the first packet after the take, %0.1f us after it, carries R 1",
                         (bist_frame_start - take) / 1000.0));

    // pw 1 relocks by itself and plays again
    wait_frames(5.0);
    expect_data_flowing(2, 2);
    expect_reg(pw_reg(1, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 1 locked after BIST");
  endtask
