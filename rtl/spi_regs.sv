// SPI slave and registers

module spi_regs #(
  parameter int NUM_PW = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_clock_on,
  output logic                    clock_request,

  // SPI pins, already synchronized
  input  logic                    spi_sclk,
  input  logic                    spi_cs_n,
  input  logic                    spi_mosi,
  output logic                    spi_miso,

  // global configuration
  output logic [47:0]             local_mac,
  output logic [47:0]             peer_mac,
  output logic [19:0]             tunnel_label,
  output logic                    tunnel_enable,

  // port configuration
  output logic [7:0]              port_provision,
  output logic [7:0]              port_t1_mode,
  output logic [7:0][7:0]         port_idle_pattern,
  output logic [7:0]              loop_enable,
  output logic [7:0][31:0]        nco_nominal,
  output logic [7:0][3:0]         loop_source_pw,
  output logic [7:0]              loop_source_valid,
  output logic [7:0][2:0]         loop_window,
  output logic [7:0][4:0]         loop_history_len,
  output logic [7:0][15:0]        loop_kp,
  output logic [7:0][15:0]        loop_ki,

  // pseudowire configuration
  output logic [NUM_PW-1:0]       pw_enable,
  output logic [NUM_PW-1:0][2:0]  pw_port,
  output logic [NUM_PW-1:0][2:0]  pw_fpp_m1,
  output logic [NUM_PW-1:0][6:0]  pw_depth,
  output logic [NUM_PW-1:0][31:0] pw_ts_mask,
  output logic [NUM_PW-1:0][19:0] pw_tx_label,
  output logic [NUM_PW-1:0][19:0] pw_rx_label,

  // soft resets
  output logic [7:0]              port_soft_reset,
  output logic                    loop_soft_reset,
  output logic                    pkt_reset_request,
  input  logic                    pkt_reset_done,
  output logic                    depkt_reset_request,
  input  logic                    depkt_reset_done,

  // BIST
  input  logic                    bist_pin,
  output logic                    bist_request,
  input  logic                    bist_active,
  input  logic                    bist_done,
  input  logic                    bist_fail,
  input  logic [9:0]              bist_result,

  // port status
  input  logic [7:0][1:0]         port_state,
  input  logic [7:0]              rx_los,
  input  logic [7:0]              rx_lock,
  input  logic [7:0][31:0]        freq_word,
  input  logic [7:0]              loop_locked,
  input  logic [7:0]              loop_holdover,
  input  logic [7:0][15:0]        idle_frames,

  // engine counters
  input  logic [15:0]             tx_packets,
  input  logic [15:0]             rx_packets,
  input  logic [15:0]             rx_fcs_errors,
  input  logic [15:0]             rx_discards,
  input  logic [15:0]             rx_overflows,

  // pseudowire status
  input  logic [NUM_PW-1:0]       pw_locked,
  input  logic [NUM_PW-1:0]       pw_r_bit,
  input  logic [NUM_PW-1:0][15:0] pw_tx_packets,
  input  logic [NUM_PW-1:0][15:0] pw_rx_packets,
  input  logic [NUM_PW-1:0][15:0] pw_rx_late,
  input  logic [NUM_PW-1:0][15:0] pw_rx_duplicates
);

  localparam logic [31:0] CHIP_ID       = 32'h5057_4531;
  localparam logic [31:0] NOMINAL_RESET = 32'h048F_1C55;

  // ---------------------------------------------------------------
  // Front end on the root clock
  // ---------------------------------------------------------------

  logic        sclk_last;
  logic        sclk_rise;
  logic        sclk_fall;
  logic [5:0]  bit_count;
  logic [31:0] shifter;
  logic        read_access;
  logic [14:0] address;
  logic        load_read;
  logic [31:0] read_value;
  logic        write_valid;
  logic        bist_pin_last;
  logic        pin_bist_request;

  assign sclk_rise = spi_sclk && !sclk_last;
  assign sclk_fall = !spi_sclk && sclk_last;

  // Shift the transaction in and the read data out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last   <= 1'b0;
      bit_count   <= '0;
      shifter     <= '0;
      read_access <= 1'b0;
      address     <= '0;
      load_read   <= 1'b0;
      spi_miso    <= 1'b0;
    end else begin
      sclk_last <= spi_sclk;
      load_read <= 1'b0;
      if (spi_cs_n) begin
        bit_count   <= '0;
        read_access <= 1'b0;
        spi_miso    <= 1'b0;
      end else begin
        if (sclk_rise && bit_count != 6'd48) begin
          bit_count <= bit_count + 6'd1;
          shifter   <= {shifter[30:0], spi_mosi};
          if (bit_count == 6'd15) begin
            read_access <= shifter[14];
            address     <= {shifter[13:0], spi_mosi};
            load_read   <= shifter[14];
          end
        end
        if (load_read) begin
          shifter <= read_value;
        end
        if (sclk_fall && read_access) begin
          spi_miso <= shifter[31];
        end
      end
    end
  end

  // Hold a finished write until the register branch has a clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (!spi_cs_n && sclk_rise && bit_count == 6'd47 && !read_access) begin
      write_valid <= 1'b1;
    end else if (reg_clock_on) begin
      write_valid <= 1'b0;
    end
  end

  // Catch a rising edge on the BIST pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pin_last    <= 1'b0;
      pin_bist_request <= 1'b0;
    end else begin
      bist_pin_last <= bist_pin;
      if (bist_active) begin
        pin_bist_request <= 1'b0;
      end else if (bist_pin && !bist_pin_last) begin
        pin_bist_request <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------

  logic        global_block;
  logic        port_block;
  logic        pw_block;
  logic [2:0]  port_index;
  logic [3:0]  pw_index;
  logic [3:0]  offset;

  assign global_block = address[14:8] == 7'h00;
  assign port_block   = address[14:8] == 7'h01 && !address[7];
  assign pw_block     = address[14:8] == 7'h02 && {1'b0, address[7:4]} < 5'(NUM_PW);
  assign port_index   = address[6:4];
  assign pw_index     = address[7:4];
  assign offset       = address[3:0];

  // ---------------------------------------------------------------
  // Registers on the gated branch
  // ---------------------------------------------------------------

  logic                   register_bist_request;
  logic [4:0]             reset_count;
  logic                   reset_running;
  logic [5:0]             global_strobe;
  logic [7:0][3:0]        port_strobe;
  logic [NUM_PW-1:0][3:0] pw_strobe;
  logic                   strobe_pending;
  logic [7:0]             port_ctrl_write;
  logic [3:0]             global_write;

  // Decode a waiting write into one strobe per register. The registers then
  // load a cycle later with a flop as their only enable, which keeps the
  // wide address decode off their enable paths.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      global_strobe <= '0;
      port_strobe   <= '0;
      pw_strobe     <= '0;
    end else begin
      global_strobe <= '0;
      port_strobe   <= '0;
      pw_strobe     <= '0;
      if (write_valid && global_block) begin
        case (address[7:0])
          8'h01: global_strobe[0] <= 1'b1;
          8'h04: global_strobe[1] <= 1'b1;
          8'h05: global_strobe[2] <= 1'b1;
          8'h06: global_strobe[3] <= 1'b1;
          8'h07: global_strobe[4] <= 1'b1;
          8'h08: global_strobe[5] <= 1'b1;
          default: begin
          end
        endcase
      end
      if (write_valid && port_block) begin
        case (offset)
          4'h0: port_strobe[port_index][0] <= 1'b1;
          4'h2: port_strobe[port_index][1] <= 1'b1;
          4'h4: port_strobe[port_index][2] <= 1'b1;
          4'h5: port_strobe[port_index][3] <= 1'b1;
          default: begin
          end
        endcase
      end
      for (int pw = 0; pw < NUM_PW; pw++) begin
        if (write_valid && pw_block && pw_index == 4'(pw) && offset < 4'h4) begin
          pw_strobe[pw][offset[1:0]] <= 1'b1;
        end
      end
    end
  end

  assign strobe_pending = |global_strobe || |port_strobe || |pw_strobe;

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      port_ctrl_write[port] = port_strobe[port][0];
    end
  end
  assign global_write   = global_strobe[0] ? shifter[3:0] : 4'b0;

  // Global configuration
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      local_mac     <= '0;
      peer_mac      <= '0;
      tunnel_label  <= '0;
      tunnel_enable <= 1'b0;
    end else begin
      if (global_strobe[1]) begin
        local_mac[47:32] <= shifter[15:0];
      end
      if (global_strobe[2]) begin
        local_mac[31:0] <= shifter;
      end
      if (global_strobe[3]) begin
        peer_mac[47:32] <= shifter[15:0];
      end
      if (global_strobe[4]) begin
        peer_mac[31:0] <= shifter;
      end
      if (global_strobe[5]) begin
        tunnel_label  <= shifter[19:0];
        tunnel_enable <= shifter[31];
      end
    end
  end

  // Port configuration
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_provision    <= '0;
      port_t1_mode      <= '0;
      loop_enable       <= '0;
      port_idle_pattern <= {8{8'hFF}};
      nco_nominal       <= {8{NOMINAL_RESET}};
      loop_source_pw    <= '0;
      loop_source_valid <= '0;
      loop_window       <= '0;
      loop_history_len  <= '0;
      loop_kp           <= '0;
      loop_ki           <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (port_strobe[port][0]) begin
          port_provision[port]    <= shifter[0];
          loop_enable[port]       <= shifter[3];
          port_idle_pattern[port] <= shifter[15:8];
        end
        if (port_strobe[port][0] && port_state[port] == 2'd0) begin
          port_t1_mode[port] <= shifter[1];
        end
        if (port_strobe[port][1]) begin
          nco_nominal[port] <= shifter;
        end
        if (port_strobe[port][2]) begin
          loop_source_pw[port]    <= shifter[3:0];
          loop_source_valid[port] <= shifter[4];
          loop_window[port]       <= shifter[10:8];
          loop_history_len[port]  <= shifter[20:16];
        end
        if (port_strobe[port][3]) begin
          loop_kp[port] <= shifter[15:0];
          loop_ki[port] <= shifter[31:16];
        end
      end
    end
  end

  // Pseudowire configuration, frozen apart from enable while enabled
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      pw_enable   <= '0;
      pw_port     <= '0;
      pw_fpp_m1   <= '0;
      pw_depth    <= '0;
      pw_ts_mask  <= '0;
      pw_tx_label <= '0;
      pw_rx_label <= '0;
    end else begin
      for (int pw = 0; pw < NUM_PW; pw++) begin
        if (pw_strobe[pw][0]) begin
          pw_enable[pw] <= shifter[0];
        end
        if (pw_strobe[pw][0] && !pw_enable[pw]) begin
          pw_port[pw]   <= shifter[6:4];
          pw_fpp_m1[pw] <= shifter[10:8];
          pw_depth[pw]  <= shifter[22:16];
        end
        if (pw_strobe[pw][1] && !pw_enable[pw]) begin
          pw_ts_mask[pw] <= {shifter[31:1], 1'b0};
        end
        if (pw_strobe[pw][2] && !pw_enable[pw]) begin
          pw_tx_label[pw] <= shifter[19:0];
        end
        if (pw_strobe[pw][3] && !pw_enable[pw]) begin
          pw_rx_label[pw] <= shifter[19:0];
        end
      end
    end
  end

  // Time the port and loop resets on one shared counter. A reset started
  // while another runs restarts the count, so both end 32 cycles after the
  // later start.
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_soft_reset <= '0;
      loop_soft_reset <= 1'b0;
      reset_count     <= '0;
    end else begin
      if (|port_ctrl_write && shifter[2]) begin
        port_soft_reset <= port_soft_reset | port_ctrl_write;
        reset_count     <= '0;
      end else if (global_write[3]) begin
        loop_soft_reset <= 1'b1;
        reset_count     <= '0;
      end else if (reset_running) begin
        reset_count <= reset_count + 5'd1;
        if (reset_count == 5'd31) begin
          port_soft_reset <= '0;
          loop_soft_reset <= 1'b0;
        end
      end
    end
  end

  assign reset_running = |port_soft_reset || loop_soft_reset;

  // Hold engine resets and the BIST start until they are taken
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_reset_request     <= 1'b0;
      depkt_reset_request   <= 1'b0;
      register_bist_request <= 1'b0;
    end else begin
      if (pkt_reset_done) begin
        pkt_reset_request <= 1'b0;
      end else if (global_write[1]) begin
        pkt_reset_request <= 1'b1;
      end
      if (depkt_reset_done) begin
        depkt_reset_request <= 1'b0;
      end else if (global_write[2]) begin
        depkt_reset_request <= 1'b1;
      end
      if (bist_active) begin
        register_bist_request <= 1'b0;
      end else if (global_write[0]) begin
        register_bist_request <= 1'b1;
      end
    end
  end

  assign bist_request  = register_bist_request || pin_bist_request;
  assign clock_request = !spi_cs_n || write_valid || strobe_pending || reset_running
                      || pkt_reset_request || depkt_reset_request || register_bist_request;

  // ---------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------

  logic [31:0] global_value;
  logic [31:0] port_value;
  logic [31:0] pw_value;

  always_comb begin
    global_value = '0;
    case (address[7:0])
      8'h00: global_value = CHIP_ID;
      8'h01: global_value[3:0] = {loop_soft_reset, depkt_reset_request, pkt_reset_request,
                                  bist_request || bist_active};
      8'h02: begin
        global_value[2:0] = {bist_fail, bist_done, bist_active};
        for (int k = 0; k < 8; k++) begin
          global_value[8 + k]  = port_state[k] == 2'd1;
          global_value[16 + k] = port_state[k] == 2'd2;
        end
      end
      8'h03: global_value[9:0]  = bist_result;
      8'h04: global_value[15:0] = local_mac[47:32];
      8'h05: global_value       = local_mac[31:0];
      8'h06: global_value[15:0] = peer_mac[47:32];
      8'h07: global_value       = peer_mac[31:0];
      8'h08: global_value       = {tunnel_enable, 11'b0, tunnel_label};
      8'h10: global_value[15:0] = tx_packets;
      8'h11: global_value[15:0] = rx_packets;
      8'h12: global_value[15:0] = rx_fcs_errors;
      8'h13: global_value[15:0] = rx_discards;
      8'h14: global_value[15:0] = rx_overflows;
      default: begin
      end
    endcase
  end

  always_comb begin
    port_value = '0;
    case (offset)
      4'h0: port_value[15:0] = {port_idle_pattern[port_index], 4'b0, loop_enable[port_index],
                                port_soft_reset[port_index], port_t1_mode[port_index],
                                port_provision[port_index]};
      4'h1: port_value[3:0]  = {rx_lock[port_index], rx_los[port_index], port_state[port_index]};
      4'h2: port_value       = nco_nominal[port_index];
      4'h3: port_value       = freq_word[port_index];
      4'h4: port_value[20:0] = {loop_history_len[port_index], 5'b0, loop_window[port_index],
                                3'b0, loop_source_valid[port_index], loop_source_pw[port_index]};
      4'h5: port_value       = {loop_ki[port_index], loop_kp[port_index]};
      4'h6: port_value[1:0]  = {loop_holdover[port_index], loop_locked[port_index]};
      4'h7: port_value[15:0] = idle_frames[port_index];
      default: begin
      end
    endcase
  end

  // Select by loop so that no read passes the last pseudowire
  always_comb begin
    pw_value = '0;
    for (int pw = 0; pw < NUM_PW; pw++) begin
      if (pw_index == 4'(pw)) begin
        case (offset)
          4'h0: pw_value[22:0] = {pw_depth[pw], 5'b0, pw_fpp_m1[pw], 1'b0, pw_port[pw], 3'b0,
                                  pw_enable[pw]};
          4'h1: pw_value       = pw_ts_mask[pw];
          4'h2: pw_value[19:0] = pw_tx_label[pw];
          4'h3: pw_value[19:0] = pw_rx_label[pw];
          4'h4: pw_value[15:0] = pw_tx_packets[pw];
          4'h5: pw_value[15:0] = pw_rx_packets[pw];
          4'h6: pw_value[15:0] = pw_rx_late[pw];
          4'h7: pw_value[15:0] = pw_rx_duplicates[pw];
          4'h8: pw_value[1:0]  = {pw_r_bit[pw], pw_locked[pw]};
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (global_block) begin
      read_value = global_value;
    end else if (port_block) begin
      read_value = port_value;
    end else if (pw_block) begin
      read_value = pw_value;
    end
  end

  // Check that a write waits for the register clock. The reset in disable
  // iff is not a synchronous use, so the lint warning is waived here.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    write_valid && !reg_clock_on |=> write_valid && $stable(address) && $stable(shifter));
  /* verilator lint_on SYNCASYNCNET */

endmodule
