// Detector slice
module csc_slice #(
  parameter WINDOW_SLOTS = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  slice_id,
  input  wire        hit_valid,
  input  wire [31:0] hit_data,
  input  wire        ring_in_valid,
  input  wire [48:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [48:0] ring_out_data,
  input  wire        view_run,
  input  wire        view_cut,
  input  wire        view_drain,
  input  wire        view_clear,
  output wire        drain_valid,
  output wire [31:0] drain_data,
  input  wire        north_halo_in_valid,
  input  wire [29:0] north_halo_in_data,
  output wire [1:0]  north_dec_out_valid,
  output wire [35:0] north_dec_out_data,
  output wire        south_halo_out_valid,
  output wire [29:0] south_halo_out_data,
  input  wire [1:0]  south_dec_in_valid,
  input  wire [35:0] south_dec_in_data,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Register every input port. The pulse and valid inputs come from reset
  // flops at the top, so they need no reset of their own here.
  reg        reset;
  reg [2:0]  slice_id_q;
  reg        hit_valid_q;
  reg [31:0] hit_data_q;
  reg        ring_in_valid_q;
  reg [48:0] ring_in_data_q;
  reg        view_run_q;
  reg        view_cut_q;
  reg        view_drain_q;
  reg        view_clear_q;
  reg        halo_valid_q;
  reg [29:0] halo_data_q;
  reg [1:0]  dec_valid_q;
  reg [35:0] dec_data_q;

  always @(posedge clk) begin
    reset <= ~rst_n;
    slice_id_q <= slice_id;
    hit_valid_q <= hit_valid;
    hit_data_q <= hit_data;
    ring_in_valid_q <= ring_in_valid;
    ring_in_data_q <= ring_in_data;
    view_run_q <= view_run;
    view_cut_q <= view_cut;
    view_drain_q <= view_drain;
    view_clear_q <= view_clear;
    halo_valid_q <= north_halo_in_valid;
    halo_data_q <= north_halo_in_data;
    dec_valid_q <= south_dec_in_valid;
    dec_data_q <= south_dec_in_data;
  end

  // Empty the hit pipeline, window and queues after a reset or a clear
  reg flush;
  reg clear_start;

  always @(posedge clk) begin
    flush <= reset | view_clear_q;
    clear_start <= view_clear_q;
  end

  // Count arrival cycles, the same in every slice
  reg [5:0] cycle;

  always @(posedge clk) begin
    if (reset)
      cycle <= 6'd0;
    else
      cycle <= cycle + 6'd1;
  end

  // View boundary, kept for the status sticky bit
  (* keep *) wire view_boundary = view_cut_q;

  // Toggle the counting bank at each view cut
  reg bank;

  always @(posedge clk) begin
    if (flush)
      bank <= 1'b0;
    else if (view_boundary)
      bank <= ~bank;
  end

  // Take a hit while the view runs, in the bank of the view it opens
  wire         hit_enable;
  wire [4:0]   cfg_window;
  wire [127:0] cfg_thresh;
  wire         hit_take = hit_valid_q & view_run_q & hit_enable & ~flush;
  wire         hit_view = bank ^ view_cut_q;

  // Calibrate
  wire        trim_request;
  wire        trim_write;
  wire [7:0]  trim_addr;
  wire [31:0] trim_write_data;
  wire        trim_grant;
  wire [31:0] trim_read_data;
  wire        cal_valid;
  wire [7:0]  cal_pixel;
  wire [11:0] cal_time;
  wire [13:0] cal_amp;
  wire        cal_view;

  csc_calib u_calib (
    .clk             (clk),
    .flush           (flush),
    .hit_take        (hit_take),
    .hit_word        (hit_data_q),
    .hit_view        (hit_view),
    .trim_request    (trim_request),
    .trim_write      (trim_write),
    .trim_addr       (trim_addr),
    .trim_write_data (trim_write_data),
    .trim_grant      (trim_grant),
    .trim_read_data  (trim_read_data),
    .cal_valid       (cal_valid),
    .cal_pixel       (cal_pixel),
    .cal_time        (cal_time),
    .cal_amp         (cal_amp),
    .cal_view        (cal_view)
  );

  // Align own hits with the halo copies
  wire        own_valid;
  wire [4:0]  own_row;
  wire [2:0]  own_col;
  wire [11:0] own_time;
  wire [13:0] own_amp;
  wire        own_view;

  csc_halo u_halo (
    .clk              (clk),
    .flush            (flush),
    .cal_valid        (cal_valid),
    .cal_pixel        (cal_pixel),
    .cal_time         (cal_time),
    .cal_amp          (cal_amp),
    .cal_view         (cal_view),
    .south_halo_valid (south_halo_out_valid),
    .south_halo_data  (south_halo_out_data),
    .own_valid        (own_valid),
    .own_row          (own_row),
    .own_col          (own_col),
    .own_time         (own_time),
    .own_amp          (own_amp),
    .own_view         (own_view)
  );

  // Cluster window and close stage
  wire        halo_drop;
  wire [1:0]  close_valid;
  wire [73:0] close_record;

  csc_cluster #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_cluster (
    .clk          (clk),
    .rst          (flush),
    .scan_en      (scan_en),
    .slice_id     (slice_id_q),
    .cfg_window   (cfg_window),
    .cfg_thresh   (cfg_thresh),
    .cycle        (cycle),
    .own_valid    (own_valid),
    .own_row      (own_row),
    .own_col      (own_col),
    .own_time     (own_time),
    .own_amp      (own_amp),
    .own_view     (own_view),
    .halo_valid   (halo_valid_q),
    .halo_col     (halo_data_q[2:0]),
    .halo_time    (halo_data_q[14:3]),
    .halo_amp     (halo_data_q[28:15]),
    .halo_view    (halo_data_q[29]),
    .halo_drop    (halo_drop),
    .close_valid  (close_valid),
    .close_record (close_record)
  );

  // Border decisions and the pending ring
  wire [4:0]  count_valid;
  wire [89:0] count_request;
  wire [1:0]  pileup_count;
  wire [1:0]  below_count;
  wire        border_unmatched;
  wire        border_alone;

  csc_border u_border (
    .clk              (clk),
    .flush            (flush),
    .cycle            (cycle),
    .cfg_window       (cfg_window),
    .close_valid      (close_valid),
    .close_record     (close_record),
    .south_dec_valid  (dec_valid_q),
    .south_dec_data   (dec_data_q),
    .north_dec_valid  (north_dec_out_valid),
    .north_dec_data   (north_dec_out_data),
    .count_valid      (count_valid),
    .count_request    (count_request),
    .pileup_count     (pileup_count),
    .below_count      (below_count),
    .border_unmatched (border_unmatched),
    .border_alone     (border_alone)
  );

  // Count, drain and clear. DRAIN_DELAY is the number of cycles from
  // view_cut to view_drain in the input registers. It must equal 48 plus
  // DRAIN_SHIFT of the sequencer, and the bench's DRAIN_LAG is 8 more.
  localparam DRAIN_DELAY = 56;

  wire       clearing;
  wire       draining;
  wire       photon;
  wire [3:0] drop_count;
  wire       count_saturate;
  wire [5:0] store_occupancy;

  csc_count #(
    .DRAIN_DELAY (DRAIN_DELAY)
  ) u_count (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cycle           (cycle),
    .bank            (bank),
    .view_cut        (view_cut_q),
    .view_drain      (view_drain_q),
    .view_clear      (clear_start),
    .request_valid   (count_valid),
    .request_data    (count_request),
    .clearing        (clearing),
    .draining        (draining),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .photon          (photon),
    .drop_count      (drop_count),
    .saturate        (count_saturate),
    .store_occupancy (store_occupancy)
  );

  // Register ring and slice registers
  wire        reg_access;
  wire        reg_write;
  wire [9:0]  reg_addr;
  wire [31:0] reg_write_data;
  wire [31:0] reg_read_data;
  wire        reg_error;

  csc_ring_node u_ring_node (
    .clk             (clk),
    .reset           (reset),
    .slice_id        (slice_id_q),
    .running         (view_run_q),
    .ring_in_valid   (ring_in_valid_q),
    .ring_in_data    (ring_in_data_q),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .reg_error       (reg_error),
    .trim_request    (trim_request),
    .trim_write      (trim_write),
    .trim_addr       (trim_addr),
    .trim_write_data (trim_write_data),
    .trim_grant      (trim_grant),
    .trim_read_data  (trim_read_data)
  );

  csc_slice_regs #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_regs (
    .clk              (clk),
    .reset            (reset),
    .counter_clear    (clear_start),
    .scan_en          (scan_en),
    .access           (reg_access),
    .access_write     (reg_write),
    .access_addr      (reg_addr),
    .access_data      (reg_write_data),
    .read_data        (reg_read_data),
    .access_error     (reg_error),
    .running          (view_run_q),
    .clearing         (clearing),
    .draining         (draining),
    .bank             (bank),
    .hit_taken        (hit_take),
    .halo_taken       (halo_valid_q),
    .photon           (photon),
    .pileup_count     (pileup_count),
    .below_count      (below_count),
    .halo_drop        (halo_drop),
    .drop_count       (drop_count),
    .border_unmatched (border_unmatched),
    .border_alone     (border_alone),
    .count_saturate   (count_saturate),
    .view_boundary    (view_boundary),
    .store_occupancy  (store_occupancy),
    .hit_enable       (hit_enable),
    .cfg_window       (cfg_window),
    .cfg_thresh       (cfg_thresh)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
