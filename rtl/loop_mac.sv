// Recovery loop multiply-accumulate

module loop_mac (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] gain,
  input  logic [15:0] error,
  input  logic [31:0] addend,
  input  logic        subtract,

  output logic        out_valid,
  output logic [31:0] result
);

  // Stage 1 registers
  logic               product_valid;
  logic signed [24:0] product_low;
  logic signed [24:0] product_high;
  logic [31:0]        product_addend;
  logic               product_subtract;

  // Stage 2 registers
  logic               scaled_valid;
  logic signed [24:0] scaled;
  logic [31:0]        scaled_addend;
  logic               scaled_subtract;

  // Split the 16x16 multiply into two 8x16 halves
  logic signed [24:0] partial_low;
  logic signed [24:0] partial_high;

  always_comb begin
    partial_low  = $signed({1'b0, gain[7:0]}) * $signed(error);
    partial_high = $signed({1'b0, gain[15:8]}) * $signed(error);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= 1'b0;
      product_low      <= '0;
      product_high     <= '0;
      product_addend   <= '0;
      product_subtract <= 1'b0;
    end else begin
      product_valid <= in_valid;
      if (in_valid) begin
        product_low      <= partial_low;
        product_high     <= partial_high;
        product_addend   <= addend;
        product_subtract <= subtract;
      end
    end
  end

  // Scale by 1/256 with rounding towards minus infinity.
  // The high half already carries a weight of 256, so the low half alone is
  // shifted and the sum is exactly floor(gain x error / 256).
  logic signed [24:0] scaled_sum;

  always_comb begin
    scaled_sum = product_high + (product_low >>> 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid    <= 1'b0;
      scaled          <= '0;
      scaled_addend   <= '0;
      scaled_subtract <= 1'b0;
    end else begin
      scaled_valid <= product_valid;
      if (product_valid) begin
        scaled          <= scaled_sum;
        scaled_addend   <= product_addend;
        scaled_subtract <= product_subtract;
      end
    end
  end

  // Accumulate
  // Subtraction adds the inverted term with a carry in through the extra low
  // bit, so the stage keeps a single 33-bit carry chain.
  logic [31:0] term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    term = {{7{scaled[24]}}, scaled} ^ {32{scaled_subtract}};
    sum  = {scaled_addend, 1'b1} + {term, scaled_subtract};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      result    <= '0;
    end else begin
      out_valid <= scaled_valid;
      if (scaled_valid) begin
        result <= sum[32:1];
      end
    end
  end

endmodule
