// Halo alignment
module csc_halo (
  input  wire        clk,
  input  wire        flush,
  input  wire        cal_valid,
  input  wire [7:0]  cal_pixel,
  input  wire [11:0] cal_time,
  input  wire [13:0] cal_amp,
  input  wire        cal_view,
  output reg         south_halo_valid,
  output reg  [29:0] south_halo_data,
  output wire        own_valid,
  output wire [4:0]  own_row,
  output wire [2:0]  own_col,
  output wire [11:0] own_time,
  output wire [13:0] own_amp,
  output wire        own_view
);

  // Send row-0 hits to the south neighbour
  always @(posedge clk) begin
    if (flush)
      south_halo_valid <= 1'b0;
    else
      south_halo_valid <= cal_valid & (cal_pixel[7:3] == 5'd0);
  end

  always @(posedge clk) begin
    south_halo_data <= {cal_view, cal_amp, cal_time, cal_pixel[2:0]};
  end

  // Delay own hits by the four flops of the halo path (this register, two
  // channel flops and the neighbour's input register), so that both copies
  // of a row-0 hit enter their windows in the same cycle.
  reg [3:0]  delay_valid;
  reg [34:0] delay_hit [0:3];

  always @(posedge clk) begin
    if (flush)
      delay_valid <= 4'd0;
    else
      delay_valid <= {delay_valid[2:0], cal_valid};
  end

  always @(posedge clk) begin
    delay_hit[0] <= {cal_view, cal_amp, cal_time, cal_pixel};
    delay_hit[1] <= delay_hit[0];
    delay_hit[2] <= delay_hit[1];
    delay_hit[3] <= delay_hit[2];
  end

  assign own_valid = delay_valid[3];
  assign own_row = delay_hit[3][7:3];
  assign own_col = delay_hit[3][2:0];
  assign own_time = delay_hit[3][19:8];
  assign own_amp = delay_hit[3][33:20];
  assign own_view = delay_hit[3][34];

endmodule
