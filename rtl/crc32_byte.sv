// CRC-32 byte update

module crc32_byte (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // shift the byte in least significant bit first
  always_comb begin
    crc_out = crc_in ^ {24'd0, data};
    for (int bit_number = 0; bit_number < 8; bit_number++) begin
      crc_out = (crc_out >> 1) ^ (crc_out[0] ? POLYNOMIAL : 32'd0);
    end
  end

endmodule
