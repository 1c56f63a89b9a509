// Receive counting and address writes

  // ---------------------------------------------------------------
  // addresses of the frames on mii_txd

  localparam logic [15:0] SWEEP_MAC_HI = 16'h0200;
  localparam logic [31:0] SWEEP_MAC_A = 32'h1122_3344;
  localparam logic [31:0] SWEEP_MAC_B = 32'hAABB_CCDD;
  localparam int SWEEP_STEPS = 14;

  bit address_watch = 0;
  realtime line_sync_time = 0.0;
  int address_frames = 0;
  logic [47:0] watched_destination;
  logic [47:0] watched_source;
  int tx_starts = 0;
  realtime tx_start_time = 0.0;

  always @(posedge line_rx_sync[0])
    line_sync_time = $realtime;

  always @(posedge mii_tx_en) begin
    tx_starts++;
    tx_start_time = $realtime;
  end

  function automatic bit sweep_value(logic [47:0] address);
    return address == {SWEEP_MAC_HI, SWEEP_MAC_A} || address == {SWEEP_MAC_HI, SWEEP_MAC_B};
  endfunction

  // Read both addresses from the PHY's capture once the frame has ended,
  // before the next frame starts and clears it
  always @(negedge mii_tx_en) begin
    if (address_watch) begin
      @(negedge mii_tx_clk);
      #(1.0);
      if (u_phy.capture.size() >= 20) begin
        for (int i = 0; i < 6; i++) begin
          watched_destination[8*(5-i) +: 8] = u_phy.capture[8 + i];
          watched_source[8*(5-i) +: 8] = u_phy.capture[14 + i];
        end
        if (!sweep_value(watched_destination) || !sweep_value(watched_source))
          fail($sformatf("frame from %0t carries destination %012h and source %012h", tx_start_time,
                         watched_destination, watched_source));
        address_frames++;
      end
    end
  end

  // Write one address register with the 48th spi_sclk edge at a swept time
  // before the next frame start, and note which value that frame carried
  task automatic sweep_address_writes(input int addr, input string name, input bit source);
    realtime first_start;
    int first_count;
    realtime frame_period;
    realtime start;
    realtime target;
    realtime sclk_edge;
    realtime offset;
    realtime nearest;
    realtime farthest;
    int synced;
    int checked;
    int new_seen;
    int old_seen;
    logic [31:0] value;
    logic [31:0] carried;

    // measure the frame period on the MII
    synced = tx_starts;
    while (tx_starts == synced)
      #(50.0);
    first_start = tx_start_time;
    first_count = tx_starts;
    new_seen = 0;
    old_seen = 0;
    nearest = 1.0e9;
    farthest = 0.0;
    value = SWEEP_MAC_A;

    // aim at the frame after the last one seen, from 420 ns before its start
    // to 108 ns before, across the header fetch
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      start = tx_start_time;
      if (tx_starts - first_count >= 1)
        frame_period = (start - first_start) / real'(tx_starts - first_count);
      else
        frame_period = FRAME_NS;
      target = start + frame_period;
      sclk_edge = target - 420.0 + real'(step) * 24.0;

      // the first rising edge comes 60 ns after the select, the 48th 47 periods later
      if (sclk_edge - 60.0 - 47.0 * u_spi.period_ns < $realtime) begin
        fail($sformatf("%s write %0d comes too late for its frame", name, step));
        continue;
      end
      #(sclk_edge - 60.0 - 47.0 * u_spi.period_ns - $realtime);
      value = (value == SWEEP_MAC_A) ? SWEEP_MAC_B : SWEEP_MAC_A;
      checked = address_frames;
      reg_write(addr, value);

      while (address_frames == checked)
        #(200.0);
      offset = tx_start_time - sclk_edge;
      nearest = (offset < nearest) ? offset : nearest;
      farthest = (offset > farthest) ? offset : farthest;
      carried = source ? watched_source[31:0] : watched_destination[31:0];
      if (carried == value)
        new_seen++;
      else
        old_seen++;
    end

    progress($sformatf("%s written %0d times, 48th edge %0.0f to %0.0f ns before the frame start, %0d frames with the new value, %0d with the old",
                       name, SWEEP_STEPS, farthest, nearest, new_seen, old_seen));
    if (new_seen == 0 || old_seen == 0)
      fail($sformatf("the writes of %s did not cross the header fetch", name));
  endtask

  // ---------------------------------------------------------------
  // counters of single frames

  typedef struct {
    int packets;
    int fcs_errors;
    int discards;
    int pw_packets;
    int late;
    int duplicates;
  } rx_counts_t;

  task automatic read_rx_counts(input int pw, output rx_counts_t counts);
    logic [31:0] data;
    reg_read(REG_RX_PACKETS, data);
    counts.packets = int'(data[15:0]);
    reg_read(REG_RX_FCS_ERRORS, data);
    counts.fcs_errors = int'(data[15:0]);
    reg_read(REG_RX_DISCARDS, data);
    counts.discards = int'(data[15:0]);
    reg_read(pw_reg(pw, PW_RX_PACKETS), data);
    counts.pw_packets = int'(data[15:0]);
    reg_read(pw_reg(pw, PW_RX_LATE), data);
    counts.late = int'(data[15:0]);
    reg_read(pw_reg(pw, PW_RX_DUPLICATES), data);
    counts.duplicates = int'(data[15:0]);
  endtask

  function automatic void expect_step(string name, int earlier, int later, int step, string what);
    if (later - earlier != step)
      fail($sformatf("%s: %s moved by %0d, expected %0d", what, name, later - earlier, step));
  endfunction

  // Send one frame on the idle MII 10 us after a take of port 1, far from
  // the next one, and compare the step of every counter
  task automatic counted_frame(input byte_queue_t bytes, input bit rx_error, input int pw,
                               input rx_counts_t step, input string what);
    rx_counts_t earlier;
    rx_counts_t later;
    read_rx_counts(pw, earlier);
    wait_take(1);
    u_phy.queue_frame(bytes, $realtime + 10000.0, 0, rx_error);
    #(30000.0);
    read_rx_counts(pw, later);
    expect_step("RX_PACKETS", earlier.packets, later.packets, step.packets, what);
    expect_step("RX_FCS_ERRORS", earlier.fcs_errors, later.fcs_errors, step.fcs_errors, what);
    expect_step("RX_DISCARDS", earlier.discards, later.discards, step.discards, what);
    expect_step("PW_RX_PACKETS", earlier.pw_packets, later.pw_packets, step.pw_packets, what);
    expect_step("PW_RX_LATE", earlier.late, later.late, step.late, what);
    expect_step("PW_RX_DUPLICATES", earlier.duplicates, later.duplicates, step.duplicates, what);
    progress($sformatf("%s: packets +%0d, FCS errors +%0d, discards +%0d, late +%0d, duplicates +%0d", what,
                       later.packets - earlier.packets, later.fcs_errors - earlier.fcs_errors,
                       later.discards - earlier.discards, later.late - earlier.late,
                       later.duplicates - earlier.duplicates));
  endtask

  function automatic rx_counts_t counts_of(int packets, int fcs_errors, int discards, int late, int duplicates);
    rx_counts_t counts;
    counts.packets = packets;
    counts.fcs_errors = fcs_errors;
    counts.discards = discards;
    counts.pw_packets = packets;
    counts.late = late;
    counts.duplicates = duplicates;
    return counts;
  endfunction

  // Sequence number of the packet of a locked pseudowire whose first frame
  // lies the given number of frames from the port's playout frame, rounded
  // up to a whole packet
  function automatic int seq_at(int pw, int port, int frames_ahead);
    rx_guess g;
    int fpp;
    int frames;
    g = ref_model.guess[pw][0];
    fpp = ref_model.pw_fpp(pw);
    frames = (mon_frame[port] + 1 + frames_ahead - g.f_ref) & 'hFFFF;
    return (g.seq_ref + (frames + fpp - 1) / fpp) & 'hFFFF;
  endfunction

  function automatic void break_fcs(ref byte_queue_t bytes);
    bytes[bytes.size() - 1] = ~bytes[bytes.size() - 1];
  endfunction

  // Send frames whose destination joins the old and the new LOCAL_MAC_LO,
  // bytes 2 and 3 from the old value and 4 and 5 from the new, with the
  // write's 48th edge swept across their destination address. Every one
  // must be discarded. The writes keep clear of the frames sent at every
  // 250 us, so that each of those carries one value.
  task automatic split_address_frames(input int pw, input int seq);
    rx_counts_t earlier;
    rx_counts_t later;
    logic [31:0] value;
    logic [31:0] previous;
    byte_queue_t bytes;
    realtime frame_start;
    realtime sclk_edge;

    read_rx_counts(pw, earlier);
    value = ref_model.local_mac[31:0];
    for (int step = 0; step < 34; step++) begin
      if (tx_start_time + 2.0 * FRAME_NS - $realtime < 20000.0)
        #(tx_start_time + 2.0 * FRAME_NS + 10000.0 - $realtime);
      previous = value;
      value = (value == SWEEP_MAC_A) ? SWEEP_MAC_B : SWEEP_MAC_A;
      bytes = far_end_packet(pw, (seq + step) & 'hFFFF, 0);
      bytes[2] = previous[31:24];
      bytes[3] = previous[23:16];
      bytes[4] = value[15:8];
      bytes[5] = value[7:0];
      ref_model.renew_fcs(bytes);
      frame_start = $realtime + 5000.0;
      u_phy.queue_frame(bytes, frame_start, 1, 0);
      sclk_edge = frame_start + 700.0 + real'(step) * 24.0;
      #(sclk_edge - 60.0 - 47.0 * u_spi.period_ns - $realtime);
      reg_write(REG_LOCAL_MAC_LO, value);
      #(7000.0);
    end

    read_rx_counts(pw, later);
    expect_step("RX_DISCARDS", earlier.discards, later.discards, 34, "split destinations");
    expect_step("RX_PACKETS", earlier.packets, later.packets, 0, "split destinations");
    expect_step("RX_FCS_ERRORS", earlier.fcs_errors, later.fcs_errors, 0, "split destinations");
    progress($sformatf("34 frames with split destinations, %0d discarded, %0d committed",
                       later.discards - earlier.discards, later.packets - earlier.packets));
  endtask

  // ---------------------------------------------------------------
  // BIST while a received payload is written

  task automatic bist_in_payload(input int pw, input int seq, input int step, input int steps,
                                 input int withdraw = 0);
    byte_queue_t bytes;
    logic [31:0] data;
    int nibble;
    realtime delay;
    realtime start;

    // Aim at a random byte of the 62-byte payload, which starts at nibble 60
    // with the preamble, and sweep the phase across one byte time. At least
    // 20 bytes stay to come, so a held write overflows the receive FIFO.
    nibble = 64 + 2 * $urandom_range(0, 44) + (step % 2);
    delay = real'(step / 2) * u_phy.rx_period_ns / real'(steps / 2);

    // Keep BIST away from the packets that port 1's line frames start,
    // because a BIST start cuts a frame that is being sent
    while ($realtime - line_sync_time < 16000.0 || line_sync_time + FRAME_NS - $realtime < 12000.0)
      #(1000.0);
    bytes = far_end_packet(pw, seq, 0);
    u_phy.queue_frame(bytes, $realtime + 1000.0, 0, 0);
    @(posedge mii_rx_dv);
    start = $realtime;
    for (int k = 1; k <= 8; k++)
      ref_model.add_loose(k, start - FRAME_NS, start + 4.0 * FRAME_NS);
    ref_model.add_rx_void(start - 10000.0, start + 80000.0);
    repeat (nibble)
      @(posedge mii_rx_clk);
    #(delay);
    bist_start = 1;
    #(100.0);
    bist_start = 0;

    // 1: the pseudowire of a write that BIST holds is disabled while BIST
    // runs; 2: its port is deprovisioned as well. The held write stays
    // requested until the jitter buffer takes it after BIST.
    if (withdraw != 0) begin
      #(2000.0);
      pw_disable(pw);
      if (withdraw == 2)
        deprovision_port(1, 0);
      expect_reg(REG_GLOBAL_STATUS, 32'h1, 32'h1, "GLOBAL_STATUS BIST running after the disable");
    end
    wait_bist_done(70000.0, $sformatf("at payload nibble %0d plus %0.1f ns", nibble - 60, delay));
    ref_model.bist_end($realtime);
    if (withdraw == 2) begin
      poll_reg(port_reg(1, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS + 20000.0, "PORT_STATUS 1 idle");
      ref_model.add_loose(1, $realtime - FRAME_NS, $realtime + 4.0 * FRAME_NS);
      provision_port(1, 0, 0);
    end
    if (withdraw != 0)
      pw_enable(pw);
    ref_model.add_loose(1, start, $realtime + 4.0 * FRAME_NS);
    ref_model.add_rx_void(start, $realtime + 10000.0);
    #(9000.0);
  endtask

  // ---------------------------------------------------------------
  // the run

  task automatic test_rx_counting();
    byte_queue_t arrived;
    byte_queue_t bytes;
    logic [31:0] data;
    int seq;
    int held;

    watchdog_ns = $realtime + 20.0e6;
    power_up();
    outputs_checked = 1;
    base_config(0);
    reg_write(REG_PEER_MAC_HI, {16'd0, SWEEP_MAC_HI});
    reg_write(REG_PEER_MAC_LO, SWEEP_MAC_A);
    reg_write(REG_LOCAL_MAC_HI, {16'd0, SWEEP_MAC_HI});
    reg_write(REG_LOCAL_MAC_LO, SWEEP_MAC_A);

    // one frame per packet, so that a frame leaves every 125 us
    progress("address writes across the header fetch");
    u_phy.loop_enable = 0;
    provision_port(1, 0, 0);
    pw_setup(0, 1, 32'hFFFF_FFFE, 1, 6);
    wait_frames(3.0);
    address_watch = 1;
    sweep_address_writes(REG_PEER_MAC_LO, "PEER_MAC_LO", 0);
    sweep_address_writes(REG_LOCAL_MAC_LO, "LOCAL_MAC_LO", 1);
    address_watch = 0;
    progress($sformatf("%0d frames carried whole addresses", address_frames));

    // two frames per packet, locked by the far end's packets
    progress("receive counting, pw 0 at two frames per packet");
    pw_disable(0);
    pw_setup(0, 1, 32'hFFFF_FFFE, 2, 6);
    u_phy.loop_enable = 1;
    wait_frames(2.0);
    while (ref_model.guess[0][1].alive || !ref_model.guess[0][0].locked)
      wait_frames(1.0);
    u_phy.loop_enable = 0;
    while (u_phy.rx_queue.size() != 0)
      #(1000.0);
    wait_frames(0.5);

    // a packet well ahead of the playout commits, and its copy is a duplicate
    seq = seq_at(0, 1, 20);
    arrived = far_end_packet(0, seq, 0);
    counted_frame(arrived, 0, 0, counts_of(1, 0, 0, 0, 0), "new packet");

    // (a) wrong destination and a bad FCS
    bytes = far_end_packet(0, (seq + 1) & 'hFFFF, 0);
    bytes[5] = bytes[5] ^ 8'h01;
    counted_frame(bytes, 0, 0, counts_of(0, 0, 1, 0, 0), "wrong destination with a bad FCS");

    // (b) duplicate and late packets with a bad FCS
    bytes = arrived;
    break_fcs(bytes);
    counted_frame(bytes, 0, 0, counts_of(0, 0, 0, 0, 1), "duplicate with a bad FCS");
    bytes = far_end_packet(0, seq_at(0, 1, -4), 0);
    break_fcs(bytes);
    counted_frame(bytes, 0, 0, counts_of(0, 0, 0, 1, 0), "late with a bad FCS");

    // (c) duplicate with mii_rx_er in its destination address
    u_phy.rx_error_byte = 8 + 2;
    counted_frame(arrived, 1, 0, counts_of(0, 0, 0, 0, 1), "duplicate with mii_rx_er in the destination");
    u_phy.rx_error_byte = 30;

    // a packet that passes its header still counts its bad FCS
    bytes = far_end_packet(0, (seq + 2) & 'hFFFF, 0);
    break_fcs(bytes);
    counted_frame(bytes, 0, 0, counts_of(0, 1, 0, 0, 0), "accepted header with a bad FCS");

    progress("LOCAL_MAC_LO writes across received destinations");
    split_address_frames(0, (seq + 3) & 'hFFFF);
    progress("checking counters against the model");
    check_rx_counters(0);

    // BIST started while a payload byte waits for the jitter buffer; the
    // held byte stalls the receive FIFO through BIST, which overflows it
    progress("BIST in received payloads");
    u_phy.loop_enable = 0;
    while (u_phy.rx_queue.size() != 0)
      #(1000.0);
    wait_frames(1.0);
    seq = seq_at(0, 1, 20);
    for (int step = 0; step < 36; step++)
      bist_in_payload(0, (seq + step) & 'hFFFF, step, 36);
    reg_read(REG_RX_OVERFLOWS, data);
    held = int'(data[15:0]);
    progress($sformatf("%0d of 36 BIST starts held a payload write", held));
    if (held == 0)
      fail("no BIST start met a waiting jitter-buffer write");

    // the pseudowire relocks and plays again
    u_phy.loop_enable = 1;
    wait_frames(9.0);
    expect_reg(pw_reg(0, PW_STATUS), 32'h1, 32'h1, "PW_STATUS 0 locked after BIST");
    expect_data_flowing(1, 1);
  endtask

  // ---------------------------------------------------------------
  // A write that BIST holds, with its pseudowire disabled or its port
  // deprovisioned while BIST runs. The jitter buffer's hold assertion checks
  // that the write stays requested until it is taken.

  task automatic test_bist_withdraw();
    logic [31:0] data;
    int seq;
    int held;
    int withdraw;
    int held_by[1:2];

    watchdog_ns = $realtime + 12.0e6;
    power_up();
    outputs_checked = 1;
    base_config(0);
    progress("pw 0 at two frames per packet, locked by the far end's packets");
    u_phy.loop_enable = 1;
    provision_port(1, 0, 0);
    pw_setup(0, 1, 32'hFFFF_FFFE, 2, 6);
    wait_frames(2.0);
    while (ref_model.guess[0][1].alive || !ref_model.guess[0][0].locked)
      wait_frames(1.0);
    u_phy.loop_enable = 0;
    while (u_phy.rx_queue.size() != 0)
      #(1000.0);
    wait_frames(1.0);

    // the sweep of rx_counting, each BIST with pw 0 disabled while it runs,
    // and every sixth with port 1 deprovisioned too
    progress("BIST in received payloads, pw 0 disabled while BIST runs");
    held = 0;
    held_by = '{0, 0};
    seq = seq_at(0, 1, 20);
    for (int step = 0; step < 36; step++) begin
      withdraw = (step % 6 == 5) ? 2 : 1;
      bist_in_payload(0, (seq + step) & 'hFFFF, step, 36, withdraw);
      reg_read(REG_RX_OVERFLOWS, data);
      if (int'(data[15:0]) != held) begin
        held_by[withdraw] += int'(data[15:0]) - held;
        held = int'(data[15:0]);
      end
    end
    progress($sformatf("%0d of 36 BIST starts held a payload write: %0d with pw 0 disabled, %0d with port 1 deprovisioned as well",
                       held, held_by[1], held_by[2]));
    if (held == 0)
      fail("no BIST start met a waiting jitter-buffer write");

    // the pseudowire relocks and plays again, its target depth after the
    // lock, since the last round enabled it anew
    u_phy.loop_enable = 1;
    poll_reg(pw_reg(0, PW_STATUS), 32'h1, 32'h1, 12.0 * FRAME_NS, "PW_STATUS 0 locked after BIST");
    wait_frames(8.0);
    expect_data_flowing(1, 1);
  endtask
