// Port soft reset under gathering, packetizer soft reset during BIST

  // payload check state per pseudowire and port
  bit ring_watch[NUM_PW] = '{default: 1'b0};
  int ring_next_frame[NUM_PW] = '{default: -1};
  int ring_next_seq[NUM_PW] = '{default: -1};
  int ring_report[NUM_PW] = '{default: 0};
  int ring_checked[NUM_PW] = '{default: 0};
  int ring_lost_frame[1:8] = '{default: -1};

  // Start of a line frame of a port, from the last start that its driver
  // reported and the line rate
  function automatic realtime ring_frame_start(int port, int frame);
    int last;
    last = ref_model.line_frame_last[port];
    return ref_model.line_frame_time[port * (1 << 20) + last]
           + real'(frame - last) * FRAME_NS / (1.0 + line_ppm[port] * 1.0e-6);
  endfunction

  task automatic ring_wait_until(input realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // Check every packet that the PHY kept for a watched pseudowire. Each
  // payload frame must be one whole line frame, and the frames must follow
  // on from the pseudowire's last packet. Only the port's lost frame, the
  // one in progress at a reset, may be left out.
  function automatic void ring_check_packets();
    byte_queue_t bytes;
    logic [31:0] word;
    logic [31:0] usable;
    int pw;
    int port;
    int seq;
    int at;
    int first_ts;
    int frame;
    int expected;
    string frames;
    bit broken;

    while (u_phy.kept_tx.size() != 0) begin
      bytes = u_phy.kept_tx.pop_front();
      word = {bytes[14], bytes[15], bytes[16], bytes[17]};
      pw = ref_model.pw_of_tx_label(word[31:12]);
      if (pw < 0 || !ring_watch[pw])
        continue;
      port = ref_model.pw_port(pw);
      usable = ref_model.pw_usable(pw);
      seq = int'({bytes[20], bytes[21]});
      at = 22;
      first_ts = 0;
      while (!usable[first_ts])
        first_ts++;

      if (ring_next_seq[pw] >= 0 && seq != ring_next_seq[pw])
        fail($sformatf("pw %0d: sequence number %0d, expected %0d", pw, seq, ring_next_seq[pw]));
      ring_next_seq[pw] = (seq + 1) & 'hFFFF;

      // each payload frame against the line pattern
      broken = 0;
      frames = "";
      for (int j = 0; j < ref_model.pw_fpp(pw) && !broken; j++) begin
        frame = pattern_frame(port - 1, first_ts, bytes[at]);
        for (int ts = 1; ts < 32; ts++) begin
          if (!usable[ts])
            continue;
          if (bytes[at] !== line_pattern(port - 1, ts, frame)) begin
            expected = (ring_next_frame[pw] >= 0) ? ring_next_frame[pw] & 255 : frame;
            fail($sformatf("pw %0d seq %0d: payload frame %0d is no line frame, timeslot %0d is %02h where line frame %0d sent %02h",
                           pw, seq, j, ts, bytes[at], expected, line_pattern(port - 1, ts, expected)));
            broken = 1;
            break;
          end
          at++;
        end
        if (broken)
          break;
        if (ring_next_frame[pw] >= 0) begin
          expected = ring_next_frame[pw] & 255;
          if (expected == (ring_lost_frame[port] & 255) && frame == ((expected + 1) & 255))
            expected = frame;
          if (frame != expected) begin
            fail($sformatf("pw %0d seq %0d: payload frame %0d is line frame %0d, expected %0d",
                           pw, seq, j, frame, expected));
            broken = 1;
          end
        end
        frames = $sformatf("%s %0d", frames, frame);
        ring_next_frame[pw] = frame + 1;
      end
      ring_checked[pw]++;
      if (broken) begin
        ring_next_frame[pw] = -1;
      end
      else if (ring_report[pw] > 0) begin
        progress($sformatf("pw %0d seq %0d carries line frames%s (modulo 256)", pw, seq, frames));
        ring_report[pw]--;
      end
    end
  endfunction

  task automatic test_port_reset_ring();
    int first_frame[1:8];
    int lost;
    int frame;
    int checked;
    realtime effect;
    realtime bist_effect;
    watchdog_ns = $realtime + 8.0e6;
    power_up();
    outputs_checked = 1;
    base_config(0);

    // Only the transmit side is checked, so nothing comes back
    u_phy.loop_enable = 0;
    u_phy.keep_tx = 1;

    // pw 0 on port 1 with every timeslot and three frames per packet, pws 1
    // to 4 on port 2 with five timeslots and five frames each
    progress("pseudowires set up, port 1 with one, port 2 with four");
    for (int pw = 0; pw <= 4; pw++) begin
      reg_write(pw_reg(pw, PW_TS_MASK), (pw == 0) ? 32'hFFFF_FFFE : 32'h3E << (5 * (pw - 1)));
      reg_write(pw_reg(pw, PW_TX_LABEL), {12'd0, tx_label(pw)});
      reg_write(pw_reg(pw, PW_RX_LABEL), {12'd0, rx_label(pw)});
      reg_write(pw_reg(pw, PW_CTRL), pw_ctrl_value(0, (pw == 0) ? 1 : 2, (pw == 0) ? 3 : 5, 8));
      ring_watch[pw] = 1;
    end

    // Provision both ports and enable the pseudowires early in one frame,
    // so that the ports' first whole frames go to ring frame 0 and each
    // pseudowire gathers from ring frame 1 on
    frame = ref_model.line_frame_last[1] + 1;
    ring_wait_until(ring_frame_start(1, frame) + 15000.0);
    provision_port(1, 0, 0);
    provision_port(2, 0, 0);
    for (int port = 1; port <= 2; port++)
      first_frame[port] = ref_model.line_frame_last[port] + 1;
    for (int pw = 0; pw <= 4; pw++)
      pw_enable(pw);
    progress($sformatf("ports 1 and 2 provisioned, their first frames are %0d and %0d",
                       first_frame[1], first_frame[2]));

    // Case A: soft reset of port 1 halfway through the second frame of a
    // packet, after the ring has come round once
    lost = first_frame[1] + 17;
    effect = ring_frame_start(1, lost) + 0.5 * FRAME_NS;
    ring_wait_until(effect - 10000.0);
    ring_check_packets();
    progress($sformatf("soft reset of port 1 halfway through line frame %0d, packet %0d to %0d",
                       lost, lost - 1, lost + 1));
    ring_lost_frame[1] = lost;
    ring_report[0] = 3;
    ref_model.add_loose(1, effect, effect + 4.0 * FRAME_NS);
    port_soft_reset(1, effect);
    ref_model.skip_frames(0);

    // Case B: the four packets of port 2 that hold ring frame 0 wait
    // behind a stopped mii_tx_clk while port 2 is soft-reset between two
    // frames
    lost = first_frame[2] + 21;
    ring_wait_until(ring_frame_start(2, lost - 1) + 0.5 * FRAME_NS);
    ring_check_packets();
    progress($sformatf("mii_tx_clk stopped before port 2's packets of frames %0d to %0d", lost - 5, lost - 1));
    u_phy.tx_clock_run = 0;
    ring_lost_frame[2] = lost;
    for (int pw = 1; pw <= 4; pw++)
      ring_report[pw] = 2;
    progress($sformatf("soft reset of port 2 at the start of line frame %0d", lost));
    effect = ring_frame_start(2, lost) - 30.0;
    ref_model.add_loose(2, effect, effect + 2.0 * FRAME_NS);
    port_soft_reset(2, effect);
    for (int pw = 1; pw <= 4; pw++)
      ref_model.skip_frames(pw);
    ring_wait_until(ring_frame_start(2, lost) + 100000.0);
    progress("mii_tx_clk running again");
    u_phy.tx_clock_run = 1;

    // the waiting packets and the next one of each pseudowire
    ring_wait_until(ring_frame_start(2, lost + 6) + 20000.0);
    ring_check_packets();
    for (int pw = 0; pw <= 4; pw++)
      if (ring_checked[pw] == 0)
        fail($sformatf("no packet of pw %0d was checked", pw));
    progress($sformatf("packets checked after the port resets: pw 0 %0d, pws 1 to 4 %0d %0d %0d %0d",
                       ring_checked[0], ring_checked[1], ring_checked[2], ring_checked[3], ring_checked[4]));

    // Packetizer reset 5 to 9 us into line frame F of port 1, with BIST
    // started 12 to 21 us before F, and once without BIST. The event of
    // frame F-1 waits for its last write until BIST ends, and must not
    // count as the first boundary after the reset.
    for (int pw = 1; pw <= 4; pw++)
      ring_watch[pw] = 0;
    ring_lost_frame[1] = -1;
    frame = first_frame[1] + 28;
    for (int round = 0; round < 3; round++) begin
      bist_effect = ring_frame_start(1, frame) - ((round == 1) ? 12000.0 : 21000.0);
      effect = ring_frame_start(1, frame) + ((round == 1) ? 9000.0 : 5000.0);
      ring_wait_until(bist_effect - 6000.0);
      ring_check_packets();
      for (int k = 1; k <= 2; k++)
        ref_model.add_loose(k, bist_effect - FRAME_NS, effect + 5.0 * FRAME_NS);
      if (round < 2) begin
        progress($sformatf("BIST %0.0f us before line frame %0d of port 1, packetizer reset %0.0f us into it",
                           (ring_frame_start(1, frame) - bist_effect) / 1000.0, frame,
                           (effect - ring_frame_start(1, frame)) / 1000.0));
        write_at(REG_GLOBAL_CTRL, 32'h1, bist_effect);
      end
      else begin
        progress($sformatf("packetizer reset %0.0f us into line frame %0d of port 1, no BIST",
                           (effect - ring_frame_start(1, frame)) / 1000.0, frame));
      end
      write_at(REG_GLOBAL_CTRL, 32'h2, effect);
      poll_reg(REG_GLOBAL_CTRL, 32'h2, 32'h0, 50000.0, "GLOBAL_CTRL pkt_reset");
      if (round < 2) begin
        expect_reg(REG_GLOBAL_STATUS, 32'h1, 32'h1, "GLOBAL_STATUS BIST running after the packetizer reset");
        wait_bist_done(70000.0, "over the packetizer reset");
        ref_model.bist_end($realtime);
      end
      for (int pw = 0; pw <= 4; pw++)
        ref_model.skip_frames(pw);
      ring_check_packets();
      ring_next_frame[0] = frame + 1;
      ring_next_seq[0] = -1;
      ring_report[0] = 1;
      checked = ring_checked[0];

      // the first packet after the reset must start with frame F+1
      ring_wait_until(ring_frame_start(1, frame + 4) + 40000.0);
      ring_check_packets();
      if (ring_checked[0] == checked)
        fail("no packet of pw 0 after the packetizer reset");
      frame += 5;
    end

    // Enable of pw 0 5 or 9 us into line frame F of port 1, with BIST
    // started 21 or 12 us before F and pw 0 disabled a frame before that.
    // The event of frame F-1 waits for its last write until BIST ends, and
    // must not count as the first boundary after the enable: the first
    // packet starts with F+1, at sequence number 0.
    frame += 2;
    for (int round = 0; round < 2; round++) begin
      bist_effect = ring_frame_start(1, frame) - ((round == 1) ? 12000.0 : 21000.0);
      effect = ring_frame_start(1, frame) + ((round == 1) ? 9000.0 : 5000.0);
      ring_wait_until(bist_effect - FRAME_NS - 6000.0);
      ring_check_packets();
      for (int k = 1; k <= 2; k++)
        ref_model.add_loose(k, bist_effect - 2.0 * FRAME_NS, effect + 5.0 * FRAME_NS);
      pw_disable(0);
      ring_wait_until(bist_effect - 6000.0);
      ring_check_packets();
      progress($sformatf("BIST %0.0f us before line frame %0d of port 1, pw 0 enabled %0.0f us into it",
                         (ring_frame_start(1, frame) - bist_effect) / 1000.0, frame,
                         (effect - ring_frame_start(1, frame)) / 1000.0));
      write_at(REG_GLOBAL_CTRL, 32'h1, bist_effect);
      write_at(pw_reg(0, PW_CTRL), ref_model.pw_ctrl[0] | 32'h1, effect);
      expect_reg(REG_GLOBAL_STATUS, 32'h1, 32'h1, "GLOBAL_STATUS BIST running after the enable");
      wait_bist_done(70000.0, "over the enable");
      ref_model.bist_end($realtime);
      for (int pw = 0; pw <= 4; pw++)
        ref_model.skip_frames(pw);
      ring_check_packets();
      ring_next_frame[0] = frame + 1;
      ring_next_seq[0] = 0;
      ring_report[0] = 1;
      checked = ring_checked[0];

      // the first packet after the enable must start with frame F+1
      ring_wait_until(ring_frame_start(1, frame + 4) + 40000.0);
      ring_check_packets();
      if (ring_checked[0] == checked)
        fail("no packet of pw 0 after the enable");
      frame += 6;
    end
    u_phy.keep_tx = 0;
  endtask
