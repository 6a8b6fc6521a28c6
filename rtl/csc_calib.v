// Hit calibration
module csc_calib (
  input  wire        clk,
  input  wire        flush,
  input  wire        hit_take,
  input  wire [31:0] hit_word,
  input  wire        hit_view,
  input  wire        trim_request,
  input  wire        trim_write,
  input  wire [7:0]  trim_addr,
  input  wire [31:0] trim_write_data,
  output wire        trim_grant,
  output wire [31:0] trim_read_data,
  output reg         cal_valid,
  output reg  [7:0]  cal_pixel,
  output reg  [11:0] cal_time,
  output reg  [13:0] cal_amp,
  output reg         cal_view
);

  // Trim memory, shared with the register ring
  wire        trim_enable;
  wire        trim_write_enable;
  wire [7:0]  trim_sram_addr;
  wire [31:0] trim_word;

  assign trim_grant = ~hit_take;
  assign trim_enable = hit_take | trim_request;
  assign trim_write_enable = ~hit_take & trim_request & trim_write;
  assign trim_sram_addr = hit_take ? hit_word[31:24] : trim_addr;
  assign trim_read_data = trim_word;

  csc_sram_1p u_trim_sram (
    .clk        (clk),
    .enable     (trim_enable),
    .write_en   (trim_write_enable),
    .addr       (trim_sram_addr),
    .write_data (trim_write_data),
    .read_data  (trim_word)
  );

  // Wait for the trim word
  reg        read_valid;
  reg [7:0]  read_pixel;
  reg [11:0] read_time;
  reg [11:0] read_amp;
  reg        read_view;

  always @(posedge clk) begin
    if (flush)
      read_valid <= 1'b0;
    else
      read_valid <= hit_take;
  end

  always @(posedge clk) begin
    read_pixel <= hit_word[31:24];
    read_time <= hit_word[23:12];
    read_amp <= hit_word[11:0];
    read_view <= hit_view;
  end

  // Register the trim word
  reg        trim_valid;
  reg [7:0]  trim_pixel;
  reg [11:0] trim_time;
  reg [11:0] trim_amp;
  reg        trim_view;
  reg [15:0] trim_gain;
  reg [15:0] trim_offset;

  always @(posedge clk) begin
    if (flush)
      trim_valid <= 1'b0;
    else
      trim_valid <= read_valid;
  end

  always @(posedge clk) begin
    trim_pixel <= read_pixel;
    trim_time <= read_time;
    trim_amp <= read_amp;
    trim_view <= read_view;
    trim_gain <= trim_word[15:0];
    trim_offset <= trim_word[31:16];
  end

  // Form the partial products of amplitude and gain
  wire [27:0] row0 = {12'd0, trim_gain & {16{trim_amp[0]}}};
  wire [27:0] row1 = {11'd0, trim_gain & {16{trim_amp[1]}}, 1'd0};
  wire [27:0] row2 = {10'd0, trim_gain & {16{trim_amp[2]}}, 2'd0};
  wire [27:0] row3 = {9'd0, trim_gain & {16{trim_amp[3]}}, 3'd0};
  wire [27:0] row4 = {8'd0, trim_gain & {16{trim_amp[4]}}, 4'd0};
  wire [27:0] row5 = {7'd0, trim_gain & {16{trim_amp[5]}}, 5'd0};
  wire [27:0] row6 = {6'd0, trim_gain & {16{trim_amp[6]}}, 6'd0};
  wire [27:0] row7 = {5'd0, trim_gain & {16{trim_amp[7]}}, 7'd0};
  wire [27:0] row8 = {4'd0, trim_gain & {16{trim_amp[8]}}, 8'd0};
  wire [27:0] row9 = {3'd0, trim_gain & {16{trim_amp[9]}}, 9'd0};
  wire [27:0] row10 = {2'd0, trim_gain & {16{trim_amp[10]}}, 10'd0};
  wire [27:0] row11 = {1'd0, trim_gain & {16{trim_amp[11]}}, 11'd0};

  // Reduce twelve rows to two in five levels of full adders
  wire [27:0] sum1a = row0 ^ row1 ^ row2;
  wire [27:0] carry1a = {(row0[26:0] & row1[26:0]) | (row0[26:0] & row2[26:0]) | (row1[26:0] & row2[26:0]), 1'b0};
  wire [27:0] sum1b = row3 ^ row4 ^ row5;
  wire [27:0] carry1b = {(row3[26:0] & row4[26:0]) | (row3[26:0] & row5[26:0]) | (row4[26:0] & row5[26:0]), 1'b0};
  wire [27:0] sum1c = row6 ^ row7 ^ row8;
  wire [27:0] carry1c = {(row6[26:0] & row7[26:0]) | (row6[26:0] & row8[26:0]) | (row7[26:0] & row8[26:0]), 1'b0};
  wire [27:0] sum1d = row9 ^ row10 ^ row11;
  wire [27:0] carry1d = {(row9[26:0] & row10[26:0]) | (row9[26:0] & row11[26:0]) | (row10[26:0] & row11[26:0]), 1'b0};

  wire [27:0] sum2a = sum1a ^ carry1a ^ sum1b;
  wire [27:0] carry2a = {(sum1a[26:0] & carry1a[26:0]) | (sum1a[26:0] & sum1b[26:0]) | (carry1a[26:0] & sum1b[26:0]), 1'b0};
  wire [27:0] sum2b = carry1b ^ sum1c ^ carry1c;
  wire [27:0] carry2b = {(carry1b[26:0] & sum1c[26:0]) | (carry1b[26:0] & carry1c[26:0]) | (sum1c[26:0] & carry1c[26:0]), 1'b0};

  wire [27:0] sum3a = sum2a ^ carry2a ^ sum2b;
  wire [27:0] carry3a = {(sum2a[26:0] & carry2a[26:0]) | (sum2a[26:0] & sum2b[26:0]) | (carry2a[26:0] & sum2b[26:0]), 1'b0};
  wire [27:0] sum3b = carry2b ^ sum1d ^ carry1d;
  wire [27:0] carry3b = {(carry2b[26:0] & sum1d[26:0]) | (carry2b[26:0] & carry1d[26:0]) | (sum1d[26:0] & carry1d[26:0]), 1'b0};

  wire [27:0] sum4 = sum3a ^ carry3a ^ sum3b;
  wire [27:0] carry4 = {(sum3a[26:0] & carry3a[26:0]) | (sum3a[26:0] & sum3b[26:0]) | (carry3a[26:0] & sum3b[26:0]), 1'b0};

  wire [27:0] sum5 = sum4 ^ carry4 ^ carry3b;
  wire [27:0] carry5 = {(sum4[26:0] & carry4[26:0]) | (sum4[26:0] & carry3b[26:0]) | (carry4[26:0] & carry3b[26:0]), 1'b0};

  reg        product_valid;
  reg [7:0]  product_pixel;
  reg [11:0] product_time;
  reg        product_view;
  reg [15:0] product_offset;
  reg [27:0] product_sum;
  reg [27:0] product_carry;

  always @(posedge clk) begin
    if (flush)
      product_valid <= 1'b0;
    else
      product_valid <= trim_valid;
  end

  always @(posedge clk) begin
    product_pixel <= trim_pixel;
    product_time <= trim_time;
    product_view <= trim_view;
    product_offset <= trim_offset;
    product_sum <= sum5;
    product_carry <= carry5;
  end

  // Add sum and carry, and keep the integer part
  wire [27:0] product = product_sum + product_carry;

  reg        scaled_valid;
  reg [7:0]  scaled_pixel;
  reg [11:0] scaled_time;
  reg        scaled_view;
  reg [15:0] scaled_offset;
  reg [15:0] scaled_amp;

  always @(posedge clk) begin
    if (flush)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= product_valid;
  end

  always @(posedge clk) begin
    scaled_pixel <= product_pixel;
    scaled_time <= product_time;
    scaled_view <= product_view;
    scaled_offset <= product_offset;
    scaled_amp <= product[27:12];
  end

  // Add the signed offset and clamp to 0..16383
  wire [17:0] offset_sum = {2'b00, scaled_amp} + {{2{scaled_offset[15]}}, scaled_offset};
  wire        below_zero = offset_sum[17];
  wire        above_range = ~offset_sum[17] & (offset_sum[16:14] != 3'd0);

  always @(posedge clk) begin
    if (flush)
      cal_valid <= 1'b0;
    else
      cal_valid <= scaled_valid;
  end

  always @(posedge clk) begin
    cal_pixel <= scaled_pixel;
    cal_time <= scaled_time;
    cal_view <= scaled_view;
    if (below_zero)
      cal_amp <= 14'd0;
    else if (above_range)
      cal_amp <= 14'h3fff;
    else
      cal_amp <= offset_sum[13:0];
  end

endmodule
