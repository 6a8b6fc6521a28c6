// Close stage lane
module csc_close_lane #(
  parameter POSITIONS = 9
) (
  input  wire                      clk,
  input  wire                      rst,
  input  wire                      scan_en,
  input  wire [127:0]              cfg_thresh,

  // Tie rule of each compare stage
  input  wire                      tie_break,
  input  wire                      middle_tie_break,
  input  wire                      middle_other_rule,

  // Closing slot
  input  wire                      start,
  input  wire [14*POSITIONS-1:0]   amp,
  input  wire [POSITIONS-1:0]      mask,
  input  wire                      pileup,
  input  wire [5:0]                seed_row,
  input  wire [2:0]                seed_col,
  input  wire                      view,
  input  wire                      has_own,
  input  wire                      has_halo,
  input  wire [8:0]                halo_key,
  input  wire                      all_row0,
  input  wire [8:0]                row0_key,

  // Record
  output reg                       record_valid,
  output wire [36:0]               record,
  output wire                      close_tie
);

  // Stage 1: hold the closing slot
  reg                    select_valid;
  reg [14*POSITIONS-1:0] select_amp;
  reg [POSITIONS-1:0]    select_mask;
  reg                    select_pileup;
  reg [5:0]              select_row;
  reg [2:0]              select_col;
  reg                    select_view;
  reg                    select_has_own;
  reg                    select_has_halo;
  reg [8:0]              select_halo_key;
  reg                    select_all_row0;
  reg [8:0]              select_row0_key;

  wire select_clock;

  csc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (select_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= start;
    end
  end

  always @(posedge select_clock) begin
    select_amp <= amp;
    select_mask <= mask;
    select_pileup <= pileup;
    select_row <= seed_row;
    select_col <= seed_col;
    select_view <= view;
    select_has_own <= has_own;
    select_has_halo <= has_halo;
    select_halo_key <= halo_key;
    select_all_row0 <= all_row0;
    select_row0_key <= row0_key;
  end

  // Stage 2: charge, shape and the first two winner rounds
  wire [125:0] masked_amp;
  wire [8:0]   full_mask;
  wire [15:0]  charge;
  wire         fits;
  wire         piled;

  genvar position;
  generate
    for (position = 0; position < 9; position = position + 1) begin : expand
      if (position < POSITIONS) begin : present
        assign masked_amp[14*position+13:14*position] = select_amp[14*position+13:14*position] & {14{select_mask[position]}};
        assign full_mask[position] = select_mask[position];
      end else begin : absent
        assign masked_amp[14*position+13:14*position] = 14'd0;
        assign full_mask[position] = 1'b0;
      end
    end
  endgenerate

  // Sum every hit rather than the four 2x2 squares around the seed.
  // A cluster that fits one square has all its hits in it, so that square holds the largest sum, and one that does not fit is piled up and has no bin.
  assign charge = {2'b00, masked_amp[13:0]} + {2'b00, masked_amp[27:14]} + {2'b00, masked_amp[41:28]}
                + {2'b00, masked_amp[55:42]} + {2'b00, masked_amp[69:56]} + {2'b00, masked_amp[83:70]}
                + {2'b00, masked_amp[97:84]} + {2'b00, masked_amp[111:98]} + {2'b00, masked_amp[125:112]};

  // Check that the hits fit one of the four squares that hold the seed
  assign fits = ~|(full_mask & ~9'b000011011) | ~|(full_mask & ~9'b000110110) | ~|(full_mask & ~9'b011011000) | ~|(full_mask & ~9'b110110000);
  assign piled = select_pileup | ~fits;

  // Winner candidates are {hit, amplitude} with position {row index, column index}
  wire [15*POSITIONS-1:0] candidate_key;
  wire [4*POSITIONS-1:0]  candidate_position;

  generate
    for (position = 0; position < POSITIONS; position = position + 1) begin : candidate
      localparam integer ROW_INDEX = position / 3;
      localparam integer COL_INDEX = position % 3;

      assign candidate_key[15*position+14:15*position] = {full_mask[position], masked_amp[14*position+13:14*position]};
      assign candidate_position[4*position+3:4*position] = {ROW_INDEX[1:0], COL_INDEX[1:0]};
    end
  endgenerate

  wire [14:0] pair01_key;
  wire [3:0]  pair01_position;
  wire [14:0] pair23_key;
  wire [3:0]  pair23_position;
  wire [14:0] pair45_key;
  wire [3:0]  pair45_position;
  wire [14:0] quad0_key;
  wire [3:0]  quad0_position;
  wire [14:0] quad1_key;
  wire [3:0]  quad1_position;
  wire        pair01_tie;
  wire        pair23_tie;
  wire        pair45_tie;
  wire        quad0_tie;
  wire        quad1_tie;
  wire [3:0]  pair01_other;
  wire [3:0]  pair23_other;
  wire [3:0]  pair45_other;
  wire [3:0]  quad0_other;
  wire [3:0]  quad1_other;

  csc_winner_node u_node01 (
    .tie_break      (tie_break),
    .lower_key      (candidate_key[14:0]),
    .lower_position (candidate_position[3:0]),
    .lower_tie      (1'b0),
    .upper_key      (candidate_key[29:15]),
    .upper_position (candidate_position[7:4]),
    .upper_tie      (1'b0),
    .lower_other    (candidate_position[3:0]),
    .upper_other    (candidate_position[7:4]),
    .key            (pair01_key),
    .position       (pair01_position),
    .tie            (pair01_tie),
    .other          (pair01_other)
  );

  csc_winner_node u_node23 (
    .tie_break      (tie_break),
    .lower_key      (candidate_key[44:30]),
    .lower_position (candidate_position[11:8]),
    .lower_tie      (1'b0),
    .upper_key      (candidate_key[59:45]),
    .upper_position (candidate_position[15:12]),
    .upper_tie      (1'b0),
    .lower_other    (candidate_position[11:8]),
    .upper_other    (candidate_position[15:12]),
    .key            (pair23_key),
    .position       (pair23_position),
    .tie            (pair23_tie),
    .other          (pair23_other)
  );

  csc_winner_node u_node45 (
    .tie_break      (tie_break),
    .lower_key      (candidate_key[74:60]),
    .lower_position (candidate_position[19:16]),
    .lower_tie      (1'b0),
    .upper_key      (candidate_key[89:75]),
    .upper_position (candidate_position[23:20]),
    .upper_tie      (1'b0),
    .lower_other    (candidate_position[19:16]),
    .upper_other    (candidate_position[23:20]),
    .key            (pair45_key),
    .position       (pair45_position),
    .tie            (pair45_tie),
    .other          (pair45_other)
  );

  csc_winner_node u_node0123 (
    .tie_break      (tie_break),
    .lower_key      (pair01_key),
    .lower_position (pair01_position),
    .lower_tie      (pair01_tie),
    .upper_key      (pair23_key),
    .upper_position (pair23_position),
    .upper_tie      (pair23_tie),
    .lower_other    (pair01_other),
    .upper_other    (pair23_other),
    .key            (quad0_key),
    .position       (quad0_position),
    .tie            (quad0_tie),
    .other          (quad0_other)
  );

  // Rows 31 and 32 of a border slot have six candidates, so its tree is smaller
  generate
    if (POSITIONS == 9) begin : top_row_nodes
      wire [14:0] pair67_key;
      wire [3:0]  pair67_position;
      wire        pair67_tie;
      wire [3:0]  pair67_other;

      csc_winner_node u_node67 (
        .tie_break      (tie_break),
        .lower_key      (candidate_key[104:90]),
        .lower_position (candidate_position[27:24]),
        .lower_tie      (1'b0),
        .upper_key      (candidate_key[119:105]),
        .upper_position (candidate_position[31:28]),
        .upper_tie      (1'b0),
        .lower_other    (candidate_position[27:24]),
        .upper_other    (candidate_position[31:28]),
        .key            (pair67_key),
        .position       (pair67_position),
        .tie            (pair67_tie),
        .other          (pair67_other)
      );

      csc_winner_node u_node4567 (
        .tie_break      (tie_break),
        .lower_key      (pair45_key),
        .lower_position (pair45_position),
        .lower_tie      (pair45_tie),
        .upper_key      (pair67_key),
        .upper_position (pair67_position),
        .upper_tie      (pair67_tie),
        .lower_other    (pair45_other),
        .upper_other    (pair67_other),
        .key            (quad1_key),
        .position       (quad1_position),
        .tie            (quad1_tie),
        .other          (quad1_other)
      );
    end else begin : no_top_row
      assign quad1_key = pair45_key;
      assign quad1_position = pair45_position;
      assign quad1_tie = pair45_tie;
      assign quad1_other = pair45_other;
    end
  endgenerate

  reg        middle_valid;
  reg [15:0] middle_charge;
  reg        middle_piled;
  reg [14:0] middle_quad0_key;
  reg [3:0]  middle_quad0_position;
  reg [14:0] middle_quad1_key;
  reg [3:0]  middle_quad1_position;
  reg        middle_quad0_tie;
  reg        middle_quad1_tie;
  reg [3:0]  middle_quad0_other;
  reg [3:0]  middle_quad1_other;
  reg [5:0]  middle_row;
  reg [2:0]  middle_col;
  reg        middle_view;
  reg        middle_has_own;
  reg        middle_has_halo;
  reg [8:0]  middle_halo_key;
  reg        middle_all_row0;
  reg [8:0]  middle_row0_key;

  wire middle_clock;

  csc_clock_gate u_middle_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (middle_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= select_valid;
    end
  end

  always @(posedge middle_clock) begin
    middle_charge <= charge;
    middle_piled <= piled;
    middle_quad0_key <= quad0_key;
    middle_quad0_position <= quad0_position;
    middle_quad1_key <= quad1_key;
    middle_quad1_position <= quad1_position;
    middle_row <= select_row;
    middle_col <= select_col;
    middle_view <= select_view;
    middle_has_own <= select_has_own;
    middle_has_halo <= select_has_halo;
    middle_halo_key <= select_halo_key;
    middle_all_row0 <= select_all_row0;
    middle_row0_key <= select_row0_key;
  end

  // Carry the tie flags of the first rounds on the free-running clock, so
  // that spare flops can hold them in a metal-only change. They are read
  // only while middle_valid is set.
  always @(posedge clk) begin
    middle_quad0_tie <= quad0_tie;
    middle_quad1_tie <= quad1_tie;
  end

  // Carry each quad's winner under the opposite tie rule the same way. The
  // last rounds take it when the toggle has flipped since the first rounds,
  // so that the whole cluster follows the toggle of its last rounds.
  always @(posedge clk) begin
    middle_quad0_other <= quad0_other;
    middle_quad1_other <= quad1_other;
  end

  wire [3:0] last_quad0_position = middle_other_rule ? middle_quad0_other : middle_quad0_position;
  wire [3:0] last_quad1_position = middle_other_rule ? middle_quad1_other : middle_quad1_position;

  // Stage 3: bin, result and the last winner rounds
  wire [7:0]  above_threshold;
  wire [2:0]  bin;
  wire [1:0]  result;
  wire [3:0]  winner_position;
  wire [5:0]  winner_row;
  wire [2:0]  winner_col;
  wire        root_tie;

  genvar level;
  generate
    for (level = 0; level < 8; level = level + 1) begin : threshold
      assign above_threshold[level] = middle_charge >= cfg_thresh[16*level+15:16*level];
    end
  endgenerate

  assign bin = above_threshold[7] ? 3'd7 :
               above_threshold[6] ? 3'd6 :
               above_threshold[5] ? 3'd5 :
               above_threshold[4] ? 3'd4 :
               above_threshold[3] ? 3'd3 :
               above_threshold[2] ? 3'd2 :
               above_threshold[1] ? 3'd1 : 3'd0;
  assign result = middle_piled ? 2'd1 : (above_threshold[0] ? 2'd0 : 2'd2);

  // The last candidate of the top row waits in stage 2 for the final round
  generate
    if (POSITIONS == 9) begin : top_row_final
      reg [14:0]  middle_single8_key;
      reg [3:0]   middle_single8_position;
      wire [14:0] final_key;
      wire [3:0]  final_position;
      wire        final_tie;
      wire [14:0] unused_key;

      always @(posedge middle_clock) begin
        middle_single8_key <= candidate_key[134:120];
        middle_single8_position <= candidate_position[35:32];
      end

      csc_winner_node u_node0_7 (
        .tie_break      (middle_tie_break),
        .lower_key      (middle_quad0_key),
        .lower_position (last_quad0_position),
        .lower_tie      (middle_quad0_tie),
        .upper_key      (middle_quad1_key),
        .upper_position (last_quad1_position),
        .upper_tie      (middle_quad1_tie),
        .lower_other    (last_quad0_position),
        .upper_other    (last_quad1_position),
        .key            (final_key),
        .position       (final_position),
        .tie            (final_tie),
        .other          ()
      );

      csc_winner_node u_node0_8 (
        .tie_break      (middle_tie_break),
        .lower_key      (final_key),
        .lower_position (final_position),
        .lower_tie      (final_tie),
        .upper_key      (middle_single8_key),
        .upper_position (middle_single8_position),
        .upper_tie      (1'b0),
        .lower_other    (final_position),
        .upper_other    (middle_single8_position),
        .key            (unused_key),
        .position       (winner_position),
        .tie            (root_tie),
        .other          ()
      );
    end else begin : no_top_row_final
      wire [14:0] unused_key;

      csc_winner_node u_node0_5 (
        .tie_break      (middle_tie_break),
        .lower_key      (middle_quad0_key),
        .lower_position (last_quad0_position),
        .lower_tie      (middle_quad0_tie),
        .upper_key      (middle_quad1_key),
        .upper_position (last_quad1_position),
        .upper_tie      (middle_quad1_tie),
        .lower_other    (last_quad0_position),
        .upper_other    (last_quad1_position),
        .key            (unused_key),
        .position       (winner_position),
        .tie            (root_tie),
        .other          ()
      );
    end
  endgenerate

  // Turn the winner position into a pixel
  assign winner_row = winner_position[3:2] == 2'd0 ? middle_row - 6'd1 : (winner_position[3:2] == 2'd1 ? middle_row : middle_row + 6'd1);
  assign winner_col = winner_position[1:0] == 2'd0 ? middle_col - 3'd1 : (winner_position[1:0] == 2'd1 ? middle_col : middle_col + 3'd1);

  reg        record_view;
  reg [1:0]  record_result;
  reg [5:0]  record_row;
  reg [2:0]  record_col;
  reg [2:0]  record_bin;
  reg        record_has_own;
  reg        record_has_halo;
  reg [8:0]  record_halo_key;
  reg        record_all_row0;
  reg [8:0]  record_row0_key;

  wire record_clock;

  csc_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (middle_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= middle_valid;
    end
  end

  always @(posedge record_clock) begin
    record_view <= middle_view;
    record_result <= result;
    record_row <= winner_row;
    record_col <= winner_col;
    record_bin <= bin;
    record_has_own <= middle_has_own;
    record_has_halo <= middle_has_halo;
    record_halo_key <= middle_halo_key;
    record_all_row0 <= middle_all_row0;
    record_row0_key <= middle_row0_key;
  end

  // A cluster closes with a tie when two or more occupied pixels hold its
  // winning key
  assign close_tie = middle_valid & root_tie;

  assign record = {1'b0, record_row0_key, record_all_row0, record_halo_key, record_has_halo, record_has_own, record_bin, record_col, record_row, record_result, record_view};

endmodule
