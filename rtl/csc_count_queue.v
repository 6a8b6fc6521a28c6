// Count request queue
module csc_count_queue #(
  parameter DEPTH = 8,
  parameter WIDTH = 18,
  parameter PUSHES = 5
) (
  input  wire                    clk,
  input  wire                    flush,
  input  wire                    pop,
  input  wire [PUSHES-1:0]       push_valid,
  input  wire [PUSHES*WIDTH-1:0] push_data,
  output wire                    head_valid,
  output wire [WIDTH-1:0]        head_data,
  output reg  [2:0]              overflow
);

  // Entries stay packed from entry 0, and entry 0 leaves when popped
  reg [DEPTH-1:0]       valid;
  reg [DEPTH*WIDTH-1:0] slots;

  assign head_valid = valid[0];
  assign head_data = slots[WIDTH-1:0];

  // Count the entries that stay
  integer i;
  integer p;
  integer kept;
  integer ahead;

  always @* begin
    kept = 0;
    for (i = 0; i < DEPTH; i = i + 1)
      kept = kept + valid[i];
    kept = kept - (pop & valid[0]);
  end

  // Shift the stayers down on a pop and append the pushes behind them.
  // Every entry picks its source, so that no write goes to a computed index.
  reg [DEPTH-1:0]       next_valid;
  reg [DEPTH*WIDTH-1:0] next_slots;

  always @* begin
    next_valid = {DEPTH{1'b0}};
    next_slots = slots;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (pop && i + 1 < DEPTH && valid[(i + 1) % DEPTH]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[((i + 1) % DEPTH)*WIDTH +: WIDTH];
      end else if (!pop && valid[i]) begin
        next_valid[i] = 1'b1;
      end else begin
        ahead = 0;
        for (p = 0; p < PUSHES; p = p + 1) begin
          if (push_valid[p] && kept + ahead == i) begin
            next_valid[i] = 1'b1;
            next_slots[i*WIDTH +: WIDTH] = push_data[p*WIDTH +: WIDTH];
          end
          ahead = ahead + push_valid[p];
        end
      end
    end
  end

  // Drop the pushes that find the queue full
  integer behind;

  always @* begin
    overflow = 3'd0;
    behind = 0;
    for (p = 0; p < PUSHES; p = p + 1) begin
      if (push_valid[p] && kept + behind >= DEPTH)
        overflow = overflow + 3'd1;
      behind = behind + push_valid[p];
    end
  end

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
