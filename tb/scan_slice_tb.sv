// Scan shift bench of the slice netlist
module scan_slice_tb;

  wire       clk;
  wire       scan_en;
  wire       test_mode;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  scan_check #(
    .CHAINS (8),
    .LIMIT  (1000)
  ) u_check (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Hold every functional input still
  csc_slice u_slice (
    .clk                  (clk),
    .rst_n                (1'b1),
    .slice_id             (3'd0),
    .hit_valid            (1'b0),
    .hit_data             (32'd0),
    .ring_in_valid        (1'b0),
    .ring_in_data         (49'd0),
    .ring_out_valid       (),
    .ring_out_data        (),
    .view_run             (1'b0),
    .view_cut             (1'b0),
    .view_drain           (1'b0),
    .view_clear           (1'b0),
    .drain_valid          (),
    .drain_data           (),
    .north_halo_in_valid  (1'b0),
    .north_halo_in_data   (30'd0),
    .north_dec_out_valid  (),
    .north_dec_out_data   (),
    .south_halo_out_valid (),
    .south_halo_out_data  (),
    .south_dec_in_valid   (2'd0),
    .south_dec_in_data    (36'd0),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

endmodule
