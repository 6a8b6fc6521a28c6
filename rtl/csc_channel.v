// Channel retiming between two slices
module csc_channel (
  input  wire        clk,
  input  wire        rst,
  input  wire        halo_from_north_valid,
  input  wire [29:0] halo_from_north_data,
  output reg         halo_to_south_valid,
  output reg  [29:0] halo_to_south_data,
  input  wire [1:0]  dec_from_south_valid,
  input  wire [35:0] dec_from_south_data,
  output reg  [1:0]  dec_to_north_valid,
  output reg  [35:0] dec_to_north_data,
  input  wire        ring_from_south_valid,
  input  wire [48:0] ring_from_south_data,
  output wire        ring_to_north_valid,
  output wire [48:0] ring_to_north_data
);

  reg        halo_stage1_valid;
  reg [29:0] halo_stage1_data;

  // Move halo hits south in two stages
  always @(posedge clk) begin
    if (rst) begin
      halo_stage1_valid <= 1'b0;
      halo_to_south_valid <= 1'b0;
    end else begin
      halo_stage1_valid <= halo_from_north_valid;
      halo_to_south_valid <= halo_stage1_valid;
    end
  end

  always @(posedge clk) begin
    halo_stage1_data <= halo_from_north_data;
    halo_to_south_data <= halo_stage1_data;
  end

  // Move decisions north in one stage
  always @(posedge clk) begin
    if (rst) begin
      dec_to_north_valid <= 2'b00;
    end else begin
      dec_to_north_valid <= dec_from_south_valid;
    end
  end

  always @(posedge clk) begin
    dec_to_north_data <= dec_from_south_data;
  end

  // Pass the register ring north
  csc_ring_stage u_ring (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (ring_from_south_valid),
    .in_data   (ring_from_south_data),
    .out_valid (ring_to_north_valid),
    .out_data  (ring_to_north_data)
  );

endmodule
