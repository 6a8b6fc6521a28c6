// Bank drain
module csc_drain (
  input  wire        clk,
  input  wire        flush,
  input  wire        scan_en,
  input  wire        start,
  input  wire        bank,
  input  wire [63:0] read_data,
  output reg         drain_bank,
  output wire        busy,
  output wire        read_en,
  output wire        write_en,
  output wire [1:0]  macro,
  output wire [6:0]  addr,
  output reg  [1:0]  read_macro,
  output reg         drain_valid,
  output reg  [31:0] drain_data
);

  reg       active;
  reg [9:0] step;
  reg       low_pending;
  reg       high_pending;
  reg [31:0] high_half;

  // Clock the unit only while a drain or its last beats are in flight
  wire drain_clk;
  wire drain_enable = flush | start | active | low_pending | high_pending | drain_valid;

  csc_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_enable),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  // Step through the 512 words of the bank that is not counting. Even
  // steps read word step/2, odd steps write it back as zero.
  always @(posedge drain_clk) begin
    if (flush) begin
      active <= 1'b0;
      step <= 10'd0;
      drain_bank <= 1'b0;
    end else if (start && !active) begin
      active <= 1'b1;
      step <= 10'd0;
      drain_bank <= ~bank;
    end else if (active) begin
      step <= step + 10'd1;
      if (step == 10'd1023)
        active <= 1'b0;
    end
  end

  // Word w is pixel w/2, bins 0..3 (even w) or 4..7 (odd w)
  wire [8:0] word = step[9:1];

  assign busy = active;
  assign read_en = active & ~step[0];
  assign write_en = active & step[0];
  assign macro = {word[8], word[0]};
  assign addr = word[7:1];

  // Send the low half of each word, then the high half
  always @(posedge drain_clk) begin
    if (flush) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending <= read_en;
      high_pending <= low_pending;
    end
  end

  always @(posedge drain_clk) begin
    if (read_en)
      read_macro <= macro;
  end

  always @(posedge drain_clk) begin
    if (low_pending)
      high_half <= read_data[63:32];
  end

  always @(posedge drain_clk) begin
    if (flush) begin
      drain_valid <= 1'b0;
      drain_data <= 32'd0;
    end else if (low_pending) begin
      drain_valid <= 1'b1;
      drain_data <= read_data[31:0];
    end else if (high_pending) begin
      drain_valid <= 1'b1;
      drain_data <= high_half;
    end else begin
      drain_valid <= 1'b0;
      drain_data <= 32'd0;
    end
  end

endmodule
