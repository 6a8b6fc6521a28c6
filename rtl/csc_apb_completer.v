// APB completer
module csc_apb_completer (
  input  wire        pclk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [15:0] paddr,
  input  wire [31:0] pwdata,
  input  wire [3:0]  pstrb,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output reg         request,
  output reg  [15:0] request_addr,
  output reg  [31:0] request_wdata,
  output reg         request_write,
  input  wire        acknowledge,
  input  wire        core_ready,
  input  wire [31:0] response_data,
  input  wire        response_error
);

  localparam SETTLE = 2'd0;
  localparam IDLE = 2'd1;
  localparam WAIT = 2'd2;
  localparam RESPOND = 2'd3;

  reg  [1:0] state;
  wire       acknowledge_sync;
  wire       ready_sync;
  wire       hold_clk;

  // Start from an acknowledge of 1, so that after presetn the level is seen
  // low only once it has really passed both stages.
  csc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (pclk),
    .rst      (rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  csc_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (pclk),
    .rst      (rst),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  wire access = psel && penable && (state == IDLE);
  wire refuse = !ready_sync || (pwrite && (pstrb != 4'b1111));
  wire start = access && !refuse;

  // Serve one access at a time
  always @(posedge pclk) begin
    if (rst) begin
      state <= SETTLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      case (state)
        SETTLE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            state <= WAIT;
            request <= 1'b1;
          end else if (access) begin
            state <= RESPOND;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_data;
          end else if (!ready_sync) begin
            state <= RESPOND;
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end
        end
        default: begin
          state <= SETTLE;
          pready <= 1'b0;
          pslverr <= 1'b0;
          prdata <= 32'd0;
        end
      endcase
    end
  end

  // Hold the access for the core side until the acknowledge. These flops
  // have no reset, so that presetn in mid-access never changes what the
  // core side may be taking.
  csc_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    request_addr <= paddr;
    request_wdata <= pwdata;
    request_write <= pwrite;
  end

endmodule
