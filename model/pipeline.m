-- FAULT selects a broken rule for the failure runs: 1, the tag read is issued in a tag
-- write cycle; 2, a lookup that waits in the B2 register does not take the tag written in
-- B3; 3, a final-revision tag miss asks for the whole line; 4, the LRU stacks reset to
-- zeros; 5, no lock bits, the loop compares the head with each line's number; 6, the
-- final-revision sector search leaves out B3. HOLD_DEPTH 1 is a hold stage of one entry.
const
  SECTORED: false;
  FAULT: 0;

  SETS: 1;
  WAYS: 2;
  TAGS: 3;
  SECTORS: 2;
  SLOTS: 2;
  WINDOW: 4;
  QUADS: 3;
  SEQS: 8;

  IN_FIFO_DEPTH: 2;
  HOLD_DEPTH: 2;
  RETIRE_DEPTH: 2;
  MISS_DEPTH: 2;
  REQ_CREDITS: 1;
  RET_CREDITS: 2;

type
  set_t: scalarset(SETS);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  tag_t: scalarset(TAGS);
  sector_t: 0..SECTORS-1;
  seq_t: 0..SEQS-1;
  slot_count_t: 0..SLOTS;
  mask_t: array[sector_t] of boolean;
  tags_t: array[way_t] of tag_t;

  lookup_t: record
    set: set_t;
    tag: tag_t;
    sector: sector_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    lookup: lookup_t;
    tags: tags_t;
  end;

  alloc_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    tag: tag_t;
  end;

  retire_t: record
    set: set_t;
    way: way_t;
    sector: sector_t;
    tag: tag_t;
    seq: seq_t;
  end;

  request_t: record
    set: set_t;
    way: way_t;
    tag: tag_t;
    mask: mask_t;
  end;

  b3_t: record
    alloc: alloc_t;
    retire_valid: boolean;
    retire: retire_t;
    miss_valid: boolean;
    miss: request_t;
  end;

  line_t: record
    valid: boolean;
    lock: boolean;
    seq: seq_t;
    present: mask_t;
  end;

  fill_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    sector: sector_t;
    tag: tag_t;
  end;

  return_t: record
    valid: boolean;
    seq: seq_t;
  end;

  quad_t: record
    slots: slot_count_t;
    arrived: slot_count_t;
  end;

  outcome_t: enum { IDLE, STALL, HIT, SECTOR_MISS, MISS };

var
  -- bank
  lk_in: stage_t;
  fifo: array[0..IN_FIFO_DEPTH-1] of lookup_t;
  fifo_count: 0..IN_FIFO_DEPTH;
  lk_credit: boolean;
  r: stage_t;
  hold: array[0..HOLD_DEPTH-1] of stage_t;
  hold_count: 0..HOLD_DEPTH;
  b2: stage_t;
  b3: b3_t;
  tag_sram: array[set_t] of tags_t;
  lines: array[set_t] of array[way_t] of line_t;
  lru: array[set_t] of array[way_t] of way_t;
  retire: array[0..RETIRE_DEPTH-1] of retire_t;
  retire_count: 0..RETIRE_DEPTH;
  miss: array[0..MISS_DEPTH-1] of request_t;
  miss_count: 0..MISS_DEPTH;
  req_out: request_t;
  req_out_valid: boolean;
  req_credits: 0..REQ_CREDITS;
  req_credit_in: boolean;
  fill_in: fill_t;
  data_sram: array[set_t] of array[way_t] of array[sector_t] of tag_t;
  ret_out: return_t;
  ret_credits: 0..RET_CREDITS;
  ret_credit_in: boolean;
  head_in: seq_t;

  -- hub and l2
  window: array[0..WINDOW-1] of quad_t;
  head: seq_t;
  tail: seq_t;
  split_left: slot_count_t;
  head_out: seq_t;
  hub_credits: 0..IN_FIFO_DEPTH;
  hub_credit_in: boolean;
  ret_fifo: array[0..RET_CREDITS-1] of seq_t;
  ret_fifo_count: 0..RET_CREDITS;
  ret_credit_out: boolean;
  pending: array[set_t] of array[way_t] of array[sector_t] of tag_t;
  req_owed: 0..REQ_CREDITS;

function slot_of(s: seq_t): 0..WINDOW-1;
begin
  return s % WINDOW;
end;

function in_window(): 0..WINDOW;
begin
  return (tail - head + SEQS) % SEQS;
end;

function newest(): seq_t;
begin
  return (tail + SEQS - 1) % SEQS;
end;

function split_busy(): boolean;
begin
  return split_left > 0;
end;

-- head_in is 0 between cycles (see rotate), so a number has passed when it lies
-- in the WINDOW numbers below it
function passed(h: seq_t; s: seq_t): boolean;
var
  distance: 0..SEQS-1;
begin
  distance := (h - s + SEQS) % SEQS;
  return distance >= 1 & distance <= WINDOW;
end;

function seq_kept(l: line_t): boolean;
begin
  if FAULT = 5 then
    return l.valid;
  end;
  return l.lock;
end;

function locked(s: set_t; w: way_t): boolean;
begin
  if FAULT = 5 then
    return lines[s][w].valid & !passed(head_in, lines[s][w].seq);
  end;
  return lines[s][w].lock;
end;

function line_tag(s: set_t; w: way_t): tag_t;
begin
  if b3.alloc.valid & b3.alloc.set = s & b3.alloc.way = w then
    return b3.alloc.tag;
  end;
  return tag_sram[s][w];
end;

function line_present(s: set_t; w: way_t; k: sector_t): boolean;
begin
  if SECTORED then
    return lines[s][w].present[k];
  end;
  return forall j: sector_t do lines[s][w].present[j] end;
end;

function requested(s: set_t; w: way_t; k: sector_t): 0..MISS_DEPTH+4;
var
  n: 0..MISS_DEPTH+4;
begin
  n := 0;
  for i := 0 to MISS_DEPTH-1 do
    if i < miss_count & miss[i].set = s & miss[i].way = w & miss[i].mask[k] then
      n := n + 1;
    end;
  end;
  if b3.miss_valid & b3.miss.set = s & b3.miss.way = w & b3.miss.mask[k] then
    n := n + 1;
  end;
  if req_out_valid & req_out.set = s & req_out.way = w & req_out.mask[k] then
    n := n + 1;
  end;
  if !isundefined(pending[s][w][k]) then
    n := n + 1;
  end;
  if fill_in.valid & fill_in.set = s & fill_in.way = w & fill_in.sector = k then
    n := n + 1;
  end;
  return n;
end;

-- a retire entry that waits on a sector means that a request for it is in flight
function sector_waited(s: set_t; w: way_t; k: sector_t): boolean;
begin
  for i := 0 to RETIRE_DEPTH-1 do
    if i < retire_count & retire[i].set = s & retire[i].way = w & retire[i].sector = k then
      return true;
    end;
  end;
  return FAULT != 6 & b3.retire_valid & b3.retire.set = s & b3.retire.way = w
    & b3.retire.sector = k;
end;

procedure correct(var t: tags_t; s: set_t; a: alloc_t);
begin
  if a.valid & a.set = s then
    t[a.way] := a.tag;
  end;
end;

-- the compare takes the tag that B3 writes in this cycle
function b2_tags(): tags_t;
var
  t: tags_t;
begin
  t := b2.tags;
  correct(t, b2.lookup.set, b3.alloc);
  return t;
end;

function hit_way(t: tags_t; l: lookup_t): way_or_none_t;
begin
  for w: way_t do
    if lines[l.set][w].valid & t[w] = l.tag then
      return w;
    end;
  end;
  return WAYS;
end;

function victim(s: set_t): way_or_none_t;
begin
  for i := WAYS-1 to 0 by -1 do
    if !locked(s, lru[s][i]) then
      return lru[s][i];
    end;
  end;
  return WAYS;
end;

function retire_full(): boolean;
begin
  return retire_count + (b3.retire_valid ? 1 : 0) >= RETIRE_DEPTH;
end;

function miss_full(): boolean;
begin
  return miss_count + (b3.miss_valid ? 1 : 0) >= MISS_DEPTH;
end;

function outcome(): outcome_t;
var
  h: way_or_none_t;
  l: lookup_t;
begin
  if !b2.valid then
    return IDLE;
  end;
  l := b2.lookup;
  h := hit_way(b2_tags(), l);
  if retire_full() then
    return STALL;
  end;
  if h != WAYS then
    if !SECTORED | lines[l.set][h].present[l.sector] | sector_waited(l.set, h, l.sector) then
      return HIT;
    end;
    if miss_full() then
      return STALL;
    end;
    return SECTOR_MISS;
  end;
  if victim(l.set) = WAYS | miss_full() then
    return STALL;
  end;
  return MISS;
end;

function data_ready(): boolean;
var
  e: retire_t;
begin
  if retire_count = 0 | ret_credits = 0 then
    return false;
  end;
  e := retire[0];
  if fill_in.valid & fill_in.sector = e.sector then
    return false;
  end;
  return line_present(e.set, e.way, e.sector);
end;

procedure touch(s: set_t; w: way_t);
var
  j: way_t;
begin
  j := 0;
  for i := 0 to WAYS-1 do
    if lru[s][i] = w then
      j := i;
    end;
  end;
  for i := WAYS-1 to 1 by -1 do
    if i <= j then
      lru[s][i] := lru[s][i-1];
    end;
  end;
  lru[s][0] := w;
end;

procedure clear_lock(s: set_t; w: way_t);
begin
  for k: sector_t do
    assert "line unlocked while a request for it is outstanding" requested(s, w, k) = 0;
  end;
  lines[s][w].lock := false;
  undefine lines[s][w].seq;
  cover "a lock is cleared by the head" true;
end;

function down(s: seq_t): seq_t;
begin
  return (s + SEQS - 1) % SEQS;
end;

-- Every sequence number is held relative to the bank's head register, which is
-- therefore 0 between cycles. When that register advances, every number is moved down
-- by one and the window is rotated with it. This merges states that differ only by a
-- rotation of the numbers and keeps the 3-bit wraparound of every comparison.
procedure rotate();
var
  first: quad_t;
begin
  head := down(head);
  tail := down(tail);
  head_out := down(head_out);
  head_in := down(head_in);
  first := window[0];
  for i := 0 to WINDOW-1 do
    if i < WINDOW-1 then
      window[i] := window[i+1];
    end;
  end;
  window[WINDOW-1] := first;

  if lk_in.valid then
    lk_in.lookup.seq := down(lk_in.lookup.seq);
  end;
  for i := 0 to IN_FIFO_DEPTH-1 do
    if i < fifo_count then
      fifo[i].seq := down(fifo[i].seq);
    end;
  end;
  if r.valid then
    r.lookup.seq := down(r.lookup.seq);
  end;
  for i := 0 to HOLD_DEPTH-1 do
    if i < hold_count then
      hold[i].lookup.seq := down(hold[i].lookup.seq);
    end;
  end;
  if b2.valid then
    b2.lookup.seq := down(b2.lookup.seq);
  end;
  if b3.retire_valid then
    b3.retire.seq := down(b3.retire.seq);
  end;
  for s: set_t do
    for w: way_t do
      if seq_kept(lines[s][w]) then
        lines[s][w].seq := down(lines[s][w].seq);
      end;
    end;
  end;
  for i := 0 to RETIRE_DEPTH-1 do
    if i < retire_count then
      retire[i].seq := down(retire[i].seq);
    end;
  end;
  if ret_out.valid then
    ret_out.seq := down(ret_out.seq);
  end;
  for i := 0 to RET_CREDITS-1 do
    if i < ret_fifo_count then
      ret_fifo[i] := down(ret_fifo[i]);
    end;
  end;
end;

function pop_ok(): boolean;
begin
  return ret_fifo_count > 0 & head != tail & window[slot_of(head)].arrived < window[slot_of(head)].slots;
end;

function quad_ok(n: 0..SLOTS+1): boolean;
begin
  return n = 0 | (!split_busy() & in_window() < QUADS);
end;

function lookup_ok(n: 0..SLOTS+1): boolean;
begin
  if hub_credits = 0 & !hub_credit_in then
    return false;
  end;
  if n > 1 then
    return true;
  end;
  return split_busy();
end;

function decided(o: outcome_t): boolean;
begin
  return o = HIT | o = SECTOR_MISS | o = MISS;
end;

-- one clock edge of the bank and of the registers around it
procedure cycle(n: 0..SLOTS+1; credit: boolean);
var
  o: outcome_t;
  l: lookup_t;
  w: way_t;
  t: tags_t;
  mask: mask_t;
  now_b3: b3_t;
  now_r: stage_t;
  now_lk_in: stage_t;
  now_fill: fill_t;
  now_ret: return_t;
  now_req: request_t;
  now_req_valid: boolean;
  now_lk_credit: boolean;
  now_ret_credit: boolean;
  alloc: alloc_t;
  read: boolean;
  read_lookup: lookup_t;
  read_tags: tags_t;
  from_fifo: boolean;
  send: boolean;
  ready: boolean;
  taken: boolean;
  pop: boolean;
  e: retire_t;
  q: 0..WINDOW-1;
begin
  now_b3 := b3;
  now_r := r;
  now_lk_in := lk_in;
  now_fill := fill_in;
  now_ret := ret_out;
  now_req := req_out;
  now_req_valid := req_out_valid;
  now_lk_credit := lk_credit;
  now_ret_credit := ret_credit_out;

  -- a credit is spent in the cycle in which its pulse is in the input register
  if ret_credit_in then
    assert "return credit not expected" ret_credits < RET_CREDITS;
    ret_credits := ret_credits + 1;
  end;
  if req_credit_in then
    assert "request credit not expected" req_credits < REQ_CREDITS;
    req_credits := req_credits + 1;
  end;
  if hub_credit_in then
    assert "lookup credit not expected" hub_credits < IN_FIFO_DEPTH;
    hub_credits := hub_credits + 1;
  end;

  -- replacement loop decision
  o := outcome();
  undefine alloc;
  alloc.valid := false;
  if decided(o) then
    l := b2.lookup;
    t := b2_tags();
    if o = MISS then
      w := victim(l.set);
      for k: sector_t do
        assert "way allocated while a request for it is outstanding" requested(l.set, w, k) = 0;
      end;
      alloc.valid := true;
      alloc.set := l.set;
      alloc.way := w;
      alloc.tag := l.tag;
    else
      w := hit_way(t, l);
    end;
    for k: sector_t do
      mask[k] := !SECTORED | k = l.sector | (FAULT = 3 & o = MISS);
      if (o = MISS | o = SECTOR_MISS) & mask[k] then
        assert "second request for one fill id and sector" requested(l.set, w, k) = 0;
      end;
    end;
  end;

  -- tag read decision
  read := hold_count + (now_r.valid ? 1 : 0) <= 1 & (fifo_count > 0 | now_lk_in.valid)
    & (!now_b3.alloc.valid | FAULT = 1);
  from_fifo := fifo_count > 0;
  if read then
    if from_fifo then
      read_lookup := fifo[0];
    else
      read_lookup := now_lk_in.lookup;
    end;
    if now_b3.alloc.valid then
      undefine read_tags;
    else
      read_tags := tag_sram[read_lookup.set];
    end;
  end;

  send := miss_count > 0 & req_credits > 0;
  ready := data_ready();
  pop := pop_ok();

  -- cases that the run must reach
  cover "a tag write holds off the tag read"
    hold_count + (now_r.valid ? 1 : 0) <= 1 & (fifo_count > 0 | now_lk_in.valid) & now_b3.alloc.valid;
  cover "a lookup in R takes the tag written in B3"
    now_r.valid & now_b3.alloc.valid & now_b3.alloc.set = now_r.lookup.set;
  cover "a lookup in H takes the tag written in B3"
    hold_count > 0 & now_b3.alloc.valid & now_b3.alloc.set = hold[0].lookup.set;
  cover "a waiting lookup takes the tag written in B3"
    o = STALL & now_b3.alloc.valid & now_b3.alloc.set = b2.lookup.set;
  cover "a miss waits for an unlocked way"
    o = STALL & hit_way(b2_tags(), b2.lookup) = WAYS & victim(b2.lookup.set) = WAYS;
  cover "a lookup waits for a queue entry" o = STALL & (retire_full() | miss_full());
  cover "a way is reused" o = MISS & lines[l.set][w].valid;
  cover "a fill write holds off the data read"
    retire_count > 0 & ret_credits > 0 & now_fill.valid & now_fill.sector = retire[0].sector
    & line_present(retire[0].set, retire[0].way, retire[0].sector);
  cover "the data read waits for a return credit"
    retire_count > 0 & ret_credits = 0 & line_present(retire[0].set, retire[0].way, retire[0].sector);
  cover "a sector miss" !SECTORED | o = SECTOR_MISS;
  cover "the entry in B3 holds back a second request"
    !SECTORED | (o = HIT & !lines[l.set][w].present[l.sector]
    & !exists i: 0..RETIRE_DEPTH-1 do i < retire_count & retire[i].set = l.set & retire[i].way = w
      & retire[i].sector = l.sector end);

  -- lock clear against the head; a write by the loop to the same line wins
  if FAULT != 5 then
    for s: set_t do
      for v: way_t do
        if lines[s][v].lock & passed(head_in, lines[s][v].seq)
          & !(decided(o) & l.set = s & w = v) then
          clear_lock(s, v);
        end;
      end;
    end;
  end;

  -- data read stage
  undefine ret_out;
  ret_out.valid := false;
  if ready then
    e := retire[0];
    assert "read of an invalid line" lines[e.set][e.way].valid;
    assert "return data is not the line's data" data_sram[e.set][e.way][e.sector] = e.tag;
    ret_out.valid := true;
    ret_out.seq := e.seq;
    ret_credits := ret_credits - 1;
    for i := 0 to RETIRE_DEPTH-1 do
      if i < RETIRE_DEPTH-1 then
        retire[i] := retire[i+1];
      end;
    end;
    undefine retire[RETIRE_DEPTH-1];
    retire_count := retire_count - 1;
  end;

  -- B3: tag write and queue pushes
  if now_b3.alloc.valid then
    tag_sram[now_b3.alloc.set][now_b3.alloc.way] := now_b3.alloc.tag;
  end;
  if now_b3.retire_valid then
    assert "retire queue overflow" retire_count < RETIRE_DEPTH;
    retire[retire_count] := now_b3.retire;
    retire_count := retire_count + 1;
  end;

  -- miss queue to the request register
  undefine req_out;
  req_out_valid := false;
  if send then
    req_out := miss[0];
    req_out_valid := true;
    req_credits := req_credits - 1;
    for i := 0 to MISS_DEPTH-1 do
      if i < MISS_DEPTH-1 then
        miss[i] := miss[i+1];
      end;
    end;
    undefine miss[MISS_DEPTH-1];
    miss_count := miss_count - 1;
  end;
  if now_b3.miss_valid then
    assert "miss queue overflow" miss_count < MISS_DEPTH;
    miss[miss_count] := now_b3.miss;
    miss_count := miss_count + 1;
  end;

  -- fill write
  if now_fill.valid then
    assert "fill beat for a line that did not request it"
      lines[now_fill.set][now_fill.way].valid & tag_sram[now_fill.set][now_fill.way] = now_fill.tag
      & !lines[now_fill.set][now_fill.way].present[now_fill.sector];
    data_sram[now_fill.set][now_fill.way][now_fill.sector] := now_fill.tag;
    lines[now_fill.set][now_fill.way].present[now_fill.sector] := true;
  end;
  undefine fill_in;
  fill_in.valid := false;

  -- replacement loop write
  undefine b3;
  b3.alloc := alloc;
  b3.retire_valid := false;
  b3.miss_valid := false;
  if decided(o) then
    if o = MISS then
      lines[l.set][w].valid := true;
      for k: sector_t do
        lines[l.set][w].present[k] := false;
      end;
      undefine data_sram[l.set][w];
    end;
    if o = MISS | o = SECTOR_MISS then
      b3.miss_valid := true;
      b3.miss.set := l.set;
      b3.miss.way := w;
      b3.miss.tag := l.tag;
      b3.miss.mask := mask;
    end;
    lines[l.set][w].lock := true;
    lines[l.set][w].seq := l.seq;
    touch(l.set, w);
    b3.retire_valid := true;
    b3.retire.set := l.set;
    b3.retire.way := w;
    b3.retire.sector := l.sector;
    b3.retire.tag := l.tag;
    b3.retire.seq := l.seq;
  end;

  -- every copy of a lookup's tags takes the tag written in B3
  for i := 0 to HOLD_DEPTH-1 do
    if i < hold_count then
      correct(hold[i].tags, hold[i].lookup.set, now_b3.alloc);
    end;
  end;
  if now_r.valid then
    correct(now_r.tags, now_r.lookup.set, now_b3.alloc);
  end;
  if o = STALL & FAULT != 2 then
    correct(b2.tags, b2.lookup.set, now_b3.alloc);
  end;
  taken := false;
  if o != STALL then
    if hold_count > 0 then
      b2 := hold[0];
      for i := 0 to HOLD_DEPTH-1 do
        if i < HOLD_DEPTH-1 then
          hold[i] := hold[i+1];
        end;
      end;
      undefine hold[HOLD_DEPTH-1];
      hold_count := hold_count - 1;
    elsif now_r.valid then
      b2 := now_r;
      taken := true;
    else
      undefine b2;
      b2.valid := false;
    end;
  end;
  if now_r.valid & !taken then
    assert "hold register overflow" hold_count < HOLD_DEPTH;
    hold[hold_count] := now_r;
    hold_count := hold_count + 1;
    cover "the hold register fills" hold_count = HOLD_DEPTH;
  end;

  -- tag read and input fifo
  undefine r;
  r.valid := false;
  if read then
    r.valid := true;
    r.lookup := read_lookup;
    r.tags := read_tags;
    if from_fifo then
      for i := 0 to IN_FIFO_DEPTH-1 do
        if i < IN_FIFO_DEPTH-1 then
          fifo[i] := fifo[i+1];
        end;
      end;
      undefine fifo[IN_FIFO_DEPTH-1];
      fifo_count := fifo_count - 1;
    end;
  end;
  if now_lk_in.valid & !(read & !from_fifo) then
    assert "input fifo overflow" fifo_count < IN_FIFO_DEPTH;
    fifo[fifo_count] := now_lk_in.lookup;
    fifo_count := fifo_count + 1;
  end;
  lk_credit := read;
  undefine lk_in;
  lk_in.valid := false;

  -- credit pulses
  ret_credit_in := now_ret_credit;
  req_credit_in := credit;
  if credit then
    req_owed := req_owed - 1;
  end;
  hub_credit_in := now_lk_credit;

  -- requests reach the l2
  if now_req_valid then
    for k: sector_t do
      if now_req.mask[k] then
        assert "second request for one fill id and sector" isundefined(pending[now_req.set][now_req.way][k]);
        pending[now_req.set][now_req.way][k] := now_req.tag;
      end;
    end;
    assert "request credit not owed" req_owed < REQ_CREDITS;
    req_owed := req_owed + 1;
  end;

  -- data stage
  if now_ret.valid then
    assert "return fifo overflow" ret_fifo_count < RET_CREDITS;
    ret_fifo[ret_fifo_count] := now_ret.seq;
    ret_fifo_count := ret_fifo_count + 1;
  end;
  ret_credit_out := pop;
  if pop then
    assert "return out of order" ret_fifo[0] = head;
    window[slot_of(head)].arrived := window[slot_of(head)].arrived + 1;
    for i := 0 to RET_CREDITS-1 do
      if i < ret_fifo_count-1 then
        ret_fifo[i] := ret_fifo[i+1];
      end;
    end;
    undefine ret_fifo[ret_fifo_count-1];
    ret_fifo_count := ret_fifo_count - 1;
  end;

  -- head broadcast and retirement
  head_in := head_out;
  head_out := head;
  if head != tail then
    q := slot_of(head);
    if window[q].arrived = window[q].slots & (head != newest() | split_left = 0) then
      undefine window[q];
      head := (head + 1) % SEQS;
    end;
  end;

  -- split
  if n > 0 then
    q := slot_of(tail);
    window[q].slots := n - 1;
    window[q].arrived := 0;
    split_left := n - 1;
    tail := (tail + 1) % SEQS;
  end;

  if head_in != 0 then
    rotate();
  end;
end;

procedure issue(s: set_t; t: tag_t; k: sector_t);
begin
  lk_in.valid := true;
  lk_in.lookup.set := s;
  lk_in.lookup.tag := t;
  lk_in.lookup.sector := k;
  lk_in.lookup.seq := newest();
  split_left := split_left - 1;
  hub_credits := hub_credits - 1;
end;

procedure deliver(s: set_t; w: way_t; k: sector_t);
begin
  fill_in.valid := true;
  fill_in.set := s;
  fill_in.way := w;
  fill_in.sector := k;
  fill_in.tag := pending[s][w][k];
  undefine pending[s][w][k];
end;

-- the tag SRAMs come out of reset holding some tag in every word
ruleset power_up: tag_t do
startstate
begin
  undefine lk_in;
  lk_in.valid := false;
  undefine fifo;
  fifo_count := 0;
  lk_credit := false;
  undefine r;
  r.valid := false;
  undefine hold;
  hold_count := 0;
  undefine b2;
  b2.valid := false;
  undefine b3;
  b3.alloc.valid := false;
  b3.retire_valid := false;
  b3.miss_valid := false;
  for s: set_t do
    for w: way_t do
      tag_sram[s][w] := power_up;
    end;
  end;
  for s: set_t do
    for w: way_t do
      lines[s][w].valid := false;
      lines[s][w].lock := false;
      undefine lines[s][w].seq;
      for k: sector_t do
        lines[s][w].present[k] := false;
      end;
      if FAULT = 4 then
        lru[s][w] := 0;
      else
        lru[s][w] := WAYS - 1 - w;
      end;
    end;
  end;
  undefine retire;
  retire_count := 0;
  undefine miss;
  miss_count := 0;
  undefine req_out;
  req_out_valid := false;
  req_credits := REQ_CREDITS;
  req_credit_in := false;
  undefine fill_in;
  fill_in.valid := false;
  undefine data_sram;
  undefine ret_out;
  ret_out.valid := false;
  ret_credits := RET_CREDITS;
  ret_credit_in := false;
  head_in := 0;

  undefine window;
  head := 0;
  tail := 0;
  split_left := 0;
  head_out := 0;
  hub_credits := IN_FIFO_DEPTH;
  hub_credit_in := false;
  undefine ret_fifo;
  ret_fifo_count := 0;
  ret_credit_out := false;
  undefine pending;
  req_owed := 0;
end;
end;

-- Each rule is one clock edge. Its parameters are the inputs of that cycle: a new quad
-- at the split (n - 1 slots), a lookup sent to the bank, a fill beat from the l2 and a
-- request credit returned by the link.

ruleset n: 0..SLOTS+1; credit: boolean do
  rule "cycle"
    (!credit | req_owed > 0) & quad_ok(n)
  ==>
  begin
    cycle(n, credit);
  end;

  ruleset s: set_t; t: tag_t; k: sector_t do
    rule "cycle with lookup"
      lookup_ok(n) & (!credit | req_owed > 0) & quad_ok(n)
    ==>
    begin
      cycle(n, credit);
      issue(s, t, k);
    end;
  end;

  ruleset fs: set_t; fw: way_t; fk: sector_t do
    rule "cycle with fill"
      !isundefined(pending[fs][fw][fk]) & (!credit | req_owed > 0) & quad_ok(n)
    ==>
    begin
      cycle(n, credit);
      deliver(fs, fw, fk);
    end;

    ruleset s: set_t; t: tag_t; k: sector_t do
      rule "cycle with lookup and fill"
        !isundefined(pending[fs][fw][fk]) & lookup_ok(n) & (!credit | req_owed > 0)
        & quad_ok(n)
      ==>
      begin
        cycle(n, credit);
        issue(s, t, k);
        deliver(fs, fw, fk);
      end;
    end;
  end;
end;

invariant "no set holds one tag twice"
  forall s: set_t do forall a: way_t do forall c: way_t do
    (a != c & lines[s][a].valid & lines[s][c].valid) -> line_tag(s, a) != line_tag(s, c)
  end end end;

invariant "lru stack is a permutation"
  FAULT = 4 | forall s: set_t do forall a: way_t do forall c: way_t do
    a != c -> lru[s][a] != lru[s][c]
  end end end;
