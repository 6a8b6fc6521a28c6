// Count request queue
module csc_count_queue #(
  parameter DEPTH = 8,
  parameter WIDTH = 18,
  parameter PUSHES = 5
) (
  input  wire                    clk,
  input  wire                    flush,
  input  wire [5:0]              cycle,
  input  wire                    pop,
  input  wire [PUSHES-1:0]       push_valid,
  input  wire [PUSHES*WIDTH-1:0] push_data,
  output wire                    head_valid,
  output wire                    head_ready,
  output wire [WIDTH-1:0]        head_data,
  output wire [1:0]              late_valid,
  output wire [2*WIDTH-1:0]      late_data,
  output reg  [2:0]              overflow
);

  // Entries stay packed from entry 0, in order of their last cycles
  reg [DEPTH-1:0]       valid;
  reg [DEPTH*WIDTH-1:0] slots;

  // An entry whose last cycle is this cycle or earlier is due, because it
  // would reach the head register too late. The first three entries keep
  // their due flags in registers, set a cycle ahead from the entries and
  // pushes that can move there, so that the exits and the pick start from
  // flops. Only entries 0 to 5 can move there.
  reg  [2:0] due_flag;
  wire [2:0] due = valid[2:0] & due_flag;

  wire [DEPTH-1:0]  entry_soon;
  wire [PUSHES-1:0] push_soon;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : gen_entry_soon
      if (e < 6) begin : gen_near
        wire [5:0] margin = slots[e*WIDTH+WIDTH-6 +: 6] - cycle;
        assign entry_soon[e] = margin[5] | (margin <= 6'd1);
      end else begin : gen_far
        assign entry_soon[e] = 1'b0;
      end
    end

    for (e = 0; e < PUSHES; e = e + 1) begin : gen_push_soon
      wire [5:0] margin = push_data[e*WIDTH+WIDTH-6 +: 6] - cycle;
      assign push_soon[e] = margin[5] | (margin <= 6'd1);
    end
  endgenerate

  // Let the first two entries leave late, the second only behind the first
  assign late_valid = {due[1] & due[0], due[0]};
  assign late_data = slots[2*WIDTH-1:0];

  // Offer the first entry that is not leaving late, so that the
  // read-modify-write keeps its cycle when the head leaves late
  wire [1:0] late_count = {late_valid[1], late_valid[0] & ~late_valid[1]};

  assign head_valid = valid[0];
  assign head_ready = valid[late_count];
  assign head_data = slots[late_count*WIDTH +: WIDTH];

  wire       taken = pop & head_ready;
  wire [1:0] shift = late_count + {1'b0, taken};

  // Count the entries that stay
  integer i;
  integer p;
  integer kept;
  integer ahead;

  always @* begin
    kept = 0;
    for (i = 0; i < DEPTH; i = i + 1)
      kept = kept + valid[i];
    kept = kept - shift;
  end

  // Shift the stayers down and append the pushes behind them. Every entry
  // picks its source, so that no write goes to a computed index.
  reg [DEPTH-1:0]       next_valid;
  reg [DEPTH*WIDTH-1:0] next_slots;
  reg [DEPTH-1:0]       next_due;

  always @* begin
    next_valid = {DEPTH{1'b0}};
    next_slots = slots;
    next_due = {DEPTH{1'b0}};
    ahead = 0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (shift == 2'd3 && i + 3 < DEPTH && valid[(i + 3) % DEPTH]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[((i + 3) % DEPTH)*WIDTH +: WIDTH];
        next_due[i] = entry_soon[(i + 3) % DEPTH];
      end else if (shift == 2'd2 && i + 2 < DEPTH && valid[(i + 2) % DEPTH]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[((i + 2) % DEPTH)*WIDTH +: WIDTH];
        next_due[i] = entry_soon[(i + 2) % DEPTH];
      end else if (shift == 2'd1 && i + 1 < DEPTH && valid[(i + 1) % DEPTH]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[((i + 1) % DEPTH)*WIDTH +: WIDTH];
        next_due[i] = entry_soon[(i + 1) % DEPTH];
      end else if (shift == 2'd0 && valid[i]) begin
        next_valid[i] = 1'b1;
        next_due[i] = entry_soon[i];
      end else begin
        ahead = 0;
        for (p = 0; p < PUSHES; p = p + 1) begin
          if (push_valid[p] && kept + ahead == i) begin
            next_valid[i] = 1'b1;
            next_slots[i*WIDTH +: WIDTH] = push_data[p*WIDTH +: WIDTH];
            next_due[i] = push_soon[p];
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
    due_flag <= next_due[2:0];
  end

  // Check that the due entries are the first two at most
  always @(posedge clk) begin
    if (!flush) begin
      assert (!due[2])
        else $error("third count queue entry due in one cycle");
      assert (!due[1] || due[0])
        else $error("count queue entry due behind one that is not");
    end
  end

endmodule
