// Register ring node
module csc_ring_node (
  input  wire        clk,
  input  wire        reset,
  input  wire [2:0]  slice_id,
  input  wire        running,
  input  wire        ring_in_valid,
  input  wire [48:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [48:0] ring_out_data,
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

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] REGISTER = 3'd1;
  localparam [2:0] TRIM = 3'd2;
  localparam [2:0] TRIM_READ = 3'd3;
  localparam [2:0] FILL = 3'd4;

  localparam [1:0] CMD_READ = 2'd0;
  localparam [1:0] CMD_WRITE = 2'd1;
  localparam [1:0] CMD_FILL = 2'd2;

  reg [2:0]  state;
  reg [48:0] held;
  reg [7:0]  fill_addr;

  // Fields of the arriving word
  wire [9:0] in_addr = ring_in_data[41:32];
  wire [2:0] in_slice = ring_in_data[44:42];
  wire [1:0] in_command = ring_in_data[46:45];
  wire       in_done = ring_in_data[47];
  wire       addressed = (in_slice == slice_id) & ~in_done;
  wire       is_fill = (in_command == CMD_FILL);
  wire       is_access = addressed & ((in_command == CMD_READ) | (in_command == CMD_WRITE));
  wire       is_refused = addressed & (in_command == 2'd3);
  wire       in_trim = (in_addr[9:8] == 2'b01);

  // Fields of the held word
  wire [31:0] held_data = held[31:0];
  wire [9:0]  held_addr = held[41:32];
  wire        held_write = (held[46:45] == CMD_WRITE);

  assign reg_access = (state == REGISTER);
  assign reg_write = held_write;
  assign reg_addr = held_addr;
  assign reg_write_data = held_data;

  assign trim_request = (state == TRIM) | (state == FILL);
  assign trim_write = (state == FILL) | held_write;
  assign trim_addr = (state == FILL) ? fill_addr : held_addr[7:0];
  assign trim_write_data = held_data;

  // Take a word for this slice, or pass it on one cycle later. Trim
  // accesses and fills need the memory, so they are refused while running.
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (ring_in_valid && is_fill && running) begin
            ring_out_valid <= 1'b1;
          end else if (ring_in_valid && is_fill) begin
            state <= FILL;
          end else if (ring_in_valid && is_access && in_trim && running) begin
            ring_out_valid <= 1'b1;
          end else if (ring_in_valid && is_access && in_trim) begin
            state <= TRIM;
          end else if (ring_in_valid && is_access) begin
            state <= REGISTER;
          end else if (ring_in_valid) begin
            ring_out_valid <= 1'b1;
          end
        end
        REGISTER: begin
          ring_out_valid <= 1'b1;
          state <= IDLE;
        end
        TRIM: begin
          if (trim_grant && held_write) begin
            ring_out_valid <= 1'b1;
            state <= IDLE;
          end else if (trim_grant) begin
            state <= TRIM_READ;
          end
        end
        TRIM_READ: begin
          ring_out_valid <= 1'b1;
          state <= IDLE;
        end
        FILL: begin
          if (trim_grant && fill_addr == 8'd255) begin
            ring_out_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE && ring_in_valid)
      held <= ring_in_data;
  end

  always @(posedge clk) begin
    if (state == IDLE)
      fill_addr <= 8'd0;
    else if (state == FILL && trim_grant)
      fill_addr <= fill_addr + 8'd1;
  end

  // Build the outgoing word, with done and error set on a served word
  always @(posedge clk) begin
    case (state)
      IDLE: begin
        if (ring_in_valid && (is_fill || is_refused || (is_access && in_trim)))
          ring_out_data <= {running | is_refused, 1'b1, ring_in_data[46:0]};
        else
          ring_out_data <= ring_in_data;
      end
      REGISTER: begin
        if (held_write)
          ring_out_data <= {reg_error, 1'b1, held[46:0]};
        else
          ring_out_data <= {reg_error, 1'b1, held[46:32], reg_read_data};
      end
      TRIM_READ: begin
        ring_out_data <= {1'b0, 1'b1, held[46:32], trim_read_data};
      end
      default: begin
        ring_out_data <= {held[48], 1'b1, held[46:0]};
      end
    endcase
  end

endmodule
