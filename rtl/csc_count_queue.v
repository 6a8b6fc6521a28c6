// Count request queue
module csc_count_queue #(
  parameter DEPTH = 8,
  parameter WIDTH = 18
) (
  input  wire               clk,
  input  wire               flush,
  input  wire [2:0]         push_valid,
  input  wire [3*WIDTH-1:0] push_data,
  output wire               head_valid,
  output wire [WIDTH-1:0]   head_data,
  output wire [1:0]         overflow
);

  // Entries stay packed from entry 0, and entry 0 leaves every cycle
  reg [DEPTH-1:0]       valid;
  reg [DEPTH*WIDTH-1:0] slots;

  assign head_valid = valid[0];
  assign head_data = slots[WIDTH-1:0];

  // Pack the pushes in source order
  wire [WIDTH-1:0] push0 = push_data[WIDTH-1:0];
  wire [WIDTH-1:0] push1 = push_data[2*WIDTH-1:WIDTH];
  wire [WIDTH-1:0] push2 = push_data[3*WIDTH-1:2*WIDTH];
  wire [1:0]       push_count = {1'b0, push_valid[0]} + {1'b0, push_valid[1]} + {1'b0, push_valid[2]};
  wire [WIDTH-1:0] packed0 = push_valid[0] ? push0 : (push_valid[1] ? push1 : push2);
  wire [WIDTH-1:0] packed1 = (push_valid[0] & push_valid[1]) ? push1 : push2;
  wire [WIDTH-1:0] packed2 = push2;

  // Count the entries that stay
  integer i;
  integer kept;

  always @* begin
    kept = 0;
    for (i = 1; i < DEPTH; i = i + 1)
      kept = kept + valid[i];
  end

  // Shift the stayers down and append the pushes behind them
  reg [DEPTH-1:0]       next_valid;
  reg [DEPTH*WIDTH-1:0] next_slots;
  integer               free_slots;
  reg [1:0]             accepted;

  always @* begin
    next_valid = {DEPTH{1'b0}};
    next_slots = slots;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (i + 1 < DEPTH && valid[(i + 1) % DEPTH]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[((i + 1) % DEPTH)*WIDTH +: WIDTH];
      end else if (i == kept && push_count >= 2'd1) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = packed0;
      end else if (i == kept + 1 && push_count >= 2'd2) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = packed1;
      end else if (i == kept + 2 && push_count == 2'd3) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = packed2;
      end
    end
  end

  // Drop the pushes that find the queue full
  always @* begin
    free_slots = DEPTH - kept;
    if ({30'd0, push_count} > free_slots)
      accepted = free_slots[1:0];
    else
      accepted = push_count;
  end

  assign overflow = push_count - accepted;

  always @(posedge clk) begin
    if (flush)
      valid <= {DEPTH{1'b0}};
    else
      valid <= next_valid;
  end

  always @(posedge clk) begin
    slots <= next_slots;
  end

endmodule
