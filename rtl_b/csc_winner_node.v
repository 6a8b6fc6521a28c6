// Winner compare node
module csc_winner_node (
  input  wire        tie_break,
  input  wire [14:0] lower_key,
  input  wire [3:0]  lower_position,
  input  wire        lower_tie,
  input  wire [14:0] upper_key,
  input  wire [3:0]  upper_position,
  input  wire        upper_tie,
  input  wire [3:0]  lower_other,
  input  wire [3:0]  upper_other,
  output wire [14:0] key,
  output wire [3:0]  position,
  output wire        tie,
  output wire [3:0]  other
);

  // While tie_break is 1 a tie goes to the lower pixel address
  wire keys_equal = (upper_key == lower_key);
  wire upper_wins;

  assign upper_wins = (upper_key > lower_key) | (keys_equal & ~tie_break);
  assign key = upper_wins ? upper_key : lower_key;
  assign position = upper_wins ? upper_position : lower_position;

  // A tie at the winner, found at this node or in the winning subtree
  assign tie = keys_equal | (upper_wins ? upper_tie : lower_tie);

  // The winner under the opposite tie rule, from each side's winner under
  // that rule: the other side where the keys tie, else the same side
  assign other = (upper_wins ^ keys_equal) ? upper_other : lower_other;

endmodule
