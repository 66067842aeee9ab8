-- fragment arrival protocol of the receive path, message level

const
  RAILS: 3;
  NEED: 2;
  TSLOTS: 2;
  BSLOTS: 2;
  MSGS0: 3;
  MSGS1: 1;
  FAULTS: 2;

  -- false replays the rule as it stood before its counterexample
  EPOCH_ORDER: true;
  SEQ_ORDER: true;
  PAUSE_PASSED: true;

type
  rail_t: scalarset(RAILS);
  tslot_t: 0..TSLOTS-1;
  bslot_t: scalarset(BSLOTS);
  epoch_t: 0..1;
  seq_t: 0..MSGS0-1;
  count_t: 0..RAILS;
  fault_t: 0..FAULTS;

  frame_t: record
    valid: boolean;
    e: epoch_t;
    s: seq_t;
    good: boolean;
  end;

  buf_state_t: enum { BufFree, BufFilled };
  owner_t: enum { OwnNone, OwnFifo, OwnAreg, OwnSlot, OwnGrant, OwnDecode };

  buf_t: record
    state: buf_state_t;
    owner: owner_t;
    e: epoch_t;
    s: seq_t;
  end;

  record_t: record
    valid: boolean;
    good: boolean;
    e: epoch_t;
    s: seq_t;
    b: bslot_t;
  end;

  tag_t: record
    valid: boolean;
    e: epoch_t;
    s: seq_t;
  end;

  slot_t: record
    busy: boolean;
    e: epoch_t;
    s: seq_t;
    arrived: array [rail_t] of boolean;
    bslot: array [rail_t] of bslot_t;
    ended: boolean;
    expired: boolean;
  end;

  grant_t: record
    valid: boolean;
    lost: boolean;
    e: epoch_t;
    s: seq_t;
    arrived: array [rail_t] of boolean;
    bslot: array [rail_t] of bslot_t;
  end;

  class_t: enum { ClJoin, ClDuplicate, ClLate, ClOlder, ClAllocate, ClWait, ClEnd };

var
  -- sender
  send_epoch: epoch_t;
  send_next: 0..MSGS0;
  faults: fault_t;
  dead: array [rail_t] of boolean;

  -- rails and their receive side
  channel: array [rail_t] of frame_t;
  buffer: array [rail_t] of array [bslot_t] of buf_t;
  fifo: array [rail_t] of record_t;

  -- tracker
  areg: array [rail_t] of record_t;
  delivered: array [rail_t] of tag_t;
  slot: array [tslot_t] of slot_t;
  last: array [tslot_t] of tag_t;
  grant: grant_t;

  -- decode and host
  decode: grant_t;

  -- outcome
  reported: array [epoch_t] of array [seq_t] of boolean;

function tslot_of(s: seq_t): tslot_t;
begin
  return s % TSLOTS;
end;

function newer(e1: epoch_t; s1: seq_t; e2: epoch_t; s2: seq_t): boolean;
begin
  return e1 > e2 | (e1 = e2 & s1 > s2);
end;

function arrived_count(a: array [rail_t] of boolean): count_t;
var n: count_t;
begin
  n := 0;
  for r: rail_t do
    if a[r] then n := n + 1; end;
  end;
  return n;
end;

function rail_full(r: rail_t): boolean;
begin
  for b: bslot_t do
    if buffer[r][b].state = BufFree then return false; end;
  end;
  return true;
end;

function classify(r: rail_t): class_t;
var j: tslot_t;
begin
  j := tslot_of(areg[r].s);
  if slot[j].busy then
    if areg[r].e = slot[j].e & areg[r].s = slot[j].s then
      if slot[j].arrived[r] then return ClDuplicate; end;
      return ClJoin;
    end;
    if areg[r].e != slot[j].e then
      if EPOCH_ORDER & areg[r].e < slot[j].e then return ClOlder; end;
      return ClEnd;
    end;
    if SEQ_ORDER & areg[r].s < slot[j].s then return ClOlder; end;
    return ClWait;
  end;
  if last[j].valid then
    if areg[r].e = last[j].e & areg[r].s = last[j].s then return ClLate; end;
    if EPOCH_ORDER & areg[r].e < last[j].e then return ClLate; end;
    if SEQ_ORDER & areg[r].e = last[j].e & areg[r].s < last[j].s then return ClLate; end;
  end;
  return ClAllocate;
end;

function waiting(r: rail_t): boolean;
var c: class_t;
begin
  if !areg[r].valid then return false; end;
  c := classify(r);
  return c = ClWait | c = ClEnd;
end;

-- a rail that holds back frames or records because of the block itself
function blocked(r: rail_t): boolean;
begin
  return rail_full(r) | waiting(r);
end;

function passed(j: tslot_t; r: rail_t): boolean;
begin
  return delivered[r].valid & !newer(slot[j].e, slot[j].s, delivered[r].e, delivered[r].s);
end;

function paused(j: tslot_t): boolean;
begin
  if grant.valid then return true; end;
  for r: rail_t do
    if PAUSE_PASSED then
      if !slot[j].arrived[r] & !passed(j, r) & blocked(r) then return true; end;
    else
      if rail_full(r) then return true; end;
    end;
  end;
  return false;
end;

-- a fragment of the message in tracker slot j that the block itself refuses
-- or holds back, while no copy of it has reached the tracker
function held_back(j: tslot_t): boolean;
var e: epoch_t;
    s: seq_t;
begin
  e := slot[j].e;
  s := slot[j].s;
  for r: rail_t do
    if slot[j].arrived[r] then
    elsif areg[r].valid & areg[r].e = e & areg[r].s = s then
    elsif channel[r].valid & channel[r].good & channel[r].e = e & channel[r].s = s & rail_full(r) then
      return true;
    elsif fifo[r].valid & fifo[r].good & fifo[r].e = e & fifo[r].s = s & waiting(r) then
      return true;
    end;
  end;
  return false;
end;

procedure release(r: rail_t; b: bslot_t; owner: owner_t);
begin
  if buffer[r][b].state != BufFilled then
    error "buffer slot freed while not held";
  end;
  if buffer[r][b].owner != owner then
    error "buffer slot freed by a unit that does not own it";
  end;
  buffer[r][b].state := BufFree;
  buffer[r][b].owner := OwnNone;
  undefine buffer[r][b].e;
  undefine buffer[r][b].s;
end;

-- the arrival register takes the record at the head of the queue as soon as
-- it is empty, and a record of a bad frame is only counted
procedure advance(r: rail_t);
begin
  if fifo[r].valid & !areg[r].valid then
    if fifo[r].good then
      if buffer[r][fifo[r].b].owner != OwnFifo then
        error "arrival record for a buffer slot the queue does not own";
      end;
      areg[r] := fifo[r];
      buffer[r][fifo[r].b].owner := OwnAreg;
      delivered[r].valid := true;
      delivered[r].e := fifo[r].e;
      delivered[r].s := fifo[r].s;
    end;
    fifo[r].valid := false;
    undefine fifo[r].good;
    undefine fifo[r].e;
    undefine fifo[r].s;
    undefine fifo[r].b;
  end;
end;

procedure clear_slot(j: tslot_t);
begin
  slot[j].busy := false;
  undefine slot[j].e;
  undefine slot[j].s;
  for r: rail_t do
    slot[j].arrived[r] := false;
    undefine slot[j].bslot[r];
  end;
  slot[j].ended := false;
  slot[j].expired := false;
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.lost;
  undefine g.e;
  undefine g.s;
  for r: rail_t do
    g.arrived[r] := false;
    undefine g.bslot[r];
  end;
end;

startstate
begin
  send_epoch := 0;
  send_next := 0;
  faults := 0;
  for r: rail_t do
    dead[r] := false;
    channel[r].valid := false;
    undefine channel[r].e;
    undefine channel[r].s;
    undefine channel[r].good;
    for b: bslot_t do
      buffer[r][b].state := BufFree;
      buffer[r][b].owner := OwnNone;
      undefine buffer[r][b].e;
      undefine buffer[r][b].s;
    end;
    fifo[r].valid := false;
    undefine fifo[r].good;
    undefine fifo[r].e;
    undefine fifo[r].s;
    undefine fifo[r].b;
    areg[r].valid := false;
    undefine areg[r].good;
    undefine areg[r].e;
    undefine areg[r].s;
    undefine areg[r].b;
    delivered[r].valid := false;
    undefine delivered[r].e;
    undefine delivered[r].s;
  end;
  for j: tslot_t do
    clear_slot(j);
    last[j].valid := false;
    undefine last[j].e;
    undefine last[j].s;
  end;
  clear_grant(grant);
  clear_grant(decode);
  for e: epoch_t do
    for s: seq_t do
      reported[e][s] := false;
    end;
  end;
end;

-- sender

rule "send a message"
  send_next < (send_epoch = 0 ? MSGS0 : MSGS1) &
  forall r: rail_t do !channel[r].valid end
==>
begin
  for r: rail_t do
    if !dead[r] then
      channel[r].valid := true;
      channel[r].e := send_epoch;
      channel[r].s := send_next;
      channel[r].good := true;
    end;
  end;
  send_next := send_next + 1;
end;

rule "sender core reset, new epoch"
  send_epoch = 0 & send_next > 0
==>
begin
  send_epoch := 1;
  send_next := 0;
end;

-- rails, their faults and the framer

ruleset r: rail_t do

  rule "frame lost"
    channel[r].valid & faults < FAULTS
  ==>
  begin
    channel[r].valid := false;
    undefine channel[r].e;
    undefine channel[r].s;
    undefine channel[r].good;
    faults := faults + 1;
  end;

  rule "frame corrupted"
    channel[r].valid & channel[r].good & faults < FAULTS
  ==>
  begin
    channel[r].good := false;
    faults := faults + 1;
  end;

  rule "rail dies"
    !dead[r] & faults < FAULTS
  ==>
  begin
    dead[r] := true;
    faults := faults + 1;
  end;

  -- the framer takes a free buffer slot at frame start, so a frame is
  -- refused while no slot is free or the arrival queue is full
  ruleset b: bslot_t do
  rule "frame received"
    channel[r].valid & buffer[r][b].state = BufFree & !fifo[r].valid
  ==>
  begin
    fifo[r].valid := true;
    fifo[r].good := channel[r].good;
    fifo[r].e := channel[r].e;
    fifo[r].s := channel[r].s;
    if channel[r].good then
      buffer[r][b].state := BufFilled;
      buffer[r][b].owner := OwnFifo;
      buffer[r][b].e := channel[r].e;
      buffer[r][b].s := channel[r].s;
      fifo[r].b := b;
    else
      undefine fifo[r].b;
    end;
    channel[r].valid := false;
    undefine channel[r].e;
    undefine channel[r].s;
    undefine channel[r].good;
    advance(r);
  end;

  rule "frame received and duplicated by the link"
    channel[r].valid & channel[r].good & buffer[r][b].state = BufFree & !fifo[r].valid &
    faults < FAULTS
  ==>
  begin
    fifo[r].valid := true;
    fifo[r].good := true;
    fifo[r].e := channel[r].e;
    fifo[r].s := channel[r].s;
    fifo[r].b := b;
    buffer[r][b].state := BufFilled;
    buffer[r][b].owner := OwnFifo;
    buffer[r][b].e := channel[r].e;
    buffer[r][b].s := channel[r].s;
    faults := faults + 1;
    advance(r);
  end;
  end;

  rule "arrival processed"
    areg[r].valid &
    classify(r) != ClWait &
    !(classify(r) = ClEnd & slot[tslot_of(areg[r].s)].ended)
  ==>
  var j: tslot_t;
      c: class_t;
      b: bslot_t;
  begin
    j := tslot_of(areg[r].s);
    c := classify(r);
    b := areg[r].b;
    if buffer[r][b].state != BufFilled | buffer[r][b].owner != OwnAreg |
       buffer[r][b].e != areg[r].e | buffer[r][b].s != areg[r].s then
      error "arrival record does not match its buffer slot";
    end;
    switch c
    case ClJoin:
      slot[j].arrived[r] := true;
      slot[j].bslot[r] := b;
      buffer[r][b].owner := OwnSlot;
    case ClAllocate:
      slot[j].busy := true;
      slot[j].e := areg[r].e;
      slot[j].s := areg[r].s;
      slot[j].arrived[r] := true;
      slot[j].bslot[r] := b;
      slot[j].ended := false;
      slot[j].expired := false;
      buffer[r][b].owner := OwnSlot;
    case ClDuplicate, ClLate, ClOlder:
      release(r, b, OwnAreg);
    case ClEnd:
      slot[j].ended := true;
    else
      error "arrival in a state that does not expect it";
    end;
    if c != ClEnd then
      areg[r].valid := false;
      undefine areg[r].good;
      undefine areg[r].e;
      undefine areg[r].s;
      undefine areg[r].b;
      advance(r);
    end;
  end;

end;

-- timers and grant

ruleset j: tslot_t do

  rule "message timer expires"
    slot[j].busy & !slot[j].expired & !paused(j)
  ==>
  begin
    if arrived_count(slot[j].arrived) < NEED & held_back(j) then
      error "timer expired while the block held back a fragment of the message";
    end;
    slot[j].expired := true;
  end;

  rule "grant"
    !grant.valid & slot[j].busy &
    (arrived_count(slot[j].arrived) >= NEED | slot[j].expired | slot[j].ended)
  ==>
  begin
    if reported[slot[j].e][slot[j].s] then
      error "message reported twice";
    end;
    if last[j].valid & !newer(slot[j].e, slot[j].s, last[j].e, last[j].s) then
      error "tracker slot finished messages out of order";
    end;
    for r: rail_t do
      if slot[j].arrived[r] then
        if buffer[r][slot[j].bslot[r]].state != BufFilled |
           buffer[r][slot[j].bslot[r]].owner != OwnSlot |
           buffer[r][slot[j].bslot[r]].e != slot[j].e |
           buffer[r][slot[j].bslot[r]].s != slot[j].s then
          error "grant uses a fragment of another message";
        end;
        buffer[r][slot[j].bslot[r]].owner := OwnGrant;
      end;
    end;
    grant.valid := true;
    grant.lost := arrived_count(slot[j].arrived) < NEED;
    grant.e := slot[j].e;
    grant.s := slot[j].s;
    grant.arrived := slot[j].arrived;
    grant.bslot := slot[j].bslot;
    reported[slot[j].e][slot[j].s] := true;
    last[j].valid := true;
    last[j].e := slot[j].e;
    last[j].s := slot[j].s;
    clear_slot(j);
  end;

end;

-- the tracker forgets its last finished records after it has been idle for a
-- timeout; the model takes the timeout to be longer than any frame stays on
-- a link, so no frame or record is left anywhere then
rule "last finished records cleared after an idle timeout"
  (exists j: tslot_t do last[j].valid end) &
  (forall j: tslot_t do !slot[j].busy end) &
  (forall r: rail_t do !channel[r].valid & !fifo[r].valid & !areg[r].valid end)
==>
begin
  for j: tslot_t do
    last[j].valid := false;
    undefine last[j].e;
    undefine last[j].s;
  end;
end;

-- decode control

rule "decode takes the grant"
  grant.valid & !decode.valid
==>
begin
  decode := grant;
  for r: rail_t do
    if grant.arrived[r] then
      buffer[r][grant.bslot[r]].owner := OwnDecode;
    end;
  end;
  clear_grant(grant);
end;

rule "decode finishes and frees its buffer slots"
  decode.valid
==>
begin
  for r: rail_t do
    if decode.arrived[r] then
      release(r, decode.bslot[r], OwnDecode);
    end;
  end;
  clear_grant(decode);
end;

-- stuttering step of the quiescent state, so that only a real deadlock is stuck

function quiescent(): boolean;
begin
  if send_next < (send_epoch = 0 ? MSGS0 : MSGS1) then return false; end;
  if grant.valid | decode.valid then return false; end;
  for r: rail_t do
    if channel[r].valid | fifo[r].valid | areg[r].valid then return false; end;
    for b: bslot_t do
      if buffer[r][b].state != BufFree then return false; end;
    end;
  end;
  for j: tslot_t do
    if slot[j].busy then return false; end;
  end;
  return true;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- ownership

invariant "every held buffer slot has exactly one owner"
  forall r: rail_t do forall b: bslot_t do
    (buffer[r][b].state = BufFilled) =
    ((fifo[r].valid & fifo[r].good & fifo[r].b = b & buffer[r][b].owner = OwnFifo) |
     (areg[r].valid & areg[r].b = b & buffer[r][b].owner = OwnAreg) |
     (exists j: tslot_t do slot[j].busy & slot[j].arrived[r] & slot[j].bslot[r] = b end &
      buffer[r][b].owner = OwnSlot) |
     (grant.valid & grant.arrived[r] & grant.bslot[r] = b & buffer[r][b].owner = OwnGrant) |
     (decode.valid & decode.arrived[r] & decode.bslot[r] = b & buffer[r][b].owner = OwnDecode))
  end end;

invariant "no two tracker slots refer to one buffer slot"
  forall r: rail_t do forall j: tslot_t do forall k: tslot_t do
    (j != k & slot[j].busy & slot[k].busy & slot[j].arrived[r] & slot[k].arrived[r]) ->
    slot[j].bslot[r] != slot[k].bslot[r]
  end end end;

invariant "a tracker slot holds only its own sequence numbers"
  forall j: tslot_t do slot[j].busy -> tslot_of(slot[j].s) = j end;

invariant "a lost grant carries fewer fragments than a decode needs"
  grant.valid -> (grant.lost = (arrived_count(grant.arrived) < NEED));
