// Input pad wrapper

module pad_in (
  input  wire  pad,
  output logic core
);

  wire pad_net;

  // Join the bond pad through a net, since the cell's pad pin is inout
  assign pad_net = pad;

  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
