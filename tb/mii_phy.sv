// MII PHY model with a far end behind it

`timescale 1ns / 1ps

module mii_phy (
  output logic       tx_clk,
  input  logic [3:0] txd,
  input  logic       tx_en,
  output logic       rx_clk,
  output logic [3:0] rxd,
  output logic       rx_dv,
  output logic       rx_er
);

  import pwe_tb_pkg::*;
  import pwe_ref_pkg::*;

  typedef struct {
    byte_queue_t bytes;
    realtime ready;
    bit exact;
    bit rx_error;
  } rx_item_t;

  real tx_period_ns = MII_TX_PERIOD_NS;
  real rx_period_ns = MII_RX_PERIOD_NS;
  bit tx_clock_run = 1;
  bit rx_clock_run = 1;

  // added once to the next low phase of rx_clk, to move its edges
  real rx_stretch_ns = 0.0;

  // far end behaviour
  // nothing is judged until the bench has reset the chip
  bit loop_enable = 1;
  bit check_enable = 0;
  bit tolerate_cut = 0;
  real loop_delay_ns = 500.0;
  // byte, preamble included, that carries rx_er in a frame marked with it
  int rx_error_byte = 30;
  int route[NUM_PW];
  real pw_delay_ns[NUM_PW];
  real pw_delay_step_ns[NUM_PW];
  int action[int];
  int action_arg[int];

  // transmitted frames with a good FCS, kept for a run to read while set
  bit keep_tx = 0;
  byte_queue_t kept_tx[$];

  // counts
  int tx_frames = 0;
  int tx_rejected = 0;
  int tx_cut = 0;
  int rx_frames = 0;
  int ifg_errors = 0;
  realtime last_tx_end = 0;
  realtime last_rx_end = 0;

  rx_item_t rx_queue[$];

  // Put the far end back to its start for a second test in one run
  function automatic void restore();
    tx_period_ns = MII_TX_PERIOD_NS;
    rx_period_ns = MII_RX_PERIOD_NS;
    tx_clock_run = 1;
    rx_clock_run = 1;
    rx_stretch_ns = 0.0;
    loop_enable = 1;
    tolerate_cut = 0;
    loop_delay_ns = 500.0;
    rx_error_byte = 30;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      route[pw] = pw;
      pw_delay_ns[pw] = 0.0;
      pw_delay_step_ns[pw] = 0.0;
    end
    action.delete();
    action_arg.delete();
    keep_tx = 0;
    kept_tx.delete();
    rx_queue.delete();
  endfunction

  initial begin
    tx_clk = 0;
    rx_clk = 0;
    rxd = '0;
    rx_dv = 0;
    rx_er = 0;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      route[pw] = pw;
      pw_delay_ns[pw] = 0.0;
      pw_delay_step_ns[pw] = 0.0;
    end
  end

  // PHY clocks, independent of each other
  always begin
    #(tx_period_ns / 2.0);
    if (tx_clock_run)
      tx_clk = ~tx_clk;
  end

  always begin
    #(rx_period_ns / 2.0);
    if (rx_clock_run)
      rx_clk = ~rx_clk;
    if (rx_clk == 1'b0 && rx_stretch_ns > 0.0) begin
      #(rx_stretch_ns);
      rx_stretch_ns = 0.0;
    end
  end

  function automatic void set_action(int pw, int seq, int code, int arg = 0);
    action[pw * 65536 + seq] = code;
    action_arg[pw * 65536 + seq] = arg;
  endfunction

  function automatic void clear_actions();
    action.delete();
    action_arg.delete();
  endfunction

  // ---------------------------------------------------------------
  // transmit capture

  logic [7:0] capture[$];
  logic [3:0] low_nibble;
  bit odd_nibble = 0;
  bit in_frame = 0;
  int idle_nibbles = 100;
  realtime capture_start;

  // Sample in the middle of the period, away from the launching edge
  always @(negedge tx_clk) begin
    if (tx_en === 1'b1) begin
      if (!in_frame) begin
        if (idle_nibbles < 24 && check_enable && !tolerate_cut) begin
          ifg_errors++;
          ref_model.error($sformatf("MII gap of %0d nibbles before a frame", idle_nibbles));
        end
        in_frame = 1;
        odd_nibble = 0;
        capture.delete();
        capture_start = $realtime;
      end
      if (!odd_nibble)
        low_nibble = txd;
      else
        capture.push_back({txd, low_nibble});
      odd_nibble = !odd_nibble;
      idle_nibbles = 0;
    end
    else begin
      if (in_frame) begin
        in_frame = 0;
        frame_done(odd_nibble);
      end
      if (idle_nibbles < 1000)
        idle_nibbles++;
    end
  end

  function automatic void frame_done(bit odd);
    byte_queue_t frame;
    logic [31:0] fcs;
    bit preamble_ok;
    if (!check_enable)
      return;
    preamble_ok = capture.size() >= 8 && !odd;
    for (int i = 0; i < 7 && preamble_ok; i++)
      preamble_ok = capture[i] == 8'h55;
    if (preamble_ok)
      preamble_ok = capture[7] == 8'hD5;
    if (!preamble_ok) begin
      reject_frame("with a broken preamble or an odd nibble count");
      return;
    end
    for (int i = 8; i < capture.size(); i++)
      frame.push_back(capture[i]);
    if (frame.size() < 64) begin
      reject_frame($sformatf("of %0d bytes", frame.size()));
      return;
    end
    fcs = frame_fcs(frame, 0, frame.size() - 5);
    if ({frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]} != fcs) begin
      reject_frame("with a bad FCS");
      return;
    end
    tx_frames++;
    last_tx_end = $realtime;
    if (keep_tx)
      kept_tx.push_back(frame);
    if (check_enable)
      ref_model.tx_frame(frame, capture_start, $realtime);
    if (loop_enable && check_enable)
      loop_frame(frame);
  endfunction

  function automatic void reject_frame(string reason);
    if (tolerate_cut) begin
      tx_cut++;
      $display("[%0t] PHY: transmitted frame %s cut by a reset", $realtime, reason);
    end
    else begin
      tx_rejected++;
      ref_model.error($sformatf("PHY rejected a transmitted frame %s", reason));
    end
  endfunction

  // ---------------------------------------------------------------
  // far end

  function automatic void flip_bit(ref byte_queue_t bytes, input int index, input int bit_number);
    bytes[index][bit_number] = ~bytes[index][bit_number];
  endfunction

  function automatic void loop_frame(byte_queue_t frame);
    byte_queue_t out;
    int label_at;
    int pw;
    int rx_pw;
    int seq;
    int code;
    int arg;
    real delay;
    logic [19:0] label;
    label_at = ref_model.tunnel[31] ? 18 : 14;
    label = {frame[label_at], frame[label_at+1], frame[label_at+2][7:4]};
    pw = ref_model.pw_of_tx_label(label);
    if (pw < 0)
      return;
    rx_pw = route[pw];
    if (rx_pw < 0)
      return;
    seq = int'({frame[label_at+6], frame[label_at+7]});
    out = ref_model.loop_back(frame, rx_pw);
    delay = loop_delay_ns + pw_delay_ns[pw];
    pw_delay_ns[pw] += pw_delay_step_ns[pw];
    code = ACT_NONE;
    arg = 0;
    if (action.exists(pw * 65536 + seq)) begin
      code = action[pw * 65536 + seq];
      arg = action_arg[pw * 65536 + seq];
      action.delete(pw * 65536 + seq);
    end

    case (code)
      ACT_DROP: return;
      ACT_DUPLICATE: queue_frame(out, $realtime + delay, 0, 0);
      ACT_DELAY: delay += real'(arg);
      ACT_PAYLOAD_FCS: flip_bit(out, label_at + 8, 3);
      ACT_SEQ_FCS: begin
        out[label_at+6] = 8'((seq - arg) >> 8);
        out[label_at+7] = 8'(seq - arg);
      end
      ACT_LABEL_FCS: begin
        out[label_at] = ref_model.pw_rx_label[arg][19:12];
        out[label_at+1] = ref_model.pw_rx_label[arg][11:4];
        out[label_at+2][7:4] = ref_model.pw_rx_label[arg][3:0];
      end
      // arg 0 to 5 counts back from the destination's last byte, and
      // the bit that flips has the same number
      ACT_BAD_MAC: begin
        flip_bit(out, 5 - arg, arg);
        ref_model.renew_fcs(out);
      end
      ACT_BAD_TYPE: begin
        out[13] = 8'h48;
        ref_model.renew_fcs(out);
      end
      ACT_BAD_STACK: begin
        out[label_at+2][0] = 1'b0;
        ref_model.renew_fcs(out);
      end
      ACT_BAD_CW: begin
        out[label_at+4][5] = 1'b1;
        ref_model.renew_fcs(out);
      end
      ACT_BAD_LENGTH: begin
        out[label_at+5] = 8'(out[label_at+5] + 1);
        ref_model.renew_fcs(out);
      end
      ACT_UNKNOWN_LABEL: begin
        out[label_at] = 8'hFF;
        ref_model.renew_fcs(out);
      end
      ACT_SHORT: begin
        // end the frame one byte before its payload does
        while (out.size() > label_at + 8 + ref_model.pw_fpp(rx_pw) * ref_model.pw_timeslots(rx_pw) - 1)
          void'(out.pop_back());
        for (int i = 0; i < 4; i++)
          out.push_back(8'h00);
        ref_model.renew_fcs(out);
      end
      default: ;
    endcase
    queue_frame(out, $realtime + delay, 0, code == ACT_RX_ER);
  endfunction

  function automatic void queue_frame(byte_queue_t bytes, realtime ready, bit exact, bit rx_error);
    rx_item_t item;
    item.bytes = bytes;
    item.ready = ready;
    item.exact = exact;
    item.rx_error = rx_error;
    rx_queue.push_back(item);
  endfunction

  // Send a frame whose header check falls at a given time
  function automatic void inject_with_header_at(byte_queue_t bytes, realtime header_time);
    realtime start;
    start = header_time - real'(8 + ref_model.header_bytes(bytes)) * 2.0 * rx_period_ns;
    queue_frame(bytes, start, 1, 0);
  endfunction

  function automatic realtime frame_ns(int size);
    return real'(8 + size) * 2.0 * rx_period_ns;
  endfunction

  function automatic realtime first_exact();
    realtime first;
    first = 1.0e18;
    foreach (rx_queue[i])
      if (rx_queue[i].exact && rx_queue[i].ready < first)
        first = rx_queue[i].ready;
    return first;
  endfunction

  // Pick the next frame to send, keeping room for exact ones
  function automatic int pick(realtime now);
    int best;
    realtime exact_start;
    best = -1;
    exact_start = first_exact();
    foreach (rx_queue[i]) begin
      if (rx_queue[i].exact) begin
        if (rx_queue[i].ready <= now + rx_period_ns)
          return i;
        continue;
      end
      if (rx_queue[i].ready > now)
        continue;
      if (now + frame_ns(rx_queue[i].bytes.size()) + 24.0 * rx_period_ns > exact_start)
        continue;
      if (best < 0 || rx_queue[i].ready < rx_queue[best].ready)
        best = i;
    end
    return best;
  endfunction

  // ---------------------------------------------------------------
  // receive noise for power runs

  // With +mii_noise_percent=N the PHY fills N% of the receive time with
  // frames to the chip's address whose labels match no enabled pseudowire,
  // which the depacketizer must discard. Frames due from the far end go
  // first. Noise runs while frames are judged and until +activity_until_ns.
  real noise_percent = 0.0;
  real noise_until_ns = 1.0e18;
  realtime noise_next = 0;
  int noise_frames = 0;
  bit [31:0] noise_state = 32'h2545_F491;

  initial begin
    void'($value$plusargs("mii_noise_percent=%f", noise_percent));
    void'($value$plusargs("activity_until_ns=%f", noise_until_ns));
    if (noise_percent < 0.0 || noise_percent > 90.0)
      $fatal(1, "PHY: +mii_noise_percent=%0.1f is outside 0 to 90", noise_percent);
    if (noise_percent > 0.0)
      $display("[%0t] PHY: receive noise on %0.1f%% of the time until %0.0f ns", $realtime, noise_percent, noise_until_ns);
  end

  // Draw from a generator of the PHY's own, so that the bench's other
  // random draws stay as they were.
  function automatic logic [31:0] noise_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  // Leave room for the longest noise frame before an exact one
  function automatic bit noise_due(realtime now);
    if (noise_percent <= 0.0 || !check_enable || now >= noise_until_ns || now < noise_next)
      return 0;
    return now + frame_ns(256) + 24.0 * rx_period_ns <= first_exact();
  endfunction

  // A frame of 64 to 256 bytes with random contents after its label
  function automatic byte_queue_t noise_frame();
    byte_queue_t bytes;
    logic [31:0] draw;
    logic [19:0] label;
    logic [31:0] fcs;
    int size;
    for (int i = 5; i >= 0; i--)
      bytes.push_back(ref_model.local_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--)
      bytes.push_back(ref_model.peer_mac[8*i +: 8]);
    bytes.push_back(ETHERTYPE_MPLS[15:8]);
    bytes.push_back(ETHERTYPE_MPLS[7:0]);
    do begin
      draw = noise_random();
      label = draw[19:0];
    end while (label < 20'd16 || ref_model.pw_of_rx_label(label) >= 0);
    bytes.push_back(label[19:12]);
    bytes.push_back(label[11:4]);
    bytes.push_back({label[3:0], 3'd0, 1'b1});
    bytes.push_back(8'd255);
    draw = noise_random();
    size = 64 + int'(draw % 193);
    while (bytes.size() < size - 4) begin
      draw = noise_random();
      bytes.push_back(draw[7:0]);
    end
    fcs = frame_fcs(bytes, 0, bytes.size() - 1);
    for (int i = 0; i < 4; i++)
      bytes.push_back(fcs[8*i +: 8]);
    return bytes;
  endfunction

  // ---------------------------------------------------------------
  // receive sender

  // preamble, SFD, frame, low nibble first
  task automatic send_frame(rx_item_t item);
    int id;
    logic [7:0] value;
    id = ref_model.rx_frame(item.bytes, item.rx_error, $realtime);
    ref_model.rx_event(id, EV_HDR, $realtime + real'(8 + ref_model.header_bytes(item.bytes)) * 2.0 * rx_period_ns);
    ref_model.rx_event(id, EV_CMT, $realtime + frame_ns(item.bytes.size()));
    rx_frames++;
    for (int i = 0; i < 8 + item.bytes.size(); i++) begin
      value = (i < 7) ? 8'h55 : (i == 7) ? 8'hD5 : item.bytes[i - 8];
      for (int half = 0; half < 2; half++) begin
        rx_dv = 1;
        rxd = half ? value[7:4] : value[3:0];
        rx_er = item.rx_error && (i == rx_error_byte);
        @(posedge rx_clk);
        #(rx_period_ns / 4.0);
      end
    end
    rx_dv = 0;
    rx_er = 0;
    rxd = '0;
    last_rx_end = $realtime;
  endtask

  initial begin
    rx_item_t item;
    int index;
    int gap;
    gap = 0;
    forever begin
      @(posedge rx_clk);
      #(rx_period_ns / 4.0);
      rx_dv = 0;
      rx_er = 0;
      rxd = '0;
      if (gap > 0)
        gap--;
      else begin
        index = pick($realtime);
        if (index >= 0) begin
          item = rx_queue[index];
          rx_queue.delete(index);
          send_frame(item);
          gap = 23;
        end
        else if (noise_due($realtime)) begin
          item.bytes = noise_frame();
          item.ready = $realtime;
          item.exact = 0;
          item.rx_error = 0;
          noise_next = $realtime + frame_ns(item.bytes.size()) * 100.0 / noise_percent;
          noise_frames++;
          send_frame(item);
          gap = 23;
        end
      end
    end
  end

endmodule
