-- FAULT selects a broken rule for the failure runs: 1, a final-revision tag miss asks
-- for the whole line; 2, a lookup enters the loop before the bank has seen the head
-- that was current when the lookup was split.
const
  SECTORED: false;
  FAULT: 0;

  WAYS: 2;
  TAGS: 3;
  SECTORS: 2;
  SLOTS: 2;
  WINDOW: 4;
  QUADS: 3;
  SEQS: 8;
  HEAD_STAGES: 2;

  LOOKUP_CREDITS: 2;
  RETIRE_DEPTH: 2;
  MISS_DEPTH: 2;
  REQ_CREDITS: 1;
  L2_CREDITS: 2;
  RET_CREDITS: 2;

type
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  tag_t: scalarset(TAGS);
  sector_t: 0..SECTORS-1;
  seq_t: 0..SEQS-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  gen_t: 0..1;
  mask_t: array[sector_t] of boolean;

  data_t: record
    tag: tag_t;
    sector: sector_t;
    gen: gen_t;
  end;

  quad_t: record
    slots: slot_count_t;
    tag: array[slot_t] of tag_t;
    sector: array[slot_t] of sector_t;
    issued: slot_count_t;
    arrived: slot_count_t;
  end;

  lookup_t: record
    tag: tag_t;
    sector: sector_t;
    seq: seq_t;
    ahead: 0..HEAD_STAGES;
  end;

  line_t: record
    valid: boolean;
    lock: boolean;
    seq: seq_t;
    tag: tag_t;
    present: mask_t;
  end;

  retire_t: record
    way: way_t;
    sector: sector_t;
    seq: seq_t;
  end;

  request_t: record
    tag: tag_t;
    way: way_t;
    mask: mask_t;
  end;

  return_t: record
    data: data_t;
    seq: seq_t;
  end;

  outcome_t: enum { STALL, HIT, SECTOR_MISS, MISS };

var
  window: array[0..WINDOW-1] of quad_t;
  head: seq_t;
  tail: seq_t;
  invalidating: boolean;

  lookup_credits: 0..LOOKUP_CREDITS;
  lookups: array[0..LOOKUP_CREDITS-1] of lookup_t;
  lookup_count: 0..LOOKUP_CREDITS;

  head_pending: 0..HEAD_STAGES;
  bank_invalidate: boolean;

  lines: array[way_t] of line_t;
  lru: array[way_t] of way_t;
  data: array[way_t] of array[sector_t] of data_t;
  retire: array[0..RETIRE_DEPTH-1] of retire_t;
  retire_count: 0..RETIRE_DEPTH;
  miss: array[0..MISS_DEPTH-1] of request_t;
  miss_count: 0..MISS_DEPTH;

  req_credits: 0..REQ_CREDITS;
  req_buffer: array[0..REQ_CREDITS-1] of request_t;
  req_count: 0..REQ_CREDITS;
  l2_credits: 0..L2_CREDITS;
  l2_buffered: 0..L2_CREDITS;
  beats: 0..WAYS*SECTORS;

  l2_pending: array[way_t] of array[sector_t] of data_t;
  l2_gen: gen_t;

  ret_credits: 0..RET_CREDITS;
  returns: array[0..RET_CREDITS-1] of return_t;
  return_count: 0..RET_CREDITS;

function slot_of(s: seq_t): 0..WINDOW-1;
begin
  return s % WINDOW;
end;

function in_window(): 0..WINDOW;
begin
  return (tail - head + SEQS) % SEQS;
end;

function split_busy(): boolean;
begin
  if head = tail then
    return false;
  end;
  return window[slot_of((tail + SEQS - 1) % SEQS)].issued < window[slot_of((tail + SEQS - 1) % SEQS)].slots;
end;

function passed(s: seq_t): boolean;
var
  distance: 0..SEQS-1;
begin
  distance := (SEQS - s) % SEQS;
  return distance >= 1 & distance <= WINDOW;
end;

function hit_way(t: tag_t): way_or_none_t;
begin
  for w: way_t do
    if lines[w].valid & lines[w].tag = t then
      return w;
    end;
  end;
  return WAYS;
end;

function victim(): way_or_none_t;
begin
  for i := WAYS-1 to 0 by -1 do
    if !lines[lru[i]].lock then
      return lru[i];
    end;
  end;
  return WAYS;
end;

function sector_waited(w: way_t; k: sector_t): boolean;
begin
  for i := 0 to RETIRE_DEPTH-1 do
    if i < retire_count & retire[i].way = w & retire[i].sector = k then
      return true;
    end;
  end;
  return false;
end;

function line_present(w: way_t; k: sector_t): boolean;
begin
  if SECTORED then
    return lines[w].present[k];
  end;
  return forall j: sector_t do lines[w].present[j] end;
end;

function outcome(l: lookup_t): outcome_t;
var
  h: way_or_none_t;
begin
  h := hit_way(l.tag);
  if retire_count = RETIRE_DEPTH then
    return STALL;
  end;
  if h != WAYS then
    if !SECTORED | lines[h].present[l.sector] | sector_waited(h, l.sector) then
      return HIT;
    end;
    if miss_count = MISS_DEPTH then
      return STALL;
    end;
    return SECTOR_MISS;
  end;
  if victim() = WAYS | miss_count = MISS_DEPTH then
    return STALL;
  end;
  return MISS;
end;

function requested(w: way_t; k: sector_t): 0..MISS_DEPTH+REQ_CREDITS+1;
var
  n: 0..MISS_DEPTH+REQ_CREDITS+1;
begin
  n := 0;
  for i := 0 to MISS_DEPTH-1 do
    if i < miss_count & miss[i].way = w & miss[i].mask[k] then
      n := n + 1;
    end;
  end;
  for i := 0 to REQ_CREDITS-1 do
    if i < req_count & req_buffer[i].way = w & req_buffer[i].mask[k] then
      n := n + 1;
    end;
  end;
  if !isundefined(l2_pending[w][k].tag) then
    n := n + 1;
  end;
  return n;
end;

function lock_passed(): boolean;
begin
  return exists w: way_t do lines[w].lock & passed(lines[w].seq) end;
end;

function can_issue(): boolean;
begin
  return split_busy() & lookup_credits > 0;
end;

function can_lookup(): boolean;
begin
  return lookup_count > 0 & !bank_invalidate & (lookups[0].ahead = 0 | FAULT = 2)
    & outcome(lookups[0]) != STALL;
end;

function can_send(): boolean;
begin
  return miss_count > 0 & req_credits > 0;
end;

function can_link(): boolean;
begin
  return req_count > 0 & l2_credits > 0;
end;

function can_fill(): boolean;
begin
  return exists w: way_t do exists k: sector_t do !isundefined(l2_pending[w][k].tag) end end;
end;

function can_read(): boolean;
begin
  return retire_count > 0 & ret_credits > 0 & line_present(retire[0].way, retire[0].sector);
end;

function can_assemble(): boolean;
begin
  return return_count > 0 & head != tail & window[slot_of(head)].arrived < window[slot_of(head)].slots;
end;

function can_retire(): boolean;
begin
  return head != tail & head_pending < HEAD_STAGES
    & window[slot_of(head)].issued = window[slot_of(head)].slots
    & window[slot_of(head)].arrived = window[slot_of(head)].slots;
end;

function can_invalidate(): boolean;
begin
  return invalidating & head = tail & req_count = 0 & beats = 0;
end;

-- every rule but the address unit's and the register write
function progress(): boolean;
begin
  return head_pending > 0 | lock_passed() | l2_buffered > 0 | bank_invalidate | can_send() | can_link()
    | can_retire() | can_assemble() | can_read() | can_fill() | can_invalidate() | can_issue()
    | can_lookup();
end;

procedure touch(w: way_t);
var
  j: way_t;
begin
  j := 0;
  for i := 0 to WAYS-1 do
    if lru[i] = w then
      j := i;
    end;
  end;
  for i := WAYS-1 to 1 by -1 do
    if i <= j then
      lru[i] := lru[i-1];
    end;
  end;
  lru[0] := w;
end;

procedure push_retire(w: way_t; k: sector_t; s: seq_t);
begin
  assert "retire queue overflow" retire_count < RETIRE_DEPTH;
  retire[retire_count].way := w;
  retire[retire_count].sector := k;
  retire[retire_count].seq := s;
  retire_count := retire_count + 1;
end;

procedure push_miss(t: tag_t; w: way_t; k: sector_t; whole: boolean);
begin
  assert "miss queue overflow" miss_count < MISS_DEPTH;
  for j: sector_t do
    assert "second request for one fill id and sector" !(whole | j = k) | requested(w, j) = 0;
  end;
  miss[miss_count].tag := t;
  miss[miss_count].way := w;
  for j: sector_t do
    miss[miss_count].mask[j] := whole | j = k;
  end;
  miss_count := miss_count + 1;
end;

startstate
begin
  undefine window;
  head := 0;
  tail := 0;
  invalidating := false;

  lookup_credits := LOOKUP_CREDITS;
  undefine lookups;
  lookup_count := 0;

  head_pending := 0;
  bank_invalidate := false;

  for w: way_t do
    lines[w].valid := false;
    lines[w].lock := false;
    undefine lines[w].seq;
    undefine lines[w].tag;
    for k: sector_t do
      lines[w].present[k] := false;
    end;
    lru[w] := WAYS - 1 - w;
  end;
  undefine data;
  undefine retire;
  retire_count := 0;
  undefine miss;
  miss_count := 0;

  req_credits := REQ_CREDITS;
  undefine req_buffer;
  req_count := 0;
  l2_credits := L2_CREDITS;
  l2_buffered := 0;
  beats := 0;
  undefine l2_pending;
  l2_gen := 0;

  ret_credits := RET_CREDITS;
  undefine returns;
  return_count := 0;
end;

-- address unit and split

ruleset n: slot_count_t do
  rule "accept quad"
    !invalidating & in_window() < QUADS & !split_busy()
  ==>
  begin
    window[slot_of(tail)].slots := n;
    window[slot_of(tail)].issued := 0;
    window[slot_of(tail)].arrived := 0;
    tail := (tail + 1) % SEQS;
  end;
end;

ruleset t: tag_t; k: sector_t do
  rule "issue lookup"
    can_issue()
  ==>
  var
    s: seq_t;
    i: slot_t;
  begin
    s := (tail + SEQS - 1) % SEQS;
    i := window[slot_of(s)].issued;
    window[slot_of(s)].tag[i] := t;
    window[slot_of(s)].sector[i] := k;
    window[slot_of(s)].issued := i + 1;

    assert "lookup fifo overflow" lookup_count < LOOKUP_CREDITS;
    lookups[lookup_count].tag := t;
    lookups[lookup_count].sector := k;
    lookups[lookup_count].seq := s;
    lookups[lookup_count].ahead := head_pending;
    lookup_count := lookup_count + 1;
    lookup_credits := lookup_credits - 1;
  end;
end;

-- bank replacement loop

rule "bank lookup"
  can_lookup()
==>
var
  l: lookup_t;
  w: way_t;
begin
  l := lookups[0];
  cover "a sector miss" !SECTORED | outcome(l) = SECTOR_MISS;
  switch outcome(l)
  case HIT:
    w := hit_way(l.tag);
  case SECTOR_MISS:
    w := hit_way(l.tag);
    push_miss(l.tag, w, l.sector, false);
  case MISS:
    w := victim();
    for k: sector_t do
      assert "way allocated while a request for it is outstanding" requested(w, k) = 0;
    end;
    lines[w].valid := true;
    lines[w].tag := l.tag;
    for k: sector_t do
      lines[w].present[k] := false;
    end;
    undefine data[w];
    push_miss(l.tag, w, l.sector, !SECTORED | FAULT = 1);
  end;
  lines[w].lock := true;
  lines[w].seq := l.seq;
  touch(w);
  push_retire(w, l.sector, l.seq);

  for i := 0 to LOOKUP_CREDITS-1 do
    if i < LOOKUP_CREDITS-1 then
      lookups[i] := lookups[i+1];
    end;
  end;
  undefine lookups[LOOKUP_CREDITS-1];
  lookup_count := lookup_count - 1;
  assert "lookup credit not expected" lookup_credits < LOOKUP_CREDITS;
  lookup_credits := lookup_credits + 1;
end;

-- miss requests and the link

rule "send request"
  can_send()
==>
begin
  assert "request buffer overflow" req_count < REQ_CREDITS;
  req_buffer[req_count] := miss[0];
  req_count := req_count + 1;
  req_credits := req_credits - 1;
  for i := 0 to MISS_DEPTH-1 do
    if i < MISS_DEPTH-1 then
      miss[i] := miss[i+1];
    end;
  end;
  undefine miss[MISS_DEPTH-1];
  miss_count := miss_count - 1;
end;

rule "link sends request"
  can_link()
==>
var
  r: request_t;
begin
  r := req_buffer[0];
  for k: sector_t do
    if r.mask[k] then
      assert "second request for one fill id and sector" isundefined(l2_pending[r.way][k].tag);
      l2_pending[r.way][k].tag := r.tag;
      l2_pending[r.way][k].sector := k;
      l2_pending[r.way][k].gen := l2_gen;
      beats := beats + 1;
    end;
  end;
  l2_credits := l2_credits - 1;
  l2_buffered := l2_buffered + 1;
  for i := 0 to REQ_CREDITS-1 do
    if i < REQ_CREDITS-1 then
      req_buffer[i] := req_buffer[i+1];
    end;
  end;
  undefine req_buffer[REQ_CREDITS-1];
  req_count := req_count - 1;
  assert "request credit not expected" req_credits < REQ_CREDITS;
  req_credits := req_credits + 1;
end;

rule "l2 takes request"
  l2_buffered > 0
==>
begin
  assert "l2 credit not expected" l2_credits < L2_CREDITS;
  l2_credits := l2_credits + 1;
  l2_buffered := l2_buffered - 1;
end;

-- fill beats, any order and delay

ruleset w: way_t; k: sector_t do
  rule "fill beat"
    !isundefined(l2_pending[w][k].tag)
  ==>
  begin
    assert "fill beat for a line that did not request it"
      lines[w].valid & lines[w].tag = l2_pending[w][k].tag & !lines[w].present[k];
    data[w][k] := l2_pending[w][k];
    lines[w].present[k] := true;
    undefine l2_pending[w][k];
    assert "beat not expected" beats > 0;
    beats := beats - 1;
  end;
end;

-- data read and returns

rule "data read"
  can_read()
==>
begin
  assert "return fifo overflow" return_count < RET_CREDITS;
  assert "read of an invalid line" lines[retire[0].way].valid;
  returns[return_count].data := data[retire[0].way][retire[0].sector];
  returns[return_count].seq := retire[0].seq;
  return_count := return_count + 1;
  ret_credits := ret_credits - 1;
  for i := 0 to RETIRE_DEPTH-1 do
    if i < RETIRE_DEPTH-1 then
      retire[i] := retire[i+1];
    end;
  end;
  undefine retire[RETIRE_DEPTH-1];
  retire_count := retire_count - 1;
end;

-- data stage

rule "assemble"
  can_assemble()
==>
var
  r: return_t;
  i: slot_t;
begin
  r := returns[0];
  assert "return for a slot not yet issued" window[slot_of(head)].arrived < window[slot_of(head)].issued;
  assert "return out of order" r.seq = head;
  i := window[slot_of(head)].arrived;
  assert "return data is not the line's data"
    r.data.tag = window[slot_of(head)].tag[i] & r.data.sector = window[slot_of(head)].sector[i]
    & r.data.gen = l2_gen;
  window[slot_of(head)].arrived := i + 1;
  for j := 0 to RET_CREDITS-1 do
    if j < RET_CREDITS-1 then
      returns[j] := returns[j+1];
    end;
  end;
  undefine returns[RET_CREDITS-1];
  return_count := return_count - 1;
  assert "return credit not expected" ret_credits < RET_CREDITS;
  ret_credits := ret_credits + 1;
end;

rule "retire"
  can_retire()
==>
begin
  undefine window[slot_of(head)];
  head := (head + 1) % SEQS;
  head_pending := head_pending + 1;
end;

-- head broadcast and lock clear

-- Every sequence number is held relative to the bank's copy of the head, which is
-- therefore always 0. When the bank sees the head advance, every number is moved down
-- by one and the window is rotated with it. This merges states that differ only by a
-- rotation of the numbers and keeps the 3-bit wraparound of every comparison.
procedure rotate();
var
  first: quad_t;
begin
  head := (head + SEQS - 1) % SEQS;
  tail := (tail + SEQS - 1) % SEQS;
  first := window[0];
  for i := 0 to WINDOW-1 do
    if i < WINDOW-1 then
      window[i] := window[i+1];
    end;
  end;
  window[WINDOW-1] := first;
  for w: way_t do
    if !isundefined(lines[w].seq) then
      lines[w].seq := (lines[w].seq + SEQS - 1) % SEQS;
    end;
  end;
  for i := 0 to LOOKUP_CREDITS-1 do
    if i < lookup_count then
      lookups[i].seq := (lookups[i].seq + SEQS - 1) % SEQS;
    end;
  end;
  for i := 0 to RETIRE_DEPTH-1 do
    if i < retire_count then
      retire[i].seq := (retire[i].seq + SEQS - 1) % SEQS;
    end;
  end;
  for i := 0 to RET_CREDITS-1 do
    if i < return_count then
      returns[i].seq := (returns[i].seq + SEQS - 1) % SEQS;
    end;
  end;
end;

procedure clear_lock(w: way_t);
begin
  for k: sector_t do
    assert "line unlocked while a request for it is outstanding" requested(w, k) = 0;
  end;
  lines[w].lock := false;
  undefine lines[w].seq;
  cover "a lock is cleared by the head" true;
end;

rule "head compare"
  head_pending > 0 & !lock_passed()
==>
begin
  rotate();
  head_pending := head_pending - 1;
  for i := 0 to LOOKUP_CREDITS-1 do
    if i < lookup_count & lookups[i].ahead > 0 then
      lookups[i].ahead := lookups[i].ahead - 1;
    end;
  end;
  for w: way_t do
    if lines[w].lock & passed(lines[w].seq) then
      clear_lock(w);
    end;
  end;
end;

-- the compare runs every cycle, so a lock that is set on a passed number is cleared
-- before the bank sees the head move again
ruleset w: way_t do
  rule "lock clear"
    lines[w].lock & passed(lines[w].seq)
  ==>
  begin
    clear_lock(w);
  end;
end;

-- invalidate-all

rule "invalidate write"
  !invalidating
==>
begin
  invalidating := true;
end;

rule "invalidate"
  can_invalidate()
==>
begin
  bank_invalidate := true;
  invalidating := false;
  l2_gen := 1 - l2_gen;
end;

rule "bank invalidate"
  bank_invalidate
==>
begin
  assert "invalidate while the bank is busy" retire_count = 0 & miss_count = 0;
  cover "an invalidate clears a valid line" exists w: way_t do lines[w].valid end;
  for w: way_t do
    lines[w].valid := false;
    lines[w].lock := false;
    undefine lines[w].seq;
    undefine lines[w].tag;
    for k: sector_t do
      lines[w].present[k] := false;
    end;
  end;
  undefine data;
  bank_invalidate := false;
end;

invariant "no set holds one tag twice"
  forall a: way_t do forall b: way_t do
    (a != b & lines[a].valid & lines[b].valid) -> lines[a].tag != lines[b].tag
  end end;

cover "a lookup waits for an unlocked way"
  lookup_count > 0 & hit_way(lookups[0].tag) = WAYS & victim() = WAYS;

cover "a lookup waits for the head broadcast"
  lookup_count > 0 & lookups[0].ahead > 0;

cover "the link waits for an l2 credit"
  req_count > 0 & l2_credits = 0;

invariant "lru stack is a permutation"
  forall a: way_t do forall b: way_t do a != b -> lru[a] != lru[b] end end;

invariant "the head quad can progress"
  head = tail | progress();
