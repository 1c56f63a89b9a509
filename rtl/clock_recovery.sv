// Adaptive clock recovery loop

module clock_recovery #(
  parameter int NUM_PW = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Arrival event from the contexts
  input  logic                    arr_valid,
  output logic                    arr_ready,
  input  logic [2:0]              arr_port,
  input  logic [3:0]              arr_pw,
  input  logic [15:0]             arr_frame_diff,
  input  logic [7:0]              arr_bit,
  input  logic [7:0]              arr_nco,

  // Configuration
  input  logic [7:0]              loop_enable,
  input  logic [7:0][3:0]         loop_source_pw,
  input  logic [7:0]              loop_source_valid,
  input  logic [7:0][2:0]         loop_window,
  input  logic [7:0][4:0]         loop_history_len,
  input  logic [7:0][15:0]        loop_kp,
  input  logic [7:0][15:0]        loop_ki,
  input  logic [7:0][31:0]        nco_nominal,
  input  logic [7:0]              port_t1_mode,
  input  logic [NUM_PW-1:0]       pw_enable,
  input  logic [7:0]              port_reset,
  input  logic                    bist_active,

  // Holdover tick, one every 65,536 cycles
  input  logic                    tick_valid,
  output logic                    tick_ready,

  // Frequency words and status
  output logic [7:0][31:0]        freq_word,
  output logic [7:0]              loop_locked,
  output logic [7:0]              loop_holdover,
  output logic                    clock_request,

  // History BIST port
  input  logic                    bist_en,
  input  logic                    bist_read,
  input  logic                    bist_write,
  input  logic [7:0]              bist_addr,
  input  logic [31:0]             bist_wdata,
  output logic [31:0]             bist_rdata
);

  localparam int PW_BITS = 4;

  // Read data stands in the wrapper register two cycles after the address
  localparam int READ_LATENCY = 2;

  // A port enters holdover at this many ticks without a source arrival
  localparam int SILENCE_TICKS = 64;

  localparam logic signed [26:0] INTEGRAL_MAX = 27'sd16777216;
  localparam logic signed [26:0] INTEGRAL_MIN = -27'sd16777216;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_STORE,
    STEP_FETCH,
    STEP_COLLECT,
    STEP_ERROR,
    STEP_INTEGRAL,
    STEP_INTEGRAL_WAIT,
    STEP_BASE,
    STEP_LOCK,
    STEP_OUTPUT,
    STEP_OUTPUT_WAIT
  } step_t;

  // Leave reset
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Per-port state
  logic [7:0]                  engaged;
  logic [7:0][4:0]             source_seen;
  logic [7:0]                  source_ok_seen;
  logic [7:0][5:0]             silence_ticks;
  logic [7:0]                  holdover;
  logic [7:0]                  locked;
  logic [7:0]                  steering;
  logic [7:0][6:0]             window_count;
  logic [7:0][31:0]            window_min;
  logic [7:0][4:0]             history_next;
  logic [7:0][5:0]             history_count;
  logic [7:0][31:0]            reference;
  logic [7:0][25:0]            integral;
  logic [7:0][31:0]            increment;

  // The port in work, from its arrival to the end of its window
  logic [2:0]                  job_port;
  logic [7:0]                  job_select;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      job_select[index] = job_port == 3'(index);
    end
  end

  // Arrival pipeline
  logic                        event_valid;
  logic [PW_BITS-1:0]          event_pw;
  logic [15:0]                 event_frame_diff;
  logic [7:0]                  event_bit;
  logic [7:0]                  event_nco;
  logic                        delay_valid;
  logic [31:0]                 delay;

  // Window-end engine
  step_t                       step;
  logic                        locking;
  logic [31:0]                 job_min;
  logic [4:0]                  fetch_index;
  logic [5:0]                  fetch_left;
  logic [READ_LATENCY-1:0]     read_pipe;
  logic                        minimum_first;
  logic [31:0]                 minimum;
  logic [15:0]                 error;
  logic [15:0]                 gain;
  logic [31:0]                 addend;
  logic [25:0]                 integral_new;

  // Take a tick whenever the loop is clocked
  logic tick;

  assign tick_ready = running;
  assign tick       = tick_valid & running;

  // Decode the port conditions
  logic [15:0] pw_enable_all;
  logic [7:0]  source_ok;
  logic [7:0]  clear;
  logic [7:0]  changed;
  logic [7:0]  heard;
  logic [7:0]  silent;
  logic [7:0]  restart;
  logic        event_match;

  always_comb begin
    pw_enable_all = 16'(pw_enable);

    // Take only the clock source. A port that is restarting drops the
    // delay at the window update, so the other conditions are not repeated here.
    event_match = event_valid & (loop_source_pw[job_port] == event_pw);

    for (int index = 0; index < 8; index++) begin
      source_ok[index] = loop_source_valid[index] & pw_enable_all[loop_source_pw[index]];
      clear[index]     = port_reset[index] | ~loop_enable[index];
      changed[index]   = source_seen[index] != {loop_source_valid[index], loop_source_pw[index]};
      heard[index]     = event_match & job_select[index];
      silent[index]    = engaged[index] & ~holdover[index] & ~heard[index] & tick
                       & (silence_ticks[index] == 6'(SILENCE_TICKS - 1));
      restart[index]   = clear[index] | changed[index] | ~source_ok[index] | silent[index] | bist_active;
    end
  end

  // Take the arrival event only when the whole engine is free
  logic engine_idle;

  always_comb begin
    engine_idle = ~event_valid & ~delay_valid & (step == STEP_IDLE) & ~|read_pipe;
    arr_ready   = running & engine_idle & ~bist_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid      <= 1'b0;
      job_port         <= '0;
      event_pw         <= '0;
      event_frame_diff <= '0;
      event_bit        <= '0;
      event_nco        <= '0;
    end else begin
      event_valid <= arr_valid & arr_ready;
      if (arr_valid & arr_ready) begin
        job_port         <= arr_port;
        event_pw         <= arr_pw;
        event_frame_diff <= arr_frame_diff;
        event_bit        <= arr_bit;
        event_nco        <= arr_nco;
      end
    end
  end

  // Form the delay in 1/256 bit, modulo 2^32
  // For E1 the frame multiply by 256 is a plain concatenation. T1 frames of
  // 193 bits go through the constant shift-add 128 + 64 + 1.
  logic [23:0] frames_wide;
  logic [23:0] t1_bits;
  logic [31:0] delay_next;

  always_comb begin
    frames_wide = {{8{event_frame_diff[15]}}, event_frame_diff};
    t1_bits     = {frames_wide[16:0], 7'b0}
                + {frames_wide[17:0], 6'b0}
                + frames_wide
                + {16'b0, event_bit};
    if (port_t1_mode[job_port]) begin
      delay_next = {t1_bits, event_nco};
    end else begin
      delay_next = {event_frame_diff, event_bit, event_nco};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay       <= '0;
    end else begin
      delay_valid <= event_match;
      if (event_match) begin
        delay <= delay_next;
      end
    end
  end

  // Keep the window minimum
  logic        job_alive;
  logic        window_update;
  logic        window_last;
  logic [6:0]  window_size_m1;
  logic [6:0]  window_count_next;
  logic [31:0] window_min_next;

  always_comb begin
    job_alive         = ~restart[job_port];
    window_update     = delay_valid & job_alive;
    window_size_m1    = 7'((8'd1 << loop_window[job_port]) - 8'd1);
    window_last       = window_count[job_port] >= window_size_m1;
    window_count_next = window_last ? 7'd0 : window_count[job_port] + 7'd1;
    window_min_next   = window_min[job_port];
    if (window_count[job_port] == 7'd0 || $signed(delay) < $signed(window_min[job_port])) begin
      window_min_next = delay;
    end
  end

  // Engine datapath
  logic [5:0]  history_used;
  logic [5:0]  history_length;
  logic [32:0] difference;
  logic [15:0] error_clipped;
  logic        mac_in_valid;
  logic        mac_out_valid;
  logic [31:0] mac_result;
  logic [25:0] integral_clamped;

  always_comb begin
    // Count the entry being written, up to the 32 entries per port
    history_used = (history_count[job_port] == 6'd32) ? 6'd32 : history_count[job_port] + 6'd1;
    history_length = 6'(loop_history_len[job_port]) + 6'd1;
    if (history_used < history_length) begin
      history_length = history_used;
    end

    difference = {minimum[31], minimum} - {reference[job_port][31], reference[job_port]};
    if ($signed(difference) > 33'sd32767) begin
      error_clipped = 16'h7FFF;
    end else if ($signed(difference) < -33'sd32768) begin
      error_clipped = 16'h8000;
    end else begin
      error_clipped = difference[15:0];
    end

    if ($signed(mac_result[26:0]) > INTEGRAL_MAX) begin
      integral_clamped = 26'(INTEGRAL_MAX);
    end else if ($signed(mac_result[26:0]) < INTEGRAL_MIN) begin
      integral_clamped = 26'(INTEGRAL_MIN);
    end else begin
      integral_clamped = mac_result[25:0];
    end

    mac_in_valid = job_alive & ((step == STEP_INTEGRAL) | (step == STEP_OUTPUT));
  end

  loop_mac u_mac (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mac_in_valid),
    .gain      (gain),
    .error     (error),
    .addend    (addend),
    .subtract  (step == STEP_OUTPUT),
    .out_valid (mac_out_valid),
    .result    (mac_result)
  );

  // History macro access
  logic        history_read;
  logic        history_write;
  logic [7:0]  history_addr;
  logic [31:0] history_rdata;

  always_comb begin
    history_write = (step == STEP_STORE) & job_alive & ~bist_active;
    history_read  = (step == STEP_FETCH) & job_alive & ~bist_active;
    history_addr  = {job_port, fetch_index};
    if (step == STEP_STORE) begin
      history_addr = {job_port, history_next[job_port]};
    end
  end

  sram_256x32 u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (history_read),
    .write      (history_write),
    .addr       (history_addr),
    .wdata      (job_min),
    .wmask      ({32{1'b1}}),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (history_rdata)
  );

  assign bist_rdata = history_rdata;

  // Step the window-end engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step          <= STEP_IDLE;
      locking       <= 1'b0;
      job_min       <= '0;
      fetch_index   <= '0;
      fetch_left    <= '0;
      read_pipe     <= '0;
      minimum_first <= 1'b0;
      minimum       <= '0;
      error         <= '0;
      gain          <= '0;
      addend        <= '0;
      integral_new  <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], history_read};

      // Track the minimum of the minima as they come back
      if (read_pipe[READ_LATENCY-1]) begin
        minimum_first <= 1'b0;
        if (minimum_first || $signed(history_rdata) < $signed(minimum)) begin
          minimum <= history_rdata;
        end
      end

      case (step)
        STEP_IDLE: begin
          if (window_update && window_last) begin
            step    <= STEP_STORE;
            job_min <= window_min_next;
          end
        end

        STEP_STORE: begin
          fetch_index   <= history_next[job_port];
          fetch_left    <= history_length - 6'd1;
          minimum_first <= 1'b1;
          step          <= STEP_FETCH;
        end

        STEP_FETCH: begin
          fetch_index <= fetch_index - 5'd1;
          fetch_left  <= fetch_left - 6'd1;
          if (fetch_left == 6'd0) begin
            step <= STEP_COLLECT;
          end
        end

        STEP_COLLECT: begin
          if (!(|read_pipe)) begin
            step <= STEP_ERROR;
          end
        end

        // A first window only takes the reference. A steering port keeps its
        // integral over a relock, and a cleared port starts from zero.
        STEP_ERROR: begin
          error   <= error_clipped;
          gain    <= loop_ki[job_port];
          addend  <= {{6{integral[job_port][25]}}, integral[job_port]};
          locking <= ~locked[job_port];
          if (locked[job_port]) begin
            step <= STEP_INTEGRAL;
          end else begin
            integral_new <= steering[job_port] ? integral[job_port] : 26'd0;
            step         <= STEP_BASE;
          end
        end

        STEP_INTEGRAL: begin
          step <= STEP_INTEGRAL_WAIT;
        end

        STEP_INTEGRAL_WAIT: begin
          if (mac_out_valid) begin
            integral_new <= integral_clamped;
            step         <= STEP_BASE;
          end
        end

        STEP_BASE: begin
          gain   <= loop_kp[job_port];
          addend <= nco_nominal[job_port] - {{6{integral_new[25]}}, integral_new};
          step   <= locking ? STEP_LOCK : STEP_OUTPUT;
        end

        STEP_LOCK: begin
          step <= STEP_IDLE;
        end

        STEP_OUTPUT: begin
          step <= STEP_OUTPUT_WAIT;
        end

        STEP_OUTPUT_WAIT: begin
          if (mac_out_valid) begin
            step <= STEP_IDLE;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase

      // Drop the job when its port restarts
      if (step != STEP_IDLE && !job_alive) begin
        step <= STEP_IDLE;
      end
    end
  end

  // Per-port writes from the pipeline and the engine
  logic        lock_write;
  logic        filter_write;
  logic [31:0] increment_next;
  logic [4:0]  history_next_next;

  always_comb begin
    lock_write        = (step == STEP_LOCK) & job_alive;
    filter_write      = lock_write | ((step == STEP_OUTPUT_WAIT) & mac_out_valid & job_alive);
    increment_next    = (step == STEP_LOCK) ? addend : mac_result;
    history_next_next = history_next[job_port] + 5'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engaged       <= '0;
      source_seen    <= '0;
      source_ok_seen <= '0;
      silence_ticks  <= '0;
      holdover      <= '0;
      locked        <= '0;
      steering      <= '0;
      window_count  <= '0;
      window_min    <= '0;
      history_next  <= '0;
      history_count <= '0;
      reference     <= '0;
      integral      <= '0;
      increment     <= '0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        engaged[index]     <= loop_enable[index];
        source_seen[index]    <= {loop_source_valid[index], loop_source_pw[index]};
        source_ok_seen[index] <= source_ok[index];

        // Count ticks of silence and set the status
        if (clear[index] || changed[index] || heard[index]) begin
          silence_ticks[index] <= '0;
        end else if (tick && silence_ticks[index] != 6'(SILENCE_TICKS - 1)) begin
          silence_ticks[index] <= silence_ticks[index] + 6'd1;
        end
        if (clear[index]) begin
          holdover[index] <= 1'b0;
        end else if (!source_ok[index] || silent[index]) begin
          holdover[index] <= 1'b1;
        end else if (heard[index]) begin
          holdover[index] <= 1'b0;
        end

        // Window and history
        if (restart[index]) begin
          window_count[index] <= '0;
        end else if (window_update && job_select[index]) begin
          window_count[index] <= window_count_next;
        end
        if (window_update && job_select[index]) begin
          window_min[index] <= window_min_next;
        end
        if (clear[index]) begin
          history_next[index] <= '0;
        end else if (history_write && job_select[index]) begin
          history_next[index] <= history_next_next;
        end
        if (restart[index]) begin
          history_count[index] <= '0;
        end else if (history_write && job_select[index]) begin
          history_count[index] <= history_used;
        end

        // Filter state. Integral and increment are not cleared, because a
        // port that is not steering reads them as zero and nominal.
        if (restart[index]) begin
          locked[index] <= 1'b0;
        end else if (lock_write && job_select[index]) begin
          locked[index] <= 1'b1;
        end
        if (lock_write && job_select[index]) begin
          reference[index] <= minimum;
        end
        if (clear[index]) begin
          steering[index] <= 1'b0;
        end else if (filter_write && job_select[index]) begin
          steering[index] <= 1'b1;
        end
        if (filter_write && job_select[index]) begin
          integral[index]  <= integral_new;
          increment[index] <= increment_next;
        end
      end
    end
  end

  // Drive the NCOs and status
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (loop_enable[index] && steering[index]) begin
        freq_word[index] = increment[index];
      end else begin
        freq_word[index] = nco_nominal[index];
      end
    end
    loop_locked   = locked;
    loop_holdover = holdover;
    clock_request = ~running | ~engine_idle | (engaged != loop_enable) | (|changed)
                  | (source_ok != source_ok_seen);
  end

  // Checks
  property event_held;
    @(posedge clk) disable iff (!running)
      arr_valid && !arr_ready |=> arr_valid && $stable({arr_port, arr_pw, arr_frame_diff, arr_bit, arr_nco});
  endproperty

  assert property (event_held)
    else $error("arrival event dropped or changed before it was taken");

  assert property (@(posedge clk) disable iff (!running) (history_read || history_write) |-> !bist_en)
    else $error("history access while BIST owns the macro");

  assert property (@(posedge clk) disable iff (!running) mac_out_valid |-> step inside {STEP_IDLE, STEP_INTEGRAL_WAIT, STEP_OUTPUT_WAIT})
    else $error("multiply-accumulate result outside its wait step");

endmodule
