// Winner compare node
module csc_winner_node (
  input  wire [14:0] lower_key,
  input  wire [3:0]  lower_position,
  input  wire [14:0] upper_key,
  input  wire [3:0]  upper_position,
  output wire [14:0] key,
  output wire [3:0]  position
);

  // Drive the tie net from a tie cell, so that the respin can reconnect it
  // to the toggle flop with spare cells. While it is 1 a tie goes to the
  // lower pixel address.
  wire tie_break;
  wire upper_wins;

  csc_tie_high u_tie_break (
    .high (tie_break)
  );

  assign upper_wins = (upper_key > lower_key) | ((upper_key == lower_key) & ~tie_break);
  assign key = upper_wins ? upper_key : lower_key;
  assign position = upper_wins ? upper_position : lower_position;

endmodule
