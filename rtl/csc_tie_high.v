// Kept constant 1
module csc_tie_high (
  output wire high
);

  // Drive the constant from a cell so that the net survives synthesis
  // and a metal-only change can reconnect it.
  TIEHIx1_ASAP7_75t_L u_tie (
    .H (high)
  );

endmodule
