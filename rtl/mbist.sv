// Memory BIST, March C-

module mbist (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            start,
  output logic            active,
  output logic            done,
  output logic            fail,
  output logic [9:0]      result,
  output logic            clear,

  // shared BIST port of the nine 512x64 wrappers
  output logic            bist_en,
  output logic            bist_read,
  output logic            bist_write,
  output logic [8:0]      bist_addr,
  output logic [63:0]     bist_wdata,

  // minima history, which uses the low half of the address range
  output logic            history_read,
  output logic            history_write,

  input  logic [7:0][63:0] jb_rdata,
  input  logic [63:0]     asm_rdata,
  input  logic [31:0]     history_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAKE,
    RUN,
    DRAIN
  } state_t;

  // March C- elements, in order:
  //   0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0)
  state_t     state;
  logic [2:0] element;
  logic [8:0] counter;
  logic       second;
  logic [1:0] step;
  logic       write_value;
  logic       expect_value;

  logic       two_ops;
  logic       read_op;
  logic       descending;
  logic [8:0] address;
  logic       last_op;

  assign two_ops    = element != 3'd0 && element != 3'd5;
  assign read_op    = element == 3'd5 || (two_ops && !second);
  assign descending = element == 3'd3 || element == 3'd4;
  assign address    = descending ? ~counter : counter;
  assign last_op    = element == 3'd5 && counter == 9'd511;

  // Sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      element       <= '0;
      counter       <= '0;
      second        <= 1'b0;
      step          <= '0;
      active        <= 1'b0;
      done          <= 1'b0;
      fail          <= 1'b0;
      clear         <= 1'b0;
      bist_en       <= 1'b0;
      bist_read     <= 1'b0;
      bist_write    <= 1'b0;
      history_read  <= 1'b0;
      history_write <= 1'b0;
      bist_addr     <= '0;
      write_value   <= 1'b0;
      expect_value  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state  <= WAKE;
            step   <= '0;
            active <= 1'b1;
            done   <= 1'b0;
            fail   <= 1'b0;
          end
        end

        // Give the branch gates two cycles to open and the units one to go
        // quiet, then raise bist_en a full cycle before the first access.
        // Clear the contexts at the first edge that their branch is sure to
        // get, so that a take during BIST finds no arrival mark and plays
        // idle rather than the words that BIST leaves behind.
        WAKE: begin
          step <= step + 2'd1;
          if (step == 2'd0) begin
            clear <= 1'b1;
          end
          if (step == 2'd1) begin
            clear <= 1'b0;
          end
          if (step == 2'd2) begin
            bist_en <= 1'b1;
          end
          if (step == 2'd3) begin
            state   <= RUN;
            element <= '0;
            counter <= '0;
            second  <= 1'b0;
          end
        end

        RUN: begin
          bist_read     <= read_op;
          bist_write    <= !read_op;
          history_read  <= read_op && !address[8];
          history_write <= !read_op && !address[8];
          bist_addr     <= address;
          write_value   <= element == 3'd1 || element == 3'd3;
          expect_value  <= element == 3'd2 || element == 3'd4;
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second  <= 1'b0;
            counter <= counter + 9'd1;
            if (counter == 9'd511) begin
              element <= element + 3'd1;
            end
          end
          if (last_op) begin
            state <= DRAIN;
            step  <= '0;
          end
        end

        // Leave an idle cycle on each side of bist_en falling, wait for the
        // last compare, then clear the contexts while their branch still runs
        DRAIN: begin
          bist_read     <= 1'b0;
          bist_write    <= 1'b0;
          history_read  <= 1'b0;
          history_write <= 1'b0;
          step          <= step + 2'd1;
          if (step == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (step == 2'd2) begin
            clear <= 1'b1;
          end
          if (step == 2'd3) begin
            clear  <= 1'b0;
            active <= 1'b0;
            done   <= 1'b1;
            fail   <= |result;
            state  <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_wdata = {64{write_value}};

  // Compare read data two cycles after the read
  logic [1:0] check;
  logic [1:0] check_history;
  logic [1:0] check_expect;
  logic [9:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check         <= '0;
      check_history <= '0;
      check_expect  <= '0;
    end else begin
      check         <= {check[0], bist_read};
      check_history <= {check_history[0], history_read};
      check_expect  <= {check_expect[0], expect_value};
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      mismatch[port] = check_expect[1] ? !(&jb_rdata[port]) : |jb_rdata[port];
    end
    mismatch[8] = check_expect[1] ? !(&asm_rdata) : |asm_rdata;
    mismatch[9] = check_expect[1] ? !(&history_rdata) : |history_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (state == IDLE && start) begin
      result <= '0;
    end else begin
      if (check[1]) begin
        result[8:0] <= result[8:0] | mismatch[8:0];
      end
      if (check_history[1]) begin
        result[9] <= result[9] | mismatch[9];
      end
    end
  end

endmodule
