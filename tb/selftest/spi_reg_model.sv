// SPI register model for the bench self-test

`timescale 1ns / 1ps

module spi_reg_model (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  logic [31:0] registers[16];
  logic [47:0] shift_in;
  logic [31:0] shift_out;
  int bit_count;

  initial begin
    miso = 0;
    bit_count = 0;
    foreach (registers[i])
      registers[i] = 32'h1000_0000 + i;
  end

  // restart on select, drop a transaction cut short
  always @(negedge cs_n)
    bit_count = 0;

  always @(posedge cs_n)
    miso = 0;

  // sample on the rising edge
  always @(posedge sclk) begin
    if (!cs_n) begin
      shift_in = {shift_in[46:0], mosi};
      bit_count++;
      if (bit_count == 16)
        shift_out = registers[shift_in[3:0]];
      if (bit_count == 48 && !shift_in[47])
        registers[shift_in[35:32]] = shift_in[31:0];
    end
  end

  // change after the falling edge
  always @(negedge sclk) begin
    if (!cs_n && bit_count >= 16 && bit_count < 48) begin
      #(20.0);
      miso = shift_out[47 - bit_count];
    end
  end

endmodule
