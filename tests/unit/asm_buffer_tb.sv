// Assembly buffer unit test

`timescale 1ns / 1ps

module asm_buffer_tb;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [7:0]      asm_valid;
  logic [7:0]      asm_ready;
  logic [7:0][5:0] asm_addr;
  logic [7:0][2:0] asm_lane;
  logic [7:0][7:0] asm_data;
  logic            rd_valid;
  logic            rd_ready;
  logic [8:0]      rd_addr;
  logic [63:0]     rd_rdata;
  logic            rd_rdata_valid;
  logic            bist_active = 1'b0;
  logic            bist_en = 1'b0;
  logic            bist_read = 1'b0;
  logic            bist_write = 1'b0;
  logic [8:0]      bist_addr = '0;
  logic [63:0]     bist_wdata = '0;
  logic [63:0]     bist_rdata;
  logic            busy;

  int errors = 0;
  int request_percent = 20;
  bit traffic = 1'b0;

  asm_buffer dut (.*);

  always #4.3475 clk = !clk;

  // Reference contents, updated by every transfer
  logic [63:0] model [512];
  logic [63:0] known [512];
  logic [63:0] read_expect [$];
  logic [63:0] read_known [$];
  int          waits [9];
  int          longest_wait;
  int          reads_done;
  int          writes_done;

  initial begin
    for (int word = 0; word < 512; word++) begin
      model[word] = '0;
      known[word] = '0;
    end
  end

  // Requesters hold their request until it is granted
  always @(posedge clk) begin
    if (!rst_n) begin
      asm_valid <= '0;
      rd_valid  <= 1'b0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        if (asm_valid[port] && asm_ready[port]) begin
          model[{3'(port), asm_addr[port]}][8 * asm_lane[port] +: 8] = asm_data[port];
          known[{3'(port), asm_addr[port]}][8 * asm_lane[port] +: 8] = 8'hFF;
          writes_done++;
        end
        if (asm_valid[port] && !asm_ready[port]) begin
          waits[port]++;
          longest_wait = waits[port] > longest_wait ? waits[port] : longest_wait;
        end else if (traffic && ($urandom % 100) < request_percent) begin
          waits[port]     = 0;
          asm_valid[port] <= 1'b1;
          asm_addr[port]  <= 6'($urandom);
          asm_lane[port]  <= 3'($urandom);
          asm_data[port]  <= 8'($urandom);
        end else begin
          waits[port]     = 0;
          asm_valid[port] <= 1'b0;
        end
      end
      if (rd_valid && rd_ready) begin
        read_expect.push_back(model[rd_addr]);
        read_known.push_back(known[rd_addr]);
      end
      if (rd_valid && !rd_ready) begin
        waits[8]++;
        longest_wait = waits[8] > longest_wait ? waits[8] : longest_wait;
      end else if (traffic && ($urandom % 100) < 2 * request_percent) begin
        waits[8] = 0;
        rd_valid <= 1'b1;
        rd_addr  <= 9'($urandom);
      end else begin
        waits[8] = 0;
        rd_valid <= 1'b0;
      end
      if (rd_rdata_valid) begin
        if (read_expect.size() == 0) begin
          errors++;
          $display("  error: read data with no read granted");
        end else if ((rd_rdata & read_known[0]) !== (read_expect[0] & read_known[0])) begin
          errors++;
          if (errors < 10) begin
            $display("  error: read %016h, expected %016h", rd_rdata, read_expect[0]);
          end
          void'(read_expect.pop_front());
          void'(read_known.pop_front());
        end else begin
          void'(read_expect.pop_front());
          void'(read_known.pop_front());
          reads_done++;
        end
      end
      if (bist_active && (asm_ready != '0 || rd_ready)) begin
        errors++;
        $display("  error: functional grant during BIST");
      end
      if ($countones({rd_ready, asm_ready}) > 1) begin
        errors++;
        $display("  error: two grants in one cycle");
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  initial begin
    cycles(3);
    rst_n = 1'b1;
    cycles(2);

    $display("asm_buffer: light traffic");
    traffic = 1'b1;
    cycles(3000);
    $display("asm_buffer: %0d writes, %0d reads checked, longest wait %0d", writes_done, reads_done, longest_wait);

    $display("asm_buffer: every requester asks every cycle");
    request_percent = 100;
    longest_wait    = 0;
    cycles(3000);
    $display("asm_buffer: %0d writes, %0d reads checked, longest wait %0d", writes_done, reads_done, longest_wait);
    if (longest_wait > 8) begin
      errors++;
      $display("  error: a requester waited %0d cycles behind the round robin", longest_wait);
    end

    $display("asm_buffer: BIST holds the functional requests");
    bist_active = 1'b1;
    cycles(4);
    request_percent = 0;
    cycles(4);
    bist_en = 1'b1;
    cycles(2);
    bist_write = 1'b1;
    bist_addr  = 9'h155;
    bist_wdata = 64'h0123_4567_89AB_CDEF;
    cycles(1);
    bist_write = 1'b0;
    bist_read  = 1'b1;
    cycles(1);
    bist_read  = 1'b0;
    cycles(2);
    if (bist_rdata !== 64'h0123_4567_89AB_CDEF) begin
      errors++;
      $display("  error: BIST read %016h", bist_rdata);
    end
    cycles(1);
    bist_en = 1'b0;
    cycles(2);
    model[9'h155] = 64'h0123_4567_89AB_CDEF;
    known[9'h155] = '1;
    bist_active = 1'b0;
    request_percent = 30;
    cycles(2000);
    traffic = 1'b0;
    cycles(20);
    if (read_expect.size() != 0) begin
      errors++;
      $display("  error: %0d reads never answered", read_expect.size());
    end
    if (busy) begin
      errors++;
      $display("  error: busy with no read in flight");
    end
    $display("asm_buffer: %0d writes, %0d reads checked after BIST", writes_done, reads_done);

    if (errors == 0) begin
      $display("asm_buffer PASS");
    end else begin
      $display("asm_buffer FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
