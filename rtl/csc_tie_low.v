// Kept constant 0
module csc_tie_low (
  output wire low
);

  // Drive the constant from a cell so that the net survives synthesis
  // and a metal-only change can reconnect it.
  TIELOx1_ASAP7_75t_L u_tie (
    .L (low)
  );

endmodule
