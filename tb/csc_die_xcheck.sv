// Four-state check of the die's control outputs
module csc_die_xcheck;

  // Half periods in picoseconds: clk 1.111 ns, pclk 10 ns
  localparam integer CLK_HIGH = 556;
  localparam integer CLK_LOW = 555;
  localparam integer PCLK_HALF = 5000;

  reg          clk;
  reg          rst_n;
  reg  [7:0]   hit_valid;
  reg  [255:0] hit_data;
  reg          pclk;
  reg          presetn;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [15:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg  [3:0]   apb_pstrb;
  reg  [2:0]   apb_pprot;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         m_axis_tvalid;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire [15:0]  m_axis_tuser;
  reg          scan_en;
  reg          test_mode;
  reg  [68:0]  scan_in;
  wire [68:0]  scan_out;

  csc_die u_die (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_data      (hit_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial clk = 1'b0;
  always begin
    #CLK_LOW clk = 1'b1;
    #CLK_HIGH clk = 1'b0;
  end

  initial pclk = 1'b0;
  always #PCLK_HALF pclk = ~pclk;

  // Checks of every cycle once a domain's reset has ended. Signals 0 to 68
  // are the scan outputs, which carry the last flop of each chain and are
  // defined only while scan_en is 1. They are not judged here; the scan
  // shift check covers them.
  localparam integer SIGNALS = 75;

  reg     checking_core;
  reg     checking_apb;
  integer faults;
  integer core_cycles;
  integer apb_cycles;
  integer beats;
  integer lasts;
  integer unknown_cycles [0:SIGNALS-1];
  integer first_unknown [0:SIGNALS-1];
  integer last_unknown [0:SIGNALS-1];
  integer signal;

  function string signal_name(input integer index);
    case (index)
      69: signal_name = "m_axis_tvalid";
      70: signal_name = "m_axis_tlast";
      71: signal_name = "m_axis_tuser";
      72: signal_name = "m_axis_tdata in a beat";
      73: signal_name = "apb_pready";
      74: signal_name = "apb_pslverr";
      default: signal_name = $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  task note(input integer index, input integer cycle, input known);
    begin
      if (!known) begin
        if (unknown_cycles[index] == 0)
          first_unknown[index] = cycle;
        unknown_cycles[index] = unknown_cycles[index] + 1;
        last_unknown[index] = cycle;
      end
    end
  endtask

  initial
    for (signal = 0; signal < SIGNALS; signal = signal + 1)
      unknown_cycles[signal] = 0;

  // Sample between edges, where the zero-delay outputs have settled
  always @(negedge clk) begin
    if (checking_core) begin
      core_cycles = core_cycles + 1;
      note(69, core_cycles, ^m_axis_tvalid !== 1'bx);
      note(70, core_cycles, ^m_axis_tlast !== 1'bx);
      note(71, core_cycles, ^m_axis_tuser !== 1'bx);
      note(72, core_cycles, m_axis_tvalid !== 1'b1 || ^m_axis_tdata !== 1'bx);
      if (m_axis_tvalid === 1'b1)
        beats = beats + 1;
      if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1)
        lasts = lasts + 1;
    end
  end

  always @(negedge pclk) begin
    if (checking_apb) begin
      apb_cycles = apb_cycles + 1;
      note(73, apb_cycles, ^apb_pready !== 1'bx);
      note(74, apb_cycles, ^apb_pslverr !== 1'bx);
    end
  end

  // APB access, answered on the edge that ends the access phase
  reg [31:0] read_data;
  reg        read_error;

  task apb_access(input write, input [15:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write ? data : 32'd0;
      apb_pstrb = write ? 4'hF : 4'h0;
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (apb_pready === 1'b0 && waited < 5000) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      read_data = apb_prdata;
      read_error = apb_pslverr;
      if (apb_pready !== 1'b1) begin
        $display("xcheck: access to %h not answered after %0d pclk cycles (PREADY %b)", address, waited, apb_pready);
        faults = faults + 1;
      end else if (read_error !== 1'b0) begin
        $display("xcheck: access to %h answered with PSLVERR %b", address, read_error);
        faults = faults + 1;
      end else if (!write && ^read_data === 1'bx) begin
        $display("xcheck: read of %h returned %h", address, read_data);
        faults = faults + 1;
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // Hits on random pixels of every slice, with amplitudes above the lowest
  // threshold
  integer time_stamp;
  integer seed;

  always @(posedge clk)
    time_stamp <= rst_n ? time_stamp + 1 : 0;

  task send_hits(input integer cycles);
    integer cycle;
    integer slice;
    integer draw;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clk);
        for (slice = 0; slice < 8; slice = slice + 1) begin
          draw = $random(seed);
          hit_valid[slice] = draw[0];
          hit_data[32 * slice +: 32] = {draw[12:8], draw[6:4], time_stamp[11:0], 12'd1100 + {2'd0, draw[25:16]}};
        end
      end
      @(negedge clk);
      hit_valid = 8'd0;
      hit_data = 256'd0;
    end
  endtask

  integer waited;

  initial begin
    checking_core = 1'b0;
    checking_apb = 1'b0;
    faults = 0;
    core_cycles = 0;
    apb_cycles = 0;
    beats = 0;
    lasts = 0;
    seed = 1;
    time_stamp = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 69'd0;
    hit_valid = 8'd0;
    hit_data = 256'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'd0;
    apb_pwdata = 32'd0;
    apb_pstrb = 4'd0;
    apb_pprot = 3'd0;

    // Hold both resets, then release them
    $display("xcheck: resets asserted");
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    checking_core = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    checking_apb = 1'b1;
    $display("xcheck: resets released, checking every cycle");

    // Let the crossing become ready, then configure and start
    repeat (10) @(posedge pclk);
    apb_access(1'b0, 16'h0000, 32'd0);
    if (read_data !== 32'h4353_4301) begin
      $display("xcheck: ID reads %h", read_data);
      faults = faults + 1;
    end
    apb_access(1'b1, 16'h000C, 32'd1100);
    $display("xcheck: filling the trim memories");
    apb_access(1'b1, 16'h0014, 32'h0000_1000);
    apb_access(1'b1, 16'h0004, 32'd1);
    $display("xcheck: acquisition started");

    // Traffic through the clear and the first view, and a slice register
    // read over the ring while it runs
    fork
      send_hits(1200);
      begin
        apb_access(1'b0, 16'h4080, 32'd0);
        apb_access(1'b0, 16'h0008, 32'd0);
      end
    join
    $display("xcheck: traffic sent, waiting for the drain of view 0");

    // Wait for the drain to end
    waited = 0;
    while (lasts == 0 && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (lasts == 0) begin
      $display("xcheck: no drain ended (%0d beats seen)", beats);
      faults = faults + 1;
    end

    // Reset the core alone in the middle of the next drain, with hits
    // arriving. The checks go on through the reset.
    fork
      send_hits(600);
      begin
        repeat (200) @(negedge clk);
        $display("xcheck: core reset alone, in a drain");
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge pclk);
    apb_access(1'b0, 16'h0000, 32'd0);

    // Reset the APB side alone, then access at once
    $display("xcheck: APB reset alone");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_access(1'b0, 16'h0008, 32'd0);

    // Let the core settle after its clear
    repeat (400) @(negedge clk);

    $display("xcheck: %0d core cycles and %0d APB cycles checked, %0d drain beats", core_cycles, apb_cycles, beats);

    // List every output that was unknown, with the cycles of its own clock
    for (signal = 0; signal < SIGNALS; signal = signal + 1) begin
      if (unknown_cycles[signal] > 0) begin
        $display("xcheck: %0s unknown in %0d cycles, first %0d, last %0d", signal_name(signal),
          unknown_cycles[signal], first_unknown[signal], last_unknown[signal]);
        faults = faults + 1;
      end
    end
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d faults", faults);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
