// Border decision table
module csc_border_table (
  input  wire        clk,
  input  wire        flush,
  input  wire [1:0]  write_valid,
  input  wire [35:0] write_data,
  input  wire [4:0]  lookup_index,
  output wire        lookup_valid,
  output wire [1:0]  lookup_kind
);

  // Entry i holds the kind of the decision whose key cycle has low bits i.
  // A yours decision is counted as it arrives, so the table only tells the
  // held entry whether to drop itself. A key is looked up exactly once,
  // W + 8 cycles after its arrival cycle, and a decision is written at
  // least 8 cycles after its key, so 32 entries never hold two live keys.
  wire [1:0]   lane_valid;
  wire [4:0]   lane_index [0:1];
  wire [1:0]   lane_entry [0:1];
  wire [95:0]  table_flat;

  assign lane_valid = write_valid;
  assign lane_index[0] = write_data[6:2];
  assign lane_index[1] = write_data[24:20];
  assign lane_entry[0] = write_data[1:0];
  assign lane_entry[1] = write_data[19:18];

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : gen_entry
      reg       valid;
      reg [1:0] entry;

      // Take a new decision, or free the entry once it has been looked up
      always @(posedge clk) begin
        if (flush)
          valid <= 1'b0;
        else if (lane_valid[0] && lane_index[0] == i)
          valid <= 1'b1;
        else if (lane_valid[1] && lane_index[1] == i)
          valid <= 1'b1;
        else if (lookup_index == i)
          valid <= 1'b0;
      end

      always @(posedge clk) begin
        if (lane_valid[0] && lane_index[0] == i)
          entry <= lane_entry[0];
        else if (lane_valid[1] && lane_index[1] == i)
          entry <= lane_entry[1];
      end

      assign table_flat[3*i +: 3] = {entry, valid};
    end
  endgenerate

  // Read the looked-up entry
  wire [2:0] selected = table_flat[3*lookup_index +: 3];

  assign lookup_valid = selected[0];
  assign lookup_kind = selected[2:1];

endmodule
