// RTL and mutant cluster side by side
module cluster_pair (
  input  wire         clk,
  input  wire         rst,
  input  wire [2:0]   slice_id,
  input  wire [4:0]   cfg_window,
  input  wire [127:0] cfg_thresh,
  input  wire [5:0]   cycle,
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

  // First cycle, in which both copies start in one state, and the lemma switch
  input  wire         first,
  input  wire         lemmas,

  // RTL copy state for the invariants
  output wire [15:0]  own_joinable,
  output wire [15:0]  own_closing,
  output wire [95:0]  own_seed_cycle,
  output wire [15:0]  own_write_slot
);

  wire        base_halo_drop;
  wire [1:0]  base_close_valid;
  wire [73:0] base_close_record;
  wire        mutant_halo_drop;
  wire [1:0]  mutant_close_valid;
  wire [73:0] mutant_close_record;

  // Hold scan_en at 0 in both copies, because the RTL has no scan chain to shift
  csc_cluster #(.WINDOW_SLOTS(16)) base (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slice_id     (slice_id),
    .cfg_window   (cfg_window),
    .cfg_thresh   (cfg_thresh),
    .cycle        (cycle),
    .own_valid    (own_valid),
    .own_row      (own_row),
    .own_col      (own_col),
    .own_time     (own_time),
    .own_amp      (own_amp),
    .own_view     (own_view),
    .halo_valid   (halo_valid),
    .halo_col     (halo_col),
    .halo_time    (halo_time),
    .halo_amp     (halo_amp),
    .halo_view    (halo_view),
    .halo_drop    (base_halo_drop),
    .close_valid  (base_close_valid),
    .close_record (base_close_record)
  );

  csc_cluster_mutant #(.WINDOW_SLOTS(16)) mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .slice_id     (slice_id),
    .cfg_window   (cfg_window),
    .cfg_thresh   (cfg_thresh),
    .cycle        (cycle),
    .own_valid    (own_valid),
    .own_row      (own_row),
    .own_col      (own_col),
    .own_time     (own_time),
    .own_amp      (own_amp),
    .own_view     (own_view),
    .halo_valid   (halo_valid),
    .halo_col     (halo_col),
    .halo_time    (halo_time),
    .halo_amp     (halo_amp),
    .halo_view    (halo_view),
    .halo_drop    (mutant_halo_drop),
    .close_valid  (mutant_close_valid),
    .close_record (mutant_close_record)
  );

  // Start equal, and stay equal
`define SAME(label, a, b) \
  always @* begin \
    if (first) assume ((a) == (b)); \
    if (lemmas) label: assert ((a) == (b)); \
  end

  // Start equal, and stay equal while the mask bit is set
`define SAME_WHERE_MASKED(label, a, b, set) \
  always @* begin \
    if (first) assume ((a) == (b)); \
    if (lemmas) label: assert (!(set) || (a) == (b)); \
  end

`define BASE_OWN base.u_window.own[slot].u_slot
`define MUTANT_OWN mutant.u_window.own[slot].pick.u_slot
`define BASE_BORDER base.u_window.border[slot].u_slot
`define MUTANT_BORDER mutant.u_window.border[slot].u_slot

  // Compare every output of the cluster
  always @* begin
    output_halo_drop: assert (base_halo_drop == mutant_halo_drop);
    output_close_valid: assert (base_close_valid == mutant_close_valid);
    output_close_record: assert (base_close_record == mutant_close_record);
  end

  // Compare the own slots, position 5 only where its mask bit is set
  genvar slot;
  genvar position;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : own_check
      for (position = 0; position < 9; position = position + 1) begin : store_check
        if (position == 5) begin : masked
          `SAME_WHERE_MASKED(value_where_masked, `BASE_OWN.store[position].value, `MUTANT_OWN.store[position].value, `BASE_OWN.mask[5])
        end else begin : unmasked
          `SAME(value, `BASE_OWN.store[position].value, `MUTANT_OWN.store[position].value)
        end
      end
      `SAME(mask, `BASE_OWN.mask, `MUTANT_OWN.mask)
      `SAME(pileup, `BASE_OWN.pileup, `MUTANT_OWN.pileup)
      `SAME(seed_row, `BASE_OWN.seed_row, `MUTANT_OWN.seed_row)
      `SAME(seed_col, `BASE_OWN.seed_col, `MUTANT_OWN.seed_col)
      `SAME(seed_view, `BASE_OWN.seed_view, `MUTANT_OWN.seed_view)
      `SAME(seed_cycle, `BASE_OWN.seed_cycle, `MUTANT_OWN.seed_cycle)
      `SAME(seed_row_top, `BASE_OWN.seed_row_top, `MUTANT_OWN.seed_row_top)
      `SAME(low_bound, `BASE_OWN.low_bound, `MUTANT_OWN.low_bound)
      `SAME(high_bound, `BASE_OWN.high_bound, `MUTANT_OWN.high_bound)
      `SAME(bound_split, `BASE_OWN.bound_split, `MUTANT_OWN.bound_split)
      `SAME(has_halo, `BASE_OWN.has_halo, `MUTANT_OWN.has_halo)
      `SAME(halo_key, `BASE_OWN.halo_key, `MUTANT_OWN.halo_key)
      `SAME(all_row0, `BASE_OWN.all_row0, `MUTANT_OWN.all_row0)
      `SAME(older_than_border, `BASE_OWN.older_than_border, `MUTANT_OWN.older_than_border)
      `SAME(joinable, `BASE_OWN.joinable, `MUTANT_OWN.joinable)
      `SAME(closing, `BASE_OWN.closing, `MUTANT_OWN.closing)

      assign own_joinable[slot] = `BASE_OWN.joinable;
      assign own_closing[slot] = `BASE_OWN.closing;
      assign own_seed_cycle[6*slot+5:6*slot] = `BASE_OWN.seed_cycle;
    end
  endgenerate

  // Compare the border slots
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : border_check
      for (position = 0; position < 6; position = position + 1) begin : store_check
        `SAME(value, `BASE_BORDER.store[position].value, `MUTANT_BORDER.store[position].value)
      end
      `SAME(mask, `BASE_BORDER.mask, `MUTANT_BORDER.mask)
      `SAME(pileup, `BASE_BORDER.pileup, `MUTANT_BORDER.pileup)
      `SAME(seed_col, `BASE_BORDER.seed_col, `MUTANT_BORDER.seed_col)
      `SAME(seed_view, `BASE_BORDER.seed_view, `MUTANT_BORDER.seed_view)
      `SAME(seed_cycle, `BASE_BORDER.seed_cycle, `MUTANT_BORDER.seed_cycle)
      `SAME(low_bound, `BASE_BORDER.low_bound, `MUTANT_BORDER.low_bound)
      `SAME(high_bound, `BASE_BORDER.high_bound, `MUTANT_BORDER.high_bound)
      `SAME(bound_split, `BASE_BORDER.bound_split, `MUTANT_BORDER.bound_split)
      `SAME(has_own, `BASE_BORDER.has_own, `MUTANT_BORDER.has_own)
      `SAME(joinable, `BASE_BORDER.joinable, `MUTANT_BORDER.joinable)
      `SAME(closing, `BASE_BORDER.closing, `MUTANT_BORDER.closing)
    end
  endgenerate

  // Compare the window's own registers and the tie toggles
  `SAME(window_own_write_slot, base.u_window.own_write_slot, mutant.u_window.own_write_slot)
  `SAME(window_own_older_mask, base.u_window.own_older_mask, mutant.u_window.own_older_mask)
  `SAME(window_border_write_slot, base.u_window.border_write_slot, mutant.u_window.border_write_slot)
  `SAME(window_border_older_mask, base.u_window.border_older_mask, mutant.u_window.border_older_mask)
  `SAME(window_halo_drop, base.u_window.halo_drop, mutant.u_window.halo_drop)
  `SAME(tie_toggle, base.tie_toggle, mutant.tie_toggle)
  `SAME(middle_tie_toggle, base.middle_tie_toggle, mutant.middle_tie_toggle)

  assign own_write_slot = base.u_window.own_write_slot;

  // Compare the own lane, stage 1 position 5 only where its mask bit is set
  `SAME(own_lane_select_amp_low, base.u_own_lane.select_amp[69:0], mutant.u_own_lane.select_amp[69:0])
  `SAME_WHERE_MASKED(own_lane_select_amp5_where_masked, base.u_own_lane.select_amp[83:70], mutant.u_own_lane.select_amp[83:70], base.u_own_lane.select_mask[5])
  `SAME(own_lane_select_amp_high, base.u_own_lane.select_amp[125:84], mutant.u_own_lane.select_amp[125:84])
  `SAME(own_lane_select_valid, base.u_own_lane.select_valid, mutant.u_own_lane.select_valid)
  `SAME(own_lane_select_mask, base.u_own_lane.select_mask, mutant.u_own_lane.select_mask)
  `SAME(own_lane_select_pileup, base.u_own_lane.select_pileup, mutant.u_own_lane.select_pileup)
  `SAME(own_lane_select_row, base.u_own_lane.select_row, mutant.u_own_lane.select_row)
  `SAME(own_lane_select_col, base.u_own_lane.select_col, mutant.u_own_lane.select_col)
  `SAME(own_lane_select_view, base.u_own_lane.select_view, mutant.u_own_lane.select_view)
  `SAME(own_lane_select_has_own, base.u_own_lane.select_has_own, mutant.u_own_lane.select_has_own)
  `SAME(own_lane_select_has_halo, base.u_own_lane.select_has_halo, mutant.u_own_lane.select_has_halo)
  `SAME(own_lane_select_halo_key, base.u_own_lane.select_halo_key, mutant.u_own_lane.select_halo_key)
  `SAME(own_lane_select_all_row0, base.u_own_lane.select_all_row0, mutant.u_own_lane.select_all_row0)
  `SAME(own_lane_select_row0_key, base.u_own_lane.select_row0_key, mutant.u_own_lane.select_row0_key)
  `SAME(own_lane_middle_valid, base.u_own_lane.middle_valid, mutant.u_own_lane.middle_valid)
  `SAME(own_lane_middle_charge, base.u_own_lane.middle_charge, mutant.u_own_lane.middle_charge)
  `SAME(own_lane_middle_piled, base.u_own_lane.middle_piled, mutant.u_own_lane.middle_piled)
  `SAME(own_lane_middle_quad0_key, base.u_own_lane.middle_quad0_key, mutant.u_own_lane.middle_quad0_key)
  `SAME(own_lane_middle_quad0_position, base.u_own_lane.middle_quad0_position, mutant.u_own_lane.middle_quad0_position)
  `SAME(own_lane_middle_quad1_key, base.u_own_lane.middle_quad1_key, mutant.u_own_lane.middle_quad1_key)
  `SAME(own_lane_middle_quad1_position, base.u_own_lane.middle_quad1_position, mutant.u_own_lane.middle_quad1_position)
  `SAME(own_lane_middle_quad0_tie, base.u_own_lane.middle_quad0_tie, mutant.u_own_lane.middle_quad0_tie)
  `SAME(own_lane_middle_quad1_tie, base.u_own_lane.middle_quad1_tie, mutant.u_own_lane.middle_quad1_tie)
  `SAME(own_lane_middle_row, base.u_own_lane.middle_row, mutant.u_own_lane.middle_row)
  `SAME(own_lane_middle_col, base.u_own_lane.middle_col, mutant.u_own_lane.middle_col)
  `SAME(own_lane_middle_view, base.u_own_lane.middle_view, mutant.u_own_lane.middle_view)
  `SAME(own_lane_middle_has_own, base.u_own_lane.middle_has_own, mutant.u_own_lane.middle_has_own)
  `SAME(own_lane_middle_has_halo, base.u_own_lane.middle_has_halo, mutant.u_own_lane.middle_has_halo)
  `SAME(own_lane_middle_halo_key, base.u_own_lane.middle_halo_key, mutant.u_own_lane.middle_halo_key)
  `SAME(own_lane_middle_all_row0, base.u_own_lane.middle_all_row0, mutant.u_own_lane.middle_all_row0)
  `SAME(own_lane_middle_row0_key, base.u_own_lane.middle_row0_key, mutant.u_own_lane.middle_row0_key)
  `SAME(own_lane_record_valid, base.u_own_lane.record_valid, mutant.u_own_lane.record_valid)
  `SAME(own_lane_record_view, base.u_own_lane.record_view, mutant.u_own_lane.record_view)
  `SAME(own_lane_record_result, base.u_own_lane.record_result, mutant.u_own_lane.record_result)
  `SAME(own_lane_record_row, base.u_own_lane.record_row, mutant.u_own_lane.record_row)
  `SAME(own_lane_record_col, base.u_own_lane.record_col, mutant.u_own_lane.record_col)
  `SAME(own_lane_record_bin, base.u_own_lane.record_bin, mutant.u_own_lane.record_bin)
  `SAME(own_lane_record_has_own, base.u_own_lane.record_has_own, mutant.u_own_lane.record_has_own)
  `SAME(own_lane_record_has_halo, base.u_own_lane.record_has_halo, mutant.u_own_lane.record_has_halo)
  `SAME(own_lane_record_halo_key, base.u_own_lane.record_halo_key, mutant.u_own_lane.record_halo_key)
  `SAME(own_lane_record_all_row0, base.u_own_lane.record_all_row0, mutant.u_own_lane.record_all_row0)
  `SAME(own_lane_record_row0_key, base.u_own_lane.record_row0_key, mutant.u_own_lane.record_row0_key)
  `SAME(own_lane_middle_single8_key, base.u_own_lane.top_row_final.middle_single8_key, mutant.u_own_lane.top_row_final.middle_single8_key)
  `SAME(own_lane_middle_single8_position, base.u_own_lane.top_row_final.middle_single8_position, mutant.u_own_lane.top_row_final.middle_single8_position)

  // Compare the border lane
  `SAME(border_lane_select_amp, base.u_border_lane.select_amp, mutant.u_border_lane.select_amp)
  `SAME(border_lane_select_valid, base.u_border_lane.select_valid, mutant.u_border_lane.select_valid)
  `SAME(border_lane_select_mask, base.u_border_lane.select_mask, mutant.u_border_lane.select_mask)
  `SAME(border_lane_select_pileup, base.u_border_lane.select_pileup, mutant.u_border_lane.select_pileup)
  `SAME(border_lane_select_row, base.u_border_lane.select_row, mutant.u_border_lane.select_row)
  `SAME(border_lane_select_col, base.u_border_lane.select_col, mutant.u_border_lane.select_col)
  `SAME(border_lane_select_view, base.u_border_lane.select_view, mutant.u_border_lane.select_view)
  `SAME(border_lane_select_has_own, base.u_border_lane.select_has_own, mutant.u_border_lane.select_has_own)
  `SAME(border_lane_select_has_halo, base.u_border_lane.select_has_halo, mutant.u_border_lane.select_has_halo)
  `SAME(border_lane_select_halo_key, base.u_border_lane.select_halo_key, mutant.u_border_lane.select_halo_key)
  `SAME(border_lane_select_all_row0, base.u_border_lane.select_all_row0, mutant.u_border_lane.select_all_row0)
  `SAME(border_lane_select_row0_key, base.u_border_lane.select_row0_key, mutant.u_border_lane.select_row0_key)
  `SAME(border_lane_middle_valid, base.u_border_lane.middle_valid, mutant.u_border_lane.middle_valid)
  `SAME(border_lane_middle_charge, base.u_border_lane.middle_charge, mutant.u_border_lane.middle_charge)
  `SAME(border_lane_middle_piled, base.u_border_lane.middle_piled, mutant.u_border_lane.middle_piled)
  `SAME(border_lane_middle_quad0_key, base.u_border_lane.middle_quad0_key, mutant.u_border_lane.middle_quad0_key)
  `SAME(border_lane_middle_quad0_position, base.u_border_lane.middle_quad0_position, mutant.u_border_lane.middle_quad0_position)
  `SAME(border_lane_middle_quad1_key, base.u_border_lane.middle_quad1_key, mutant.u_border_lane.middle_quad1_key)
  `SAME(border_lane_middle_quad1_position, base.u_border_lane.middle_quad1_position, mutant.u_border_lane.middle_quad1_position)
  `SAME(border_lane_middle_quad0_tie, base.u_border_lane.middle_quad0_tie, mutant.u_border_lane.middle_quad0_tie)
  `SAME(border_lane_middle_quad1_tie, base.u_border_lane.middle_quad1_tie, mutant.u_border_lane.middle_quad1_tie)
  `SAME(border_lane_middle_row, base.u_border_lane.middle_row, mutant.u_border_lane.middle_row)
  `SAME(border_lane_middle_col, base.u_border_lane.middle_col, mutant.u_border_lane.middle_col)
  `SAME(border_lane_middle_view, base.u_border_lane.middle_view, mutant.u_border_lane.middle_view)
  `SAME(border_lane_middle_has_own, base.u_border_lane.middle_has_own, mutant.u_border_lane.middle_has_own)
  `SAME(border_lane_middle_has_halo, base.u_border_lane.middle_has_halo, mutant.u_border_lane.middle_has_halo)
  `SAME(border_lane_middle_halo_key, base.u_border_lane.middle_halo_key, mutant.u_border_lane.middle_halo_key)
  `SAME(border_lane_middle_all_row0, base.u_border_lane.middle_all_row0, mutant.u_border_lane.middle_all_row0)
  `SAME(border_lane_middle_row0_key, base.u_border_lane.middle_row0_key, mutant.u_border_lane.middle_row0_key)
  `SAME(border_lane_record_valid, base.u_border_lane.record_valid, mutant.u_border_lane.record_valid)
  `SAME(border_lane_record_view, base.u_border_lane.record_view, mutant.u_border_lane.record_view)
  `SAME(border_lane_record_result, base.u_border_lane.record_result, mutant.u_border_lane.record_result)
  `SAME(border_lane_record_row, base.u_border_lane.record_row, mutant.u_border_lane.record_row)
  `SAME(border_lane_record_col, base.u_border_lane.record_col, mutant.u_border_lane.record_col)
  `SAME(border_lane_record_bin, base.u_border_lane.record_bin, mutant.u_border_lane.record_bin)
  `SAME(border_lane_record_has_own, base.u_border_lane.record_has_own, mutant.u_border_lane.record_has_own)
  `SAME(border_lane_record_has_halo, base.u_border_lane.record_has_halo, mutant.u_border_lane.record_has_halo)
  `SAME(border_lane_record_halo_key, base.u_border_lane.record_halo_key, mutant.u_border_lane.record_halo_key)
  `SAME(border_lane_record_all_row0, base.u_border_lane.record_all_row0, mutant.u_border_lane.record_all_row0)
  `SAME(border_lane_record_row0_key, base.u_border_lane.record_row0_key, mutant.u_border_lane.record_row0_key)

endmodule
