// Reference model of Petropolis-PWE at its pins

`timescale 1ns / 1ps

package pwe_ref_pkg;

  import pwe_tb_pkg::*;

  // arrival mark states
  localparam int MARK_NO = 0;
  localparam int MARK_YES = 1;
  localparam int MARK_MAYBE = 2;

  // header and commit outcomes, as bits of a set
  localparam int OUT_COMMIT = 1;
  localparam int OUT_LATE = 2;
  localparam int OUT_EARLY = 4;
  localparam int OUT_DUPLICATE = 8;
  localparam int OUT_NONE = 16;

  // receive parse results
  localparam int PARSE_OK = 0;
  localparam int PARSE_DISCARD = 1;
  localparam int PARSE_FCS = 2;

  // event kinds, in the order they are taken at equal times
  localparam int EV_CFG = 0;
  localparam int EV_TAKE = 1;
  localparam int EV_HDR = 2;
  localparam int EV_CMT = 3;
  localparam int EV_TX = 4;
  localparam int EV_BIST_END = 5;

  // Events are taken this long after they happen at the pins, so that every
  // take near a header or commit is known when that is judged. It covers
  // the eight bits by which the monitor posts the first take of a port late.
  localparam realtime GUARD_NS = 8000.0;

  // An internal event can lie this far from its pin time, either way.
  localparam realtime NEAR_BEFORE_NS = 600.0;
  localparam realtime NEAR_AFTER_NS = 1600.0;

  // A frame may carry the addresses from before or after a write to one of
  // them if it starts within this span around the end of the write's SPI
  // transaction. The header can be fetched while up to 16 bytes of the frame
  // before it wait in the transmit FIFO, and is fetched before its own
  // address bytes leave.
  localparam realtime MAC_NEW_BEFORE_NS = 4000.0;
  localparam realtime MAC_OLD_AFTER_NS = 2000.0;

  typedef logic [7:0] byte_queue_t[$];

  typedef struct {
    realtime t;
    int kind;
    int port;
    int value;
    logic [31:0] data;
  } model_event_t;

  typedef struct {
    bit idle_ok;
    bit data_ok[2];
    logic [7:0] data[2];
    int owner;
    bit loose;
  } slot_expect_t;

  // Receive state of one pseudowire under one guess of its lock frame
  class rx_guess;
    bit alive;
    bit locked;
    int f_ref;
    int seq_ref;
    int mark[128];
    logic [7:0] data[128][32];
    int last_idle;

    function new();
      alive = 1;
      locked = 0;
      f_ref = 0;
      seq_ref = 0;
      last_idle = 1;
      foreach (mark[i])
        mark[i] = MARK_NO;
    endfunction

    function rx_guess copy();
      rx_guess other;
      other = new();
      other.alive = alive;
      other.locked = locked;
      other.f_ref = f_ref;
      other.seq_ref = seq_ref;
      other.mark = mark;
      other.data = data;
      other.last_idle = last_idle;
      return other;
    endfunction
  endclass

  // Time windows, such as the disturbances of one port
  class time_windows;
    realtime from_time[$];
    realtime to_time[$];

    function void add(realtime first, realtime last);
      from_time.push_back(first);
      to_time.push_back(last);
    endfunction

    function bit holds(realtime t);
      foreach (from_time[i])
        if (t >= from_time[i] && t <= to_time[i])
          return 1;
      return 0;
    endfunction

    // End the most recent window now
    function void close(realtime t);
      if (to_time.size() > 0)
        to_time[to_time.size() - 1] = t;
    endfunction
  endclass

  // Values a bit has taken, with the time of each change; 2 is unknown
  class bit_history;
    realtime change_time[$];
    int value[$];

    function new(int first);
      change_time.push_back(0);
      value.push_back(first);
    endfunction

    function void set(int new_value, realtime t);
      if (value[value.size() - 1] != new_value) begin
        change_time.push_back(t);
        value.push_back(new_value);
      end
    endfunction

    // Whether the bit held this value at some time in [first, last]
    function bit held(bit wanted, realtime first, realtime last);
      int current;
      current = 0;
      for (int i = 0; i < change_time.size(); i++) begin
        if (change_time[i] <= first)
          current = i;
        else if (change_time[i] <= last && (value[i] == int'(wanted) || value[i] == 2))
          return 1;
      end
      return value[current] == int'(wanted) || value[current] == 2;
    endfunction
  endclass

  // Expected playout of one frame of a port
  class frame_expect;
    slot_expect_t slots[32];
    bit loose;
    realtime take_time;
  endclass

  // One frame received from the PHY model
  class rx_packet;
    byte_queue_t bytes;
    bit rx_error;
    int parse;
    int pw;
    int port;
    int seq;
    int payload_offset;
    int payload_size;
    bit void_packet;
    bit accepted[2];
    bit accept_maybe[2];
    int first_frame[2];
    int outcomes;
    int hdr_outcomes;
    realtime t_start;
    realtime t_header;
    bit port_down;
    bit locks;
    int lock_first[2];
  endclass

  class pwe_ref_model;

    // register mirror
    logic [47:0] local_mac;
    logic [47:0] peer_mac;
    logic [47:0] local_mac_before;
    logic [47:0] peer_mac_before;
    realtime mac_write_time;
    logic [31:0] tunnel;
    logic [31:0] port_ctrl[1:8];
    logic [31:0] nco_nominal[1:8];
    logic [31:0] loop_cfg[1:8];
    logic [31:0] loop_gain[1:8];
    logic [31:0] pw_ctrl[NUM_PW];
    logic [31:0] pw_mask[NUM_PW];
    logic [19:0] pw_tx_label[NUM_PW];
    logic [19:0] pw_rx_label[NUM_PW];

    // effective state, applied in event order
    bit port_accepting[1:8];
    bit pw_enabled[NUM_PW];
    bit lock_late[NUM_PW];
    realtime pw_change_time[NUM_PW];
    realtime port_change_time[1:8];

    // playout side
    int play_frame[1:8];
    bit play_started[1:8];
    realtime last_take_time[1:8];
    frame_expect expected_frames[int];
    int idle_frames_seen[1:8];
    int last_ts0[1:8];

    // receive side
    rx_guess guess[NUM_PW][2];
    rx_packet packets[int];
    int next_packet_id;
    int rx_packets_lo, rx_packets_hi;
    int rx_fcs_lo, rx_fcs_hi;
    int rx_discard_lo, rx_discard_hi;
    int pw_rx_packets_lo[NUM_PW], pw_rx_packets_hi[NUM_PW];
    int pw_late_lo[NUM_PW], pw_late_hi[NUM_PW];
    int pw_dup_lo[NUM_PW], pw_dup_hi[NUM_PW];

    // transmit side
    bit tx_first[NUM_PW];
    bit tx_frame_skip[NUM_PW];
    realtime tx_enable_time[NUM_PW];
    int tx_seq_next[NUM_PW];
    int tx_frame_next[NUM_PW];
    int tx_packets[NUM_PW];
    int tx_packets_total;
    realtime line_frame_time[int];
    int line_frame_last[1:8];
    bit_history r_bit[NUM_PW];

    // departure of each checked packet after the end of its last line
    // frame, kept while log_departures is set
    bit log_departures;
    int departure_pw[$];
    realtime departure_time[$];
    realtime departure_lag[$];

    // disturbance windows, in which data checks are skipped
    time_windows loose_windows[1:8];
    time_windows line_windows[1:8];
    time_windows port_down_windows[1:8];
    time_windows rx_void;
    bit cut_frames_allowed;

    // throughput windows
    realtime window_start;
    realtime window_end;
    longint tx_window_bytes;
    longint rx_window_bytes;

    model_event_t pending[$];
    int errors;
    int checked_frames;
    int checked_packets;
    int verbose;

    function new();
      for (int port = 1; port <= 8; port++) begin
        loose_windows[port] = new();
        line_windows[port] = new();
        port_down_windows[port] = new();
      end
      rx_void = new();
      errors = 0;
      verbose = 0;
      window_start = 0;
      window_end = 0;
      reset_all();
    endfunction

    // Report a mismatch
    function void error(string text);
      errors++;
      $display("[%0t] ERROR: %s", $realtime, text);
    endfunction

    function void note(string text);
      if (verbose > 0)
        $display("[%0t] model: %s", $realtime, text);
    endfunction

    // Return every register and every state to its reset value
    function void reset_all();
      local_mac = '0;
      peer_mac = '0;
      local_mac_before = '0;
      peer_mac_before = '0;
      mac_write_time = -1.0e18;
      tunnel = '0;
      for (int port = 1; port <= 8; port++) begin
        port_ctrl[port] = 32'h0000_FF00;
        nco_nominal[port] = NCO_E1;
        loop_cfg[port] = '0;
        loop_gain[port] = '0;
        port_accepting[port] = 0;
        play_started[port] = 0;
        play_frame[port] = 0;
        last_take_time[port] = -1.0e9;
        port_change_time[port] = -1.0e9;
        last_ts0[port] = -1;
      end
      for (int pw = 0; pw < NUM_PW; pw++) begin
        pw_ctrl[pw] = '0;
        pw_mask[pw] = '0;
        pw_tx_label[pw] = '0;
        pw_rx_label[pw] = '0;
        pw_enabled[pw] = 0;
        lock_late[pw] = 0;
        pw_change_time[pw] = -1.0e9;
        guess[pw][0] = new();
        guess[pw][1] = new();
        guess[pw][1].alive = 0;
        tx_first[pw] = 1;
        tx_frame_skip[pw] = 0;
        tx_seq_next[pw] = 0;
        tx_frame_next[pw] = 0;
        r_bit[pw] = new(1);
      end
      clear_counters();
      pending.delete();
      packets.delete();
      next_packet_id = 0;
    endfunction

    function void clear_counters();
      rx_packets_lo = 0;
      rx_packets_hi = 0;
      rx_fcs_lo = 0;
      rx_fcs_hi = 0;
      rx_discard_lo = 0;
      rx_discard_hi = 0;
      tx_packets_total = 0;
      for (int pw = 0; pw < NUM_PW; pw++) begin
        pw_rx_packets_lo[pw] = 0;
        pw_rx_packets_hi[pw] = 0;
        pw_late_lo[pw] = 0;
        pw_late_hi[pw] = 0;
        pw_dup_lo[pw] = 0;
        pw_dup_hi[pw] = 0;
        tx_packets[pw] = 0;
      end
      for (int port = 1; port <= 8; port++)
        idle_frames_seen[port] = 0;
    endfunction

    // ---------------------------------------------------------------
    // configuration

    function int pw_port(int pw);
      return int'(pw_ctrl[pw][6:4]) + 1;
    endfunction

    function int pw_fpp(int pw);
      return int'(pw_ctrl[pw][10:8]) + 1;
    endfunction

    function int pw_depth(int pw);
      return int'(pw_ctrl[pw][22:16]);
    endfunction

    function bit port_t1(int port);
      return port_ctrl[port][1];
    endfunction

    function logic [31:0] pw_usable(int pw);
      return usable_mask(pw_mask[pw], port_t1(pw_port(pw)));
    endfunction

    function int pw_timeslots(int pw);
      return count_ones(pw_usable(pw));
    endfunction

    function logic [7:0] port_idle(int port);
      return port_ctrl[port][15:8];
    endfunction

    function int port_bits(int port);
      return port_t1(port) ? T1_BITS : E1_BITS;
    endfunction

    function int port_last_ts(int port);
      return port_t1(port) ? 24 : 31;
    endfunction

    // Mirror an SPI write, taken at time t
    function void reg_write(int addr, logic [31:0] data, realtime t);
      model_event_t ev;
      ev.t = t;
      ev.kind = EV_CFG;
      ev.port = 0;
      ev.value = addr;
      ev.data = data;
      post(ev);
    endfunction

    function void apply_write(int addr, logic [31:0] data, realtime t);
      int port;
      int pw;
      int offset;
      if (addr == REG_LOCAL_MAC_HI || addr == REG_LOCAL_MAC_LO || addr == REG_PEER_MAC_HI || addr == REG_PEER_MAC_LO) begin
        local_mac_before = local_mac;
        peer_mac_before = peer_mac;
        mac_write_time = t;
      end
      if (addr == REG_LOCAL_MAC_HI)
        local_mac[47:32] = data[15:0];
      else if (addr == REG_LOCAL_MAC_LO)
        local_mac[31:0] = data;
      else if (addr == REG_PEER_MAC_HI)
        peer_mac[47:32] = data[15:0];
      else if (addr == REG_PEER_MAC_LO)
        peer_mac[31:0] = data;
      else if (addr == REG_TUNNEL)
        tunnel = data;
      else if (addr >= 'h100 && addr < 'h180) begin
        port = (addr - 'h100) / 16 + 1;
        offset = (addr - 'h100) % 16;
        case (offset)
          PORT_CTRL: begin
            if (data[0] != port_ctrl[port][0]) begin
              port_change_time[port] = t;
              port_accepting[port] = data[0];
            end

            // a port that comes up again restarts its frame count, so its
            // pseudowires lose their marks and locks
            if ((data[0] && !port_ctrl[port][0]) || (data[0] && data[2])) begin
              port_change_time[port] = t;
              for (int i = 0; i < NUM_PW; i++)
                if (pw_port(i) == port)
                  relock(i);
            end
            port_ctrl[port] = data & 32'h0000_FF0B;
          end
          PORT_NCO_NOMINAL: nco_nominal[port] = data;
          PORT_LOOP_CFG: loop_cfg[port] = data;
          PORT_LOOP_GAIN: loop_gain[port] = data;
          default: ;
        endcase
      end
      else if (addr >= 'h200 && addr < 'h200 + 16 * NUM_PW) begin
        pw = (addr - 'h200) / 16;
        offset = (addr - 'h200) % 16;
        if (offset == PW_CTRL) begin
          if (pw_ctrl[pw][0]) begin
            if (!data[0]) begin
              pw_ctrl[pw][0] = 0;
              pw_disable(pw, t);
            end
          end
          else begin
            pw_ctrl[pw] = data;
            if (data[0])
              pw_enable(pw, t);
          end
        end
        else if (!pw_ctrl[pw][0]) begin
          case (offset)
            PW_TS_MASK: pw_mask[pw] = data;
            PW_TX_LABEL: pw_tx_label[pw] = data[19:0];
            PW_RX_LABEL: pw_rx_label[pw] = data[19:0];
            default: ;
          endcase
        end
      end
    endfunction

    function void pw_enable(int pw, realtime t);
      pw_enabled[pw] = 1;
      pw_change_time[pw] = t;
      guess[pw][0] = new();
      guess[pw][1] = new();
      guess[pw][1].alive = 0;
      tx_first[pw] = 1;
      tx_enable_time[pw] = t;
      set_r_bit(pw, 1, t);
      note($sformatf("pw %0d enabled on port %0d", pw, pw_port(pw)));
    endfunction

    function void pw_disable(int pw, realtime t);
      pw_enabled[pw] = 0;
      pw_change_time[pw] = t;
      note($sformatf("pw %0d disabled", pw));
    endfunction

    // ---------------------------------------------------------------
    // event queue

    function void post(model_event_t ev);
      int i;
      i = pending.size();
      while (i > 0 && (pending[i-1].t > ev.t || (pending[i-1].t == ev.t && pending[i-1].kind > ev.kind)))
        i--;
      pending.insert(i, ev);
    endfunction

    // Take every event that lies at least GUARD_NS in the past
    function void advance(realtime now);
      model_event_t ev;
      while (pending.size() > 0 && pending[0].t <= now - GUARD_NS) begin
        ev = pending.pop_front();
        case (ev.kind)
          EV_CFG: apply_write(ev.value, ev.data, ev.t);
          EV_TAKE: do_take(ev.port, ev.value, ev.t, ev.data[0]);
          EV_HDR: do_header(ev.value, ev.t);
          EV_CMT: do_commit(ev.value, ev.t);
          EV_TX: do_tx(ev.value, ev.t);
          EV_BIST_END: do_bist_end(ev.t);
          default: ;
        endcase
      end
    endfunction

    // Take everything, at the end of a run
    function void flush();
      advance(1.0e18);
    endfunction

    // Pending take of a port near a time
    function bit take_near(int port, realtime t);
      if (last_take_time[port] >= t - NEAR_AFTER_NS && last_take_time[port] <= t + NEAR_BEFORE_NS)
        return 1;
      foreach (pending[i]) begin
        if (pending[i].t > t + NEAR_BEFORE_NS)
          break;
        if (pending[i].kind == EV_TAKE && pending[i].port == port && pending[i].t >= t - NEAR_AFTER_NS)
          return 1;
      end
      return 0;
    endfunction

    function void add_loose(int port, realtime from_time, realtime to_time);
      loose_windows[port].add(from_time, to_time);
    endfunction

    // A port soft reset, as header checks at the pins see it
    function void add_port_down(int port, realtime from_time, realtime to_time);
      port_down_windows[port].add(from_time, to_time);
    endfunction

    function void add_line_bad(int port, realtime from_time, realtime to_time);
      line_windows[port].add(from_time, to_time);
    endfunction

    function void add_rx_void(realtime from_time, realtime to_time);
      rx_void.add(from_time, to_time);
    endfunction

    // ---------------------------------------------------------------
    // playout

    function void line_frame_start(int port, int frame, realtime t);
      line_frame_time[port * (1 << 20) + frame] = t;
      line_frame_last[port] = frame;
    endfunction

    // The monitor saw the last timeslot of frame-1 start at t. For the
    // first frame after provisioning the monitor gives the time of a take
    // that the chip may not make; nothing can have arrived for it anyway.
    function void take(int port, int frame, realtime t, bit first = 0);
      model_event_t ev;
      ev.t = t;
      ev.kind = EV_TAKE;
      ev.port = port;
      ev.value = frame;
      ev.data = {31'd0, first};
      post(ev);
    endfunction

    function int owner_of(int port, int timeslot);
      for (int pw = 0; pw < NUM_PW; pw++)
        if (pw_enabled[pw] && pw_port(pw) == port && pw_usable(pw)[timeslot])
          return pw;
      return -1;
    endfunction

    function void set_r_bit(int pw, int value, realtime t);
      r_bit[pw].set(value, t);
    endfunction

    function void do_take(int port, int frame, realtime t, bit first);
      int slot;
      int owner;
      bit loose;
      bit changed;
      rx_guess g;
      frame_expect fe;
      fe = new();
      play_frame[port] = frame;
      play_started[port] = 1;
      last_take_time[port] = t;
      slot = frame & 127;
      loose = loose_windows[port].holds(t);
      changed = (t - port_change_time[port]) < 2000.0 && (t - port_change_time[port]) > -2000.0;

      // expectation per timeslot
      for (int ts = 0; ts < 32; ts++) begin
        slot_expect_t e;
        e.idle_ok = 1;
        e.data_ok[0] = 0;
        e.data_ok[1] = 0;
        e.data[0] = '0;
        e.data[1] = '0;
        e.owner = -1;
        e.loose = loose || changed;
        if (ts >= 1 && ts <= port_last_ts(port)) begin
          owner = owner_of(port, ts);
          e.owner = owner;
          if (owner >= 0) begin
            if ((t - pw_change_time[owner]) < 2000.0 && (t - pw_change_time[owner]) > -2000.0)
              e.loose = 1;
            e.idle_ok = 0;
            for (int h = 0; h < 2; h++) begin
              g = guess[owner][h];
              if (!g.alive)
                continue;
              if (g.mark[slot] == MARK_NO || g.mark[slot] == MARK_MAYBE)
                e.idle_ok = 1;
              if (g.mark[slot] == MARK_YES || g.mark[slot] == MARK_MAYBE) begin
                e.data_ok[h] = 1;
                e.data[h] = g.data[slot][ts];
              end
            end
          end
        end
        fe.slots[ts] = e;
      end
      fe.loose = loose;
      fe.take_time = t;
      expected_frames[port * (1 << 20) + frame] = fe;

      // R bit and clearing of the slot for every pseudowire of the port
      for (int pw = 0; pw < NUM_PW; pw++) begin
        if (pw_port(pw) != port)
          continue;
        for (int h = 0; h < 2; h++) begin
          g = guess[pw][h];
          if (!g.alive)
            continue;
          if (!pw_enabled[pw] || g.mark[slot] == MARK_NO)
            g.last_idle = 1;
          else if (g.mark[slot] == MARK_YES)
            g.last_idle = 0;
          else
            g.last_idle = 2;
          g.mark[slot] = MARK_NO;
        end
        if (pw_enabled[pw] && owns_any(pw))
          if (guess[pw][0].alive && guess[pw][1].alive && guess[pw][0].last_idle != guess[pw][1].last_idle)
            set_r_bit(pw, 2, t);
          else
            set_r_bit(pw, guess[pw][0].alive ? guess[pw][0].last_idle : guess[pw][1].last_idle, t);
      end
    endfunction

    function bit owns_any(int pw);
      int port;
      port = pw_port(pw);
      for (int ts = 1; ts < 32; ts++)
        if (pw_usable(pw)[ts] && owner_of(port, ts) == pw)
          return 1;
      return 0;
    endfunction

    // Compare one played frame against its expectation.  Returns the
    // number of data bytes that were checked good.
    function int frame_check(int port, int frame, logic [7:0] bytes[32]);
      int good;
      int pw_seen[int];
      bit ts0_ok;
      bit frame_idle;
      frame_expect fe;
      good = 0;
      frame_idle = 0;
      if (!expected_frames.exists(port * (1 << 20) + frame)) begin
        note($sformatf("port %0d frame %0d not taken in the model", port, frame));
        return 0;
      end
      fe = expected_frames[port * (1 << 20) + frame];

      // a disturbance window may have been given after the take
      if (loose_windows[port].holds(fe.take_time)) begin
        fe.loose = 1;
        foreach (fe.slots[ts])
          fe.slots[ts].loose = 1;
      end
      if (!port_t1(port) && !fe.loose) begin
        ts0_ok = (bytes[0] == 8'h1B) || (bytes[0] == 8'h40);
        if (!ts0_ok)
          error($sformatf("port %0d frame %0d: timeslot 0 is %02h", port, frame, bytes[0]));
        else if (last_ts0[port] >= 0 && int'(bytes[0]) == last_ts0[port])
          error($sformatf("port %0d frame %0d: timeslot 0 did not alternate", port, frame));
      end
      last_ts0[port] = int'(bytes[0]);
      checked_frames++;

      // unowned timeslots play idle
      for (int ts = 1; ts <= port_last_ts(port); ts++) begin
        slot_expect_t e;
        e = fe.slots[ts];
        if (e.owner < 0) begin
          if (!e.loose && bytes[ts] != port_idle(port))
            error($sformatf("port %0d frame %0d ts %0d: %02h where idle %02h was due", port, frame, ts, bytes[ts], port_idle(port)));
        end
        else
          pw_seen[e.owner] = 1;
      end

      // each owner plays all idle or all data of one guess
      foreach (pw_seen[pw]) begin
        bit all_idle;
        bit all_data[2];
        bit idle_allowed;
        bit loose;
        int count;
        all_idle = 1;
        all_data[0] = 1;
        all_data[1] = 1;
        idle_allowed = 1;
        loose = 0;
        count = 0;
        for (int ts = 1; ts <= port_last_ts(port); ts++) begin
          slot_expect_t e;
          e = fe.slots[ts];
          if (e.owner != pw)
            continue;
          count++;
          loose |= e.loose;
          idle_allowed &= e.idle_ok;
          if (bytes[ts] != port_idle(port))
            all_idle = 0;
          for (int h = 0; h < 2; h++)
            if (!e.data_ok[h] || bytes[ts] != e.data[h])
              all_data[h] = 0;
        end
        if (all_data[0] || all_data[1]) begin
          good += count;
          if (guess[pw][0].alive && guess[pw][1].alive && !(all_idle && idle_allowed)) begin
            if (!all_data[0]) begin
              guess[pw][0].alive = 0;
              note($sformatf("pw %0d: lock guess 1 kept", pw));
            end
            else if (!all_data[1]) begin
              guess[pw][1].alive = 0;
              note($sformatf("pw %0d: lock guess 0 kept", pw));
            end
          end
        end
        else if (all_idle && idle_allowed) begin
          frame_idle = 1;
        end
        else if (!loose) begin
          error($sformatf("port %0d frame %0d pw %0d: %s", port, frame, pw, describe_frame(fe, port, pw, bytes)));
        end
        if (all_idle)
          note($sformatf("port %0d frame %0d pw %0d idle", port, frame, pw));
      end
      if (frame_idle)
        idle_frames_seen[port]++;
      expected_frames.delete(port * (1 << 20) + frame);
      return good;
    endfunction

    function string describe_frame(frame_expect fe, int port, int pw, logic [7:0] bytes[32]);
      string text;
      slot_expect_t e;
      text = "";
      for (int ts = 1; ts <= port_last_ts(port); ts++) begin
        e = fe.slots[ts];
        if (e.owner != pw)
          continue;
        text = {text, $sformatf(" ts%0d=%02h(", ts, bytes[ts])};
        if (e.idle_ok)
          text = {text, "idle"};
        if (e.data_ok[0])
          text = {text, $sformatf(" %02h", e.data[0])};
        if (e.data_ok[1])
          text = {text, $sformatf(" %02h", e.data[1])};
        text = {text, ")"};
        if (text.len() > 160)
          break;
      end
      return {"played wrongly:", text};
    endfunction

    // ---------------------------------------------------------------
    // packet builder

    function void push_word(ref byte_queue_t bytes, input logic [31:0] word);
      bytes.push_back(word[31:24]);
      bytes.push_back(word[23:16]);
      bytes.push_back(word[15:8]);
      bytes.push_back(word[7:0]);
    endfunction

    // Frame from destination address to FCS, as the chip sends it
    function byte_queue_t build_packet(int pw, int seq, int first_frame, int source, bit l_bit, bit r_bit);
      byte_queue_t bytes;
      logic [31:0] fcs;
      int payload;
      int length;
      for (int i = 5; i >= 0; i--)
        bytes.push_back(peer_mac[8*i +: 8]);
      for (int i = 5; i >= 0; i--)
        bytes.push_back(local_mac[8*i +: 8]);
      bytes.push_back(ETHERTYPE_MPLS[15:8]);
      bytes.push_back(ETHERTYPE_MPLS[7:0]);
      if (tunnel[31])
        push_word(bytes, {tunnel[19:0], 3'd0, 1'b0, 8'd255});
      push_word(bytes, {pw_tx_label[pw], 3'd0, 1'b1, 8'd255});
      payload = pw_fpp(pw) * pw_timeslots(pw);
      length = (4 + payload < 64) ? 4 + payload : 0;
      push_word(bytes, {4'd0, l_bit, r_bit, 2'd0, 2'd0, 6'(length), 16'(seq)});
      for (int j = 0; j < pw_fpp(pw); j++)
        for (int ts = 1; ts < 32; ts++)
          if (pw_usable(pw)[ts])
            bytes.push_back(line_pattern(source, ts, first_frame + j));
      while (bytes.size() < 60)
        bytes.push_back(8'h00);
      fcs = frame_fcs(bytes, 0, bytes.size() - 1);
      for (int i = 0; i < 4; i++)
        bytes.push_back(fcs[8*i +: 8]);
      return bytes;
    endfunction

    // Turn a captured frame into the one the far end would send back:
    // swap the addresses, map the label and renew the FCS.
    function byte_queue_t loop_back(byte_queue_t bytes, int rx_pw);
      byte_queue_t out;
      int label_at;
      logic [31:0] fcs;
      out = bytes;
      for (int i = 0; i < 6; i++) begin
        out[i] = local_mac[8*(5-i) +: 8];
        out[6+i] = peer_mac[8*(5-i) +: 8];
      end
      label_at = tunnel[31] ? 18 : 14;
      if (rx_pw >= 0) begin
        out[label_at] = pw_rx_label[rx_pw][19:12];
        out[label_at+1] = pw_rx_label[rx_pw][11:4];
        out[label_at+2] = {pw_rx_label[rx_pw][3:0], out[label_at+2][3:0]};
      end
      for (int i = 0; i < 4; i++)
        void'(out.pop_back());
      fcs = frame_fcs(out, 0, out.size() - 1);
      for (int i = 0; i < 4; i++)
        out.push_back(fcs[8*i +: 8]);
      return out;
    endfunction

    function void renew_fcs(ref byte_queue_t bytes);
      logic [31:0] fcs;
      for (int i = 0; i < 4; i++)
        void'(bytes.pop_back());
      fcs = frame_fcs(bytes, 0, bytes.size() - 1);
      for (int i = 0; i < 4; i++)
        bytes.push_back(fcs[8*i +: 8]);
    endfunction

    function int pw_of_tx_label(logic [19:0] label);
      for (int pw = 0; pw < NUM_PW; pw++)
        if (pw_tx_label[pw] == label && pw_ctrl[pw][0])
          return pw;
      for (int pw = 0; pw < NUM_PW; pw++)
        if (pw_tx_label[pw] == label)
          return pw;
      return -1;
    endfunction

    // ---------------------------------------------------------------
    // transmit check

    // Post a captured frame (destination address to FCS)
    function void tx_frame(byte_queue_t bytes, realtime t_start, realtime t_end);
      model_event_t ev;
      rx_packet record;
      record = new();
      record.bytes = bytes;
      record.t_start = t_start;
      packets[next_packet_id] = record;
      ev.t = t_end;
      ev.kind = EV_TX;
      ev.port = 0;
      ev.value = next_packet_id;
      ev.data = '0;
      next_packet_id++;
      post(ev);
    endfunction

    // Both addresses whole, from after the last address write, or from
    // before it for a frame that started near it
    function bit addresses_match(byte_queue_t bytes, realtime t_start);
      logic [47:0] destination;
      logic [47:0] source;
      destination = {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]};
      source = {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]};
      if (destination == peer_mac && source == local_mac && t_start > mac_write_time - MAC_NEW_BEFORE_NS)
        return 1;
      if (destination == peer_mac_before && source == local_mac_before && t_start < mac_write_time + MAC_OLD_AFTER_NS)
        return 1;
      return 0;
    endfunction

    function void do_tx(int id, realtime t_end);
      rx_packet record;
      byte_queue_t bytes;
      logic [31:0] word;
      logic [31:0] fcs;
      int at;
      int pw;
      int port;
      int seq;
      int length;
      int payload;
      int first;
      int frame;
      int expect_first;
      bit loose;
      bit line_bad;
      record = packets[id];
      packets.delete(id);
      bytes = record.bytes;
      checked_packets++;

      if (bytes.size() < 64) begin
        error($sformatf("transmitted frame of %0d bytes, under the 64-byte minimum", bytes.size()));
        return;
      end
      fcs = frame_fcs(bytes, 0, bytes.size() - 5);
      if ({bytes[bytes.size()-1], bytes[bytes.size()-2], bytes[bytes.size()-3], bytes[bytes.size()-4]} != fcs) begin
        error("transmitted frame with a bad FCS");
        return;
      end
      if (!addresses_match(bytes, record.t_start)) begin
        error($sformatf("transmitted frame with wrong addresses, destination %012h, source %012h",
                        {bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5]},
                        {bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]}));
        return;
      end
      if ({bytes[12], bytes[13]} != ETHERTYPE_MPLS) begin
        error("transmitted frame with a wrong EtherType");
        return;
      end
      at = 14;
      if (tunnel[31]) begin
        word = {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
        if (word != {tunnel[19:0], 3'd0, 1'b0, 8'd255})
          error($sformatf("transmitted tunnel label word %08h", word));
        at += 4;
      end
      word = {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
      pw = pw_of_tx_label(word[31:12]);
      if (pw < 0 || word[11:0] != {3'd0, 1'b1, 8'd255}) begin
        error($sformatf("transmitted label word %08h matches no pseudowire", word));
        return;
      end
      at += 4;
      port = pw_port(pw);
      if (!pw_enabled[pw] && (t_end - pw_change_time[pw]) > FRAME_NS * 9)
        error($sformatf("pw %0d sent a packet while disabled", pw));
      word = {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
      at += 4;
      seq = int'(word[15:0]);
      length = int'(word[21:16]);
      payload = pw_fpp(pw) * pw_timeslots(pw);
      loose = loose_windows[port].holds(record.t_start);
      line_bad = line_windows[port].holds(record.t_start)
              || line_windows[port].holds(record.t_start - FRAME_NS * pw_fpp(pw) - 2000.0);

      // first line frame, from the first payload byte
      first = -1;
      for (int ts = 1; ts < 32; ts++)
        if (pw_usable(pw)[ts]) begin
          first = pattern_frame(port - 1, ts, bytes[at]);
          break;
        end
      if (word[31:28] != 0 || word[25:22] != 0)
        error($sformatf("pw %0d seq %0d: control word %08h has reserved bits set", pw, seq, word));
      if (word[27] && !line_bad && !loose)
        error($sformatf("pw %0d seq %0d: L bit set on a clean line", pw, seq));

      // the R bit may be taken anywhere from the frame end to the header
      if (!loose && !r_bit[pw].held(word[26], ready_time(port, first + pw_fpp(pw), record.t_start) - 2000.0, record.t_start + 4000.0))
        error($sformatf("pw %0d seq %0d: R bit %0d, frame ready at %0t", pw, seq, word[26], ready_time(port, first + pw_fpp(pw), record.t_start)));
      if (length != ((4 + payload < 64) ? 4 + payload : 0))
        error($sformatf("pw %0d seq %0d: length field %0d for %0d payload bytes", pw, seq, length, payload));
      if (bytes.size() != ((at + payload < 60) ? 64 : at + payload + 4))
        error($sformatf("pw %0d seq %0d: frame of %0d bytes for %0d payload bytes", pw, seq, bytes.size(), payload));
      for (int i = at + payload; i < bytes.size() - 4; i++)
        if (bytes[i] != 8'h00) begin
          error($sformatf("pw %0d seq %0d: pad byte %0d is %02h", pw, seq, i, bytes[i]));
          break;
        end

      if (tx_first[pw]) begin
        expect_first = first_frame_after(port, tx_enable_time[pw]);
        if (!loose && seq != 0)
          error($sformatf("pw %0d: first packet has sequence number %0d", pw, seq));
        if (!loose && !line_bad && expect_first >= 0 && first != (expect_first & 255) && first != ((expect_first + 1) & 255))
          error($sformatf("pw %0d: first packet starts at line frame %0d, expected %0d", pw, first, expect_first & 255));
        tx_first[pw] = 0;
      end
      else begin
        // sequence numbers run on through every soft reset and BIST
        if (seq != tx_seq_next[pw])
          error($sformatf("pw %0d: sequence number %0d, expected %0d", pw, seq, tx_seq_next[pw]));
        if (!tx_frame_skip[pw] && !line_bad && !loose && first != (tx_frame_next[pw] & 255))
          error($sformatf("pw %0d seq %0d: starts at line frame %0d, expected %0d", pw, seq, first, tx_frame_next[pw] & 255));
      end

      // after dropped frames or an unchecked payload the frame count restarts
      tx_frame_skip[pw] = loose;
      tx_seq_next[pw] = (seq + 1) & 'hFFFF;
      tx_frame_next[pw] = first + pw_fpp(pw);
      tx_packets[pw]++;
      tx_packets_total++;

      // payload bytes against the line pattern
      if (!line_bad && !loose) begin
        frame = first;
        for (int j = 0; j < pw_fpp(pw); j++) begin
          for (int ts = 1; ts < 32; ts++) begin
            if (!pw_usable(pw)[ts])
              continue;
            if (bytes[at] != line_pattern(port - 1, ts, frame + j)) begin
              error($sformatf("pw %0d seq %0d frame %0d ts %0d: payload %02h, line sent %02h", pw, seq, j, ts, bytes[at], line_pattern(port - 1, ts, frame + j)));
              j = pw_fpp(pw);
              break;
            end
            at++;
          end
        end
      end

      if (log_departures && !line_bad && !loose) begin
        departure_pw.push_back(pw);
        departure_time.push_back(record.t_start);
        departure_lag.push_back(record.t_start - ready_time(port, first + pw_fpp(pw), record.t_start + FRAME_NS / 2.0));
      end

      if (record.t_start >= window_start && record.t_start < window_end)
        tx_window_bytes += payload;
    endfunction

    // Start of the line frame with this number modulo 256, at or before t
    function realtime ready_time(int port, int frame_mod, realtime t);
      int key;
      for (int frame = line_frame_last[port]; frame >= 0 && frame > line_frame_last[port] - 300; frame--) begin
        key = port * (1 << 20) + frame;
        if (!line_frame_time.exists(key))
          break;
        if ((frame & 255) == (frame_mod & 255) && line_frame_time[key] <= t)
          return line_frame_time[key];
      end
      return t - FRAME_NS;
    endfunction

    // First line frame of a port that starts after time t
    function int first_frame_after(int port, realtime t);
      int best;
      realtime best_time;
      best = -1;
      for (int frame = line_frame_last[port]; frame >= 0; frame--) begin
        if (!line_frame_time.exists(port * (1 << 20) + frame))
          break;
        best_time = line_frame_time[port * (1 << 20) + frame];
        if (best_time + 400.0 > t + 100.0)
          best = frame;
        else
          break;
      end
      return best;
    endfunction

    // ---------------------------------------------------------------
    // receive model

    // Register a frame (destination address to FCS) that the PHY model
    // starts to send.  Returns its number for the later events.
    function int rx_frame(byte_queue_t bytes, bit rx_error, realtime t_start);
      rx_packet record;
      int id;
      record = new();
      record.bytes = bytes;
      record.rx_error = rx_error;
      record.t_start = t_start;
      record.pw = -1;
      record.outcomes = 0;
      record.hdr_outcomes = 0;
      record.port_down = 0;
      record.locks = 0;
      record.t_header = t_start;
      record.void_packet = rx_void.holds(t_start);
      for (int h = 0; h < 2; h++) begin
        record.accepted[h] = 0;
        record.accept_maybe[h] = 0;
        record.first_frame[h] = 0;
      end
      id = next_packet_id;
      next_packet_id++;
      packets[id] = record;
      return id;
    endfunction

    // Byte offset at which the header check can be made
    function int header_bytes(byte_queue_t bytes);
      if (bytes.size() > 18 && {bytes[12], bytes[13]} == ETHERTYPE_MPLS && bytes[16][0] == 1'b0)
        return 26;
      return 22;
    endfunction

    function void rx_event(int id, int kind, realtime t);
      model_event_t ev;
      ev.t = t;
      ev.kind = kind;
      ev.port = 0;
      ev.value = id;
      ev.data = '0;
      post(ev);
    endfunction

    function int pw_of_rx_label(logic [19:0] label);
      for (int pw = 0; pw < NUM_PW; pw++)
        if (pw_enabled[pw] && pw_rx_label[pw] == label)
          return pw;
      return -1;
    endfunction

    // Parse as the depacketizer does, with the configuration at the header
    function void parse_rx(rx_packet record);
      byte_queue_t bytes;
      logic [31:0] label;
      logic [31:0] word;
      logic [31:0] fcs;
      int at;
      bytes = record.bytes;
      fcs = frame_fcs(bytes, 0, bytes.size() - 5);
      record.parse = PARSE_OK;
      if (record.rx_error || {bytes[bytes.size()-1], bytes[bytes.size()-2], bytes[bytes.size()-3], bytes[bytes.size()-4]} != fcs)
        record.parse = PARSE_FCS;
      if (bytes.size() < 26) begin
        record.pw = -1;
        return;
      end
      for (int i = 0; i < 6; i++)
        if (bytes[i] != local_mac[8*(5-i) +: 8])
          record.pw = -2;
      if ({bytes[12], bytes[13]} != ETHERTYPE_MPLS)
        record.pw = -2;
      if (record.pw == -2) begin
        record.pw = -1;
        return;
      end
      at = 14;
      label = {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
      at += 4;
      if (!label[8]) begin
        if (bytes.size() < 30)
          return;
        label = {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
        at += 4;
        if (!label[8])
          return;
      end
      record.pw = pw_of_rx_label(label[31:12]);
      if (record.pw < 0)
        return;
      word = {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
      at += 4;
      record.payload_offset = at;
      record.payload_size = pw_fpp(record.pw) * pw_timeslots(record.pw);
      record.seq = int'(word[15:0]);
      record.port = pw_port(record.pw);
      if (word[31:28] != 0)
        record.pw = -1;
      else if (word[21:16] != 0 && int'(word[21:16]) != 4 + record.payload_size)
        record.pw = -1;
    endfunction

    // Header check at time t for one guess and one playout frame
    function int header_outcome(rx_guess g, rx_packet record, int playout, int pw, output int first);
      int d;
      int fpp;
      bit maybe;
      fpp = pw_fpp(pw);
      if (!g.locked) begin
        first = (playout + pw_depth(pw)) & 'hFFFF;
      end
      else
        first = (g.f_ref + ((record.seq - g.seq_ref) & 'hFFFF) * fpp) & 'hFFFF;
      d = int'(16'(first - playout));
      d = (d >= 32768) ? d - 65536 : d;
      if (d < 2)
        return OUT_LATE;
      if (d + fpp > 128)
        return OUT_EARLY;
      maybe = 0;
      for (int j = 0; j < fpp; j++) begin
        if (g.mark[(first + j) & 127] == MARK_YES)
          return OUT_DUPLICATE;
        if (g.mark[(first + j) & 127] == MARK_MAYBE)
          maybe = 1;
      end
      return maybe ? (OUT_COMMIT | OUT_DUPLICATE) : OUT_COMMIT;
    endfunction

    function void do_header(int id, realtime t);
      rx_packet record;
      int pw;
      int port;
      int first_a;
      int first_b;
      int out_a;
      int out_b;
      bit take_close;
      rx_guess g;
      record = packets[id];
      parse_rx(record);
      pw = record.pw;
      record.t_header = t;
      if (pw < 0)
        return;
      port = record.port;

      // a frame for a port that is not active goes no further than this
      if (!port_accepting[port] || port_down_windows[port].holds(t)) begin
        record.port_down = 1;
        return;
      end

      // a packet near a disturbance may or may not be taken, and never locks
      if (record.void_packet && !guess[pw][0].locked)
        return;
      if (!play_started[port]) begin
        record.void_packet = 1;
        return;
      end
      take_close = take_near(port, t);

      // a take just before or after the header gives two playout frames
      for (int h = 0; h < 2; h++) begin
        g = guess[pw][h];
        if (!g.alive)
          continue;
        out_a = header_outcome(g, record, play_frame[port], pw, first_a);
        out_b = out_a;
        first_b = first_a;
        if (take_close) begin
          if (last_take_time[port] > t - NEAR_AFTER_NS)
            out_b = header_outcome(g, record, play_frame[port] - 1, pw, first_b);
          else
            out_b = header_outcome(g, record, play_frame[port] + 1, pw, first_b);
        end
        // An unlocked pseudowire places every packet at its depth, and
        // locks only when that packet commits. A packet held through BIST
        // may land a frame later than its pins suggest.
        if (!g.locked) begin
          if (lock_late[pw] && first_b == first_a)
            first_b = (first_a + 1) & 'hFFFF;
          record.locks = 1;
          record.lock_first[0] = first_a;
          record.lock_first[1] = first_b;
          out_b = out_a;
          first_b = first_a;
        end
        record.hdr_outcomes |= out_a | out_b;
        record.first_frame[h] = first_a;
        record.accepted[h] = ((out_a | out_b) & OUT_COMMIT) != 0;
        record.accept_maybe[h] = (out_a != out_b) || (out_a != OUT_COMMIT && (out_a & OUT_COMMIT) != 0) || record.void_packet;
        if (record.accepted[h] && first_b != first_a)
          record.accept_maybe[h] = 1;
        if (record.accepted[h]) begin
          for (int j = 0; j < pw_fpp(pw); j++) begin
            int at;
            at = record.payload_offset + j * pw_timeslots(pw);
            for (int ts = 1; ts < 32; ts++) begin
              if (!pw_usable(pw)[ts])
                continue;
              if (at < record.bytes.size())
                g.data[(first_a + j) & 127][ts] = record.bytes[at];
              at++;
            end
          end
        end
      end

      if (guess[pw][1].alive && !guess[pw][0].alive) begin
        guess[pw][0] = guess[pw][1];
        guess[pw][1] = new();
        guess[pw][1].alive = 0;
        record.first_frame[0] = record.first_frame[1];
        record.accepted[0] = record.accepted[1];
        record.accept_maybe[0] = record.accept_maybe[1];
      end
    endfunction

    function void do_commit(int id, realtime t);
      rx_packet record;
      int pw;
      int port;
      int outcomes;
      bit take_close;
      bit fcs_bad;
      bit too_short;
      bit discard;
      bit header_drop;
      bit header_pass;
      int d_now;
      int d_alt;
      rx_guess g;
      record = packets[id];
      packets.delete(id);
      pw = record.pw;
      fcs_bad = record.parse == PARSE_FCS;
      if (record.void_packet) begin
        if (fcs_bad)
          rx_fcs_hi++;
        rx_discard_hi++;
        if (pw >= 0) begin
          pw_rx_packets_hi[pw]++;
          pw_late_hi[pw]++;
          pw_dup_hi[pw]++;
          rx_packets_hi++;
        end
        if (pw < 0 || fcs_bad)
          return;
      end
      // A frame dropped at its header is counted there alone, whatever its
      // FCS. One that ends before its header is complete counts its FCS.
      if (pw < 0) begin
        if (fcs_bad && record.bytes.size() <= header_bytes(record.bytes)) begin
          rx_fcs_lo++;
          rx_fcs_hi++;
        end
        else begin
          rx_discard_lo++;
          rx_discard_hi++;
        end
        note($sformatf("frame %0d discarded", id));
        return;
      end
      port = record.port;
      if (record.port_down) begin
        rx_discard_lo++;
        rx_discard_hi++;
        return;
      end
      header_drop = (record.hdr_outcomes & (OUT_LATE | OUT_EARLY | OUT_DUPLICATE)) != 0;
      header_pass = (record.hdr_outcomes & OUT_COMMIT) != 0 || record.hdr_outcomes == 0;
      if (fcs_bad && header_pass) begin
        rx_fcs_lo += header_drop ? 0 : 1;
        rx_fcs_hi++;
      end
      too_short = record.bytes.size() < record.payload_offset + record.payload_size + 4;
      discard = too_short || !pw_enabled[pw] || !port_accepting[port]
             || pw_change_time[pw] > record.t_header || port_change_time[port] > record.t_header;
      if (too_short && header_pass) begin
        rx_discard_lo += (fcs_bad || header_drop) ? 0 : 1;
        rx_discard_hi++;
      end

      take_close = take_near(port, t);
      outcomes = 0;
      for (int h = 0; h < 2; h++) begin
        g = guess[pw][h];
        if (!g.alive || !record.accepted[h])
          continue;
        d_now = int'(16'(record.first_frame[h] - play_frame[port]));
        d_now = (d_now >= 32768) ? d_now - 65536 : d_now;
        d_alt = d_now;
        if (take_close)
          d_alt = (last_take_time[port] > t - NEAR_AFTER_NS) ? d_now + 1 : d_now - 1;
        if (fcs_bad || discard)
          outcomes |= OUT_NONE;
        else begin
          bit commit_now;
          bit commit_alt;
          bit maybe;
          commit_now = d_now > 0;
          commit_alt = d_alt > 0;
          maybe = record.accept_maybe[h] || (commit_now != commit_alt);
          if (commit_now || commit_alt) begin
            outcomes |= OUT_COMMIT;
            if (record.locks && h == 0)
              lock_at_commit(record, pw, maybe);
            for (int j = 0; j < pw_fpp(pw); j++)
              if (g.mark[(record.first_frame[h] + j) & 127] != MARK_YES)
                g.mark[(record.first_frame[h] + j) & 127] = maybe ? MARK_MAYBE : MARK_YES;
          end
          if (!commit_now || !commit_alt)
            outcomes |= OUT_LATE;
          if (record.accept_maybe[h])
            outcomes |= OUT_NONE;
        end
      end
      outcomes |= record.hdr_outcomes & ~OUT_COMMIT;
      if (outcomes == 0)
        outcomes = OUT_NONE;
      if (fcs_bad) begin
        // a header drop counts as late or duplicate although the FCS fails
        if (!header_pass && (record.hdr_outcomes & ~(OUT_LATE | OUT_EARLY)) == 0)
          pw_late_lo[pw]++;
        if (record.hdr_outcomes == OUT_DUPLICATE)
          pw_dup_lo[pw]++;
        pw_late_hi[pw] += ((outcomes & OUT_LATE) != 0) ? 1 : 0;
        pw_late_hi[pw] += ((outcomes & OUT_EARLY) != 0) ? 1 : 0;
        pw_dup_hi[pw] += ((outcomes & OUT_DUPLICATE) != 0) ? 1 : 0;
        return;
      end
      if (outcomes == OUT_COMMIT) begin
        rx_packets_lo++;
        pw_rx_packets_lo[pw]++;
      end
      if ((outcomes & OUT_COMMIT) != 0) begin
        rx_packets_hi++;
        pw_rx_packets_hi[pw]++;
      end
      if (outcomes == OUT_LATE || outcomes == OUT_EARLY)
        pw_late_lo[pw]++;
      if ((outcomes & (OUT_LATE | OUT_EARLY)) != 0)
        pw_late_hi[pw]++;
      if (outcomes == OUT_DUPLICATE)
        pw_dup_lo[pw]++;
      if ((outcomes & OUT_DUPLICATE) != 0)
        pw_dup_hi[pw]++;
      note($sformatf("frame %0d pw %0d seq %0d outcomes %0h", id, pw, record.seq, outcomes));
    endfunction

    // Lock a pseudowire on its first committed packet; where the header
    // lay near a take, keep the other lock frame as a second guess.
    function void lock_at_commit(rx_packet record, int pw, bit maybe);
      rx_guess g;
      rx_guess other;
      g = guess[pw][0];
      g.locked = 1;
      g.f_ref = record.lock_first[0];
      g.seq_ref = record.seq;
      lock_late[pw] = 0;
      if (record.lock_first[1] != record.lock_first[0] && !guess[pw][1].alive) begin
        other = g.copy();
        other.f_ref = record.lock_first[1];
        write_payload(other, record, pw, record.lock_first[1]);
        for (int j = 0; j < pw_fpp(pw); j++)
          other.mark[(record.lock_first[1] + j) & 127] = maybe ? MARK_MAYBE : MARK_YES;
        guess[pw][1] = other;
        note($sformatf("pw %0d: lock frame is %0d or %0d", pw, record.lock_first[0], record.lock_first[1]));
      end
    endfunction

    function void write_payload(rx_guess g, rx_packet record, int pw, int first);
      int at;
      for (int j = 0; j < pw_fpp(pw); j++) begin
        at = record.payload_offset + j * pw_timeslots(pw);
        for (int ts = 1; ts < 32; ts++) begin
          if (!pw_usable(pw)[ts])
            continue;
          if (at < record.bytes.size())
            g.data[(first + j) & 127][ts] = record.bytes[at];
          at++;
        end
      end
    endfunction

    // ---------------------------------------------------------------
    // BIST

    function void bist_end(realtime t);
      model_event_t ev;
      ev.t = t;
      ev.kind = EV_BIST_END;
      ev.port = 0;
      ev.value = 0;
      ev.data = '0;
      post(ev);
    endfunction

    function void do_bist_end(realtime t);
      for (int pw = 0; pw < NUM_PW; pw++) begin
        lock_late[pw] = 1;
        guess[pw][0] = new();
        guess[pw][1] = new();
        guess[pw][1].alive = 0;
        tx_frame_skip[pw] = 1;
      end
    endfunction

    // The monitor of a port starts afresh
    function void port_restart(int port);
      last_ts0[port] = -1;
    endfunction

    // Forget a pseudowire's receive state after a disturbance
    function void relock(int pw);
      guess[pw][0] = new();
      guess[pw][1] = new();
      guess[pw][1].alive = 0;
    endfunction

    // Frames gathered are dropped, so the next packet may start later
    function void skip_frames(int pw);
      tx_frame_skip[pw] = 1;
    endfunction

    // ---------------------------------------------------------------
    // counters

    function void check_range(string name, int value, int lo, int hi, int slack);
      if (value < lo - slack || value > hi + slack)
        error($sformatf("%s is %0d, model allows %0d to %0d", name, value, lo - slack, hi + slack));
      else
        $display("[%0t] %s = %0d (model %0d to %0d)", $realtime, name, value, lo, hi);
    endfunction

  endclass

  // the one model that every bench component reports to
  pwe_ref_model ref_model;

endpackage
