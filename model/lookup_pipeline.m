-- Lookup pipeline of one channel partition, cycle by cycle
--
-- Cuts, each to keep the run within minutes:
--   Three buckets: 0 and 2 in bank 0, 1 in bank 1.
--   Two row and column values in all, so a chain never fills up. The
--     Makefile also runs this model with two buckets and three values,
--     where chains fill up and rotate.
--   Masks and counts are not modelled. One record for bucket 0, chosen
--     by the checker, is followed through every merge.
--   A chain limit of two lines, so a chain has at most one pool line.
--   A pool of two lines for this partition. The other partitions appear
--     only as APPEND answers with the empty flag set.
--   The port is cut to the order of its answers: a write reaches the
--     pool line when it is sent, and READ and APPEND are answered in
--     request order after any delay of one cycle or more. Credits, the
--     port buffer and the spill FIFO are in the pool protocol model.
--   When both slots have a pool request, slot 0's goes first; the chip
--     alternates between them.
--   The queue is its head register. A record reaches it in any write
--     cycle, as from a full queue; one arriving in a read cycle would
--     wait for the next write cycle anyway.
--   No drain, bucket clear or configuration change.

const
  BUCKETS: 3;
  TAGS: 2;
  LIMIT: 2;
  SLOTS: 2;
  LINES: 2;
  WAIT_LIMIT: 3;

  -- 0 is the design; 1 to 10 each change one rule (see the Makefile)
  VARIANT: 0;

type
  bucket_t: 0..BUCKETS-1;
  bank_t: 0..1;
  tag_t: scalarset(TAGS);
  slot_t: 0..SLOTS-1;
  pick_t: 0..SLOTS;            -- SLOTS stands for no slot
  line_t: 0..LINES-1;
  ptr_t: 0..LINES;             -- LINES stands for no line
  watch_t: 0..2;
  known_t: 0..LIMIT-1;
  kept_t: 0..LIMIT-2;

  line_data: record
    tag: tag_t;
    watch: watch_t;
    lvalid: boolean;
    link: line_t;
  end;

  bucket_line: record
    valid: boolean;
    data: line_data;
  end;

  -- The line a record read is not kept: as long as no write to its bucket
  -- falls between its read and its compare, it equals the bank's line.
  -- writes counts such writes.
  record_reg: record
    valid: boolean;
    bucket: bucket_t;
    tag: tag_t;
    watch: 0..1;
    writes: 0..2;
    wr: bucket_line;
  end;

  forward_reg: record
    valid: boolean;
    bucket: bucket_t;
  end;

  slot_state: enum { S_IDLE, S_WALK, S_READ, S_APPEND, S_EVICT, S_LINK, S_LINE, S_FLUSH };

  slot_rec: record
    st: slot_state;
    keep: boolean;
    bucket: bucket_t;
    tag: tag_t;
    watch: 0..1;
    bw: boolean;
    bl: bucket_line;
    wait: 0..WAIT_LIMIT;
    known: known_t;
    addr: array[kept_t] of line_t;
    line: array[kept_t] of line_data;
    taken: line_t;
  end;

var
  phase: 0..1;
  head: record_reg;
  replay: array[0..1] of record_reg;
  l1: record_reg;
  l2: record_reg;
  l3: record_reg;
  l4: record_reg;
  fwd: forward_reg;
  bank: array[bucket_t] of bucket_line;
  slot: array[slot_t] of slot_rec;
  last_taken: slot_t;
  asked: array[0..SLOTS-1] of slot_t;
  asking: 0..SLOTS;
  pool: array[line_t] of line_data;
  taken: array[line_t] of boolean;
  watching: boolean;
  stopped: boolean;


-- Helpers

function bank_of(b: bucket_t): bank_t;
begin
  return b % 2;
end;

function sat(a: watch_t; b: watch_t): watch_t;
begin
  if a + b > 2 then return 2; endif;
  return a + b;
end;

function held(b: bucket_t): boolean;
begin
  return exists s: slot_t do slot[s].st != S_IDLE & slot[s].bucket = b end;
end;

function slot_free(): boolean;
begin
  return exists s: slot_t do slot[s].st = S_IDLE end;
end;

function pool_empty(): boolean;
begin
  return forall a: line_t do taken[a] end;
end;

function quiet(): boolean;
begin
  return !head.valid & !replay[0].valid & !l1.valid & !l2.valid & !l3.valid
       & !l4.valid & (forall s: slot_t do slot[s].st = S_IDLE end);
end;

function record_line(s: slot_t): line_data;
var d: line_data;
begin
  d.tag := slot[s].tag;
  d.watch := slot[s].watch;
  d.lvalid := false;
  undefine d.link;
  return d;
end;

function next_of(d: line_data): ptr_t;
begin
  if d.lvalid then return d.link; endif;
  return LINES;
end;

-- The bucket line as the slot sees it: its own pending write, else the
-- bank's line, which no one else writes while the slot owns the bucket.
function slot_line(s: slot_t): bucket_line;
begin
  if slot[s].bw then return slot[s].bl; endif;
  return bank[slot[s].bucket];
end;

function chain_next(s: slot_t): ptr_t;
var l: bucket_line;
begin
  l := slot_line(s);
  if slot[s].known = 0 then return next_of(l.data); endif;
  return next_of(slot[s].line[slot[s].known-1]);
end;

function kept_hit(s: slot_t): ptr_t;
begin
  for i: kept_t do
    if i < slot[s].known then
      if slot[s].line[i].tag = slot[s].tag then return i; endif;
    endif;
  end;
  return LINES;
end;

procedure clear_record(var r: record_reg);
begin
  undefine r;
  r.valid := false;
end;

procedure keep_line(s: slot_t; a: line_t; d: line_data);
begin
  assert slot[s].known < LIMIT-1 "chain longer than the limit";
  slot[s].addr[slot[s].known] := a;
  slot[s].line[slot[s].known] := d;
  slot[s].known := slot[s].known + 1;
end;

procedure drop_kept(s: slot_t);
begin
  slot[s].keep := false;
  undefine slot[s].bucket;
  slot[s].known := 0;
  undefine slot[s].addr;
  undefine slot[s].line;
end;

procedure finish(s: slot_t);
begin
  slot[s].st := S_IDLE;
  undefine slot[s].tag;
  undefine slot[s].watch;
  undefine slot[s].bl;
  slot[s].bw := false;
  undefine slot[s].wait;
  undefine slot[s].taken;
end;

procedure push_replay(r: record_reg);
var q: record_reg;
begin
  q := r;
  undefine q.writes;
  undefine q.wr;
  if !replay[0].valid then
    replay[0] := q;
  elsif !replay[1].valid then
    replay[1] := q;
  else
    error "squashed records overflow the replay registers";
  endif;
end;

procedure pop_front();
begin
  if replay[0].valid then
    replay[0] := replay[1];
    clear_record(replay[1]);
  else
    clear_record(head);
  endif;
end;

function front(): record_reg;
begin
  if replay[0].valid then return replay[0]; endif;
  return head;
end;


-- Records from the queue

ruleset b: bucket_t; t: tag_t; w: 0..1 do
  rule "record reaches the queue head"
    !stopped & phase = 1 & !head.valid & (w = 0 | !watching & b = 0)
  ==>
  begin
    head.valid := true;
    head.bucket := b;
    head.tag := t;
    head.watch := w;
    if w = 1 then watching := true; endif;
  end;
end;


-- Pool port

procedure ask(s: slot_t);
begin
  assert asking < SLOTS "more requests outstanding than slots";
  asked[asking] := s;
  asking := asking + 1;
end;

procedure spill(d: line_data);
begin
  if d.watch > 1 then error "record merged twice"; endif;
  if d.watch = 1 then
    if !watching then error "record spilled twice"; endif;
    watching := false;
  endif;
end;

procedure check_taken(a: line_t);
begin
  if !taken[a] then error "request for a pool line that is free"; endif;
end;

-- The oldest READ or APPEND is answered.
procedure answer(full: boolean);
var s: slot_t;
    a: ptr_t;
begin
  s := asked[0];
  if asking > 1 then asked[0] := asked[1]; else undefine asked[0]; endif;
  undefine asked[1];
  asking := asking - 1;

  alias sl: slot[s] do
    if sl.st = S_READ then
      a := chain_next(s);
      check_taken(a);
      keep_line(s, a, pool[a]);
      sl.st := S_WALK;
    elsif sl.st = S_APPEND then
      a := LINES;
      for l: line_t do
        if !taken[l] & a = LINES then a := l; endif;
      end;
      if a = LINES | full then
        sl.st := S_EVICT;
      else
        taken[a] := true;
        pool[a] := record_line(s);
        if sl.known = 0 then
          sl.bl := slot_line(s);
          sl.bl.data.lvalid := true;
          sl.bl.data.link := a;
          sl.bw := true;
          sl.wait := 0;
          keep_line(s, a, record_line(s));
          sl.st := S_FLUSH;
        else
          sl.taken := a;
          sl.st := S_LINK;
        endif;
      endif;
    else
      error "answer for a slot that asked for none";
    endif;
  end;
end;


-- Slot steps, at most one pool request a cycle

-- The head goes out; a second line moves into the bucket line, and its
-- pool line takes the record as the new tail.
procedure evict(s: slot_t);
var a: line_t;
begin
  alias sl: slot[s] do
    sl.bl := slot_line(s);
    spill(sl.bl.data);
    sl.bw := true;
    sl.wait := 0;
    if sl.known = 0 then
      sl.bl.data := record_line(s);
      sl.st := S_FLUSH;
    else
      a := sl.addr[0];
      sl.bl.data.tag := sl.line[0].tag;
      sl.bl.data.watch := sl.line[0].watch;
      sl.bl.data.lvalid := true;
      if sl.line[0].lvalid then
        sl.bl.data.link := sl.line[0].link;
      else
        sl.bl.data.link := a;
      endif;
      sl.st := S_LINE;
    endif;
  end;
end;

procedure slot_step(s: slot_t; var port_used: boolean);
var i: ptr_t;
    d: line_data;
    a: line_t;
    k: known_t;
begin
  alias sl: slot[s] do
    if sl.st = S_WALK & !port_used then
      i := kept_hit(s);
      port_used := true;
      if i != LINES then
        d := sl.line[i];
        d.watch := sat(d.watch, sl.watch);
        check_taken(sl.addr[i]);
        pool[sl.addr[i]].watch := d.watch;
        if VARIANT != 4 then
          sl.line[i] := d;
        endif;
        finish(s);
      elsif chain_next(s) != LINES then
        ask(s);
        sl.st := S_READ;
      elsif (sl.known + 1 < LIMIT | (VARIANT = 5 & sl.known + 1 = LIMIT))
            & !pool_empty() then
        ask(s);
        sl.st := S_APPEND;
      elsif VARIANT = 6 & sl.known + 1 < LIMIT then
        -- waits for a free pool line
        port_used := false;
      else
        evict(s);
      endif;

    elsif sl.st = S_EVICT & !port_used then
      evict(s);
      port_used := true;

    elsif sl.st = S_LINK & !port_used then
      k := sl.known;
      check_taken(sl.addr[k-1]);
      pool[sl.addr[k-1]].lvalid := true;
      pool[sl.addr[k-1]].link := sl.taken;
      sl.line[k-1].lvalid := true;
      sl.line[k-1].link := sl.taken;
      keep_line(s, sl.taken, record_line(s));
      undefine sl.taken;
      sl.st := S_FLUSH;
      port_used := true;

    -- With a chain limit of two the freed line is also the old tail, and
    -- the bucket line already links to it.
    elsif sl.st = S_LINE & !port_used then
      assert sl.known = 1 "rotation of a longer chain";
      a := sl.addr[0];
      check_taken(a);
      pool[a] := record_line(s);
      sl.line[0] := record_line(s);
      sl.st := S_FLUSH;
      port_used := true;
    endif;

    if sl.st = S_FLUSH & !sl.bw then
      finish(s);
    endif;
  end;
end;


-- One clk_core cycle. Phase 0 is a read cycle of both banks and phase 1 a
-- write cycle.

procedure count_write(x: bucket_t);
begin
  if l2.valid & l2.bucket = x & l2.writes < 2 then l2.writes := l2.writes + 1; endif;
  if l3.valid & l3.bucket = x & l3.writes < 2 then l3.writes := l3.writes + 1; endif;
end;

procedure cycle(do_answer: boolean; full: boolean);
var access: array[bank_t] of 0..4;
    l4_bank: array[bank_t] of boolean;
    slot_writes: array[slot_t] of boolean;
    busy_start: array[bucket_t] of boolean;
    hold: boolean;
    free_start: boolean;
    use: bucket_line;
    wr: bucket_line;
    next_l1: record_reg;
    next_l2: record_reg;
    next_l3: record_reg;
    next_l4: record_reg;
    next_fwd: forward_reg;
    squash: boolean;
    wrote: boolean;
    pick: pick_t;
    port_used: boolean;
    taken_now: array[slot_t] of boolean;
    r: record_reg;
    b: bucket_t;
begin
  for x: bucket_t do busy_start[x] := held(x); end;
  free_start := slot_free();
  hold := exists s: slot_t do slot[s].bw end;
  for s: slot_t do taken_now[s] := false; end;
  squash := false;
  wrote := false;

  if do_answer then answer(full); endif;

  -- bank accesses: L1 read, L4 write, slot bucket writes in free write
  -- cycles
  for k: bank_t do
    access[k] := 0;
    l4_bank[k] := false;
  end;
  if l1.valid then
    access[bank_of(l1.bucket)] := access[bank_of(l1.bucket)] + 1;
  endif;
  if l4.valid then
    access[bank_of(l4.bucket)] := access[bank_of(l4.bucket)] + 1;
    l4_bank[bank_of(l4.bucket)] := true;
    if held(l4.bucket) then error "record writes a bucket line that a walk slot owns"; endif;
    count_write(l4.bucket);
  endif;
  for s: slot_t do
    slot_writes[s] := false;
    if slot[s].bw & (phase = 1 & access[bank_of(slot[s].bucket)] = 0
                     | VARIANT = 8 & !l4_bank[bank_of(slot[s].bucket)]) then
      access[bank_of(slot[s].bucket)] := access[bank_of(slot[s].bucket)] + 1;
      slot_writes[s] := true;
      count_write(slot[s].bucket);
    endif;
  end;
  for k: bank_t do
    if access[k] > 1 then error "read and write meet in one bank"; endif;
  end;

  -- L3: compare, forwarding select and merge. Only the write of the
  -- record just ahead, one cycle old, may fall after the read.
  if l3.valid then
    b := l3.bucket;
    if held(b) then
      error "record compares while a walk slot still owns its bucket";
    endif;
    if !(l3.writes = 0
         | l3.writes = 1 & fwd.valid & fwd.bucket = b & VARIANT != 3) then
      error "record compares against a line that an older record will still write";
    endif;
    use := bank[b];
    wr := use;
    if !use.valid then
      if use.data.lvalid then error "invalid bucket line with a chain"; endif;
      wr.valid := true;
      wr.data.tag := l3.tag;
      wr.data.watch := l3.watch;
      wr.data.lvalid := false;
      undefine wr.data.link;
      wrote := true;
    elsif use.data.tag = l3.tag then
      wr.data.watch := sat(use.data.watch, l3.watch);
      wrote := true;
    else
      -- into the idle slot that keeps this bucket's lines, else an idle
      -- slot that keeps none, else the idle slot taken less recently
      pick := SLOTS;
      for s: slot_t do
        if slot[s].st = S_IDLE & slot[s].keep & slot[s].bucket = b & VARIANT != 7 then
          pick := s;
        endif;
      end;
      for s: slot_t do
        if slot[s].st = S_IDLE & !slot[s].keep & pick = SLOTS then pick := s; endif;
      end;
      for s: slot_t do
        if slot[s].st = S_IDLE & s != last_taken & pick = SLOTS then pick := s; endif;
      end;
      for s: slot_t do
        if slot[s].st = S_IDLE & pick = SLOTS then pick := s; endif;
      end;
      if pick = SLOTS then error "record needs a walk slot and none is idle"; endif;
      alias sl: slot[pick] do
        if !(sl.keep & sl.bucket = b) then
          drop_kept(pick);
          sl.keep := true;
          sl.bucket := b;
        endif;
        sl.st := S_WALK;
        sl.tag := l3.tag;
        sl.watch := l3.watch;
        sl.bw := false;
      end;
      taken_now[pick] := true;
      last_taken := pick;
      squash := VARIANT != 2;
    endif;
  endif;

  -- writes
  undefine next_fwd;
  next_fwd.valid := false;
  if l4.valid then
    bank[l4.bucket] := l4.wr;
    next_fwd.valid := true;
    next_fwd.bucket := l4.bucket;
  endif;
  for s: slot_t do
    if slot_writes[s] then
      bank[slot[s].bucket] := slot[s].bl;
      slot[s].bw := false;
      undefine slot[s].bl;
      undefine slot[s].wait;
    elsif slot[s].bw & phase = 1 then
      -- the slot's bucket write must land within WAIT_LIMIT write cycles
      if slot[s].wait = WAIT_LIMIT then
        error "walk slot's bucket write finds no free write cycle";
      endif;
      slot[s].wait := slot[s].wait + 1;
    endif;
  end;

  port_used := false;
  for s: slot_t do
    if !taken_now[s] then slot_step(s, port_used); endif;
  end;

  -- stages advance; younger records go back ahead of the queue
  clear_record(next_l1);
  clear_record(next_l4);
  if wrote then
    next_l4 := l3;
    next_l4.wr := wr;
    undefine next_l4.writes;
  endif;
  next_l3 := l2;
  next_l2 := l1;
  if squash then
    if l2.valid then push_replay(l2); endif;
    if l1.valid then push_replay(l1); endif;
    clear_record(next_l3);
    clear_record(next_l2);
  endif;

  -- L0: issue into the next read cycle. A record is held while its bucket
  -- is busy, while no walk slot is idle, and while a slot's bucket write
  -- waits, so that the write soon finds a free write cycle.
  r := front();
  if r.valid & (phase = 1 | VARIANT = 1) & !busy_start[r.bucket]
     & (free_start | VARIANT = 9)
     & (!hold | VARIANT = 10) then
    next_l1 := r;
    next_l1.writes := 0;
    pop_front();
  endif;

  l1 := next_l1;
  l2 := next_l2;
  l3 := next_l3;
  l4 := next_l4;
  fwd := next_fwd;
  phase := 1 - phase;
end;

-- The pool may answer the oldest READ or APPEND in any cycle.
ruleset do_answer: boolean; full: boolean do
  rule "clock"
    !stopped & (do_answer -> asking > 0)
    & (full -> do_answer & slot[asked[0]].st = S_APPEND & !pool_empty())
  ==>
  begin
    cycle(do_answer, full);
  end;
end;


-- Deadlock: once records stop arriving and the pool answers at once,
-- every state must reach quiescence. Two cycles at a time run here, so a
-- state that a read and a write cycle leave unchanged short of quiescence
-- is reported as a deadlock.

rule "inputs stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "two cycles with the inputs stopped"
  stopped & !quiet()
==>
begin
  cycle(asking > 0, false);
  cycle(asking > 0, false);
end;

rule "inputs resume at quiescence"
  stopped & quiet()
==>
begin
  stopped := false;
end;


startstate
begin
  phase := 0;
  clear_record(head);
  clear_record(replay[0]);
  clear_record(replay[1]);
  clear_record(l1);
  clear_record(l2);
  clear_record(l3);
  clear_record(l4);
  undefine fwd;
  fwd.valid := false;
  for b: bucket_t do
    undefine bank[b];
    bank[b].valid := false;
    bank[b].data.lvalid := false;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].st := S_IDLE;
    slot[s].keep := false;
    slot[s].known := 0;
    slot[s].bw := false;
  end;
  last_taken := SLOTS-1;
  undefine asked;
  asking := 0;
  undefine pool;
  for a: line_t do taken[a] := false; end;
  watching := false;
  stopped := false;
end;


-- Checks

-- When quiet: chains within the limit, each row and column once per
-- chain, and every taken pool line in exactly one chain.
function chains_exact(): boolean;
var seen: array[line_t] of boolean;
    used: array[tag_t] of boolean;
    at: ptr_t;
    n: 0..LINES+2;
begin
  for a: line_t do seen[a] := false; end;
  for b: bucket_t do
    if bank[b].valid then
      for t: tag_t do used[t] := false; end;
      used[bank[b].data.tag] := true;
      n := 1;
      at := next_of(bank[b].data);
      while at != LINES do
        if seen[at] | !taken[at] then return false; endif;
        seen[at] := true;
        if used[pool[at].tag] then return false; endif;
        used[pool[at].tag] := true;
        n := n + 1;
        if n > LIMIT then return false; endif;
        at := next_of(pool[at]);
      end;
    elsif bank[b].data.lvalid then
      return false;
    endif;
  end;
  for a: line_t do
    if taken[a] & !seen[a] then return false; endif;
  end;
  return true;
end;

function watch_total(): 0..8;
var n: 0..8;
    at: ptr_t;
begin
  n := 0;
  for b: bucket_t do
    if bank[b].valid then
      n := n + bank[b].data.watch;
      at := next_of(bank[b].data);
      while at != LINES do
        n := n + pool[at].watch;
        at := next_of(pool[at]);
      end;
    endif;
  end;
  return n;
end;

invariant "chain limit: quiet chains within the limit, each address once"
  quiet() -> chains_exact();

invariant "merge lost: watched record held exactly once when quiet"
  quiet() -> watch_total() = (watching ? 1 : 0);


-- Coverage: each of these must occur at least once

cover "forwarding from the record just ahead"
  l3.valid & l3.writes = 1 & fwd.valid & fwd.bucket = l3.bucket;

cover "a younger record squashed and waiting for reissue"
  replay[0].valid;

cover "the queue head waits for its busy bucket"
  phase = 1 & head.valid & !replay[0].valid & held(head.bucket);

-- This one and the next need three buckets.
cover "the queue head waits because both walk slots are busy"
  BUCKETS < 3 | phase = 1 & head.valid & !replay[0].valid & !held(head.bucket) & !slot_free();

cover "a slot bucket write waits for an L4 write in its bank"
  BUCKETS < 3 | phase = 1 & l4.valid
  & exists s: slot_t do slot[s].bw & bank_of(slot[s].bucket) = bank_of(l4.bucket) end;

cover "a slot merges into a kept line without a pool read"
  exists s: slot_t do slot[s].st = S_WALK & kept_hit(s) != LINES end;

cover "APPEND answered with the empty flag"
  exists s: slot_t do slot[s].st = S_EVICT end;

cover "a lone bucket line replaced"
  exists s: slot_t do slot[s].st = S_FLUSH & slot[s].known = 0 & slot[s].bw end;

-- Chains fill up only when there are more values than the limit.
cover "a full chain rotates"
  TAGS <= LIMIT | exists s: slot_t do slot[s].st = S_LINE end;
