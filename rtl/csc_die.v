// Die top
module csc_die (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [7:0]   hit_valid,
  input  wire [255:0] hit_data,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [15:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  input  wire [3:0]   apb_pstrb,
  input  wire [2:0]   apb_pprot,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         m_axis_tvalid,
  output wire [255:0] m_axis_tdata,
  output wire         m_axis_tlast,
  output wire [15:0]  m_axis_tuser,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [68:0]  scan_in,
  output wire [68:0]  scan_out
);

  wire         core_rst;
  wire         apb_rst;
  wire [7:0]   slice_rst_n;
  wire [7:0]   local_rst;

  wire [7:0]   slice_hit_valid;
  wire [255:0] slice_hit_data;
  wire [7:0]   slice_view_run;
  wire [7:0]   slice_view_cut;
  wire [7:0]   slice_view_drain;
  wire [7:0]   slice_view_clear;

  wire [7:0]   ring_in_valid;
  wire [391:0] ring_in_data;
  wire [7:0]   ring_out_valid;
  wire [391:0] ring_out_data;

  wire [7:0]   halo_in_valid;
  wire [239:0] halo_in_data;
  wire [7:0]   halo_out_valid;
  wire [239:0] halo_out_data;
  wire [15:0]  dec_in_valid;
  wire [287:0] dec_in_data;
  wire [15:0]  dec_out_valid;
  wire [287:0] dec_out_data;

  wire [7:0]   drain_valid;
  wire [255:0] drain_data;

  wire         seq_view_run;
  wire         seq_view_cut;
  wire         seq_view_drain;
  wire         seq_view_clear;
  wire         running;
  wire         clearing;
  wire         draining;
  wire [15:0]  view_number;
  wire [15:0]  drain_view;
  wire [31:0]  time_base;
  wire         ctrl_run;
  wire [31:0]  view_period;

  wire         request;
  wire [15:0]  request_addr;
  wire [31:0]  request_wdata;
  wire         request_write;
  wire         acknowledge;
  wire         core_ready;
  wire [31:0]  response_data;
  wire         response_error;

  wire         ring_send_valid;
  wire [48:0]  ring_send_data;
  wire         ring_return_valid;
  wire [48:0]  ring_return_data;

  // Synchronize the resets
  csc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  csc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (apb_rst)
  );

  // Retime the west inputs of each slice

  csc_hit_retime u_retime0 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[0]),
    .pin_hit_data   (hit_data[31:0]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[0]),
    .local_rst      (local_rst[0]),
    .hit_valid      (slice_hit_valid[0]),
    .hit_data       (slice_hit_data[31:0]),
    .view_run       (slice_view_run[0]),
    .view_cut       (slice_view_cut[0]),
    .view_drain     (slice_view_drain[0]),
    .view_clear     (slice_view_clear[0])
  );

  csc_hit_retime u_retime1 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[1]),
    .pin_hit_data   (hit_data[63:32]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[1]),
    .local_rst      (local_rst[1]),
    .hit_valid      (slice_hit_valid[1]),
    .hit_data       (slice_hit_data[63:32]),
    .view_run       (slice_view_run[1]),
    .view_cut       (slice_view_cut[1]),
    .view_drain     (slice_view_drain[1]),
    .view_clear     (slice_view_clear[1])
  );

  csc_hit_retime u_retime2 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[2]),
    .pin_hit_data   (hit_data[95:64]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[2]),
    .local_rst      (local_rst[2]),
    .hit_valid      (slice_hit_valid[2]),
    .hit_data       (slice_hit_data[95:64]),
    .view_run       (slice_view_run[2]),
    .view_cut       (slice_view_cut[2]),
    .view_drain     (slice_view_drain[2]),
    .view_clear     (slice_view_clear[2])
  );

  csc_hit_retime u_retime3 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[3]),
    .pin_hit_data   (hit_data[127:96]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[3]),
    .local_rst      (local_rst[3]),
    .hit_valid      (slice_hit_valid[3]),
    .hit_data       (slice_hit_data[127:96]),
    .view_run       (slice_view_run[3]),
    .view_cut       (slice_view_cut[3]),
    .view_drain     (slice_view_drain[3]),
    .view_clear     (slice_view_clear[3])
  );

  csc_hit_retime u_retime4 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[4]),
    .pin_hit_data   (hit_data[159:128]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[4]),
    .local_rst      (local_rst[4]),
    .hit_valid      (slice_hit_valid[4]),
    .hit_data       (slice_hit_data[159:128]),
    .view_run       (slice_view_run[4]),
    .view_cut       (slice_view_cut[4]),
    .view_drain     (slice_view_drain[4]),
    .view_clear     (slice_view_clear[4])
  );

  csc_hit_retime u_retime5 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[5]),
    .pin_hit_data   (hit_data[191:160]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[5]),
    .local_rst      (local_rst[5]),
    .hit_valid      (slice_hit_valid[5]),
    .hit_data       (slice_hit_data[191:160]),
    .view_run       (slice_view_run[5]),
    .view_cut       (slice_view_cut[5]),
    .view_drain     (slice_view_drain[5]),
    .view_clear     (slice_view_clear[5])
  );

  csc_hit_retime u_retime6 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[6]),
    .pin_hit_data   (hit_data[223:192]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[6]),
    .local_rst      (local_rst[6]),
    .hit_valid      (slice_hit_valid[6]),
    .hit_data       (slice_hit_data[223:192]),
    .view_run       (slice_view_run[6]),
    .view_cut       (slice_view_cut[6]),
    .view_drain     (slice_view_drain[6]),
    .view_clear     (slice_view_clear[6])
  );

  csc_hit_retime u_retime7 (
    .clk            (clk),
    .core_rst       (core_rst),
    .pin_hit_valid  (hit_valid[7]),
    .pin_hit_data   (hit_data[255:224]),
    .seq_view_run   (seq_view_run),
    .seq_view_cut   (seq_view_cut),
    .seq_view_drain (seq_view_drain),
    .seq_view_clear (seq_view_clear),
    .slice_rst_n    (slice_rst_n[7]),
    .local_rst      (local_rst[7]),
    .hit_valid      (slice_hit_valid[7]),
    .hit_data       (slice_hit_data[255:224]),
    .view_run       (slice_view_run[7]),
    .view_cut       (slice_view_cut[7]),
    .view_drain     (slice_view_drain[7]),
    .view_clear     (slice_view_clear[7])
  );

  // Tie off the open edges of the column
  assign halo_in_valid[7] = 1'b0;
  assign halo_in_data[239:210] = 30'd0;
  assign dec_in_valid[1:0] = 2'b00;
  assign dec_in_data[35:0] = 36'd0;

  // Retime the borders in the channels

  csc_channel u_channel1 (
    .clk                   (clk),
    .rst                   (local_rst[1]),
    .halo_from_north_valid (halo_out_valid[1]),
    .halo_from_north_data  (halo_out_data[59:30]),
    .halo_to_south_valid   (halo_in_valid[0]),
    .halo_to_south_data    (halo_in_data[29:0]),
    .dec_from_south_valid  (dec_out_valid[1:0]),
    .dec_from_south_data   (dec_out_data[35:0]),
    .dec_to_north_valid    (dec_in_valid[3:2]),
    .dec_to_north_data     (dec_in_data[71:36]),
    .ring_from_south_valid (ring_out_valid[0]),
    .ring_from_south_data  (ring_out_data[48:0]),
    .ring_to_north_valid   (ring_in_valid[1]),
    .ring_to_north_data    (ring_in_data[97:49])
  );

  csc_channel u_channel2 (
    .clk                   (clk),
    .rst                   (local_rst[2]),
    .halo_from_north_valid (halo_out_valid[2]),
    .halo_from_north_data  (halo_out_data[89:60]),
    .halo_to_south_valid   (halo_in_valid[1]),
    .halo_to_south_data    (halo_in_data[59:30]),
    .dec_from_south_valid  (dec_out_valid[3:2]),
    .dec_from_south_data   (dec_out_data[71:36]),
    .dec_to_north_valid    (dec_in_valid[5:4]),
    .dec_to_north_data     (dec_in_data[107:72]),
    .ring_from_south_valid (ring_out_valid[1]),
    .ring_from_south_data  (ring_out_data[97:49]),
    .ring_to_north_valid   (ring_in_valid[2]),
    .ring_to_north_data    (ring_in_data[146:98])
  );

  csc_channel u_channel3 (
    .clk                   (clk),
    .rst                   (local_rst[3]),
    .halo_from_north_valid (halo_out_valid[3]),
    .halo_from_north_data  (halo_out_data[119:90]),
    .halo_to_south_valid   (halo_in_valid[2]),
    .halo_to_south_data    (halo_in_data[89:60]),
    .dec_from_south_valid  (dec_out_valid[5:4]),
    .dec_from_south_data   (dec_out_data[107:72]),
    .dec_to_north_valid    (dec_in_valid[7:6]),
    .dec_to_north_data     (dec_in_data[143:108]),
    .ring_from_south_valid (ring_out_valid[2]),
    .ring_from_south_data  (ring_out_data[146:98]),
    .ring_to_north_valid   (ring_in_valid[3]),
    .ring_to_north_data    (ring_in_data[195:147])
  );

  csc_channel u_channel4 (
    .clk                   (clk),
    .rst                   (local_rst[4]),
    .halo_from_north_valid (halo_out_valid[4]),
    .halo_from_north_data  (halo_out_data[149:120]),
    .halo_to_south_valid   (halo_in_valid[3]),
    .halo_to_south_data    (halo_in_data[119:90]),
    .dec_from_south_valid  (dec_out_valid[7:6]),
    .dec_from_south_data   (dec_out_data[143:108]),
    .dec_to_north_valid    (dec_in_valid[9:8]),
    .dec_to_north_data     (dec_in_data[179:144]),
    .ring_from_south_valid (ring_out_valid[3]),
    .ring_from_south_data  (ring_out_data[195:147]),
    .ring_to_north_valid   (ring_in_valid[4]),
    .ring_to_north_data    (ring_in_data[244:196])
  );

  csc_channel u_channel5 (
    .clk                   (clk),
    .rst                   (local_rst[5]),
    .halo_from_north_valid (halo_out_valid[5]),
    .halo_from_north_data  (halo_out_data[179:150]),
    .halo_to_south_valid   (halo_in_valid[4]),
    .halo_to_south_data    (halo_in_data[149:120]),
    .dec_from_south_valid  (dec_out_valid[9:8]),
    .dec_from_south_data   (dec_out_data[179:144]),
    .dec_to_north_valid    (dec_in_valid[11:10]),
    .dec_to_north_data     (dec_in_data[215:180]),
    .ring_from_south_valid (ring_out_valid[4]),
    .ring_from_south_data  (ring_out_data[244:196]),
    .ring_to_north_valid   (ring_in_valid[5]),
    .ring_to_north_data    (ring_in_data[293:245])
  );

  csc_channel u_channel6 (
    .clk                   (clk),
    .rst                   (local_rst[6]),
    .halo_from_north_valid (halo_out_valid[6]),
    .halo_from_north_data  (halo_out_data[209:180]),
    .halo_to_south_valid   (halo_in_valid[5]),
    .halo_to_south_data    (halo_in_data[179:150]),
    .dec_from_south_valid  (dec_out_valid[11:10]),
    .dec_from_south_data   (dec_out_data[215:180]),
    .dec_to_north_valid    (dec_in_valid[13:12]),
    .dec_to_north_data     (dec_in_data[251:216]),
    .ring_from_south_valid (ring_out_valid[5]),
    .ring_from_south_data  (ring_out_data[293:245]),
    .ring_to_north_valid   (ring_in_valid[6]),
    .ring_to_north_data    (ring_in_data[342:294])
  );

  csc_channel u_channel7 (
    .clk                   (clk),
    .rst                   (local_rst[7]),
    .halo_from_north_valid (halo_out_valid[7]),
    .halo_from_north_data  (halo_out_data[239:210]),
    .halo_to_south_valid   (halo_in_valid[6]),
    .halo_to_south_data    (halo_in_data[209:180]),
    .dec_from_south_valid  (dec_out_valid[13:12]),
    .dec_from_south_data   (dec_out_data[251:216]),
    .dec_to_north_valid    (dec_in_valid[15:14]),
    .dec_to_north_data     (dec_in_data[287:252]),
    .ring_from_south_valid (ring_out_valid[6]),
    .ring_from_south_data  (ring_out_data[342:294]),
    .ring_to_north_valid   (ring_in_valid[7]),
    .ring_to_north_data    (ring_in_data[391:343])
  );

  // Close the register ring at both ends
  csc_ring_stage u_ring_entry (
    .clk       (clk),
    .rst       (local_rst[0]),
    .in_valid  (ring_send_valid),
    .in_data   (ring_send_data),
    .out_valid (ring_in_valid[0]),
    .out_data  (ring_in_data[48:0])
  );

  csc_ring_stage u_ring_return (
    .clk       (clk),
    .rst       (local_rst[7]),
    .in_valid  (ring_out_valid[7]),
    .in_data   (ring_out_data[391:343]),
    .out_valid (ring_return_valid),
    .out_data  (ring_return_data)
  );

  // Place the slices, south to north

  csc_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[0]),
    .slice_id             (3'd0),
    .hit_valid            (slice_hit_valid[0]),
    .hit_data             (slice_hit_data[31:0]),
    .ring_in_valid        (ring_in_valid[0]),
    .ring_in_data         (ring_in_data[48:0]),
    .ring_out_valid       (ring_out_valid[0]),
    .ring_out_data        (ring_out_data[48:0]),
    .view_run             (slice_view_run[0]),
    .view_cut             (slice_view_cut[0]),
    .view_drain           (slice_view_drain[0]),
    .view_clear           (slice_view_clear[0]),
    .drain_valid          (drain_valid[0]),
    .drain_data           (drain_data[31:0]),
    .north_halo_in_valid  (halo_in_valid[0]),
    .north_halo_in_data   (halo_in_data[29:0]),
    .north_dec_out_valid  (dec_out_valid[1:0]),
    .north_dec_out_data   (dec_out_data[35:0]),
    .south_halo_out_valid (halo_out_valid[0]),
    .south_halo_out_data  (halo_out_data[29:0]),
    .south_dec_in_valid   (dec_in_valid[1:0]),
    .south_dec_in_data    (dec_in_data[35:0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[7:0]),
    .scan_out             (scan_out[7:0])
  );

  csc_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[1]),
    .slice_id             (3'd1),
    .hit_valid            (slice_hit_valid[1]),
    .hit_data             (slice_hit_data[63:32]),
    .ring_in_valid        (ring_in_valid[1]),
    .ring_in_data         (ring_in_data[97:49]),
    .ring_out_valid       (ring_out_valid[1]),
    .ring_out_data        (ring_out_data[97:49]),
    .view_run             (slice_view_run[1]),
    .view_cut             (slice_view_cut[1]),
    .view_drain           (slice_view_drain[1]),
    .view_clear           (slice_view_clear[1]),
    .drain_valid          (drain_valid[1]),
    .drain_data           (drain_data[63:32]),
    .north_halo_in_valid  (halo_in_valid[1]),
    .north_halo_in_data   (halo_in_data[59:30]),
    .north_dec_out_valid  (dec_out_valid[3:2]),
    .north_dec_out_data   (dec_out_data[71:36]),
    .south_halo_out_valid (halo_out_valid[1]),
    .south_halo_out_data  (halo_out_data[59:30]),
    .south_dec_in_valid   (dec_in_valid[3:2]),
    .south_dec_in_data    (dec_in_data[71:36]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[15:8]),
    .scan_out             (scan_out[15:8])
  );

  csc_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[2]),
    .slice_id             (3'd2),
    .hit_valid            (slice_hit_valid[2]),
    .hit_data             (slice_hit_data[95:64]),
    .ring_in_valid        (ring_in_valid[2]),
    .ring_in_data         (ring_in_data[146:98]),
    .ring_out_valid       (ring_out_valid[2]),
    .ring_out_data        (ring_out_data[146:98]),
    .view_run             (slice_view_run[2]),
    .view_cut             (slice_view_cut[2]),
    .view_drain           (slice_view_drain[2]),
    .view_clear           (slice_view_clear[2]),
    .drain_valid          (drain_valid[2]),
    .drain_data           (drain_data[95:64]),
    .north_halo_in_valid  (halo_in_valid[2]),
    .north_halo_in_data   (halo_in_data[89:60]),
    .north_dec_out_valid  (dec_out_valid[5:4]),
    .north_dec_out_data   (dec_out_data[107:72]),
    .south_halo_out_valid (halo_out_valid[2]),
    .south_halo_out_data  (halo_out_data[89:60]),
    .south_dec_in_valid   (dec_in_valid[5:4]),
    .south_dec_in_data    (dec_in_data[107:72]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[23:16]),
    .scan_out             (scan_out[23:16])
  );

  csc_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[3]),
    .slice_id             (3'd3),
    .hit_valid            (slice_hit_valid[3]),
    .hit_data             (slice_hit_data[127:96]),
    .ring_in_valid        (ring_in_valid[3]),
    .ring_in_data         (ring_in_data[195:147]),
    .ring_out_valid       (ring_out_valid[3]),
    .ring_out_data        (ring_out_data[195:147]),
    .view_run             (slice_view_run[3]),
    .view_cut             (slice_view_cut[3]),
    .view_drain           (slice_view_drain[3]),
    .view_clear           (slice_view_clear[3]),
    .drain_valid          (drain_valid[3]),
    .drain_data           (drain_data[127:96]),
    .north_halo_in_valid  (halo_in_valid[3]),
    .north_halo_in_data   (halo_in_data[119:90]),
    .north_dec_out_valid  (dec_out_valid[7:6]),
    .north_dec_out_data   (dec_out_data[143:108]),
    .south_halo_out_valid (halo_out_valid[3]),
    .south_halo_out_data  (halo_out_data[119:90]),
    .south_dec_in_valid   (dec_in_valid[7:6]),
    .south_dec_in_data    (dec_in_data[143:108]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[31:24]),
    .scan_out             (scan_out[31:24])
  );

  csc_slice u_slice4 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[4]),
    .slice_id             (3'd4),
    .hit_valid            (slice_hit_valid[4]),
    .hit_data             (slice_hit_data[159:128]),
    .ring_in_valid        (ring_in_valid[4]),
    .ring_in_data         (ring_in_data[244:196]),
    .ring_out_valid       (ring_out_valid[4]),
    .ring_out_data        (ring_out_data[244:196]),
    .view_run             (slice_view_run[4]),
    .view_cut             (slice_view_cut[4]),
    .view_drain           (slice_view_drain[4]),
    .view_clear           (slice_view_clear[4]),
    .drain_valid          (drain_valid[4]),
    .drain_data           (drain_data[159:128]),
    .north_halo_in_valid  (halo_in_valid[4]),
    .north_halo_in_data   (halo_in_data[149:120]),
    .north_dec_out_valid  (dec_out_valid[9:8]),
    .north_dec_out_data   (dec_out_data[179:144]),
    .south_halo_out_valid (halo_out_valid[4]),
    .south_halo_out_data  (halo_out_data[149:120]),
    .south_dec_in_valid   (dec_in_valid[9:8]),
    .south_dec_in_data    (dec_in_data[179:144]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[39:32]),
    .scan_out             (scan_out[39:32])
  );

  csc_slice u_slice5 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[5]),
    .slice_id             (3'd5),
    .hit_valid            (slice_hit_valid[5]),
    .hit_data             (slice_hit_data[191:160]),
    .ring_in_valid        (ring_in_valid[5]),
    .ring_in_data         (ring_in_data[293:245]),
    .ring_out_valid       (ring_out_valid[5]),
    .ring_out_data        (ring_out_data[293:245]),
    .view_run             (slice_view_run[5]),
    .view_cut             (slice_view_cut[5]),
    .view_drain           (slice_view_drain[5]),
    .view_clear           (slice_view_clear[5]),
    .drain_valid          (drain_valid[5]),
    .drain_data           (drain_data[191:160]),
    .north_halo_in_valid  (halo_in_valid[5]),
    .north_halo_in_data   (halo_in_data[179:150]),
    .north_dec_out_valid  (dec_out_valid[11:10]),
    .north_dec_out_data   (dec_out_data[215:180]),
    .south_halo_out_valid (halo_out_valid[5]),
    .south_halo_out_data  (halo_out_data[179:150]),
    .south_dec_in_valid   (dec_in_valid[11:10]),
    .south_dec_in_data    (dec_in_data[215:180]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[47:40]),
    .scan_out             (scan_out[47:40])
  );

  csc_slice u_slice6 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[6]),
    .slice_id             (3'd6),
    .hit_valid            (slice_hit_valid[6]),
    .hit_data             (slice_hit_data[223:192]),
    .ring_in_valid        (ring_in_valid[6]),
    .ring_in_data         (ring_in_data[342:294]),
    .ring_out_valid       (ring_out_valid[6]),
    .ring_out_data        (ring_out_data[342:294]),
    .view_run             (slice_view_run[6]),
    .view_cut             (slice_view_cut[6]),
    .view_drain           (slice_view_drain[6]),
    .view_clear           (slice_view_clear[6]),
    .drain_valid          (drain_valid[6]),
    .drain_data           (drain_data[223:192]),
    .north_halo_in_valid  (halo_in_valid[6]),
    .north_halo_in_data   (halo_in_data[209:180]),
    .north_dec_out_valid  (dec_out_valid[13:12]),
    .north_dec_out_data   (dec_out_data[251:216]),
    .south_halo_out_valid (halo_out_valid[6]),
    .south_halo_out_data  (halo_out_data[209:180]),
    .south_dec_in_valid   (dec_in_valid[13:12]),
    .south_dec_in_data    (dec_in_data[251:216]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[55:48]),
    .scan_out             (scan_out[55:48])
  );

  csc_slice u_slice7 (
    .clk                  (clk),
    .rst_n                (slice_rst_n[7]),
    .slice_id             (3'd7),
    .hit_valid            (slice_hit_valid[7]),
    .hit_data             (slice_hit_data[255:224]),
    .ring_in_valid        (ring_in_valid[7]),
    .ring_in_data         (ring_in_data[391:343]),
    .ring_out_valid       (ring_out_valid[7]),
    .ring_out_data        (ring_out_data[391:343]),
    .view_run             (slice_view_run[7]),
    .view_cut             (slice_view_cut[7]),
    .view_drain           (slice_view_drain[7]),
    .view_clear           (slice_view_clear[7]),
    .drain_valid          (drain_valid[7]),
    .drain_data           (drain_data[255:224]),
    .north_halo_in_valid  (halo_in_valid[7]),
    .north_halo_in_data   (halo_in_data[239:210]),
    .north_dec_out_valid  (dec_out_valid[15:14]),
    .north_dec_out_data   (dec_out_data[287:252]),
    .south_halo_out_valid (halo_out_valid[7]),
    .south_halo_out_data  (halo_out_data[239:210]),
    .south_dec_in_valid   (dec_in_valid[15:14]),
    .south_dec_in_data    (dec_in_data[287:252]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[63:56]),
    .scan_out             (scan_out[63:56])
  );

  // Leave the top chains to be stitched after placement
  assign scan_out[68:64] = 5'd0;

  // Sequence the views
  csc_sequencer u_sequencer (
    .clk         (clk),
    .rst         (core_rst),
    .run         (ctrl_run),
    .view_period (view_period),
    .view_run    (seq_view_run),
    .view_cut    (seq_view_cut),
    .view_drain  (seq_view_drain),
    .view_clear  (seq_view_clear),
    .running     (running),
    .clearing    (clearing),
    .draining    (draining),
    .view_number (view_number),
    .drain_view  (drain_view),
    .time_base   (time_base)
  );

  // Pack the drain onto the stream
  csc_packer u_packer (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .drain_view    (drain_view),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Serve APB on pclk
  csc_apb_completer u_apb (
    .pclk           (pclk),
    .rst            (apb_rst),
    .scan_en        (scan_en),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_write  (request_write),
    .acknowledge    (acknowledge),
    .core_ready     (core_ready),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // Serve the registers on clk
  csc_core_regs u_core_regs (
    .clk               (clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .request           (request),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_write     (request_write),
    .acknowledge       (acknowledge),
    .core_ready        (core_ready),
    .response_data     (response_data),
    .response_error    (response_error),
    .running           (running),
    .clearing          (clearing),
    .draining          (draining),
    .view_number       (view_number),
    .time_base         (time_base),
    .ctrl_run          (ctrl_run),
    .view_period       (view_period),
    .ring_out_valid    (ring_send_valid),
    .ring_out_data     (ring_send_data),
    .ring_return_valid (ring_return_valid),
    .ring_return_data  (ring_return_data)
  );

endmodule
