// SPI master, mode 0

`timescale 1ns / 1ps

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  real period_ns = 100.0;
  bit busy = 0;
  int transactions = 0;

  initial begin
    sclk = 0;
    cs_n = 1;
    mosi = 0;
  end

  // Run one transaction of up to 48 clocks; bits gives a cut-short one
  task automatic transfer(input logic [15:0] header, input logic [31:0] write_data,
                          output logic [31:0] read_data, input int bits = 48);
    logic [47:0] shift_out;
    if (busy)
      $display("[%0t] ERROR: SPI master used by two processes at once", $realtime);
    busy = 1;
    shift_out = {header, write_data};
    read_data = '0;

    // select, with the first rising edge at least 50 ns later
    cs_n = 0;
    mosi = shift_out[47];
    #(60.0);

    for (int i = 0; i < bits; i++) begin
      sclk = 1;
      if (i >= 16)
        read_data[47 - i] = miso;
      #(period_ns / 2.0);
      sclk = 0;
      if (i < 47)
        mosi = shift_out[46 - i];
      #(period_ns / 2.0);
    end

    // deselect and keep the gap between transactions
    cs_n = 1;
    mosi = 0;
    #(110.0);
    transactions++;
    busy = 0;
  endtask

  task automatic write(input int addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer({1'b0, 15'(addr)}, data, unused);
  endtask

  task automatic read(input int addr, output logic [31:0] data);
    transfer({1'b1, 15'(addr)}, 32'h0, data);
  endtask

endmodule
