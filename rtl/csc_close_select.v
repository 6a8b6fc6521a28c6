// Closing slot select
module csc_close_select #(
  parameter WIDTH = 8,
  parameter COUNT = 4
) (
  input  wire [COUNT-1:0]       select,
  input  wire [COUNT*WIDTH-1:0] data,
  output wire [WIDTH-1:0]       selected
);

  // At most one slot closes in a cycle, so an AND-OR select is enough
  genvar bit_index;
  genvar slot;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : column
      wire [COUNT-1:0] slot_bits;
      for (slot = 0; slot < COUNT; slot = slot + 1) begin : gather
        assign slot_bits[slot] = data[slot*WIDTH+bit_index];
      end
      assign selected[bit_index] = |(slot_bits & select);
    end
  endgenerate

endmodule
