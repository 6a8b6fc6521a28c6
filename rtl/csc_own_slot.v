// Own window slot
module csc_own_slot (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [5:0]   cycle,
  input  wire [3:0]   expire_cycle,
  input  wire         window_single,

  // Own hit
  input  wire         own_valid,
  input  wire [4:0]   own_row,
  input  wire [5:0]   own_row_minus,
  input  wire [5:0]   own_row_plus,
  input  wire         own_row_zero,
  input  wire         own_row_top,
  input  wire [2:0]   own_col,
  input  wire [3:0]   own_col_minus,
  input  wire [3:0]   own_col_plus,
  input  wire [11:0]  own_time,
  input  wire [13:0]  own_amp,
  input  wire         own_view,
  input  wire [11:0]  own_low_bound,
  input  wire [11:0]  own_high_bound,
  input  wire         own_bound_split,

  // Halo hit
  input  wire         halo_valid,
  input  wire [2:0]   halo_col,
  input  wire [3:0]   halo_col_minus,
  input  wire [3:0]   halo_col_plus,
  input  wire [11:0]  halo_time,
  input  wire [13:0]  halo_amp,
  input  wire [2:0]   pair_offset,

  // Claim
  input  wire         open_slot,
  input  wire         pair,
  input  wire         join_own,
  input  wire         join_halo,
  input  wire [3:0]   border_open,
  output wire         match_own,
  output wire         match_own_top,
  output wire         match_halo,
  output reg          closing,
  output reg  [3:0]   older_than_border,

  // Contents
  output wire [125:0] amp,
  output reg  [8:0]   mask,
  output reg          pileup,
  output reg  [4:0]   seed_row,
  output reg  [2:0]   seed_col,
  output reg          seed_view,
  output reg  [5:0]   seed_cycle,
  output reg          has_halo,
  output reg  [8:0]   halo_key,
  output reg          all_row0
);

  reg        joinable;
  reg [11:0] low_bound;
  reg [11:0] high_bound;
  reg        bound_split;
  reg        seed_row_top;

  wire       seed_clock;
  wire       halo_key_clock;
  wire       halo_key_enable;
  wire       expire;
  wire       own_time_inside;
  wire       halo_time_inside;
  wire [2:0] own_row_select;
  wire [2:0] own_col_select;
  wire [2:0] halo_col_select;
  wire [8:0] own_position;
  wire [8:0] halo_position;
  wire [8:0] open_mask;
  wire       row_plus_halo;
  wire [13:0] row_plus_amp;

  // Compare the own hit with the seed (select bit 0 is one below or west)
  assign own_row_select[0] = {1'b0, seed_row} == own_row_plus;
  assign own_row_select[1] = seed_row == own_row;
  assign own_row_select[2] = {1'b0, seed_row} == own_row_minus;
  assign own_col_select[0] = {1'b0, seed_col} == own_col_plus;
  assign own_col_select[1] = seed_col == own_col;
  assign own_col_select[2] = {1'b0, seed_col} == own_col_minus;

  csc_time_match u_own_time (
    .hit_time    (own_time),
    .low_bound   (low_bound),
    .high_bound  (high_bound),
    .bound_split (bound_split),
    .in_window   (own_time_inside)
  );

  assign match_own = joinable & own_valid & (|own_row_select) & (|own_col_select) & own_time_inside;

  // Match again as if the hit were in row 31, without the row compare, for the pair decision
  assign match_own_top = joinable & own_valid & (&seed_row[4:1]) & (|own_col_select) & own_time_inside;

  // Compare the halo hit, which lies in row 32
  assign halo_col_select[0] = {1'b0, seed_col} == halo_col_plus;
  assign halo_col_select[1] = seed_col == halo_col;
  assign halo_col_select[2] = {1'b0, seed_col} == halo_col_minus;

  csc_time_match u_halo_time (
    .hit_time    (halo_time),
    .low_bound   (low_bound),
    .high_bound  (high_bound),
    .bound_split (bound_split),
    .in_window   (halo_time_inside)
  );

  assign match_halo = joinable & halo_valid & seed_row_top & (|halo_col_select) & halo_time_inside;

  // Decode the positions in the 3x3 neighbourhood
  genvar row_index;
  genvar col_index;
  generate
    for (row_index = 0; row_index < 3; row_index = row_index + 1) begin : position_row
      for (col_index = 0; col_index < 3; col_index = col_index + 1) begin : position_col
        assign own_position[3*row_index+col_index] = own_row_select[row_index] & own_col_select[col_index];
      end
    end
  endgenerate

  assign halo_position = {halo_col_select, 6'b000000};
  assign open_mask = pair ? {pair_offset, 6'b010000} : 9'b000010000;

  // Store the seed
  csc_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (open_slot),
    .scan_en   (scan_en),
    .gated_clk (seed_clock)
  );

  always @(posedge seed_clock) begin
    seed_row <= own_row;
    seed_col <= own_col;
    seed_view <= own_view;
    seed_cycle <= cycle;
    seed_row_top <= own_row_top;
    low_bound <= own_low_bound;
    high_bound <= own_high_bound;
    bound_split <= own_bound_split;
  end

  // Store amplitudes, one clock gate per position
  // The top row takes the halo amplitude when the seed is in row 31, or when a pair opens the slot.
  // A slot being opened is never joinable, which separates the pair from an own join at row 31.
  assign row_plus_halo = seed_row_top | (own_row_top & ~joinable);
  assign row_plus_amp = row_plus_halo ? halo_amp : own_amp;

  genvar position;
  generate
    for (position = 0; position < 9; position = position + 1) begin : store
      wire       enable;
      wire       gated_clock;
      reg [13:0] value;

      if (position == 4) begin : seed_enable
        assign enable = open_slot | (~mask[position] & join_own & own_position[position]);
      end else if (position >= 6) begin : pair_enable
        assign enable = (open_slot & open_mask[position]) | (~mask[position] & ((join_own & own_position[position]) | (join_halo & halo_position[position])));
      end else begin : join_enable
        assign enable = ~mask[position] & join_own & own_position[position];
      end

      csc_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
      );

      if (position >= 6) begin : top_row
        always @(posedge gated_clock) begin
          value <= row_plus_amp;
        end
      end else begin : lower_rows
        always @(posedge gated_clock) begin
          value <= own_amp;
        end
      end

      assign amp[14*position+13:14*position] = value;
    end
  endgenerate

  // Track occupancy and pile-up
  always @(posedge clk) begin
    if (open_slot) begin
      mask <= open_mask;
      pileup <= 1'b0;
    end else begin
      mask <= mask | (join_own ? own_position : 9'b0) | (join_halo ? halo_position : 9'b0);
      pileup <= pileup | (join_own & (|(own_position & mask))) | (join_halo & (|(halo_position & mask)));
    end
  end

  // Track the halo and row-0 flags
  assign halo_key_enable = (open_slot & pair) | (join_halo & ~has_halo);

  csc_clock_gate u_halo_key_gate (
    .clk       (clk),
    .enable    (halo_key_enable),
    .scan_en   (scan_en),
    .gated_clk (halo_key_clock)
  );

  always @(posedge halo_key_clock) begin
    halo_key <= {cycle, halo_col};
  end

  always @(posedge clk) begin
    if (open_slot) begin
      has_halo <= pair;
      all_row0 <= own_row_zero;
    end else begin
      has_halo <= has_halo | join_halo;
      all_row0 <= all_row0 & ~join_halo & ~(join_own & ~own_row_zero);
    end
  end

  // Order against the border slots (1 when this slot is as old or older)
  always @(posedge clk) begin
    if (open_slot) begin
      older_than_border <= border_open;
    end else begin
      older_than_border <= older_than_border | border_open;
    end
  end

  // Close the slot W cycles after its seed
  assign expire = seed_cycle[3:0] == expire_cycle;

  always @(posedge clk) begin
    if (rst) begin
      joinable <= 1'b0;
      closing <= 1'b0;
    end else if (open_slot) begin
      joinable <= ~window_single;
      closing <= window_single;
    end else begin
      joinable <= joinable & ~expire;
      closing <= joinable & expire;
    end
  end

endmodule
