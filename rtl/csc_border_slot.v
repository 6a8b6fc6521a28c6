// Border window slot
module csc_border_slot (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [5:0]  cycle,
  input  wire [3:0]  expire_cycle,
  input  wire        window_single,

  // Own hit
  input  wire        own_valid,
  input  wire        own_row_top,
  input  wire [2:0]  own_col,
  input  wire [3:0]  own_col_minus,
  input  wire [3:0]  own_col_plus,
  input  wire [11:0] own_time,
  input  wire [13:0] own_amp,

  // Halo hit
  input  wire        halo_valid,
  input  wire [2:0]  halo_col,
  input  wire [3:0]  halo_col_minus,
  input  wire [3:0]  halo_col_plus,
  input  wire [11:0] halo_time,
  input  wire [13:0] halo_amp,
  input  wire        halo_view,
  input  wire [11:0] halo_low_bound,
  input  wire [11:0] halo_high_bound,
  input  wire        halo_bound_split,

  // Claim
  input  wire        open_slot,
  input  wire        join_own,
  input  wire        join_halo,
  output wire        match_own,
  output wire        match_halo,
  output reg         joinable,
  output reg         closing,

  // Contents, rows 31 and 32 only
  output wire [83:0] amp,
  output reg  [5:0]  mask,
  output reg         pileup,
  output reg  [2:0]  seed_col,
  output reg         seed_view,
  output reg  [5:0]  seed_cycle,
  output reg         has_own
);

  reg [11:0] low_bound;
  reg [11:0] high_bound;
  reg        bound_split;

  wire       seed_clock;
  wire       expire;
  wire       own_time_inside;
  wire       halo_time_inside;
  wire [2:0] own_col_select;
  wire [2:0] halo_col_select;
  wire [5:0] own_position;
  wire [5:0] halo_position;

  // Compare the own hit, which must lie in row 31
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

  assign match_own = joinable & own_valid & own_row_top & (|own_col_select) & own_time_inside;

  // Compare the halo hit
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

  assign match_halo = joinable & halo_valid & (|halo_col_select) & halo_time_inside;

  assign own_position = {3'b000, own_col_select};
  assign halo_position = {halo_col_select, 3'b000};

  // Store the seed
  csc_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (open_slot),
    .scan_en   (scan_en),
    .gated_clk (seed_clock)
  );

  always @(posedge seed_clock) begin
    seed_col <= halo_col;
    seed_view <= halo_view;
    seed_cycle <= cycle;
    low_bound <= halo_low_bound;
    high_bound <= halo_high_bound;
    bound_split <= halo_bound_split;
  end

  // Store amplitudes, one clock gate per position
  genvar position;
  generate
    for (position = 0; position < 6; position = position + 1) begin : store
      wire       enable;
      wire       gated_clock;
      reg [13:0] value;

      if (position == 4) begin : seed_enable
        assign enable = open_slot | (~mask[position] & join_halo & halo_position[position]);
      end else if (position >= 3) begin : halo_enable
        assign enable = ~mask[position] & join_halo & halo_position[position];
      end else begin : own_enable
        assign enable = ~mask[position] & join_own & own_position[position];
      end

      csc_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clock)
      );

      if (position >= 3) begin : halo_row
        always @(posedge gated_clock) begin
          value <= halo_amp;
        end
      end else begin : own_row
        always @(posedge gated_clock) begin
          value <= own_amp;
        end
      end

      assign amp[14*position+13:14*position] = value;
    end
  endgenerate

  // Track occupancy, pile-up and own hits
  always @(posedge clk) begin
    if (open_slot) begin
      mask <= 6'b010000;
      pileup <= 1'b0;
      has_own <= 1'b0;
    end else begin
      mask <= mask | (join_own ? own_position : 6'b0) | (join_halo ? halo_position : 6'b0);
      pileup <= pileup | (join_own & (|(own_position & mask))) | (join_halo & (|(halo_position & mask)));
      has_own <= has_own | join_own;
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
