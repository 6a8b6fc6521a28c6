// Scan shift bench of the die netlist
module scan_die_tb;

  wire        clk;
  reg         pclk;
  wire        scan_en;
  wire        test_mode;
  wire [68:0] scan_in;
  wire [68:0] scan_out;

  scan_check #(
    .CHAINS (69),
    .LIMIT  (1000)
  ) u_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift pclk a quarter period after clk. A chain that crossed from clk
  // to pclk without a lockup latch would then come out one flop short.
  always @(clk)
    pclk <= #2.5 clk;

  // Hold the resets released and every functional input still
  csc_die u_die (
    .clk           (clk),
    .rst_n         (1'b1),
    .hit_valid     (8'd0),
    .hit_data      (256'd0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .m_axis_tvalid (),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
