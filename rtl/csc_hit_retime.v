// Slice input retiming
module csc_hit_retime (
  input  wire        clk,
  input  wire        core_rst,
  input  wire        pin_hit_valid,
  input  wire [31:0] pin_hit_data,
  input  wire        seq_view_run,
  input  wire        seq_view_cut,
  input  wire        seq_view_drain,
  input  wire        seq_view_clear,
  output reg         slice_rst_n,
  output wire        local_rst,
  output reg         hit_valid,
  output reg  [31:0] hit_data,
  output reg         view_run,
  output reg         view_cut,
  output reg         view_drain,
  output reg         view_clear
);

  reg        stage1_valid;
  reg [31:0] stage1_data;

  // Release every slice in the same cycle
  always @(posedge clk) begin
    slice_rst_n <= ~core_rst;
  end

  assign local_rst = ~slice_rst_n;

  // Retime the hit strobe
  always @(posedge clk) begin
    if (local_rst) begin
      stage1_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      stage1_valid <= pin_hit_valid;
      hit_valid <= stage1_valid;
    end
  end

  // Retime the hit word
  always @(posedge clk) begin
    stage1_data <= pin_hit_data;
    hit_data <= stage1_data;
  end

  // Hand the view controls to the slice
  always @(posedge clk) begin
    if (local_rst) begin
      view_run <= 1'b0;
      view_cut <= 1'b0;
      view_drain <= 1'b0;
      view_clear <= 1'b0;
    end else begin
      view_run <= seq_view_run;
      view_cut <= seq_view_cut;
      view_drain <= seq_view_drain;
      view_clear <= seq_view_clear;
    end
  end

endmodule
