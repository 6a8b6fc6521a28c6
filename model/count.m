-- Count pipeline of one slice

const
  -- sizes
  PIXELS: 2;
  BINS: 2;
  SATURATE: 3;
  MAX_REQUESTS: 4;
  MAX_CUTS: 2;

  -- load: one request a cycle on average, bursts of up to four
  BURST: 4;

  -- request age at the queue, from the close of its cluster's window:
  -- own and border lanes at once, pending ring and unmatched decisions
  -- after the decision wait
  AGE_LANE: 1;
  AGE_RING: 2;

  -- a request that cannot issue its read by age BOUND - 2 is dropped,
  -- so its write is issued by age BOUND - 1
  BOUND: AGE_RING + 4 + 2;
  DRAIN_LAG: BOUND;
  PERIOD: DRAIN_LAG + PIXELS + 2;

  QUEUE_DEPTH: 4;
  FORWARD: true;

type
  pixel_t: 0..PIXELS - 1;
  bin_t: 0..BINS - 1;
  bank_t: 0..1;
  value_t: 0..SATURATE;
  age_t: 0..BOUND;
  lane_t: 0..PIXELS * BINS;
  word_t: array [bin_t] of value_t;
  lanes_t: array [0..3] of lane_t;

  request_t: record
    pixel: pixel_t;
    bin: bin_t;
    bank: bank_t;
    age: age_t;
  end;

var
  -- banks, as words of one pixel
  memory: array [bank_t] of array [pixel_t] of word_t;

  -- control
  running: boolean;
  clearing: boolean;
  clear_pixel: pixel_t;
  bank: bank_t;
  since_cut: 0..PERIOD;
  cuts: 0..MAX_CUTS;
  views: 0..MAX_CUTS + 1;
  restarts: 0..1;
  tokens: 0..BURST;
  requests: 0..MAX_REQUESTS;
  drops: 0..MAX_REQUESTS;

  -- count queue, oldest first
  queue_length: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH - 1] of request_t;

  -- read stage and the word it read, write of the last cycle
  read_valid: boolean;
  read_request: request_t;
  read_word: word_t;
  write_valid: boolean;
  write_bank: bank_t;
  write_pixel: pixel_t;
  write_word: word_t;

  -- drain of the other bank
  draining: boolean;
  drain_bank: bank_t;
  drain_pixel: 0..PIXELS;
  zero_valid: boolean;
  zero_pixel: pixel_t;

  -- increments each word must hold
  expected: array [bank_t] of array [pixel_t] of array [bin_t] of 0..MAX_REQUESTS;

-- Helpers

function saturated(n: 0..MAX_REQUESTS): value_t;
begin
  if n > SATURATE then
    return SATURATE;
  endif;
  return n;
end;

procedure flush();
begin
  for i: 0..QUEUE_DEPTH - 1 do
    undefine queue[i];
  endfor;
  queue_length := 0;
  read_valid := false;
  undefine read_request;
  undefine read_word;
  write_valid := false;
  undefine write_bank;
  undefine write_pixel;
  undefine write_word;
end;

procedure stop_drain();
begin
  draining := false;
  undefine drain_bank;
  undefine drain_pixel;
  zero_valid := false;
  undefine zero_pixel;
end;

procedure push(r: request_t);
begin
  if queue_length = QUEUE_DEPTH then
    error "count queue overflow";
  endif;
  queue[queue_length] := r;
  queue_length := queue_length + 1;
end;

procedure pop();
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

-- One cycle. Lane code 0 is no request, else pixel and bin. Lanes 0 and
-- 1 are the own and border close lanes, 2 and 3 the pending ring and the
-- unmatched decisions.
procedure cycle(lane: lanes_t);
var
  r: request_t;
  word: word_t;
  issue: boolean;
  commit: boolean;
  commit_bank: bank_t;
  commit_pixel: pixel_t;
  commit_word: word_t;
begin
  commit := false;
  undefine commit_bank;
  undefine commit_pixel;
  undefine commit_word;

  -- increment the word read last cycle, forwarding the last write
  if read_valid then
    word := read_word;
    if FORWARD & write_valid then
      if write_bank = read_request.bank & write_pixel = read_request.pixel then
        word := write_word;
      endif;
    endif;
    if word[read_request.bin] < SATURATE then
      word[read_request.bin] := word[read_request.bin] + 1;
    endif;
    if read_request.bank != bank & since_cut >= DRAIN_LAG then
      error "count written after its bank began to drain";
    endif;
    commit := true;
    commit_bank := read_request.bank;
    commit_pixel := read_request.pixel;
    commit_word := word;
  endif;

  -- drop requests past the bound, then issue the oldest read
  issue := false;
  while queue_length > 0 & !issue do
    if queue[0].age > BOUND - 2 then
      drops := drops + 1;
      expected[queue[0].bank][queue[0].pixel][queue[0].bin] := expected[queue[0].bank][queue[0].pixel][queue[0].bin] - 1;
      pop();
    else
      issue := true;
    endif;
  endwhile;
  if issue then
    read_valid := true;
    read_request := queue[0];
    read_word := memory[queue[0].bank][queue[0].pixel];
    pop();
  else
    read_valid := false;
    undefine read_request;
    undefine read_word;
  endif;

  -- drain: read a word, write it back as zero next cycle
  if zero_valid then
    for b: bin_t do
      memory[drain_bank][zero_pixel][b] := 0;
    endfor;
    zero_valid := false;
    undefine zero_pixel;
  endif;
  if draining then
    if drain_pixel = PIXELS then
      stop_drain();
    else
      for b: bin_t do
        if memory[drain_bank][drain_pixel][b] != saturated(expected[drain_bank][drain_pixel][b]) then
          error "drained count differs from the increments of its view";
        endif;
        expected[drain_bank][drain_pixel][b] := 0;
      endfor;
      zero_valid := true;
      zero_pixel := drain_pixel;
      drain_pixel := drain_pixel + 1;
    endif;
  endif;

  -- clear both banks, one word a cycle; a view cut before a stop whose
  -- drain had not begun is lost with the clear
  if clearing & !draining then
    for k: bank_t do
      for b: bin_t do
        expected[k][clear_pixel][b] := 0;
      endfor;
    endfor;
    for b: bin_t do
      memory[0][clear_pixel][b] := 0;
      memory[1][clear_pixel][b] := 0;
    endfor;
    if clear_pixel = PIXELS - 1 then
      clearing := false;
      running := true;
      undefine clear_pixel;
    else
      clear_pixel := clear_pixel + 1;
    endif;
  endif;

  -- write port of the count bank
  write_valid := commit;
  if commit then
    write_bank := commit_bank;
    write_pixel := commit_pixel;
    write_word := commit_word;
    memory[commit_bank][commit_pixel] := commit_word;
  else
    undefine write_bank;
    undefine write_pixel;
    undefine write_word;
  endif;

  -- age the queue
  for i: 0..QUEUE_DEPTH - 1 do
    if i < queue_length then
      queue[i].age := queue[i].age + 1;
    endif;
  endfor;

  -- view cut at the shortest period
  if since_cut = PERIOD & cuts < MAX_CUTS & running then
    bank := 1 - bank;
    since_cut := 0;
    cuts := cuts + 1;
    views := views + 1;
  elsif since_cut < PERIOD then
    since_cut := since_cut + 1;
  endif;
  if since_cut = DRAIN_LAG & views > 0 & running then
    if draining then
      error "drain overlaps the previous drain";
    endif;
    draining := true;
    drain_bank := 1 - bank;
    drain_pixel := 0;
  endif;

  -- new requests, in the view of their hit
  for l: 0..3 do
    if lane[l] != 0 then
      r.pixel := (lane[l] - 1) / BINS;
      r.bin := (lane[l] - 1) % BINS;
      if l < 2 then
        r.age := AGE_LANE;
      else
        r.age := AGE_RING;
      endif;
      if since_cut >= r.age then
        r.bank := bank;
      else
        r.bank := 1 - bank;
      endif;
      expected[r.bank][r.pixel][r.bin] := expected[r.bank][r.pixel][r.bin] + 1;
      push(r);
      requests := requests + 1;
      tokens := tokens - 1;
    endif;
  endfor;
  if tokens < BURST then
    tokens := tokens + 1;
  endif;
end;

-- Reset and start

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
  since_cut := 0;
  views := 0;
  tokens := 0;
end;

startstate
begin
  for k: bank_t do
    for p: pixel_t do
      undefine memory[k][p];
      for b: bin_t do
        expected[k][p][b] := 0;
      endfor;
    endfor;
  endfor;
  flush();
  stop_drain();
  running := false;
  clearing := true;
  clear_pixel := 0;
  bank := 0;
  since_cut := 0;
  cuts := 0;
  views := 0;
  restarts := 0;
  tokens := 0;
  requests := 0;
  drops := 0;
end;

-- Lanes of one age are alike, so a pair is taken in one order only
ruleset own: lane_t; border: lane_t; ring: lane_t; unmatched: lane_t do
  rule "cycle"
    (running | own = 0 & border = 0 & ring = 0 & unmatched = 0)
    & (own != 0 ? 1 : 0) + (border != 0 ? 1 : 0) + (ring != 0 ? 1 : 0) + (unmatched != 0 ? 1 : 0) <= tokens
    & requests + (own != 0 ? 1 : 0) + (border != 0 ? 1 : 0) + (ring != 0 ? 1 : 0) + (unmatched != 0 ? 1 : 0) <= MAX_REQUESTS
    & (ring = 0 & unmatched = 0 | since_cut >= AGE_RING | views > 0)
    & (own = 0 & border = 0 | since_cut >= AGE_LANE | views > 0)
    & (border = 0 | own != 0 & own <= border)
    & (unmatched = 0 | ring != 0 & ring <= unmatched)
  ==>
  var
    lane: lanes_t;
  begin
    lane[0] := own;
    lane[1] := border;
    lane[2] := ring;
    lane[3] := unmatched;
    cycle(lane);
  endrule;
endruleset;

ruleset reset: boolean do
  rule "restart"
    restarts = 0 & !clearing
  ==>
  begin
    restarts := 1;
    restart(reset);
  endrule;
endruleset;

invariant "no request dropped at the stated load"
  drops = 0;

invariant "every queued request within the bound"
  forall i: 0..QUEUE_DEPTH - 1 do
    i < queue_length -> queue[i].age <= BOUND
  endforall;
