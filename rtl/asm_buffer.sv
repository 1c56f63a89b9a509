// Assembly buffer

module asm_buffer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      asm_valid,
  output logic [7:0]      asm_ready,
  input  logic [7:0][5:0] asm_addr,
  input  logic [7:0][2:0] asm_lane,
  input  logic [7:0][7:0] asm_data,

  input  logic            rd_valid,
  output logic            rd_ready,
  input  logic [8:0]      rd_addr,
  output logic [63:0]     rd_rdata,
  output logic            rd_rdata_valid,

  input  logic            bist_active,
  input  logic            bist_en,
  input  logic            bist_read,
  input  logic            bist_write,
  input  logic [8:0]      bist_addr,
  input  logic [63:0]     bist_wdata,
  output logic [63:0]     bist_rdata,

  output logic            busy
);

  // Requester 8 is the packetizer read, 0 to 7 the port writes
  logic [8:0] request;
  logic [8:0] grant;
  logic [8:0] after_last;
  logic [8:0] upper_request;

  assign request       = bist_active ? 9'd0 : {rd_valid, asm_valid};
  assign upper_request = request & after_last;

  // Grant in round-robin order
  always_comb begin
    grant = '0;
    if (upper_request != '0) begin
      grant = upper_request & (~upper_request + 9'd1);
    end else begin
      grant = request & (~request + 9'd1);
    end
  end

  // Keep the requesters above the last grant as a register, which takes the
  // subtraction off the path into the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (grant != '0) begin
      after_last <= ~((grant << 1) - 9'd1) & ~grant;
    end
  end

  assign asm_ready = grant[7:0];
  assign rd_ready  = grant[8];

  // Drive the macro for the granted requester
  logic        port_write;
  logic [8:0]  write_addr;
  logic [63:0] write_mask;
  logic [7:0]  write_byte;

  always_comb begin
    write_addr = '0;
    write_mask = '0;
    write_byte = '0;
    for (int port = 0; port < 8; port++) begin
      if (grant[port]) begin
        write_addr = {3'(port), asm_addr[port]};
        write_mask = 64'hFF << (8 * asm_lane[port]);
        write_byte = asm_data[port];
      end
    end
  end

  assign port_write = grant[7:0] != '0;

  sram_512x64 u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (grant[8]),
    .write      (port_write),
    .addr       (grant[8] ? rd_addr : write_addr),
    .wdata      ({8{write_byte}}),
    .wmask      (write_mask),
    .bist_en    (bist_en),
    .bist_read  (bist_read),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (rd_rdata)
  );

  assign bist_rdata = rd_rdata;

  // Flag the read data two cycles after the grant
  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      rd_rdata_valid <= 1'b0;
    end else begin
      read_issued    <= grant[8];
      rd_rdata_valid <= read_issued;
    end
  end

  // Ask for the clock until the read data is flagged
  assign busy = read_issued || rd_rdata_valid;

endmodule
