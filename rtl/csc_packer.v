// Output packer
module csc_packer (
  input  wire         clk,
  input  wire         core_rst,
  input  wire         scan_en,
  input  wire [7:0]   drain_valid,
  input  wire [255:0] drain_data,
  input  wire [15:0]  drain_view,
  output reg          m_axis_tvalid,
  output reg  [255:0] m_axis_tdata,
  output reg          m_axis_tlast,
  output reg  [15:0]  m_axis_tuser
);

  reg         rst;
  reg         beat_valid;
  wire [255:0] beat_data;
  reg [9:0]   beat;
  wire [7:0]  slice_clk;
  wire        output_clk;

  // Copy the reset into the east strip
  always @(posedge clk) begin
    rst <= core_rst;
  end

  // Frame the beats of slice 0, which drains in step with the others
  always @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat <= 10'd0;
    end else begin
      beat_valid <= drain_valid[0];
      if (beat_valid) begin
        beat <= beat + 10'd1;
      end else begin
        beat <= 10'd0;
      end
    end
  end

  // Capture each slice's word only while it drains
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slice
      csc_clock_gate u_gate (
        .clk       (clk),
        .enable    (drain_valid[s]),
        .scan_en   (scan_en),
        .gated_clk (slice_clk[s])
      );

      reg [31:0] word;

      always @(posedge slice_clk[s]) begin
        word <= drain_data[32*s+31:32*s];
      end

      assign beat_data[32*s+31:32*s] = word;
    end
  endgenerate

  // Drive the stream, with zeros between beats
  always @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 16'd0;
    end else begin
      m_axis_tvalid <= beat_valid;
      m_axis_tlast <= beat_valid && (beat == 10'd1023);
      m_axis_tuser <= beat_valid ? drain_view : 16'd0;
    end
  end

  csc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (beat_valid | m_axis_tvalid | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    if (rst || !beat_valid) begin
      m_axis_tdata <= 256'd0;
    end else begin
      m_axis_tdata <= beat_data;
    end
  end

endmodule
