// Count overflow store
module csc_count_store #(
  parameter DEPTH = 16,
  parameter WIDTH = 12,
  parameter PUSHES = 4
) (
  input  wire                    clk,
  input  wire                    flush,
  input  wire                    bank,
  input  wire                    old_take,
  input  wire                    old_closed,
  input  wire [PUSHES-1:0]       push_valid,
  input  wire [PUSHES*WIDTH-1:0] push_data,
  input  wire                    retire,
  output wire                    take_valid,
  output wire [WIDTH-1:0]        take_data,
  output wire                    head_drop,
  output reg  [2:0]              overflow,
  output reg  [5:0]              occupancy
);

  // Entries stay packed from entry 0. Entries 0 to in_flight - 1 are in
  // the read-modify-write, and entry 0 leaves when its write is done.
  reg [DEPTH-1:0]       valid;
  reg [DEPTH*WIDTH-1:0] slots;
  reg [1:0]             in_flight;

  // Take the first entry not in flight. An entry of the old view is taken
  // only while its write can still land before the drain.
  wire [3:0]         first_valid = valid[3:0];
  wire [4*WIDTH-1:0] first_slots = slots[4*WIDTH-1:0];
  wire [WIDTH-1:0]   next_entry = first_slots[in_flight*WIDTH +: WIDTH];
  wire               next_view = next_entry[WIDTH-1];

  assign take_valid = first_valid[in_flight] & ((next_view == bank) | old_take);
  assign take_data = next_entry;

  // Drop an old-view entry that meets the drain at the head
  assign head_drop = valid[0] & (in_flight == 2'd0) & (slots[WIDTH-1] != bank) & old_closed;

  wire leave = retire | head_drop;

  always @(posedge clk) begin
    if (flush)
      in_flight <= 2'd0;
    else
      in_flight <= in_flight + {1'b0, take_valid} - {1'b0, retire};
  end

  // Count the entries that stay
  integer kept;

  always @* begin
    kept = {26'd0, occupancy};
    kept = kept - leave;
  end

  // Shift the stayers down on a leave and append the pushes behind them
  integer i;
  integer p;
  integer ahead;
  reg [DEPTH-1:0]       next_valid;
  reg [DEPTH*WIDTH-1:0] next_slots;

  always @* begin
    next_valid = {DEPTH{1'b0}};
    next_slots = slots;
    ahead = 0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (leave && i + 1 < DEPTH && valid[(i + 1) % DEPTH]) begin
        next_valid[i] = 1'b1;
        next_slots[i*WIDTH +: WIDTH] = slots[((i + 1) % DEPTH)*WIDTH +: WIDTH];
      end else if (!leave && valid[i]) begin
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

  // Drop the pushes that find the store full
  integer behind;
  integer stored;

  always @* begin
    overflow = 3'd0;
    stored = kept;
    behind = 0;
    for (p = 0; p < PUSHES; p = p + 1) begin
      if (push_valid[p] && kept + behind >= DEPTH)
        overflow = overflow + 3'd1;
      else if (push_valid[p])
        stored = stored + 1;
      behind = behind + push_valid[p];
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      valid <= {DEPTH{1'b0}};
      occupancy <= 6'd0;
    end else begin
      valid <= next_valid;
      occupancy <= stored[5:0];
    end
  end

  always @(posedge clk) begin
    slots <= next_slots;
  end

  // Check the occupancy and the entries in flight
  always @(posedge clk) begin
    if (!flush) begin
      assert (occupancy <= DEPTH)
        else $error("count store holds %0d entries, more than %0d", occupancy, DEPTH);
      assert (valid == ~({DEPTH{1'b1}} << occupancy))
        else $error("count store valid bits do not match its occupancy");
      assert ({4'd0, in_flight} <= occupancy)
        else $error("count store has more entries in flight than it holds");
    end
  end

endmodule
