// Stepping B runs

// The old view's requests are due 38 cycles after the cut reaches the slice. The bursts of
// store_last_write leave 12 of them in the store at that cycle, in flight included, which is the
// most that legal traffic leaves there; the last is taken 48 cycles after the cut and written 3
// cycles later, 5 before the drain. A write in the cycle before the drain would need 16 entries.
localparam int LAST_WRITE_BEFORE_DRAIN = 5;

// The specification (Stepping B, the drain) derives the old bank's last write at X + 40 + E = X + 52
// cycles after the cut X at W = 16, with E = 12
localparam int LAST_OLD_WRITE = 52;

// With 4 border slots, a lane queue at W = 16 holds at most the own requests of 10 seed cycles and 4
// border requests (specification, Stepping B, the queues)
localparam int LANE_QUEUE_BOUND = 14;

function automatic bit store_test(string name);
  return name == "store" || name == "store_cut" || name == "store_last_write" || name == "store_same_word" ||
         name == "store_saturate" || name == "store_flush" || name == "store_border" || name == "lane_cut" || name == "urgent_pairs";
endfunction

function automatic bit probe_built();
`ifdef STORE_PROBE
  return 1;
`else
  return 0;
`endif
endfunction

// Name a check that only the probed build makes
function automatic void note_probe(string what);
  if (!probe_built())
    progress($sformatf("count unit probe not built in: %s is checked by make sim-b", what));
endfunction

`ifdef STORE_PROBE
function automatic int probe_figure(int slice, string name);
  return probe.figure(slice, name);
endfunction
`else
function automatic int probe_figure(int slice, string name);
  fail($sformatf("probe figure %s of slice %0d asked for without the probe", name, slice));
  return -1;
endfunction
`endif

// A refused read gives -1, after its failure
task automatic read_store_peak(int slice, output int value);
  bit [31:0] data;
  bit error;
  bit aborted;
  apb_xfer(0, slice_reg(slice, SLICE_STORE_PEAK), 0, 4'h0, data, error, aborted);
  value = -1;
  if (error || aborted)
    fail($sformatf("read of slice %0d STORE_PEAK refused (PSLVERR %b, abandoned %b)", slice, error, aborted));
  else if (data[31:5] != 0)
    fail($sformatf("slice %0d STORE_PEAK %h has bits above 4 set", slice, data));
  else
    value = int'(data[4:0]);
endtask

// STORE_PEAK of the slices given must lie in [low, high]; the others must stay within the bound
task automatic check_store_peak(bit [7:0] slices, int low, int high, string when);
  string text;
  text = "";
  for (int s = 0; s < 8; s++) begin
    int peak;
    read_store_peak(s, peak);
    text = {text, $sformatf(" %0d", peak)};
    if (peak < 0)
      continue;
    if (slices[s] && (peak < low || peak > high))
      fail($sformatf("slice %0d STORE_PEAK %0d %s, expected %0d to %0d", s, peak, when, low, high));
    else if (peak > STORE_PEAK_LIMIT)
      fail($sformatf("slice %0d STORE_PEAK %0d %s, above the bound of %0d", s, peak, when, STORE_PEAK_LIMIT));
  end
  progress($sformatf("STORE_PEAK per slice %s:%s", when, text));
endtask

// Highest STORE_PEAK of all slices, as a figure of the run
task automatic report_store_peak(string tag);
  int highest;
  highest = 0;
  for (int s = 0; s < 8; s++) begin
    int peak;
    read_store_peak(s, peak);
    if (peak > highest)
      highest = peak;
  end
  $display("FIGURE %s_store_peak %0d", tag, highest);
endtask

// Where the probe is built, name the causes of a slice's drops
function automatic void explain_drops(int slice);
  if (probe_built() && probe_figure(slice, "first_drop") >= 0)
    progress($sformatf("slice %0d drops from cycle %0d: %0d with the urgent queue full, %0d with the lane queue full, %0d with the store full, %0d old entries at the drain, %0d writes refused",
                       slice, probe_figure(slice, "first_drop"), probe_figure(slice, "urgent_full"), probe_figure(slice, "lane_full"),
                       probe_figure(slice, "store_full"), probe_figure(slice, "head_drops"), probe_figure(slice, "refused")));
endfunction

// Every run ends with no count dropped and no store above its bound
task automatic check_lossless();
  bit [31:0] drops;
  progress("COUNT_DROPS and STORE_PEAK of every slice at the end of the run");
  for (int s = 0; s < 8; s++) begin
    apb_read(slice_reg(s, SLICE_COUNT_DROPS), drops);
    if (drops != 0)
      fail($sformatf("slice %0d COUNT_DROPS %0d at the end of the run", s, drops));
  end
  check_store_peak(8'h00, 0, STORE_PEAK_LIMIT, "at the end of the run");
endtask

// The burst's slices must have used the store, within its bound, and at least as much as the spans
// of the burst's own requests force. A request can leave the queues only in a span that ends at its
// last cycle, 9 cycles for a lane request and 5 for a yours decision at W = 16 (specification, Count
// queue and bin counter), and the read-modify-write takes one request a cycle. In slices 1, 3 and 5
// the burst from cycle a gives 2 requests with each last cycle from a + 30 to a + 44: 15 own and 4
// border requests (lane) and 11 yours decisions. All 30 spans lie in the 23 cycles a + 22 to
// a + 44, so at least 7 of them pass their last cycles untaken and wait in the store, where each
// stays until its write; a store entry taken in those cycles takes the place of one of the 30
// instead. Slice 7 takes 4 more own requests in place of the border clusters, with last cycles
// a + 45 to a + 48, and the same count gives 3 (26 spans in a + 22 to a + 44). Other traffic only
// adds to the load, so these are lower bounds for the burst in any surrounding traffic.
localparam int BURST_STORE_LEAST = 7;
localparam int BURST_STORE_LEAST_SLICE7 = 3;

task automatic check_burst_store();
  check_store_peak(8'b0010_1010, BURST_STORE_LEAST, STORE_PEAK_LIMIT, "after the burst");
  check_store_peak(8'b1000_0000, BURST_STORE_LEAST_SLICE7, STORE_PEAK_LIMIT, "after the burst");
endtask

// Stop at once, in traffic: the view under way is lost, so the model forgets it and the hits still
// planned are dropped once the stop has taken effect
task automatic stop_now();
  taking = 0;
  apb_write(REG_CTRL, 0);
  expecting = EXPECT_NONE;
  model.flush();
  wait_cycles(20);
  stim.plan.delete();
  progress("stopped in traffic");
endtask

// Old view's longest backlog in a slice: 15 held row-0 photons in the column given on the last 15
// cycles before the cut, and 15 yours decisions in the next column seeded on the same cycles and
// won in the first 15 cycles of the new view. Both kinds go to the urgent queue, due 30 cycles
// after their seeds.
function automatic void old_backlog(int slice, int cut, int col);
  stim.punctual(slice, cut - 100, 85, -1, -1);
  stim.punctual(slice, cut - 15, 15, 0, col);
  stim.late_requests(slice, cut - 15, 15, 15, 0, col + 1);
endfunction

// Burst in the old view meeting one in the new view at the cut, in two slices. Each takes one hit
// a cycle from 100 cycles before the cut. Slice 1's old burst is 15 punctual photons and 15 yours
// decisions seeded on the last 15 cycles of view 1 and won in the first 15 of view 2; slice 3's is
// the longest backlog (old_backlog). The new burst of both is 15 yours decisions seeded on the
// first 15 cycles of view 2 and won in the next 15, which come due while the old backlog is served
// and so go through the store as well.
task automatic test_store_cut();
  int cut;

  configure(16, 1100);
  start_run();

  // Amplitude bits through every position of both close lanes in view 0, as in the run ties
  stim.own_lane_positions(cycle + 20);
  stim.lane_cases(cycle + 60, 16);

  wait_first_drain();
  cut = view_start(2);
  progress($sformatf("bursts in slices 1 and 3 around the cut in cycle %0d", cut));
  stim.punctual(1, cut - 100, 100, -1, -1);
  stim.late_requests(1, cut - 15, 15, 15, 0, 2);
  stim.late_requests(1, cut, 15, 15, 0, 5);
  stim.expect_hand(1, 1, 0, 2, 1, 15);
  stim.expect_hand(2, 1, 0, 5, 1, 15);
  old_backlog(3, cut, 1);
  stim.late_requests(3, cut, 15, 15, 0, 5);
  stim.expect_hand(1, 3, 0, 1, 1, 15);
  stim.expect_hand(1, 3, 0, 2, 1, 15);
  stim.expect_hand(2, 3, 0, 5, 1, 15);

  // Single hits in rows 4 to 27 on the other slices
  stim.fillers(cut - 300, cut + 300, 8'b1111_0101);

  finish_views(2);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(2);
  check_store_peak(8'b0000_1010, 1, STORE_PEAK_LIMIT, "after the bursts");

  // The clear at a start empties the occupancy counter
  start_run();
  check_store_peak(8'hFF, 0, 0, "after the clear of a start");
endtask

// Last write of the old view before its drain. Slices 3, 5 and 7 each take four of the old view's
// longest bursts back to back, the last ending at the cut, so that the read-modify-write runs at
// one request a cycle with the store never empty. The probe gives the cycles of the cut, the drain
// and the old bank's last write.
task automatic test_store_last_write();
  int cut;

  configure(16, 1100);
  start_run();
  wait_first_drain();
  cut = view_start(2);
  progress($sformatf("old-view bursts in slices 3, 5 and 7 up to the cut in cycle %0d", cut));
  for (int s = 3; s < 8; s += 2) begin
    stim.punctual(s, cut - 175, 70, -1, -1);
    stim.back_to_back(s, cut - 105, 4, 1);
  end

  wait_until(cut + DRAIN_LAG + 20);
  note_probe("the last old-view write before the drain");
  if (probe_built()) begin
    for (int s = 3; s < 8; s += 2) begin
      int slice_cut;
      int drain;
      int last;
      slice_cut = probe_figure(s, "cut");
      drain = probe_figure(s, "drain");
      last = probe_figure(s, "last_old_write");
      progress($sformatf("slice %0d: cut in its input register in cycle %0d, drain in %0d, last write of the old bank in %0d",
                         s, slice_cut, drain, last));
      $display("FIGURE store_last_write_slice%0d_after_cut %0d", s, last - slice_cut);
      $display("FIGURE store_last_write_slice%0d_before_drain %0d", s, drain - last);
      if (drain - slice_cut != DRAIN_LAG - 8)
        fail($sformatf("slice %0d drain %0d cycles after the cut, expected %0d", s, drain - slice_cut, DRAIN_LAG - 8));
      if (last >= drain)
        fail($sformatf("slice %0d old-bank write in cycle %0d, after the drain began in %0d", s, last, drain));
      else if (last - slice_cut > LAST_OLD_WRITE)
        fail($sformatf("slice %0d last old-bank write %0d cycles after the cut, above the derived %0d", s, last - slice_cut, LAST_OLD_WRITE));
      else if (drain - last > LAST_WRITE_BEFORE_DRAIN)
        fail($sformatf("slice %0d last old-bank write %0d cycles before the drain, expected %0d at most",
                       s, drain - last, LAST_WRITE_BEFORE_DRAIN));
    end
  end

  finish_views(2);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(2);
  check_store_peak(8'b1010_1000, 1, STORE_PEAK_LIMIT, "after the backlogs");
endtask

// A store entry and a queued request for one word in consecutive cycles of the read-modify-write,
// with every request of slice 5's burst for row 0, column 4, bin 1 (one_word). Slices 2, 4 and 6
// take the same burst 100 cycles later, once slice 5 is free to seed slice 6, so that the store of
// every slice with a south neighbour holds entries in one of the runs.
task automatic test_store_same_word();
  int at;

  configure(16, 1100);
  start_run();
  at = cycle + 200;
  stim.punctual(5, at - 60, 60, -1, -1);
  stim.one_word(5, at, 4);
  stim.expect_hand(0, 5, 0, 4, 1, 20);
  for (int s = 2; s < 8; s += 2) begin
    stim.one_word(s, at + 100, 4);
    stim.expect_hand(0, s, 0, 4, 1, 20);
  end
  progress($sformatf("20 requests for one word of slice 5 from cycle %0d, of slices 2, 4 and 6 from cycle %0d", at, at + 100));

  wait_until(at + 220);
  note_probe("a stored and a queued request for one word in consecutive cycles");
  if (probe_built()) begin
    progress($sformatf("slice 5: %0d stored writes, %0d meetings of a stored and a queued request for one word (last in cycle %0d)",
                       probe_figure(5, "stored_writes"), probe_figure(5, "same_word"), probe_figure(5, "same_word_cycle")));
    if (probe_figure(5, "stored_writes") == 0)
      fail("slice 5 wrote no stored request");
    if (probe_figure(5, "same_word") == 0)
      fail("no stored and queued request for one word met in the read-modify-write");
  end

  finish_views(0);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(0);
  check_store_peak(8'b0111_0100, 1, STORE_PEAK_LIMIT, "after the bursts");
endtask

// Stored increments to a count at 65,535. Yours decisions bring row 0, column 3, bin 1 of slice 1 to
// 65,535 at one a cycle, each key one cycle after its seed. A burst as in back_to_back follows (15
// held row-0 photons in column 5 and 15 yours decisions won 15 cycles after their seeds), whose last
// 9 yours decisions are for the saturated word. They pass their last cycles while the burst holds the
// read-modify-write and are written from the store, so that only stored writes find 65,535 and must
// set STATUS bit 8. A burst of 20 requests for the word (one_word) follows, partly through the
// store. The count stays at 65,535, and PHOTONS counts every write.
task automatic test_store_saturate();
  localparam int PERIOD = 66300;
  int first;
  int at;
  int stored_before;
  int queued_before;
  bit [31:0] status;

  write_trim(0, 31 * 8 + 3, 32'h0000_1000);
  write_trim(1, 3, 32'h0000_1000);
  write_trim(1, 11, 32'h0000_1000);
  write_trim(0, 31 * 8 + 4, 32'h0000_1000);
  write_trim(1, 4, 32'h0000_1000);
  write_trim(1, 5, 32'h0000_1000);
  set_view_period(PERIOD);
  start_run();
  first = cycle + 4;
  progress($sformatf("65,535 yours decisions for slice 1 row 0 column 3 from cycle %0d", first));
  for (int i = 0; i < 65535; i++) begin
    int stamp;
    stamp = (17 * i) & 4095;
    stim.put_hit(0, first + i, 31, 3, stamp, 600);
    stim.put_hit(1, first + i + 1, 0, 3, stamp, 1800);
  end

  // No write has found the count at 65,535 yet
  at = first + 65535 + 40;
  wait_until(at);
  apb_read(slice_reg(1, SLICE_STATUS), status);
  progress($sformatf("slice 1 STATUS %h with the count at 65,535", status));
  if (status[8] !== 1'b0)
    fail($sformatf("slice 1 STATUS %h before any saturating write", status));

  // Stored writes alone find the count at 65,535
  if (probe_built()) begin
    stored_before = probe_figure(1, "stored_saturations");
    queued_before = probe_figure(1, "queued_saturations");
  end
  at = cycle + 20;
  stim.punctual(1, at, 15, 0, 5);
  stim.late_requests(1, at, 6, 15, 0, 4);
  stim.late_requests(1, at + 6, 9, 15, 0, 3);
  progress($sformatf("a burst from cycle %0d whose last 9 yours decisions are for the saturated count", at));
  wait_until(at + 100);
  apb_read(slice_reg(1, SLICE_STATUS), status);
  progress($sformatf("slice 1 STATUS %h after the late decisions", status));
  if (status[8] !== 1'b1)
    fail($sformatf("slice 1 STATUS %h after stored writes alone found 65,535", status));
  note_probe("stored writes alone finding 65,535");
  if (probe_built()) begin
    progress($sformatf("slice 1: %0d stored and %0d queued writes found 65,535",
                       probe_figure(1, "stored_saturations") - stored_before,
                       probe_figure(1, "queued_saturations") - queued_before));
    if (probe_figure(1, "stored_saturations") == stored_before || probe_figure(1, "queued_saturations") != queued_before)
      fail("the late decisions were not written from the store alone");
  end

  at = cycle + 20;
  stim.one_word(1, at, 3);
  stim.expect_hand(0, 1, 0, 3, 1, 65535);
  progress($sformatf("20 requests for the saturated count from cycle %0d", at));

  wait_until(at + 120);
  apb_read(slice_reg(1, SLICE_STATUS), status);
  progress($sformatf("slice 1 STATUS %h after the burst", status));
  if (status[8] !== 1'b1 || !model.saturated(1, first, first + PERIOD, first, cycle))
    fail($sformatf("slice 1 STATUS %h after stored increments to 65,535, model saturated %0d", status,
                   model.saturated(1, first, first + PERIOD, first, cycle)));
  note_probe("a stored increment that finds 65,535");
  if (probe_built()) begin
    progress($sformatf("slice 1: %0d stored writes, %0d of them at 65,535",
                       probe_figure(1, "stored_writes"), probe_figure(1, "stored_saturations")));
    if (probe_figure(1, "stored_saturations") == 0)
      fail("no stored increment of slice 1 found its count at 65,535");
  end

  finish_views(0);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(0);
  check_store_peak(8'b0000_0010, 1, STORE_PEAK_LIMIT, "after the burst");
endtask

// Entries in the store meet a stop, a core reset and an APB reset. Slice 3 takes bursts back to
// back, so that the store holds entries from the first burst until the traffic ends. The clear of
// a start comes some 100 cycles after the stop, when the store has emptied into the bank of the
// lost view, so at the die a clear never meets a stored entry; the run shows the occupancy at both.
task automatic test_store_flush();
  int at;
  int entries;
  bit [31:0] data;
  bit error;
  bit aborted;

  configure(16, 4096);

  // A stop in the bursts. The store holds entries in half of each burst's 30 cycles, and the stop
  // lands some 90 cycles after its access begins, so with the probe the stop is tried again 10
  // cycles later in the bursts until it meets entries.
  for (int attempt = 0; attempt < 3; attempt++) begin
    start_run();
    at = cycle + 20;
    stim.back_to_back(3, at, 16, 0);
    wait_until(at + 200 + 10 * attempt);
    stop_now();
    if (!probe_built() || probe_figure(3, "stop_entries") > 0)
      break;
    progress("the stop met an empty store; trying 10 cycles later in the bursts");
  end

  // A start, after which the next view counts from zero
  start_run();
  note_probe("entries in the store at the stop");
  if (probe_built()) begin
    progress($sformatf("slice 3 store held %0d entries when the stop took effect and %0d when the clear of the start came",
                       probe_figure(3, "stop_entries"), probe_figure(3, "clear_entries")));
    if (probe_figure(3, "stop_entries") <= 0)
      fail("slice 3 store empty when the stop took effect");
  end
  check_store_peak(8'hFF, 0, 0, "after the clear of a start");
  at = cycle + 20;
  stim.back_to_back(3, at, 4, 0);
  view_zero_traffic(0, 16);
  finish_views(0);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(0);
  check_store_peak(8'b0000_1000, 1, STORE_PEAK_LIMIT, "after a view of bursts");

  // A core reset in the bursts, released inside a pclk cycle with an access started in that cycle
  start_run();
  at = cycle + 20;
  stim.back_to_back(3, at, 16, 0);
  wait_until(at + 200);
  @(negedge pclk);
  core_reset_assert(40);
  note_probe("entries in the store at the core reset");
  if (probe_built()) begin
    entries = probe_figure(3, "entries");
    progress($sformatf("slice 3 store holds %0d entries at the core reset", entries));
    if (entries == 0)
      fail("slice 3 store empty when the core reset came");
  end
  wait_cycles(40);
  @(negedge pclk);
  #(1ns);
  rst_n = 1;
  stim.plan.delete();
  apb_xfer_now(0, slice_reg(3, SLICE_STORE_PEAK), 0, 4'h0, data, error, aborted);
  progress($sformatf("access in the first cycle after the core reset: %s", error ? "PSLVERR" : "answered"));
  if (!error)
    fail("read in the first cycle after a core reset completed without PSLVERR");
  wait_ready();
  check_store_peak(8'hFF, 0, 0, "after a core reset");
  set_view_period(4096);
  start_run();
  at = cycle + 20;
  stim.back_to_back(3, at, 4, 0);
  view_zero_traffic(0, 16);

  // An APB reset in the bursts of the same view, and a read of the slice in the first cycle after it
  wait_until(at + 60);
  fork
    begin
      apb_xfer(0, slice_reg(3, SLICE_STORE_PEAK), 0, 4'h0, data, error, aborted);
    end
    begin
      repeat (2) @(negedge pclk);
      presetn = 0;
      progress("APB reset");
      repeat (2) @(negedge pclk);
    end
  join
  if (probe_built())
    progress($sformatf("slice 3 store holds %0d entries at the end of the APB reset", probe_figure(3, "entries")));
  #(1ns);
  presetn = 1;
  apb_xfer_now(0, slice_reg(3, SLICE_WINDOW), 0, 4'h0, data, error, aborted);
  progress($sformatf("access in the first cycle after presetn: %s", error ? "PSLVERR" : "answered"));
  if (aborted)
    fail("access after presetn abandoned");
  else if (!error && data != 16)
    fail($sformatf("read after presetn returned %h, expected WINDOW 16", data));
  wait_ready();
  finish_views(0);
  check_counters(COUNTER_HITS | COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(0);
  check_store_peak(8'b0000_1000, 1, STORE_PEAK_LIMIT, "after the bursts around the APB reset");
endtask

// Late border requests at the end of a burst. Slices 1 to 6 in turn take a burst from cycle a:
// 15 own photons (rows 3 to 28) and 11 yours decisions seeded on its first 11 cycles and won 15
// cycles later, then 4 border clusters seeded by row-0 hits of the slice above on its last 4
// cycles and won 15 cycles later. The 30 requests have last cycles a + 30 to a + 44, two a cycle,
// the border requests' the last four, and their spans lie in a + 22 to a + 44, so at least 7 wait
// in the store (BURST_STORE_LEAST, whose count is given above check_burst_store). Each slice's
// STORE_PEAK must reach it. The bursts lie 65 cycles apart, so that the border requests' last
// cycles take six different values of their low three bits across the slices.
task automatic test_store_border();
  int base;
  configure(16, 1100);
  start_run();
  wait_first_drain();
  base = view_start(1) + 100;
  for (int s = 1; s < 7; s++) begin
    int at;
    at = base + 64 * s + s;
    stim.punctual(s, at, 15, -1, -1);
    stim.late_requests(s, at, 11, 15, 0, -1);
    stim.late_requests(s, at + 11, 4, 15, 4, -1);
  end
  progress($sformatf("bursts ending in border requests in slices 1 to 6 from cycle %0d", base + 65));
  finish_views(1);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(1);
  check_store_peak(8'b0111_1110, BURST_STORE_LEAST, STORE_PEAK_LIMIT, "after the bursts ending in border requests");
endtask

initial begin
  wait (bench_ready);
  if (test_name == "store_border") begin
    test_store_border();
    finish_run();
  end
end

// Old-view lane requests at the cut, with the lane queue filled to its bound. Slices 3 and 5 each take
// three of the old view's longest bursts back to back (held row-0 photons and yours decisions, which go
// to the urgent queue and the store), then, on the last 15 cycles of the old view, photons in rows 3
// to 28, which their own lane counts, and border clusters seeded by the slice above on the last 4
// cycles and won 15 cycles later, which their border lane counts. The store's backlog holds the read-
// modify-write while these lane requests arrive, so the lane queue fills with the own requests of 10
// seed cycles and 4 border requests, and they pass their last cycles in it. Eight yours decisions of
// the new view follow at the cut. Every count must reach its bank; the probe checks the lane queue's
// peak and the old bank's last write against the derived bound.
task automatic test_lane_cut();
  int cut;

  configure(16, 1100);
  start_run();
  wait_first_drain();
  cut = view_start(2);
  progress($sformatf("old-view bursts and lane requests in slices 3 and 5 up to the cut in cycle %0d", cut));
  for (int s = 3; s < 6; s += 2) begin
    stim.punctual(s, cut - 175, 70, -1, -1);
    stim.back_to_back(s, cut - 105, 3, 1);
    stim.punctual(s, cut - 15, 15, -1, -1);
    stim.late_requests(s, cut - 15, 11, 15, 0, -1);
    stim.late_requests(s, cut - 4, 4, 15, 4, -1);
    stim.late_requests(s, cut, 8, 15, 0, -1);
  end

  wait_until(cut + DRAIN_LAG + 20);
  note_probe("the lane queue's peak and the old bank's last write");
  if (probe_built()) begin
    for (int s = 3; s < 6; s += 2) begin
      int slice_cut;
      int last;
      int lane_peak;
      slice_cut = probe_figure(s, "cut");
      last = probe_figure(s, "last_old_write");
      lane_peak = probe_figure(s, "lane_peak");
      progress($sformatf("slice %0d: lane queue peak %0d, store peak %0d, last write of the old bank %0d cycles after the cut, drain %0d after it",
                         s, lane_peak, probe_figure(s, "highest"), last - slice_cut, probe_figure(s, "drain") - slice_cut));
      $display("FIGURE lane_cut_slice%0d_lane_peak %0d", s, lane_peak);
      if (lane_peak != LANE_QUEUE_BOUND)
        fail($sformatf("slice %0d lane queue peak %0d, expected the bound of %0d", s, lane_peak, LANE_QUEUE_BOUND));
      if (last - slice_cut > LAST_OLD_WRITE)
        fail($sformatf("slice %0d last old-bank write %0d cycles after the cut, above the derived %0d", s, last - slice_cut, LAST_OLD_WRITE));
    end
  end

  finish_views(2);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(2);
  check_store_peak(8'b0010_1000, 1, STORE_PEAK_LIMIT, "after the bursts");
endtask

initial begin
  wait (bench_ready);
  if (test_name == "lane_cut") begin
    test_lane_cut();
    finish_run();
  end
end

// Urgent pairs that come due while the store empties. Slices 1, 3, 5 and 7 each take four episodes
// 200 cycles apart. An episode has held row-0 photons and yours decisions seeded on the same cycles,
// every cycle for its first 6 to 15 cycles and then on about one cycle in two to four for 90
// cycles, each yours decision won 8 to 15 cycles after its seed, and photons in rows 3 to 28 on
// about a third of the cycles left free. The dense start fills the store. While it empties, a pair
// can come due just after the store's last entry is taken, so that the urgent queue sends both to
// the store and its third entry to the head register in one cycle, and its fourth entry moves to the
// head with its due flag set a cycle ahead. The probed build must see that at least once, and checks
// the late exits of every queue in every cycle.
task automatic test_urgent_pairs();
  int base;
  configure(16, 1100);
  start_run();
  wait_first_drain();
  base = view_start(1) + 100;
  progress($sformatf("urgent pairs in slices 1, 3, 5 and 7 from cycle %0d", base));
  for (int episode = 0; episode < 4; episode++) begin
    for (int s = 1; s < 8; s += 2) begin
      int first;
      int dense;
      int spacing;
      first = base + 200 * episode;
      dense = stim.rand_range(6, 15);
      spacing = stim.rand_range(2, 4);
      for (int c = first; c < first + 90; c++) begin
        bit pair;
        int lag;
        pair = (c < first + dense) || (stim.rand_range(0, 99) < 100 / spacing);
        lag = stim.rand_range(8, 15);
        if (pair && !stim.busy(s, c) && !stim.busy(s - 1, c) && !stim.busy(s, c + lag)) begin
          stim.punctual(s, c, 1, 0, -1);
          stim.late_requests(s, c, 1, lag, 0, -1);
        end else if (stim.rand_range(0, 99) < 30 && !stim.busy(s, c)) begin
          stim.punctual(s, c, 1, -1, -1);
        end
      end
    end
  end

  finish_views(1);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(1);
  note_probe("the urgent queue's move by three places");
  if (probe_built()) begin
    int shifts;
    shifts = 0;
    for (int s = 1; s < 8; s += 2) begin
      progress($sformatf("slice %0d: store peak %0d, urgent queue peak %0d, %0d moves by three places", s,
                         probe_figure(s, "highest"), probe_figure(s, "urgent_peak"), probe_figure(s, "shifts_by_three")));
      shifts += probe_figure(s, "shifts_by_three");
    end
    $display("FIGURE urgent_pairs_moves_by_three %0d", shifts);
    if (shifts == 0)
      fail("no urgent queue moved an entry three places to its head, so the run missed its case");
  end
endtask

initial begin
  wait (bench_ready);
  if (test_name == "urgent_pairs") begin
    test_urgent_pairs();
    finish_run();
  end
end

`ifdef STORE_PROBE
// Every queue's late exits must be exactly its entries whose last cycle is this cycle or earlier
// (specification, Overflow store), in every cycle of the run. Only the probed build reads them.
function automatic void check_late_exits();
  int shifts;
  int errors;
  shifts = 0;
  for (int s = 0; s < 8; s++) begin
    errors = probe_figure(s, "late_errors");
    shifts += probe_figure(s, "shifts_by_three");
    if (errors != 0)
      fail($sformatf("slice %0d: in %0d cycles a queue's late exits were not its entries past their last cycle, first at cycle %0d",
                     s, errors, probe_figure(s, "first_late_error")));
  end
  progress($sformatf("late exits checked in every cycle; the urgent queue moved an entry three places to its head %0d times", shifts));
endfunction
`endif

// End of every run: no count dropped and no store above its bound, and the causes of any drop
initial begin
  wait (end_checks_asked);
  if (failures == 0)
    check_lossless();
`ifdef STORE_PROBE
  check_late_exits();
`endif
  for (int s = 0; s < 8; s++)
    explain_drops(s);
  end_checks_done = 1;
end

initial begin
  wait (bench_ready);
  if (test_name == "store_cut") begin
    test_store_cut();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "store_last_write") begin
    test_store_last_write();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "store_same_word") begin
    test_store_same_word();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "store_saturate") begin
    test_store_saturate();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "store_flush") begin
    test_store_flush();
    finish_run();
  end
end

// The store's cases in one run, so that the sign-off bench keeps to its number of runs
initial begin
  wait (bench_ready);
  if (test_name == "store") begin
    test_store_cut();
    next_case("store_last_write");
    test_store_last_write();
    next_case("store_same_word");
    test_store_same_word();
    next_case("store_border");
    test_store_border();
    finish_run();
  end
end
