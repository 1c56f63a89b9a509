// MII receive framing

module mii_rx (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] mii_rxd,
  input  logic       mii_rx_dv,
  input  logic       mii_rx_er,

  output logic       wr_valid,
  input  logic       wr_ready,
  output logic [7:0] wr_data,
  output logic       wr_last,
  output logic       wr_error,
  output logic       wr_overflow,

  output logic       idle
);

  typedef enum logic [2:0] {
    STATE_WAIT_IDLE,
    STATE_IDLE,
    STATE_PREAMBLE,
    STATE_DATA,
    STATE_END,
    STATE_MARK,
    STATE_DROP
  } state_t;

  state_t     state;
  logic [3:0] rxd_q;
  logic       dv_q;
  logic       er_q;
  logic       high_nibble;
  logic [3:0] low_nibble;
  logic       low_error;
  logic       held_valid;
  logic [7:0] held_data;
  logic       held_error;
  logic       dribble;
  logic       out_free;

  // Register the pins, which arrive late in the cycle. dv_q resets high so
  // the first cycle after reset cannot pass for the gap before a frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_q <= '0;
      dv_q  <= 1'b1;
      er_q  <= 1'b0;
    end else begin
      rxd_q <= mii_rxd;
      dv_q  <= mii_rx_dv;
      er_q  <= mii_rx_er;
    end
  end

  assign out_free = !wr_valid || wr_ready;
  assign idle     = (state == STATE_IDLE || state == STATE_WAIT_IDLE) && !wr_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_WAIT_IDLE;
      high_nibble <= 1'b0;
      low_nibble  <= '0;
      low_error   <= 1'b0;
      held_valid  <= 1'b0;
      held_data   <= '0;
      held_error  <= 1'b0;
      dribble     <= 1'b0;
      wr_valid    <= 1'b0;
      wr_data     <= '0;
      wr_last     <= 1'b0;
      wr_error    <= 1'b0;
      wr_overflow <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        wr_valid <= 1'b0;
      end

      case (state)
        // A frame already under way when the logic starts is skipped whole
        STATE_WAIT_IDLE: begin
          if (!dv_q) begin
            state <= STATE_IDLE;
          end
        end

        // search for the preamble and SFD
        STATE_IDLE: begin
          if (dv_q) begin
            state <= (rxd_q == 4'h5) ? STATE_PREAMBLE : STATE_WAIT_IDLE;
          end
        end

        STATE_PREAMBLE: begin
          if (!dv_q) begin
            state <= STATE_IDLE;
          end else if (rxd_q == 4'hD) begin
            state       <= STATE_DATA;
            high_nibble <= 1'b0;
            held_valid  <= 1'b0;
          end else if (rxd_q != 4'h5) begin
            state <= STATE_WAIT_IDLE;
          end
        end

        // assemble bytes, low nibble first, holding one back to mark the last
        STATE_DATA: begin
          if (!dv_q) begin
            dribble <= high_nibble;
            state   <= held_valid ? STATE_END : STATE_IDLE;
          end else if (!high_nibble) begin
            low_nibble  <= rxd_q;
            low_error   <= er_q;
            high_nibble <= 1'b1;
          end else begin
            high_nibble <= 1'b0;
            held_valid  <= 1'b1;
            held_data   <= {rxd_q, low_nibble};
            held_error  <= er_q || low_error;
            if (held_valid) begin
              if (out_free) begin
                wr_valid    <= 1'b1;
                wr_data     <= held_data;
                wr_last     <= 1'b0;
                wr_error    <= held_error;
                wr_overflow <= 1'b0;
              end else begin
                // The FIFO is full: end the frame with a marker once the
                // waiting entry is taken, and drop the rest.
                held_valid <= 1'b0;
                state      <= STATE_MARK;
              end
            end
          end
        end

        // write the held byte as the last one
        STATE_END: begin
          if (out_free) begin
            wr_valid    <= 1'b1;
            wr_data     <= held_data;
            wr_last     <= 1'b1;
            wr_error    <= held_error || dribble;
            wr_overflow <= 1'b0;
            held_valid  <= 1'b0;
            state       <= dv_q ? STATE_WAIT_IDLE : STATE_IDLE;
          end
        end

        STATE_MARK: begin
          if (out_free) begin
            wr_valid    <= 1'b1;
            wr_data     <= 8'h00;
            wr_last     <= 1'b1;
            wr_error    <= 1'b1;
            wr_overflow <= 1'b1;
            state       <= STATE_DROP;
          end
        end

        default: begin
          if (!dv_q) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Check the FIFO request holds until it is taken
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    wr_valid && !wr_ready |=> wr_valid && $stable(wr_data) && $stable(wr_last) && $stable(wr_error));
  /* verilator lint_on SYNCASYNCNET */

endmodule
