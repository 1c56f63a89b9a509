// Clock-crossing FIFO

module async_fifo #(
  parameter int WIDTH            = 8,
  parameter bit REQUEST_ON_WRITE = 1'b1
) (
  input  logic             test_mode,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  input  logic             reset_request,
  input  logic             far_idle,
  output logic             reset_busy,
  output logic             reset_done,
  output logic             near_rst_n,
  output logic             far_rst_n
);

  logic near_reset;
  logic far_reset;
  logic far_may_reset;
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  // Order the soft reset of both sides
  if (REQUEST_ON_WRITE) begin : request_write
    soft_reset_handshake #(
      .NEAR_RESET_AT_REQUEST (1'b0)
    ) u_handshake (
      .near_clk   (wr_clk),
      .near_rst_n (wr_rst_n),
      .request    (reset_request),
      .busy       (reset_busy),
      .done       (reset_done),
      .near_reset (near_reset),
      .far_clk    (rd_clk),
      .far_rst_n  (rd_rst_n),
      .far_idle   (far_may_reset),
      .far_reset  (far_reset)
    );

    assign wr_side_rst_n = wr_rst_n & (test_mode | !near_reset);
    assign rd_side_rst_n = rd_rst_n & (test_mode | !far_reset);
    assign near_rst_n    = wr_side_rst_n;
    assign far_rst_n     = rd_side_rst_n;

    // Reset the reader only in a cycle where it sees no entry, so it cannot
    // start a frame at the edge that resets it
    assign far_may_reset = far_idle && !rd_valid;
  end else begin : request_read
    // The reader drops whatever it holds, so it may go into reset at once
    soft_reset_handshake #(
      .NEAR_RESET_AT_REQUEST (1'b1)
    ) u_handshake (
      .near_clk   (rd_clk),
      .near_rst_n (rd_rst_n),
      .request    (reset_request),
      .busy       (reset_busy),
      .done       (reset_done),
      .near_reset (near_reset),
      .far_clk    (wr_clk),
      .far_rst_n  (wr_rst_n),
      .far_idle   (far_may_reset),
      .far_reset  (far_reset)
    );

    assign rd_side_rst_n = rd_rst_n & (test_mode | !near_reset);
    assign wr_side_rst_n = wr_rst_n & (test_mode | !far_reset);
    assign near_rst_n    = rd_side_rst_n;
    assign far_rst_n     = wr_side_rst_n;
    assign far_may_reset = far_idle;
  end

  // Storage is written before it is read and needs no reset
  logic [WIDTH-1:0] storage [16];

  logic [4:0] wr_binary;
  logic [4:0] wr_binary_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_sync;
  logic       reader_alive;
  logic       reader_alive_sync;
  logic       full;

  logic [4:0] rd_binary;
  logic [4:0] rd_binary_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_sync;

  // Write side
  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Accept nothing while the read side is in reset
  sync_2ff u_reader_alive_sync (
    .clk   (wr_clk),
    .rst_n (wr_side_rst_n),
    .d     (reader_alive),
    .q     (reader_alive_sync)
  );

  assign full           = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign wr_ready       = !full && reader_alive_sync;
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      storage[wr_binary[3:0]] <= wr_data;
    end
  end

  // Read side
  sync_2ff #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_side_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      reader_alive <= 1'b0;
    end else begin
      reader_alive <= 1'b1;
    end
  end

  assign rd_valid       = rd_gray != wr_gray_sync;
  assign rd_data        = storage[rd_binary[3:0]];
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // Check that the writer holds its request. The reset in disable iff is
  // not a synchronous use, so the lint warning is waived here.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge wr_clk) disable iff (!wr_side_rst_n)
    wr_valid && !wr_ready |=> wr_valid && $stable(wr_data));
  /* verilator lint_on SYNCASYNCNET */

endmodule
