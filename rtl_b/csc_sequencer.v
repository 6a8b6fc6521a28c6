// Time base and view sequencer
module csc_sequencer (
  input  wire        clk,
  input  wire        rst,
  input  wire        run,
  input  wire [31:0] view_period,
  output reg         view_run,
  output reg         view_cut,
  output reg         view_drain,
  output reg         view_clear,
  output wire        running,
  output wire        clearing,
  output reg         draining,
  output reg  [15:0] view_number,
  output reg  [15:0] drain_view,
  output reg  [31:0] time_base
);

  // The clear pulse leaves a few cycles into the clear, so that the slices
  // are out of reset when it arrives after a core reset. view_run then rises
  // at the slice ports 151 cycles after view_clear, which covers the
  // 128-cycle bank clear and the slice pipeline.
  localparam CLEAR_PULSE = 8'd8;
  localparam CLEAR_LAST = 8'd159;

  // Count writes and the count store settle for 48 + DRAIN_SHIFT cycles
  // after the cut, and the drain is over 1,088 + DRAIN_SHIFT cycles after
  // it, 8 cycles after its last beat has left the output ports. DRAIN_DELAY
  // in csc_slice.v must be 48 + DRAIN_SHIFT, and the bench's DRAIN_LAG
  // 56 + DRAIN_SHIFT.
  localparam DRAIN_SHIFT = 11'd8;
  localparam DRAIN_START = 11'd47 + DRAIN_SHIFT;
  localparam DRAIN_LAST = 11'd1087 + DRAIN_SHIFT;

  localparam STOPPED = 2'd0;
  localparam WAITING = 2'd1;
  localparam CLEARING = 2'd2;
  localparam RUNNING = 2'd3;

  reg  [1:0]  state;
  reg  [7:0]  clear_count;
  reg  [31:0] view_left;
  reg  [10:0] drain_count;
  reg         cut_now;
  reg         drain_now;
  reg         clear_now;

  wire clear_done = (state == CLEARING) && (clear_count == CLEAR_LAST);
  wire view_start = clear_done && run;
  wire view_end = (state == RUNNING) && (view_left == 32'd1);
  // A view is cut at its end even when the stop is seen in that cycle, the
  // next view's first at the hit pins: every hit of the view was taken. A
  // stop seen in the view's last cycle has left RUNNING before its end.
  wire cut = view_end;

  assign running = (state == RUNNING);
  assign clearing = (state == CLEARING);

  // Step through stop, wait, clear and run
  always @(posedge clk) begin
    if (rst) begin
      state <= CLEARING;
    end else begin
      case (state)
        STOPPED: begin
          if (run && draining) begin
            state <= WAITING;
          end else if (run) begin
            state <= CLEARING;
          end
        end
        WAITING: begin
          if (!run) begin
            state <= STOPPED;
          end else if (!draining) begin
            state <= CLEARING;
          end
        end
        CLEARING: begin
          if (view_start) begin
            state <= RUNNING;
          end else if (clear_done) begin
            state <= STOPPED;
          end
        end
        default: begin
          if (!run) begin
            state <= STOPPED;
          end
        end
      endcase
    end
  end

  // Count through the clear
  always @(posedge clk) begin
    if (rst) begin
      clear_count <= 8'd0;
    end else if (state == CLEARING) begin
      clear_count <= clear_count + 8'd1;
    end else begin
      clear_count <= 8'd0;
    end
  end

  // Count down the view
  always @(posedge clk) begin
    if (view_start || view_end) begin
      view_left <= view_period;
    end else begin
      view_left <= view_left - 32'd1;
    end
  end

  // Number the views
  always @(posedge clk) begin
    if (rst) begin
      view_number <= 16'd0;
      drain_view <= 16'd0;
    end else if (view_start) begin
      view_number <= 16'd0;
    end else if (cut) begin
      view_number <= view_number + 16'd1;
      drain_view <= view_number;
    end
  end

  // Time the drain from the cut
  always @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      drain_count <= 11'd0;
    end else if (cut) begin
      draining <= 1'b1;
      drain_count <= 11'd0;
    end else if (draining) begin
      draining <= (drain_count != DRAIN_LAST);
      drain_count <= drain_count + 11'd1;
    end
  end

  // Mark the cut, drain and clear cycles at the hit pins
  always @(posedge clk) begin
    if (rst) begin
      cut_now <= 1'b0;
      drain_now <= 1'b0;
      clear_now <= 1'b0;
    end else begin
      cut_now <= cut;
      drain_now <= draining && (drain_count == DRAIN_START);
      clear_now <= (state == CLEARING) && (clear_count == CLEAR_PULSE);
    end
  end

  // Register the view controls for the slice flops
  always @(posedge clk) begin
    if (rst) begin
      view_run <= 1'b0;
      view_cut <= 1'b0;
      view_drain <= 1'b0;
      view_clear <= 1'b0;
    end else begin
      view_run <= running;
      view_cut <= cut_now;
      view_drain <= drain_now;
      view_clear <= clear_now;
    end
  end

  // Count cycles since the core reset
  always @(posedge clk) begin
    if (rst) begin
      time_base <= 32'd0;
    end else begin
      time_base <= time_base + 32'd1;
    end
  end

endmodule
