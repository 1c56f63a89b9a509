// Jitter buffer of one port

module jitter_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [8:0]  wr_addr,
  input  logic [2:0]  wr_lane,
  input  logic [7:0]  wr_data,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_rdata,
  output logic        rd_rdata_valid,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  logic        access_read;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [2:0]  access_lane;
  logic [7:0]  access_data;
  logic        read_in_macro;
  logic [63:0] lane_mask;
  logic [63:0] macro_rdata;

  // Grant the write ahead of the read
  assign wr_ready = !bist_active;
  assign rd_ready = !bist_active && !wr_valid;

  // Register the granted access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read  <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_lane  <= '0;
      access_data  <= '0;
    end else begin
      access_write <= wr_valid && wr_ready;
      access_read  <= rd_valid && rd_ready;
      if (wr_valid && wr_ready) begin
        access_addr <= wr_addr;
        access_lane <= wr_lane;
        access_data <= wr_data;
      end else if (rd_valid && rd_ready) begin
        access_addr <= rd_addr;
      end
    end
  end

  // Expand the lane into a bit mask
  assign lane_mask = 64'hFF << {access_lane, 3'b000};

  // An access already granted when BIST starts is dropped at the macro, so the
  // cycle before bist_en changes stays idle. The read is still answered, with
  // whatever the macro holds, because BIST leaves the contents undefined anyway.
  sram_512x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (access_read && !bist_active),
    .write      (access_write && !bist_active),
    .addr       (access_addr),
    .wdata      ({8{access_data}}),
    .wmask      (lane_mask),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (macro_rdata)
  );

  // Mark the read data two cycles after the macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_in_macro  <= 1'b0;
      rd_rdata_valid <= 1'b0;
    end else begin
      read_in_macro  <= access_read;
      rd_rdata_valid <= read_in_macro;
    end
  end

  assign rd_rdata   = macro_rdata;
  assign bist_rdata = macro_rdata;

  // Check that requests hold until they are taken. Using the reset in disable
  // iff is not a synchronous use of it, so the lint message is waived here.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n)
    wr_valid && !wr_ready |=> wr_valid && $stable(wr_addr) && $stable(wr_lane) && $stable(wr_data));
  assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid && !rd_ready |=> rd_valid && $stable(rd_addr));

  // Check the added latency from request to read data
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rd_valid && rd_ready, 3) |-> rd_rdata_valid);
  /* verilator lint_on SYNCASYNCNET */

endmodule
