// Die testbench

// STEPPING_B carries the respin, and RESPIN takes both changes of the slice, as in the model, so
// that the order of the files does not matter. TOP_MENDS is the top's two changes (view cut at a
// stop, APB access across a core reset), which every die carries: the mended base and the respin
// in metal, stepping B in its RTL.
`ifdef STEPPING_B
`ifndef RESPIN
`define RESPIN
`endif
`endif
`ifdef RESPIN
`ifndef RESPIN_TIE
`define RESPIN_TIE
`endif
`ifndef RESPIN_STICKY
`define RESPIN_STICKY
`endif
`ifndef TOP_MENDS
`define TOP_MENDS
`endif
`endif

`include "tb_stimulus.svh"

module csc_die_tb;
  import csc_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef STEPPING_B
  // The drain starts later, so that the old view's stored increments reach their bank first
  localparam int DRAIN_LAG = 64;
`else
  localparam int DRAIN_LAG = 56;
`endif
  localparam int DRAIN_BEATS = 1024;
  localparam int CLEAR_CYCLES = 128;

  // What the bench expects of the drain port
  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_FIRST = 1;
  localparam int EXPECT_NEXT = 2;

  // Clocks and resets
  real period_ns;
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  real pclk_stretch_ns = 0.0;
  // Half period of pclk: 5 ns gives the 100 MHz of the requirements, and a run may slow it
  real pclk_half_ns = 5.0;

  // Hit streams
  reg  [7:0]   hit_valid;
  reg  [255:0] hit_data;

  // APB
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

  // Drain
  wire         m_axis_tvalid;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire [15:0]  m_axis_tuser;

  // Scan, held off
  reg          scan_en;
  reg          test_mode;
  reg  [68:0]  scan_in;
  wire [68:0]  scan_out;

  csc_die dut (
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

  // Run state
  string test_name;
  int unsigned seed;
  int cycle = 0;
  int cycle_limit;
  int failures;
  int failed_at;
  bit finished = 1'b1;
  bit bench_ready;
  csc_model model;
  csc_stimulus stim;

  // Hits are fed to the model while acquisition is known to run
  bit taking;
  int hits_driven[8];
  int first_hit[8];
  int last_hit[8];

  // Acquisition as the bench knows it
  int view_period;
  int expecting;
  int first_drain_lo;
  int first_drain_hi;
  int next_drain;
  int view_zero;
  int views_drained;
  int start_issued;
  int start_access;
  int running_seen;
  int run_number;
  int drain_run;

  // Drain in progress
  bit drain_active;
  int drain_beat;
  int drain_view;
  int drain_first;

  // Output checks are off until reset has acted, and around core resets
  int judge_from = 1 << 30;

  // Runs that judge lost counts as a whole tally the differences from the model instead of
  // failing at the first one
  bit tally_counts;
  longint counts_short[8];
  longint counts_over[8];
  int tally_notes;

`ifdef STEPPING_B

  // The checks that end every run, made by one process
  bit end_checks_asked;
  bit end_checks_done;
`endif

  `include "tb_apb.svh"
  `include "tb_util.svh"
  `include "tb_tests.svh"
`ifdef STEPPING_B
  `include "tb_store.svh"
`endif
`ifdef STORE_PROBE

  // Count unit probes, outside the sign-off bench
  csc_store_probe probe ();
`endif

  // Count core clock cycles
  always @(posedge clk)
    cycle <= cycle + 1;

  // Note the time of the latest core clock edge and the cycle that it begins, so that an APB
  // access can be placed in a given core cycle
  real clock_edge_ns = 0.0;
  real clock_period_ns = 1.111;
  int clock_edge_cycle = 0;

  always @(posedge clk) begin
    if (clock_edge_cycle > 0)
      clock_period_ns = $realtime - clock_edge_ns;
    clock_edge_ns = $realtime;
    clock_edge_cycle = cycle + 1;
  end

  // Check the drain port for the cycle just settled
  task automatic check_drain();
    if (cycle < judge_from)
      return;

    if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata}))
      fail($sformatf("drain outputs unknown at cycle %0d", cycle));

    if (drain_active) begin
      check_beat();
      return;
    end

    if (m_axis_tvalid !== 1'b1) begin
      if (m_axis_tdata !== 256'd0 || m_axis_tuser !== 16'd0 || m_axis_tlast !== 1'b0)
        fail($sformatf("cycle %0d: TDATA/TUSER/TLAST not 0 while TVALID is 0 (tuser %h tlast %b)", cycle, m_axis_tuser, m_axis_tlast));
      if (expecting == EXPECT_FIRST && cycle > first_drain_hi)
        fail($sformatf("cycle %0d: first drain of the run missing, expected by cycle %0d", cycle, first_drain_hi));
      if (expecting == EXPECT_NEXT && cycle > next_drain)
        fail($sformatf("cycle %0d: drain of view %0d missing, expected at cycle %0d", cycle, views_drained, next_drain));
      return;
    end

    // Beat 0 of a drain: find the cut it implies
    if (expecting == EXPECT_NONE) begin
      fail($sformatf("cycle %0d: drain began while none was expected", cycle));
      return;
    end
    if (expecting == EXPECT_FIRST) begin
      if (cycle < first_drain_lo || cycle > first_drain_hi) begin
        fail($sformatf("cycle %0d: first drain outside cycles %0d to %0d implied by the start", cycle, first_drain_lo, first_drain_hi));
        return;
      end
      view_zero = cycle - DRAIN_LAG - view_period;
      expecting = EXPECT_NEXT;
      next_drain = cycle;
      progress($sformatf("view 0 began in cycle %0d", view_zero));
    end
    if (cycle != next_drain) begin
      fail($sformatf("cycle %0d: drain began, expected at cycle %0d", cycle, next_drain));
      return;
    end
    drain_view = views_drained;
    drain_run = run_number;
    drain_first = cycle - DRAIN_LAG - view_period;
    next_drain = cycle + view_period;
    model.advance(cycle);
    model.collect(drain_first, drain_first + view_period);
    check_hand(drain_view);
    progress($sformatf("view %0d drains, cycles %0d to %0d, %0d counts", drain_view, drain_first, drain_first + view_period - 1, model.counted));
    drain_active = 1;
    drain_beat = 0;
    check_beat();
  endtask

  // Compare one beat with the model's counts
  task automatic check_beat();
    int pixel;
    int pair;
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("cycle %0d: TVALID fell at beat %0d of view %0d", cycle, drain_beat, drain_view));
      drain_active = 0;
      return;
    end
    pixel = drain_beat / 4;
    pair = drain_beat % 4;
    if (m_axis_tuser !== drain_view[15:0])
      fail($sformatf("cycle %0d beat %0d: TUSER %0d, expected view %0d", cycle, drain_beat, m_axis_tuser, drain_view));
    if (m_axis_tlast !== (drain_beat == DRAIN_BEATS - 1))
      fail($sformatf("cycle %0d beat %0d: TLAST %b", cycle, drain_beat, m_axis_tlast));
    for (int s = 0; s < 8; s++) begin
      bit [31:0] expected;
      bit [31:0] seen;
      expected[15:0] = model.view_counts[s][pixel][2 * pair][15:0];
      expected[31:16] = model.view_counts[s][pixel][2 * pair + 1][15:0];
      seen = m_axis_tdata[32 * s +: 32];
      if (tally_counts && !$isunknown(seen)) begin
        tally_count(drain_view, s, pixel, 2 * pair, int'(seen[15:0]), int'(expected[15:0]));
        tally_count(drain_view, s, pixel, 2 * pair + 1, int'(seen[31:16]), int'(expected[31:16]));
      end else if (seen !== expected)
        fail($sformatf("view %0d slice %0d pixel %0d (row %0d col %0d) bins %0d,%0d: got %0d,%0d expected %0d,%0d (beat %0d, cycle %0d)",
                       drain_view, s, pixel, pixel / 8, pixel % 8, 2 * pair, 2 * pair + 1,
                       seen[15:0], seen[31:16], expected[15:0], expected[31:16], drain_beat, cycle));
    end
    drain_beat += 1;
    if (drain_beat == DRAIN_BEATS) begin
      drain_active = 0;
      if (drain_run == run_number)
        views_drained = drain_view + 1;
    end
  endtask

  // Add one bin's difference from the model to its slice's tally, and show the first few
  function automatic void tally_count(int view, int slice, int pixel, int bin, int seen, int expected);
    if (seen == expected)
      return;
    if (seen < expected)
      counts_short[slice] += expected - seen;
    else
      counts_over[slice] += seen - expected;
    tally_notes += 1;
    if (tally_notes <= 6)
      progress($sformatf("view %0d slice %0d row %0d col %0d bin %0d: got %0d expected %0d",
                         view, slice, pixel / 8, pixel % 8, bin, seen, expected));
  endfunction

  // Drive the planned hits of this cycle, and feed the model those taken
  task automatic drive_hits();
    bit [7:0] valid;
    bit [255:0] data;
    stim.now = cycle;
    while (stim.errors.size() > 0)
      fail(stim.errors.pop_front());
    for (int s = 0; s < 8; s++) begin
      longint key;
      key = longint'(cycle) * 8 + s;
      if (stim.plan.exists(key)) begin
        valid[s] = 1;
        data[32 * s +: 32] = stim.plan[key];
        stim.plan.delete(key);
        if (taking) begin
          hits_driven[s] += 1;
          if (first_hit[s] < 0)
            first_hit[s] = cycle;
          last_hit[s] = cycle;
        end
      end else begin
        valid[s] = 0;
        data[32 * s +: 32] = stim.hit_junk();
      end
    end
    hit_valid = valid;
    hit_data = data;
    if (taking)
      model.step(cycle, valid, data);
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      check_drain();
      drive_hits();
      if (cycle > cycle_limit)
        fail($sformatf("watchdog: cycle %0d passed the limit of test %s", cycle, test_name));

      // End a failing run soon after its first message
      if (failures > 0 && cycle > failed_at + 500)
        finish_run();
    end
  end

  initial begin
    clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    hit_valid = 0;
    hit_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    apb_pstrb = 0;
    apb_pprot = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cycle = 0;
    cycle_limit = 400000;
    failures = 0;
    failed_at = 0;
    bench_ready = 0;
    taking = 0;
    view_period = 4096;
    expecting = EXPECT_NONE;
    first_drain_lo = 0;
    first_drain_hi = 0;
    next_drain = 0;
    view_zero = 0;
    views_drained = 0;
    start_issued = 0;
    start_access = 0;
    running_seen = 0;
    run_number = 0;
    drain_run = 0;
    drain_active = 0;
    drain_beat = 0;
    drain_view = 0;
    drain_first = 0;
    judge_from = 1 << 30;
    tally_counts = 0;
    tally_notes = 0;
`ifdef STEPPING_B
    end_checks_asked = 0;
    end_checks_done = 0;
`endif
    for (int s = 0; s < 8; s++) begin
      counts_short[s] = 0;
      counts_over[s] = 0;
      hits_driven[s] = 0;
      first_hit[s] = -1;
      last_hit[s] = -1;
    end
    model = new();

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stim = new(seed);
    finished = 0;

    // Start both clocks, pclk with an unrelated phase. A run may stretch one low phase of pclk to
    // move its edges against clk, as an asynchronous clock may.
    fork
      forever #(period_ns * 0.5 * 1ns) clk = ~clk;
      begin
        #(3.27ns);
        forever begin
          #(pclk_half_ns * 1ns) pclk = ~pclk;
          if (!pclk && pclk_stretch_ns > 0.0) begin
            #(pclk_stretch_ns * 1ns);
            pclk_stretch_ns = 0.0;
          end
        end
      end
    join_none

    progress($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    power_up();
    if (test_name != "workload" && test_name != "band" && test_name != "border" && test_name != "window" &&
        test_name != "ties" && test_name != "saturation" && test_name != "period" && test_name != "resets" &&
        test_name != "registers" && test_name != "review" && test_name != "burst" && test_name != "soak" &&
        test_name != "view_cut" && test_name != "reset_access"
`ifdef TOP_MENDS
        && test_name != "reset_slow_pclk"
`endif
`ifdef RESPIN_TIE
        && test_name != "respin_ties"
`endif
`ifdef RESPIN_STICKY
        && test_name != "respin_sticky"
`endif
`ifdef STEPPING_B
        && !store_test(test_name)
`endif
        ) begin
      if (test_name == "respin_ties")
        fail("run respin_ties is not built in without the define RESPIN_TIE or RESPIN");
      else if (test_name == "respin_sticky")
        fail("run respin_sticky is not built in without the define RESPIN_STICKY or RESPIN");
      else if (test_name == "reset_slow_pclk")
        fail("run reset_slow_pclk is not built in without the define TOP_MENDS or RESPIN");
      else if (test_name.substr(0, 5) == "store_")
        fail($sformatf("run %s is not built in without the define STEPPING_B", test_name));
      else
        fail($sformatf("no test named %s", test_name));
      finish_run();
    end
    bench_ready = 1;
  end

endmodule
