-- Pool requests of a channel partition against the overflow pool
--
-- Cuts, each to keep the run within minutes:
--   One partition is modelled with its port. The other partitions appear
--     only where they share the pool: their APPENDs and FREEs reach the
--     allocator and their EVICTs the spill FIFO, in any order between
--     this port's steps. Their own ports, credits and chains are not
--     modelled.
--   Two buckets, two walk slots, three pool lines, a chain limit of three
--     lines, three credits and a spill FIFO of one entry. With four
--     credits the run takes over four minutes.
--   The allocator's stock, the free list and the read of the head's link
--     are modelled; the read ahead of the next line is not.
--   Rows and columns are not modelled: whether a record hits a line is
--     chosen freely at each compare. That each address sits in a chain
--     once is checked in the lookup pipeline model.
--   Masks and counts are not modelled. One record chosen by the checker
--     is followed through every merge, move and spill.
--   No cycle timing: each request is served in one step, so bank
--     conflicts appear only as orders of service.
--   At most two responses wait between the pool and the port.
--   The drain is a walker of its own that takes the buckets in any order
--     and always reads the pool lines; no record issues while it runs.

const
  BUCKETS: 2;
  SLOTS: 2;
  LINES: 3;
  CREDITS: 3;
  LIMIT: 3;
  RSP_DEPTH: 2;
  CHAN: 0;
  OTHER: 1;

  -- 0 is the design; 1 to 9 each change one rule (see the Makefile)
  VARIANT: 0;

type
  port_t: 0..1;               -- 0 this partition, 1 the others
  bucket_t: scalarset(BUCKETS);
  slot_t: scalarset(SLOTS);
  line_t: 0..LINES-1;
  ptr_t: 0..LINES;             -- LINES stands for no line
  watch_t: 0..2;
  known_t: 0..LIMIT-1;
  kept_t: 0..LIMIT-2;
  credit_t: 0..CREDITS+1;

  line_data: record
    watch: watch_t;
    lvalid: boolean;
    link: line_t;
  end;

  bucket_line: record
    valid: boolean;
    data: line_data;
  end;

  op_t: enum { READ, WRITE_LINK, WRITE_MERGE, WRITE_LINE, APPEND, EVICT, FREE };

  -- who asked for a response: a walk slot or the drain
  waiter: record
    drain: boolean;
    slot: slot_t;
  end;

  -- who travels with a READ or APPEND and its response for the order
  -- check only; the port carries no such field.
  request: record
    op: op_t;
    addr: line_t;
    data: line_data;
    who: waiter;
  end;

  response: record
    op: op_t;
    addr: line_t;
    empty: boolean;
    data: line_data;
    who: waiter;
  end;

  slot_state: enum { S_IDLE, S_WALK, S_READ, S_APPEND, S_LINK, S_EVICT, S_LINE, S_TAIL };

  slot_rec: record
    st: slot_state;
    keep: boolean;
    bucket: bucket_t;
    watch: 0..1;
    known: known_t;
    addr: array[kept_t] of line_t;
    line: array[kept_t] of line_data;
    taken: line_t;
  end;

  drain_state: enum { D_IDLE, D_HEAD, D_NEXT, D_READ, D_SPILL, D_FREE, D_CLEAR, D_WAIT };

  drain_rec: record
    st: drain_state;
    drained: array[bucket_t] of boolean;
    bucket: bucket_t;
    at: ptr_t;
    line: line_data;
  end;

  port_rec: record
    credit: credit_t;
    buffer: array[0..CREDITS-1] of request;
    count: 0..CREDITS;
    rsp: array[0..RSP_DEPTH-1] of response;
    rsp_count: 0..RSP_DEPTH;
    early: boolean;
  end;

  holder_t: enum { H_FRESH, H_FREE, H_STOCK, H_CHAN, H_OTHER };

var
  bucket: array[bucket_t] of bucket_line;
  slot: array[slot_t] of slot_rec;
  whose: array[0..SLOTS-1] of waiter;
  waiting: 0..SLOTS;
  drain: drain_rec;
  port: port_rec;
  pool: array[line_t] of line_data;
  holder: array[line_t] of holder_t;
  fresh: ptr_t;
  stock: array[0..1] of line_t;
  stock_count: 0..2;
  free_head: ptr_t;
  next_ok: boolean;
  next_free: ptr_t;
  fetch_busy: boolean;
  fetch_at: line_t;
  spill_full: boolean;
  spill_port: port_t;
  spill_watch: watch_t;
  watching: boolean;
  stopped: boolean;


-- Helpers

function sat(a: watch_t; b: watch_t): watch_t;
begin
  if a + b > 2 then return 2; endif;
  return a + b;
end;

function pool_empty(): boolean;
begin
  return stock_count = 0 & free_head = LINES & fresh = LINES;
end;

function busy(b: bucket_t): boolean;
begin
  return exists s: slot_t do slot[s].st != S_IDLE & slot[s].bucket = b end;
end;

function slots_idle(): boolean;
begin
  return forall s: slot_t do slot[s].st = S_IDLE end;
end;

function chan_quiet(): boolean;
begin
  return slots_idle() & drain.st = D_IDLE & port.count = 0
       & port.rsp_count = 0 & waiting = 0;
end;

function all_quiet(): boolean;
begin
  return chan_quiet() & !spill_full;
end;

function chain_continues(s: slot_t): boolean;
begin
  if slot[s].known = 0 then return bucket[slot[s].bucket].data.lvalid; endif;
  return slot[s].line[slot[s].known-1].lvalid;
end;

function chain_next(s: slot_t): line_t;
begin
  if slot[s].known = 0 then return bucket[slot[s].bucket].data.link; endif;
  return slot[s].line[slot[s].known-1].link;
end;

function at_tail(s: slot_t): boolean;
begin
  return slot[s].st = S_WALK & !chain_continues(s);
end;

function record_line(s: slot_t): line_data;
var d: line_data;
begin
  d.watch := slot[s].watch;
  d.lvalid := false;
  undefine d.link;
  return d;
end;

function link_data(a: line_t): line_data;
var d: line_data;
begin
  undefine d;
  d.lvalid := true;
  d.link := a;
  return d;
end;

function next_of(d: line_data): ptr_t;
begin
  if d.lvalid then return d.link; endif;
  return LINES;
end;


-- Partition side

procedure send(op: op_t; a: line_t; d: line_data);
begin
  assert port.credit > 0 "request sent without a credit";
  assert port.count < CREDITS "request into a full port buffer";
  alias q: port.buffer[port.count] do
    q.op := op;
    if op = APPEND | op = EVICT then undefine q.addr; else q.addr := a; endif;
    q.data := d;
    undefine q.who;
  end;
  port.count := port.count + 1;
  port.credit := port.credit - 1;
end;

procedure expect(s: slot_t);
begin
  assert waiting < SLOTS "more responses outstanding than waiters";
  whose[waiting].drain := false;
  whose[waiting].slot := s;
  port.buffer[port.count-1].who := whose[waiting];
  waiting := waiting + 1;
end;

procedure expect_drain();
begin
  assert waiting < SLOTS "more responses outstanding than waiters";
  whose[waiting].drain := true;
  undefine whose[waiting].slot;
  port.buffer[port.count-1].who := whose[waiting];
  waiting := waiting + 1;
end;

procedure finish(s: slot_t);
begin
  slot[s].st := S_IDLE;
  undefine slot[s].watch;
  undefine slot[s].taken;
end;

procedure drop_kept(s: slot_t);
begin
  slot[s].keep := false;
  undefine slot[s].bucket;
  slot[s].known := 0;
  undefine slot[s].addr;
  undefine slot[s].line;
end;

procedure keep_line(s: slot_t; a: line_t; d: line_data);
begin
  assert slot[s].known < LIMIT-1 "chain longer than the limit";
  slot[s].addr[slot[s].known] := a;
  slot[s].line[slot[s].known] := d;
  slot[s].known := slot[s].known + 1;
end;


-- Records for a bucket that is not busy. Whether a record hits a line is
-- left open, so every walk length is covered.
ruleset b: bucket_t; w: 0..1 do
  rule "record fills or merges into the bucket line"
    !stopped & drain.st = D_IDLE & !busy(b) & (w = 0 | !watching)
  ==>
  begin
    if bucket[b].valid then
      bucket[b].data.watch := sat(bucket[b].data.watch, w);
    else
      bucket[b].valid := true;
      bucket[b].data.watch := w;
      bucket[b].data.lvalid := false;
    endif;
    if w = 1 then watching := true; endif;
  end;
end;

-- The record goes to the idle slot that keeps its bucket's lines; without
-- one, any idle slot may take it.
function keeps(s: slot_t; b: bucket_t): boolean;
begin
  return slot[s].st = S_IDLE & slot[s].keep & slot[s].bucket = b;
end;

ruleset b: bucket_t; w: 0..1; s: slot_t do
  rule "record misses the bucket line and takes a walk slot"
    !stopped & drain.st = D_IDLE & !busy(b) & (w = 0 | !watching)
    & bucket[b].valid & slot[s].st = S_IDLE
    & (keeps(s, b) | VARIANT = 7 | !exists o: slot_t do keeps(o, b) end)
  ==>
  begin
    if !(slot[s].keep & slot[s].bucket = b) then
      drop_kept(s);
      slot[s].keep := true;
      slot[s].bucket := b;
    endif;
    slot[s].st := S_WALK;
    slot[s].watch := w;
    if w = 1 then watching := true; endif;
  end;
end;

ruleset s: slot_t; i: kept_t do
  rule "slot merges into a kept line"
    slot[s].st = S_WALK & i < slot[s].known & port.credit > 0
  ==>
  var d: line_data;
  begin
    d := slot[s].line[i];
    if VARIANT != 4 then
      d.watch := sat(d.watch, slot[s].watch);
    endif;
    send(WRITE_MERGE, slot[s].addr[i], d);
    slot[s].line[i] := d;
    finish(s);
  end;
end;

ruleset s: slot_t do
  rule "slot reads the next chain line"
    slot[s].st = S_WALK & chain_continues(s) & port.credit > 0
  ==>
  var d: line_data;
  begin
    undefine d;
    send(READ, chain_next(s), d);
    expect(s);
    slot[s].st := S_READ;
  end;

  rule "slot appends at the tail"
    at_tail(s) & !pool_empty() & port.credit > 0
    & (slot[s].known + 1 < LIMIT | (VARIANT = 6 & slot[s].known + 1 = LIMIT))
  ==>
  begin
    send(APPEND, 0, record_line(s));
    expect(s);
    slot[s].st := S_APPEND;
  end;

  rule "slot links the appended line"
    slot[s].st = S_LINK & port.credit > 0
  ==>
  var k: known_t;
  begin
    k := slot[s].known;
    send(WRITE_LINK, slot[s].addr[k-1], link_data(slot[s].taken));
    slot[s].line[k-1].lvalid := true;
    slot[s].line[k-1].link := slot[s].taken;
    keep_line(s, slot[s].taken, record_line(s));
    finish(s);
  end;

  -- The head goes out; the second line moves into the bucket line and its
  -- pool line takes the record as the new tail.
  rule "slot evicts the head"
    (slot[s].st = S_EVICT
     | at_tail(s) & (slot[s].known + 1 >= LIMIT | (pool_empty() & VARIANT != 5)))
    & port.credit > 0
  ==>
  begin
    alias bl: bucket[slot[s].bucket] do
      send(EVICT, 0, bl.data);
      if slot[s].known = 0 then
        bl.data := record_line(s);
        finish(s);
      else
        bl.data.watch := slot[s].line[0].watch;
        bl.data.lvalid := true;
        -- With a chain of two lines the old tail's contents are now in the
        -- bucket line, so the bucket line links to the freed line.
        if slot[s].line[0].lvalid then
          bl.data.link := slot[s].line[0].link;
        elsif VARIANT = 8 then
          bl.data := slot[s].line[0];
        else
          bl.data.link := slot[s].addr[0];
        endif;
        slot[s].st := S_LINE;
      endif;
    end;
  end;

  rule "slot writes the record into the freed line"
    slot[s].st = S_LINE & port.credit > 0
  ==>
  var a: line_t;
      tail: line_t;
      k: known_t;
  begin
    alias sl: slot[s] do
      k := sl.known;
      a := sl.addr[0];
      tail := sl.addr[k-1];
      send(WRITE_LINE, a, record_line(s));

      -- kept lines rotate; the freed line becomes the tail
      for i: kept_t do
        if i + 1 < k then
          sl.addr[i] := sl.addr[i+1];
          sl.line[i] := sl.line[i+1];
        endif;
      end;
      sl.addr[k-1] := a;
      sl.line[k-1] := record_line(s);
      if k >= 2 | VARIANT = 8 then
        sl.taken := tail;
        sl.st := S_TAIL;
      else
        finish(s);
      endif;
    end;
  end;

  rule "slot links the old tail to the freed line"
    slot[s].st = S_TAIL & port.credit > 0
  ==>
  begin
    alias sl: slot[s] do
      send(WRITE_LINK, sl.taken, link_data(sl.addr[sl.known-1]));
      for i: kept_t do
        if i < sl.known then
          if sl.addr[i] = sl.taken then
            sl.line[i].lvalid := true;
            sl.line[i].link := sl.addr[sl.known-1];
          endif;
        endif;
      end;
      finish(s);
    end;
  end;
end;


-- Responses reach the partition in request order, and each goes to the
-- waiter at the head of the partition's queue.
rule "partition takes a response"
  port.rsp_count > 0
==>
var r: response;
    w: waiter;
begin
  alias pr: port do
    if VARIANT = 2 & pr.rsp_count > 1 then
      r := pr.rsp[1];
      pr.rsp[1] := pr.rsp[0];
    else
      r := pr.rsp[0];
    endif;
    for i: 0..RSP_DEPTH-1 do
      if i + 1 < RSP_DEPTH then pr.rsp[i] := pr.rsp[i+1]; endif;
    end;
    undefine pr.rsp[RSP_DEPTH-1];
    pr.rsp_count := pr.rsp_count - 1;
  end;

  if waiting = 0 then error "response with nothing outstanding"; endif;
  w := whose[0];
  if w.drain != r.who.drain then error "response out of order"; endif;
  if !w.drain then
    if w.slot != r.who.slot then error "response out of order"; endif;
  endif;
  for i: 0..SLOTS-1 do
    if i + 1 < SLOTS then whose[i] := whose[i+1]; endif;
  end;
  undefine whose[SLOTS-1];
  waiting := waiting - 1;

  if w.drain then
    if drain.st != D_READ | r.op != READ | r.addr != drain.at then
      error "response out of order at the drain";
    endif;
    drain.line := r.data;
    drain.st := D_SPILL;
  else
    alias sl: slot[w.slot] do
      if sl.st = S_READ then
        if r.op != READ | r.addr != chain_next(w.slot) then
          error "response out of order at a walk slot";
        endif;
        keep_line(w.slot, r.addr, r.data);
        sl.st := S_WALK;
      elsif sl.st = S_APPEND then
        if r.op != APPEND then
          error "response out of order at a walk slot";
        endif;
        if r.empty & VARIANT = 5 then
          sl.st := S_WALK;
        elsif r.empty then
          sl.st := S_EVICT;
        elsif sl.known = 0 then
          bucket[sl.bucket].data.lvalid := true;
          bucket[sl.bucket].data.link := r.addr;
          keep_line(w.slot, r.addr, record_line(w.slot));
          finish(w.slot);
        else
          sl.taken := r.addr;
          sl.st := S_LINK;
        endif;
      else
        error "response for a slot that waits for none";
      endif;
    end;
  endif;
end;


-- Drain: each bucket's chain is spilled and its pool lines are freed.

rule "drain command"
  !stopped & drain.st = D_IDLE & slots_idle()
==>
begin
  for s: slot_t do drop_kept(s); end;
  for b: bucket_t do drain.drained[b] := false; end;
  drain.st := D_HEAD;
end;

ruleset b: bucket_t do
  rule "drain takes a bucket"
    drain.st = D_HEAD & isundefined(drain.bucket) & !drain.drained[b]
  ==>
  begin
    drain.bucket := b;
  end;
end;

rule "drain spills the bucket line"
  drain.st = D_HEAD & !isundefined(drain.bucket)
  & (!bucket[drain.bucket].valid | port.credit > 0)
==>
begin
  if bucket[drain.bucket].valid then
    send(EVICT, 0, bucket[drain.bucket].data);
    drain.at := next_of(bucket[drain.bucket].data);
    drain.st := D_NEXT;
  else
    drain.st := D_CLEAR;
  endif;
end;

rule "drain reads a pool line"
  drain.st = D_NEXT & (drain.at = LINES | port.credit > 0)
==>
var d: line_data;
begin
  if drain.at = LINES then
    undefine drain.at;
    drain.st := D_CLEAR;
  else
    undefine d;
    send(READ, drain.at, d);
    expect_drain();
    drain.st := D_READ;
  endif;
end;

rule "drain spills a pool line"
  drain.st = D_SPILL & port.credit > 0
==>
begin
  send(EVICT, 0, drain.line);
  drain.st := D_FREE;
end;

rule "drain frees a pool line"
  drain.st = D_FREE & port.credit > 0
==>
var d: line_data;
begin
  undefine d;
  send(FREE, drain.at, d);
  drain.at := next_of(drain.line);
  undefine drain.line;
  drain.st := D_NEXT;
end;

rule "drain clears the bucket line"
  drain.st = D_CLEAR
==>
begin
  undefine bucket[drain.bucket];
  bucket[drain.bucket].valid := false;
  drain.drained[drain.bucket] := true;
  undefine drain.bucket;
  if forall b: bucket_t do drain.drained[b] end then
    undefine drain.drained;
    drain.st := D_WAIT;
  else
    drain.st := D_HEAD;
  endif;
end;

rule "drain done"
  drain.st = D_WAIT & port.credit = CREDITS
  & !(spill_full & spill_port = CHAN)
==>
begin
  drain.st := D_IDLE;
end;


-- Pool side

procedure pop();
begin
  alias pr: port do
    for i: 0..CREDITS-1 do
      if i + 1 < CREDITS then pr.buffer[i] := pr.buffer[i+1]; endif;
    end;
    undefine pr.buffer[CREDITS-1];
    pr.count := pr.count - 1;
    if pr.early then
      pr.early := false;
    else
      pr.credit := pr.credit + 1;
    endif;
  end;
end;

procedure respond(op: op_t; a: ptr_t; empty: boolean; d: line_data; who: waiter);
begin
  assert port.rsp_count < RSP_DEPTH "response path overflow";
  alias r: port.rsp[port.rsp_count] do
    r.op := op;
    if a = LINES then undefine r.addr; else r.addr := a; endif;
    r.empty := empty;
    r.data := d;
    r.who := who;
  end;
  port.rsp_count := port.rsp_count + 1;
end;

function owner(p: port_t): holder_t;
begin
  if p = CHAN then return H_CHAN; endif;
  return H_OTHER;
end;

procedure check_owner(a: line_t);
begin
  if holder[a] != H_CHAN then
    error "request for a pool line that the port does not hold";
  endif;
end;

-- An APPEND takes the first stock line and writes the record into it.
procedure allocate(p: port_t; d: line_data);
var a: line_t;
    n: line_data;
begin
  n := d;
  n.lvalid := false;
  undefine n.link;
  assert stock_count > 0 "APPEND served from an empty stock";
  a := stock[0];
  if stock_count > 1 then stock[0] := stock[1]; else undefine stock[0]; endif;
  undefine stock[1];
  stock_count := stock_count - 1;
  if holder[a] != H_STOCK then error "line allocated twice"; endif;
  holder[a] := owner(p);
  pool[a] := n;
  if p = CHAN then respond(APPEND, a, false, n, port.buffer[0].who); endif;
end;

procedure release(a: line_t);
begin
  undefine pool[a];
  if free_head = LINES then
    pool[a].lvalid := false;
  else
    pool[a].lvalid := true;
    pool[a].link := free_head;
  endif;
  next_free := free_head;
  next_ok := true;
  free_head := a;
  holder[a] := H_FREE;
end;

rule "pool serves READ"
  port.count > 0 & port.buffer[0].op = READ & port.rsp_count < RSP_DEPTH
==>
var a: line_t;
begin
  a := port.buffer[0].addr;
  check_owner(a);
  respond(READ, a, false, pool[a], port.buffer[0].who);
  pop();
end;

rule "pool serves WRITE_LINK"
  port.count > 0 & port.buffer[0].op = WRITE_LINK
==>
var a: line_t;
begin
  a := port.buffer[0].addr;
  check_owner(a);
  pool[a].lvalid := port.buffer[0].data.lvalid;
  pool[a].link := port.buffer[0].data.link;
  pop();
end;

rule "pool serves WRITE_MERGE"
  port.count > 0 & port.buffer[0].op = WRITE_MERGE
==>
var a: line_t;
begin
  a := port.buffer[0].addr;
  check_owner(a);
  pool[a].watch := port.buffer[0].data.watch;
  pop();
end;

rule "pool serves WRITE_LINE"
  port.count > 0 & port.buffer[0].op = WRITE_LINE
==>
var a: line_t;
begin
  a := port.buffer[0].addr;
  check_owner(a);
  pool[a] := port.buffer[0].data;
  pop();
end;

rule "pool serves APPEND"
  port.count > 0 & port.buffer[0].op = APPEND & port.rsp_count < RSP_DEPTH
  & (stock_count > 0 | pool_empty())
==>
var d: line_data;
begin
  if pool_empty() then
    undefine d;
    respond(APPEND, LINES, true, d, port.buffer[0].who);
  else
    allocate(CHAN, port.buffer[0].data);
  endif;
  pop();
end;

rule "pool serves FREE"
  port.count > 0 & port.buffer[0].op = FREE
==>
var a: line_t;
begin
  a := port.buffer[0].addr;
  check_owner(a);
  release(a);
  pop();
end;

rule "spill unit takes EVICT"
  port.count > 0 & port.buffer[0].op = EVICT & !spill_full
==>
begin
  spill_full := true;
  spill_port := CHAN;
  spill_watch := port.buffer[0].data.watch;
  pop();
end;

rule "port returns the credit of a waiting EVICT early"
  VARIANT = 1 & port.count > 0 & port.buffer[0].op = EVICT
  & spill_full & !port.early
==>
begin
  port.early := true;
  port.credit := port.credit + 1;
end;

-- APPENDs take lines only from the stock, never from the list head that a
-- FREE of the same cycle writes behind the freed line. Variant 9 gives an
-- APPEND the list head straight away while the stock is empty, in the
-- cycle of a FREE.
rule "FREE and another partition's APPEND in one cycle"
  VARIANT = 9 & !stopped & port.count > 0 & port.buffer[0].op = FREE
  & free_head != LINES & next_ok & stock_count = 0
==>
var a: line_t;
    h: line_t;
begin
  a := port.buffer[0].addr;
  check_owner(a);
  h := free_head;
  holder[h] := H_OTHER;
  pool[h].watch := 0;
  pool[h].lvalid := false;
  undefine pool[h].link;
  undefine pool[a];
  pool[a].lvalid := true;
  pool[a].link := h;
  holder[a] := H_FREE;
  free_head := a;
  next_free := h;
  next_ok := true;
  pop();
end;

rule "free-list manager reads the head's link"
  free_head != LINES & !next_ok & !fetch_busy
==>
begin
  fetch_busy := true;
  fetch_at := free_head;
end;

-- The link read belongs to the line it read. A FREE in between has made
-- another line the head, and then the result is dropped.
rule "head's link arrives"
  fetch_busy
==>
begin
  if fetch_at = free_head & !next_ok | VARIANT = 3 then
    next_free := next_of(pool[fetch_at]);
    next_ok := true;
  endif;
  fetch_busy := false;
  undefine fetch_at;
end;

-- The stock is refilled from the free list while it holds a line, and from
-- the fresh counter only when the list is empty.
rule "allocator moves a line into the stock"
  stock_count < 2
  & (free_head != LINES & next_ok | free_head = LINES & fresh < LINES)
==>
var a: line_t;
begin
  if free_head != LINES then
    a := free_head;
    free_head := next_free;
    next_ok := false;
    undefine next_free;
  else
    a := fresh;
    fresh := fresh + 1;
  endif;
  stock[stock_count] := a;
  stock_count := stock_count + 1;
  undefine pool[a];
  holder[a] := H_STOCK;
end;

rule "spill line leaves the chip"
  spill_full
==>
begin
  if spill_watch > 1 then error "record merged twice"; endif;
  if spill_watch = 1 then
    if !watching then error "record spilled twice"; endif;
    watching := false;
  endif;
  spill_full := false;
  undefine spill_port;
  undefine spill_watch;
end;


-- The other partitions

rule "another partition's APPEND is served"
  !stopped & stock_count > 0
==>
var d: line_data;
begin
  d.watch := 0;
  d.lvalid := false;
  undefine d.link;
  allocate(OTHER, d);
end;

ruleset a: line_t do
  rule "another partition's FREE is served"
    !stopped & holder[a] = H_OTHER
  ==>
  begin
    release(a);
  end;
end;

rule "another partition's EVICT is granted"
  !stopped & !spill_full
==>
begin
  spill_full := true;
  spill_port := OTHER;
  spill_watch := 0;
end;


-- Deadlock: once new records, drain commands and the other port's
-- requests stop, every state must run to quiescence. A state with no rule
-- left to fire before that is reported as a deadlock.

rule "inputs stop"
  !stopped
==>
begin
  stopped := true;
end;

rule "inputs resume at quiescence"
  stopped & all_quiet()
==>
begin
  stopped := false;
end;


startstate
begin
  for b: bucket_t do
    undefine bucket[b];
    bucket[b].valid := false;
  end;
  for s: slot_t do
    undefine slot[s];
    slot[s].st := S_IDLE;
    slot[s].keep := false;
    slot[s].known := 0;
  end;
  undefine whose;
  waiting := 0;
  undefine drain;
  drain.st := D_IDLE;
  undefine port;
  port.credit := CREDITS;
  port.count := 0;
  port.rsp_count := 0;
  port.early := false;
  undefine pool;
  for a: line_t do holder[a] := H_FRESH; end;
  fresh := 0;
  undefine stock;
  stock_count := 0;
  free_head := LINES;
  next_ok := false;
  undefine next_free;
  fetch_busy := false;
  undefine fetch_at;
  spill_full := false;
  undefine spill_port;
  undefine spill_watch;
  watching := false;
  stopped := false;
end;


-- Checks

-- The free list from its head holds every free line once, the stock its
-- own lines once, and a known link of the head is the head's link.
function free_list_exact(): boolean;
var seen: array[line_t] of boolean;
    at: ptr_t;
begin
  for a: line_t do seen[a] := false; end;
  at := free_head;
  while at != LINES do
    if seen[at] | holder[at] != H_FREE then return false; endif;
    seen[at] := true;
    at := next_of(pool[at]);
  end;
  for a: line_t do
    if holder[a] = H_FREE & !seen[a] then return false; endif;
  end;
  for i: 0..1 do
    if i < stock_count then
      if seen[stock[i]] | holder[stock[i]] != H_STOCK then return false; endif;
      seen[stock[i]] := true;
    endif;
  end;
  for a: line_t do
    if holder[a] = H_STOCK & !seen[a] then return false; endif;
  end;
  if next_ok & free_head != LINES then
    if next_free != next_of(pool[free_head]) then return false; endif;
  endif;
  return true;
end;

-- When the partition is quiet its chains hold exactly its lines, each
-- once.
function chains_exact(): boolean;
var seen: array[line_t] of boolean;
    at: ptr_t;
begin
  for a: line_t do seen[a] := false; end;
  for b: bucket_t do
    if bucket[b].valid then
      at := next_of(bucket[b].data);
      while at != LINES do
        if seen[at] | holder[at] != H_CHAN then return false; endif;
        seen[at] := true;
        at := next_of(pool[at]);
      end;
    endif;
  end;
  for a: line_t do
    if holder[a] = H_CHAN & !seen[a] then return false; endif;
  end;
  return true;
end;

function chains_short(): boolean;
var at: ptr_t;
    n: 0..LINES+2;
begin
  for b: bucket_t do
    if bucket[b].valid then
      n := 1;
      at := next_of(bucket[b].data);
      while at != LINES & n <= LIMIT do
        n := n + 1;
        at := next_of(pool[at]);
      end;
      if n > LIMIT then return false; endif;
    endif;
  end;
  return true;
end;

function watch_total(): 0..8;
var n: 0..8;
    at: ptr_t;
    k: 0..LINES+1;
begin
  n := 0;
  for b: bucket_t do
    if bucket[b].valid then
      n := n + bucket[b].data.watch;
      at := next_of(bucket[b].data);
      k := 0;
      while at != LINES & k <= LINES do
        n := n + pool[at].watch;
        k := k + 1;
        at := next_of(pool[at]);
      end;
    endif;
  end;
  return n;
end;

invariant "credits: one credit for each free buffer entry"
  port.credit + port.count = CREDITS + (port.early ? 1 : 0);

invariant "ownership: free list exact"
  free_list_exact();

invariant "ownership: fresh lines unused"
  forall a: line_t do (holder[a] = H_FRESH) = (a >= fresh) end;

invariant "ownership: quiet chains hold exactly the partition's lines"
  chan_quiet() -> chains_exact();

invariant "chain limit: quiet chains within the limit"
  chan_quiet() -> chains_short();

invariant "data: watched record held exactly once when quiet"
  all_quiet() -> watch_total() = (watching ? 1 : 0);

-- Coverage: each of these must occur at least once

cover "EVICT waits at the buffer head for a full spill FIFO"
  port.count = CREDITS & port.buffer[0].op = EVICT & spill_full;

cover "a walk slot waits for a credit"
  port.credit = 0 & exists s: slot_t do slot[s].st = S_LINE | slot[s].st = S_TAIL end;

cover "APPEND answered with the empty flag"
  port.rsp_count > 0 & port.rsp[0].op = APPEND & port.rsp[0].empty;

cover "a slot meets pool_empty at the tail of a short chain"
  pool_empty() & exists s: slot_t do at_tail(s) & slot[s].known + 1 < LIMIT end;

cover "eviction from a full chain of three lines"
  exists s: slot_t do slot[s].st = S_TAIL end;

cover "both slots wait for responses"
  waiting = SLOTS & !whose[0].drain & !whose[1].drain;

cover "FREE at the buffer head while the head's link read is in flight"
  fetch_busy & port.count > 0 & port.buffer[0].op = FREE;

cover "APPEND at the buffer head waits for the stock"
  port.count > 0 & port.buffer[0].op = APPEND & stock_count = 0 & !pool_empty();

cover "a slot merges into a kept line without reading the pool"
  exists s: slot_t do slot[s].st = S_WALK & slot[s].known > 0 & !isundefined(slot[s].watch) end
  & port.count = 0 & waiting = 0;

cover "drain done with the pool shared"
  drain.st = D_WAIT & exists a: line_t do holder[a] = H_OTHER end;
