// Count request queue
module csc_count_queue #(
  parameter DEPTH = 8,
  parameter WIDTH = 18,
  parameter PUSHES = 5
) (
  input  wire                    clk,
  input  wire                    flush,
  input  wire [PUSHES-1:0]       push_valid,
  input  wire [PUSHES*WIDTH-1:0] push_data,
  output wire                    head_valid,
  output wire [WIDTH-1:0]        head_data,
  output reg  [2:0]              overflow
);

  // Entries stay packed from entry 0, and entry 0 leaves every cycle
  reg [DEPTH-1:0]       valid;
  reg [DEPTH*WIDTH-1:0] slots;

  assign head_valid = valid[0];
  assign head_data = slots[WIDTH-1:0];

  // Shift the stayers down and append the pushes behind them in source
  // order. A push that finds the queue full is dropped.
  reg [DEPTH-1:0]       next_valid;
  reg [DEPTH*WIDTH-1:0] next_slots;
  integer               i;
  integer               p;
  integer               tail;

  always @* begin
    next_valid = {DEPTH{1'b0}};
    next_slots = slots;
    tail = 0;
    overflow = 3'd0;

    for (i = 0; i + 1 < DEPTH; i = i + 1) begin
      if (valid[i + 1]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[(i + 1)*WIDTH +: WIDTH];
        tail = i + 1;
      end
    end

    for (p = 0; p < PUSHES; p = p + 1) begin
      if (push_valid[p]) begin
        if (tail < DEPTH) begin
          next_valid[tail] = 1'b1;
          next_slots[tail*WIDTH +: WIDTH] = push_data[p*WIDTH +: WIDTH];
          tail = tail + 1;
        end else begin
          overflow = overflow + 3'd1;
        end
      end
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
