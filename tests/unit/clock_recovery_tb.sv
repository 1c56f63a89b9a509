// Clock recovery unit test

`timescale 1ns/1ps

module clock_recovery_tb;

  localparam int NUM_PW = 12;
  localparam int unsigned E1_NOMINAL = 32'h048F1C55;
  localparam int unsigned T1_NOMINAL = 32'h036FE45C;
  localparam longint INTEGRAL_LIMIT = 64'sd16777216;
  localparam int TICK_CYCLES = 1 << 16;
  localparam int SILENCE_TICKS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  // Unit ports
  logic              arr_valid = 1'b0;
  logic              arr_ready;
  logic [2:0]        arr_port = '0;
  logic [3:0]        arr_pw = '0;
  logic [15:0]       arr_frame_diff = '0;
  logic [7:0]        arr_bit = '0;
  logic [7:0]        arr_nco = '0;

  logic [7:0]        loop_enable = '0;
  logic [7:0][3:0]   loop_source_pw = '0;
  logic [7:0]        loop_source_valid = '0;
  logic [7:0][2:0]   loop_window = '0;
  logic [7:0][4:0]   loop_history_len = '0;
  logic [7:0][15:0]  loop_kp = '0;
  logic [7:0][15:0]  loop_ki = '0;
  logic [7:0][31:0]  nco_nominal;
  logic [7:0]        port_t1_mode = '0;
  logic [NUM_PW-1:0] pw_enable = '0;
  logic [7:0]        port_reset = '0;
  logic              bist_active = 1'b0;
  logic              tick_valid = 1'b0;
  logic              tick_ready;

  logic [7:0][31:0]  freq_word;
  logic [7:0]        loop_locked;
  logic [7:0]        loop_holdover;
  logic              clock_request;

  logic              bist_en = 1'b0;
  logic              bist_read = 1'b0;
  logic              bist_write = 1'b0;
  logic [7:0]        bist_addr = '0;
  logic [31:0]       bist_wdata = '0;
  logic [31:0]       bist_rdata;

  clock_recovery dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .arr_valid         (arr_valid),
    .arr_ready         (arr_ready),
    .arr_port          (arr_port),
    .arr_pw            (arr_pw),
    .arr_frame_diff    (arr_frame_diff),
    .arr_bit           (arr_bit),
    .arr_nco           (arr_nco),
    .loop_enable       (loop_enable),
    .loop_source_pw    (loop_source_pw),
    .loop_source_valid (loop_source_valid),
    .loop_window       (loop_window),
    .loop_history_len  (loop_history_len),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .nco_nominal       (nco_nominal),
    .port_t1_mode      (port_t1_mode),
    .pw_enable         (pw_enable),
    .port_reset        (port_reset),
    .bist_active       (bist_active),
    .tick_valid        (tick_valid),
    .tick_ready        (tick_ready),
    .freq_word         (freq_word),
    .loop_locked       (loop_locked),
    .loop_holdover     (loop_holdover),
    .clock_request     (clock_request),
    .bist_en           (bist_en),
    .bist_read         (bist_read),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_rdata        (bist_rdata)
  );

  // Reference model of every port
  int          model_window_count [8];
  int          model_window_min [8];
  int          model_history [8][32];
  int          model_next [8];
  int          model_count [8];
  bit          model_locked [8];
  bit          model_holdover [8];
  bit          model_steering [8];
  int          model_reference [8];
  longint      model_integral [8];
  int unsigned model_increment [8];

  int          errors = 0;
  int          clipped_high = 0;
  int          clipped_low = 0;
  int          integral_limited = 0;
  int          windows_done = 0;

  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
  } history_write_t;

  history_write_t expected_writes [$];

  function automatic void fail(string message);
    errors++;
    $display("clock_recovery_tb: ERROR at %0t: %s", $time, message);
  endfunction

  function automatic void model_clear(int port);
    model_window_count[port] = 0;
    model_next[port]         = 0;
    model_count[port]        = 0;
    model_locked[port]       = 1'b0;
    model_holdover[port]     = 1'b0;
    model_steering[port]     = 1'b0;
    model_integral[port]     = 0;
    model_increment[port]    = 0;
  endfunction

  // Relock keeps the integral and the increment in use
  function automatic void model_restart(int port);
    model_window_count[port] = 0;
    model_count[port]        = 0;
    model_locked[port]       = 1'b0;
  endfunction

  function automatic longint floor_div256(longint value);
    return value >>> 8;
  endfunction

  function automatic int delay_of(int port, logic [15:0] frame_diff, logic [7:0] bit_index, logic [7:0] nco);
    longint frames = longint'($signed(frame_diff));
    longint bits_per_frame = port_t1_mode[port] ? 193 : 256;
    longint value = ((frames * bits_per_frame + longint'(bit_index)) * 256 + longint'(nco));
    return int'(value[31:0]);
  endfunction

  // Apply one arrival of the clock source to the model
  function automatic void model_arrival(int port, int delay);
    int window_size = 1 << loop_window[port];
    int length;
    int minimum;
    int error;
    longint difference;

    model_holdover[port] = 1'b0;
    if (model_window_count[port] == 0 || delay < model_window_min[port]) begin
      model_window_min[port] = delay;
    end
    model_window_count[port]++;
    if (model_window_count[port] < window_size) begin
      return;
    end

    // Close the window
    windows_done++;
    model_window_count[port] = 0;
    model_history[port][model_next[port]] = model_window_min[port];
    expected_writes.push_back({8'(port * 32 + model_next[port]), model_window_min[port]});
    model_next[port] = (model_next[port] + 1) % 32;
    if (model_count[port] < 32) begin
      model_count[port]++;
    end

    // Minimum of the last minima
    length = int'(loop_history_len[port]) + 1;
    if (length > model_count[port]) begin
      length = model_count[port];
    end
    minimum = model_history[port][(model_next[port] + 31) % 32];
    for (int entry = 1; entry < length; entry++) begin
      int value = model_history[port][(model_next[port] + 31 - entry) % 32];
      if (value < minimum) begin
        minimum = value;
      end
    end

    if (!model_locked[port]) begin
      model_locked[port]    = 1'b1;
      model_steering[port]  = 1'b1;
      model_reference[port] = minimum;
      model_increment[port] = nco_nominal[port] - int'(model_integral[port]);
      return;
    end

    // PI filter
    difference = longint'(minimum) - longint'(model_reference[port]);
    if (difference > 32767) begin
      error = 32767;
      clipped_high++;
    end else if (difference < -32768) begin
      error = -32768;
      clipped_low++;
    end else begin
      error = int'(difference);
    end
    model_integral[port] += floor_div256(longint'(loop_ki[port]) * error);
    if (model_integral[port] > INTEGRAL_LIMIT) begin
      model_integral[port] = INTEGRAL_LIMIT;
      integral_limited++;
    end else if (model_integral[port] < -INTEGRAL_LIMIT) begin
      model_integral[port] = -INTEGRAL_LIMIT;
      integral_limited++;
    end
    model_increment[port] = int'(longint'(nco_nominal[port]) - model_integral[port]
                                 - floor_div256(longint'(loop_kp[port]) * error));
  endfunction

  function automatic bit is_source(int port, int pw);
    return loop_enable[port] && loop_source_valid[port] && loop_source_pw[port] == 4'(pw)
           && pw < NUM_PW && pw_enable[pw] && !port_reset[port];
  endfunction

  // Check the history writes as they happen
  history_write_t expected;

  always @(posedge clk) begin
    if (rst_n && dut.u_history.write) begin
      if (expected_writes.size() == 0) begin
        fail($sformatf("unexpected history write %08x to %02x", dut.u_history.wdata, dut.u_history.addr));
      end else begin
        expected = expected_writes.pop_front();
        if (dut.u_history.addr !== expected.addr || dut.u_history.wdata !== expected.data) begin
          fail($sformatf("history write %08x to %02x, expected %08x to %02x",
                         dut.u_history.wdata, dut.u_history.addr, expected.data, expected.addr));
        end
      end
    end
  end

  // Refuse arrivals in reset and while BIST runs
  always @(negedge clk) begin
    if ((!rst_n || bist_active) && arr_ready) begin
      fail("arrival ready in reset or while BIST runs");
    end
  end

  // Cycle counter and time of the last accepted arrival per port
  longint cycle = 0;
  longint accepted_cycle [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Raise a tick every 65,536 cycles and hold it until taken, noting when
  // each is taken in the same count as accepted_cycle
  longint tick_taken [$];

  always @(posedge clk) begin
    if (tick_valid && tick_ready) begin
      tick_taken.push_back(cycle + 1);
    end
    if (cycle % TICK_CYCLES == TICK_CYCLES - 1) begin
      tick_valid <= 1'b1;
    end else if (tick_ready) begin
      tick_valid <= 1'b0;
    end
  end

  // Find the last tick of a silence. The loop hears an arrival one cycle
  // after taking it, and a tick in that cycle is not counted.
  function automatic longint silence_end(longint arrival);
    longint heard = arrival + 1;
    longint first = (heard / TICK_CYCLES + 1) * TICK_CYCLES + 1;
    if (first - TICK_CYCLES > heard) first -= TICK_CYCLES;
    return first + longint'(SILENCE_TICKS - 1) * TICK_CYCLES;
  endfunction

  // Sample the unit at the falling edge, where its outputs are settled
  task automatic wait_idle();
    @(negedge clk);
    while (!arr_ready) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  function automatic int unsigned expected_freq(int port);
    if (loop_enable[port] && model_steering[port]) begin
      return model_increment[port];
    end
    return nco_nominal[port];
  endfunction

  task automatic check_ports(string where);
    for (int port = 0; port < 8; port++) begin
      if (freq_word[port] !== expected_freq(port)) begin
        fail($sformatf("%s: port %0d freq_word %08x, expected %08x", where, port + 1,
                       freq_word[port], expected_freq(port)));
      end
      if (loop_locked[port] !== model_locked[port]) begin
        fail($sformatf("%s: port %0d locked %b, expected %b", where, port + 1,
                       loop_locked[port], model_locked[port]));
      end
      if (loop_holdover[port] !== model_holdover[port]) begin
        fail($sformatf("%s: port %0d holdover %b, expected %b", where, port + 1,
                       loop_holdover[port], model_holdover[port]));
      end
    end
  endtask

  // Hold the event until it is taken
  task automatic send_event(int port, int pw, logic [15:0] frame_diff, logic [7:0] bit_index, logic [7:0] nco);
    bit source;
    @(negedge clk);
    source         = is_source(port, pw);
    arr_valid      = 1'b1;
    arr_port       = 3'(port);
    arr_pw         = 4'(pw);
    arr_frame_diff = frame_diff;
    arr_bit        = bit_index;
    arr_nco        = nco;
    while (!arr_ready) @(negedge clk);
    accepted_cycle[port] = cycle + 1;
    @(posedge clk);
    if (source) begin
      model_arrival(port, delay_of(port, frame_diff, bit_index, nco));
    end
    @(negedge clk);
    arr_valid      = 1'b0;
    arr_frame_diff = 16'hxxxx;
  endtask

  // Split a delay into frame difference, bit and NCO fields
  task automatic send_delay(int port, int pw, int delay);
    int bits_per_frame = port_t1_mode[port] ? 193 : 256;
    int quotient = delay >>> 8;
    int frames = quotient / bits_per_frame;
    int bit_index = quotient - frames * bits_per_frame;
    if (bit_index < 0) begin
      bit_index += bits_per_frame;
      frames -= 1;
    end
    send_event(port, pw, 16'(frames), 8'(bit_index), 8'(delay));
    repeat ($urandom_range(0, 6)) @(negedge clk);
  endtask

  // Remote clocks for the drift runs, in 1/256 bit per packet
  real drift_phase [8];

  function automatic int drifting_delay(int port, real ppm, int start, int jitter);
    real bits_per_frame = port_t1_mode[port] ? 193.0 : 256.0;
    real local_rate = real'(freq_word[port]);
    real remote_rate = real'(nco_nominal[port]) * (1.0 + ppm * 1.0e-6);
    drift_phase[port] += 256.0 * bits_per_frame * (local_rate / remote_rate - 1.0);
    return start + $rtoi(drift_phase[port]) + int'($urandom_range(0, jitter));
  endfunction

  initial begin
    for (int port = 0; port < 8; port++) begin
      nco_nominal[port] = E1_NOMINAL;
      model_clear(port);
      drift_phase[port] = 0.0;
      accepted_cycle[port] = 0;
    end

    // Reset, with an ignored event waiting from the start
    $display("clock_recovery_tb: reset");
    arr_valid = 1'b1;
    arr_port  = 3'd5;
    arr_pw    = 4'd5;
    repeat (5) begin
      @(negedge clk);
      if (arr_ready !== 1'b0) fail("arrival taken during reset");
    end
    rst_n = 1'b1;
    @(negedge clk);
    while (!arr_ready) @(negedge clk);
    if (cycle > 8) fail($sformatf("event after reset taken only in cycle %0d", cycle));
    @(negedge clk);
    arr_valid = 1'b0;
    repeat (2) @(negedge clk);
    check_ports("after reset");

    // Configure: port 1 E1, port 2 T1, port 6 with its loop disabled
    loop_enable          <= 8'b0000_0011;
    loop_source_valid    <= 8'b0010_0011;
    loop_source_pw[0]    <= 4'd0;
    loop_source_pw[1]    <= 4'd1;
    loop_source_pw[5]    <= 4'd5;
    loop_window[0]       <= 3'd2;
    loop_window[1]       <= 3'd1;
    loop_history_len[0]  <= 5'd7;
    loop_history_len[1]  <= 5'd31;
    loop_kp[0]           <= 16'd4000;
    loop_ki[0]           <= 16'd200;
    loop_kp[1]           <= 16'd3000;
    loop_ki[1]           <= 16'd40;
    port_t1_mode[1]      <= 1'b1;
    nco_nominal[1]       <= T1_NOMINAL;
    pw_enable            <= 12'b0000_0010_0111;
    repeat (3) @(posedge clk);
    check_ports("after configuration");

    // Drifting delays on two ports, with a low-delay non-source pseudowire on port 1
    $display("clock_recovery_tb: drift on ports 1 and 2, other pseudowires ignored");
    for (int packet = 0; packet < 400; packet++) begin
      send_delay(0, 0, drifting_delay(0, 35.0, -10 * 65536, 3000));
      send_delay(1, 1, drifting_delay(1, -45.0, -20 * 49408, 5000));
      if (packet % 3 == 0) begin
        send_delay(0, 2, -100 * 65536 - int'($urandom_range(0, 1000)));
        send_delay(5, 5, -90 * 65536);
        send_delay(1, 0, -60 * 49408);
      end
      wait_idle();
      check_ports($sformatf("drift packet %0d", packet));
    end
    $display("clock_recovery_tb: %0d windows closed, port 1 word %08x, port 2 word %08x",
             windows_done, freq_word[0], freq_word[1]);

    // Clipping and the integral limit
    $display("clock_recovery_tb: error clipping and integral limit on port 3");
    loop_enable[2]       <= 1'b1;
    loop_source_valid[2] <= 1'b1;
    loop_source_pw[2]    <= 4'd3;
    pw_enable[3]         <= 1'b1;
    loop_window[2]       <= 3'd0;
    loop_history_len[2]  <= 5'd0;
    loop_kp[2]           <= 16'd65535;
    loop_ki[2]           <= 16'd65535;
    repeat (3) @(posedge clk);
    send_delay(2, 3, -50 * 65536);
    wait_idle();
    check_ports("port 3 lock");
    for (int step = 0; step < 6; step++) begin
      send_delay(2, 3, -50 * 65536 + 40000 + step);
      wait_idle();
      check_ports($sformatf("port 3 high step %0d", step));
    end
    if (dut.integral[2] !== 26'(INTEGRAL_LIMIT)) fail("integral not held at its upper limit");
    for (int step = 0; step < 6; step++) begin
      send_delay(2, 3, -50 * 65536 - 33000 - step);
      wait_idle();
      check_ports($sformatf("port 3 low step %0d", step));
    end
    if (dut.integral[2] !== 26'(-INTEGRAL_LIMIT)) fail("integral not held at its lower limit");
    for (int step = 0; step < 20; step++) begin
      send_delay(2, 3, -50 * 65536 + int'($urandom_range(0, 60000)) - 30000);
      wait_idle();
      check_ports($sformatf("port 3 random step %0d", step));
    end
    if (clipped_high == 0 || clipped_low == 0 || integral_limited == 0) begin
      fail($sformatf("clipping not exercised: high %0d low %0d limited %0d",
                     clipped_high, clipped_low, integral_limited));
    end

    // Source change: relock on the new pseudowire, integral kept
    $display("clock_recovery_tb: clock source of port 2 changed");
    begin
      longint integral_before;
      integral_before = model_integral[1];
      loop_source_pw[1] <= 4'd2;
      @(posedge clk);
      model_restart(1);
      repeat (2) @(posedge clk);
      check_ports("source changed");
      for (int packet = 0; packet < 6; packet++) begin
        send_delay(1, 1, -70 * 49408);
        send_delay(1, 2, drifting_delay(1, -45.0, -25 * 49408, 2000));
        wait_idle();
        check_ports($sformatf("new source packet %0d", packet));
        if (packet == 1 && freq_word[1] !== T1_NOMINAL - int'(integral_before)) begin
          fail("relock on the new source did not keep the integral");
        end
      end
    end

    // Source pseudowire disabled: holdover at once
    $display("clock_recovery_tb: source pseudowire of port 1 disabled");
    begin
      int unsigned held;
      held = freq_word[0];
      pw_enable[0] <= 1'b0;
      @(posedge clk);
      model_restart(0);
      model_holdover[0] = 1'b1;
      repeat (2) @(posedge clk);
      check_ports("source disabled");
      if (freq_word[0] !== held) fail("increment not held in holdover");
      send_delay(0, 0, -10 * 65536);
      wait_idle();
      check_ports("arrival of a disabled source");
      pw_enable[0] <= 1'b1;
      repeat (3) @(posedge clk);
      for (int packet = 0; packet < 8; packet++) begin
        send_delay(0, 0, drifting_delay(0, 35.0, -12 * 65536, 500));
        wait_idle();
        check_ports($sformatf("return packet %0d", packet));
      end
    end

    // Delays either side of zero, where only a signed minimum is right
    $display("clock_recovery_tb: delays either side of zero on port 4");
    loop_enable[3]       <= 1'b1;
    loop_source_valid[3] <= 1'b1;
    loop_source_pw[3]    <= 4'd6;
    pw_enable[6]         <= 1'b1;
    loop_window[3]       <= 3'd1;
    loop_history_len[3]  <= 5'd2;
    loop_kp[3]           <= 16'd1000;
    loop_ki[3]           <= 16'd100;
    repeat (3) @(negedge clk);
    for (int packet = 0; packet < 40; packet++) begin
      send_delay(3, 6, int'($urandom_range(0, 20000)) - 10000);
      wait_idle();
      check_ports($sformatf("zero crossing packet %0d", packet));
    end

    // Silence: holdover at the 64th tick without a source packet.
    // Port 2 gets one packet in the very cycle of its last tick, which must win.
    $display("clock_recovery_tb: silence for 64 ticks");
    begin
      int unsigned held [8];
      longint last;
      longint target;
      longint expected;
      longint entered [8];
      send_delay(0, 0, drifting_delay(0, 35.0, -12 * 65536, 500));
      wait_idle();
      check_ports("last packet before silence");
      for (int port = 0; port < 8; port++) begin
        held[port] = freq_word[port];
        entered[port] = -1;
      end
      last = accepted_cycle[0];
      expected = silence_end(last);
      target = silence_end(accepted_cycle[1]) - 1;
      while (cycle < target - 2) @(negedge clk);
      send_delay(1, 2, drifting_delay(1, -45.0, -25 * 49408, 2000));
      if (accepted_cycle[1] != target) fail($sformatf("timed packet taken %0d cycles off its tick", accepted_cycle[1] - target));
      held[1] = freq_word[1];
      while (cycle < expected + 8) begin
        @(negedge clk);
        for (int port = 0; port < 4; port++) begin
          if (loop_holdover[port] && entered[port] < 0) entered[port] = cycle;
        end
      end
      if (tick_taken.size() == 0 || tick_taken[$] < expected) fail("ticks not taken");
      if (entered[0] != expected
          || entered[0] - last <= longint'((SILENCE_TICKS - 1) * TICK_CYCLES)
          || entered[0] - last > longint'(SILENCE_TICKS * TICK_CYCLES)) begin
        fail($sformatf("port 1 holdover %0d cycles after its last arrival, expected %0d", entered[0] - last, expected - last));
      end else begin
        $display("clock_recovery_tb: port 1 holdover %0d cycles after its last arrival", entered[0] - last);
      end
      if (entered[1] >= 0) fail("port 2 went into holdover although a packet came in time");
      for (int port = 0; port < 4; port++) begin
        if (port != 1) begin
          model_restart(port);
          model_holdover[port] = 1'b1;
        end
        if (freq_word[port] !== held[port]) fail($sformatf("port %0d increment moved in holdover", port + 1));
      end
      check_ports("holdover");

      // Relock on return, keeping the integral
      send_delay(0, 0, -3 * 65536);
      wait_idle();
      check_ports("first packet after holdover");
      for (int packet = 0; packet < 3; packet++) begin
        send_delay(0, 0, -3 * 65536 + packet * 10);
        wait_idle();
      end
      check_ports("relock after holdover");
      if (!loop_locked[0] || freq_word[0] !== E1_NOMINAL - int'(model_integral[0])) begin
        fail("relock did not keep the integral");
      end

      // Minima from before the holdover are lower, so they must not be read again
      for (int packet = 0; packet < 40; packet++) begin
        send_delay(0, 0, -3 * 65536 + 20 * packet + int'($urandom_range(0, 300)));
        wait_idle();
        check_ports($sformatf("after relock packet %0d", packet));
      end
    end

    // Port reset clears the port
    $display("clock_recovery_tb: port reset of port 2");
    port_reset[1] <= 1'b1;
    repeat (32) @(posedge clk);
    port_reset[1] <= 1'b0;
    model_clear(1);
    @(posedge clk);
    check_ports("port reset");
    for (int packet = 0; packet < 4; packet++) begin
      send_delay(1, 2, -25 * 49408 + packet);
      wait_idle();
      check_ports($sformatf("after port reset packet %0d", packet));
    end

    // Loop disabled: nominal word
    $display("clock_recovery_tb: loop of port 3 disabled");
    loop_enable[2] <= 1'b0;
    #1;
    if (freq_word[2] !== nco_nominal[2]) fail("disabled loop does not give the nominal word");
    @(posedge clk);
    model_clear(2);
    repeat (2) @(posedge clk);
    check_ports("loop disabled");

    // BIST: arrivals held, every port relocks
    $display("clock_recovery_tb: BIST through the history port");
    bist_active <= 1'b1;
    repeat (2) @(posedge clk);
    for (int port = 0; port < 8; port++) model_restart(port);
    bist_en <= 1'b1;
    @(posedge clk);
    arr_valid      <= 1'b1;
    arr_port       <= 3'd0;
    arr_pw         <= 4'd0;
    arr_frame_diff <= 16'hFFF0;
    arr_bit        <= 8'd0;
    arr_nco        <= 8'd0;
    bist_write     <= 1'b1;
    bist_addr      <= 8'h5A;
    bist_wdata     <= 32'hA5C3_0F96;
    @(posedge clk);
    bist_write <= 1'b0;
    bist_read  <= 1'b1;
    @(posedge clk);
    bist_read  <= 1'b0;
    repeat (3) @(posedge clk);
    if (bist_rdata !== 32'hA5C3_0F96) fail($sformatf("BIST read %08x", bist_rdata));
    if (arr_ready !== 1'b0) fail("arrival taken while BIST runs");
    bist_en <= 1'b0;
    @(posedge clk);
    bist_active <= 1'b0;

    // Take the held event once BIST has finished
    @(negedge clk);
    while (!arr_ready) @(negedge clk);
    @(posedge clk);
    model_arrival(0, delay_of(0, 16'hFFF0, 8'd0, 8'd0));
    @(negedge clk);
    arr_valid = 1'b0;
    wait_idle();
    check_ports("after BIST");

    // Loop reset with the loops still enabled: every port starts again
    $display("clock_recovery_tb: loop reset with loops enabled");
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    for (int port = 0; port < 8; port++) model_clear(port);
    repeat (3) @(negedge clk);
    check_ports("after loop reset");
    for (int packet = 0; packet < 8; packet++) begin
      send_delay(0, 0, -4 * 65536 + int'($urandom_range(0, 300)));
      wait_idle();
      check_ports($sformatf("after loop reset packet %0d", packet));
    end

    // Closed loop from 40 ppm
    $display("clock_recovery_tb: closed loop on port 5 from 40 ppm");
    loop_enable[4]       <= 1'b1;
    loop_source_valid[4] <= 1'b1;
    loop_source_pw[4]    <= 4'd4;
    pw_enable[4]         <= 1'b1;
    loop_window[4]       <= 3'd4;
    loop_history_len[4]  <= 5'd1;
    loop_kp[4]           <= 16'd4000;
    loop_ki[4]           <= 16'd200;
    repeat (3) @(posedge clk);
    begin
      real worst;
      real offset;
      worst = 0.0;
      for (int packet = 0; packet < 16 * 150; packet++) begin
        send_delay(4, 4, drifting_delay(4, 40.0, -8 * 65536, 20));
        if (packet % 16 == 15) begin
          wait_idle();
          check_ports($sformatf("closed loop packet %0d", packet));
          if (packet >= 16 * 100) begin
            offset = (real'(freq_word[4]) / (real'(E1_NOMINAL) * 1.00004) - 1.0) * 1.0e6;
            if (offset < 0.0) offset = -offset;
            if (offset > worst) worst = offset;
          end
        end
      end
      $display("clock_recovery_tb: closed loop within %.2f ppm over the last 50 windows", worst);
      if (worst > 1.5) fail("closed loop did not converge to within 1.5 ppm");
    end

    // Clock request: held while a change is unseen or an event is in work
    $display("clock_recovery_tb: clock request");
    wait_idle();
    if (clock_request !== 1'b0) fail("clock request held by an idle loop");
    loop_enable = '0;
    for (int port = 0; port < 8; port++) model_clear(port);
    #1;
    if (clock_request !== 1'b1) fail("no clock request for a change of loop_enable");
    @(negedge clk);
    if (clock_request !== 1'b0) fail("clock request held after the change was seen");
    if (dut.steering !== '0 || dut.locked !== '0 || dut.holdover !== '0) fail("disabled ports not cleared");
    check_ports("every loop disabled");
    loop_source_valid[5] = 1'b1;
    loop_source_pw[5] = 4'd4;
    #1;
    if (clock_request !== 1'b1) fail("no clock request for a change of source");
    @(negedge clk);
    if (clock_request !== 1'b0) fail("clock request held after the source change was seen");
    pw_enable[4] = !pw_enable[4];
    #1;
    if (clock_request !== 1'b1) fail("no clock request for a change of the source's pw_enable");
    @(negedge clk);
    if (clock_request !== 1'b0) fail("clock request held after the pw_enable change was seen");
    send_event(5, 5, 16'hFFF0, 8'd0, 8'd0);
    if (clock_request !== 1'b1) fail("no clock request while an event is in work");
    wait_idle();
    if (clock_request !== 1'b0) fail("clock request held after the event");

    if (expected_writes.size() != 0) fail($sformatf("%0d history writes missing", expected_writes.size()));
    $display("clock_recovery_tb: %0d windows, %0d high and %0d low clips, %0d integral limits",
             windows_done, clipped_high, clipped_low, integral_limited);
    if (errors == 0) begin
      $display("clock_recovery PASS");
    end else begin
      $display("clock_recovery FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
