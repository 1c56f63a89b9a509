// MII transmitter

module mii_tx (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       txf_valid,
  output logic       txf_ready,
  input  logic [7:0] txf_data,
  input  logic       txf_last,

  output logic [3:0] mii_txd,
  output logic       mii_tx_en,
  output logic       frame_active
);

  localparam int GAP_NIBBLES = 24;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREAMBLE,
    STATE_DATA_LOW,
    STATE_DATA_HIGH,
    STATE_GAP,
    STATE_DISCARD
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic [3:0] high_nibble;
  logic       last_byte;

  // Take a byte at each low nibble
  assign txf_ready = (state == STATE_DATA_LOW) || (state == STATE_DISCARD);

  // Keep the FIFO out of its soft reset from the first byte to the end of the gap
  assign frame_active = (state != STATE_IDLE && state != STATE_DISCARD) || txf_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      count       <= '0;
      high_nibble <= '0;
      last_byte   <= 1'b0;
      mii_txd     <= '0;
      mii_tx_en   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (txf_valid) begin
            state     <= STATE_PREAMBLE;
            count     <= 5'd1;
            mii_txd   <= 4'h5;
            mii_tx_en <= 1'b1;
          end
        end

        // Send seven 0x55 and the 0xD5 delimiter, low nibble first
        STATE_PREAMBLE: begin
          count   <= count + 5'd1;
          mii_txd <= count == 5'd15 ? 4'hD : 4'h5;
          if (count == 5'd15) begin
            state <= STATE_DATA_LOW;
          end
        end

        // End the frame early when the FIFO runs dry and drop its rest. The far
        // end then sees a short frame with a bad FCS.
        STATE_DATA_LOW: begin
          if (txf_valid) begin
            state       <= STATE_DATA_HIGH;
            mii_txd     <= txf_data[3:0];
            high_nibble <= txf_data[7:4];
            last_byte   <= txf_last;
          end else begin
            state     <= STATE_DISCARD;
            mii_txd   <= '0;
            mii_tx_en <= 1'b0;
          end
        end

        STATE_DATA_HIGH: begin
          mii_txd <= high_nibble;
          if (last_byte) begin
            state <= STATE_GAP;
            count <= '0;
          end else begin
            state <= STATE_DATA_LOW;
          end
        end

        STATE_GAP: begin
          mii_txd   <= '0;
          mii_tx_en <= 1'b0;
          count     <= count + 5'd1;
          if (count == 5'(GAP_NIBBLES - 1)) begin
            state <= STATE_IDLE;
          end
        end

        STATE_DISCARD: begin
          if (txf_valid && txf_last) begin
            state <= STATE_GAP;
            count <= '0;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
