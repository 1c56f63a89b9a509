// Output pad wrapper

module pad_out (
  input  logic core,
  output wire  pad
);

  wire pad_net;

  // 16 mA is the weakest driver that meets the line budget into 10 pF
  (* keep *)
  sg13g2_IOPadOut16mA u_cell (
    .c2p (core),
    .pad (pad_net)
  );

  assign pad = pad_net;

endmodule
