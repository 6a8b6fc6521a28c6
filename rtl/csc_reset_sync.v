// Reset synchronizer
module csc_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_out
);

  reg stage1;
  reg stage2;

  // Clock the asserted level in through two flops. The reset is sampled
  // like data, so every flop downstream resets synchronously.
  always @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // Bypass the flops in scan so that the reset is controlled from the pin
  assign rst_out = test_mode ? ~rst_n_in : stage2;

endmodule
