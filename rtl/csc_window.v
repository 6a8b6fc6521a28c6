// Cluster window
module csc_window #(
  parameter WINDOW_SLOTS = 16
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire [4:0]   cfg_window,
  input  wire [5:0]   cycle,

  // Hits
  input  wire         own_valid,
  input  wire [4:0]   own_row,
  input  wire [2:0]   own_col,
  input  wire [11:0]  own_time,
  input  wire [13:0]  own_amp,
  input  wire         own_view,
  input  wire         halo_valid,
  input  wire [2:0]   halo_col,
  input  wire [11:0]  halo_time,
  input  wire [13:0]  halo_amp,
  input  wire         halo_view,
  output reg          halo_drop,

  // Closing own slot
  output wire         own_close_start,
  output wire [125:0] own_close_amp,
  output wire [8:0]   own_close_mask,
  output wire         own_close_pileup,
  output wire [4:0]   own_close_row,
  output wire [2:0]   own_close_col,
  output wire         own_close_view,
  output wire         own_close_has_halo,
  output wire [8:0]   own_close_halo_key,
  output wire         own_close_all_row0,
  output wire [5:0]   own_close_cycle,

  // Closing border slot
  output wire         border_close_start,
  output wire [83:0]  border_close_amp,
  output wire [5:0]   border_close_mask,
  output wire         border_close_pileup,
  output wire [2:0]   border_close_col,
  output wire         border_close_view,
  output wire         border_close_has_own,
  output wire [5:0]   border_close_cycle
);

  localparam SLOTS = WINDOW_SLOTS;
  localparam BORDER_SLOTS = 4;
  localparam OWN_WIDTH = 162;
  localparam BORDER_WIDTH = 102;

  // Hit side, shared by every slot
  wire [3:0]  window_less;
  wire        window_single;
  wire [3:0]  expire_cycle;
  wire [5:0]  own_row_minus;
  wire [5:0]  own_row_plus;
  wire        own_row_zero;
  wire        own_row_top;
  wire [3:0]  own_col_minus;
  wire [3:0]  own_col_plus;
  wire [11:0] own_low_bound;
  wire [11:0] own_high_bound;
  wire        own_bound_split;
  wire [3:0]  halo_col_minus;
  wire [3:0]  halo_col_plus;
  wire [11:0] halo_low_bound;
  wire [11:0] halo_high_bound;
  wire        halo_bound_split;
  wire [2:0]  pair_offset;
  wire [11:0] pair_span;
  wire        pair_time;
  wire        pair_adjacent;

  // A cfg_window of 16 leaves 0 in the low bits, which gives 15 and a full wrap of the cycle compare
  assign window_less = cfg_window[3:0] - 4'd1;
  assign window_single = cfg_window == 5'd1;
  assign expire_cycle = cycle[3:0] + 4'd1 - cfg_window[3:0];

  assign own_row_minus = {1'b0, own_row} - 6'd1;
  assign own_row_plus = {1'b0, own_row} + 6'd1;
  assign own_row_zero = own_row == 5'd0;
  assign own_row_top = &own_row;
  assign own_col_minus = {1'b0, own_col} - 4'd1;
  assign own_col_plus = {1'b0, own_col} + 4'd1;
  assign halo_col_minus = {1'b0, halo_col} - 4'd1;
  assign halo_col_plus = {1'b0, halo_col} + 4'd1;

  // Time window of a new seed
  assign own_low_bound = own_time - {8'b0, window_less};
  assign own_high_bound = own_time + {8'b0, window_less};
  assign own_bound_split = own_low_bound[11:5] != own_high_bound[11:5];
  assign halo_low_bound = halo_time - {8'b0, window_less};
  assign halo_high_bound = halo_time + {8'b0, window_less};
  assign halo_bound_split = halo_low_bound[11:5] != halo_high_bound[11:5];

  // Check a same-cycle own and halo pair
  assign pair_offset[0] = {1'b0, halo_col} == own_col_minus;
  assign pair_offset[1] = halo_col == own_col;
  assign pair_offset[2] = {1'b0, halo_col} == own_col_plus;

  // Compare the two time stamps directly, away from the bounds that fan out to every slot
  assign pair_span = halo_time - own_time + {8'b0, window_less};
  assign pair_time = (pair_span[11:5] == 7'd0) & (pair_span[4:0] <= {window_less, 1'b0});

  assign pair_adjacent = own_row_top & (|pair_offset) & pair_time;

  // Slot state and claim signals
  wire [SLOTS-1:0]              own_slot_match_own;
  wire [SLOTS-1:0]              own_slot_match_own_top;
  wire [SLOTS-1:0]              own_slot_match_halo;
  wire [SLOTS-1:0]              own_slot_closing;
  wire [SLOTS-1:0]              own_slot_open;
  wire [SLOTS-1:0]              own_slot_join_own;
  wire [SLOTS-1:0]              own_slot_join_halo;
  wire [SLOTS*BORDER_SLOTS-1:0] own_slot_older;
  wire [SLOTS*OWN_WIDTH-1:0]    own_slot_data;

  wire [BORDER_SLOTS-1:0]              border_slot_match_own;
  wire [BORDER_SLOTS-1:0]              border_slot_match_halo;
  wire [BORDER_SLOTS-1:0]              border_slot_joinable;
  wire [BORDER_SLOTS-1:0]              border_slot_closing;
  wire [BORDER_SLOTS-1:0]              border_slot_open;
  wire [BORDER_SLOTS-1:0]              border_slot_join_own;
  wire [BORDER_SLOTS-1:0]              border_slot_join_halo;
  wire [BORDER_SLOTS*BORDER_WIDTH-1:0] border_slot_data;

  wire pair;

  // Own slots
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : own
      wire [125:0] amp;
      wire [8:0]   mask;
      wire         pileup;
      wire [4:0]   seed_row;
      wire [2:0]   seed_col;
      wire         seed_view;
      wire [5:0]   seed_cycle;
      wire         has_halo;
      wire [8:0]   halo_key;
      wire         all_row0;

      csc_own_slot u_slot (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .cycle             (cycle),
        .expire_cycle      (expire_cycle),
        .window_single     (window_single),
        .own_valid         (own_valid),
        .own_row           (own_row),
        .own_row_minus     (own_row_minus),
        .own_row_plus      (own_row_plus),
        .own_row_zero      (own_row_zero),
        .own_row_top       (own_row_top),
        .own_col           (own_col),
        .own_col_minus     (own_col_minus),
        .own_col_plus      (own_col_plus),
        .own_time          (own_time),
        .own_amp           (own_amp),
        .own_view          (own_view),
        .own_low_bound     (own_low_bound),
        .own_high_bound    (own_high_bound),
        .own_bound_split   (own_bound_split),
        .halo_valid        (halo_valid),
        .halo_col          (halo_col),
        .halo_col_minus    (halo_col_minus),
        .halo_col_plus     (halo_col_plus),
        .halo_time         (halo_time),
        .halo_amp          (halo_amp),
        .pair_offset       (pair_offset),
        .open_slot         (own_slot_open[slot]),
        .pair              (pair),
        .join_own          (own_slot_join_own[slot]),
        .join_halo         (own_slot_join_halo[slot]),
        .border_open       (border_slot_open),
        .match_own         (own_slot_match_own[slot]),
        .match_own_top     (own_slot_match_own_top[slot]),
        .match_halo        (own_slot_match_halo[slot]),
        .closing           (own_slot_closing[slot]),
        .older_than_border (own_slot_older[BORDER_SLOTS*slot+BORDER_SLOTS-1:BORDER_SLOTS*slot]),
        .amp               (amp),
        .mask              (mask),
        .pileup            (pileup),
        .seed_row          (seed_row),
        .seed_col          (seed_col),
        .seed_view         (seed_view),
        .seed_cycle        (seed_cycle),
        .has_halo          (has_halo),
        .halo_key          (halo_key),
        .all_row0          (all_row0)
      );

      assign own_slot_data[OWN_WIDTH*slot+OWN_WIDTH-1:OWN_WIDTH*slot] = {amp, mask, pileup, seed_row, seed_col, seed_view, has_halo, halo_key, all_row0, seed_cycle};
    end
  endgenerate

  // Border slots
  generate
    for (slot = 0; slot < BORDER_SLOTS; slot = slot + 1) begin : border
      wire [83:0] amp;
      wire [5:0]  mask;
      wire        pileup;
      wire [2:0]  seed_col;
      wire        seed_view;
      wire [5:0]  seed_cycle;
      wire        has_own;

      csc_border_slot u_slot (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .cycle            (cycle),
        .expire_cycle     (expire_cycle),
        .window_single    (window_single),
        .own_valid        (own_valid),
        .own_row_top      (own_row_top),
        .own_col          (own_col),
        .own_col_minus    (own_col_minus),
        .own_col_plus     (own_col_plus),
        .own_time         (own_time),
        .own_amp          (own_amp),
        .halo_valid       (halo_valid),
        .halo_col         (halo_col),
        .halo_col_minus   (halo_col_minus),
        .halo_col_plus    (halo_col_plus),
        .halo_time        (halo_time),
        .halo_amp         (halo_amp),
        .halo_view        (halo_view),
        .halo_low_bound   (halo_low_bound),
        .halo_high_bound  (halo_high_bound),
        .halo_bound_split (halo_bound_split),
        .open_slot        (border_slot_open[slot]),
        .join_own         (border_slot_join_own[slot]),
        .join_halo        (border_slot_join_halo[slot]),
        .match_own        (border_slot_match_own[slot]),
        .match_halo       (border_slot_match_halo[slot]),
        .joinable         (border_slot_joinable[slot]),
        .closing          (border_slot_closing[slot]),
        .amp              (amp),
        .mask             (mask),
        .pileup           (pileup),
        .seed_col         (seed_col),
        .seed_view        (seed_view),
        .seed_cycle       (seed_cycle),
        .has_own          (has_own)
      );

      assign border_slot_data[BORDER_WIDTH*slot+BORDER_WIDTH-1:BORDER_WIDTH*slot] = {amp, mask, pileup, seed_col, seed_view, has_own, seed_cycle};
    end
  endgenerate

  // Pick the oldest matching slot of each kind
  reg  [SLOTS-1:0]        own_write_slot;
  reg  [SLOTS-1:0]        own_older_mask;
  reg  [BORDER_SLOTS-1:0] border_write_slot;
  reg  [BORDER_SLOTS-1:0] border_older_mask;

  wire [SLOTS-1:0]        own_slot_grant_own;
  wire [SLOTS-1:0]        own_slot_grant_halo;
  wire [BORDER_SLOTS-1:0] border_slot_grant_own;
  wire [BORDER_SLOTS-1:0] border_slot_grant_halo;

  csc_oldest_pick #(.WIDTH(SLOTS)) u_own_pick_own (
    .request    (own_slot_match_own),
    .older_mask (own_older_mask),
    .grant      (own_slot_grant_own)
  );

  csc_oldest_pick #(.WIDTH(SLOTS)) u_own_pick_halo (
    .request    (own_slot_match_halo),
    .older_mask (own_older_mask),
    .grant      (own_slot_grant_halo)
  );

  csc_oldest_pick #(.WIDTH(BORDER_SLOTS)) u_border_pick_own (
    .request    (border_slot_match_own),
    .older_mask (border_older_mask),
    .grant      (border_slot_grant_own)
  );

  csc_oldest_pick #(.WIDTH(BORDER_SLOTS)) u_border_pick_halo (
    .request    (border_slot_match_halo),
    .older_mask (border_older_mask),
    .grant      (border_slot_grant_halo)
  );

  // Settle own against border by seed age, own first on the same cycle
  genvar other;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : own_claim
      wire [BORDER_SLOTS-1:0] older;
      wire                    beaten_own;
      wire                    beaten_halo;

      assign older = own_slot_older[BORDER_SLOTS*slot+BORDER_SLOTS-1:BORDER_SLOTS*slot];
      assign beaten_own = |(border_slot_match_own & ~older);
      assign beaten_halo = |(border_slot_match_halo & ~older);
      assign own_slot_join_own[slot] = own_slot_grant_own[slot] & ~beaten_own;
      assign own_slot_join_halo[slot] = own_slot_grant_halo[slot] & ~beaten_halo;
    end

    for (slot = 0; slot < BORDER_SLOTS; slot = slot + 1) begin : border_claim
      wire [SLOTS-1:0] younger_own;
      wire             beaten_own;
      wire             beaten_halo;

      for (other = 0; other < SLOTS; other = other + 1) begin : gather
        assign younger_own[other] = own_slot_older[BORDER_SLOTS*other+slot];
      end

      assign beaten_own = |(own_slot_match_own & younger_own);
      assign beaten_halo = |(own_slot_match_halo & younger_own);
      assign border_slot_join_own[slot] = border_slot_grant_own[slot] & ~beaten_own;
      assign border_slot_join_halo[slot] = border_slot_grant_halo[slot] & ~beaten_halo;
    end
  endgenerate

  // Open slots for hits that joined nothing
  wire own_matched;
  wire own_matched_top;
  wire halo_matched;
  wire own_open;
  wire halo_open;
  wire border_free;

  assign own_matched = (|own_slot_match_own) | (|border_slot_match_own);
  assign halo_matched = (|own_slot_match_halo) | (|border_slot_match_halo);
  assign own_matched_top = (|own_slot_match_own_top) | (|border_slot_match_own);

  // A pair needs the own hit in row 31, where the short match equals the full one
  assign pair = own_valid & halo_valid & ~own_matched_top & ~halo_matched & pair_adjacent;
  assign own_open = own_valid & ~own_matched;
  assign halo_open = halo_valid & ~halo_matched & ~pair;
  assign border_free = ~|(border_write_slot & border_slot_joinable);
  assign own_slot_open = own_open ? own_write_slot : {SLOTS{1'b0}};
  assign border_slot_open = (halo_open & border_free) ? border_write_slot : {BORDER_SLOTS{1'b0}};

  // Advance the write pointers
  always @(posedge clk) begin
    if (rst) begin
      own_write_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
      own_older_mask <= {SLOTS{1'b1}};
    end else if (own_open) begin
      own_write_slot <= {own_write_slot[SLOTS-2:0], own_write_slot[SLOTS-1]};
      own_older_mask <= own_write_slot[SLOTS-1] ? {SLOTS{1'b1}} : (own_older_mask & ~own_write_slot);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      border_write_slot <= {{(BORDER_SLOTS-1){1'b0}}, 1'b1};
      border_older_mask <= {BORDER_SLOTS{1'b1}};
    end else if (halo_open & border_free) begin
      border_write_slot <= {border_write_slot[BORDER_SLOTS-2:0], border_write_slot[BORDER_SLOTS-1]};
      border_older_mask <= border_write_slot[BORDER_SLOTS-1] ? {BORDER_SLOTS{1'b1}} : (border_older_mask & ~border_write_slot);
    end
  end

  // Report a halo hit with no free border slot
  always @(posedge clk) begin
    if (rst) begin
      halo_drop <= 1'b0;
    end else begin
      halo_drop <= halo_open & ~border_free;
    end
  end

  // Select the closing slots
  assign own_close_start = |own_slot_closing;
  assign border_close_start = |border_slot_closing;

  csc_close_select #(.WIDTH(OWN_WIDTH), .COUNT(SLOTS)) u_own_select (
    .select   (own_slot_closing),
    .data     (own_slot_data),
    .selected ({own_close_amp, own_close_mask, own_close_pileup, own_close_row, own_close_col, own_close_view, own_close_has_halo, own_close_halo_key, own_close_all_row0, own_close_cycle})
  );

  csc_close_select #(.WIDTH(BORDER_WIDTH), .COUNT(BORDER_SLOTS)) u_border_select (
    .select   (border_slot_closing),
    .data     (border_slot_data),
    .selected ({border_close_amp, border_close_mask, border_close_pileup, border_close_col, border_close_view, border_close_has_own, border_close_cycle})
  );

endmodule
