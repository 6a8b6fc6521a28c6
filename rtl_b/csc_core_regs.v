// Core-side registers and register ring master
module csc_core_regs (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        request,
  input  wire [15:0] request_addr,
  input  wire [31:0] request_wdata,
  input  wire        request_write,
  output reg         acknowledge,
  output reg         core_ready,
  output reg  [31:0] response_data,
  output reg         response_error,
  input  wire        running,
  input  wire        clearing,
  input  wire        draining,
  input  wire [15:0] view_number,
  input  wire [31:0] time_base,
  output reg         ctrl_run,
  output reg  [31:0] view_period,
  output reg         ring_out_valid,
  output wire [48:0] ring_out_data,
  input  wire        ring_return_valid,
  input  wire [48:0] ring_return_data
);

  localparam IDENTIFIER = 32'h4353_4301;
  localparam PERIOD_RESET = 32'd4096;
  localparam PERIOD_MIN = 32'd1100;

  localparam IDLE = 2'd0;
  localparam EXECUTE = 2'd1;
  localparam RING = 2'd2;
  localparam ACKNOWLEDGE = 2'd3;

  localparam WORD_ID = 10'd0;
  localparam WORD_CTRL = 10'd1;
  localparam WORD_STATUS = 10'd2;
  localparam WORD_VIEW_PERIOD = 10'd3;
  localparam WORD_TIME = 10'd4;
  localparam WORD_TRIM_FILL = 10'd5;

  localparam COMMAND_READ = 2'd0;
  localparam COMMAND_WRITE = 2'd1;
  localparam COMMAND_TRIM_FILL = 2'd2;

  reg  [1:0]  state;
  reg         abandoned;
  reg  [15:0] access_addr;
  reg  [31:0] access_wdata;
  reg         access_write;
  reg  [31:0] top_data;
  wire        request_sync;
  wire        access_clk;
  wire        register_clk;

  // Start from a request of 1, so that ready rises only after a real low
  // level has passed both stages since the reset.
  csc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Raise ready once the request has been seen low, and not before 64
  // cycles after the core reset, so that ready stays low for longer than
  // the APB side takes to see it low at pclk of 100 MHz (three pclk
  // periods). An access that the APB side started on a ready from before
  // the reset is then refused there and dropped before the core could take
  // it.
  always @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (!request_sync && time_base[6]) begin
      core_ready <= 1'b1;
    end
  end

  wire take = (state == IDLE) && core_ready && request_sync;

  // Take the access from the APB side. Its fields have been stable since
  // the request rose, so the synchronized request qualifies them.
  csc_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always @(posedge access_clk) begin
    access_addr <= request_addr;
    access_wdata <= request_wdata;
    access_write <= request_write;
  end

  // Decode the address
  wire [3:0] block = access_addr[15:12];
  wire [9:0] word = access_addr[11:2];
  wire       aligned = (access_addr[1:0] == 2'b00);
  wire       top_block = (block == 4'd0);
  wire       slice_block = (block != 4'd0) && (block <= 4'd8);
  wire       top_word = (word <= WORD_TRIM_FILL);
  wire       read_only = (word == WORD_ID) || (word == WORD_STATUS) || (word == WORD_TIME);
  wire       stopped_only = (word == WORD_VIEW_PERIOD) || (word == WORD_TRIM_FILL);
  wire       period_low = (access_wdata < PERIOD_MIN);

  wire write_refused = read_only || (stopped_only && ctrl_run) || ((word == WORD_VIEW_PERIOD) && period_low);
  wire top_refused = !top_word || (access_write && write_refused);
  wire top_access = aligned && top_block && !top_refused;

  // Refuse slice settings and trim words from the write of CTRL.run onwards.
  // The slice sees only view_run, which rises after the start's clear.
  wire slice_trim = (word[9:8] == 2'b01);
  wire slice_setting = (word == 10'd1) || (word[9:3] == 7'd1);
  wire slice_refused = slice_block && ctrl_run && (slice_trim || (access_write && slice_setting));

  wire to_ring = aligned && ((slice_block && !slice_refused) || (top_access && access_write && (word == WORD_TRIM_FILL)));
  wire local_error = !aligned || !(top_block || slice_block) || (top_block && top_refused) || slice_refused;
  wire ctrl_write = (state == EXECUTE) && top_access && access_write && (word == WORD_CTRL);
  wire period_write = (state == EXECUTE) && top_access && access_write && (word == WORD_VIEW_PERIOD);

  // Read the top registers
  always @(*) begin
    case (word)
      WORD_ID: top_data = IDENTIFIER;
      WORD_CTRL: top_data = {31'd0, ctrl_run};
      WORD_STATUS: top_data = {view_number, 13'd0, draining, clearing, running};
      WORD_VIEW_PERIOD: top_data = view_period;
      WORD_TIME: top_data = time_base;
      default: top_data = 32'd0;
    endcase
  end

  // Write CTRL and VIEW_PERIOD
  csc_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (rst | ctrl_write | period_write),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always @(posedge register_clk) begin
    if (rst) begin
      ctrl_run <= 1'b0;
      view_period <= PERIOD_RESET;
    end else begin
      if (ctrl_write) begin
        ctrl_run <= access_wdata[0];
      end
      if (period_write) begin
        view_period <= access_wdata;
      end
    end
  end

  // Build the ring word
  wire [2:0] ring_slice = block[2:0] - 3'd1;
  wire [1:0] ring_command = top_block ? COMMAND_TRIM_FILL : (access_write ? COMMAND_WRITE : COMMAND_READ);

  assign ring_out_data = {1'b0, 1'b0, ring_command, ring_slice, word, access_wdata};

  wire ring_done = (state == RING) && ring_return_valid;
  wire local_done = (state == EXECUTE) && !to_ring;
  wire finish = ring_done || local_done;

  // Answer only a request that is still up and was never dropped. The
  // APB side drops it when presetn abandons the access, and may raise the
  // next one before a long ring access here has ended.
  wire answer = finish && !abandoned && request_sync;

  // Sequence the access
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (to_ring) begin
            state <= RING;
            ring_out_valid <= 1'b1;
          end else if (answer) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        RING: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (answer) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else if (ring_done) begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Hold the answer while the acknowledge is up. A read or write word that
  // comes back without done found no slice, so it is refused. The core reset
  // leaves these flops alone, so that an answer whose acknowledge is
  // crossing when the reset falls stays what the APB side may take.
  always @(posedge clk) begin
    if (ring_done) begin
      response_data <= ring_return_data[31:0];
      response_error <= ring_return_data[48] || (!ring_return_data[47] && slice_block);
    end else if (local_done) begin
      response_data <= access_write ? 32'd0 : top_data;
      response_error <= local_error;
    end
  end

endmodule
