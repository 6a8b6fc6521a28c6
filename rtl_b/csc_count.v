// Bin counter
module csc_count #(
  parameter URGENT_DEPTH = 16,
  parameter LANE_DEPTH = 20,
  parameter STORE_DEPTH = 16,
  parameter DRAIN_DELAY = 56
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire [5:0]  cycle,
  input  wire        bank,
  input  wire        view_cut,
  input  wire        view_drain,
  input  wire        view_clear,
  input  wire [4:0]  request_valid,
  input  wire [89:0] request_data,
  output wire        clearing,
  output wire        draining,
  output wire        drain_valid,
  output wire [31:0] drain_data,
  output wire        photon,
  output wire [3:0]  drop_count,
  output wire        saturate,
  output wire [5:0]  store_occupancy
);

  wire flush = reset | view_clear;

  // Pipeline registers
  reg        read_valid;
  reg        read_from_store;
  reg [7:0]  read_pixel;
  reg [2:0]  read_bin;
  reg        read_view;
  reg        write_valid;
  reg        write_from_store;
  reg [7:0]  write_pixel;
  reg [2:0]  write_bin;
  reg        write_view;
  reg [15:0] write_value;
  reg        last_valid;
  reg [7:0]  last_pixel;
  reg [2:0]  last_bin;
  reg        last_view;
  reg [15:0] last_value;
  reg        old_view_closed;
  reg        clear_active;
  reg [6:0]  clear_addr;

  wire        urgent_valid;
  wire        urgent_ready;
  wire [17:0] urgent_head;
  wire [1:0]  urgent_late;
  wire [35:0] urgent_late_data;
  wire [2:0]  urgent_overflow;
  wire        normal_valid;
  wire        normal_ready;
  wire [17:0] normal_head;
  wire [1:0]  normal_late;
  wire [35:0] normal_late_data;
  wire [2:0]  normal_overflow;
  wire        store_take;
  wire [11:0] store_entry;
  wire        store_drop;
  wire [2:0]  store_overflow;
  reg         old_take;
  reg         head_valid;
  reg         head_from_store;
  reg [11:0]  head_data;

  // Clock the unit only while requests, the store, the pipeline or a clear
  // are busy. The take gate also needs the clock until it closes.
  wire count_clk;
  wire store_busy = (store_occupancy != 6'd0) | old_take;
  wire count_enable = flush | view_cut | view_drain | clear_active | (|request_valid) | urgent_valid | normal_valid | store_busy | head_valid | read_valid | write_valid | last_valid;

  csc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // Queue the requests in two classes. Resolutions and yours decisions
  // arrive with less time left than the own and border lanes, so a plain
  // queue let them wait behind lane requests past their last cycle.
  wire pop_urgent;
  wire pop_normal;

  csc_count_queue #(
    .DEPTH  (URGENT_DEPTH),
    .WIDTH  (18),
    .PUSHES (3)
  ) u_urgent_queue (
    .clk        (count_clk),
    .flush      (flush),
    .cycle      (cycle),
    .pop        (pop_urgent),
    .push_valid (request_valid[2:0]),
    .push_data  (request_data[53:0]),
    .head_valid (urgent_valid),
    .head_ready (urgent_ready),
    .head_data  (urgent_head),
    .late_valid (urgent_late),
    .late_data  (urgent_late_data),
    .overflow   (urgent_overflow)
  );

  csc_count_queue #(
    .DEPTH  (LANE_DEPTH),
    .WIDTH  (18),
    .PUSHES (2)
  ) u_normal_queue (
    .clk        (count_clk),
    .flush      (flush),
    .cycle      (cycle),
    .pop        (pop_normal),
    .push_valid (request_valid[4:3]),
    .push_data  (request_data[89:54]),
    .head_valid (normal_valid),
    .head_ready (normal_ready),
    .head_data  (normal_head),
    .late_valid (normal_late),
    .late_data  (normal_late_data),
    .overflow   (normal_overflow)
  );

  // Open the take gate for old-view store entries at the cut. An entry
  // taken in cycle c is written at c + 3, which must come before view_drain
  // arrives DRAIN_DELAY cycles after the cut.
  localparam [6:0] TAKE_CYCLES = DRAIN_DELAY - 4;
  reg [6:0] take_left;

  always @(posedge count_clk) begin
    if (flush) begin
      take_left <= 7'd0;
      old_take <= 1'b0;
    end else if (view_cut) begin
      take_left <= TAKE_CYCLES;
      old_take <= 1'b1;
    end else if (old_take) begin
      take_left <= take_left - 7'd1;
      old_take <= (take_left != 7'd1);
    end
  end

  // Keep the requests that pass their last cycle in the queues, urgent
  // first, so that the store stays in order of last cycles
  wire retire;

  csc_count_store #(
    .DEPTH  (STORE_DEPTH),
    .WIDTH  (12),
    .PUSHES (4)
  ) u_store (
    .clk        (count_clk),
    .flush      (flush),
    .bank       (bank),
    .old_take   (old_take),
    .old_closed (old_view_closed | view_drain),
    .push_valid ({normal_late, urgent_late}),
    .push_data  ({normal_late_data[29:18], normal_late_data[11:0], urgent_late_data[29:18], urgent_late_data[11:0]}),
    .retire     (retire),
    .take_valid (store_take),
    .take_data  (store_entry),
    .head_drop  (store_drop),
    .overflow   (store_overflow),
    .occupancy  (store_occupancy)
  );

  // Take a store entry first, then the queue head whose last cycle comes
  // first among those that can still make it
  wire [5:0] urgent_lead = urgent_head[17:12] - normal_head[17:12];
  wire       urgent_first = urgent_ready & (~normal_ready | urgent_lead[5] | (urgent_lead == 6'd0));

  assign pop_urgent = ~store_take & urgent_first;
  assign pop_normal = ~store_take & ~urgent_first & normal_ready;

  always @(posedge count_clk) begin
    if (flush)
      head_valid <= 1'b0;
    else
      head_valid <= store_take | urgent_ready | normal_ready;
  end

  always @(posedge count_clk) begin
    head_from_store <= store_take;
    head_data <= store_take ? store_entry : (urgent_first ? urgent_head[11:0] : normal_head[11:0]);
  end

  // Issue the read
  wire [7:0] head_pixel = head_data[7:0];
  wire [2:0] head_bin = head_data[10:8];
  wire       head_view = head_data[11];
  wire [1:0] head_macro = {head_pixel[7], head_bin[2]};

  always @(posedge count_clk) begin
    if (flush)
      read_valid <= 1'b0;
    else
      read_valid <= head_valid;
  end

  always @(posedge count_clk) begin
    read_from_store <= head_from_store;
    read_pixel <= head_pixel;
    read_bin <= head_bin;
    read_view <= head_view;
  end

  // Take the bin from the bank, or from a write still in flight
  wire [63:0] bank0_read [0:3];
  wire [63:0] bank1_read [0:3];
  wire [1:0]  read_macro = {read_pixel[7], read_bin[2]};
  wire [63:0] read_word = read_view ? bank1_read[read_macro] : bank0_read[read_macro];
  wire [15:0] stored = read_word[16*read_bin[1:0] +: 16];
  wire        write_issue;
  wire        forward_write = write_issue & (write_pixel == read_pixel) & (write_bin == read_bin) & (write_view == read_view);
  wire        forward_last = last_valid & (last_pixel == read_pixel) & (last_bin == read_bin) & (last_view == read_view);
  wire [15:0] base = forward_write ? write_value : (forward_last ? last_value : stored);

  // Saturation event, kept for the status sticky bit
  (* keep *) wire count_saturate = read_valid & (base == 16'hffff);

  assign saturate = count_saturate;

  wire [15:0] incremented = (base == 16'hffff) ? base : base + 16'd1;

  always @(posedge count_clk) begin
    if (flush)
      write_valid <= 1'b0;
    else
      write_valid <= read_valid;
  end

  always @(posedge count_clk) begin
    write_from_store <= read_from_store;
    write_pixel <= read_pixel;
    write_bin <= read_bin;
    write_view <= read_view;
    write_value <= incremented;
  end

  // Refuse a write into a bank whose drain has begun, and any write during
  // a clear. Both are counted as drops.
  always @(posedge count_clk) begin
    if (flush)
      old_view_closed <= 1'b0;
    else if (view_cut)
      old_view_closed <= 1'b0;
    else if (view_drain)
      old_view_closed <= 1'b1;
  end

  wire write_stale = (write_view != bank) & (old_view_closed | view_drain);
  wire [1:0] write_macro = {write_pixel[7], write_bin[2]};
  wire [63:0] write_mask = {48'd0, 16'hffff} << {write_bin[1:0], 4'd0};

  assign write_issue = write_valid & ~write_stale & ~clear_active;
  assign retire = write_valid & write_from_store;

  // Keep the write of the cycle before, whose read-back a read in the same
  // cycle as that write still missed
  always @(posedge count_clk) begin
    if (flush)
      last_valid <= 1'b0;
    else
      last_valid <= write_issue;
  end

  always @(posedge count_clk) begin
    last_pixel <= write_pixel;
    last_bin <= write_bin;
    last_view <= write_view;
    last_value <= write_value;
  end

  assign photon = write_issue;
  assign drop_count = {1'b0, urgent_overflow} + {1'b0, normal_overflow} + {1'b0, store_overflow} + {3'd0, store_drop} + {3'd0, write_valid & ~write_issue};

  // Check that old-view store entries reach their bank before its drain,
  // and that no store write is refused
  wire old_store_take = store_take & (store_entry[11] != bank);
  wire old_store_head = head_valid & head_from_store & (head_view != bank);
  wire old_store_read = read_valid & read_from_store & (read_view != bank);
  wire old_store_write = write_valid & write_from_store & (write_view != bank);

  always @(posedge clk) begin
    if (!reset) begin
      assert (!((old_view_closed | view_drain) & (old_store_take | old_store_head | old_store_read | old_store_write)))
        else $error("old-view store entry taken too late for the drain");
      assert (!(write_valid & write_from_store & ~write_issue))
        else $error("store write refused");
    end
  end

  // Clear both banks, one address of all eight macros a cycle
  always @(posedge count_clk) begin
    if (reset) begin
      clear_active <= 1'b0;
      clear_addr <= 7'd0;
    end else if (view_clear) begin
      clear_active <= 1'b1;
      clear_addr <= 7'd0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127)
        clear_active <= 1'b0;
    end
  end

  assign clearing = clear_active;

  // Drain the bank that is not counting
  wire        drain_bank;
  wire        drain_busy;
  wire        drain_read;
  wire        drain_write;
  wire [1:0]  drain_macro;
  wire [6:0]  drain_addr;
  wire [1:0]  drain_read_macro;
  wire [63:0] drain_word = drain_bank ? bank1_read[drain_read_macro] : bank0_read[drain_read_macro];

  csc_drain u_drain (
    .clk         (clk),
    .flush       (flush),
    .scan_en     (scan_en),
    .start       (view_drain),
    .bank        (bank),
    .read_data   (drain_word),
    .drain_bank  (drain_bank),
    .busy        (drain_busy),
    .read_en     (drain_read),
    .write_en    (drain_write),
    .macro       (drain_macro),
    .addr        (drain_addr),
    .read_macro  (drain_read_macro),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

  assign draining = drain_busy;

  // Steer the macro ports of each bank to the clear, the drain or the count
  wire [1:0]  bank_clk;
  wire [1:0]  bank_enable;
  wire [1:0]  bank_drained;
  wire [6:0]  bank_read_addr [0:1];
  wire [6:0]  bank_write_addr [0:1];
  wire [63:0] bank_write_data [0:1];
  wire [63:0] bank_write_mask [0:1];
  wire [3:0]  bank_read_en [0:1];
  wire [3:0]  bank_write_en [0:1];

  genvar b;
  genvar m;
  generate
    for (b = 0; b < 2; b = b + 1) begin : gen_bank
      assign bank_drained[b] = drain_busy & (drain_bank == b);
      assign bank_enable[b] = clear_active | bank_drained[b] | (head_valid & (head_view == b)) | (write_valid & (write_view == b));

      csc_clock_gate u_bank_gate (
        .clk       (clk),
        .enable    (bank_enable[b]),
        .scan_en   (scan_en),
        .gated_clk (bank_clk[b])
      );

      // Check the bank clock against the macro enables. It may also run
      // for a write that turns out stale, which is dropped.
      always @(posedge clk) begin
        if (!reset) begin
          assert (!bank_enable[b] || (|bank_read_en[b]) || (|bank_write_en[b]) || (head_valid && head_view == b) || (write_valid && write_view == b))
            else $error("bank %0d clock enabled while the bank is idle", b);
          assert (bank_enable[b] || !((|bank_read_en[b]) || (|bank_write_en[b])))
            else $error("bank %0d accessed with its clock stopped", b);
        end
      end

      assign bank_read_addr[b] = bank_drained[b] ? drain_addr : head_pixel[6:0];
      assign bank_write_addr[b] = clear_active ? clear_addr : (bank_drained[b] ? drain_addr : write_pixel[6:0]);
      assign bank_write_data[b] = (clear_active | bank_drained[b]) ? 64'd0 : {4{write_value}};
      assign bank_write_mask[b] = (clear_active | bank_drained[b]) ? {64{1'b1}} : write_mask;

      for (m = 0; m < 4; m = m + 1) begin : gen_macro
        assign bank_read_en[b][m] = bank_drained[b] ? (drain_read & (drain_macro == m)) : (head_valid & (head_view == b) & (head_macro == m));
        assign bank_write_en[b][m] = clear_active | (bank_drained[b] ? (drain_write & (drain_macro == m)) : (write_issue & (write_view == b) & (write_macro == m)));
      end
    end
  endgenerate

  // Bank 0 counts even views and bank 1 odd views. Macros 0 and 1 hold
  // bins 0..3 and 4..7 of pixels 0..127, macros 2 and 3 of pixels 128..255.
  csc_sram_2p u_bank0_sram0 (
    .clk        (bank_clk[0]),
    .read_en    (bank_read_en[0][0]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank0_read[0]),
    .write_en   (bank_write_en[0][0]),
    .write_addr (bank_write_addr[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0])
  );

  csc_sram_2p u_bank0_sram1 (
    .clk        (bank_clk[0]),
    .read_en    (bank_read_en[0][1]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank0_read[1]),
    .write_en   (bank_write_en[0][1]),
    .write_addr (bank_write_addr[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0])
  );

  csc_sram_2p u_bank0_sram2 (
    .clk        (bank_clk[0]),
    .read_en    (bank_read_en[0][2]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank0_read[2]),
    .write_en   (bank_write_en[0][2]),
    .write_addr (bank_write_addr[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0])
  );

  csc_sram_2p u_bank0_sram3 (
    .clk        (bank_clk[0]),
    .read_en    (bank_read_en[0][3]),
    .read_addr  (bank_read_addr[0]),
    .read_data  (bank0_read[3]),
    .write_en   (bank_write_en[0][3]),
    .write_addr (bank_write_addr[0]),
    .write_data (bank_write_data[0]),
    .write_mask (bank_write_mask[0])
  );

  csc_sram_2p u_bank1_sram0 (
    .clk        (bank_clk[1]),
    .read_en    (bank_read_en[1][0]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank1_read[0]),
    .write_en   (bank_write_en[1][0]),
    .write_addr (bank_write_addr[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1])
  );

  csc_sram_2p u_bank1_sram1 (
    .clk        (bank_clk[1]),
    .read_en    (bank_read_en[1][1]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank1_read[1]),
    .write_en   (bank_write_en[1][1]),
    .write_addr (bank_write_addr[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1])
  );

  csc_sram_2p u_bank1_sram2 (
    .clk        (bank_clk[1]),
    .read_en    (bank_read_en[1][2]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank1_read[2]),
    .write_en   (bank_write_en[1][2]),
    .write_addr (bank_write_addr[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1])
  );

  csc_sram_2p u_bank1_sram3 (
    .clk        (bank_clk[1]),
    .read_en    (bank_read_en[1][3]),
    .read_addr  (bank_read_addr[1]),
    .read_data  (bank1_read[3]),
    .write_en   (bank_write_en[1][3]),
    .write_addr (bank_write_addr[1]),
    .write_data (bank_write_data[1]),
    .write_mask (bank_write_mask[1])
  );

endmodule
