// Arrival position against the line, included in pwe_tb

  // ---------------------------------------------------------------
  // line edges of the watched port

  // Every falling edge of line_tx_clk at the pins starts a bit. The watched
  // port's edges are kept with their clk cycle and the bit of the frame that
  // starts there, which stays -1 until the line has shown a sync.
  int watch_port = 0;
  int watch_bits = E1_BITS;
  longint fall_cycle[$];
  int fall_bit[$];
  logic watch_clk;

  assign watch_clk = (watch_port > 0) ? line_tx_clk[watch_port - 1] : 1'b0;

  // clk cycle of an edge at time t, as counted in clk_cycles
  function automatic longint cycle_at(realtime t);
    return clk_cycles + longint'($floor((t - clk_rise) / clk_measured_ns() + 0.5));
  endfunction

  // rising edge of clk that ends a cycle
  function automatic realtime cycle_time(longint cycle);
    return clk_rise + real'(cycle - clk_cycles) * clk_measured_ns();
  endfunction

  always @(negedge watch_clk) begin
    if (watch_port > 0) begin
      fall_cycle.push_back(cycle_at($realtime));
      fall_bit.push_back(-1);
    end
  end

  // name the bit that started at the last falling edge
  always @(posedge watch_clk) begin
    int last;
    last = fall_bit.size() - 1;
    if (watch_port > 0 && last >= 0) begin
      if (line_tx_sync[watch_port - 1] === 1'b1)
        fall_bit[last] = 0;
      else if (last > 0 && fall_bit[last - 1] >= 0)
        fall_bit[last] = (fall_bit[last - 1] + 1) % watch_bits;
    end
  end

  task automatic watch_line(input int port, input bit t1);
    watch_port = port;
    watch_bits = t1 ? T1_BITS : E1_BITS;
    fall_cycle.delete();
    fall_bit.delete();
  endtask

  // ---------------------------------------------------------------
  // NCO phase from the edges

  // The accumulator adds the increment in every cycle, and a bit starts one
  // cycle after its carry. With the phase just after the carry of edge first
  // called phi, edge first + j comes ceil((j x 2^32 - phi) / increment)
  // cycles after edge first, so every later edge bounds phi. phase_lo and
  // phase_hi are the bounds (phi from phase_lo to phase_hi - 1).
  longint phase_lo;
  longint phase_hi;

  function automatic bit phase_window(int first, int last, logic [31:0] increment);
    phase_lo = 0;
    phase_hi = longint'(increment);
    for (int j = first + 1; j <= last; j++) begin
      longint bound;
      bound = longint'(j - first) * (longint'(1) << 32) - longint'(increment) * (fall_cycle[j] - fall_cycle[first]);
      if (bound > phase_lo)
        phase_lo = bound;
      if (bound + longint'(increment) < phase_hi)
        phase_hi = bound + longint'(increment);
    end
    return phase_lo < phase_hi;
  endfunction

  // cycle of the falling edge that comes a given number of bits after edge
  // first, for a phase phi
  function automatic longint edge_after(int first, int bits, longint phi, logic [31:0] increment);
    longint rest;
    rest = longint'(bits) * (longint'(1) << 32) - phi;
    return fall_cycle[first] + (rest + longint'(increment) - 1) / longint'(increment);
  endfunction

  // ---------------------------------------------------------------
  // position sweep

  // The loop steers with kp 256 and ki 0, window 0 and history 1, so after
  // each arrival NCO_FREQ lies below its value after the first arrival by
  // exactly the arrival's delay against the first one, in 1/256 bit. Every
  // packet has a bad FCS and leaves the pseudowire unlocked, so each header
  // is placed target depth frames after the port's last take, and the delay
  // is 256 times the bits from that take to the sampled bit, plus the top of
  // the accumulator. Both come from the edges at the pins.
  localparam int POSITION_DEPTH = 4;
  localparam int POSITION_TOLERANCE = 8;

  // clk cycles from the first clk edge after a header at the pins to the
  // edge that samples the port position, on a quiet chip
  localparam int POSITION_LAG_CYCLES = 27;

  // arrival kinds
  localparam int KIND_OTHER = 0;
  localparam int KIND_CARRY_MID = 1;
  localparam int KIND_CARRY_END = 2;

  int position_checked[2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  // delay of a sampled bit and phase against the last take, in 1/256 bit
  function automatic int position_units(int frame_bit, int nco, bit t1);
    int bits;
    bits = t1 ? T1_BITS : E1_BITS;
    if (frame_bit >= (t1 ? 185 : 248))
      return 256 * (frame_bit - bits) + nco;
    return 256 * frame_bit + nco;
  endfunction

  // Plan a header whose position is sampled the given number of cycles
  // after the carry of a bit from low to high of the frame, and send it
  // with a bad FCS. The plan uses the edges from first on, which all came
  // with this increment.
  task automatic position_send(input int pw, input int seq, input int first, input logic [31:0] increment,
                               input int low, input int high, input int offset, output longint capture);
    byte_queue_t bytes;
    longint earliest;
    longint header_edge;
    realtime lead_ns;
    realtime target;
    realtime header_time;
    real rx_ns;
    int last;
    int steps;

    // wait for a quiet MII and sixteen edges with this increment
    while (u_phy.rx_queue.size() != 0 || u_phy.rx_dv === 1'b1 || $realtime < u_phy.last_rx_end + 1500.0)
      #(200.0);
    while (fall_cycle.size() < first + 16 || fall_bit[fall_bit.size() - 1] < 0)
      #(200.0);
    bytes = far_end_packet(pw, seq, 0);
    bytes[30] = ~bytes[30];
    rx_ns = u_phy.rx_period_ns;
    lead_ns = real'(8 + ref_model.header_bytes(bytes) + 4) * 2.0 * rx_ns;

    // Take the first bit in range whose edge the phase window names
    // exactly. Where the window leaves every such edge open by a cycle,
    // wait for more edges, which narrow it.
    capture = -1;
    for (int attempt = 0; attempt < 8 && capture < 0; attempt++) begin
      if (attempt > 0)
        #(20000.0);

      // the newest edge whose bit the line has named
      last = fall_cycle.size() - 1;
      while (fall_bit[last] < 0)
        last--;
      if (!phase_window(first, last, increment))
        fail($sformatf("port %0d: line edges do not fit an increment of %0d", watch_port, increment));
      earliest = cycle_at($realtime) + longint'($ceil(lead_ns / clk_measured_ns())) + POSITION_LAG_CYCLES + 2;
      for (int bits = 1; bits < 2 * watch_bits && capture < 0; bits++) begin
        int frame_bit;
        longint edge_low;
        longint edge_high;
        frame_bit = (fall_bit[last] + bits) % watch_bits;
        if (frame_bit < low || frame_bit > high)
          continue;
        edge_low = edge_after(first, last + bits - first, phase_lo, increment);
        edge_high = edge_after(first, last + bits - first, phase_hi - 1, increment);
        if (edge_low == edge_high && edge_low + offset >= earliest)
          capture = edge_low + offset;
      end
    end
    if (capture < 0) begin
      fail($sformatf("port %0d: no bit from %0d to %0d can be aimed at", watch_port, low, high));
      return;
    end

    // Move the receive clock so that one of its edges falls in the middle
    // of the clk cycle before the header edge, then send the frame there
    header_edge = capture - POSITION_LAG_CYCLES;
    target = cycle_time(header_edge - 1) + 0.5 * clk_measured_ns();
    @(posedge u_phy.rx_clk);
    #(1.0);
    steps = int'($floor((target - rx_rise) / rx_ns));
    u_phy.rx_stretch_ns = target - rx_rise - real'(steps) * rx_ns;
    header_time = rx_rise + real'(steps) * rx_ns + u_phy.rx_stretch_ns;
    u_phy.inject_with_header_at(bytes, header_time);
  endtask

  // Sampled position at a capture edge, from the edges at the pins: the bit
  // that starts at the last falling edge up to that cycle, and the top of
  // the accumulator in the cycle before the edge
  task automatic position_expected(input int first, input logic [31:0] increment, input longint capture,
                                   input bit t1, output int units, output int kind);
    int sampled;
    longint phi;
    longint phase;

    // wait for the next edge, so that every edge up to the capture is in
    while (fall_cycle.size() == 0 || fall_cycle[fall_cycle.size() - 1] <= capture)
      #(200.0);
    sampled = first;
    for (int j = first; j < fall_cycle.size(); j++)
      if (fall_cycle[j] <= capture)
        sampled = j;
    if (!phase_window(first, sampled, increment))
      fail($sformatf("port %0d: line edges do not fit an increment of %0d", watch_port, increment));
    phi = (phase_lo + phase_hi - 1) / 2;
    phase = phi + longint'(increment) * (capture - fall_cycle[first]) - longint'(sampled - first) * (longint'(1) << 32);
    units = position_units(fall_bit[sampled], int'(phase >> 24), t1);
    if (fall_cycle[sampled] != capture)
      kind = KIND_OTHER;
    else if (fall_bit[sampled] == 0)
      kind = KIND_CARRY_END;
    else
      kind = KIND_CARRY_MID;
  endtask

  // Arrivals aimed at: the first sets the loop's reference, then carries
  // in mid-frame and at the frame end, and the cycles on either side
  localparam int POSITION_AIMS = 9;

  task automatic position_sweep(input int port, input bit t1, input int pw);
    logic [31:0] reference;
    logic [31:0] increment;
    longint capture;
    int reference_units;
    int first;
    int units;
    int kind;
    int seen;
    int low[POSITION_AIMS];
    int high[POSITION_AIMS];
    int offset[POSITION_AIMS];
    string line;
    line = t1 ? "T1" : "E1";

    // the reference away from any carry, bits 64 to 150 for mid-frame and
    // bit 0 for the frame end
    low = '{48, 64, 64, 64, 0, 64, 0, 64, 0};
    high = '{72, 150, 150, 150, 0, 150, 0, 150, 0};
    offset = '{-20, 0, -1, 1, 0, 0, 1, 0, 0};

    progress($sformatf("%s port %0d: arrival positions across the NCO's carry", line, port));
    ref_model.add_loose(port, $realtime, 1.0e18);
    u_phy.route[pw] = -1;
    provision_port(port, t1, 1);
    pw_setup(pw, port, t1 ? 32'h01FF_FFFE : 32'hFFFF_FFFE, 1, POSITION_DEPTH);
    loop_setup(port, pw, 0, 1, 256, 0);
    watch_line(port, t1);
    reg_read(port_reg(port, PORT_NCO_FREQ), increment);
    first = fall_cycle.size();

    for (int aim = 0; aim < POSITION_AIMS; aim++) begin
      position_send(pw, 500 + aim, first, increment, low[aim], high[aim], offset[aim], capture);
      if (capture < 0)
        break;
      position_expected(first, increment, capture, t1, units, kind);

      // the loop's answer to this arrival
      #(2000.0);
      reg_read(port_reg(port, PORT_NCO_FREQ), increment);
      first = fall_cycle.size();
      if (aim == 0) begin
        reference = increment;
        reference_units = units;
        continue;
      end
      seen = int'(reference) - int'(increment);
      position_checked[t1][kind]++;
      progress($sformatf("%s arrival %0d sampled at cycle %0d, %0s: delay %0d against the first, the line gives %0d",
                         line, aim, capture, kind == KIND_CARRY_MID ? "carry mid-frame" : kind == KIND_CARRY_END ? "carry at the frame end" : "no carry",
                         seen, units - reference_units));
      if (seen > units - reference_units + POSITION_TOLERANCE || seen < units - reference_units - POSITION_TOLERANCE)
        fail($sformatf("%s port %0d: arrival sampled at cycle %0d measures %0d against the first, the line gives %0d",
                       line, port, capture, seen, units - reference_units));
    end

    // take the port down again
    pw_disable(pw);
    reg_write(port_reg(port, PORT_CTRL), port_ctrl_value(0, t1, 0, 8'hFF));
    poll_reg(port_reg(port, PORT_STATUS), 32'h3, 32'h0, 2.0 * FRAME_NS, $sformatf("PORT_STATUS %0d state", port));
    watch_port = 0;
    u_phy.route[pw] = pw;
  endtask

  // Every kind of arrival must have been checked on both line types
  task automatic position_report();
    string line;
    for (int t1 = 0; t1 < 2; t1++) begin
      line = t1 ? "T1" : "E1";
      progress($sformatf("%s arrival positions checked: %0d carry mid-frame, %0d carry at the frame end, %0d without carry",
                         line, position_checked[t1][KIND_CARRY_MID], position_checked[t1][KIND_CARRY_END],
                         position_checked[t1][KIND_OTHER]));
      if (position_checked[t1][KIND_CARRY_MID] == 0)
        fail($sformatf("no %s arrival sampled in the carry cycle in mid-frame", line));
      if (position_checked[t1][KIND_CARRY_END] == 0)
        fail($sformatf("no %s arrival sampled in the carry cycle at the frame end", line));
    end
  endtask
