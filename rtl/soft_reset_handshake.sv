// Soft reset across two clocks

module soft_reset_handshake #(
  parameter bit NEAR_RESET_AT_REQUEST = 1'b0
) (
  input  logic near_clk,
  input  logic near_rst_n,
  input  logic request,
  output logic busy,
  output logic done,
  output logic near_reset,

  input  logic far_clk,
  input  logic far_rst_n,
  input  logic far_idle,
  output logic far_reset
);

  typedef enum logic [2:0] {
    IDLE,
    ASK,
    HOLD,
    RELEASE,
    FINISHED
  } near_state_t;

  near_state_t state;
  logic [4:0]  hold_count;
  logic        far_request;
  logic        far_request_sync;
  logic        acknowledge_sync;

  // Bring the acknowledge into the near clock
  sync_2ff u_acknowledge_sync (
    .clk   (near_clk),
    .rst_n (near_rst_n),
    .d     (far_reset),
    .q     (acknowledge_sync)
  );

  // Sequence the near side
  always_ff @(posedge near_clk or negedge near_rst_n) begin
    if (!near_rst_n) begin
      state       <= IDLE;
      hold_count  <= '0;
      far_request <= 1'b0;
      near_reset  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state       <= ASK;
            far_request <= 1'b1;
            near_reset  <= NEAR_RESET_AT_REQUEST;
          end
        end
        ASK: begin
          if (acknowledge_sync) begin
            state      <= HOLD;
            hold_count <= '0;
            near_reset <= 1'b1;
          end
        end
        HOLD: begin
          hold_count <= hold_count + 5'd1;
          if (hold_count == 5'd31) begin
            state       <= RELEASE;
            far_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state      <= FINISHED;
            near_reset <= 1'b0;
          end
        end
        FINISHED: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == FINISHED;

  // Bring the request into the far clock
  sync_2ff u_request_sync (
    .clk   (far_clk),
    .rst_n (far_rst_n),
    .d     (far_request),
    .q     (far_request_sync)
  );

  // Enter reset only when idle, leave when the request drops
  always_ff @(posedge far_clk or negedge far_rst_n) begin
    if (!far_rst_n) begin
      far_reset <= 1'b0;
    end else if (!far_reset && far_request_sync && far_idle) begin
      far_reset <= 1'b1;
    end else if (far_reset && !far_request_sync) begin
      far_reset <= 1'b0;
    end
  end

endmodule
