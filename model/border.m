-- Border protocol between two slices

const
  -- sizes
  COLUMNS: 2;
  W: 3;
  HORIZON: 5;
  MAX_HITS: 4;
  AMP_MAX: 2;

  -- thresholds of bins 0 and 1
  T0: 2;
  T1: 3;

  -- cycles from a south close to the decision in the north queue, and
  -- from a north close to the resolution of its held entry
  DEC_DELAY: 4;
  SHORT_HOLD: 0;
  HOLD: DEC_DELAY + 1 - 2 * SHORT_HOLD;

  -- a decision waits for the latest north copy that can carry its key
  LIFE: W - 1 + HOLD - DEC_DELAY;

  -- capacities
  SLOTS: 2 * W;
  FLIGHT: 2 * DEC_DELAY;
  QUEUE_DEPTH: 4;
  RING_DEPTH: HOLD + 1;

  LAST_CYCLE: HORIZON + W + DEC_DELAY + LIFE + 2;

  -- windows
  SOUTH: 0;
  NORTH: 1;
  REFERENCE: 2;

  -- decision kinds
  MINE: 0;
  YOURS: 1;
  FREE: 2;

  -- cluster results
  COUNTED: 0;
  PILEUP: 1;
  BELOW: 2;

type
  -- row 0 is module row 31 (south row 31), 1 is row 32 (north row 0),
  -- 2 is row 33 (north row 1)
  row_t: 0..2;
  col_t: 0..COLUMNS - 1;
  amp_t: 0..AMP_MAX;
  time_t: 0..LAST_CYCLE;
  cycle_t: 0..HORIZON - 1;
  view_t: 0..1;
  bin_t: 0..1;
  count_t: 0..MAX_HITS;
  slot_index: 0..SLOTS - 1;
  window_id: 0..2;
  kind_t: 0..2;
  result_t: 0..2;

  slot_t: record
    amp: array [row_t] of array [col_t] of amp_t;
    twice: boolean;
    seed_row: row_t;
    seed_col: col_t;
    seed_time: time_t;
    view: view_t;
    has_key: boolean;
    key_time: time_t;
    key_col: col_t;
    halo: array [cycle_t] of boolean;
  end;

  window_t: record
    used: array [slot_index] of boolean;
    slot: array [slot_index] of slot_t;
  end;

  outcome_t: record
    result: result_t;
    row: row_t;
    col: col_t;
    bin: bin_t;
    view: view_t;
  end;

  decision_t: record
    kind: kind_t;
    key_time: time_t;
    key_col: col_t;
    col: col_t;
    bin: bin_t;
    view: view_t;
    arrive: time_t;
  end;

  entry_t: record
    key_time: time_t;
    key_col: col_t;
    own: outcome_t;
    resolve: time_t;
  end;

  counts_t: array [view_t] of array [row_t] of array [col_t] of array [bin_t] of count_t;

var
  now: time_t;
  view: view_t;
  cuts: 0..1;
  hits: 0..MAX_HITS;
  done: boolean;
  win: array [window_id] of window_t;
  flight_used: array [0..FLIGHT - 1] of boolean;
  flight: array [0..FLIGHT - 1] of decision_t;
  queue_used: array [0..QUEUE_DEPTH - 1] of boolean;
  queue: array [0..QUEUE_DEPTH - 1] of decision_t;
  ring_used: array [0..RING_DEPTH - 1] of boolean;
  ring: array [0..RING_DEPTH - 1] of entry_t;
  counted: counts_t;
  reference: counts_t;
  three_rows: boolean;
  south_with_31: array [cycle_t] of boolean;
  north_with_33: array [cycle_t] of boolean;
  south_first: array [cycle_t] of 0..HORIZON;
  north_first: array [cycle_t] of 0..HORIZON;

-- Window

function near(a: row_t; b: col_t; r: row_t; c: col_t): boolean;
begin
  return (a + 1 >= r) & (r + 1 >= a) & (b + 1 >= c) & (c + 1 >= b);
end;

function address(r: row_t; c: col_t): 0..3 * COLUMNS;
begin
  return r * COLUMNS + c;
end;

-- highest priority open slot whose seed neighbourhood holds the pixel,
-- oldest seed first, then lower seed address; SLOTS when none
function best_slot(w: window_id; r: row_t; c: col_t): 0..SLOTS;
var
  pick: 0..SLOTS;
begin
  pick := SLOTS;
  for i: slot_index do
    if win[w].used[i] then
      if near(win[w].slot[i].seed_row, win[w].slot[i].seed_col, r, c) then
        if pick = SLOTS then
          pick := i;
        elsif win[w].slot[i].seed_time < win[w].slot[pick].seed_time then
          pick := i;
        elsif win[w].slot[i].seed_time = win[w].slot[pick].seed_time
              & address(win[w].slot[i].seed_row, win[w].slot[i].seed_col)
                < address(win[w].slot[pick].seed_row, win[w].slot[pick].seed_col) then
          pick := i;
        endif;
      endif;
    endif;
  endfor;
  return pick;
end;

procedure add_hit(w: window_id; i: slot_index; r: row_t; c: col_t; a: amp_t);
begin
  if win[w].slot[i].amp[r][c] != 0 then
    win[w].slot[i].twice := true;
  else
    win[w].slot[i].amp[r][c] := a;
  endif;

  if r = 1 then
    win[w].slot[i].halo[now] := true;
  endif;

  -- key on the first row-32 hit
  if r = 1 & !win[w].slot[i].has_key then
    win[w].slot[i].has_key := true;
    win[w].slot[i].key_time := now;
    win[w].slot[i].key_col := c;
  endif;
end;

procedure open_slot(w: window_id; r: row_t; c: col_t; a: amp_t);
var
  free_slot: 0..SLOTS;
begin
  free_slot := SLOTS;
  for i: slot_index do
    if free_slot = SLOTS & !win[w].used[i] then
      free_slot := i;
    endif;
  endfor;
  if free_slot = SLOTS then
    error "window overflow";
  endif;

  win[w].used[free_slot] := true;
  for rr: row_t do
    for cc: col_t do
      win[w].slot[free_slot].amp[rr][cc] := 0;
    endfor;
  endfor;
  for t: cycle_t do
    win[w].slot[free_slot].halo[t] := false;
  endfor;
  win[w].slot[free_slot].twice := false;
  win[w].slot[free_slot].seed_row := r;
  win[w].slot[free_slot].seed_col := c;
  win[w].slot[free_slot].seed_time := now;
  win[w].slot[free_slot].view := view;
  win[w].slot[free_slot].has_key := false;
  add_hit(w, free_slot, r, c, a);
end;

-- hit a is the lower one of a same-cycle pair, so it seeds a joint slot
procedure window_step(w: window_id;
                      has_a: boolean; a_row: row_t; a_col: col_t; a_amp: amp_t;
                      has_b: boolean; b_row: row_t; b_col: col_t; b_amp: amp_t);
var
  match_a: 0..SLOTS;
  match_b: 0..SLOTS;
begin
  match_a := SLOTS;
  match_b := SLOTS;
  if has_a then
    match_a := best_slot(w, a_row, a_col);
  endif;
  if has_b then
    match_b := best_slot(w, b_row, b_col);
  endif;

  -- join open slots
  if has_a & match_a != SLOTS then
    add_hit(w, match_a, a_row, a_col, a_amp);
  endif;
  if has_b & match_b != SLOTS then
    add_hit(w, match_b, b_row, b_col, b_amp);
  endif;

  -- open new slots
  if has_a & match_a = SLOTS & has_b & match_b = SLOTS
     & near(a_row, a_col, b_row, b_col) then
    open_slot(w, a_row, a_col, a_amp);
    add_hit(w, best_slot(w, a_row, a_col), b_row, b_col, b_amp);
  else
    if has_a & match_a = SLOTS then
      open_slot(w, a_row, a_col, a_amp);
    endif;
    if has_b & match_b = SLOTS then
      open_slot(w, b_row, b_col, b_amp);
    endif;
  endif;
end;

-- Close stage

function evaluate(s: slot_t): outcome_t;
var
  o: outcome_t;
  charge: 0..4 * AMP_MAX * COLUMNS;
  low_row: row_t;
  high_row: row_t;
  low_col: col_t;
  high_col: col_t;
  top: amp_t;
begin
  charge := 0;
  top := 0;
  low_row := 2;
  high_row := 0;
  low_col := COLUMNS - 1;
  high_col := 0;
  o.view := s.view;

  -- winner is the largest amplitude, ties to the lower address
  for r: row_t do
    for c: col_t do
      if s.amp[r][c] != 0 then
        charge := charge + s.amp[r][c];
        if r < low_row then low_row := r; endif;
        if r > high_row then high_row := r; endif;
        if c < low_col then low_col := c; endif;
        if c > high_col then high_col := c; endif;
        if s.amp[r][c] > top then
          top := s.amp[r][c];
          o.row := r;
          o.col := c;
        endif;
      endif;
    endfor;
  endfor;

  if s.twice | high_row > low_row + 1 | high_col > low_col + 1 then
    o.result := PILEUP;
  elsif charge < T0 then
    o.result := BELOW;
  else
    o.result := COUNTED;
    if charge >= T1 then
      o.bin := 1;
    else
      o.bin := 0;
    endif;
  endif;
  return o;
end;

procedure count(o: outcome_t);
begin
  if o.result = COUNTED then
    if counted[o.view][o.row][o.col][o.bin] = MAX_HITS then
      error "count range";
    endif;
    counted[o.view][o.row][o.col][o.bin] := counted[o.view][o.row][o.col][o.bin] + 1;
  endif;
end;

function has_row(s: slot_t; r: row_t): boolean;
begin
  for c: col_t do
    if s.amp[r][c] != 0 then
      return true;
    endif;
  endfor;
  return false;
end;

-- South slice is the authority for every cluster holding a halo hit
procedure close_south(s: slot_t);
var
  o: outcome_t;
  d: decision_t;
  lane: 0..FLIGHT;
begin
  o := evaluate(s);
  if !s.has_key then
    count(o);
    return;
  endif;

  d.key_time := s.key_time;
  d.key_col := s.key_col;
  d.view := s.view;
  d.arrive := now + DEC_DELAY;
  if !has_row(s, 0) then
    d.kind := FREE;
  elsif o.result != COUNTED then
    d.kind := MINE;
  elsif o.row = 0 then
    d.kind := MINE;
    count(o);
  else
    d.kind := YOURS;
    d.col := o.col;
    d.bin := o.bin;
  endif;

  -- send north
  lane := FLIGHT;
  for i: 0..FLIGHT - 1 do
    if lane = FLIGHT & !flight_used[i] then
      lane := i;
    endif;
  endfor;
  if lane = FLIGHT then
    error "decision channel overflow";
  endif;
  flight_used[lane] := true;
  flight[lane] := d;
end;

-- North slice holds clusters whose hits all lie in its row 0
procedure close_north(s: slot_t);
var
  o: outcome_t;
  place: 0..RING_DEPTH;
begin
  o := evaluate(s);
  if has_row(s, 2) | !has_row(s, 1) then
    count(o);
    return;
  endif;

  place := RING_DEPTH;
  for i: 0..RING_DEPTH - 1 do
    if place = RING_DEPTH & !ring_used[i] then
      place := i;
    endif;
  endfor;
  if place = RING_DEPTH then
    error "pending ring overflow";
  endif;
  ring_used[place] := true;
  ring[place].key_time := s.key_time;
  ring[place].key_col := s.key_col;
  ring[place].own := o;
  ring[place].resolve := now + HOLD;
end;

procedure close_reference(s: slot_t);
var
  o: outcome_t;
begin
  o := evaluate(s);
  if o.result = COUNTED then
    reference[o.view][o.row][o.col][o.bin] := reference[o.view][o.row][o.col][o.bin] + 1;
  endif;
end;

-- Note a row-32 hit that is clustered with row 31 in the south and with
-- row 33 in the north, and the first row-32 hit of its cluster on either
-- side, to tell whether both sides group row 32 alike
procedure note_rows(w: window_id; s: slot_t);
begin
  for t: cycle_t do
    if s.halo[t] then
      if w = SOUTH then
        south_first[t] := s.key_time;
        if has_row(s, 0) then
          south_with_31[t] := true;
        endif;
      endif;
      if w = NORTH then
        north_first[t] := s.key_time;
        if has_row(s, 2) then
          north_with_33[t] := true;
        endif;
      endif;
      if south_with_31[t] & north_with_33[t] then
        three_rows := true;
      endif;
    endif;
  endfor;
end;

procedure close_slots(w: window_id);
begin
  for i: slot_index do
    if win[w].used[i] then
      if win[w].slot[i].seed_time + W = now then
        note_rows(w, win[w].slot[i]);
        if w = SOUTH then
          close_south(win[w].slot[i]);
        elsif w = NORTH then
          close_north(win[w].slot[i]);
        else
          close_reference(win[w].slot[i]);
        endif;
        win[w].used[i] := false;
        undefine win[w].slot[i];
      endif;
    endif;
  endfor;
end;

-- Decision queue and pending ring

function south_owes(key_time: time_t; key_col: col_t): boolean;
begin
  for i: slot_index do
    if win[SOUTH].used[i] then
      if win[SOUTH].slot[i].has_key
         & win[SOUTH].slot[i].key_time = key_time
         & win[SOUTH].slot[i].key_col = key_col then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..FLIGHT - 1 do
    if flight_used[i] then
      if flight[i].key_time = key_time & flight[i].key_col = key_col then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function north_holds(key_time: time_t; key_col: col_t): boolean;
begin
  for i: slot_index do
    if win[NORTH].used[i] then
      if win[NORTH].slot[i].has_key
         & win[NORTH].slot[i].key_time = key_time
         & win[NORTH].slot[i].key_col = key_col then
        return true;
      endif;
    endif;
  endfor;
  for i: 0..RING_DEPTH - 1 do
    if ring_used[i] then
      if ring[i].key_time = key_time & ring[i].key_col = key_col then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure count_decision(d: decision_t);
var
  o: outcome_t;
begin
  o.result := COUNTED;
  o.row := 1;
  o.col := d.col;
  o.bin := d.bin;
  o.view := d.view;
  count(o);
end;

procedure north_step();
var
  place: 0..QUEUE_DEPTH;
  found: 0..QUEUE_DEPTH;
begin
  -- take arriving decisions
  for f: 0..FLIGHT - 1 do
    if flight_used[f] then
      if flight[f].arrive = now then
        place := QUEUE_DEPTH;
        for q: 0..QUEUE_DEPTH - 1 do
          if queue_used[q] then
            if queue[q].key_time = flight[f].key_time & queue[q].key_col = flight[f].key_col then
              error "second decision with one key";
            endif;
          elsif place = QUEUE_DEPTH then
            place := q;
          endif;
        endfor;
        if place = QUEUE_DEPTH then
          error "decision queue overflow";
        endif;
        queue_used[place] := true;
        queue[place] := flight[f];
        flight_used[f] := false;
        undefine flight[f];
      endif;
    endif;
  endfor;

  -- resolve held entries
  for e: 0..RING_DEPTH - 1 do
    if ring_used[e] then
      if ring[e].resolve = now then
        found := QUEUE_DEPTH;
        for q: 0..QUEUE_DEPTH - 1 do
          if queue_used[q] then
            if queue[q].key_time = ring[e].key_time & queue[q].key_col = ring[e].key_col then
              found := q;
            endif;
          endif;
        endfor;

        if found = QUEUE_DEPTH then
          if south_owes(ring[e].key_time, ring[e].key_col) then
            error "entry resolved before its decision";
          endif;
          count(ring[e].own);
        else
          if queue[found].kind = YOURS then
            count_decision(queue[found]);
          elsif queue[found].kind = FREE then
            if queue[found].view != ring[e].own.view then
              error "free decision of another view";
            endif;
            count(ring[e].own);
          endif;
          queue_used[found] := false;
          undefine queue[found];
        endif;
        ring_used[e] := false;
        undefine ring[e];
      endif;
    endif;
  endfor;

  -- retire unmatched decisions
  for q: 0..QUEUE_DEPTH - 1 do
    if queue_used[q] then
      if queue[q].arrive + LIFE = now then
        if north_holds(queue[q].key_time, queue[q].key_col) then
          error "decision retired before its entry";
        endif;
        if queue[q].kind = YOURS then
          count_decision(queue[q]);
        endif;
        queue_used[q] := false;
        undefine queue[q];
      endif;
    endif;
  endfor;
end;

function idle(): boolean;
begin
  for w: window_id do
    for i: slot_index do
      if win[w].used[i] then
        return false;
      endif;
    endfor;
  endfor;
  for i: 0..FLIGHT - 1 do
    if flight_used[i] then return false; endif;
  endfor;
  for i: 0..QUEUE_DEPTH - 1 do
    if queue_used[i] then return false; endif;
  endfor;
  for i: 0..RING_DEPTH - 1 do
    if ring_used[i] then return false; endif;
  endfor;
  return true;
end;

-- One cycle. South hit code 0 is no hit, else column and amplitude in
-- row 31. North hit code 0 is no hit, else row (32 or 33), column and
-- amplitude.
procedure cycle(s_hit: 0..COLUMNS * AMP_MAX; n_hit: 0..2 * COLUMNS * AMP_MAX; cut: boolean);
var
  s_col: col_t;
  s_amp: amp_t;
  n_row: row_t;
  n_col: col_t;
  n_amp: amp_t;
begin
  if cut then
    view := 1 - view;
    cuts := cuts + 1;
  endif;

  -- decode the hits
  s_col := 0;
  s_amp := 0;
  n_row := 1;
  n_col := 0;
  n_amp := 0;
  if s_hit != 0 then
    s_col := (s_hit - 1) / AMP_MAX;
    s_amp := (s_hit - 1) % AMP_MAX + 1;
    hits := hits + 1;
  endif;
  if n_hit != 0 then
    n_row := (n_hit - 1) / (COLUMNS * AMP_MAX) + 1;
    n_col := ((n_hit - 1) / AMP_MAX) % COLUMNS;
    n_amp := (n_hit - 1) % AMP_MAX + 1;
    hits := hits + 1;
  endif;

  -- close stage in all three windows, then the north side
  close_slots(SOUTH);
  north_step();
  close_slots(NORTH);
  close_slots(REFERENCE);

  -- hits of this cycle; the south sees row 32 as a halo hit
  window_step(SOUTH, s_hit != 0, 0, s_col, s_amp, n_hit != 0 & n_row = 1, n_row, n_col, n_amp);
  window_step(NORTH, false, 0, 0, 0, n_hit != 0, n_row, n_col, n_amp);
  window_step(REFERENCE, s_hit != 0, 0, s_col, s_amp, n_hit != 0, n_row, n_col, n_amp);

  now := now + 1;
  if now >= HORIZON & idle() then
    done := true;
  endif;
end;

startstate
begin
  now := 0;
  view := 0;
  cuts := 0;
  hits := 0;
  done := false;
  three_rows := false;
  for t: cycle_t do
    south_with_31[t] := false;
    north_with_33[t] := false;
    south_first[t] := HORIZON;
    north_first[t] := HORIZON;
  endfor;
  for w: window_id do
    for i: slot_index do
      win[w].used[i] := false;
      undefine win[w].slot[i];
    endfor;
  endfor;
  for i: 0..FLIGHT - 1 do
    flight_used[i] := false;
    undefine flight[i];
  endfor;
  for i: 0..QUEUE_DEPTH - 1 do
    queue_used[i] := false;
    undefine queue[i];
  endfor;
  for i: 0..RING_DEPTH - 1 do
    ring_used[i] := false;
    undefine ring[i];
  endfor;
  for v: view_t do
    for r: row_t do
      for c: col_t do
        for b: bin_t do
          counted[v][r][c][b] := 0;
          reference[v][r][c][b] := 0;
        endfor;
      endfor;
    endfor;
  endfor;
end;

ruleset s_hit: 0..COLUMNS * AMP_MAX; n_hit: 0..2 * COLUMNS * AMP_MAX; cut: boolean do
  rule "hits"
    !done & now < HORIZON
    & hits + (s_hit != 0 ? 1 : 0) + (n_hit != 0 ? 1 : 0) <= MAX_HITS
    & (!cut | cuts = 0)
  ==>
  begin
    cycle(s_hit, n_hit, cut);
  endrule;
endruleset;

rule "drain"
  !done & now >= HORIZON
==>
begin
  cycle(0, 0, false);
endrule;

invariant "every cluster is counted as in one slice"
  done -> counted = reference | three_rows | south_first != north_first;

invariant "drained within the bound"
  done | now < LAST_CYCLE;
