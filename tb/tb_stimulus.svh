// Hit stimulus

class csc_stimulus;
  // Hits to drive, keyed by cycle * 8 + slice
  bit [31:0] plan[longint];

  // Random numbers, the same in every simulator; the junk on idle inputs draws from streams of its own
  int unsigned state;
  int unsigned hit_noise;
  int unsigned bus_noise;

  // Photons in a border zone (module rows 32b+29 to 32b+34), per border. The arrays of queues
  // have 8 entries for 7 borders because Verilator 5.046 drops push_back on a class's queue
  // array whose size is not a power of two.
  int zone_first[8][$];
  int zone_last[8][$];
  int zone_col_low[8][$];
  int zone_col_high[8][$];

  // Halo hits that open a border slot, per border
  int opener_cycle[8][$];
  int border_serial[8];
  int filler_serial[8];

  // Counts that the hand analysis fixes, checked against the model when their view drains
  int hand_view[$];
  int hand_slice[$];
  int hand_pixel[$];
  int hand_bin[$];
  int hand_value[$];

  // Planning mistakes, reported by the bench
  string errors[$];
  int now;

  // Photons of the soak, their hits, those that cross a border, and their number by pixels hit
  longint clouds;
  longint cloud_hits;
  longint border_clouds;
  longint cloud_sizes[10];

  // Clusters of the burst so far, which set their stamps
  int burst_serial;

  function new(int unsigned seed);
    state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (state == 0)
      state = 1;
    hit_noise = state ^ 32'h5555_5555;
    bus_noise = state ^ 32'h3333_3333;
    for (int b = 0; b < 7; b++)
      border_serial[b] = 0;
    for (int s = 0; s < 8; s++)
      filler_serial[s] = 0;
    now = 0;
    clouds = 0;
    cloud_hits = 0;
    border_clouds = 0;
    for (int i = 0; i < 10; i++)
      cloud_sizes[i] = 0;
    burst_serial = 0;
  endfunction

  function int unsigned rand32();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function int unsigned next(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function int unsigned hit_junk();
    hit_noise = next(hit_noise);
    return hit_noise;
  endfunction

  function int unsigned bus_junk();
    bus_noise = next(bus_noise);
    return bus_noise;
  endfunction

  function int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function bit busy(int slice, int at);
    return plan.exists(longint'(at) * 8 + slice);
  endfunction

  function int next_free(int slice, int at);
    int free_cycle;
    free_cycle = at;
    while (busy(slice, free_cycle))
      free_cycle += 1;
    return free_cycle;
  endfunction

  function void put_hit(int slice, int at, int row, int col, int stamp, int amplitude);
    bit [31:0] word;
    if (busy(slice, at))
      errors.push_back($sformatf("stimulus: slice %0d already has a hit in cycle %0d", slice, at));
    if (at <= now)
      errors.push_back($sformatf("stimulus: hit for slice %0d planned in cycle %0d, already past", slice, at));
    word[31:27] = 5'(row);
    word[26:24] = 3'(col);
    word[23:12] = 12'(stamp);
    word[11:0] = 12'(amplitude);
    plan[longint'(at) * 8 + slice] = word;
  endfunction

  function void expect_hand(int view, int slice, int row, int col, int bin, int value);
    hand_view.push_back(view);
    hand_slice.push_back(slice);
    hand_pixel.push_back(row * 8 + col);
    hand_bin.push_back(bin);
    hand_value.push_back(value);
  endfunction

  // Share a photon's charge over its pixels, none above the 12-bit range
  function void share_charge(int energy, int parts, output int amplitude[4]);
    int weight[4];
    int total;
    total = 0;
    for (int i = 0; i < 4; i++) begin
      weight[i] = (i < parts) ? rand_range(2, 9) : 0;
      total += weight[i];
    end
    for (int i = 0; i < 4; i++) begin
      amplitude[i] = (i < parts) ? energy * weight[i] / total : 0;
      if (amplitude[i] > 4095)
        amplitude[i] = 4095;
      if (i < parts && amplitude[i] < 1)
        amplitude[i] = 1;
    end
  endfunction

  // A few energy lines, a little spread
  function int photon_energy(int parts);
    int line;
    line = rand_range(0, 2);
    case (parts)
      1: line = (line == 0) ? 1300 : (line == 1) ? 2300 : 3300;
      2: line = (line == 0) ? 2300 : (line == 1) ? 3300 : 5600;
      default: line = (line == 0) ? 3300 : (line == 1) ? 5600 : 7600;
    endcase
    return line + rand_range(-40, 40);
  endfunction

  // One photon whose top-left pixel is at the module row and column, pixels in random order
  function void place_photon(int at, int module_row, int col, int height, int width, int stamp);
    int amplitude[4];
    int order[4];
    int parts;
    parts = height * width;
    share_charge(photon_energy(parts), parts, amplitude);

    for (int i = 0; i < 4; i++)
      order[i] = i;
    for (int i = parts - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rand_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    for (int i = 0; i < parts; i++) begin
      int row;
      int column;
      int slice;
      row = module_row + order[i] / width;
      column = col + order[i] % width;
      slice = row / 32;
      put_hit(slice, next_free(slice, at), row % 32, column, stamp, amplitude[i]);
    end
  endfunction

  function bit zone_free(int border, int at, int col_low, int col_high, int window);
    for (int i = 0; i < zone_first[border].size(); i++) begin
      if (at + 2 * window + 12 >= zone_first[border][i] && at - 2 * window - 12 <= zone_last[border][i] &&
          col_high + 2 >= zone_col_low[border][i] && col_low - 2 <= zone_col_high[border][i])
        return 0;
    end
    return 1;
  endfunction

  // Every slice one hit a cycle in [first, last); border-zone photons keep two windows apart
  function void workload(int first, int last, int border_percent, int window);
    for (int at = first; at < last; at++) begin
      for (int s = 0; s < 8; s++) begin
        int guard;
        guard = 0;
        while (!busy(s, at) && guard < 8) begin
          int shape;
          int height;
          int width;
          int col;
          bit placed;
          guard += 1;
          shape = rand_range(0, 99);
          height = (shape >= 60) ? 2 : 1;
          width = (shape >= 45 && shape < 60) || shape >= 75 ? 2 : 1;
          col = rand_range(0, 8 - width);
          placed = 0;

          // Try a border zone
          if (rand_range(0, 99) < border_percent) begin
            int border;
            int module_row;
            border = (s == 7 || (s > 0 && (rand32() & 1) != 0)) ? s - 1 : s;
            module_row = 32 * border + 29 + rand_range(0, 6 - height);
            if ((module_row / 32 == s || (module_row + height - 1) / 32 == s) &&
                zone_free(border, at, col, col + width - 1, window)) begin
              zone_first[border].push_back(at);
              zone_last[border].push_back(at + 6);
              zone_col_low[border].push_back(col);
              zone_col_high[border].push_back(col + width - 1);
              place_photon(at, module_row, col, height, width, at & 4095);
              placed = 1;
            end
          end

          // Otherwise inside the slice, away from the zones
          if (!placed) begin
            int low;
            int high;
            low = (s == 0) ? 0 : 3;
            high = (s == 7) ? 31 : 28;
            place_photon(at, 32 * s + rand_range(low, high - height + 1), col, height, width, at & 4095);
          end
        end
      end
    end
  endfunction

  // Single hits in rows 4 to 27 on the free cycles of [first, last), each opening a slot
  function void fillers(int first, int last, bit [7:0] slice_mask);
    for (int at = first; at < last; at++) begin
      for (int s = 0; s < 8; s++) begin
        if (slice_mask[s] && !busy(s, at)) begin
          filler_serial[s] += 1;
          put_hit(s, at, rand_range(4, 27), rand_range(0, 7), (filler_serial[s] * 21 + 2048) & 4095, rand_range(1100, 4000));
        end
      end
    end
  endfunction

  // Stamps 53 apart stay more than two windows apart for the next 76 photons of a border
  function int border_stamp(int border);
    border_serial[border] += 1;
    return (border_serial[border] * 53) & 4095;
  endfunction

  function int openers_near(int border, int at, int window);
    int count;
    count = 0;
    for (int i = 0; i < opener_cycle[border].size(); i++)
      if (opener_cycle[border][i] > at - window - 3 && opener_cycle[border][i] < at + window + 3)
        count += 1;
    return count;
  endfunction

  // A halo-only photon: row 0 of the north slice, opening a border slot in the south one
  function int put_opener(int border, int at, int col, int amplitude);
    int stamp;
    stamp = border_stamp(border);
    put_hit(border + 1, at, 0, col, stamp, amplitude);
    opener_cycle[border].push_back(at);
    return stamp;
  endfunction

  // Every 3x3 position of the own close lane, in every slice: a seed and one neighbour whose
  // amplitudes are 1 and 4095, so that the charge sits exactly on T[3] = 4096
  function void own_lane_positions(int at);
    for (int s = 0; s < 8; s++) begin
      for (int position = 0; position < 9; position++) begin
        int row;
        int col;
        row = 5 + 4 * (position % 6);
        col = (position < 6) ? 1 : 5;
        if (position == 4) begin
          put_hit(s, at + 2 * position, row, col, 40, 4095);
          put_hit(s, at + 2 * position + 1, row, col + 1, 40, 1);
        end else begin
          put_hit(s, at + 2 * position, row, col, 40, 1);
          put_hit(s, at + 2 * position + 1, row + position / 3 - 1, col + position % 3 - 1, 40, 4095);
        end
      end
    end
  endfunction

  // One case of a border-slot cluster on a border, seeded by a halo hit in the cycle given
  function void border_case(int border, int at, int col, int stamp, int kind);
    case (kind)
      // Amplitude through each position, charge on T[3]
      0: begin
        put_hit(border + 1, at, 0, col, stamp, 4095);
        put_hit(border, at + 1, 31, col, stamp, 1);
      end
      1, 2, 3: begin
        put_hit(border + 1, at, 0, col, stamp, 1);
        put_hit(border, at + 1, 31, col + kind - 2, stamp, 4095);
      end
      4, 5: begin
        put_hit(border + 1, at, 0, col, stamp, 1);
        put_hit(border, at + 1, 31, col, stamp, 0);
        put_hit(border + 1, at + 2, 0, col + 2 * kind - 9, stamp, 4095);
      end
      // Ties inside the border lane
      6: begin
        put_hit(border + 1, at, 0, col, stamp, 1500);
        put_hit(border, at + 1, 31, col, stamp, 0);
        put_hit(border + 1, at + 2, 0, col + 1, stamp, 1500);
      end
      7: begin
        put_hit(border + 1, at, 0, col, stamp, 1500);
        put_hit(border, at + 1, 31, col, stamp, 1500);
      end
      8: begin
        put_hit(border + 1, at, 0, col, stamp, 0);
        put_hit(border, at + 1, 31, col - 1, stamp, 1500);
        put_hit(border, at + 3, 31, col, stamp, 1500);
      end
      // Time stamps just inside and just outside the window, on both sides and across the wrap
      default: begin
        int step;
        step = (kind % 2 == 1) ? 15 : 16;
        if (kind >= 11)
          step = -step;
        put_hit(border + 1, at, 0, col, stamp, 1500);
        put_hit(border, at + 1, 31, col, (stamp + step) & 4095, 1200);
      end
    endcase
  endfunction

  // The border cases on every border, two columns at a time, and time edges in the own lane
  function void lane_cases(int at, int window);
    for (int kind = 0; kind < 13; kind++) begin
      int start;
      int stamp;
      start = at + (kind / 2) * (window + 8) + (kind % 2) * 4;
      stamp = (kind == 9 || kind == 10) ? 4090 : (kind == 11 || kind == 12) ? 3 : 60 + kind;
      for (int b = 0; b < 7; b++)
        border_case(b, start, (kind % 2 == 0) ? 1 : 5, stamp, kind);
    end
    for (int s = 0; s < 8; s++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int step;
        int stamp;
        step = (kind % 2 == 0) ? 15 : 16;
        if (kind >= 2)
          step = -step;
        stamp = (kind == 0) ? 4088 : (kind == 3) ? 6 : 700;
        put_hit(s, at + 7 * (window + 8) + 2 * kind, 12 + 4 * kind, 3, stamp, 1500);
        put_hit(s, at + 7 * (window + 8) + 2 * kind + 1, 12 + 4 * kind, 4, (stamp + step) & 4095, 1200);
      end
    end
  endfunction

  // Band rows at full rate, every own hit opening a slot
  function void band(int first, int last, int window);
    for (int at = first; at < last; at++) begin
      for (int s = 0; s < 8; s++) begin
        int col;
        int stamp;
        if (busy(s, at))
          continue;
        col = rand_range(0, 7);

        // North role: a halo-only photon while the border has slots to spare
        if (s > 0 && (s == 7 || (rand32() & 1) != 0) && openers_near(s - 1, at, window) < 3) begin
          void'(put_opener(s - 1, at, col, rand_range(1100, 4000)));
          continue;
        end

        // South role: row 31 alone, or split with row 0 above it arriving no earlier, its stamp up to W - 1 off
        if (s < 7) begin
          stamp = border_stamp(s);
          if (rand_range(0, 3) == 0) begin
            put_hit(s, at, 31, col, stamp, rand_range(1100, 4000));
          end else if (rand_range(0, 3) == 0 && !busy(s, at + 1) && !busy(s + 1, at + 1)) begin
            // Row 14 or 15 with the stamp of a pair that follows: the halo must not take it for row 31
            put_hit(s, at, rand_range(14, 15), col, stamp, rand_range(1100, 4000));
            put_hit(s, at + 1, 31, col, stamp, rand_range(300, 3500));
            put_hit(s + 1, at + 1, 0, col, stamp, rand_range(300, 3500));
          end else begin
            int north_col;
            int north_at;
            north_col = col + rand_range(-1, 1);
            if (north_col < 0 || north_col > 7)
              north_col = col;
            north_at = next_free(s + 1, at);
            if (north_at - at < window - 1) begin
              put_hit(s, at, 31, col, stamp, rand_range(300, 3500));
              put_hit(s + 1, north_at, 0, north_col, (stamp + rand_range(1 - window, window - 1)) & 4095, rand_range(300, 3500));
            end else begin
              put_hit(s, at, 31, col, stamp, rand_range(1100, 4000));
            end
          end
          continue;
        end

        // Slice 7 with no border slot to spare
        filler_serial[s] += 1;
        put_hit(s, at, rand_range(4, 27), col, (filler_serial[s] * 21 + 2048) & 4095, rand_range(1100, 4000));
      end
    end
  endfunction

  // Stamps of the burst lie 1,200 to 3,300 after its first cycle, away from those of the traffic
  // around it, and 17 apart, so that no two of its clusters can merge
  function int burst_stamp(int at);
    burst_serial += 1;
    return (at + 1200 + 17 * burst_serial) & 4095;
  endfunction

  // Burst on every border at once, judged in slices 1, 3, 5 and 7. Each of them takes 15 isolated
  // hits, then 15 hits whose counts are timed 15 cycles before them: row-31 hits that win border
  // clusters seeded by row-0 hits of the slice above, and row-0 hits that win clusters seeded by
  // row-31 hits of the slice below, which answers yours. Their requests meet those of the isolated
  // hits, two a cycle for 15 cycles. Slice 7 has no slice above and takes four more isolated hits
  // in place of the border clusters.
  function void burst(int at);
    int expected[8][256];

    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 256; p++)
        expected[s][p] = 0;

    // Isolated hits
    for (int s = 1; s < 8; s += 2)
      for (int i = 0; i < 15; i++)
        put_hit(s, at + i, rand_range(3, 28), rand_range(0, 7), burst_stamp(at), rand_range(1500, 3000));

    // Seeds in the neighbours, each won 15 cycles later with a charge of 2,400 in bin 1
    for (int i = 0; i < 15; i++) begin
      for (int s = 1; s < 8; s += 2) begin
        int col;
        int stamp;
        col = rand_range(0, 7);
        stamp = burst_stamp(at);
        if (i < 4 && s < 7) begin
          put_hit(s + 1, at + i, 0, col, stamp, 600);
          put_hit(s, at + i + 15, 31, col, stamp, 1800);
          expected[s][31 * 8 + col] += 1;
        end else if (i < 4) begin
          put_hit(s, at + i + 15, rand_range(3, 28), col, stamp, rand_range(1500, 3000));
        end else begin
          put_hit(s - 1, at + i, 31, col, stamp, 600);
          put_hit(s, at + i + 15, 0, col, stamp, 1800);
          expected[s][col] += 1;
        end
      end
    end

    for (int s = 0; s < 8; s++)
      for (int p = 0; p < 256; p++)
        if (expected[s][p] > 0)
          expect_hand(0, s, p / 8, p % 8, 1, expected[s][p]);
  endfunction

`ifdef STEPPING_B
  // Photons of one hit each in bin 1, one a cycle in a slice on cycles [at, at + count), at the
  // pixel given or at random pixels in rows 3 to 28 (row or col below 0). A row-0 hit is held and
  // resolved in its slice, so its request goes to the urgent queue; the others go to the lane queue.
  function void punctual(int slice, int at, int count, int row, int col);
    for (int i = 0; i < count; i++)
      put_hit(slice, at + i, (row < 0) ? rand_range(3, 28) : row, (col < 0) ? rand_range(0, 7) : col, burst_stamp(at), 2400);
  endfunction

  // Requests of a slice timed from seeds on cycles [at, at + count) whose own hits arrive lag cycles
  // later. The first borders are border clusters seeded by row-0 hits of the slice above and won by
  // row-31 hits here, the rest yours decisions for row-0 keys here whose seeds lie in row 31 of the
  // slice below. Each is counted here in bin 1 (600 + 1,800), in the view of its seed, in the
  // column given or a random one (col below 0).
  function void late_requests(int slice, int at, int count, int lag, int borders, int col);
    for (int i = 0; i < count; i++) begin
      int column;
      int stamp;
      column = (col < 0) ? rand_range(0, 7) : col;
      stamp = burst_stamp(at);
      if (i < borders) begin
        put_hit(slice + 1, at + i, 0, column, stamp, 600);
        put_hit(slice, at + i + lag, 31, column, stamp, 1800);
      end else begin
        put_hit(slice - 1, at + i, 31, column, stamp, 600);
        put_hit(slice, at + i + lag, 0, column, stamp, 1800);
      end
    end
  endfunction

  // Twenty requests of a slice for one word (row 0, the column given, bin 1) on cycles [at, at + 30):
  // held row-0 photons on the even cycles of the first 15, yours decisions for row-0 keys won 15
  // cycles after seeds on the first 9, and three photons of a row-0 and a row-1 hit, which the slice
  // counts at once at its row-0 pixel, on the last 6. The urgent requests go partly through the
  // store, and the lane requests come due while the store empties.
  function void one_word(int slice, int at, int col);
    for (int i = 0; i < 15; i += 2)
      put_hit(slice, at + i, 0, col, burst_stamp(at), 2400);
    late_requests(slice, at, 9, 15, 0, col);
    for (int i = 24; i < 30; i += 2) begin
      int stamp;
      stamp = burst_stamp(at);
      put_hit(slice, at + i, 0, col, stamp, 2000);
      put_hit(slice, at + i + 1, 1, col, stamp, 400);
    end
  endfunction

  // Bursts of a slice back to back, each 15 punctual photons and 15 late requests seeded on the same
  // cycles and won 15 cycles later. The slice takes one hit a cycle, so the read-modify-write has one
  // request a cycle on average and no idle cycle in which to make up one that it loses. With resolved
  // set, the punctual photons are held row-0 hits and every late request a yours decision, so that
  // all requests go to the urgent queue; otherwise the photons lie in rows 3 to 28 and 4 of the
  // late requests are border clusters.
  function void back_to_back(int slice, int at, int bursts, bit resolved);
    for (int k = 0; k < bursts; k++) begin
      punctual(slice, at + 30 * k, 15, resolved ? 0 : -1, -1);
      late_requests(slice, at + 30 * k, 15, 15, resolved ? 0 : 4, -1);
    end
  endfunction

`endif
  // Charge sharing after "From inverse error function to resolution enhancement: hardware-efficient
  // virtual subdivision in single photon counting detectors", sections 3 and 5 and Table 1: a
  // Gaussian cloud whose radius r = sigma * sqrt(2) is half the pixel pitch, 3,000 e- a photon, and
  // a hit from every pixel that collects at least 400 e-. The ADC range of 3,200 e- there is taken
  // as the full scale of the 12-bit amplitude here.
  localparam real CLOUD_RADIUS = 0.5;
  localparam real CLOUD_CHARGE = 3000.0;
  localparam real CLOUD_ACTIVATION = 400.0;
  localparam real CLOUD_FULL_SCALE = 3200.0;

  function real uniform();
    return real'(rand32()) / 4294967296.0;
  endfunction

  // Abramowitz and Stegun 7.1.26, within 1.5e-7
  function real error_function(real x);
    real t;
    real y;
    t = 1.0 / (1.0 + 0.3275911 * ((x < 0.0) ? -x : x));
    y = 1.0 - ((((1.061405429 * t - 1.453152027) * t + 1.421413741) * t - 0.284496736) * t + 0.254829592) * t * $exp(-x * x);
    return (x < 0.0) ? -y : y;
  endfunction

  // Shares of the pixel before, the pixel itself and the pixel after, for a cloud at the offset
  // given across its pixel (0 to 1)
  function void axis_shares(real offset, output real share[3]);
    for (int i = 0; i < 3; i++)
      share[i] = 0.5 * (error_function((real'(i) - offset) / CLOUD_RADIUS) - error_function((real'(i) - 1.0 - offset) / CLOUD_RADIUS));
  endfunction

  // One photon at a uniform position in the slice given, its hits in random order
  function void place_cloud(int at, int slice);
    real across[3];
    real down[3];
    int row[9];
    int col[9];
    int amplitude[9];
    int parts;
    int centre_row;
    int centre_col;
    bit [7:0] slices_hit;

    centre_row = 32 * slice + rand_range(0, 31);
    centre_col = rand_range(0, 7);
    axis_shares(uniform(), across);
    axis_shares(uniform(), down);

    // Pixels that collect the activation charge, inside the module
    parts = 0;
    for (int i = 0; i < 9; i++) begin
      int r;
      int c;
      real charge;
      r = centre_row + i / 3 - 1;
      c = centre_col + i % 3 - 1;
      charge = CLOUD_CHARGE * down[i / 3] * across[i % 3];
      if (r >= 0 && r < 256 && c >= 0 && c < 8 && charge >= CLOUD_ACTIVATION) begin
        row[parts] = r;
        col[parts] = c;
        amplitude[parts] = int'(charge * 4096.0 / CLOUD_FULL_SCALE);
        if (amplitude[parts] > 4095)
          amplitude[parts] = 4095;
        parts += 1;
      end
    end

    // Shuffle, then take the next free cycle of each pixel's slice
    for (int i = parts - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rand_range(0, i);
      swap = row[i];
      row[i] = row[j];
      row[j] = swap;
      swap = col[i];
      col[i] = col[j];
      col[j] = swap;
      swap = amplitude[i];
      amplitude[i] = amplitude[j];
      amplitude[j] = swap;
    end
    slices_hit = 0;
    for (int i = 0; i < parts; i++) begin
      int s;
      s = row[i] / 32;
      slices_hit[s] = 1;
      put_hit(s, next_free(s, at), row[i] % 32, col[i], at & 4095, amplitude[i]);
    end

    clouds += 1;
    cloud_hits += parts;
    cloud_sizes[parts] += 1;
    if ($countones(slices_hit) > 1)
      border_clouds += 1;
  endfunction

  // Every slice one hit a cycle in [first, last), from photons at uniform positions
  function void cloud_traffic(int first, int last);
    for (int at = first; at < last; at++) begin
      for (int s = 0; s < 8; s++) begin
        int guard;
        guard = 0;
        while (!busy(s, at) && guard < 8) begin
          guard += 1;
          place_cloud(at, s);
        end
      end
    end
  endfunction
endclass
