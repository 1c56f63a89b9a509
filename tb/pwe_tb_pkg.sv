// Testbench constants and functions

`timescale 1ns / 1ps

package pwe_tb_pkg;

  localparam int NUM_PW = 12;
  localparam int NUM_PORTS = 8;

  // global registers
  localparam int REG_ID            = 'h0000;
  localparam int REG_GLOBAL_CTRL   = 'h0001;
  localparam int REG_GLOBAL_STATUS = 'h0002;
  localparam int REG_BIST_RESULT   = 'h0003;
  localparam int REG_LOCAL_MAC_HI  = 'h0004;
  localparam int REG_LOCAL_MAC_LO  = 'h0005;
  localparam int REG_PEER_MAC_HI   = 'h0006;
  localparam int REG_PEER_MAC_LO   = 'h0007;
  localparam int REG_TUNNEL        = 'h0008;
  localparam int REG_TX_PACKETS    = 'h0010;
  localparam int REG_RX_PACKETS    = 'h0011;
  localparam int REG_RX_FCS_ERRORS = 'h0012;
  localparam int REG_RX_DISCARDS   = 'h0013;
  localparam int REG_RX_OVERFLOWS  = 'h0014;

  // port block offsets
  localparam int PORT_CTRL        = 0;
  localparam int PORT_STATUS      = 1;
  localparam int PORT_NCO_NOMINAL = 2;
  localparam int PORT_NCO_FREQ    = 3;
  localparam int PORT_LOOP_CFG    = 4;
  localparam int PORT_LOOP_GAIN   = 5;
  localparam int PORT_LOOP_STATUS = 6;
  localparam int PORT_IDLE_FRAMES = 7;

  // pseudowire block offsets
  localparam int PW_CTRL          = 0;
  localparam int PW_TS_MASK       = 1;
  localparam int PW_TX_LABEL      = 2;
  localparam int PW_RX_LABEL      = 3;
  localparam int PW_TX_PACKETS    = 4;
  localparam int PW_RX_PACKETS    = 5;
  localparam int PW_RX_LATE       = 6;
  localparam int PW_RX_DUPLICATES = 7;
  localparam int PW_STATUS        = 8;

  localparam logic [31:0] CHIP_ID = 32'h5057_4531;
  localparam logic [31:0] NCO_E1 = 32'h048F_1C55;
  localparam logic [31:0] NCO_T1 = 32'h036F_E45C;
  localparam logic [15:0] ETHERTYPE_MPLS = 16'h8847;

  // line rates and frame sizes
  localparam real E1_HZ = 2.048e6;
  localparam real T1_HZ = 1.544e6;
  localparam int E1_BITS = 256;
  localparam int T1_BITS = 193;
  localparam real FRAME_NS = 125000.0;

  // bench clock periods in ns
  localparam real MII_TX_PERIOD_NS = 40.1;
  localparam real MII_RX_PERIOD_NS = 39.9;
  localparam real SPI_PERIOD_NS = 100.0;

  // loop-back actions on one packet
  localparam int ACT_NONE = 0;
  localparam int ACT_DROP = 1;
  localparam int ACT_DUPLICATE = 2;
  localparam int ACT_DELAY = 3;
  localparam int ACT_PAYLOAD_FCS = 4;
  localparam int ACT_SEQ_FCS = 5;
  localparam int ACT_LABEL_FCS = 6;
  localparam int ACT_RX_ER = 7;
  localparam int ACT_BAD_MAC = 8;
  localparam int ACT_BAD_TYPE = 9;
  localparam int ACT_BAD_STACK = 10;
  localparam int ACT_BAD_CW = 11;
  localparam int ACT_BAD_LENGTH = 12;
  localparam int ACT_UNKNOWN_LABEL = 13;
  localparam int ACT_SHORT = 14;

  // line driver controls, per port
  real line_ppm[1:8] = '{default: 0.0};
  real line_start_ns[1:8] = '{default: 0.0};
  bit line_t1[1:8] = '{default: 1'b0};
  bit line_running[1:8] = '{default: 1'b1};
  bit line_slip[1:8] = '{default: 1'b0};
  bit line_zero[1:8] = '{default: 1'b0};

  // line monitor controls and results, per port
  bit mon_enable[1:8] = '{default: 1'b0};
  int mon_epoch[1:8] = '{default: 0};
  bit mon_t1[1:8] = '{default: 1'b0};
  int mon_frame[1:8] = '{default: 0};
  realtime mon_last_take[1:8] = '{default: 0.0};
  longint mon_good_bytes[1:8] = '{default: 0};
  longint mon_window_bytes[1:8] = '{default: 0};
  bit mon_count_restart[1:8] = '{default: 1'b0};
  real mon_hz[1:8] = '{default: 0.0};
  logic [7:0] mon_first_ts0[1:8] = '{default: 8'h00};
  bit mon_first_seen[1:8] = '{default: 1'b0};
  realtime mon_window_start = 0.0;
  realtime mon_window_end = 0.0;

  function automatic int port_reg(int port, int offset);
    return 'h0100 + 16 * (port - 1) + offset;
  endfunction

  function automatic int pw_reg(int pw, int offset);
    return 'h0200 + 16 * pw + offset;
  endfunction

  // IEEE 802.3 CRC-32, reflected, one byte at a time
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      if (value[0])
        value = (value >> 1) ^ 32'hEDB8_8320;
      else
        value = value >> 1;
    end
    return value;
  endfunction

  // FCS over bytes [first, last] of a frame, as sent
  function automatic logic [31:0] frame_fcs(ref logic [7:0] bytes[$], input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i <= last; i++)
      crc = crc32_byte(crc, bytes[i]);
    return ~crc;
  endfunction

  // Line data is a known function of its source, timeslot and frame
  // number, so that any byte seen at a far end names the frame it came from.
  function automatic logic [7:0] line_pattern(int source, int timeslot, int frame);
    return 8'((frame * 37 + timeslot * 11 + source * 101 + 'h5A) & 'hFF);
  endfunction

  // Recover the frame number (modulo 256) from one pattern byte
  function automatic int pattern_frame(int source, int timeslot, logic [7:0] value);
    int base;
    base = (int'(value) - timeslot * 11 - source * 101 - 'h5A) & 'hFF;
    // 37 times 173 is 1 modulo 256
    return (base * 173) & 'hFF;
  endfunction

  function automatic logic [31:0] usable_mask(logic [31:0] mask, bit t1_mode);
    return t1_mode ? (mask & 32'h01FF_FFFE) : (mask & 32'hFFFF_FFFE);
  endfunction

  function automatic int count_ones(logic [31:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count += int'(value[i]);
    return count;
  endfunction

endpackage
