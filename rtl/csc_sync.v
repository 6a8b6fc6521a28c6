// Two-flop synchronizer
module csc_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst,
  input  wire async_in,
  output wire sync_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
