// Winner compare node
module csc_winner_node (
  input  wire        tie_break,
  input  wire [14:0] lower_key,
  input  wire [3:0]  lower_position,
  input  wire        lower_tie,
  input  wire [14:0] upper_key,
  input  wire [3:0]  upper_position,
  input  wire        upper_tie,
  output wire [14:0] key,
  output wire [3:0]  position,
  output wire        tie
);

  // While tie_break is 1 a tie goes to the lower pixel address
  wire keys_equal = (upper_key == lower_key);
  wire upper_wins;

  assign upper_wins = (upper_key > lower_key) | (keys_equal & ~tie_break);
  assign key = upper_wins ? upper_key : lower_key;
  assign position = upper_wins ? upper_position : lower_position;

  // A tie at the winner, found at this node or in the winning subtree
  assign tie = keys_equal | (upper_wins ? upper_tie : lower_tie);

endmodule
