// Register ring from the core registers to slice 0
module csc_ring_context (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // Core registers, with the APB crossing, the sequencer and the ring's
  // return left free
  input  wire        request,
  input  wire [15:0] request_addr,
  input  wire [31:0] request_wdata,
  input  wire        request_write,
  output wire        acknowledge,
  output wire        core_ready,
  output wire [31:0] response_data,
  output wire        response_error,
  input  wire        running,
  input  wire        clearing,
  input  wire        draining,
  input  wire [15:0] view_number,
  input  wire [31:0] time_base,
  output wire        ctrl_run,
  output wire [31:0] view_period,
  input  wire        ring_return_valid,
  input  wire [48:0] ring_return_data,

  // Ring node of slice 0, with its registers and trim memory left free
  input  wire        slice_rst_n,
  input  wire        view_run,
  output wire        ring_out_valid,
  output wire [48:0] ring_out_data,
  output wire        reg_access,
  output wire        reg_write,
  output wire [9:0]  reg_addr,
  output wire [31:0] reg_write_data,
  input  wire [31:0] reg_read_data,
  input  wire        reg_error,
  output wire        trim_request,
  output wire        trim_write,
  output wire [7:0]  trim_addr,
  output wire [31:0] trim_write_data,
  input  wire        trim_grant,
  input  wire [31:0] trim_read_data
);

  wire        send_valid;
  wire [48:0] send_data;
  wire        entry_valid;
  wire [48:0] entry_data;

  csc_core_regs u_core_regs (
    .clk               (clk),
    .rst               (rst),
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
    .ring_out_valid    (send_valid),
    .ring_out_data     (send_data),
    .ring_return_valid (ring_return_valid),
    .ring_return_data  (ring_return_data)
  );

  csc_ring_stage u_ring_entry (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (send_valid),
    .in_data   (send_data),
    .out_valid (entry_valid),
    .out_data  (entry_data)
  );

  // Register the slice ports as csc_slice does
  reg        reset;
  reg [2:0]  slice_id_q;
  reg        view_run_q;
  reg        ring_in_valid_q;
  reg [48:0] ring_in_data_q;

  always @(posedge clk) begin
    reset <= ~slice_rst_n;
    slice_id_q <= 3'd0;
    view_run_q <= view_run;
    ring_in_valid_q <= entry_valid;
    ring_in_data_q <= entry_data;
  end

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

endmodule
