// Register ring stage
module csc_ring_stage (
  input  wire        clk,
  input  wire        rst,
  input  wire        in_valid,
  input  wire [48:0] in_data,
  output reg         out_valid,
  output reg  [48:0] out_data
);

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
