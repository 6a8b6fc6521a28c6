// Bench runs

// Unit trim everywhere, then the window and the view period
task automatic configure(int window, int length);
  progress("filling the trim memories");
  trim_fill(32'h0000_1000);
  if (window != 16)
    set_window(window);
  set_view_period(length);
endtask

task automatic wait_first_drain();
  int guard;
  guard = 0;
  while (expecting == EXPECT_FIRST) begin
    @(negedge clk);
    guard += 1;
    if (guard > 300000) begin
      fail("watchdog: first drain never came");
      return;
    end
  end
  if (expecting != EXPECT_NEXT)
    fail("acquisition stopped before its first drain");
endtask

// Stop early in the drain of the last view; that drain goes on while the counters are read
task automatic finish_views(int last_view);
  if (expecting == EXPECT_FIRST)
    wait_first_drain();
  wait_until(view_start(last_view + 1) + 90);
  stop_run();
endtask

// Traffic from now until shortly before the view given begins
task automatic sustained(int views, int border_percent, int window, output int first, output int last);
  first = cycle + 4;
  stim.workload(first, first + view_period + 300, border_percent, window);
  wait_first_drain();
  last = view_start(views) - 40;
  stim.workload(first + view_period + 300, last, border_percent, window);
endtask

// Traffic that surely stays in view 0, whose first cycle is not yet known
task automatic view_zero_traffic(int border_percent, int window);
  stim.workload(cycle + 4, cycle + view_period - 250, border_percent, window);
endtask

// Sustained workload at one hit a cycle on every slice
task automatic test_workload();
  int first;
  int last;
  bit [31:0] counted[8];
  real lowest;
  real total;

  configure(16, 1100);
  start_run();
  sustained(3, 12, 16, first, last);
  progress($sformatf("sustained traffic from cycle %0d to %0d", first, last));

  // View 3 takes no hits, so every count it drains from bank 1 must have been zeroed by the drain of view 1
  finish_views(3);

  // Throughput from HITS over the cycles that offered a hit
  lowest = 1.0e9;
  total = 0.0;
  for (int s = 0; s < 8; s++) begin
    real rate;
    int offered;
    apb_read(slice_reg(s, SLICE_HITS), counted[s]);
    if (counted[s] != model.hits[s])
      fail($sformatf("slice %0d HITS reads %0d, model %0d", s, counted[s], model.hits[s]));
    offered = last_hit[s] - first_hit[s] + 1;
    if (hits_driven[s] != offered)
      fail($sformatf("slice %0d was offered %0d hits in %0d cycles", s, hits_driven[s], offered));
    rate = real'(counted[s]) / real'(offered);
    if (rate < lowest)
      lowest = rate;
    total += rate;
  end
  $display("FIGURE hits_per_cycle %0.4f", lowest);
  $display("FIGURE ghits_per_s %0.4f", total / period_ns);
  $display("FIGURE sustained_from_ns %0.1f", real'(first) * period_ns);
  $display("FIGURE sustained_to_ns %0.1f", real'(last) * period_ns);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(3);
endtask

// Band rows at full rate, with border clusters closing around a cut
task automatic test_band();
  int cut;
  int stamp;
  int first;
  int last;

  configure(16, 1100);
  start_run();
  stim.fillers(cycle + 4, cycle + 500, 8'hFF);
  wait_first_drain();
  first = cycle + 4;
  cut = view_start(2);
  last = cut + 60;

  // Seeded just before the cut: halo openers joined 14 and 15 cycles later, a split pair across it
  stamp = stim.put_opener(2, cut - 2, 1, 1500);
  stim.put_hit(2, cut + 13, 31, 1, stamp, 2000);
  stamp = stim.put_opener(1, cut - 1, 4, 1300);
  stim.put_hit(1, cut + 14, 31, 4, stamp, 1250);
  stamp = stim.border_stamp(4);
  stim.put_hit(4, cut - 1, 31, 6, stamp, 900);
  stim.put_hit(5, cut, 0, 6, stamp, 1700);
  void'(stim.put_opener(5, cut - 1, 3, 2500));

  // Four border clusters on border 3 within 8 cycles, across the cut
  void'(stim.put_opener(3, cut - 4, 0, 1200));
  void'(stim.put_opener(3, cut - 2, 2, 2200));
  void'(stim.put_opener(3, cut, 5, 3200));
  void'(stim.put_opener(3, cut + 3, 7, 4000));

  stim.band(first, last, 16);
  progress($sformatf("band traffic from cycle %0d to %0d", first, last));
  finish_views(1);
  check_counters(COUNTER_HALO_DROPS | COUNTER_COUNT_DROPS | COUNTER_UNMATCHED | COUNTER_ALONE, 8'b0111_1110, 8'hFF);
  wait_drained(1);
endtask

// Cases of the design review on one border
task automatic test_border();
  int at;
  int cut;

  configure(16, 1100);
  start_run();
  at = cycle + 20;

  // Split 700/900 over rows 31 and 32 in one cycle, both winners
  stim.put_hit(2, at, 31, 2, 100, 700);
  stim.put_hit(3, at, 0, 2, 100, 900);
  stim.expect_hand(0, 3, 0, 2, 0, 1);
  stim.expect_hand(0, 2, 31, 2, 0, 0);
  stim.put_hit(4, at, 31, 5, 100, 900);
  stim.put_hit(5, at, 0, 5, 100, 700);
  stim.expect_hand(0, 4, 31, 5, 0, 1);
  stim.expect_hand(0, 5, 0, 5, 0, 0);

  // Rows 30 and 31 with row 32 beside them, in three orders
  at += 40;
  stim.put_hit(1, at, 30, 4, 200, 1500);
  stim.put_hit(1, at + 1, 31, 4, 200, 1200);
  stim.put_hit(2, at + 1, 0, 4, 200, 1300);
  stim.expect_hand(0, 1, 30, 4, 1, 1);
  stim.expect_hand(0, 2, 0, 4, 0, 1);
  stim.expect_hand(0, 1, 31, 4, 1, 0);
  stim.put_hit(6, at, 0, 1, 200, 1300);
  stim.put_hit(5, at + 1, 31, 1, 200, 1200);
  stim.put_hit(5, at + 2, 30, 1, 200, 1500);
  stim.expect_hand(0, 6, 0, 1, 1, 1);
  stim.expect_hand(0, 5, 30, 1, 0, 1);
  stim.put_hit(6, at + 5, 31, 6, 200, 1200);
  stim.put_hit(6, at + 6, 30, 6, 200, 1500);
  stim.put_hit(7, at + 6, 0, 6, 200, 1300);
  stim.expect_hand(0, 6, 30, 6, 1, 0);
  stim.expect_hand(0, 6, 31, 6, 1, 0);
  stim.expect_hand(0, 7, 0, 6, 0, 0);

  // A free decision that matches nothing, and a held entry that finds no decision
  at += 40;
  stim.put_hit(1, at, 1, 6, 300, 1500);
  stim.put_hit(1, at + 1, 0, 6, 300, 1400);
  stim.expect_hand(0, 1, 1, 6, 1, 1);
  stim.put_hit(3, at, 31, 3, 300, 500);
  stim.put_hit(4, at + 1, 0, 2, 300, 1500);
  stim.put_hit(4, at + 2, 0, 4, 300, 1600);
  stim.expect_hand(0, 4, 0, 4, 0, 1);
  stim.expect_hand(0, 4, 0, 2, 0, 0);

  // Five halo-only hits in five cycles: the fifth finds no border slot
  at += 40;
  for (int i = 0; i < 5; i++)
    stim.put_hit(6, at + i, 0, (2 * i) % 8, 400 + 100 * i, 1500);
  stim.expect_hand(0, 6, 0, 0, 0, 2);
  stim.expect_hand(0, 6, 0, 2, 0, 1);

  // An unmatched yours decision seeded just before cut 2 under full-rate traffic
  wait_first_drain();
  cut = view_start(2);
  stim.put_hit(4, cut - 3, 1, 3, 500, 800);
  stim.put_hit(3, cut - 2, 31, 3, 500, 600);
  stim.put_hit(4, cut - 1, 0, 3, 500, 1600);
  stim.expect_hand(1, 4, 0, 3, 1, 2);

  // A yours decision whose south seed is in the last cycle of view 1 and
  // whose row-32 winner joins 14 cycles later, so that it is counted in
  // view 1 only if it is counted on arrival
  stim.put_hit(1, cut - 1, 31, 6, 700, 600);
  stim.put_hit(2, cut + 13, 0, 6, 700, 900);
  stim.workload(cut - 160, cut + 10, 0, 16);

  finish_views(1);
  check_counters(COUNTER_PILEUP | COUNTER_HALO_DROPS | COUNTER_COUNT_DROPS | COUNTER_UNMATCHED | COUNTER_ALONE,
                 8'b0111_1010, 8'hFF);
  wait_drained(1);
endtask

// Multi-pixel photons with a window of one cycle, then of four
task automatic test_window();
  configure(1, 1100);
  window_view(1);
  set_window(4);
  window_view(4);
endtask

// One view of multi-pixel photons at the window set
task automatic window_view(int window);
  progress($sformatf("one view at W = %0d", window));
  start_run();
  view_zero_traffic(15, window);
  finish_views(0);
  check_counters((window == 1) ? COUNTER_BELOW : COUNTER_PILEUP, 8'hFF, 8'hFF);
  wait_drained(0);
endtask

// Ties, pile-up and threshold edges
task automatic test_ties();
  int at;
  int custom[8];

  configure(16, 1100);
  custom[0] = 100;
  custom[1] = 200;
  custom[2] = 400;
  custom[3] = 800;
  custom[4] = 1600;
  custom[5] = 3200;
  custom[6] = 6400;
  custom[7] = 12800;
  for (int k = 0; k < 8; k++)
    set_threshold(6, k, custom[k]);
  for (int s = 0; s < 8; s++)
    expect_reg(slice_reg(s, SLICE_WINDOW), 16, "WINDOW");
  start_run();
  at = cycle + 20;

  // Equal amplitudes go to the lower module address, whichever came first
  stim.put_hit(0, at, 10, 2, 10, 2000);
  stim.put_hit(0, at + 1, 10, 3, 10, 2000);
  stim.expect_hand(0, 0, 10, 2, 2, 1);
  stim.put_hit(1, at, 10, 5, 10, 2000);
  stim.put_hit(1, at + 1, 10, 4, 10, 2000);
  stim.expect_hand(0, 1, 10, 4, 2, 1);
  stim.put_hit(2, at, 20, 1, 10, 1500);
  stim.put_hit(2, at + 1, 19, 1, 10, 1500);
  stim.expect_hand(0, 2, 19, 1, 1, 1);
  stim.put_hit(3, at, 15, 5, 10, 1100);
  stim.put_hit(3, at + 1, 14, 6, 10, 1100);
  stim.put_hit(3, at + 2, 15, 6, 10, 1100);
  stim.put_hit(3, at + 3, 14, 5, 10, 1100);
  stim.expect_hand(0, 3, 14, 5, 3, 1);
  stim.put_hit(4, at, 31, 5, 10, 1000);
  stim.put_hit(5, at, 0, 5, 10, 1000);
  stim.expect_hand(0, 4, 31, 5, 0, 1);
  stim.expect_hand(0, 5, 0, 5, 0, 0);

  // Pile-up: one pixel twice, a row of three, a wide diagonal; a short diagonal fits
  at += 40;
  stim.put_hit(0, at, 12, 6, 20, 1500);
  stim.put_hit(0, at + 3, 12, 6, 20, 1500);
  stim.expect_hand(0, 0, 12, 6, 0, 0);
  stim.expect_hand(0, 0, 12, 6, 1, 0);
  stim.put_hit(1, at, 14, 1, 20, 1500);
  stim.put_hit(1, at + 1, 14, 0, 20, 1500);
  stim.put_hit(1, at + 2, 14, 2, 20, 1500);
  stim.expect_hand(0, 1, 14, 0, 2, 0);
  stim.put_hit(2, at, 16, 3, 20, 1500);
  stim.put_hit(2, at + 1, 15, 2, 20, 1500);
  stim.put_hit(2, at + 2, 17, 4, 20, 1500);
  stim.expect_hand(0, 2, 15, 2, 2, 0);
  stim.put_hit(3, at, 18, 5, 20, 1500);
  stim.put_hit(3, at + 1, 19, 6, 20, 1600);
  stim.expect_hand(0, 3, 19, 6, 2, 1);

  // Threshold edges with the default thresholds, one pixel each in slice 7
  at += 40;
  stim.put_hit(7, at, 5, 0, 30, 1024);
  stim.expect_hand(0, 7, 5, 0, 0, 1);
  stim.put_hit(7, at + 1, 5, 3, 30, 1023);
  stim.expect_hand(0, 7, 5, 3, 0, 0);
  stim.put_hit(7, at + 2, 5, 6, 30, 2048);
  stim.expect_hand(0, 7, 5, 6, 1, 1);
  stim.put_hit(7, at + 3, 8, 0, 30, 2047);
  stim.expect_hand(0, 7, 8, 0, 0, 1);
  stim.put_hit(7, at + 4, 8, 3, 30, 3072);
  stim.expect_hand(0, 7, 8, 3, 2, 1);
  stim.put_hit(7, at + 5, 8, 6, 30, 3071);
  stim.expect_hand(0, 7, 8, 6, 1, 1);
  stim.put_hit(7, at + 6, 11, 0, 30, 0);
  stim.put_hit(7, at + 7, 14, 0, 30, 2048);
  stim.put_hit(7, at + 8, 14, 1, 30, 2048);
  stim.expect_hand(0, 7, 14, 0, 3, 1);
  stim.put_hit(7, at + 9, 17, 0, 30, 2048);
  stim.put_hit(7, at + 10, 17, 1, 30, 2047);
  stim.expect_hand(0, 7, 17, 0, 2, 1);
  stim.put_hit(7, at + 11, 20, 0, 30, 2731);
  stim.put_hit(7, at + 12, 20, 1, 30, 2731);
  stim.put_hit(7, at + 13, 21, 0, 30, 2730);
  stim.put_hit(7, at + 14, 24, 0, 30, 2731);
  stim.put_hit(7, at + 15, 24, 1, 30, 2731);
  stim.put_hit(7, at + 16, 25, 0, 30, 2729);
  stim.put_hit(7, at + 17, 27, 4, 30, 4095);
  stim.put_hit(7, at + 18, 27, 5, 30, 4095);
  stim.put_hit(7, at + 19, 28, 4, 30, 4095);
  stim.put_hit(7, at + 20, 28, 5, 30, 4095);
`ifdef RESPIN_TIE
  // The clusters at rows 14, 20, 24 and 27 close 4, 3 and 3 cycles apart and all tie, so the
  // toggle has flipped before each of the last three
  stim.expect_hand(0, 7, 20, 1, 7, 1);
  stim.expect_hand(0, 7, 24, 0, 6, 1);
  stim.expect_hand(0, 7, 28, 5, 7, 1);
`else
  stim.expect_hand(0, 7, 20, 0, 7, 1);
  stim.expect_hand(0, 7, 24, 0, 6, 1);
  stim.expect_hand(0, 7, 27, 4, 7, 1);
`endif

  // Edges of the thresholds written to slice 6
  stim.put_hit(6, at, 5, 0, 30, 99);
  stim.expect_hand(0, 6, 5, 0, 0, 0);
  stim.put_hit(6, at + 1, 5, 3, 30, 100);
  stim.expect_hand(0, 6, 5, 3, 0, 1);
  stim.put_hit(6, at + 2, 5, 6, 30, 199);
  stim.expect_hand(0, 6, 5, 6, 0, 1);
  stim.put_hit(6, at + 3, 8, 0, 30, 200);
  stim.expect_hand(0, 6, 8, 0, 1, 1);
  stim.put_hit(6, at + 4, 8, 3, 30, 3200);
  stim.expect_hand(0, 6, 8, 3, 5, 1);
  stim.put_hit(6, at + 5, 11, 0, 30, 3200);
  stim.put_hit(6, at + 6, 11, 1, 30, 3200);
  stim.put_hit(6, at + 7, 12, 0, 30, 3200);
  stim.put_hit(6, at + 8, 12, 1, 30, 3199);
  stim.expect_hand(0, 6, 11, 0, 6, 1);
  stim.put_hit(6, at + 9, 15, 0, 30, 3200);
  stim.put_hit(6, at + 10, 15, 1, 30, 3200);
  stim.put_hit(6, at + 11, 16, 0, 30, 3200);
  stim.put_hit(6, at + 12, 16, 1, 30, 3200);
`ifdef RESPIN_TIE
  stim.expect_hand(0, 6, 16, 1, 7, 1);
`else
  stim.expect_hand(0, 6, 15, 0, 7, 1);
`endif

  // Amplitude bits through every position of both close lanes, border-lane ties, time stamp edges
  stim.own_lane_positions(at + 130);
  stim.lane_cases(at + 170, 16);

  finish_views(0);
  check_counters(COUNTER_PILEUP | COUNTER_BELOW, 8'b1100_1111, 8'hFF);
  wait_drained(0);
endtask

// One pixel past 65,535 in one view, neighbours exact, 65,535 in each 16-bit field of the
// counting word, and high counts in every macro of slice 0
task automatic test_saturation();
  int first;
  int row[16];
  int col[16];
  int amplitude[16];

  // Slice 0 fields, one per (macro, bin). Entries 0 and 1, bins 0 and 1 of bank 0 macro 0, take
  // three cycles in twenty each, so that their counts pass 8,192. Rows 6 and 9 sit in macros 0
  // and 1, rows 20 and 25 in macros 2 and 3, and rows 9 and 25 have a gain of 3 for bins 3 to 7.
  row = '{6, 6, 6, 9, 9, 9, 9, 9, 20, 20, 20, 25, 25, 25, 25, 25};
  col = '{2, 2, 2, 5, 5, 5, 5, 5, 3, 3, 3, 6, 6, 6, 6, 6};
  amplitude = '{1500, 2500, 3500, 1500, 1800, 2100, 2500, 3000, 1500, 2500, 3500, 1500, 1800, 2100, 2500, 3000};

  // Trim only the pixels that take hits, to save the fill
  write_trim(2, 83, 32'h0000_1000);
  write_trim(2, 94, 32'h0000_1000);
  write_trim(4, 165, 32'h0000_1000);
  write_trim(4, 173, 32'h0000_1000);
  write_trim(5, 57, 32'h0000_1000);
  write_trim(0, 50, 32'h0000_1000);
  write_trim(0, 77, 32'h0000_3000);
  write_trim(0, 163, 32'h0000_1000);
  write_trim(0, 206, 32'h0000_3000);
  write_trim(6, 100, 32'h0000_3000);
  write_trim(7, 178, 32'h0000_3000);
  set_window(1);
  set_view_period(65900);
  start_run();
  first = cycle + 4;
  for (int i = 0; i < 65700; i++) begin
    int field;
    if (i % 1000 == 500)
      stim.put_hit(2, first + i, 11, 6, i & 4095, 2500);
    else
      stim.put_hit(2, first + i, 10, 3, i & 4095, 1500);
    if (i < 65535)
      stim.put_hit(4, first + i, 20, 5, i & 4095, 2500);
    else
      stim.put_hit(4, first + i, 21, 5, i & 4095, 3500);
    if (i < 65534)
      stim.put_hit(5, first + i, 7, 1, i & 4095, 1100);
    // Slices 6 and 7, at a gain of 3: bins 3 and 6, the top two fields of a word of macros 0
    // and 3, up to 65,535. With slices 2 and 4, every bit of each field is written as 1 and read.
    if (i < 65535) begin
      stim.put_hit(6, first + i, 12, 4, i & 4095, 1500);
      stim.put_hit(7, first + i, 22, 2, i & 4095, 2500);
    end
    field = (i % 20 < 3) ? 0 : (i % 20 < 6) ? 1 : i % 20 - 4;
    stim.put_hit(0, first + i, row[field], col[field], i & 4095, amplitude[field]);
  end
  stim.expect_hand(0, 2, 10, 3, 0, 65535);
  stim.expect_hand(0, 2, 11, 6, 1, 66);
  stim.expect_hand(0, 4, 20, 5, 1, 65535);
  stim.expect_hand(0, 4, 21, 5, 2, 165);
  stim.expect_hand(0, 5, 7, 1, 0, 65534);
  stim.expect_hand(0, 6, 12, 4, 3, 65535);
  stim.expect_hand(0, 7, 22, 2, 6, 65535);
  stim.expect_hand(0, 0, 6, 2, 0, 9855);
  stim.expect_hand(0, 0, 6, 2, 1, 9855);
  stim.expect_hand(0, 0, 9, 5, 7, 3285);
  stim.expect_hand(0, 0, 20, 3, 0, 3285);
  stim.expect_hand(0, 0, 25, 6, 4, 3285);
  finish_views(0);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'b1111_0101, 8'b1111_1011);
  wait_drained(0);
endtask

// Minimum view period, stop and restart, reset during a drain
task automatic test_period();
  int first;
  int last;
  int cut;

  // Two views back to back, with their drains
  configure(16, 1100);
  start_run();
  sustained(2, 12, 16, first, last);

  // Counts in view 2, stopped while view 1 drains, and a start at once that must wait for the drain
  cut = view_start(2);
  stim.workload(cut + 4, cut + 40, 12, 16);
  stop_run();
  start_run();

  // Counts of the new run start from zero; reset in the drain of its view 0
  view_zero_traffic(12, 16);
  wait_first_drain();
  wait_until(view_start(1) + DRAIN_LAG + 550);
  if (!drain_active)
    fail("no drain in progress for the reset");
  core_reset(40);
  wait_ready();

  // Both banks start from zero again after the reset
  set_view_period(1100);
  start_run();
  sustained(2, 12, 16, first, last);
  finish_views(1);
  check_counters(COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'b1000_0001, 8'hFF);
  wait_drained(1);
endtask

// Each reset alone: the core reset, then the APB reset
task automatic test_resets();
  test_core_reset();
  test_apb_reset();
endtask

// Core reset alone, in traffic and in an access
task automatic test_core_reset();
  int released;
  bit [31:0] data;
  bit error;
  bit aborted;
  bit [31:0] clock_time;

  configure(16, 1100);
  start_run();
  view_zero_traffic(12, 16);
  wait_cycles(400);
  wait_control_safe();

  // A slice write in flight when the reset comes
  fork
    begin
      apb_xfer(1, slice_reg(3, SLICE_CTRL), 0, 4'hF, data, error, aborted);
      if (!error)
        fail("write in flight during a core reset completed without PSLVERR");
    end
    begin
      repeat (3) @(negedge pclk);
      core_reset_assert(150);
      wait_cycles(150);
    end
  join

  // Release the reset inside a pclk cycle and start an access in that cycle
  @(negedge pclk);
  #(1ns);
  rst_n = 1;
  released = cycle;
  stim.plan.delete();
  apb_xfer_now(1, REG_VIEW_PERIOD, 2000, 4'hF, data, error, aborted);
  if (!error)
    fail("write in the first cycle after a core reset completed without PSLVERR");
  wait_ready();
  expect_reg(REG_VIEW_PERIOD, 4096, "VIEW_PERIOD after a core reset");
  expect_reg(slice_reg(3, SLICE_CTRL), 1, "SLICE_CTRL of slice 3, not replayed");
  expect_reg(REG_CTRL, 0, "CTRL after a core reset");
  expect_reg(slice_reg(5, SLICE_HITS), 0, "HITS after a core reset");
  apb_read(REG_TIME, clock_time);
  if (int'(clock_time) > cycle - released + 4 || int'(clock_time) < cycle - released - 400)
    fail($sformatf("TIME %0d, %0d cycles after the reset ended", clock_time, cycle - released));

  // A full view after the reset
  set_view_period(1100);
  start_run();
  view_zero_traffic(12, 16);
  finish_views(0);
  check_counters(COUNTER_HITS | COUNTER_PHOTONS, 8'b1010_1010, 8'hFF);
  wait_drained(0);
endtask

// APB reset alone, in an access. It follows the core reset part, which leaves the trim memories
// filled, W at 16 and VIEW_PERIOD at 1,100.
task automatic test_apb_reset();
  bit [31:0] data;
  bit error;
  bit aborted;

  progress("APB reset alone");
  start_run();
  view_zero_traffic(12, 16);

  // A slice read abandoned by presetn
  fork
    begin
      apb_xfer(0, slice_reg(5, SLICE_THRESH + 12), 0, 4'h0, data, error, aborted);
    end
    begin
      repeat (3) @(negedge pclk);
      presetn = 0;
      progress("APB reset");
      repeat (4) @(negedge pclk);
    end
  join

  // An access from the first pclk cycle after presetn must not return the old answer
  #(1ns);
  presetn = 1;
  apb_xfer_now(0, REG_VIEW_PERIOD, 0, 4'h0, data, error, aborted);
  progress($sformatf("access from the first cycle after presetn: %s", error ? "PSLVERR" : "answered"));
  if (aborted)
    fail("access after presetn abandoned");
  else if (!error && data != 1100)
    fail($sformatf("read after presetn returned %h, expected VIEW_PERIOD 1100", data));
  wait_ready();
  expect_reg(REG_VIEW_PERIOD, 1100, "VIEW_PERIOD after presetn");

  // A write abandoned the same way; it writes the value the register already holds
  fork
    begin
      apb_xfer(1, slice_reg(2, SLICE_CTRL), 1, 4'hF, data, error, aborted);
    end
    begin
      repeat (2) @(negedge pclk);
      presetn = 0;
      repeat (3) @(negedge pclk);
      #(1ns);
      presetn = 1;
    end
  join
  wait_ready();
  expect_reg(slice_reg(2, SLICE_CTRL), 1, "SLICE_CTRL after presetn");
  apb_read(REG_STATUS, data);
  if (!data[0])
    fail("acquisition stopped by presetn");

  finish_views(0);
  check_counters(COUNTER_HITS | COUNTER_PHOTONS, 8'b0101_0101, 8'hFF);
  wait_drained(0);
endtask

// Register map, refused accesses and calibration
task automatic test_registers();
  bit [31:0] data;
  bit [31:0] earlier;
  int at;

  // Reset values, in a few slices
  expect_reg(REG_ID, ID_VALUE, "ID");
  expect_reg(REG_CTRL, 0, "CTRL");
  expect_reg(REG_STATUS, 0, "STATUS");
  expect_reg(REG_VIEW_PERIOD, 4096, "VIEW_PERIOD");
  expect_reg(REG_TRIM_FILL, 0, "TRIM_FILL");
  apb_read(REG_TIME, earlier);
  apb_read(REG_TIME, data);
  if (data <= earlier || data - earlier > 2000)
    fail($sformatf("TIME went from %0d to %0d over one read", earlier, data));
  for (int s = 0; s < 8; s++)
    expect_reg(slice_reg(s, SLICE_CTRL), 1, "SLICE_CTRL");
  for (int s = 0; s < 8; s += 7) begin
    expect_reg(slice_reg(s, SLICE_WINDOW), 16, "WINDOW");
    expect_reg(slice_reg(s, SLICE_STATUS), 0, "slice STATUS");
  end
  for (int k = 0; k < 8; k += 3)
    expect_reg(slice_reg(k, SLICE_THRESH + 12'(4 * k)), 1024 * (k + 1), "THRESH");
  for (int i = 0; i < 9; i++)
    expect_reg(slice_reg(i % 8, SLICE_HITS + 12'(4 * i)), 0, "status counter");
`ifdef STEPPING_B
  for (int s = 0; s < 8; s += 3)
    expect_reg(slice_reg(s, SLICE_STORE_PEAK), 0, "STORE_PEAK");
`endif

  // Read-only registers and misaligned addresses refuse the access
  apb_write_refused(REG_ID, 0, 4'hF);
  apb_write_refused(REG_TIME, 5, 4'hF);
  apb_write_refused(slice_reg(3, SLICE_STATUS), 8, 4'hF);
  apb_write_refused(slice_reg(6, SLICE_PHOTONS), 9, 4'hF);
`ifdef STEPPING_B
  apb_write_refused(slice_reg(2, SLICE_STORE_PEAK), 1, 4'hF);
`endif
  apb_read_refused(REG_ID + 16'd2);
  apb_write_refused(REG_VIEW_PERIOD + 16'd1, 2000, 4'hF);
  expect_reg(REG_ID, ID_VALUE, "ID after a refused write");

  // Read-write registers, and writes refused for their value
  set_view_period(32'hFFFF_FFFF);
  expect_reg(REG_VIEW_PERIOD, 32'hFFFF_FFFF, "VIEW_PERIOD");
  set_view_period(1100);
  apb_write_refused(REG_VIEW_PERIOD, 1099, 4'hF);
  expect_reg(REG_VIEW_PERIOD, 1100, "VIEW_PERIOD after a refused write");
  apb_write(slice_reg(2, SLICE_WINDOW), 1);
  expect_reg(slice_reg(2, SLICE_WINDOW), 1, "WINDOW");
  apb_write(slice_reg(5, SLICE_WINDOW), 11);
  expect_reg(slice_reg(5, SLICE_WINDOW), 11, "WINDOW");
`ifdef STEPPING_B

  // Words for slices 2 and 5 pass the other slices on the ring and must leave their WINDOW as it is
  for (int s = 0; s < 8; s++)
    expect_reg(slice_reg(s, SLICE_WINDOW), (s == 2) ? 1 : (s == 5) ? 11 : 16, "WINDOW after writes to slices 2 and 5");
`endif
  apb_write_refused(slice_reg(2, SLICE_WINDOW), 0, 4'hF);
  apb_write_refused(slice_reg(5, SLICE_WINDOW), 17, 4'hF);
  expect_reg(slice_reg(2, SLICE_WINDOW), 1, "WINDOW after a refused write");
  expect_reg(slice_reg(5, SLICE_WINDOW), 11, "WINDOW after a refused write");
  apb_write(slice_reg(6, SLICE_THRESH + 12'd28), 16'hA5C3);
  expect_reg(slice_reg(6, SLICE_THRESH + 12'd28), 16'hA5C3, "THRESH7");
  apb_write(slice_reg(1, SLICE_THRESH), 16'h5A3C);
  expect_reg(slice_reg(1, SLICE_THRESH), 16'h5A3C, "THRESH0");
  apb_write(slice_reg(4, SLICE_CTRL), 0);
  expect_reg(slice_reg(4, SLICE_CTRL), 0, "SLICE_CTRL");
  apb_write(slice_reg(4, SLICE_CTRL), 1);
  apb_write(slice_reg(2, SLICE_WINDOW), 16);
  apb_write(slice_reg(5, SLICE_WINDOW), 16);
  apb_write(slice_reg(6, SLICE_THRESH + 12'd28), 8192);
  apb_write(slice_reg(1, SLICE_THRESH), 1024);

  // Every threshold of slice 0 at reset, inverted, and restored
  for (int k = 0; k < 8; k++) begin
    expect_reg(slice_reg(0, SLICE_THRESH + 12'(4 * k)), 1024 * (k + 1), "THRESH of slice 0");
    apb_write(slice_reg(0, SLICE_THRESH + 12'(4 * k)), 16'hFFFF ^ 16'(1024 * (k + 1)));
  end
  for (int k = 0; k < 8; k++) begin
    expect_reg(slice_reg(0, SLICE_THRESH + 12'(4 * k)), 16'hFFFF ^ 16'(1024 * (k + 1)), "THRESH of slice 0");
    apb_write(slice_reg(0, SLICE_THRESH + 12'(4 * k)), 1024 * (k + 1));
  end

  // Unmapped offsets and partial strobes
  apb_read_refused(16'h0018);
  apb_write_refused(16'h0FFC, 1, 4'hF);
`ifdef STEPPING_B
  apb_read_refused(slice_reg(6, 12'h0A8));
`else
  apb_read_refused(slice_reg(6, 12'h0A4));
`endif
  apb_write_refused(slice_reg(0, 12'h044), 1, 4'hF);
  apb_read_refused(slice_reg(7, 12'h800));
  apb_write_refused(16'hF004, 3, 4'hF);
  apb_write_refused(REG_VIEW_PERIOD, 2000, 4'b0111);
  apb_write_refused(REG_CTRL, 1, 4'b0001);
  apb_write_refused(slice_reg(2, SLICE_WINDOW), 3, 4'b1110);
  expect_reg(REG_VIEW_PERIOD, 1100, "VIEW_PERIOD after a partial strobe");
  expect_reg(REG_CTRL, 0, "CTRL after a partial strobe");
  expect_reg(slice_reg(2, SLICE_WINDOW), 16, "WINDOW after a partial strobe");

  // Trim: a fill, pixels 0 and 255 of every slice, single words, read back
  configure(16, 1100);
  for (int s = 0; s < 8; s++) begin
    write_trim(s, 0, 32'h0000_0800);
    write_trim(s, 255, 32'h0064_2000);
  end
  write_trim(2, 83, 32'hFF38_1800);
  write_trim(2, 101, 32'h012C_0800);
  write_trim(6, 65, 32'h0000_FFFF);
  write_trim(6, 78, 32'hF830_1000);
  write_trim(5, 162, 32'h7FFF_1000);
  write_trim(6, 63, 32'h0000_2000);
  write_trim(3, 123, 32'h0000_0800);
  write_trim(3, 5, 32'h0000_2000);

  // Gain of 3 on both sides of border 0, columns 2 to 4
  for (int c = 2; c <= 4; c++) begin
    write_trim(0, 248 + c, 32'h0000_3000);
    write_trim(1, c, 32'h0000_3000);
  end

  // Read a few back
  expect_reg(slice_reg(2, SLICE_TRIM + 12'(4 * 83)), 32'hFF38_1800, "TRIM");
  expect_reg(slice_reg(6, SLICE_TRIM + 12'(4 * 78)), 32'hF830_1000, "TRIM");
  expect_reg(slice_reg(1, SLICE_TRIM + 12'(4 * 254)), 32'h0000_1000, "TRIM after a fill");

  // Gain and offset, both clamps, a winner decided by calibration, a halo calibrated north
  start_run();
  at = cycle + 20;
  stim.put_hit(2, at, 10, 3, 10, 2000);
  stim.expect_hand(0, 2, 10, 3, 1, 1);
  stim.put_hit(2, at + 1, 12, 5, 10, 3000);
  stim.expect_hand(0, 2, 12, 5, 0, 1);
  stim.put_hit(6, at, 8, 1, 10, 2000);
  stim.expect_hand(0, 6, 8, 1, 7, 1);
  stim.put_hit(6, at + 1, 9, 6, 10, 1500);
  stim.expect_hand(0, 6, 9, 6, 0, 0);
  stim.put_hit(5, at, 20, 2, 10, 10);
  stim.expect_hand(0, 5, 20, 2, 7, 1);
  stim.put_hit(6, at + 2, 7, 7, 10, 4095);
  stim.expect_hand(0, 6, 7, 7, 6, 1);
  stim.put_hit(3, at, 15, 3, 10, 2000);
  stim.put_hit(3, at + 1, 15, 4, 10, 1500);
  stim.expect_hand(0, 3, 15, 4, 1, 1);
  stim.put_hit(2, at + 2, 31, 5, 10, 1000);
  stim.put_hit(3, at + 2, 0, 5, 10, 800);
  stim.expect_hand(0, 3, 0, 5, 1, 1);

  // A trim address bit stuck either way sends the word of pixel 0 or 255 to a pixel one bit away
  for (int s = 0; s < 8; s++) begin
    stim.put_hit(s, at + 5, 0, 0, 10, 3000);
    stim.expect_hand(0, s, 0, 0, 0, 1);
    stim.put_hit(s, at + 6, 31, 7, 10, 1800);
    stim.expect_hand(0, s, 31, 7, 2, 1);
    for (int b = 0; b < 8; b++) begin
      stim.put_hit(s, at + 8 + 2 * b, (1 << b) / 8, (1 << b) % 8, 100 * (b + 1), 3000);
      stim.put_hit(s, at + 9 + 2 * b, (255 - (1 << b)) / 8, (255 - (1 << b)) % 8, 2000 + 100 * b, 3000);
    end
  end

  // Border 0 clusters that take all four border slots of slice 0 at once. Each round puts the
  // second hit in another position around the seed (row 32, column 3), and one hit of every
  // cluster is calibrated above 8,191, so that a lost high amplitude bit moves the bin.
  for (int round = 0; round < 6; round++) begin
    for (int slot = 0; slot < 4; slot++) begin
      int start;
      int stamp;
      int high;
      start = at + 40 + 24 * round;
      stamp = 3000 + 100 * (4 * round + slot);
      high = 2800 + 300 * slot + ((slot == 3) ? 395 : 0);
      stim.put_hit(1, start + slot, 0, 3, stamp, (round == 5) ? high : 300);
      if (round < 3)
        stim.put_hit(0, start + 4 + slot, 31, 2 + round, stamp, high);
      else if (round < 5)
        stim.put_hit(1, start + 4 + slot, 0, 2 * round - 4, stamp, high);
      else
        stim.put_hit(0, start + 4 + slot, 31, 3, stamp, 300);
    end
  end
  stim.expect_hand(0, 0, 31, 2, 7, 4);
  stim.expect_hand(0, 1, 0, 3, 7, 4);

  // Slice 4 stops taking hits while the others go on
  wait_until(at + 60);
  apb_write(slice_reg(4, SLICE_CTRL), 0);
  model.enable[4] = 0;
  at = cycle + 20;
  stim.put_hit(4, at, 12, 4, 10, 2500);
  stim.expect_hand(0, 4, 12, 4, 1, 0);
  stim.put_hit(3, at, 12, 4, 10, 2500);
  stim.expect_hand(0, 3, 12, 4, 1, 1);

  // Refused while running, with no effect
  apb_write_refused(slice_reg(1, SLICE_WINDOW), 8, 4'hF);
  apb_write_refused(slice_reg(2, SLICE_THRESH), 500, 4'hF);
  apb_write_refused(REG_VIEW_PERIOD, 5000, 4'hF);
  apb_write_refused(slice_reg(6, SLICE_TRIM + 12'd260), 32'h0000_4000, 4'hF);
  apb_read_refused(slice_reg(6, SLICE_TRIM + 12'd260));
  apb_write_refused(REG_TRIM_FILL, 32'h0000_3000, 4'hF);
  apb_read(REG_STATUS, data);
  if (data[2:0] != 3'b001 || data[31:16] != 0)
    fail($sformatf("STATUS %h early in view 0", data));
  apb_read(slice_reg(7, SLICE_STATUS), data);
  if (data[0] != 1 || data[8] != 0 || data[31:9] != 0 || data[7:4] != 0)
    fail($sformatf("slice 7 STATUS %h while running", data));

  finish_views(0);
  expect_reg(slice_reg(1, SLICE_WINDOW), 16, "WINDOW after a refused write");
  expect_reg(slice_reg(2, SLICE_THRESH), 1024, "THRESH0 after a refused write");
  expect_reg(slice_reg(6, SLICE_TRIM + 12'd260), 32'h0000_FFFF, "TRIM after a refused write");
  expect_reg(slice_reg(6, SLICE_TRIM + 12'd100), 32'h0000_1000, "TRIM after a refused fill");
  check_counters(COUNTER_HITS | COUNTER_BELOW, 8'b0111_1100, 8'hFF);
  wait_drained(0);
endtask

// Cases of the second plan review: halo-only piled-up cluster, count-queue
// backlog, stop and late start in a drain, a one-cycle presetn in a ring
// access, and two border 0 cases for the halo key and the pair decision
task automatic test_review();
  int at;
  int restart;
  bit [31:0] data;
  bit error;
  bit aborted;

  configure(16, 1100);
  set_threshold(5, 3, 16'h1234);
  start_run();
  at = cycle + 20;

  // Two north photons whose row-0 hits the south slice groups into one
  // piled-up halo-only cluster; the held photon must still be counted
  stim.put_hit(6, at, 1, 2, 600, 1500);
  stim.put_hit(6, at + 1, 0, 4, 600, 1500);
  stim.put_hit(6, at + 2, 0, 3, 600, 800);
  stim.put_hit(6, at + 3, 0, 5, 600, 900);
  stim.expect_hand(0, 6, 1, 2, 1, 1);
  stim.expect_hand(0, 6, 0, 4, 1, 1);

  // Slice 3 at one own hit a cycle: four held row-0 photons, twelve
  // isolated ones, and four row-31 hits that win border clusters opened by
  // slice 4, so that the own lane, the border lane and the resolutions all
  // request in cycles 23 to 27 after the first hit
  at += 40;
  for (int i = 0; i < 4; i++) begin
    stim.put_hit(3, at + i, 0, 2 * i, 700 + i, 1500);
    stim.expect_hand(0, 3, 0, 2 * i, 0, 1);
  end
  for (int i = 0; i < 12; i++)
    stim.put_hit(3, at + 4 + i, 3 + 2 * i, (3 * i) % 8, 710 + i, 1500);
  for (int i = 0; i < 4; i++) begin
    stim.put_hit(4, at + 4 + i, 0, 2 * i, 730 + i, 800);
    stim.put_hit(3, at + 16 + i, 31, 2 * i, 730 + i, 1500);
    stim.expect_hand(0, 3, 31, 2 * i, 1, 1);
  end

  // Keep slice 3 at full rate for another 40 cycles
  for (int i = 0; i < 40; i++)
    stim.put_hit(3, at + 20 + i, 2 + (5 * i) % 27, (3 * i + 1) % 8, 750 + i, 1500);

  // Twenty border 0 clusters in a row, more than a slice has slots, each
  // with its row-32 hit three cycles after its row-31 seed, so that every
  // own slot of slice 0 must take its halo key on a late join
  for (int i = 0; i < 20; i++) begin
    stim.put_hit(0, at + 70 + 2 * i, 31, (3 * i) % 8, 1000 + 40 * i, 1500);
    stim.put_hit(1, at + 73 + 2 * i, 0, (3 * i) % 8, 1000 + 40 * i, 1100);
  end
  stim.expect_hand(0, 0, 31, 0, 1, 3);
  stim.expect_hand(0, 1, 0, 0, 0, 0);

  // A row-31 hit that joins a row-30 seed on border 0, beside a row-32 hit
  // of the same cycle. The row-32 hit must open a border slot of its own,
  // whose decision frees the held copy in slice 1.
  stim.put_hit(0, at + 120, 30, 5, 1900, 1500);
  stim.put_hit(0, at + 121, 31, 5, 1900, 1200);
  stim.put_hit(1, at + 121, 0, 5, 1900, 1300);
  stim.expect_hand(0, 0, 30, 5, 1, 1);
  stim.expect_hand(0, 1, 0, 5, 0, 1);

  wait_until(at + 200);
  check_counters(COUNTER_PILEUP | COUNTER_COUNT_DROPS | COUNTER_UNMATCHED | COUNTER_ALONE, 8'b0111_1111, 8'hFF);
  finish_views(0);
  wait_drained(0);

  // Forget the hand counts, because the next run numbers its views from 0
  stim.hand_view.delete();
  stim.hand_slice.delete();
  stim.hand_pixel.delete();
  stim.hand_bin.delete();
  stim.hand_value.delete();

  // Stop 100 cycles after view 0 ends and start again 300 cycles later,
  // while view 0 still drains; its packet must come out whole
  start_run();
  view_zero_traffic(12, 16);
  wait_first_drain();
  restart = view_start(1) + 400;
  wait_until(view_start(1) + 100);
  stop_run();
  if (cycle > restart - 150)
    fail($sformatf("the stop came in cycle %0d, too late for the case", cycle));
  wait_until(restart);
  if (!drain_active)
    fail("the drain of view 0 ended before the second start");
  start_run();

  // A slice read sent round the ring, abandoned by a presetn of one pclk
  // cycle, and a read of another slice register in the first cycle after it
  fork
    begin
      apb_xfer(0, slice_reg(5, SLICE_THRESH + 12), 0, 4'h0, data, error, aborted);
    end
    begin
      repeat (2) @(negedge pclk);
      presetn = 0;
      progress("APB reset for one pclk cycle");
      @(negedge pclk);
    end
  join
  #(1ns);
  presetn = 1;
  apb_xfer_now(0, slice_reg(2, SLICE_THRESH + 4), 0, 4'h0, data, error, aborted);
  if (aborted)
    fail("access after presetn abandoned");
  else if (!error && data != 2048)
    fail($sformatf("read after presetn returned %h, expected THRESH1 of slice 2, 0800", data));
  wait_ready();
  expect_reg(slice_reg(5, SLICE_THRESH + 12), 16'h1234, "THRESH3 of slice 5 after presetn");

  view_zero_traffic(12, 16);
  finish_views(0);
  check_counters(COUNTER_HITS | COUNTER_PHOTONS | COUNTER_COUNT_DROPS, 8'hFF, 8'hFF);
  wait_drained(0);
endtask

// Set COUNT_DROPS of every slice, and PHOTONS where asked, against the counts that the drains
// found short of the model or over it. A dropped request loses exactly one count and is never
// written, so whatever else differs is unexplained. A slice register read takes about 90 cycles,
// so the reads overlap the drain of the last view.
task automatic judge_losses(input int last_view, input bit read_photons, output longint drops, output longint written,
                            output longint unexplained, output string by_slice, output string mismatched);
  bit [31:0] value;
  longint dropped_in[8];
  longint photons_in[8];
  for (int s = 0; s < 8; s++) begin
    apb_read(slice_reg(s, SLICE_COUNT_DROPS), value);
    dropped_in[s] = value;
    photons_in[s] = longint'(model.photons[s]) - dropped_in[s];
    if (read_photons) begin
      apb_read(slice_reg(s, SLICE_PHOTONS), value);
      photons_in[s] = value;
    end
  end
  wait_drained(last_view);

  drops = 0;
  written = 0;
  unexplained = 0;
  by_slice = "";
  mismatched = "";
  for (int s = 0; s < 8; s++) begin
    longint dropped;
    longint photons;
    longint short_of_drops;
    dropped = dropped_in[s];
    photons = photons_in[s];
    progress($sformatf("slice %0d: COUNT_DROPS %0d, %0d requests in the model, drains %0d counts short and %0d over",
                       s, dropped, model.photons[s], counts_short[s], counts_over[s]));
    short_of_drops = counts_short[s] - dropped;
    unexplained += counts_over[s] + ((short_of_drops < 0) ? -short_of_drops : short_of_drops);
    if (photons + dropped != longint'(model.photons[s])) begin
      if (mismatched != "")
        mismatched = {mismatched, ", "};
      mismatched = {mismatched, $sformatf("slice %0d PHOTONS %0d and COUNT_DROPS %0d against %0d requests in the model",
                                          s, photons, dropped, model.photons[s])};
    end
    if (dropped > 0) begin
      if (by_slice != "")
        by_slice = {by_slice, ", "};
      by_slice = {by_slice, $sformatf("%0d in slice %0d", dropped, s)};
    end
    drops += dropped;
    written += photons;
  end
endtask

// Print COUNT_DROPS of every slice and their sum as the run's figures, which a listed miss of
// the run must match
task automatic print_burst_figures(output longint total);
  bit [31:0] value;
  total = 0;
  for (int s = 0; s < 8; s++) begin
    apb_read(slice_reg(s, SLICE_COUNT_DROPS), value);
    $display("BENCH FIGURE slice%0d.COUNT_DROPS=%0d", s, value);
    total += value;
  end
  $display("BENCH FIGURE COUNT_DROPS=%0d", total);
endtask

// Burst at one hit a cycle whose border and yours counts are timed up to W - 1 cycles before
// their own hits, inside full-rate traffic on every slice
task automatic test_burst();
  int at;
  longint drops;
  longint written;
  longint unexplained;
  longint figure_drops;
  string by_slice;
  string mismatched;

  configure(16, 1100);
  tally_counts = 1;
  start_run();
  at = cycle + 200;
  stim.burst(at);
  stim.workload(cycle + 4, at + 130, 0, 16);
  progress($sformatf("burst in cycles %0d to %0d, full-rate traffic from cycle %0d to %0d", at, at + 29, cycle + 4, at + 129));
  finish_views(0);
  judge_losses(0, 1, drops, written, unexplained, by_slice, mismatched);

  // Figures first, so that they are printed whatever the verdict
  print_burst_figures(figure_drops);
  if (figure_drops != drops)
    fail($sformatf("COUNT_DROPS of the slices sums to %0d on a second read and to %0d on the first", figure_drops, drops));
`ifdef STEPPING_B
  check_burst_store();
`endif

  // In the model, no halo hit of the burst found the border slots full and every decision met its
  // held entry. Slice 0 resolves its own row-0 clusters alone.
  for (int s = 0; s < 8; s++)
    if (model.halo_drops[s] != 0 || model.unmatched[s] != 0 || (s > 0 && model.alone[s] != 0))
      fail($sformatf("stimulus: slice %0d has %0d halo drops, %0d unmatched and %0d alone in the model",
                     s, model.halo_drops[s], model.unmatched[s], model.alone[s]));
  if (mismatched != "")
    fail(mismatched);
  if (unexplained > 0)
    fail($sformatf("%0d counts differ from the model beyond the %0d dropped", unexplained, drops));

  // Fail a drop on its figure, so that the judge of a listed miss can tell it from other failures
  if (drops > 0)
    fail($sformatf("figure COUNT_DROPS=%0d: count requests dropped: %s", drops, by_slice));
endtask

// Random soak outside the sign-off runs: every slice one hit a cycle for several views of 4,096
// cycles, from photons whose charge the cloud model shares out (+window=W, +views=N)
task automatic test_soak();
  int window;
  int views;
  int first;
  int planned;
  int last;
  longint drops;
  longint written;
  longint unexplained;
  longint hits;
  string by_slice;
  string mismatched;
  string tag;

  if (!$value$plusargs("window=%d", window))
    window = 16;
  if (!$value$plusargs("views=%d", views))
    views = 8;
  if (views < 2)
    views = 2;
  cycle_limit = (views + 4) * 4096 + 20000;
  tag = $sformatf("soak_w%0d", window);

  configure(window, 4096);
  tally_counts = 1;
  start_run();

  // Plan the traffic a chunk ahead; its end is known once view 0 has drained
  first = cycle + 4;
  planned = first;
  last = 1 << 30;
  while (planned < last) begin
    int upto;
    upto = (planned + 1024 < last) ? planned + 1024 : last;
    stim.cloud_traffic(planned, upto);
    planned = upto;
    if (planned < last)
      wait_until(planned - 512);
    if (last == 1 << 30 && expecting == EXPECT_NEXT)
      last = view_start(views) - 40;
    if (failures > 0)
      return;
  end
  progress($sformatf("soak traffic at W = %0d from cycle %0d to %0d, %0d views", window, first, last, views));
  finish_views(views);

  // Figures first, so that they are printed whatever the verdict
  judge_losses(views, 1, drops, written, unexplained, by_slice, mismatched);
  hits = 0;
  for (int s = 0; s < 8; s++)
    hits += model.hits[s];
  $display("FIGURE %s_views %0d", tag, views);
  $display("FIGURE %s_traffic_cycles %0d", tag, last - first);
  $display("FIGURE %s_hits %0d", tag, hits);
  $display("FIGURE %s_photons_drawn %0d", tag, stim.clouds);
  $display("FIGURE %s_hits_per_photon %0.3f", tag, real'(stim.cloud_hits) / real'(stim.clouds));
  $display("FIGURE %s_photons_across_borders_percent %0.2f", tag, 100.0 * real'(stim.border_clouds) / real'(stim.clouds));
  for (int parts = 1; parts <= 4; parts++)
    $display("FIGURE %s_photons_of_%0d_pixels_percent %0.2f", tag, parts, 100.0 * real'(stim.cloud_sizes[parts]) / real'(stim.clouds));
  $display("FIGURE %s_counts_expected %0d", tag, model_requests());
  $display("FIGURE %s_photons %0d", tag, written);
  $display("FIGURE %s_drops %0d", tag, drops);
  $display("FIGURE %s_drops_per_million_hits %0.2f", tag, 1.0e6 * real'(drops) / real'(hits));
  $display("FIGURE %s_unexplained %0d", tag, unexplained);
`ifdef STEPPING_B
  report_store_peak(tag);
`endif

  check_counters(COUNTER_HITS | COUNTER_PILEUP | COUNTER_BELOW | COUNTER_HALO_DROPS | COUNTER_UNMATCHED | COUNTER_ALONE,
                 8'hFF, 8'hFF);
  if (mismatched != "")
    fail(mismatched);
  if (unexplained > 0)
    fail($sformatf("%0d counts differ from the model beyond the %0d dropped", unexplained, drops));

  // The die must count every photon once at full rate, so a drop fails the soak too
  if (drops > 0)
    fail($sformatf("%0d count requests dropped: %s", drops, by_slice));
endtask

// The tie runs and the joined runs of the top's changes forget the hand counts of a case
`ifdef TOP_MENDS
`define TB_FORGET_HAND
`endif
`ifdef RESPIN_TIE
`define TB_FORGET_HAND
`endif

`ifdef TB_FORGET_HAND
// Hand counts of one run are checked at the drains of that run alone
function automatic void forget_hand();
  stim.hand_view.delete();
  stim.hand_slice.delete();
  stim.hand_pixel.delete();
  stim.hand_bin.delete();
  stim.hand_value.delete();
endfunction
`endif

`ifdef TOP_MENDS
// Start the next case of a joined run from a core reset, as after power-up
task automatic next_case(string name);
  core_reset(40);
  wait_ready();
  progress($sformatf("next case: %s", name));
  forget_hand();
  trim_fill(32'h0000_1000);
endtask
`endif

`ifdef RESPIN_TIE

// Two hits of 1,500 side by side in one row, the given column first
function automatic void tie_pair(int slice, int first_at, int second_at, int row, int first_col, int second_col, int stamp);
  stim.put_hit(slice, first_at, row, first_col, stamp, 1500);
  stim.put_hit(slice, second_at, row, second_col, stamp, 1500);
endfunction

// A halo hit of the slice above and the row-31 hit below it a cycle later, both 1,500
function automatic void border_tie(int border, int at, int col, int stamp);
  stim.put_hit(border + 1, at, 0, col, stamp, 1500);
  stim.put_hit(border, at + 1, 31, col, stamp, 1500);
endfunction

function automatic string tie_tally();
  string text;
  text = "";
  for (int s = 0; s < 8; s++)
    text = {text, $sformatf(" %0d", model.tie_closes[s])};
  return text;
endfunction

// Tie toggle: ties in consecutive cycles, each lane, both lanes in one cycle, a flip between the
// winner rounds, a restart, a core reset, and traffic over a cut
task automatic test_respin_ties();
  int at;
  int first;
  int last;

  configure(16, 1100);
  consecutive_ties();
  start_run();
  at = cycle + 20;

  // Own lane of slice 0: ties closing 4 cycles apart alternate from the lowest address,
  // whichever pixel arrives first
  for (int i = 0; i < 6; i++) begin
    if (i % 3 == 1)
      tie_pair(0, at + 4 * i, at + 4 * i + 1, 4 + 4 * i, 3, 2, 10);
    else
      tie_pair(0, at + 4 * i, at + 4 * i + 1, 4 + 4 * i, 2, 3, 10);
    stim.expect_hand(0, 0, 4 + 4 * i, (i % 2 == 0) ? 2 : 3, 1, 1);
  end

  // Own lane of slice 1: ties closing in consecutive cycles. A flip shows in the next cycle, so
  // the first three alternate from low, and the fourth sees all three flips.
  tie_pair(1, at, at + 3, 4, 2, 3, 20);
  tie_pair(1, at + 1, at + 4, 10, 5, 6, 20);
  tie_pair(1, at + 2, at + 5, 16, 2, 3, 20);
  tie_pair(1, at + 6, at + 7, 22, 2, 3, 20);
  stim.expect_hand(0, 1, 4, 2, 1, 1);
  stim.expect_hand(0, 1, 10, 6, 1, 1);
  stim.expect_hand(0, 1, 16, 2, 1, 1);
  stim.expect_hand(0, 1, 22, 3, 1, 1);

  // Border lane of slice 2: row 31 against row 32. A high tie goes to the halo pixel, so the
  // south slice answers yours and slice 3 counts row 0.
  border_tie(2, at, 1, 200);
  border_tie(2, at + 4, 5, 300);
  border_tie(2, at + 8, 3, 400);
  stim.expect_hand(0, 2, 31, 1, 1, 1);
  stim.expect_hand(0, 3, 0, 5, 1, 1);
  stim.expect_hand(0, 2, 31, 5, 1, 0);
  stim.expect_hand(0, 2, 31, 3, 1, 1);
  stim.expect_hand(0, 3, 0, 1, 1, 0);
  stim.expect_hand(0, 3, 0, 3, 1, 0);

  // Slice 4: ties in both lanes close in one cycle and flip the toggle once
  tie_pair(4, at, at + 2, 10, 2, 3, 30);
  border_tie(4, at, 6, 500);
  tie_pair(4, at + 4, at + 5, 20, 2, 3, 30);
  border_tie(4, at + 8, 1, 600);
  stim.expect_hand(0, 4, 10, 2, 1, 1);
  stim.expect_hand(0, 4, 31, 6, 1, 1);
  stim.expect_hand(0, 4, 20, 3, 1, 1);
  stim.expect_hand(0, 4, 31, 1, 1, 1);
  stim.expect_hand(0, 5, 0, 6, 1, 0);
  stim.expect_hand(0, 5, 0, 1, 1, 0);

  // Slice 5: the second cluster's tie lies across both halves of the winner tree, and its first
  // rounds compare in the cycle in which the first cluster's tie flips the toggle. Its last rounds
  // see the flip and must give the whole cluster to the highest address.
  stim.put_hit(5, at + 12, 10, 2, 70, 1500);
  stim.put_hit(5, at + 13, 20, 6, 70, 1500);
  stim.put_hit(5, at + 14, 10, 3, 70, 1500);
  stim.put_hit(5, at + 15, 20, 5, 70, 1500);
  stim.expect_hand(0, 5, 10, 2, 1, 1);
  stim.expect_hand(0, 5, 20, 6, 1, 1);

  // Two halo hits tie in the border lane of slice 6, whose cluster is free, and in the own
  // lane of slice 7, which holds it; both toggles flip
  tie_pair(7, at, at + 2, 0, 2, 3, 40);
  tie_pair(6, at + 4, at + 5, 12, 4, 5, 50);
  tie_pair(7, at + 4, at + 5, 12, 4, 5, 50);
  stim.expect_hand(0, 7, 0, 2, 1, 1);
  stim.expect_hand(0, 6, 12, 5, 1, 1);
  stim.expect_hand(0, 7, 12, 5, 1, 1);

  finish_views(0);
  wait_drained(0);
  progress($sformatf("directed ties closed per slice:%s", tie_tally()));
  forget_hand();

  // Restart without a reset. Slice 2 closed three ties above, so its toggle is 1 until the
  // start clears it, and this tie must go to the lowest address again.
  if (model.tie_closes[2] % 2 != 1)
    fail("slice 2 left the directed ties with its toggle at 0, so the clear at a start goes untested");
  start_run();
  at = cycle + 20;
  tie_pair(2, at, at + 1, 6, 3, 2, 90);
  stim.expect_hand(0, 2, 6, 2, 1, 1);
  finish_views(0);
  wait_drained(0);
  forget_hand();

  // A tie closes and another is open when the core reset comes; after it the toggle is 0
  start_run();
  at = cycle + 20;
  tie_pair(0, at, at + 1, 6, 2, 3, 60);
  tie_pair(0, at + 30, at + 31, 14, 2, 3, 70);
  wait_until(at + 36);
  core_reset(40);
  wait_ready();
  set_view_period(1100);
  start_run();
  at = cycle + 20;
  tie_pair(0, at, at + 1, 6, 2, 3, 80);
  tie_pair(0, at + 4, at + 5, 14, 2, 3, 80);
  stim.expect_hand(0, 0, 6, 2, 1, 1);
  stim.expect_hand(0, 0, 14, 3, 1, 1);

  // Full-rate traffic over two views once those have closed, its ties followed across the cut
  wait_until(at + 30);
  sustained(2, 12, 16, first, last);
  finish_views(1);
  wait_drained(1);
  progress($sformatf("ties closed per slice over two views:%s", tie_tally()));
  progress($sformatf("of which in the cycle after another tie:%s", tie_follow_tally()));
  for (int s = 0; s < 8; s++)
    if (model.tie_closes[s] < 20)
      fail($sformatf("slice %0d closed only %0d ties in the traffic", s, model.tie_closes[s]));
endtask

function automatic string tie_follow_tally();
  string text;
  text = "";
  for (int s = 0; s < 8; s++)
    text = {text, $sformatf(" %0d", model.tie_follows[s])};
  return text;
endfunction

// Groups of four two-pixel clusters in a slice, seeded in four consecutive cycles and completed in
// the next four, so that they close in four consecutive cycles. The second pixel lies right of,
// below or diagonal to the first, either may arrive first, and most pairs tie.
function automatic void tied_pairs(int slice, int at, int groups);
  for (int g = 0; g < groups; g++) begin
    for (int i = 0; i < 4; i++) begin
      int row;
      int col;
      int second_row;
      int second_col;
      int stamp;
      int first_amplitude;
      int second_amplitude;
      int shape;
      row = stim.rand_range(10, 27);
      col = stim.rand_range(1, 6);
      shape = stim.rand_range(0, 3);
      second_row = (shape == 0) ? row : row + 1;
      second_col = (shape == 1) ? col : (shape == 3) ? col - 1 : col + 1;
      stamp = (2000 + 16 * (4 * g + i)) & 4095;
      first_amplitude = stim.rand_range(1100, 3000);
      second_amplitude = (stim.rand_range(0, 3) == 0) ? stim.rand_range(1100, 3000) : first_amplitude;
      if (stim.rand_range(0, 1) == 0) begin
        stim.put_hit(slice, at + 8 * g + i, row, col, stamp, first_amplitude);
        stim.put_hit(slice, at + 8 * g + 4 + i, second_row, second_col, stamp, second_amplitude);
      end else begin
        stim.put_hit(slice, at + 8 * g + i, second_row, second_col, stamp, second_amplitude);
        stim.put_hit(slice, at + 8 * g + 4 + i, row, col, stamp, first_amplitude);
      end
    end
  end
endfunction

// Ties that close in consecutive cycles alternate, and both lanes in one cycle take the same value.
// Slice 0 has the thresholds T[k] = 500 x (k + 1), so that its two clusters fall in bins 3 and 4.
// The other own-lane cases lie in rows 10 and above, so that the drain reaches slice 0's pixels
// before theirs.
task automatic consecutive_ties();
  int at;

  progress("ties in consecutive cycles at W = 8");
  set_window(8);
  for (int k = 0; k < 8; k++)
    set_threshold(0, k, 500 * (k + 1));
  start_run();
  at = cycle + 20;

  // Slice 0: A = (5,2) and (5,3), B = (9,2) and (9,3), closing one cycle apart
  stim.put_hit(0, at, 5, 2, 100, 1200);
  stim.put_hit(0, at + 1, 9, 2, 100, 1300);
  stim.put_hit(0, at + 2, 5, 3, 100, 1200);
  stim.put_hit(0, at + 3, 9, 3, 100, 1300);
  stim.expect_hand(0, 0, 5, 2, 3, 1);
  stim.expect_hand(0, 0, 5, 3, 3, 0);
  stim.expect_hand(0, 0, 9, 3, 4, 1);
  stim.expect_hand(0, 0, 9, 2, 4, 0);

  // Slice 1: six ties of the own lane closing in six consecutive cycles
  for (int i = 0; i < 6; i++) begin
    if (i % 3 == 1)
      tie_pair(1, at + i, at + 6 + i, 10 + 3 * i, 3, 2, 110 + 10 * i);
    else
      tie_pair(1, at + i, at + 6 + i, 10 + 3 * i, 2, 3, 110 + 10 * i);
    stim.expect_hand(0, 1, 10 + 3 * i, (i % 2 == 0) ? 2 : 3, 1, 1);
  end

  // Slice 2: both lanes tie in one cycle and take the low value, both lanes tie in the next cycle
  // and take the high one, and the own lane ties once more in the cycle after
  stim.put_hit(3, at, 0, 1, 300, 1500);
  stim.put_hit(3, at + 1, 0, 5, 310, 1500);
  stim.put_hit(2, at, 10, 2, 320, 1500);
  stim.put_hit(2, at + 1, 16, 2, 330, 1500);
  stim.put_hit(2, at + 2, 22, 2, 340, 1500);
  stim.put_hit(2, at + 3, 31, 1, 300, 1500);
  stim.put_hit(2, at + 4, 31, 5, 310, 1500);
  stim.put_hit(2, at + 5, 10, 3, 320, 1500);
  stim.put_hit(2, at + 6, 16, 3, 330, 1500);
  stim.put_hit(2, at + 7, 22, 3, 340, 1500);
  stim.expect_hand(0, 2, 10, 2, 1, 1);
  stim.expect_hand(0, 2, 31, 1, 1, 1);
  stim.expect_hand(0, 3, 0, 1, 1, 0);
  stim.expect_hand(0, 2, 16, 3, 1, 1);
  stim.expect_hand(0, 3, 0, 5, 1, 1);
  stim.expect_hand(0, 2, 31, 5, 1, 0);
  stim.expect_hand(0, 2, 22, 2, 1, 1);

  // Slice 4: ties closing 2, 1 and 3 cycles apart
  tie_pair(4, at, at + 4, 10, 2, 3, 400);
  tie_pair(4, at + 2, at + 5, 14, 3, 2, 410);
  tie_pair(4, at + 3, at + 7, 18, 2, 3, 420);
  tie_pair(4, at + 6, at + 8, 22, 2, 3, 430);
  stim.expect_hand(0, 4, 10, 2, 1, 1);
  stim.expect_hand(0, 4, 14, 3, 1, 1);
  stim.expect_hand(0, 4, 18, 2, 1, 1);
  stim.expect_hand(0, 4, 22, 3, 1, 1);

  // Slice 6: three ties of the border lane closing in consecutive cycles; the middle one goes to
  // the halo pixel, which slice 7 counts
  for (int i = 0; i < 3; i++) begin
    stim.put_hit(7, at + i, 0, 1 + 2 * i, 600 + 10 * i, 1500);
    stim.put_hit(6, at + 2 + i, 31, 1 + 2 * i, 600 + 10 * i, 1500);
  end
  stim.expect_hand(0, 6, 31, 1, 1, 1);
  stim.expect_hand(0, 6, 31, 3, 1, 0);
  stim.expect_hand(0, 7, 0, 3, 1, 1);
  stim.expect_hand(0, 6, 31, 5, 1, 1);
  stim.expect_hand(0, 7, 0, 1, 1, 0);
  stim.expect_hand(0, 7, 0, 5, 1, 0);

  // Slices 3 and 5: random pairs in groups of four that close in four consecutive cycles, three
  // in four of them tied, against the model
  tied_pairs(3, at + 20, 40);
  tied_pairs(5, at + 20, 40);

  finish_views(0);
  wait_drained(0);
  progress($sformatf("ties closed per slice:%s, of which in the cycle after another tie:%s", tie_tally(), tie_follow_tally()));
  for (int s = 3; s <= 5; s += 2)
    if (model.tie_follows[s] < 40)
      fail($sformatf("stimulus: slice %0d closed only %0d ties in the cycle after another tie", s, model.tie_follows[s]));
  forget_hand();

  // Restore the window and the thresholds of slice 0
  set_window(16);
  for (int k = 0; k < 8; k++)
    set_threshold(0, k, 1024 * (k + 1));
endtask

`endif
`ifdef RESPIN_STICKY
// Sticky saturation bit: a saturation, a cut, a saturation in the cycle of the cut, a core
// reset, all read over APB
task automatic test_respin_sticky();
  localparam int PERIOD = 67000;
  int delay;
  int first;
  int predicted;
  int cut;
  int last_at[8];
  int offset[8];
  bit covered[3];

  // Trim only the pixel that takes hits in each slice
  for (int s = 0; s < 8; s++)
    write_trim(s, 12 * 8 + 3, 32'h0000_1000);
  set_window(1);

  // Find the delay from the start's access phase to view 0 on a short run
  set_view_period(1100);
  start_run();
  wait_first_drain();
  delay = view_zero - start_access;
  stop_run();
  wait_drained(0);
  progress($sformatf("view 0 begins %0d cycles after the start's access phase", delay));

  set_view_period(PERIOD);
  start_run();
  predicted = start_access + delay + PERIOD;
  first = cycle + 4;
  progress($sformatf("cut of view 0 expected in cycle %0d", predicted));

  // Slice 0 reaches 65,535 and one hit more early in the view. Slices 1 to 7 reach 65,535,
  // then take one hit more whose write falls from 3 cycles before the cut to 3 after it.
  for (int i = 0; i < 65535; i++)
    for (int s = 0; s < 8; s++)
      stim.put_hit(s, first + i, 12, 3, i & 4095, 1500);
  stim.put_hit(0, first + 65535, 12, 3, 65535 & 4095, 1500);
  last_at[0] = first + 65535;
  for (int s = 1; s < 8; s++) begin
    last_at[s] = predicted + (s - 4) - 1 - COUNT_LAG;
    stim.put_hit(s, last_at[s], 12, 3, 100, 1500);
  end
  for (int s = 0; s < 8; s++)
    stim.expect_hand(0, s, 12, 3, 0, 65535);

  // Only slice 0 has saturated; the others hold 65,535 without a saturating write
  wait_until(first + 65535 + 60);
  for (int s = 0; s < 8; s++)
    check_sticky(s, start_issued, predicted, 0, "in view 0");
  if (cycle > predicted - 40)
    fail($sformatf("the reads in view 0 ended in cycle %0d, too close to the cut", cycle));

  // After the cut, the bit stays only where the last saturation came in the cut's cycle or later
  wait_first_drain();
  cut = view_start(1);
  if (cut - predicted > 2 || predicted - cut > 2)
    fail($sformatf("cut in cycle %0d, %0d from the cycle planned, so the saturations miss it", cut, cut - predicted));
  for (int s = 1; s < 8; s++) begin
    offset[s] = last_at[s] + 1 + COUNT_LAG - cut;
    if (offset[s] >= -1 && offset[s] <= 1)
      covered[offset[s] + 1] = 1;
    progress($sformatf("slice %0d: last saturation %0d cycles from the cut", s, offset[s]));
  end
  if (!covered[0] || !covered[1] || !covered[2])
    fail("no saturation fell one cycle before, in, or one cycle after the cut");
  wait_until(cut + 80);
  for (int s = 0; s < 8; s++)
    check_sticky(s, view_start(0), cut, cut, "after the cut");

  // Drain view 0, stop, and clear the bits with a core reset
  stop_run();
  wait_drained(0);
  core_reset(40);
  wait_ready();
  for (int s = 0; s < 8; s++)
    check_sticky(s, 0, cycle, 0, "after a core reset");
endtask

// Read a slice's STATUS and compare bit 8 with the model's saturations written from the cycle
// given, in the view that ends at the cut and in the one after it
task automatic check_sticky(int slice, int first, int cut, int from, string when);
  bit [31:0] data;
  bit expected;
  apb_read(slice_reg(slice, SLICE_STATUS), data);
  expected = model.saturated(slice, first, cut, from, cycle) || model.saturated(slice, cut, cut + view_period, from, cycle);
  progress($sformatf("slice %0d STATUS %h %s", slice, data, when));
  if (data[8] !== expected || data[31:9] !== 0 || data[7:4] !== 0)
    fail($sformatf("slice %0d STATUS %h %s, bit 8 expected %0d", slice, data, when, expected));
endtask

`endif
// Photons of one hit on cycles [first, last) of slice 0, each with a stamp of its own
function automatic void single_hits(int first, int last);
  for (int at = first; at < last; at++)
    stim.put_hit(0, at, stim.rand_range(3, 28), stim.rand_range(0, 7), at & 4095, stim.rand_range(1100, 4000));
endfunction

// Stop around the cut of view 1 at W = 1, while slice 0 takes a photon in every cycle. The first
// hit not taken lies in the last cycle of view 1, which loses that view, or in the first or second
// cycle of view 2, after which view 1 is still drained on schedule. The stop in the first cycle of
// view 2 goes last, so that a build that loses view 1 there has run the other two.
task automatic test_view_cut();
  int delay;
  int offsets[3];

  set_window(1);
  set_view_period(1100);
  stop_delay(delay);
  offsets = '{-1, 1, 0};
  foreach (offsets[i])
    stop_around_cut(offsets[i], delay);
endtask

// Measure the cycles from the access edge of a stop to the first hit not taken, from HITS
task automatic stop_delay(output int delay);
  int first;
  int access;
  bit [31:0] hits;
  bit [31:0] unused;
  bit error;
  bit aborted;

  start_run();
  first = cycle + 4;
  single_hits(first, first + 400);
  access = first + 200;
  apb_xfer_placed(1, REG_CTRL, 0, access, unused, error, aborted);
  if (error || aborted)
    fail("stop refused");
  wait_until(first + 420);
  taking = 0;
  expecting = EXPECT_NONE;
  model.flush();
  apb_read(slice_reg(0, SLICE_HITS), hits);
  delay = first + int'(hits) - access;
  progress($sformatf("the first hit not taken comes %0d cycles after the access edge of a stop", delay));
endtask

// One run stopped so that its first hit not taken lies the given number of cycles after the cut
// of view 1. Hits are fed to the model from before the start, because those before view 0 are
// ignored by the die and their clusters lie outside every view that the model collects.
task automatic stop_around_cut(int offset, int delay);
  string name;
  int stop_at;
  int views;
  bit [31:0] hits;
  bit [31:0] photons;
  bit [31:0] status;
  bit [31:0] unused;
  bit error;
  bit aborted;

  name = (offset < 0) ? "stop_in_view1_last" : (offset == 0) ? "stop_in_view2_first" : "stop_in_view2_second";
  progress($sformatf("%s: the first hit not taken planned in cycle V + %0d", name, 2200 + offset));
  single_hits(cycle + 4, cycle + 2800);
  taking = 1;
  start_run();
  wait_first_drain();
  if (model.counted != 1100)
    fail($sformatf("view 0 drains %0d counts, not the 1100 photons of its cycles", model.counted));

  // Place the stop, and stop feeding the model at its first hit not taken
  stop_at = view_start(2) + offset;
  fork
    begin
      apb_xfer_placed(1, REG_CTRL, 0, stop_at - delay, unused, error, aborted);
      if (error || aborted)
        fail("stop refused");
    end
    begin
      wait_until(stop_at - 1);
      @(posedge clk);
      taking = 0;
      if (offset < 0)
        expecting = EXPECT_NONE;
    end
  join

  // A view cut before the stop drains DRAIN_LAG cycles after the cut. The bench expects no drain
  // from the next cycle on, so that a missing one is judged here on its figure.
  wait_until(view_start(2) + DRAIN_LAG);
  @(posedge clk);
  expecting = EXPECT_NONE;
  views = (drain_active && drain_view == 1) ? 2 : 1;
  if (views == 2 && model.counted != 1100)
    fail($sformatf("view 1 drains %0d counts, not the 1100 photons of its cycles", model.counted));
  stim.plan.delete();

  // The counters tell where the stop fell and that every photon taken was counted
  apb_read(slice_reg(0, SLICE_HITS), hits);
  apb_read(slice_reg(0, SLICE_PHOTONS), photons);
  apb_read(REG_STATUS, status);
  $display("BENCH FIGURE %s.views_drained=%0d", name, views);
  $display("BENCH FIGURE %s.view_number=%0d", name, status[31:16]);
  progress($sformatf("%s: HITS %0d, PHOTONS %0d, STATUS %h, views drained %0d", name, hits, photons, status, views));
  if (hits != 2200 + offset)
    fail($sformatf("stimulus: slice 0 took %0d hits, so the first hit not taken is not in cycle V + %0d", hits, 2200 + offset));
  if (photons != hits)
    fail($sformatf("slice 0 PHOTONS %0d after %0d photons of one hit each", photons, hits));
  if (offset >= 0 && views != 2)
    fail($sformatf("figure %s.views_drained=%0d: view 1 was cut before the stop and not drained in cycle %0d, so its 1100 counts are lost",
                   name, views, view_start(2) + DRAIN_LAG));
  if (status[31:16] != ((offset < 0) ? 1 : 2))
    fail($sformatf("figure %s.view_number=%0d: STATUS reads view number %0d after a stop whose first hit not taken is in cycle V + %0d, expected %0d",
                   name, status[31:16], status[31:16], 2200 + offset, (offset < 0) ? 1 : 2));
  if (views == 2)
    wait_drained(1);
endtask

// Make an access and drop rst_n the given number of core cycles after its setup edge, for the
// cycles given. The core cycles of the setup edge and of the fall are returned.
task automatic access_with_reset(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input int offset,
                                 input int length, output bit [31:0] rdata, output bit error, output int setup,
                                 output int fall);
  bit aborted;
  @(negedge pclk);
  #(1ns);
  fork
    apb_xfer_now(write, addr, wdata, write ? 4'hF : 4'h0, rdata, error, aborted);
    begin
      @(posedge pclk);
      setup = cycle;
      do
        @(negedge clk);
      while (cycle < setup + offset);
      fall = cycle;
      core_reset_now();
      wait_cycles(length);
      rst_n = 1;
    end
  join
  if (aborted)
    fail($sformatf("access to %h abandoned", addr));
endtask

// APB accesses that meet a core reset. A write must never take effect after the reset, so its
// register reads the reset value afterwards, whether the write completes with PSLVERR or, having
// been answered by the core before its reset, with OKAY. Where rst_n fell before the access phase
// began, the core cannot have answered, and only PSLVERR is right. A read must complete with
// PSLVERR or with the register's value.
task automatic test_reset_access();
  int writes_refused;
  int writes_okay;
  int writes_refused_effect;
  int writes_okay_effect;
  int writes_okay_waiting;
  int reads_refused;
  int reads_okay;
  int reads_wrong;
  string refused_effect;
  string okay_effect;
  string okay_waiting;
  string read_wrong;

  writes_refused = 0;
  writes_okay = 0;
  writes_refused_effect = 0;
  writes_okay_effect = 0;
  writes_okay_waiting = 0;
  reads_refused = 0;
  reads_okay = 0;
  reads_wrong = 0;

  // Writes of 7,000 to THRESH0 of a slice that holds 5,000, and of 1 to CTRL while stopped, the
  // reset falling 0 to 19 cycles after the setup edge for 3 cycles
  for (int i = 0; i < 40; i++) begin
    bit ctrl;
    int slice;
    int setup;
    int fall;
    int access;
    bit effect;
    bit error;
    bit [31:0] unused;
    bit [31:0] value;
    bit [31:0] status;
    string what;
    string outcome;

    ctrl = i % 2;
    slice = (i / 2) % 8;
    if (!ctrl)
      apb_write(slice_reg(slice, SLICE_THRESH), 5000);
    if (ctrl)
      access_with_reset(1, REG_CTRL, 1, i / 2, 3, unused, error, setup, fall);
    else
      access_with_reset(1, slice_reg(slice, SLICE_THRESH), 7000, i / 2, 3, unused, error, setup, fall);
    access = apb_access_edge;
    if (apb_done_edge < fall)
      fail($sformatf("stimulus: write completed in cycle %0d, before the reset fell in cycle %0d", apb_done_edge, fall));
    wait_ready();
    if (ctrl) begin
      apb_read(REG_CTRL, value);
      apb_read(REG_STATUS, status);
      effect = value[0] || status[0];
      what = $sformatf("CTRL %h and STATUS %h after the reset", value, status);
      if (value[0])
        apb_write(REG_CTRL, 0);
    end else begin
      apb_read(slice_reg(slice, SLICE_THRESH), value);
      effect = (value != 1024);
      what = $sformatf("THRESH0 %0d after the reset", value);
    end
    outcome = error ? "PSLVERR" : "OKAY";
    if (ctrl)
      what = $sformatf("write of 1 to CTRL: rst_n fell %0d cycles from the setup edge and %0d from the access edge, %s, %s",
                       fall - setup, fall - access, outcome, what);
    else
      what = $sformatf("write of 7000 to THRESH0 of slice %0d: rst_n fell %0d cycles from the setup edge and %0d from the access edge, %s, %s",
                       slice, fall - setup, fall - access, outcome, what);
    progress(what);

    if (effect && error) begin
      writes_refused_effect += 1;
      refused_effect = what;
    end else if (effect) begin
      writes_okay_effect += 1;
      okay_effect = what;
    end else if (error) begin
      writes_refused += 1;
    end else if (fall < access) begin
      writes_okay_waiting += 1;
      okay_waiting = what;
    end else begin
      writes_okay += 1;
    end
  end

  // Reads of ID, of VIEW_PERIOD after a write of 1,191, and of a slice's THRESH after a write
  // above 9,000, the reset falling later for a slice register, whose answer takes the ring
  for (int i = 0; i < 48; i++) begin
    int kind;
    int step;
    int offset;
    int setup;
    int fall;
    bit error;
    bit [15:0] addr;
    bit [31:0] expected;
    bit [31:0] data;
    string what;
    string outcome;

    kind = i % 3;
    step = i / 3;
    if (kind == 0) begin
      addr = REG_ID;
      expected = ID_VALUE;
      offset = 25 + 4 * step / 3;
    end else if (kind == 1) begin
      set_view_period(1191);
      addr = REG_VIEW_PERIOD;
      expected = 1191;
      offset = 25 + 4 * step / 3;
    end else begin
      addr = slice_reg(step % 8, SLICE_THRESH + 12'(4 * (step % 8)));
      expected = 9001 + 257 * step;
      apb_write(addr, expected);
      offset = 30 + 3 * step;
    end
    access_with_reset(0, addr, 0, offset, 3 + i % 5, data, error, setup, fall);
    wait_ready();
    outcome = error ? "PSLVERR" : "OKAY";
    what = $sformatf("read of %h: rst_n fell %0d cycles from the setup edge for %0d cycles, %s with %h", addr, fall - setup,
                     3 + i % 5, outcome, data);
    progress(what);
    if (error) begin
      reads_refused += 1;
    end else if (data == expected) begin
      reads_okay += 1;
    end else begin
      reads_wrong += 1;
      read_wrong = $sformatf("%s, expected PSLVERR or %h", what, expected);
    end
  end

  $display("BENCH FIGURE writes.pslverr=%0d", writes_refused);
  $display("BENCH FIGURE writes.okay=%0d", writes_okay);
  $display("BENCH FIGURE writes.pslverr_with_effect=%0d", writes_refused_effect);
  $display("BENCH FIGURE writes.okay_with_effect=%0d", writes_okay_effect);
  $display("BENCH FIGURE writes.okay_before_access_phase=%0d", writes_okay_waiting);
  $display("BENCH FIGURE reads.pslverr=%0d", reads_refused);
  $display("BENCH FIGURE reads.okay=%0d", reads_okay);
  $display("BENCH FIGURE reads.okay_wrong_data=%0d", reads_wrong);

  // One failure for each wrong outcome, with its last access
  if (writes_refused_effect > 0)
    fail($sformatf("figure writes.pslverr_with_effect=%0d: writes completed with PSLVERR and took effect after the reset, the last %s",
                   writes_refused_effect, refused_effect));
  if (writes_okay_effect > 0)
    fail($sformatf("figure writes.okay_with_effect=%0d: writes completed with OKAY and took effect after the reset, the last %s",
                   writes_okay_effect, okay_effect));
  if (writes_okay_waiting > 0)
    fail($sformatf("figure writes.okay_before_access_phase=%0d: writes completed with OKAY although rst_n fell before their access phase, the last %s",
                   writes_okay_waiting, okay_waiting));
  if (reads_wrong > 0)
    fail($sformatf("figure reads.okay_wrong_data=%0d: reads completed with OKAY and data other than the register's value, the last %s",
                   reads_wrong, read_wrong));
endtask

`ifdef TOP_MENDS
// APB writes that wait for the core across a core reset, with pclk at 10 MHz (outside the
// requirements' 100 MHz), so that the APB side sees the core's ready low only after the 64-cycle
// hold-off has ended. The core must still hold ready low while the request is high, and so take no
// access that the APB side refuses. rst_n falls 35 to 180 core cycles after the setup edge, when the
// request is high or about to rise; the access edge comes 90 core cycles after it. No write may take
// effect after the reset, and one whose reset fell before its access phase must complete with
// PSLVERR. A reset that falls earlier than 27 cycles after the setup edge, which the 64-cycle
// hold-off does not cover at this pclk, is not placed (interface, APB and the clock-domain crossing).
task automatic test_reset_slow_pclk();
  int writes_refused;
  int writes_okay;
  int writes_refused_effect;
  int writes_okay_effect;
  int writes_okay_waiting;
  string refused_effect;
  string okay_effect;
  string okay_waiting;
  int offsets[10] = '{35, 50, 65, 80, 95, 110, 125, 140, 160, 180};

  writes_refused = 0;
  writes_okay = 0;
  writes_refused_effect = 0;
  writes_okay_effect = 0;
  writes_okay_waiting = 0;
  pclk_half_ns = 50.0;
  @(posedge pclk);
  @(posedge pclk);

  for (int i = 0; i < 20; i++) begin
    bit ctrl;
    int slice;
    int setup;
    int fall;
    int access;
    bit effect;
    bit error;
    bit [31:0] unused;
    bit [31:0] value;
    bit [31:0] status;
    string what;
    string outcome;

    ctrl = i % 2;
    slice = (i / 2) % 8;
    if (!ctrl)
      apb_write(slice_reg(slice, SLICE_THRESH), 5000);
    if (ctrl)
      access_with_reset(1, REG_CTRL, 1, offsets[i / 2], 3, unused, error, setup, fall);
    else
      access_with_reset(1, slice_reg(slice, SLICE_THRESH), 7000, offsets[i / 2], 3, unused, error, setup, fall);
    access = apb_access_edge;
    if (apb_done_edge < fall)
      fail($sformatf("stimulus: write completed in cycle %0d, before the reset fell in cycle %0d", apb_done_edge, fall));
    wait_ready();
    if (ctrl) begin
      apb_read(REG_CTRL, value);
      apb_read(REG_STATUS, status);
      effect = value[0] || status[0];
      what = $sformatf("CTRL %h and STATUS %h after the reset", value, status);
      if (value[0])
        apb_write(REG_CTRL, 0);
    end else begin
      apb_read(slice_reg(slice, SLICE_THRESH), value);
      effect = (value != 1024);
      what = $sformatf("THRESH0 %0d after the reset", value);
    end
    outcome = error ? "PSLVERR" : "OKAY";
    if (ctrl)
      what = $sformatf("write of 1 to CTRL at pclk 10 MHz: rst_n fell %0d cycles from the setup edge and %0d from the access edge, %s, %s",
                       fall - setup, fall - access, outcome, what);
    else
      what = $sformatf("write of 7000 to THRESH0 of slice %0d at pclk 10 MHz: rst_n fell %0d cycles from the setup edge and %0d from the access edge, %s, %s",
                       slice, fall - setup, fall - access, outcome, what);
    progress(what);

    if (effect && error) begin
      writes_refused_effect += 1;
      refused_effect = what;
    end else if (effect) begin
      writes_okay_effect += 1;
      okay_effect = what;
    end else if (error) begin
      writes_refused += 1;
    end else if (fall < access) begin
      writes_okay_waiting += 1;
      okay_waiting = what;
    end else begin
      writes_okay += 1;
    end
  end

  pclk_half_ns = 5.0;
  @(posedge pclk);
  @(posedge pclk);

  $display("BENCH FIGURE writes.pslverr=%0d", writes_refused);
  $display("BENCH FIGURE writes.okay=%0d", writes_okay);
  $display("BENCH FIGURE writes.pslverr_with_effect=%0d", writes_refused_effect);
  $display("BENCH FIGURE writes.okay_with_effect=%0d", writes_okay_effect);
  $display("BENCH FIGURE writes.okay_before_access_phase=%0d", writes_okay_waiting);

  if (writes_refused_effect > 0)
    fail($sformatf("figure writes.pslverr_with_effect=%0d: writes completed with PSLVERR and took effect after the reset, the last %s",
                   writes_refused_effect, refused_effect));
  if (writes_okay_effect > 0)
    fail($sformatf("figure writes.okay_with_effect=%0d: writes completed with OKAY and took effect after the reset, the last %s",
                   writes_okay_effect, okay_effect));
  if (writes_okay_waiting > 0)
    fail($sformatf("figure writes.okay_before_access_phase=%0d: writes completed with OKAY although rst_n fell before their access phase, the last %s",
                   writes_okay_waiting, okay_waiting));
endtask
`endif

function automatic longint model_requests();
  longint total;
  total = 0;
  for (int s = 0; s < 8; s++)
    total += model.photons[s];
  return total;
endfunction

// Each run in a process of its own, started once both resets have acted
initial begin
  wait (bench_ready);
  if (test_name == "workload") begin
    test_workload();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "band") begin
    test_band();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "border") begin
    test_border();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "window") begin
    test_window();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "ties") begin
    test_ties();
`ifdef STEPPING_B
    next_case("respin_ties");
    test_respin_ties();
`endif
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "saturation") begin
    test_saturation();
`ifdef STEPPING_B
    next_case("respin_sticky");
    test_respin_sticky();
    next_case("store_saturate");
    test_store_saturate();
`endif
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "period") begin
    test_period();
`ifdef TOP_MENDS
    next_case("view_cut");
    test_view_cut();
`endif
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "resets") begin
    test_resets();
`ifdef STEPPING_B
    next_case("store_flush");
    test_store_flush();
`endif
`ifdef TOP_MENDS
    next_case("reset_access");
    test_reset_access();
`endif
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "registers") begin
    test_registers();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "review") begin
    test_review();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "burst") begin
    test_burst();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "soak") begin
    test_soak();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "view_cut") begin
    trim_fill(32'h0000_1000);
    test_view_cut();
    finish_run();
  end
end

initial begin
  wait (bench_ready);
  if (test_name == "reset_access") begin
    test_reset_access();
    finish_run();
  end
end

`ifdef TOP_MENDS
initial begin
  wait (bench_ready);
  if (test_name == "reset_slow_pclk") begin
    test_reset_slow_pclk();
    finish_run();
  end
end
`endif

`ifdef RESPIN_TIE
initial begin
  wait (bench_ready);
  if (test_name == "respin_ties") begin
    test_respin_ties();
    finish_run();
  end
end
`endif
`ifdef RESPIN_STICKY
initial begin
  wait (bench_ready);
  if (test_name == "respin_sticky") begin
    test_respin_sticky();
    finish_run();
  end
end
`endif
