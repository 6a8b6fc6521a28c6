// Count unit probes

// One slice's count unit, seen at each rising edge of the core clock
module csc_count_probe #(
  parameter SLICE = 0
) (
  input wire        clk,
  input int         cycle,
  input wire        reset,
  input wire        view_run,
  input wire        view_clear,
  input wire        view_cut,
  input wire        view_drain,
  input wire        bank,
  input wire        read_valid,
  input wire [7:0]  read_pixel,
  input wire [2:0]  read_bin,
  input wire        read_view,
  input wire        read_stored,
  input wire        saturate,
  input wire        write_valid,
  input wire        write_issue,
  input wire [7:0]  write_pixel,
  input wire [2:0]  write_bin,
  input wire        write_view,
  input wire        write_stored,
  input wire        last_valid,
  input wire [7:0]  last_pixel,
  input wire [2:0]  last_bin,
  input wire        last_view,
  input wire [5:0]  occupancy,
  input wire [2:0]  urgent_overflow,
  input wire [2:0]  lane_overflow,
  input wire [2:0]  store_overflow,
  input wire        store_drop,
  input wire        store_take,
  input wire [1:0]  urgent_late,
  input wire [1:0]  lane_late,
  input wire [15:0] urgent_entries,
  input wire [19:0] lane_entries,
  input wire        flush,
  input wire [5:0]  unit_cycle,
  input wire [16*18-1:0] urgent_slots,
  input wire [20*18-1:0] lane_slots,
  input wire [1:0]  urgent_shift
);

  // +probe_trace=N prints every busy cycle of slice N's count unit
  int trace_slice = -1;

  initial begin
    if (!$value$plusargs("probe_trace=%d", trace_slice))
      trace_slice = -1;
  end

  always @(posedge clk) begin
    if (trace_slice == SLICE && !reset && (occupancy != 0 || urgent_entries != 0 || lane_entries != 0 || write_valid))
      $display("[%0d] probe slice %0d: urgent %0d lane %0d late %b %b store %0d take %b read %b%s write %b%s view %b bank %b",
               cycle, SLICE, $countones(urgent_entries), $countones(lane_entries), urgent_late, lane_late, occupancy,
               store_take, read_valid, read_stored ? "s" : "q", write_valid, write_stored ? "s" : "q", write_view, bank);
  end


  int cut_cycle = -1;
  int drain_cycle = -1;
  int last_write[2] = '{-1, -1};
  int last_old_write = -1;
  int entries = 0;
  int highest = 0;
  int lane_peak = 0;
  int urgent_peak = 0;
  int stop_entries = -1;
  int clear_entries = -1;
  bit running = 0;
  int stored_writes = 0;
  int stored_saturations = 0;
  int queued_saturations = 0;
  int same_word = 0;
  int same_word_cycle = -1;

  // Drops by cause, and the cycle of the first
  int urgent_full = 0;
  int lane_full = 0;
  int store_full = 0;
  int head_drops = 0;
  int refused = 0;
  int first_drop = -1;

  // The write register's source, a cycle later, for the last-write stage
  bit last_stored = 0;

  // Cycles in which a queue's late exits were not exactly its entries past their last cycle
  int late_errors = 0;
  int first_late_error = -1;
  int shifts_by_three = 0;
  int urgent_due;
  int lane_due;
  int urgent_gone;
  int lane_gone;

  // Count the entries from the head whose last cycle is this cycle or earlier. The last cycle is
  // the top six bits of an entry, and entries lie within 32 cycles of the unit's cycle count.
  function automatic int due_entries(input [19:0] valid, input [20*18-1:0] slots, input int depth);
    int due;
    bit [5:0] margin;
    due = 0;
    for (int i = 0; i < depth; i++) begin
      margin = slots[i*18+12 +: 6] - unit_cycle;
      if (valid[i] && (margin == 6'd0 || margin[5]))
        due = due + 1;
      else
        break;
    end
    return due;
  endfunction

  function automatic int figure(string name);
    case (name)
      "cut": return cut_cycle;
      "drain": return drain_cycle;
      "last_old_write": return last_old_write;
      "entries": return entries;
      "highest": return highest;
      "lane_peak": return lane_peak;
      "urgent_peak": return urgent_peak;
      "stop_entries": return stop_entries;
      "clear_entries": return clear_entries;
      "stored_writes": return stored_writes;
      "stored_saturations": return stored_saturations;
      "queued_saturations": return queued_saturations;
      "same_word": return same_word;
      "same_word_cycle": return same_word_cycle;
      "urgent_full": return urgent_full;
      "lane_full": return lane_full;
      "store_full": return store_full;
      "head_drops": return head_drops;
      "refused": return refused;
      "first_drop": return first_drop;
      "late_errors": return late_errors;
      "first_late_error": return first_late_error;
      "shifts_by_three": return shifts_by_three;
      default: begin
        $display("BENCH FAIL probe has no figure %s", name);
        return -1;
      end
    endcase
  endfunction

  function automatic bit same(input [7:0] pixel_a, input [2:0] bin_a, input view_a,
                              input [7:0] pixel_b, input [2:0] bin_b, input view_b);
    return pixel_a == pixel_b && bin_a == bin_b && view_a == view_b;
  endfunction

  always @(posedge clk) begin
    running <= view_run;
    last_stored <= write_stored;
    if (view_clear)
      clear_entries <= occupancy;
    if (reset || view_clear) begin
      entries <= 0;
      highest <= 0;
      lane_peak <= 0;
      urgent_peak <= 0;
    end else begin
      entries <= occupancy;
      if (occupancy > highest)
        highest <= occupancy;
      if ($countones(lane_entries) > lane_peak)
        lane_peak <= $countones(lane_entries);
      if ($countones(urgent_entries) > urgent_peak)
        urgent_peak <= $countones(urgent_entries);
      if (running && !view_run)
        stop_entries <= occupancy;

      // Late exits of each queue against its entries past their last cycle
      if (!flush) begin
        urgent_due = due_entries({4'd0, urgent_entries}, {72'd0, urgent_slots}, 16);
        lane_due = due_entries(lane_entries, lane_slots, 20);
        urgent_gone = urgent_late[0] + urgent_late[1];
        lane_gone = lane_late[0] + lane_late[1];
        if (urgent_gone != urgent_due || lane_gone != lane_due) begin
          late_errors <= late_errors + 1;
          if (first_late_error < 0) begin
            first_late_error <= cycle;
            $display("[%0d] probe slice %0d: late exits urgent %0d lane %0d, entries past their last cycle %0d and %0d",
                     cycle, SLICE, urgent_gone, lane_gone, urgent_due, lane_due);
          end
        end
        if (urgent_shift == 2'd3 && urgent_entries[3])
          shifts_by_three <= shifts_by_three + 1;
      end

      // Drops by cause
      urgent_full <= urgent_full + urgent_overflow;
      lane_full <= lane_full + lane_overflow;
      store_full <= store_full + store_overflow;
      head_drops <= head_drops + store_drop;
      refused <= refused + (write_valid && !write_issue);
      if (first_drop < 0 && (urgent_overflow != 0 || lane_overflow != 0 || store_overflow != 0 || store_drop ||
                             (write_valid && !write_issue)))
        first_drop <= cycle;

      // Writes accepted by each bank, and the last one into the bank whose drain begins
      if (view_cut)
        cut_cycle <= cycle;
      if (write_issue) begin
        last_write[write_view] <= cycle;
        if (write_stored)
          stored_writes <= stored_writes + 1;
      end
      if (read_valid && read_stored && saturate)
        stored_saturations <= stored_saturations + 1;
      if (read_valid && !read_stored && saturate)
        queued_saturations <= queued_saturations + 1;
      if (view_drain) begin
        drain_cycle <= cycle;
        last_old_write <= last_write[~bank];
      end

      // A stored and a queued request for one word one or two stages apart, where the read
      // takes its value from the write in flight
      if (read_valid && write_valid && read_stored != write_stored &&
          same(read_pixel, read_bin, read_view, write_pixel, write_bin, write_view)) begin
        same_word <= same_word + 1;
        same_word_cycle <= cycle;
      end else if (read_valid && last_valid && read_stored != last_stored &&
                   same(read_pixel, read_bin, read_view, last_pixel, last_bin, last_view)) begin
        same_word <= same_word + 1;
        same_word_cycle <= cycle;
      end
    end
  end

endmodule

// Every slice's count unit, named in the bench as probe
module csc_store_probe;

`define COUNT_PROBE(n) \
  csc_count_probe #(.SLICE(n)) slice``n ( \
    .clk          (csc_die_tb.clk), \
    .cycle        (csc_die_tb.cycle), \
    .reset        (csc_die_tb.dut.u_slice``n.reset), \
    .view_run     (csc_die_tb.dut.u_slice``n.view_run_q), \
    .view_clear   (csc_die_tb.dut.u_slice``n.clear_start), \
    .view_cut     (csc_die_tb.dut.u_slice``n.view_cut_q), \
    .view_drain   (csc_die_tb.dut.u_slice``n.view_drain_q), \
    .bank         (csc_die_tb.dut.u_slice``n.bank), \
    .read_valid   (csc_die_tb.dut.u_slice``n.u_count.read_valid), \
    .read_pixel   (csc_die_tb.dut.u_slice``n.u_count.read_pixel), \
    .read_bin     (csc_die_tb.dut.u_slice``n.u_count.read_bin), \
    .read_view    (csc_die_tb.dut.u_slice``n.u_count.read_view), \
    .read_stored  (csc_die_tb.dut.u_slice``n.u_count.read_from_store), \
    .saturate     (csc_die_tb.dut.u_slice``n.u_count.count_saturate), \
    .write_valid  (csc_die_tb.dut.u_slice``n.u_count.write_valid), \
    .write_issue  (csc_die_tb.dut.u_slice``n.u_count.write_issue), \
    .write_pixel  (csc_die_tb.dut.u_slice``n.u_count.write_pixel), \
    .write_bin    (csc_die_tb.dut.u_slice``n.u_count.write_bin), \
    .write_view   (csc_die_tb.dut.u_slice``n.u_count.write_view), \
    .write_stored (csc_die_tb.dut.u_slice``n.u_count.write_from_store), \
    .last_valid   (csc_die_tb.dut.u_slice``n.u_count.last_valid), \
    .last_pixel   (csc_die_tb.dut.u_slice``n.u_count.last_pixel), \
    .last_bin     (csc_die_tb.dut.u_slice``n.u_count.last_bin), \
    .last_view    (csc_die_tb.dut.u_slice``n.u_count.last_view), \
    .occupancy    (csc_die_tb.dut.u_slice``n.u_count.store_occupancy), \
    .urgent_overflow (csc_die_tb.dut.u_slice``n.u_count.urgent_overflow), \
    .lane_overflow   (csc_die_tb.dut.u_slice``n.u_count.normal_overflow), \
    .store_overflow  (csc_die_tb.dut.u_slice``n.u_count.store_overflow), \
    .store_drop      (csc_die_tb.dut.u_slice``n.u_count.store_drop), \
    .store_take      (csc_die_tb.dut.u_slice``n.u_count.store_take), \
    .urgent_late     (csc_die_tb.dut.u_slice``n.u_count.urgent_late), \
    .lane_late       (csc_die_tb.dut.u_slice``n.u_count.normal_late), \
    .urgent_entries  (csc_die_tb.dut.u_slice``n.u_count.u_urgent_queue.valid), \
    .lane_entries    (csc_die_tb.dut.u_slice``n.u_count.u_normal_queue.valid), \
    .flush           (csc_die_tb.dut.u_slice``n.u_count.flush), \
    .unit_cycle      (csc_die_tb.dut.u_slice``n.u_count.cycle), \
    .urgent_slots    (csc_die_tb.dut.u_slice``n.u_count.u_urgent_queue.slots), \
    .lane_slots      (csc_die_tb.dut.u_slice``n.u_count.u_normal_queue.slots), \
    .urgent_shift    (csc_die_tb.dut.u_slice``n.u_count.u_urgent_queue.shift) \
  );

  `COUNT_PROBE(0)
  `COUNT_PROBE(1)
  `COUNT_PROBE(2)
  `COUNT_PROBE(3)
  `COUNT_PROBE(4)
  `COUNT_PROBE(5)
  `COUNT_PROBE(6)
  `COUNT_PROBE(7)

`undef COUNT_PROBE

  function automatic int figure(int slice, string name);
    case (slice)
      0: return slice0.figure(name);
      1: return slice1.figure(name);
      2: return slice2.figure(name);
      3: return slice3.figure(name);
      4: return slice4.figure(name);
      5: return slice5.figure(name);
      6: return slice6.figure(name);
      default: return slice7.figure(name);
    endcase
  endfunction

endmodule
