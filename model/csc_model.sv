// Reference model of the die

// Stepping B carries both changes of the respin
`ifdef STEPPING_B
`ifndef RESPIN
`define RESPIN
`endif
`endif

// RESPIN takes both changes of the respin, each of which can also be given alone
`ifdef RESPIN
`ifndef RESPIN_TIE
`define RESPIN_TIE
`endif
`ifndef RESPIN_STICKY
`define RESPIN_STICKY
`endif
`endif

package csc_model_pkg;

  localparam int SLICES = 8;
  localparam int BORDER_SLOTS = 4;
  localparam int TIME_MASK = 4095;
  localparam int COUNT_MAX = 65535;
`ifdef RESPIN_STICKY
  // Cycles from a cluster's close to the count read that finds its count, taking the view cut
  // at the pin cycle of the first hit of the new view
  localparam int COUNT_LAG = 16;
`endif
`ifdef STEPPING_B
  // Highest occupancy of a slice's overflow store that legal traffic may reach
  localparam int STORE_PEAK_LIMIT = 15;
`endif

  localparam int KIND_MINE = 0;
  localparam int KIND_YOURS = 1;
  localparam int KIND_FREE = 2;

  // One count: the view is found later from the seed's pin cycle
  typedef struct {
    int seed;
    int slice;
    int pixel;
    int bin;
  } count_event_t;

`ifdef RESPIN_STICKY
  // One count write of a slice, in the order written
  typedef struct {
    int seed;
    int pixel;
    int bin;
    int write;
  } count_write_t;

`endif
  // Decision of a south slice for a cluster that holds halo hits
  typedef struct {
    int kind;
    int key_cycle;
    int key_col;
    int col;
    int bin;
    int seed;
  } decision_t;

  // Result of closing a cluster
  typedef struct {
    bit pile;
    bit below;
    int charge;
    int win_row;
    int win_col;
    int bin;
  } verdict_t;

  class csc_cluster;
    int slice;
    int seed_cycle;
    int seed_row;
    int seed_col;
    int seed_time;
    bit border;
    int amp[9];
    int hit_count[9];
    int total_hits;
    int halo_hits;
    int row0_hits;
    int first_halo_cycle;
    int first_halo_col;
    int first_row0_cycle;
    int first_row0_col;
`ifdef RESPIN_TIE
    int first_amp[9];
    bit tie_high;
    bit tie;
`endif

    function new(int slice, int cycle, int row, int col, int stamp, bit border);
      this.slice = slice;
      seed_cycle = cycle;
      seed_row = row;
      seed_col = col;
      seed_time = stamp;
      this.border = border;
      for (int i = 0; i < 9; i++) begin
        amp[i] = 0;
        hit_count[i] = 0;
`ifdef RESPIN_TIE
        first_amp[i] = 0;
`endif
      end
`ifdef RESPIN_TIE
      tie_high = 0;
      tie = 0;
`endif
      total_hits = 0;
      halo_hits = 0;
      row0_hits = 0;
      first_halo_cycle = 0;
      first_halo_col = 0;
      first_row0_cycle = 0;
      first_row0_col = 0;
    endfunction

    // Inside the seed's 3x3, time stamp within the window
    function bit accepts(int row, int col, int stamp, int window);
      int distance;
      if (row < seed_row - 1 || row > seed_row + 1)
        return 0;
      if (col < seed_col - 1 || col > seed_col + 1)
        return 0;
      distance = (stamp - seed_time) & TIME_MASK;
      if (distance > 2048)
        distance = 4096 - distance;
      return distance < window;
    endfunction

    function void add(int cycle, int row, int col, int value);
      int index;
      index = (row - seed_row + 1) * 3 + (col - seed_col + 1);
`ifdef RESPIN_TIE
      // The slot keeps the first amplitude of a pixel hit twice, and the tie flag of such a
      // piled-up cluster still flips the toggle
      if (hit_count[index] == 0)
        first_amp[index] = value;
`endif
      amp[index] += value;
      hit_count[index] += 1;
      total_hits += 1;
      if (row == 32) begin
        if (halo_hits == 0) begin
          first_halo_cycle = cycle;
          first_halo_col = col;
        end
        halo_hits += 1;
      end
      if (row == 0) begin
        if (row0_hits == 0) begin
          first_row0_cycle = cycle;
          first_row0_col = col;
        end
        row0_hits += 1;
      end
    endfunction

    // Charge, pile-up, winner and bin
    function verdict_t close(int thresh[8]);
      verdict_t result;
      int best;
      bit fits;
      result.pile = 0;
      result.below = 0;
      result.charge = 0;
      result.bin = 0;

      // Look for a pixel hit twice
      for (int i = 0; i < 9; i++)
        if (hit_count[i] > 1)
          result.pile = 1;

      // Take the largest 2x2 sum and see whether all hits fit one square
      fits = 0;
      for (int quad_row = 0; quad_row < 2; quad_row++) begin
        for (int quad_col = 0; quad_col < 2; quad_col++) begin
          int sum;
          int outside;
          sum = 0;
          outside = 0;
          for (int i = 0; i < 9; i++) begin
            int r;
            int c;
            r = i / 3;
            c = i % 3;
            if (r >= quad_row && r <= quad_row + 1 && c >= quad_col && c <= quad_col + 1)
              sum += amp[i];
            else
              outside += hit_count[i];
          end
          if (sum > result.charge)
            result.charge = sum;
          if (outside == 0)
            fits = 1;
        end
      end
      if (!fits)
        result.pile = 1;

`ifdef RESPIN_TIE
      // Pick the winner on the first amplitude of each pixel, ties to the lowest or highest
      // module address as the cluster's toggle value says, and note a tie at the winner
      best = -1;
      result.win_row = seed_row;
      result.win_col = seed_col;
      for (int i = 0; i < 9; i++) begin
        if (hit_count[i] > 0 && (first_amp[i] > best || (tie_high && first_amp[i] == best))) begin
          best = first_amp[i];
          result.win_row = seed_row + i / 3 - 1;
          result.win_col = seed_col + i % 3 - 1;
        end
      end
      tie = 0;
      for (int i = 0; i < 9; i++)
        if (hit_count[i] > 0 && first_amp[i] == best && (i / 3 - 1 + seed_row != result.win_row || i % 3 - 1 + seed_col != result.win_col))
          tie = 1;
`else
      // Pick the winner, ties to the lower module address
      best = -1;
      result.win_row = seed_row;
      result.win_col = seed_col;
      for (int i = 0; i < 9; i++) begin
        if (hit_count[i] > 0 && amp[i] > best) begin
          best = amp[i];
          result.win_row = seed_row + i / 3 - 1;
          result.win_col = seed_col + i % 3 - 1;
        end
      end
`endif

      // Highest threshold reached
      if (result.charge < thresh[0]) begin
        result.below = 1;
      end else begin
        for (int k = 0; k < 8; k++)
          if (result.charge >= thresh[k])
            result.bin = k;
      end
      return result;
    endfunction
  endclass

  class csc_model;
    // Register state
    int window[SLICES];
    int thresh[SLICES][8];
    bit enable[SLICES];
    int unsigned trim[SLICES][256];

    // Status counters
    int unsigned hits[SLICES];
    int unsigned halo_hits[SLICES];
    int unsigned photons[SLICES];
    int unsigned pileup[SLICES];
    int unsigned below[SLICES];
    int unsigned halo_drops[SLICES];
    int unsigned unmatched[SLICES];
    int unsigned alone[SLICES];

    // Rejected copies on a border may or may not count in PILEUP and BELOW of the slice holding them
    int unsigned pileup_maybe[SLICES];
    int unsigned below_maybe[SLICES];

    // Window state. The arrays of queues keep a power-of-two size, because Verilator 5.046
    // drops push_back on a class's queue array of any other size.
    csc_cluster slots[SLICES][$];
    int border_open[SLICES];
    decision_t decisions[SLICES][$];
    csc_cluster held[$];
    count_event_t events[$];

    // Counts of one drained view, and their sum before saturation
    int unsigned view_counts[SLICES][256][8];
    int counted;
`ifdef RESPIN_TIE

    // Tie toggle of each slice, and the close cycles from which its pending flips show
    bit tie_toggle[SLICES];
    int toggle_flips[SLICES][$];
    int unsigned tie_closes[SLICES];

    // Ties closed in the cycle after another tie of their slice
    int unsigned tie_follows[SLICES];
    int last_tie_close[SLICES];
`endif
`ifdef RESPIN_STICKY

    // Count writes since the last clear, for the sticky saturation bit
    count_write_t writes[SLICES][$];
`endif

    function new();
      reset_registers();
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 256; p++)
          trim[s][p] = 32'h0000_1000;
      clear();
    endfunction

    function void reset_registers();
      for (int s = 0; s < SLICES; s++) begin
        window[s] = 16;
        enable[s] = 1;
        for (int k = 0; k < 8; k++)
          thresh[s][k] = 1024 * (k + 1);
      end
    endfunction

    // Start of acquisition or core reset: counters, windows and pending counts
    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        hits[s] = 0;
        halo_hits[s] = 0;
        photons[s] = 0;
        pileup[s] = 0;
        below[s] = 0;
        halo_drops[s] = 0;
        unmatched[s] = 0;
        alone[s] = 0;
        pileup_maybe[s] = 0;
        below_maybe[s] = 0;
      end
      flush();
      events.delete();
`ifdef RESPIN_TIE
      for (int s = 0; s < SLICES; s++) begin
        tie_toggle[s] = 0;
        toggle_flips[s].delete();
        tie_closes[s] = 0;
        tie_follows[s] = 0;
        last_tie_close[s] = -2;
      end
`endif
`ifdef RESPIN_STICKY
      for (int s = 0; s < SLICES; s++)
        writes[s].delete();
`endif
    endfunction

    // Stop: open clusters and decisions are lost with the view
    function void flush();
      for (int s = 0; s < SLICES; s++) begin
        slots[s].delete();
        decisions[s].delete();
        border_open[s] = 0;
      end
      held.delete();
    endfunction

    function int calibrate(int slice, int pixel, int amplitude);
      int gain;
      int offset;
      int value;
      gain = trim[slice][pixel] & 32'hFFFF;
      offset = int'(signed'(trim[slice][pixel][31:16]));
      value = ((amplitude * gain) >>> 12) + offset;
      if (value < 0)
        value = 0;
      if (value > 16383)
        value = 16383;
      return value;
    endfunction

    function void count(int seed, int slice, int pixel, int bin, int closed);
      count_event_t item;
      item.seed = seed;
      item.slice = slice;
      item.pixel = pixel;
      item.bin = bin;
      events.push_back(item);
      photons[slice] += 1;
`ifdef RESPIN_STICKY
      begin
        count_write_t written;
        written.seed = seed;
        written.pixel = pixel;
        written.bin = bin;
        written.write = closed + COUNT_LAG;
        writes[slice].push_back(written);
      end
`endif
    endfunction

    // Count a closed cluster in its own slice, or reject it
    function void settle(csc_cluster cluster, verdict_t verdict);
      if (verdict.pile)
        pileup[cluster.slice] += 1;
      else if (verdict.below)
        below[cluster.slice] += 1;
      else
        count(cluster.seed_cycle, cluster.slice, verdict.win_row * 8 + verdict.win_col, verdict.bin, cluster.seed_cycle + window[cluster.slice]);
    endfunction

    // A rejected border copy, which either slice may count in PILEUP or BELOW
    function void reject_maybe(int slice, verdict_t verdict);
      if (verdict.pile)
        pileup_maybe[slice] += 1;
      else if (verdict.below)
        below_maybe[slice] += 1;
    endfunction

    // A held copy that counts itself
    function void settle_held(csc_cluster cluster, verdict_t verdict);
      if (!verdict.pile && !verdict.below)
        count(cluster.seed_cycle, cluster.slice, verdict.win_row * 8 + verdict.win_col, verdict.bin, cluster.seed_cycle + window[cluster.slice]);
    endfunction

    // Close every slot whose seed arrived W or more cycles before the cycle given
    function void advance(int cycle);
      csc_cluster closing[$];

      for (int s = 0; s < SLICES; s++) begin
        csc_cluster keep[$];
        for (int i = 0; i < slots[s].size(); i++) begin
          if (cycle - slots[s][i].seed_cycle >= window[s])
            closing.push_back(slots[s][i]);
          else
            keep.push_back(slots[s][i]);
        end
        slots[s] = keep;
      end

      // Decide clusters in the slice that formed them
      foreach (closing[i]) begin
        csc_cluster cluster;
        verdict_t verdict;
        int s;
        cluster = closing[i];
        s = cluster.slice;
        if (cluster.border)
          border_open[s] -= 1;
`ifdef RESPIN_TIE
        take_toggle(cluster);
        verdict = cluster.close(thresh[s]);
        note_tie(cluster);
`else
        verdict = cluster.close(thresh[s]);
`endif
        if (cluster.halo_hits > 0) begin
          decision_t decision;
          decision.key_cycle = cluster.first_halo_cycle;
          decision.key_col = cluster.first_halo_col;
          decision.col = verdict.win_col;
          decision.bin = verdict.bin;
          decision.seed = cluster.seed_cycle;
          decision.kind = KIND_MINE;
          if (cluster.halo_hits == cluster.total_hits) begin
            decision.kind = KIND_FREE;
            reject_maybe(s, verdict);
          end else if (verdict.pile || verdict.below) begin
            settle(cluster, verdict);
          end else if (verdict.win_row == 32) begin
            decision.kind = KIND_YOURS;
          end else begin
            settle(cluster, verdict);
          end
          decisions[s].push_back(decision);
        end else if (cluster.row0_hits > 0 && cluster.row0_hits == cluster.total_hits) begin
          held.push_back(cluster);
        end else begin
          settle(cluster, verdict);
        end
      end

      // Held copies take the decision with their key
      foreach (held[i]) begin
        csc_cluster cluster;
        verdict_t verdict;
        int s;
        int found;
        cluster = held[i];
        s = cluster.slice;
        verdict = cluster.close(thresh[s]);
        reject_maybe(s, verdict);
        found = -1;
        if (s > 0) begin
          for (int j = 0; j < decisions[s - 1].size(); j++) begin
            if (found < 0 && decisions[s - 1][j].key_cycle == cluster.first_row0_cycle && decisions[s - 1][j].key_col == cluster.first_row0_col)
              found = j;
          end
        end
        if (found < 0) begin
          alone[s] += 1;
          settle_held(cluster, verdict);
        end else begin
          decision_t decision;
          decision = decisions[s - 1][found];
          decisions[s - 1].delete(found);
          if (decision.kind == KIND_YOURS)
            count(decision.seed, s, decision.col, decision.bin, cluster.seed_cycle + window[s]);
          else if (decision.kind == KIND_FREE)
            settle_held(cluster, verdict);
        end
      end
      held.delete();

      // Decisions left once their held copy can no longer close
      for (int s = 0; s < SLICES - 1; s++) begin
        decision_t keep[$];
        for (int i = 0; i < decisions[s].size(); i++) begin
          if (cycle - decisions[s][i].key_cycle >= window[s + 1]) begin
            if (decisions[s][i].kind == KIND_YOURS) begin
              unmatched[s + 1] += 1;
              count(decisions[s][i].seed, s + 1, decisions[s][i].col, decisions[s][i].bin, decisions[s][i].key_cycle + window[s + 1]);
            end
          end else begin
            keep.push_back(decisions[s][i]);
          end
        end
        decisions[s] = keep;
      end
    endfunction

`ifdef RESPIN_TIE
    // A cluster decides its ties by the toggle as it stands in the cycle in which it closes,
    // which holds the flips of every tie closed in an earlier cycle
    function void take_toggle(csc_cluster cluster);
      int s;
      int closed;
      s = cluster.slice;
      closed = cluster.seed_cycle + window[s];
      while (toggle_flips[s].size() > 0 && toggle_flips[s][0] <= closed) begin
        tie_toggle[s] = !tie_toggle[s];
        void'(toggle_flips[s].pop_front());
      end
      cluster.tie_high = tie_toggle[s];
    endfunction

    // Ties of both lanes in one cycle flip the toggle once, and a tie closed in the next cycle
    // sees the flip
    function void note_tie(csc_cluster cluster);
      int s;
      int closed;
      s = cluster.slice;
      closed = cluster.seed_cycle + window[s];
      if (!cluster.tie)
        return;
      tie_closes[s] += 1;
      if (closed == last_tie_close[s] + 1)
        tie_follows[s] += 1;
      last_tie_close[s] = closed;
      if (toggle_flips[s].size() == 0 || toggle_flips[s][toggle_flips[s].size() - 1] != closed + 1)
        toggle_flips[s].push_back(closed + 1);
    endfunction

`endif
`ifdef RESPIN_STICKY
    // Whether a count write of the clusters seeded in [first, next) found its count at
    // COUNT_MAX in cycles from to to. Counts that wait for a border decision are taken as
    // written at the close of the cluster that decided them, which is earlier than the RTL.
    function bit saturated(int slice, int first, int next, int from, int to);
      int unsigned running[int];
      foreach (writes[slice][i]) begin
        count_write_t written;
        int key;
        written = writes[slice][i];
        if (written.seed < first || written.seed >= next)
          continue;
        key = written.pixel * 8 + written.bin;
        if (!running.exists(key))
          running[key] = 0;
        if (running[key] >= COUNT_MAX) begin
          if (written.write >= from && written.write <= to)
            return 1;
        end else begin
          running[key] += 1;
        end
      end
      return 0;
    endfunction

`endif
    function int find_slot(int s, int row, int col, int stamp);
      for (int i = 0; i < slots[s].size(); i++)
        if (slots[s][i].accepts(row, col, stamp, window[s]))
          return i;
      return -1;
    endfunction

    // One pin cycle of taken hits; words of slices that are not valid are ignored
    function void step(int cycle, bit [7:0] valid, bit [255:0] data);
      bit own_valid[SLICES];
      int own_row[SLICES];
      int own_col[SLICES];
      int own_time[SLICES];
      int own_value[SLICES];

      advance(cycle);

      // Calibrate the hits that are taken
      for (int s = 0; s < SLICES; s++) begin
        bit [31:0] word;
        word = data[32 * s +: 32];
        own_valid[s] = valid[s] && enable[s];
        own_row[s] = int'(word[31:27]);
        own_col[s] = int'(word[26:24]);
        own_time[s] = int'(word[23:12]);
        own_value[s] = calibrate(s, int'(word[31:24]), int'(word[11:0]));
        if (own_valid[s])
          hits[s] += 1;
      end

      for (int s = 0; s < SLICES; s++) begin
        int own_slot;
        int halo_slot;
        bit halo_valid;
        csc_cluster opened;

        halo_valid = 0;
        if (s < SLICES - 1)
          halo_valid = own_valid[s + 1] && own_row[s + 1] == 0;
        if (halo_valid)
          halo_hits[s] += 1;

        // Match both hits against the slots open before this cycle
        own_slot = -1;
        halo_slot = -1;
        if (own_valid[s])
          own_slot = find_slot(s, own_row[s], own_col[s], own_time[s]);
        if (halo_valid)
          halo_slot = find_slot(s, 32, own_col[s + 1], own_time[s + 1]);

        opened = null;
        if (own_valid[s]) begin
          if (own_slot >= 0) begin
            slots[s][own_slot].add(cycle, own_row[s], own_col[s], own_value[s]);
          end else begin
            opened = new(s, cycle, own_row[s], own_col[s], own_time[s], 0);
            opened.add(cycle, own_row[s], own_col[s], own_value[s]);
            slots[s].push_back(opened);
          end
        end

        if (halo_valid) begin
          if (halo_slot >= 0) begin
            slots[s][halo_slot].add(cycle, 32, own_col[s + 1], own_value[s + 1]);
          end else if (opened != null && opened.accepts(32, own_col[s + 1], own_time[s + 1], window[s])) begin
            opened.add(cycle, 32, own_col[s + 1], own_value[s + 1]);
          end else if (border_open[s] < BORDER_SLOTS) begin
            csc_cluster border;
            border = new(s, cycle, 32, own_col[s + 1], own_time[s + 1], 1);
            border.add(cycle, 32, own_col[s + 1], own_value[s + 1]);
            slots[s].push_back(border);
            border_open[s] += 1;
          end else begin
            halo_drops[s] += 1;
          end
        end
      end
    endfunction

    // Sum the counts of the clusters seeded in [first, next) into view_counts
    function void collect(int first, int next);
      count_event_t keep[$];
      counted = 0;
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < 256; p++)
          for (int k = 0; k < 8; k++)
            view_counts[s][p][k] = 0;
      foreach (events[i]) begin
        if (events[i].seed >= next) begin
          keep.push_back(events[i]);
        end else if (events[i].seed >= first) begin
          counted += 1;
          if (view_counts[events[i].slice][events[i].pixel][events[i].bin] < COUNT_MAX)
            view_counts[events[i].slice][events[i].pixel][events[i].bin] += 1;
        end
      end
      events = keep;
    endfunction
  endclass

endpackage
