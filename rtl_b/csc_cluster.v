// Cluster window and close stage
module csc_cluster #(
  parameter WINDOW_SLOTS = 16
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          scan_en,
  input  wire [2:0]    slice_id,
  input  wire [4:0]    cfg_window,
  input  wire [127:0]  cfg_thresh,
  input  wire [5:0]    cycle,
  input  wire          own_valid,
  input  wire [4:0]    own_row,
  input  wire [2:0]    own_col,
  input  wire [11:0]   own_time,
  input  wire [13:0]   own_amp,
  input  wire          own_view,
  input  wire          halo_valid,
  input  wire [2:0]    halo_col,
  input  wire [11:0]   halo_time,
  input  wire [13:0]   halo_amp,
  input  wire          halo_view,
  output wire          halo_drop,
  output wire [1:0]    close_valid,
  output wire [2*37-1:0] close_record
);

  wire         own_close_start;
  wire [125:0] own_close_amp;
  wire [8:0]   own_close_mask;
  wire         own_close_pileup;
  wire [4:0]   own_close_row;
  wire [2:0]   own_close_col;
  wire         own_close_view;
  wire         own_close_has_halo;
  wire [8:0]   own_close_halo_key;
  wire         own_close_all_row0;
  wire [5:0]   own_close_cycle;

  wire         border_close_start;
  wire [83:0]  border_close_amp;
  wire [5:0]   border_close_mask;
  wire         border_close_pileup;
  wire [2:0]   border_close_col;
  wire         border_close_view;
  wire         border_close_has_own;
  wire [5:0]   border_close_cycle;

  csc_window #(.WINDOW_SLOTS(WINDOW_SLOTS)) u_window (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .cfg_window           (cfg_window),
    .cycle                (cycle),
    .own_valid            (own_valid),
    .own_row              (own_row),
    .own_col              (own_col),
    .own_time             (own_time),
    .own_amp              (own_amp),
    .own_view             (own_view),
    .halo_valid           (halo_valid),
    .halo_col             (halo_col),
    .halo_time            (halo_time),
    .halo_amp             (halo_amp),
    .halo_view            (halo_view),
    .halo_drop            (halo_drop),
    .own_close_start      (own_close_start),
    .own_close_amp        (own_close_amp),
    .own_close_mask       (own_close_mask),
    .own_close_pileup     (own_close_pileup),
    .own_close_row        (own_close_row),
    .own_close_col        (own_close_col),
    .own_close_view       (own_close_view),
    .own_close_has_halo   (own_close_has_halo),
    .own_close_halo_key   (own_close_halo_key),
    .own_close_all_row0   (own_close_all_row0),
    .own_close_cycle      (own_close_cycle),
    .border_close_start   (border_close_start),
    .border_close_amp     (border_close_amp),
    .border_close_mask    (border_close_mask),
    .border_close_pileup  (border_close_pileup),
    .border_close_col     (border_close_col),
    .border_close_view    (border_close_view),
    .border_close_has_own (border_close_has_own),
    .border_close_cycle   (border_close_cycle)
  );

  // Tie toggle. A cluster takes the toggle's value in the cycle of its last
  // winner rounds, in which it closes, so that ties in consecutive cycles
  // alternate. The toggle flips in every cycle in which either lane closes
  // a cluster with a tie. The first rounds compare under the toggle of
  // their own cycle and also carry each quad's winner under the opposite
  // rule; the copy tells the last rounds whether the toggle has flipped
  // since, in which case they take those winners.
  reg  tie_toggle;
  reg  middle_tie_toggle;
  wire own_close_tie;
  wire border_close_tie;

  always @(posedge clk) begin
    if (rst)
      tie_toggle <= 1'b0;
    else
      tie_toggle <= tie_toggle ^ (own_close_tie | border_close_tie);
  end

  always @(posedge clk) begin
    middle_tie_toggle <= tie_toggle;
  end

  // Own lane, whose first row-0 hit is always the seed
  csc_close_lane #(.POSITIONS(9)) u_own_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_thresh   (cfg_thresh),
    .tie_break    (~tie_toggle),
    .middle_tie_break (~tie_toggle),
    .middle_other_rule (tie_toggle ^ middle_tie_toggle),
    .start        (own_close_start),
    .amp          (own_close_amp),
    .mask         (own_close_mask),
    .pileup       (own_close_pileup),
    .seed_row     ({1'b0, own_close_row}),
    .seed_col     (own_close_col),
    .view         (own_close_view),
    .has_own      (1'b1),
    .has_halo     (own_close_has_halo),
    .halo_key     (own_close_halo_key),
    .all_row0     (own_close_all_row0),
    .row0_key     ({own_close_cycle, own_close_col}),
    .record_valid (close_valid[0]),
    .record       (close_record[36:0]),
    .close_tie    (own_close_tie)
  );

  // Border lane, seeded in row 32, whose first halo hit is the seed
  csc_close_lane #(.POSITIONS(6)) u_border_lane (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_thresh   (cfg_thresh),
    .tie_break    (~tie_toggle),
    .middle_tie_break (~tie_toggle),
    .middle_other_rule (tie_toggle ^ middle_tie_toggle),
    .start        (border_close_start),
    .amp          (border_close_amp),
    .mask         (border_close_mask),
    .pileup       (border_close_pileup),
    .seed_row     (6'd32),
    .seed_col     (border_close_col),
    .view         (border_close_view),
    .has_own      (border_close_has_own),
    .has_halo     (1'b1),
    .halo_key     ({border_close_cycle, border_close_col}),
    .all_row0     (1'b0),
    .row0_key     (9'd0),
    .record_valid (close_valid[1]),
    .record       (close_record[73:37]),
    .close_tie    (border_close_tie)
  );

endmodule
