// Kit cell stand-ins for unit runs

// Latch-based gate as in the kit cell
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// Single-port macro with BIST port, as the kit model behaves
module kit_sram_stand_in #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_DLY,
  output logic [DATA_BITS-1:0] A_DOUT,
  input  logic [DATA_BITS-1:0] A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] A_BIST_DIN,
  input  logic [DATA_BITS-1:0] A_BIST_BM
);

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];
  logic [ADDR_BITS-1:0] address;
  logic [DATA_BITS-1:0] din;
  logic [DATA_BITS-1:0] mask;
  logic                 men;
  logic                 wen;
  logic                 ren;
  logic                 clock;

  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din     = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;
  assign men     = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen     = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren     = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always_ff @(posedge clock) begin
    if (men && wen) begin
      memory[address] <= (memory[address] & ~mask) | (din & mask);
      if (ren) begin
        A_DOUT <= (memory[address] & ~mask) | (din & mask);
      end
    end else if (men && ren) begin
      A_DOUT <= memory[address];
    end
  end

  logic unused;
  assign unused = A_DLY;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  kit_sram_stand_in #(
    .ADDR_BITS (9),
    .DATA_BITS (64)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  kit_sram_stand_in #(
    .ADDR_BITS (8),
    .DATA_BITS (32)
  ) u_model (.*);

endmodule
