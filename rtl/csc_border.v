// Border decisions and pending ring
module csc_border (
  input  wire        clk,
  input  wire        flush,
  input  wire [5:0]  cycle,
  input  wire [4:0]  cfg_window,
  input  wire [1:0]  close_valid,
  input  wire [73:0] close_record,
  input  wire [1:0]  south_dec_valid,
  input  wire [35:0] south_dec_data,
  output reg  [1:0]  north_dec_valid,
  output reg  [35:0] north_dec_data,
  output wire [4:0]  count_valid,
  output wire [89:0] count_request,
  output wire [1:0]  pileup_count,
  output wire [1:0]  below_count,
  output reg         border_unmatched,
  output reg         border_alone
);

  // A count of a hit that entered the window in cycle t must leave the
  // count queue by t + 30, so that its write is issued by t + 32, which is
  // 41 cycles after the hit sat in the slice's input register.
  localparam [5:0] LAST_POP = 6'd30;

  // A held entry resolves W + 8 cycles after its key. The record closes at
  // W + 3, and the latest decision, from a south seed in the key cycle,
  // leaves the south record register at W + 5, passes the channel flop and
  // the input register, and is in the table at W + 8.
  localparam [5:0] RESOLVE_LAG = 6'd8;

  // Register the close records
  reg [1:0]  record_valid;
  reg [73:0] record;

  always @(posedge clk) begin
    if (flush)
      record_valid <= 2'b00;
    else
      record_valid <= close_valid;
  end

  always @(posedge clk) begin
    record <= close_record;
  end

  // Decode each lane
  wire [1:0]  lane_counted;
  wire [1:0]  lane_pileup;
  wire [1:0]  lane_below;
  wire [1:0]  lane_decision;
  wire [1:0]  lane_local;
  wire [1:0]  lane_held;
  wire [17:0] lane_word [0:1];
  wire [17:0] lane_request [0:1];

  // Recover the seed's arrival cycle, W + 4 cycles before the record register
  wire [5:0]  seed_cycle = cycle - {1'b0, cfg_window} - 6'd4;

  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : gen_lane
      wire       view = record[37*n];
      wire [1:0] result = record[37*n+2 : 37*n+1];
      wire [5:0] win_row = record[37*n+8 : 37*n+3];
      wire [2:0] win_col = record[37*n+11 : 37*n+9];
      wire [2:0] bin = record[37*n+14 : 37*n+12];
      wire       has_own = record[37*n+15];
      wire       has_halo = record[37*n+16];
      wire [8:0] halo_key = record[37*n+25 : 37*n+17];
      wire       all_row0 = record[37*n+26];
      wire       counted = (result == 2'd0);
      wire       north_winner = has_own & counted & win_row[5];
      wire [1:0] kind = ~has_own ? 2'd2 : (north_winner ? 2'd1 : 2'd0);

      assign lane_counted[n] = record_valid[n] & counted;
      assign lane_pileup[n] = record_valid[n] & (result == 2'd1);
      assign lane_below[n] = record_valid[n] & (result == 2'd2);
      assign lane_decision[n] = record_valid[n] & has_halo;
      assign lane_held[n] = record_valid[n] & all_row0;

      // Count here every cluster whose winner is in rows 0..31, unless
      // the cluster lies wholly in row 0 and waits for the south decision
      assign lane_local[n] = lane_counted[n] & ~all_row0 & ~win_row[5];

      assign lane_word[n] = {view, bin, win_col, halo_key[2:0], halo_key[8:3], kind};
      assign lane_request[n] = {seed_cycle + LAST_POP, view, bin, win_row[4:0], win_col};
    end
  endgenerate

  // Send the decisions north
  always @(posedge clk) begin
    if (flush)
      north_dec_valid <= 2'b00;
    else
      north_dec_valid <= lane_decision;
  end

  always @(posedge clk) begin
    north_dec_data <= {lane_word[1], lane_word[0]};
  end

  // Delay row-0 clusters by four cycles in the ring, so that each comes back
  // in its resolution cycle. Every cycle writes a word, empty or not, so
  // that no stale entry is read back. Only own slots can hold a cluster
  // that lies wholly in row 0, so lane 0 alone is written.
  reg [6:0]  ring_pointer;
  reg [4:0]  ring_primed;
  wire [63:0] ring_write_word;
  wire [63:0] ring_read_word;

  always @(posedge clk) begin
    if (flush)
      ring_pointer <= 7'd0;
    else
      ring_pointer <= ring_pointer + 7'd1;
  end

  // Ignore ring words for five cycles after a flush, until every word read
  // back was written after it
  always @(posedge clk) begin
    if (flush)
      ring_primed <= 5'd0;
    else
      ring_primed <= {ring_primed[3:0], 1'b1};
  end

  assign ring_write_word = {45'd0, record[35:27], record[0], record[14:12], record[11:9], record[2:1], lane_held[0]};

  csc_sram_2p u_ring_sram (
    .clk        (clk),
    .read_en    (1'b1),
    .read_addr  (ring_pointer - 7'd3),
    .read_data  (ring_read_word),
    .write_en   (1'b1),
    .write_addr (ring_pointer),
    .write_data (ring_write_word),
    .write_mask ({64{1'b1}})
  );

  // Take the held entry only if its key resolves in this cycle
  wire [5:0] resolve_key = cycle - {1'b0, cfg_window} - RESOLVE_LAG;
  wire       held_valid = ring_primed[4] & ring_read_word[0] & (ring_read_word[18:13] == resolve_key);
  wire       held_counted = (ring_read_word[2:1] == 2'd0);
  wire [2:0] held_col = ring_read_word[5:3];
  wire [2:0] held_bin = ring_read_word[8:6];
  wire       held_view = ring_read_word[9];

  // Look up the decision for the key that resolves in this cycle
  wire       decision_valid;
  wire [1:0] decision_kind;

  csc_border_table u_table (
    .clk          (clk),
    .flush        (flush),
    .write_valid  (south_dec_valid),
    .write_data   (south_dec_data),
    .lookup_index (resolve_key[4:0]),
    .lookup_valid (decision_valid),
    .lookup_kind  (decision_kind)
  );

  // Count each yours decision as it arrives. Its south seed entered the
  // window W + 7 cycles before the decision reaches this input, and waiting
  // for the key to resolve would take up to W - 1 cycles more, past the
  // drain of the seed's bank.
  reg [1:0]  arrival_valid;
  reg [35:0] arrival_request;

  genvar m;
  generate
    for (m = 0; m < 2; m = m + 1) begin : gen_arrival
      wire [17:0] word = south_dec_data[18*m +: 18];
      wire        arrival_yours = south_dec_valid[m] & (word[1:0] == 2'd1);

      always @(posedge clk) begin
        if (flush)
          arrival_valid[m] <= 1'b0;
        else
          arrival_valid[m] <= arrival_yours;
      end

      // Time the bound from the south seed, W + 7 cycles before the arrival
      always @(posedge clk) begin
        arrival_request[18*m +: 18] <= {cycle - {1'b0, cfg_window} - 6'd7 + LAST_POP, word[17], word[16:14], 5'd0, word[13:11]};
      end
    end
  endgenerate

  // Resolve the held entry. Mine and yours drop it, free counts the held
  // copy, and a held copy without a decision counts itself.
  wire yours = decision_valid & (decision_kind == 2'd1);
  wire free = decision_valid & (decision_kind == 2'd2);
  wire count_held = held_valid & held_counted & (free | ~decision_valid);

  reg        resolve_valid;
  reg [17:0] resolve_request;

  always @(posedge clk) begin
    if (flush) begin
      resolve_valid <= 1'b0;
      border_unmatched <= 1'b0;
      border_alone <= 1'b0;
    end else begin
      resolve_valid <= count_held;
      border_unmatched <= yours & ~held_valid;
      border_alone <= held_valid & ~decision_valid;
    end
  end

  always @(posedge clk) begin
    resolve_request <= {resolve_key + LAST_POP, held_view, held_bin, 5'd0, held_col};
  end

  // Put the requests with the least time left first
  assign count_valid = {lane_local[1], lane_local[0], arrival_valid, resolve_valid};
  assign count_request = {lane_request[1], lane_request[0], arrival_request, resolve_request};

  assign pileup_count = {lane_pileup[1] & lane_pileup[0], lane_pileup[1] ^ lane_pileup[0]};
  assign below_count = {lane_below[1] & lane_below[0], lane_below[1] ^ lane_below[0]};

endmodule
