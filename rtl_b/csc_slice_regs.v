// Slice registers
module csc_slice_regs #(
  parameter WINDOW_SLOTS = 16
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         counter_clear,
  input  wire         scan_en,
  input  wire         access,
  input  wire         access_write,
  input  wire [9:0]   access_addr,
  input  wire [31:0]  access_data,
  output reg  [31:0]  read_data,
  output reg          access_error,
  input  wire         running,
  input  wire         clearing,
  input  wire         draining,
  input  wire         bank,
  input  wire         hit_taken,
  input  wire         halo_taken,
  input  wire         photon,
  input  wire [1:0]   pileup_count,
  input  wire [1:0]   below_count,
  input  wire         halo_drop,
  input  wire [3:0]   drop_count,
  input  wire         border_unmatched,
  input  wire         border_alone,
  input  wire         count_saturate,
  input  wire         view_boundary,
  input  wire [5:0]   store_occupancy,
  output reg          hit_enable,
  output reg  [4:0]   cfg_window,
  output wire [127:0] cfg_thresh
);

  localparam [4:0] WINDOW_MAX = (WINDOW_SLOTS < 16) ? WINDOW_SLOTS : 16;

  // Word addresses
  localparam [9:0] ADDR_CTRL = 10'h000;
  localparam [9:0] ADDR_WINDOW = 10'h001;
  localparam [9:0] ADDR_STATUS = 10'h010;
  localparam [9:0] ADDR_HITS = 10'h020;
  localparam [9:0] ADDR_STORE_PEAK = 10'h029;

  // Decode the access
  wire is_ctrl = (access_addr == ADDR_CTRL);
  wire is_window = (access_addr == ADDR_WINDOW);
  wire is_thresh = (access_addr[9:3] == 7'h01);
  wire is_status = (access_addr == ADDR_STATUS);
  wire is_counter = (access_addr >= ADDR_HITS) && (access_addr <= ADDR_STORE_PEAK);
  wire window_legal = (access_data >= 32'd1) && (access_data <= {27'd0, WINDOW_MAX});
  wire write_ctrl = access & access_write & is_ctrl;
  wire write_window = access & access_write & is_window & ~running & window_legal;
  wire write_thresh = access & access_write & is_thresh & ~running;

  // Clock the configuration registers only for a write or a reset
  wire regs_clk;
  wire regs_enable = reset | write_ctrl | write_window | write_thresh;

  csc_clock_gate u_regs_gate (
    .clk       (clk),
    .enable    (regs_enable),
    .scan_en   (scan_en),
    .gated_clk (regs_clk)
  );

  always @(posedge regs_clk) begin
    if (reset)
      hit_enable <= 1'b1;
    else if (write_ctrl)
      hit_enable <= access_data[0];
  end

  always @(posedge regs_clk) begin
    if (reset)
      cfg_window <= WINDOW_MAX;
    else if (write_window)
      cfg_window <= access_data[4:0];
  end

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_thresh
      localparam [15:0] THRESH_RESET = (k + 1) * 1024;
      reg [15:0] value;

      always @(posedge regs_clk) begin
        if (reset)
          value <= THRESH_RESET;
        else if (write_thresh && access_addr[2:0] == k)
          value <= access_data[15:0];
      end

      assign cfg_thresh[16*k +: 16] = value;
    end
  endgenerate

  // Status counters, in register order
  wire [511:0] counters;
  wire [3:0]   counter_step [0:8];

  assign counter_step[0] = {3'd0, hit_taken};
  assign counter_step[1] = {3'd0, halo_taken};
  assign counter_step[2] = {3'd0, photon};
  assign counter_step[3] = {2'd0, pileup_count};
  assign counter_step[4] = {2'd0, below_count};
  assign counter_step[5] = {3'd0, halo_drop};
  assign counter_step[6] = drop_count;
  assign counter_step[7] = {3'd0, border_unmatched};
  assign counter_step[8] = {3'd0, border_alone};

  genvar c;
  generate
    for (c = 0; c < 9; c = c + 1) begin : gen_counter
      reg [3:0]  step;
      reg [31:0] value;

      // Register the increment first, to keep its source logic out of
      // the 32-bit add
      always @(posedge clk) begin
        if (reset || counter_clear)
          step <= 4'd0;
        else
          step <= counter_step[c];
      end

      always @(posedge clk) begin
        if (reset || counter_clear)
          value <= 32'd0;
        else
          value <= value + {28'd0, step};
      end

      assign counters[32*c +: 32] = value;
    end
  endgenerate

  // Highest store occupancy since the last clear, stopping at 31
  reg [5:0] occupancy;
  reg [4:0] store_peak;

  always @(posedge clk) begin
    if (reset || counter_clear)
      occupancy <= 6'd0;
    else
      occupancy <= store_occupancy;
  end

  always @(posedge clk) begin
    if (reset || counter_clear)
      store_peak <= 5'd0;
    else if (occupancy[5])
      store_peak <= 5'd31;
    else if (occupancy[4:0] > store_peak)
      store_peak <= occupancy[4:0];
  end

  assign counters[319:288] = {27'd0, store_peak};
  assign counters[511:320] = 192'd0;

  // Sticky saturation bit, cleared at each view cut. A saturation in the
  // cycle of the cut still sets it.
  reg  saturation_sticky;
  wire status_reserved = saturation_sticky;

  always @(posedge clk) begin
    if (reset)
      saturation_sticky <= 1'b0;
    else
      saturation_sticky <= count_saturate | (saturation_sticky & ~view_boundary);
  end

  wire [31:0] status = {23'd0, status_reserved, 4'd0, bank, draining, clearing, running};

  // Read back, and refuse writes that the register does not take
  always @* begin
    read_data = access_data;
    access_error = 1'b0;
    if (is_ctrl) begin
      read_data = {31'd0, hit_enable};
    end else if (is_window) begin
      read_data = {27'd0, cfg_window};
      access_error = access_write & (running | ~window_legal);
    end else if (is_thresh) begin
      read_data = {16'd0, cfg_thresh[16*access_addr[2:0] +: 16]};
      access_error = access_write & running;
    end else if (is_status) begin
      read_data = status;
      access_error = access_write;
    end else if (is_counter) begin
      read_data = counters[32*access_addr[3:0] +: 32];
      access_error = access_write;
    end else begin
      access_error = 1'b1;
    end
  end

endmodule
