-- Count unit of one slice

const
  -- design
  WINDOW: 16;
  LAST_POP: 30;
  LANE_DELAY: WINDOW + 4;
  DECISION_DELAY: WINDOW + 8;
  RESOLVE_DELAY: WINDOW + 9;
  URGENT_DEPTH: 8;
  LANE_DEPTH: 12;
  INPUT_DELAY: 9;
  DRAIN_LAG: 48;
  FORWARD_WRITE: true;
  FORWARD_LAST: true;

  -- stepping B: overflow store, taken store first
  STEPPING_B: false;
  STORE_DEPTH: 16;
  OLD_VIEW_FIRST: true;
  FREE_ON_WRITE: true;

  -- late exit: a queue entry is due at margin LEAVE_MARGIN or less and
  -- leaves for the store at the end of that cycle. OFFER_BEHIND offers the
  -- pick the first entry that is not due instead of the head.
  LEAVE_MARGIN: 0;
  OFFER_BEHIND: true;

  -- fixes under study
  MARGIN: 0;
  DUAL_ISSUE: false;
  DISCARD_LATE: false;

  -- traffic and sizes
  LATENESS: WINDOW - 1;
  OWN_LANE: true;
  BORDER_LANE: true;
  VIEWS: true;
  PIXELS: 2;
  BINS: 1;
  MACROS: 1;
  URGENT_CODES: PIXELS * BINS;
  SATURATE: 3;
  MAX_REQUESTS: 3;
  MAX_CUTS: 2;
  MAX_RESTARTS: 1;

  -- a view lasts PERIOD cycles, or any number from PERIOD on
  FREE_CUTS: false;

  -- most requests a burst may lose, or -1 to make the first drop an error
  LOSS_LIMIT: -1;

  -- sizes that must not be reached, or 0 for no limit: store occupancy,
  -- store entries not yet taken, urgent and lane queue entries
  PEAK_LIMIT: 0;
  BACKLOG_LIMIT: 0;
  URGENT_LIMIT: 0;
  LANE_LIMIT: 0;

  -- cycle after the cut from which no old-view write may come, or 0
  OLD_WRITE_LIMIT: 0;

  -- derived timing, in cycles of the count unit
  SEED_LAG: LANE_DELAY - MARGIN;
  DECISION_WAIT: DECISION_DELAY - LANE_DELAY;
  RESOLVE_WAIT: RESOLVE_DELAY - LANE_DELAY;
  LANE_SLACK: LAST_POP - LANE_DELAY + MARGIN;
  DECISION_SLACK: LAST_POP - DECISION_DELAY + MARGIN;
  RESOLVE_SLACK: LAST_POP - RESOLVE_DELAY + MARGIN;
  VIEW_AGE: SEED_LAG + INPUT_DELAY;
  PERIOD: DRAIN_LAG + 2 * PIXELS + 2;
  LATE: -1;
  ISSUE: DUAL_ISSUE ? 2 : 1;
  CODES: PIXELS * BINS;
  LOSS_TOP: LOSS_LIMIT < 0 ? 0 : LOSS_LIMIT + 1;
  REQUEST_TOP: MAX_REQUESTS > 0 ? MAX_REQUESTS : 1;
  STORE_TOP: STEPPING_B ? STORE_DEPTH : 1;
  TAKE_LEAD: 3;

type
  pixel_t: 0..PIXELS - 1;
  bin_t: 0..BINS - 1;
  bank_t: 0..1;
  value_t: 0..SATURATE;
  slack_t: LATE..LANE_SLACK;
  code_t: 0..CODES;
  issue_t: 0..ISSUE - 1;
  issue_flags_t: array [issue_t] of boolean;
  profile_t: 0..LATENESS;
  owed_t: array [profile_t] of profile_t;

  count_t: record
    pixel: pixel_t;
    bin: bin_t;
    bank: bank_t;
  end;

  request_t: record
    count: count_t;
    slack: slack_t;
  end;

  stage_t: record
    valid: boolean;
    count: count_t;
    value: value_t;
  end;

var
  -- count banks and the increments each count must hold
  memory: array [bank_t] of array [pixel_t] of array [bin_t] of value_t;
  expected: array [bank_t] of array [pixel_t] of array [bin_t] of 0..REQUEST_TOP;

  -- control
  running: boolean;
  clearing: boolean;
  clear_pixel: pixel_t;
  bank: bank_t;
  old_view_closed: boolean;
  since_cut: 0..PERIOD;
  cuts: 0..MAX_CUTS;
  views: 0..MAX_CUTS;
  restarts: 0..MAX_RESTARTS;
  requests: 0..REQUEST_TOP;
  burst_drops: 0..LOSS_TOP;

  -- requests on their way to the queues, yours decisions and resolutions
  decision_count: array [0..DECISION_WAIT - 1] of 0..2;
  decision_line: array [0..DECISION_WAIT - 1] of array [0..1] of count_t;
  resolve_valid: array [0..RESOLVE_WAIT - 1] of boolean;
  resolve_line: array [0..RESOLVE_WAIT - 1] of count_t;

  -- own hits still owed to decisions and border clusters, as the least
  -- spare cycles of each entry and every later one
  owed_length: 0..LATENESS + 1;
  owed: owed_t;

  -- urgent and lane queues, head first
  urgent_length: 0..URGENT_DEPTH;
  urgent: array [0..URGENT_DEPTH - 1] of request_t;
  lane_length: 0..LANE_DEPTH;
  lane: array [0..LANE_DEPTH - 1] of request_t;

  -- head register, read, write and the write of the cycle before
  head_valid: array [issue_t] of boolean;
  head: array [issue_t] of request_t;
  read_stage: array [issue_t] of stage_t;
  write_stage: array [issue_t] of stage_t;
  last_stage: array [issue_t] of stage_t;

  -- overflow store, oldest first: the first store_taken entries are in
  -- flight, each until its write is accepted
  store_length: 0..STORE_TOP;
  store_taken: 0..TAKE_LEAD;
  store: array [0..STORE_TOP - 1] of count_t;
  head_stored: boolean;
  read_stored: boolean;
  write_stored: boolean;
  store_peak: 0..STORE_TOP;

  -- drain of the bank that is not counting
  draining: boolean;
  drain_bank: bank_t;
  drain_step: 0..2 * PIXELS - 1;

-- Helpers

function saturated(n: 0..REQUEST_TOP): value_t;
begin
  if n > SATURATE then
    return SATURATE;
  endif;
  return n;
end;

function macro(c: count_t): 0..MACROS - 1;
begin
  return (c.pixel * BINS + c.bin) % MACROS;
end;

function same_count(a: count_t; b: count_t): boolean;
begin
  return a.pixel = b.pixel & a.bin = b.bin & a.bank = b.bank;
end;

function request_count(code: code_t; view: bank_t): count_t;
var
  c: count_t;
begin
  c.pixel := (code - 1) / BINS;
  c.bin := (code - 1) % BINS;
  c.bank := view;
  return c;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.count;
  undefine s.value;
end;

procedure flush();
begin
  for i: 0..URGENT_DEPTH - 1 do
    undefine urgent[i];
  endfor;
  urgent_length := 0;
  for i: 0..LANE_DEPTH - 1 do
    undefine lane[i];
  endfor;
  lane_length := 0;
  for i: issue_t do
    head_valid[i] := false;
    undefine head[i];
    clear_stage(read_stage[i]);
    clear_stage(write_stage[i]);
    clear_stage(last_stage[i]);
  endfor;
  for i: 0..DECISION_WAIT - 1 do
    decision_count[i] := 0;
    undefine decision_line[i];
  endfor;
  for i: 0..RESOLVE_WAIT - 1 do
    resolve_valid[i] := false;
    undefine resolve_line[i];
  endfor;
  owed_length := 0;
  undefine owed;
  burst_drops := 0;
  for i: 0..STORE_TOP - 1 do
    undefine store[i];
  endfor;
  store_length := 0;
  store_taken := 0;
  head_stored := false;
  read_stored := false;
  write_stored := false;
end;

procedure stop_drain();
begin
  draining := false;
  undefine drain_bank;
  undefine drain_step;
end;

procedure drop(cause: 0..4);
begin
  if LOSS_LIMIT < 0 then
    if cause = 0 then
      error "count request dropped, its queue was full";
    elsif cause = 1 then
      error "count request dropped, late at the head register";
    elsif cause = 2 then
      error "count request dropped, late in its queue";
    elsif cause = 3 then
      error "count request dropped, the store was full";
    else
      error "count increment dropped, still in the store when its bank began to drain";
    endif;
  endif;
  if burst_drops < LOSS_TOP then
    burst_drops := burst_drops + 1;
  endif;
end;

-- Own hits owed. An entry is a decision or border cluster still waiting
-- for the own hit that pays for it, which must arrive within LATENESS
-- cycles of its seed. Entries are paid oldest first, one own hit a cycle,
-- and each keeps the least spare cycles of itself and every later entry,
-- which is all that decides whether later seeds still fit.

procedure owe(var list: owed_t; var length: 0..LATENESS + 1; spare: -LATENESS - 2..LATENESS; var legal: boolean);
begin
  if spare < 0 | length > LATENESS then
    legal := false;
    return;
  endif;
  for i: profile_t do
    if i < length then
      if list[i] > spare then
        list[i] := spare;
      endif;
    endif;
  endfor;
  list[length] := spare;
  length := length + 1;
end;

-- The own hit of the seed cycle belongs to an own or held cluster when the
-- cycle has one, and else pays the oldest entry. A border cluster needs an
-- own hit after its seed.
procedure settle(var list: owed_t; var length: 0..LATENESS + 1; point: boolean; border: boolean; yours: 0..2; var legal: boolean);
begin
  legal := true;
  for k: 1..2 do
    if k <= yours & legal then
      owe(list, length, LATENESS - length, legal);
    endif;
  endfor;
  if !legal then
    return;
  endif;
  if point then
    if length > 0 & list[0] < 1 then
      legal := false;
      return;
    endif;
    for i: profile_t do
      if i < length then
        list[i] := list[i] - 1;
      endif;
    endfor;
  elsif length > 0 then
    for i: 0..LATENESS - 1 do
      if i + 1 < length then
        list[i] := list[i + 1];
      endif;
    endfor;
    length := length - 1;
    undefine list[length];
  endif;
  if border then
    owe(list, length, LATENESS - 1 - length, legal);
  endif;
end;

function seed_legal(point: boolean; border: boolean; yours: 0..2): boolean;
var
  list: owed_t;
  length: 0..LATENESS + 1;
  legal: boolean;
begin
  list := owed;
  length := owed_length;
  settle(list, length, point, border, yours, legal);
  return legal;
end;

-- Queues

procedure push_urgent(c: count_t; slack: slack_t);
begin
  if urgent_length = URGENT_DEPTH then
    drop(0);
  else
    urgent[urgent_length].count := c;
    urgent[urgent_length].slack := slack;
    urgent_length := urgent_length + 1;
  endif;
end;

procedure push_lane(c: count_t);
begin
  if lane_length = LANE_DEPTH then
    drop(0);
  else
    lane[lane_length].count := c;
    lane[lane_length].slack := LANE_SLACK;
    lane_length := lane_length + 1;
  endif;
end;

procedure remove_urgent(k: 0..2);
begin
  for i: 0..URGENT_DEPTH - 2 do
    if i >= k & i + 1 < urgent_length then
      urgent[i] := urgent[i + 1];
    endif;
  endfor;
  urgent_length := urgent_length - 1;
  undefine urgent[urgent_length];
end;

procedure remove_lane(k: 0..2);
begin
  for i: 0..LANE_DEPTH - 2 do
    if i >= k & i + 1 < lane_length then
      lane[i] := lane[i + 1];
    endif;
  endfor;
  lane_length := lane_length - 1;
  undefine lane[lane_length];
end;

procedure pop_urgent();
begin
  remove_urgent(0);
end;

procedure pop_lane();
begin
  remove_lane(0);
end;

-- The urgent head goes first when its last cycle is not later
function urgent_first(): boolean;
begin
  if urgent_length = 0 then
    return false;
  endif;
  if lane_length = 0 then
    return true;
  endif;
  return urgent[0].slack <= lane[0].slack;
end;

-- Take the earlier request into head register i
procedure pick(i: issue_t);
begin
  if urgent_first() then
    head_valid[i] := true;
    head[i] := urgent[0];
    pop_urgent();
  elsif lane_length > 0 then
    head_valid[i] := true;
    head[i] := lane[0];
    pop_lane();
  else
    head_valid[i] := false;
    undefine head[i];
  endif;
end;

-- Second request of a cycle, taken only when it reads another macro
procedure pick_second();
var
  second: request_t;
begin
  head_valid[1] := false;
  undefine head[1];
  if head_valid[0] & (urgent_length > 0 | lane_length > 0) then
    if urgent_first() then
      second := urgent[0];
    else
      second := lane[0];
    endif;
    if macro(second.count) != macro(head[0].count) then
      pick(1);
    endif;
  endif;
end;

procedure age(var r: request_t);
begin
  if r.slack > LATE then
    r.slack := r.slack - 1;
  endif;
end;

-- Overflow store

function occupancy(): 0..STORE_TOP;
begin
  if FREE_ON_WRITE then
    return store_length;
  endif;
  return store_length - store_taken;
end;

procedure store_push(c: count_t);
begin
  if occupancy() = STORE_DEPTH then
    drop(3);
  else
    store[store_length] := c;
    store_length := store_length + 1;
  endif;
end;

-- Remove entry 0, once its write has been issued or refused, or at the drain
procedure retire_stored();
begin
  for i: 0..STORE_TOP - 1 do
    if i + 1 < store_length then
      store[i] := store[i + 1];
    endif;
  endfor;
  store_length := store_length - 1;
  undefine store[store_length];
end;

-- The bank of the view before the cut no longer takes writes
function drain_begun(): boolean;
begin
  return old_view_closed | since_cut = DRAIN_LAG & views > 0;
end;

-- An entry of the old view is taken only while its write, 3 cycles later,
-- still lands before the drain
function may_take(c: count_t): boolean;
begin
  if c.bank = bank then
    return true;
  endif;
  return !old_view_closed & since_cut + TAKE_LEAD < DRAIN_LAG;
end;

-- Move what is due this cycle from a queue into the store, at most two
-- entries of one queue
procedure leave_urgent();
var
  due: 0..2;
begin
  due := 0;
  while urgent_length > 0 & urgent[0].slack <= LEAVE_MARGIN do
    if due = 2 then
      error "a third entry of one queue is due";
    endif;
    store_push(urgent[0].count);
    pop_urgent();
    due := due + 1;
  endwhile;
end;

procedure leave_lane();
var
  due: 0..2;
begin
  due := 0;
  while lane_length > 0 & lane[0].slack <= LEAVE_MARGIN do
    if due = 2 then
      error "a third entry of one queue is due";
    endif;
    store_push(lane[0].count);
    pop_lane();
    due := due + 1;
  endwhile;
end;

-- Find the entry a queue offers: the head, or behind the entries that
-- leave late this cycle
function urgent_offer(): 0..2;
var
  k: 0..2;
begin
  k := 0;
  if OFFER_BEHIND then
    while k < 2 & k < urgent_length & urgent[k].slack <= LEAVE_MARGIN do
      k := k + 1;
    endwhile;
  endif;
  return k;
end;

function lane_offer(): 0..2;
var
  k: 0..2;
begin
  k := 0;
  if OFFER_BEHIND then
    while k < 2 & k < lane_length & lane[k].slack <= LEAVE_MARGIN do
      k := k + 1;
    endwhile;
  endif;
  return k;
end;

-- Take the first store entry not yet taken, else the ready offered entry
-- with the earlier last cycle
procedure pick_stored();
var
  urgent_index: 0..2;
  lane_index: 0..2;
  urgent_ready: boolean;
  lane_ready: boolean;
  take_store: boolean;
  from_urgent: boolean;
  queued: count_t;
begin
  urgent_index := urgent_offer();
  lane_index := lane_offer();
  urgent_ready := urgent_index < urgent_length & urgent[urgent_index].slack >= 1;
  lane_ready := lane_index < lane_length & lane[lane_index].slack >= 1;
  if urgent_ready & lane_ready then
    if !OLD_VIEW_FIRST & urgent[urgent_index].count.bank != lane[lane_index].count.bank then
      from_urgent := urgent[urgent_index].count.bank = bank;
    else
      from_urgent := urgent[urgent_index].slack <= lane[lane_index].slack;
    endif;
  else
    from_urgent := urgent_ready;
  endif;

  take_store := false;
  if store_taken < store_length then
    take_store := may_take(store[store_taken]);
  endif;

  -- seeded bug: the new view first at the cut
  if take_store & !OLD_VIEW_FIRST & (urgent_ready | lane_ready) then
    queued := from_urgent ? urgent[urgent_index].count : lane[lane_index].count;
    if queued.bank = bank & store[store_taken].bank != bank then
      take_store := false;
    endif;
  endif;

  head_stored := take_store;
  if take_store then
    head_valid[0] := true;
    head[0].count := store[store_taken];
    head[0].slack := LATE;
    store_taken := store_taken + 1;
  elsif from_urgent then
    head_valid[0] := true;
    head[0] := urgent[urgent_index];
    remove_urgent(urgent_index);
  elsif lane_ready then
    head_valid[0] := true;
    head[0] := lane[lane_index];
    remove_lane(lane_index);
  else
    head_valid[0] := false;
    undefine head[0];
  endif;
end;

-- Read, increment and write the counts of the issued requests
procedure count_pipeline(issue: issue_flags_t);
var
  base: value_t;
  matched: boolean;
  next_write: array [issue_t] of stage_t;
  next_read: array [issue_t] of stage_t;
  writing: issue_flags_t;
begin
  -- refuse writes into a bank whose drain has begun
  for i: issue_t do
    writing[i] := write_stage[i].valid & !clearing
      & !(write_stage[i].count.bank != bank & (old_view_closed | since_cut = DRAIN_LAG & views > 0));
  endfor;

  -- increment, forwarding a matching write of this cycle or the last
  for i: issue_t do
    clear_stage(next_write[i]);
    if read_stage[i].valid then
      base := read_stage[i].value;
      matched := false;
      for j: issue_t do
        if FORWARD_WRITE & writing[j] & !matched then
          if same_count(write_stage[j].count, read_stage[i].count) then
            base := write_stage[j].value;
            matched := true;
          endif;
        endif;
      endfor;
      for j: issue_t do
        if FORWARD_LAST & last_stage[j].valid & !matched then
          if same_count(last_stage[j].count, read_stage[i].count) then
            base := last_stage[j].value;
            matched := true;
          endif;
        endif;
      endfor;
      if base < SATURATE then
        base := base + 1;
      endif;
      next_write[i].valid := true;
      next_write[i].count := read_stage[i].count;
      next_write[i].value := base;
    endif;
  endfor;

  -- read the bank for every issued request, before this cycle's writes
  for i: issue_t do
    clear_stage(next_read[i]);
    if issue[i] then
      next_read[i].valid := true;
      next_read[i].count := head[i].count;
      next_read[i].value := memory[head[i].count.bank][head[i].count.pixel][head[i].count.bin];
    endif;
  endfor;

  -- write the counts
  for i: issue_t do
    if write_stage[i].valid & !writing[i] then
      if LOSS_LIMIT < 0 then
        error "count write refused, its bank began to drain";
      endif;
    endif;
    if writing[i] then
      if OLD_WRITE_LIMIT > 0 & views > 0 & write_stage[i].count.bank != bank & since_cut >= OLD_WRITE_LIMIT then
        error "an old-view write comes at its limit after the cut";
      endif;
      memory[write_stage[i].count.bank][write_stage[i].count.pixel][write_stage[i].count.bin] := write_stage[i].value;
    endif;
  endfor;
  if write_stored then
    store_taken := store_taken - 1;
    retire_stored();
  endif;

  -- move the pipeline on
  for i: issue_t do
    if writing[i] then
      last_stage[i] := write_stage[i];
    else
      clear_stage(last_stage[i]);
    endif;
    write_stage[i] := next_write[i];
    read_stage[i] := next_read[i];
  endfor;
  write_stored := read_stored;
  read_stored := issue[0] & head_stored;
end;

-- One cycle. Codes are 0 for no request, else pixel and bin. The own and
-- border codes are lane requests of this cycle, the decision and resolve
-- codes enter their lines and reach the urgent queue later. All four
-- belong to seeds that entered the window SEED_LAG cycles ago.
procedure cycle(own: code_t; border: code_t; decision0: code_t; decision1: code_t; resolve: code_t; cut: boolean);
var
  issue: issue_flags_t;
  view: bank_t;
  yours: 0..2;
  c: count_t;
  legal: boolean;
begin
  -- start a new burst when nothing waits
  if urgent_length = 0 & lane_length = 0 & !head_valid[0] & !head_valid[ISSUE - 1] then
    burst_drops := 0;
  endif;

  -- issue or drop the head registers
  for i: issue_t do
    issue[i] := false;
    if head_valid[i] then
      if head[i].slack < 0 & !head_stored then
        drop(1);
      else
        issue[i] := true;
      endif;
    endif;
  endfor;

  if VIEWS then
    count_pipeline(issue);
  elsif STEPPING_B then
    if write_stored then
      store_taken := store_taken - 1;
      retire_stored();
    endif;
    write_stored := read_stored;
    read_stored := issue[0] & head_stored;
  endif;

  -- drop an old-view entry that the drain found in the store
  if STEPPING_B & store_length > 0 & store_taken = 0 then
    if store[0].bank != bank & drain_begun() then
      drop(4);
      retire_stored();
    endif;
  endif;

  -- drop what is already late, then fill the head registers
  if DISCARD_LATE then
    while urgent_length > 0 & urgent[0].slack <= 0 do
      drop(2);
      pop_urgent();
    endwhile;
    while lane_length > 0 & lane[0].slack <= 0 do
      drop(2);
      pop_lane();
    endwhile;
  endif;
  if STEPPING_B then
    pick_stored();
    leave_urgent();
    leave_lane();
    if occupancy() > store_peak then
      store_peak := occupancy();
    endif;
  else
    pick(0);
  endif;
  if DUAL_ISSUE then
    pick_second();
  endif;

  -- push resolutions and decisions that reach the urgent queue
  if resolve_valid[0] then
    push_urgent(resolve_line[0], RESOLVE_SLACK);
  endif;
  for k: 0..1 do
    if k < decision_count[0] then
      push_urgent(decision_line[0][k], DECISION_SLACK);
    endif;
  endfor;

  -- take the view of this cycle's seeds
  if since_cut >= VIEW_AGE then
    view := bank;
  elsif since_cut = 0 then
    view := bank;
  else
    view := 1 - bank;
  endif;

  -- push the own and border lanes
  if own != 0 then
    c := request_count(own, view);
    push_lane(c);
  endif;
  if border != 0 then
    c := request_count(border, view);
    push_lane(c);
  endif;

  -- age every waiting request
  for i: 0..URGENT_DEPTH - 1 do
    if i < urgent_length then
      age(urgent[i]);
    endif;
  endfor;
  for i: 0..LANE_DEPTH - 1 do
    if i < lane_length then
      age(lane[i]);
    endif;
  endfor;
  for i: issue_t do
    if head_valid[i] then
      age(head[i]);
    endif;
  endfor;

  -- shift the decision and resolution lines
  for i: 0..DECISION_WAIT - 2 do
    decision_count[i] := decision_count[i + 1];
    decision_line[i] := decision_line[i + 1];
  endfor;
  for i: 0..RESOLVE_WAIT - 2 do
    resolve_valid[i] := resolve_valid[i + 1];
    resolve_line[i] := resolve_line[i + 1];
  endfor;
  yours := (decision0 != 0 ? 1 : 0) + (decision1 != 0 ? 1 : 0);
  decision_count[DECISION_WAIT - 1] := yours;
  undefine decision_line[DECISION_WAIT - 1];
  if decision0 != 0 then
    decision_line[DECISION_WAIT - 1][0] := request_count(decision0, view);
  endif;
  if decision1 != 0 then
    decision_line[DECISION_WAIT - 1][1] := request_count(decision1, view);
  endif;
  resolve_valid[RESOLVE_WAIT - 1] := resolve != 0;
  undefine resolve_line[RESOLVE_WAIT - 1];
  if resolve != 0 then
    resolve_line[RESOLVE_WAIT - 1] := request_count(resolve, view);
  endif;

  -- pay the own hits of the seed cycle
  settle(owed, owed_length, own != 0 | resolve != 0, border != 0, yours, legal);
  assert legal "seed cycle within the own hits";

  -- note the increments each count must hold
  if VIEWS then
    if own != 0 then
      c := request_count(own, view);
      expected[c.bank][c.pixel][c.bin] := expected[c.bank][c.pixel][c.bin] + 1;
    endif;
    if border != 0 then
      c := request_count(border, view);
      expected[c.bank][c.pixel][c.bin] := expected[c.bank][c.pixel][c.bin] + 1;
    endif;
    if decision0 != 0 then
      c := request_count(decision0, view);
      expected[c.bank][c.pixel][c.bin] := expected[c.bank][c.pixel][c.bin] + 1;
    endif;
    if decision1 != 0 then
      c := request_count(decision1, view);
      expected[c.bank][c.pixel][c.bin] := expected[c.bank][c.pixel][c.bin] + 1;
    endif;
    if resolve != 0 then
      c := request_count(resolve, view);
      expected[c.bank][c.pixel][c.bin] := expected[c.bank][c.pixel][c.bin] + 1;
    endif;
  endif;
  if MAX_REQUESTS > 0 then
    requests := requests + (own != 0 ? 1 : 0) + (border != 0 ? 1 : 0) + yours + (resolve != 0 ? 1 : 0);
  endif;

  if !VIEWS then
    return;
  endif;

  -- drain: read a word and check it, write it back as zero next cycle
  if draining then
    if drain_step % 2 = 0 then
      for b: bin_t do
        if memory[drain_bank][drain_step / 2][b] != saturated(expected[drain_bank][drain_step / 2][b]) then
          error "drained count differs from the increments of its view";
        endif;
        expected[drain_bank][drain_step / 2][b] := 0;
      endfor;
    else
      for b: bin_t do
        memory[drain_bank][drain_step / 2][b] := 0;
      endfor;
    endif;
    if drain_step = 2 * PIXELS - 1 then
      stop_drain();
    else
      drain_step := drain_step + 1;
    endif;
  endif;

  -- clear both banks, one word a cycle, once any drain has ended
  if clearing & !draining then
    for k: bank_t do
      for b: bin_t do
        expected[k][clear_pixel][b] := 0;
        memory[k][clear_pixel][b] := 0;
      endfor;
    endfor;
    if clear_pixel = PIXELS - 1 then
      clearing := false;
      running := true;
      since_cut := FREE_CUTS ? PERIOD - 1 : 0;
      undefine clear_pixel;
    else
      clear_pixel := clear_pixel + 1;
    endif;
    return;
  endif;
  if !running then
    return;
  endif;

  -- start the drain, flip the bank and cut the view
  if since_cut = DRAIN_LAG & views > 0 then
    if draining then
      error "drain overlaps the previous drain";
    endif;
    old_view_closed := true;
    draining := true;
    drain_bank := 1 - bank;
    drain_step := 0;
  endif;
  if since_cut = 0 & views > 0 then
    bank := 1 - bank;
    old_view_closed := false;
  endif;
  if since_cut = PERIOD - 1 & cuts < MAX_CUTS & (!FREE_CUTS | cut) then
    since_cut := 0;
    cuts := cuts + 1;
    views := views + 1;
  elsif since_cut < PERIOD - 1 | since_cut = PERIOD - 1 & (!FREE_CUTS | cuts = MAX_CUTS) then
    since_cut := since_cut + 1;
  endif;
end;

-- Reset, or a stop followed by a start

procedure restart(reset: boolean);
begin
  flush();
  running := false;
  clearing := true;
  clear_pixel := 0;
  if reset then
    stop_drain();
  endif;
  bank := 0;
  old_view_closed := false;
  since_cut := 0;
  views := 0;
  store_peak := 0;
end;

startstate
begin
  for k: bank_t do
    for p: pixel_t do
      for b: bin_t do
        if VIEWS then
          undefine memory[k][p][b];
        else
          memory[k][p][b] := 0;
        endif;
        expected[k][p][b] := 0;
      endfor;
    endfor;
  endfor;
  flush();
  stop_drain();
  running := !VIEWS;
  clearing := VIEWS;
  if VIEWS then
    clear_pixel := 0;
  else
    undefine clear_pixel;
  endif;
  bank := 0;
  old_view_closed := false;
  since_cut := 0;
  cuts := 0;
  views := 0;
  restarts := 0;
  requests := 0;
  store_peak := 0;
end;

-- Requests of one seed cycle. The two decision lanes are alike, so a pair
-- is taken in one order only. A resolution leaves room for one decision,
-- because a second decision would carry the resolution's key.
ruleset own: code_t; border: code_t; decision0: code_t; decision1: code_t; resolve: code_t; cut: boolean do
  rule "cycle"
    (!cut | FREE_CUTS & running & since_cut = PERIOD - 1 & cuts < MAX_CUTS)
    & (own = 0 & border = 0 & decision0 = 0 & decision1 = 0 & resolve = 0
     | running & (!VIEWS | views > 0 | since_cut >= VIEW_AGE))
    & (decision1 = 0 | decision0 != 0 & decision0 <= decision1)
    & (own = 0 | resolve = 0)
    & (resolve = 0 | decision1 = 0)
    & (OWN_LANE | own = 0)
    & (BORDER_LANE | border = 0)
    & decision0 <= URGENT_CODES & decision1 <= URGENT_CODES & resolve <= URGENT_CODES
    & (MAX_REQUESTS = 0
       | requests + (own != 0 ? 1 : 0) + (border != 0 ? 1 : 0) + (decision0 != 0 ? 1 : 0) + (decision1 != 0 ? 1 : 0) + (resolve != 0 ? 1 : 0) <= MAX_REQUESTS)
    & seed_legal(own != 0 | resolve != 0, border != 0, (decision0 != 0 ? 1 : 0) + (decision1 != 0 ? 1 : 0))
  ==>
  begin
    cycle(own, border, decision0, decision1, resolve, cut);
  endrule;
endruleset;

invariant "a burst loses no more than the limit"
  LOSS_LIMIT < 0 | burst_drops <= LOSS_LIMIT;

invariant "the store stays below its occupancy limit"
  PEAK_LIMIT = 0 | occupancy() < PEAK_LIMIT;

invariant "the store backlog stays below its limit"
  BACKLOG_LIMIT = 0 | store_length - store_taken < BACKLOG_LIMIT;

invariant "the urgent queue stays below its limit"
  URGENT_LIMIT = 0 | urgent_length < URGENT_LIMIT;

invariant "the lane queue stays below its limit"
  LANE_LIMIT = 0 | lane_length < LANE_LIMIT;

invariant "STORE_PEAK covers every late increment not yet in its bank word"
  store_peak >= store_length;

ruleset reset: boolean do
  rule "restart"
    VIEWS & restarts < MAX_RESTARTS & !clearing
  ==>
  begin
    restarts := restarts + 1;
    restart(reset);
  endrule;
endruleset;
