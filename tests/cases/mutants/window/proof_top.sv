// Masked mutant proof top
//
// One solver step is one clock cycle. The clock gates have been turned into
// register enables (gates_to_enables.py), so every register takes its input
// at the end of each step.
module proof_top (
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
  input  wire         halo_view
);

  wire [15:0] own_joinable;
  wire [15:0] own_closing;
  wire [95:0] own_seed_cycle;
  wire [15:0] own_write_slot;

  // Mark the first cycle
  reg first = 1'b1;

  // Check the lemmas, or only the outputs when searching for a difference
`ifdef OUTPUTS_ONLY
  wire lemmas = 1'b0;
`else
  wire lemmas = 1'b1;
`endif

  cluster_pair u_pair (
    .clk                    (clk),
    .rst                    (rst),
    .slice_id               (slice_id),
    .cfg_window             (cfg_window),
    .cfg_thresh             (cfg_thresh),
    .cycle                  (cycle),
    .own_valid              (own_valid),
    .own_row                (own_row),
    .own_col                (own_col),
    .own_time               (own_time),
    .own_amp                (own_amp),
    .own_view               (own_view),
    .halo_valid             (halo_valid),
    .halo_col               (halo_col),
    .halo_time              (halo_time),
    .halo_amp               (halo_amp),
    .halo_view              (halo_view),
    .first                  (first),
    .lemmas                 (lemmas),
    .own_joinable           (own_joinable),
    .own_closing            (own_closing),
    .own_seed_cycle         (own_seed_cycle),
    .own_write_slot         (own_write_slot)
  );

  // Keep the last cycle count and window
  reg [5:0] seen_cycle;
  reg [4:0] seen_window;

  always @(posedge clk) begin
    first <= 1'b0;
    seen_cycle <= cycle;
    seen_window <= cfg_window;
  end

  // Reset in the first cycle (cluster_pair starts both copies in one state)
  always @* begin
    if (first) begin
      assume (rst);
    end
  end

  // Count cycles as the slice does: the count steps by one, and may jump only in a reset cycle
`ifndef FREE_CYCLE
  always @* begin
    if (!first) begin
      assume (rst || cycle == seen_cycle + 6'd1);
    end
  end
`endif

  // Change W only while no own slot can be joined
  always @* begin
    if (!first) begin
      assume (rst || cfg_window == seen_window || own_joinable == 16'd0);
    end
  end

  // Age of each joinable own slot at the last edge, below the W that closes it
  wire        window_single = seen_window == 5'd1;
  wire [3:0]  last_age = seen_window[3:0] - 4'd2;
  wire [15:0] age_in_window;
  wire [15:0] seeds_apart;

  genvar slot;
  genvar other;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : age
      wire [3:0]  slot_age = seen_cycle[3:0] - own_seed_cycle[6*slot+3:6*slot];
      wire [15:0] apart;

      assign age_in_window[slot] = !own_joinable[slot] || (!window_single && slot_age <= last_age);

      // Two joinable slots never hold the same seed cycle
      for (other = 0; other < 16; other = other + 1) begin : pair
        if (other > slot) begin : check
          assign apart[other] = !own_joinable[slot] || !own_joinable[other]
                              || own_seed_cycle[6*slot+3:6*slot] != own_seed_cycle[6*other+3:6*other];
        end else begin : skip
          assign apart[other] = 1'b1;
        end
      end

      assign seeds_apart[slot] = &apart;
    end
  endgenerate

  // Prove the invariants of the RTL copy that keep closings apart
  always @* begin
    if (lemmas && !first) begin
      write_slot_one_hot: assert ((own_write_slot & (own_write_slot - 16'd1)) == 16'd0 && own_write_slot != 16'd0);
      joinable_age: assert (&age_in_window);
      joinable_seeds_apart: assert (&seeds_apart);
      one_own_closing: assert ((own_closing & (own_closing - 16'd1)) == 16'd0);
    end
  end

endmodule
