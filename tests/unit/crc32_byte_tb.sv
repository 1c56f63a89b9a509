// CRC-32 byte update testbench

module crc32_byte_tb;

  logic [31:0] crc_in;
  logic [7:0]  data;
  logic [31:0] crc_out;
  int          errors;

  crc32_byte dut (
    .crc_in  (crc_in),
    .data    (data),
    .crc_out (crc_out)
  );

  // run a string through the update and return the register
  task automatic run_bytes(input byte message[], output logic [31:0] register);
    register = 32'hFFFF_FFFF;
    foreach (message[index]) begin
      crc_in = register;
      data = message[index];
      #1;
      register = crc_out;
    end
  endtask

  initial begin
    byte         check_string[];
    byte         with_fcs[];
    logic [31:0] register;
    logic [31:0] fcs;

    errors = 0;

    // check value of the standard test string
    check_string = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    run_bytes(check_string, register);
    fcs = ~register;
    $display("crc32_byte: check value %08h", fcs);
    if (fcs !== 32'hCBF43926) begin
      $display("crc32_byte: expected cbf43926");
      errors++;
    end

    // residue after the FCS, least significant byte first
    with_fcs = new[13](check_string);
    for (int index = 0; index < 4; index++) begin
      with_fcs[9 + index] = fcs[8*index +: 8];
    end
    run_bytes(with_fcs, register);
    $display("crc32_byte: residue %08h", register);
    if (register !== 32'hDEBB20E3) begin
      $display("crc32_byte: expected residue debb20e3");
      errors++;
    end

    if (errors == 0) begin
      $display("crc32_byte PASS");
    end else begin
      $display("crc32_byte FAIL");
    end
    $finish;
  end

endmodule
