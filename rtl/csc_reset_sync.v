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

  // Bypass the flops in scan so that the reset is controlled from the pin.
  // The selector is built from kit cells, because synthesis folded a plain
  // mux into an OA222 whose redundant term let the pin reach the core flops
  // with test_mode held low.
  wire rst_pin;
  wire functional;

  INVx1_ASAP7_75t_L u_pin_inverter (
    .A (rst_n_in),
    .Y (rst_pin)
  );

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_out)
  );

endmodule
