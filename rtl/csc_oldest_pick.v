// Oldest request pick
module csc_oldest_pick #(
  parameter WIDTH = 16
) (
  input  wire [WIDTH-1:0] request,
  input  wire [WIDTH-1:0] older_mask,
  output wire [WIDTH-1:0] grant
);

  wire [WIDTH-1:0] older_request;
  wire [WIDTH-1:0] older_seen;
  wire [WIDTH-1:0] request_seen;
  wire             any_older;

  // Slots at and above the write pointer were opened before those below it
  assign older_request = request & older_mask;
  assign any_older = |older_request;

  // Find the lowest request in both views
  assign older_seen[0] = 1'b0;
  assign request_seen[0] = 1'b0;

  genvar index;
  generate
    for (index = 1; index < WIDTH; index = index + 1) begin : prefix
      assign older_seen[index] = |older_request[index-1:0];
      assign request_seen[index] = |request[index-1:0];
    end
  endgenerate

  assign grant = any_older ? (older_request & ~older_seen) : (request & ~request_seen);

endmodule
