// Jitter and assembly buffer macro wrapper

module sram_512x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] rdata
);

  logic [63:0] macro_dout;

  // A_CLK and A_BIST_CLK share one net so the BIST read is timed from its launch clock
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read | write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read | bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Register DOUT every cycle with no enable in front of it. The macro holds
  // DOUT until its next read, so the register holds too, and it needs no
  // reset because nobody looks at it before a read.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // Check the idle cycle on each side of a bist_en change. The reset only
  // qualifies the check, since nothing in the wrapper is reset.
  assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en ^ $past(bist_en)) |-> !(read | write | bist_read | bist_write) && !$past(read | write | bist_read | bist_write));

endmodule
