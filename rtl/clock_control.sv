// Root clock gates

module clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // branch requests
  input  logic [7:0] port_request,
  input  logic [7:0] port_soft_reset,
  input  logic       packetizer_request,
  input  logic       pkt_reset,
  input  logic       receive_pending,
  input  logic       depkt_reset,
  input  logic       context_request,
  input  logic       any_pw_enabled,
  input  logic [7:0] loop_enable,
  input  logic       loop_request,
  input  logic       loop_reset,
  input  logic       registers_request,
  input  logic       bist_request,
  input  logic       bist_active,

  // holdover tick to the loop
  output logic       tick_valid,
  input  logic       tick_ready,

  // gated branches and their enables
  output logic [7:0] port_clk,
  output logic       packetizer_clk,
  output logic       depacketizer_clk,
  output logic       contexts_clk,
  output logic       loop_clk,
  output logic       registers_clk,
  output logic       bist_clk,
  output logic       packetizer_clock_on,
  output logic       depacketizer_clock_on,
  output logic       contexts_clock_on,
  output logic       loop_clock_on,
  output logic       registers_clock_on,

  // MII domains
  input  logic       mii_tx_clk,
  input  logic       mii_tx_rst_n,
  input  logic       mii_tx_busy,
  input  logic       mii_rx_clk,
  input  logic       mii_rx_rst_n,
  input  logic       mii_rx_busy,
  output logic       mii_tx_gclk,
  output logic       mii_rx_gclk
);

  logic [7:0] port_clock_on;
  logic       bist_clock_on;

  // Sample each branch's requests in the flop that drives its gate. The
  // gates stand open during reset so that every branch sees clock edges
  // while its reset is held, as a simulation with a level reset needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_clock_on         <= '1;
      packetizer_clock_on   <= 1'b1;
      depacketizer_clock_on <= 1'b1;
      contexts_clock_on     <= 1'b1;
      loop_clock_on         <= 1'b1;
      registers_clock_on    <= 1'b1;
      bist_clock_on         <= 1'b1;
    end else begin
      port_clock_on         <= port_request | port_soft_reset | {8{bist_active}};
      packetizer_clock_on   <= packetizer_request || pkt_reset || bist_active;
      depacketizer_clock_on <= receive_pending || depkt_reset;
      contexts_clock_on     <= context_request || bist_active || |port_soft_reset || pkt_reset;
      loop_clock_on         <= loop_request || tick_valid || loop_reset || bist_active
                            || |port_soft_reset;
      registers_clock_on    <= registers_request;
      bist_clock_on         <= bist_request || bist_active;
    end
  end

  // Raise a holdover tick every 65,536 cycles while any loop is enabled, and
  // hold it until the loop takes it in a clocked cycle. The prescaler holds
  // once it is cleared, so its register bank can be gated at idle.
  logic [15:0] tick_count;
  logic        tick_clear;

  assign tick_clear = loop_enable == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick_valid <= 1'b0;
    end else if (tick_clear) begin
      if (tick_count != '0 || tick_valid) begin
        tick_count <= '0;
        tick_valid <= 1'b0;
      end
    end else begin
      tick_count <= tick_count + 16'd1;
      if (tick_count == 16'hFFFF) begin
        tick_valid <= 1'b1;
      end else if (tick_ready && loop_clock_on) begin
        tick_valid <= 1'b0;
      end
    end
  end

  // Root gates
  for (genvar port = 0; port < 8; port++) begin : port_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (port_clock_on[port]),
      .test_enable (test_mode),
      .gclk        (port_clk[port])
    );
  end

  clock_gate u_packetizer_gate (
    .clk         (clk),
    .enable      (packetizer_clock_on),
    .test_enable (test_mode),
    .gclk        (packetizer_clk)
  );

  clock_gate u_depacketizer_gate (
    .clk         (clk),
    .enable      (depacketizer_clock_on),
    .test_enable (test_mode),
    .gclk        (depacketizer_clk)
  );

  clock_gate u_contexts_gate (
    .clk         (clk),
    .enable      (contexts_clock_on),
    .test_enable (test_mode),
    .gclk        (contexts_clk)
  );

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (loop_clock_on),
    .test_enable (test_mode),
    .gclk        (loop_clk)
  );

  clock_gate u_registers_gate (
    .clk         (clk),
    .enable      (registers_clock_on),
    .test_enable (test_mode),
    .gclk        (registers_clk)
  );

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_on),
    .test_enable (test_mode),
    .gclk        (bist_clk)
  );

  // Ask for the MII clocks while any pseudowire is enabled or an engine
  // reset needs the far side
  logic mii_tx_request;
  logic mii_rx_request;
  logic mii_tx_request_sync;
  logic mii_rx_request_sync;
  logic mii_tx_clock_on;
  logic mii_rx_clock_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mii_tx_request <= 1'b0;
      mii_rx_request <= 1'b0;
    end else begin
      mii_tx_request <= any_pw_enabled || pkt_reset;
      mii_rx_request <= any_pw_enabled || depkt_reset;
    end
  end

  sync_2ff u_mii_tx_request_sync (
    .clk   (mii_tx_clk),
    .rst_n (mii_tx_rst_n),
    .d     (mii_tx_request),
    .q     (mii_tx_request_sync)
  );

  sync_2ff u_mii_rx_request_sync (
    .clk   (mii_rx_clk),
    .rst_n (mii_rx_rst_n),
    .d     (mii_rx_request),
    .q     (mii_rx_request_sync)
  );

  // Keep each MII clock until the frame on the wire has ended
  always_ff @(posedge mii_tx_clk or negedge mii_tx_rst_n) begin
    if (!mii_tx_rst_n) begin
      mii_tx_clock_on <= 1'b1;
    end else begin
      mii_tx_clock_on <= mii_tx_request_sync || mii_tx_busy;
    end
  end

  always_ff @(posedge mii_rx_clk or negedge mii_rx_rst_n) begin
    if (!mii_rx_rst_n) begin
      mii_rx_clock_on <= 1'b1;
    end else begin
      mii_rx_clock_on <= mii_rx_request_sync || mii_rx_busy;
    end
  end

  clock_gate u_mii_tx_gate (
    .clk         (mii_tx_clk),
    .enable      (mii_tx_clock_on),
    .test_enable (test_mode),
    .gclk        (mii_tx_gclk)
  );

  clock_gate u_mii_rx_gate (
    .clk         (mii_rx_clk),
    .enable      (mii_rx_clock_on),
    .test_enable (test_mode),
    .gclk        (mii_rx_gclk)
  );

endmodule
