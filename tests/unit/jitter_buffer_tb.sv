// Jitter buffer testbench

module jitter_buffer_tb;

  logic        clk;
  logic        rst_n;
  logic        bist_active;
  logic        wr_valid;
  logic        wr_ready;
  logic [8:0]  wr_addr;
  logic [2:0]  wr_lane;
  logic [7:0]  wr_data;
  logic        rd_valid;
  logic        rd_ready;
  logic [8:0]  rd_addr;
  logic [63:0] rd_rdata;
  logic        rd_rdata_valid;
  logic        bist_en;
  logic        bist_read;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic [63:0] bist_wdata;
  logic [63:0] bist_rdata;

  logic [63:0] reference [512];
  logic [63:0] expected_queue [$];
  int          latency_queue [$];
  int          cycle;
  int          errors;
  int          reads_checked;

  jitter_buffer dut (.*);

  initial clk = 1'b0;
  always #4.3475 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Check every answer against the model, in order and on time
  always @(posedge clk) begin
    if (rst_n && rd_rdata_valid) begin
      if (expected_queue.size() == 0) begin
        $display("jitter_buffer: unexpected read data at cycle %0d", cycle);
        errors++;
      end else begin
        logic [63:0] expected;
        int          due;
        expected = expected_queue.pop_front();
        due = latency_queue.pop_front();
        if (rd_rdata !== expected) begin
          $display("jitter_buffer: read data %016h, expected %016h", rd_rdata, expected);
          errors++;
        end
        if (cycle != due) begin
          $display("jitter_buffer: read data at cycle %0d, expected %0d", cycle, due);
          errors++;
        end
        reads_checked++;
      end
    end
  end

  // Drive one cycle of requests and apply the accepted ones to the model
  task automatic drive(input bit do_write, input logic [8:0] waddr, input logic [2:0] lane,
                       input logic [7:0] data, input bit do_read, input logic [8:0] raddr,
                       output bit write_taken, output bit read_taken);
    int transfer_cycle;
    wr_valid = do_write;
    wr_addr  = waddr;
    wr_lane  = lane;
    wr_data  = data;
    rd_valid = do_read;
    rd_addr  = raddr;
    #1;
    write_taken = wr_valid && wr_ready;
    read_taken  = rd_valid && rd_ready;
    transfer_cycle = cycle;
    @(posedge clk);
    if (write_taken) begin
      reference[waddr][8*lane +: 8] = data;
    end
    if (read_taken) begin
      expected_queue.push_back(reference[raddr]);
      latency_queue.push_back(transfer_cycle + 3);
    end
    #0.5;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.5;
  endtask

  initial begin
    bit         write_taken;
    bit         read_taken;
    bit         held_read;
    logic [8:0] held_addr;

    errors = 0;
    reads_checked = 0;
    cycle = 0;
    rst_n = 1'b0;
    bist_active = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    wr_addr = '0;
    wr_lane = '0;
    wr_data = '0;
    rd_addr = '0;
    bist_en = 1'b0;
    bist_read = 1'b0;
    bist_write = 1'b0;
    bist_addr = '0;
    bist_wdata = '0;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // Fill every lane of a few words, then read them
    $display("jitter_buffer: lane writes and reads");
    for (int word = 0; word < 8; word++) begin
      for (int lane = 0; lane < 8; lane++) begin
        drive(1'b1, 9'(word * 37), 3'(lane), 8'(word * 16 + lane), 1'b0, '0, write_taken, read_taken);
        if (!write_taken) begin
          $display("jitter_buffer: write refused");
          errors++;
        end
      end
    end
    for (int word = 0; word < 8; word++) begin
      drive(1'b0, '0, '0, '0, 1'b1, 9'(word * 37), write_taken, read_taken);
      if (!read_taken) begin
        $display("jitter_buffer: read refused without a write");
        errors++;
      end
    end
    idle(4);

    // A write in the same cycle holds the read back by one cycle
    $display("jitter_buffer: write wins over read");
    drive(1'b1, 9'd37, 3'd5, 8'hA5, 1'b1, 9'd37, write_taken, read_taken);
    if (!write_taken || read_taken) begin
      $display("jitter_buffer: write did not win (write %0b read %0b)", write_taken, read_taken);
      errors++;
    end
    drive(1'b0, '0, '0, '0, 1'b1, 9'd37, write_taken, read_taken);
    if (!read_taken) begin
      $display("jitter_buffer: held read not taken");
      errors++;
    end
    idle(4);

    // Random traffic, a refused read held for the next cycle
    $display("jitter_buffer: random traffic");
    held_read = 1'b0;
    held_addr = '0;
    for (int step = 0; step < 2000; step++) begin
      bit          do_write;
      bit          do_read;
      logic [8:0]  waddr;
      logic [8:0]  raddr;
      do_write = ($urandom_range(0, 99) < 40);
      do_read  = held_read || ($urandom_range(0, 99) < 40);
      waddr = 9'($urandom_range(0, 15));
      raddr = held_read ? held_addr : 9'($urandom_range(0, 15));
      drive(do_write, waddr, 3'($urandom_range(0, 7)), 8'($urandom), do_read, raddr,
            write_taken, read_taken);
      if (do_write && !write_taken) begin
        $display("jitter_buffer: write refused in traffic");
        errors++;
      end
      if (do_read && (read_taken == do_write)) begin
        $display("jitter_buffer: read grant wrong in traffic");
        errors++;
      end
      held_read = do_read && !read_taken;
      held_addr = raddr;
    end
    while (held_read) begin
      drive(1'b0, '0, '0, '0, 1'b1, held_addr, write_taken, read_taken);
      held_read = !read_taken;
    end
    idle(4);

    // BIST owns the macro and functional ready is low
    $display("jitter_buffer: BIST port");
    bist_active = 1'b1;
    wr_valid = 1'b1;
    wr_addr  = 9'd1;
    wr_lane  = 3'd0;
    wr_data  = 8'h11;
    rd_valid = 1'b1;
    rd_addr  = 9'd2;
    idle(2);
    bist_en = 1'b1;
    idle(2);
    for (int word = 0; word < 4; word++) begin
      bist_write = 1'b1;
      bist_addr  = 9'(100 + word);
      bist_wdata = {2{32'hC0DE_0000 | 32'(word)}};
      idle(1);
    end
    bist_write = 1'b0;
    for (int word = 0; word < 4; word++) begin
      bist_read = 1'b1;
      bist_addr = 9'(100 + word);
      idle(1);
      bist_read = 1'b0;
      idle(1);
      if (bist_rdata !== {2{32'hC0DE_0000 | 32'(word)}}) begin
        $display("jitter_buffer: BIST read %016h", bist_rdata);
        errors++;
      end
      reference[100 + word] = {2{32'hC0DE_0000 | 32'(word)}};
    end
    idle(2);
    bist_en = 1'b0;
    idle(2);
    if (rd_rdata_valid || dut.access_read || dut.access_write) begin
      $display("jitter_buffer: request taken while BIST runs");
      errors++;
    end
    bist_active = 1'b0;

    // Requests held through BIST are taken after it, the write first
    wr_valid = 1'b0;
    drive(1'b1, 9'd1, 3'd0, 8'h11, 1'b1, 9'd2, write_taken, read_taken);
    if (!write_taken || read_taken) begin
      $display("jitter_buffer: held write not taken first after BIST");
      errors++;
    end
    drive(1'b0, '0, '0, '0, 1'b1, 9'd2, write_taken, read_taken);

    // Functional access after BIST
    drive(1'b0, '0, '0, '0, 1'b1, 9'd102, write_taken, read_taken);
    idle(6);

    if (expected_queue.size() != 0) begin
      $display("jitter_buffer: %0d reads never answered", expected_queue.size());
      errors++;
    end
    $display("jitter_buffer: %0d reads checked", reads_checked);
    if (errors == 0) begin
      $display("jitter_buffer PASS");
    end else begin
      $display("jitter_buffer FAIL");
    end
    $finish;
  end

endmodule
