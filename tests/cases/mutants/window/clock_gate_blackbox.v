// Clock gate as a black box
(* blackbox *)
module csc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  output wire gated_clk
);
endmodule
