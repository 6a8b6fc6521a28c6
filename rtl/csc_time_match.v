// Time window match
module csc_time_match (
  input  wire [11:0] hit_time,
  input  wire [11:0] low_bound,
  input  wire [11:0] high_bound,
  input  wire        bound_split,
  output wire        in_window
);

  wire low_block;
  wire high_block;
  wire above_low;
  wire below_high;

  // Compare the 32-cycle block and the offset within it
  assign low_block = hit_time[11:5] == low_bound[11:5];
  assign high_block = hit_time[11:5] == high_bound[11:5];
  assign above_low = hit_time[4:0] >= low_bound[4:0];
  assign below_high = hit_time[4:0] <= high_bound[4:0];

  // An interval of at most 31 cycles spans one block or two neighbouring ones
  assign in_window = (low_block & above_low & (bound_split | below_high)) | (bound_split & high_block & below_high);

endmodule
