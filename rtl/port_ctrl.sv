// Line port state

module port_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       provision,
  input  logic       soft_reset,
  input  logic       rx_frame_boundary,
  input  logic       tx_frame_boundary,
  input  logic       bist_active,

  output logic [1:0] state,
  output logic       rx_run,
  output logic       tx_run,
  output logic       accepting,
  output logic       clock_request
);

  localparam logic [1:0] IDLE     = 2'd0;
  localparam logic [1:0] ACTIVE   = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;

  logic [14:0] drain_count;
  logic        drain_timeout;
  logic        tx_stopped;
  logic [3:0]  settle_count;
  logic        settled;

  assign drain_timeout = drain_count == 15'h7fff;
  assign settled       = settle_count == 4'hf;

  // Drain each direction at its next frame boundary. The receive side then
  // waits 16 cycles, so its last assembly-buffer write and frame event leave
  // before the branch clock stops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      rx_run       <= 1'b0;
      tx_run       <= 1'b0;
      tx_stopped   <= 1'b0;
      drain_count  <= '0;
      settle_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (provision) begin
            state  <= ACTIVE;
            rx_run <= 1'b1;
            tx_run <= 1'b1;
          end
        end

        ACTIVE: begin
          if (!provision) begin
            state        <= DRAINING;
            tx_run       <= 1'b0;
            tx_stopped   <= 1'b0;
            drain_count  <= '0;
            settle_count <= '0;
          end
        end

        DRAINING: begin
          if (!drain_timeout) begin
            drain_count <= drain_count + 15'd1;
          end

          if (rx_run && (rx_frame_boundary || drain_timeout)) begin
            rx_run <= 1'b0;
          end

          if (!rx_run && !settled) begin
            settle_count <= settle_count + 4'd1;
          end

          if (tx_frame_boundary || drain_timeout) begin
            tx_stopped <= 1'b1;
          end

          if (!rx_run && settled && tx_stopped) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign accepting     = state == ACTIVE && !soft_reset;
  assign clock_request = provision || state != IDLE || soft_reset || bist_active;

endmodule
