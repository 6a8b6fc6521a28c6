// Clock gate against a register enable
//
// Runs with multiclock on, each solver step half a clock period. A register
// behind csc_clock_gate and its cell model must hold the same value at every
// step as a register on the free-running clock with the gate's enable, while
// scan_en is 0 and the enable and data change at any step.
module icg_check (
  input  wire       enable,
  input  wire [7:0] data
);

  reg clk = 1'b0;
  reg first = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end

  wire gated_clk;

  csc_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  reg [7:0] gated_value;
  reg [7:0] enabled_value;

  always @(posedge gated_clk) begin
    gated_value <= data;
  end

  always @(posedge clk) begin
    if (enable)
      enabled_value <= data;
  end

  // Start equal with the clock low, and stay equal
  always @* begin
    if (first) begin
      assume (!clk);
      assume (gated_value == enabled_value);
    end
    assert (gated_value == enabled_value);
  end

endmodule
