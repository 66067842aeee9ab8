-- fragment-arrival tracker, cycle by cycle

const
  RAILS: 2;
  NEED: 2;
  TSLOTS: 2;
  BSLOTS: 2;
  MESSAGES: 4;
  EPOCH0_MESSAGES: 3;
  FAULTS: 1;
  DRAIN_CYCLES: 16;

  -- false replays the check that an arrival acts only on a comparison made
  -- against its slot as it is now
  RECOMPARE_ON_CHANGE: true;

  -- sequence numbers are 3 bits and epochs 2 bits, compared in serial order
  SEQ_MOD: 8;
  EPOCH_MOD: 4;

type
  rail_t: 0..RAILS-1;
  tslot_t: 0..TSLOTS-1;
  bslot_t: 0..BSLOTS-1;
  epoch_t: 0..EPOCH_MOD-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..RAILS;
  stream_t: 0..MESSAGES;
  word_t: 0..1;

  class_t: enum { ClJoin, ClDiscard, ClAllocate, ClWait, ClEnd };

  tag_t: record
    valid: boolean;
    e: epoch_t;
    s: seq_t;
  end;

  arrival_t: record
    valid: boolean;
    e: epoch_t;
    s: seq_t;
    b: bslot_t;
    pending: boolean;
    compared: boolean;
    class: class_t;
  end;

  slot_t: record
    busy: boolean;
    e: epoch_t;
    s: seq_t;
    arrived: array [rail_t] of boolean;
    bslot: array [rail_t] of bslot_t;
    ended: boolean;
    desc_written: boolean;
    expired: boolean;
  end;

  grant_t: record
    valid: boolean;
    lost: boolean;
    tslot: tslot_t;
    e: epoch_t;
    s: seq_t;
    arrived: array [rail_t] of boolean;
    use: array [rail_t] of boolean;
    bslot: array [rail_t] of bslot_t;
  end;

  free_t: record
    valid: boolean;
    b: bslot_t;
  end;

  ram_port_t: record
    enable: boolean;
    write: boolean;
    tslot: tslot_t;
    word: word_t;
    data: tag_t;
  end;

  rtl_t: record
    arrival: array [rail_t] of arrival_t;
    free: array [rail_t] of free_t;
    slot: array [tslot_t] of slot_t;
    last: array [tslot_t] of tag_t;
    grant: grant_t;
    grant_next_slot: tslot_t;
    writer_active: boolean;
    writer_rail: rail_t;
    writer_word: word_t;
    writer_next_rail: rail_t;
    port: ram_port_t;
    read_second: boolean;
    capture_high: boolean;
    rdata: tag_t;
    desc_low: tag_t;
    desc_high: tag_t;
    handshake: array [0..1] of boolean;
    desc_valid: boolean;
  end;

  buffer_t: record
    held: boolean;
    e: epoch_t;
    s: seq_t;
  end;

var
  rtl: rtl_t;
  ram: array [tslot_t] of array [word_t] of tag_t;

  -- partitions and decode control
  stream: array [rail_t] of stream_t;
  buffer: array [rail_t] of array [bslot_t] of buffer_t;
  decoding: grant_t;
  faults: 0..FAULTS;

  -- checker
  handshake_tag: array [0..1] of tag_t;
  desc_tag: tag_t;

function message_epoch(m: stream_t): epoch_t;
begin
  return (m < EPOCH0_MESSAGES ? 0 : 1);
end;

function message_seq(m: stream_t): seq_t;
begin
  return (m < EPOCH0_MESSAGES ? m : m - EPOCH0_MESSAGES);
end;

function tslot_of(s: seq_t): tslot_t;
begin
  return s % TSLOTS;
end;

-- serial order: a newer epoch wins, and within one epoch a sequence number
-- less than half the space ahead is newer
function newer(e1: epoch_t; s1: seq_t; e2: epoch_t; s2: seq_t): boolean;
var de: 0..EPOCH_MOD-1;
    ds: 0..SEQ_MOD-1;
begin
  de := (e1 + EPOCH_MOD - e2) % EPOCH_MOD;
  if de != 0 then
    return de < EPOCH_MOD / 2;
  end;
  ds := (s1 + SEQ_MOD - s2) % SEQ_MOD;
  return ds != 0 & ds < SEQ_MOD / 2;
end;

function count(a: array [rail_t] of boolean): count_t;
var n: count_t;
begin
  n := 0;
  for r: rail_t do
    if a[r] then n := n + 1; end;
  end;
  return n;
end;

-- the protocol's classification of the record in arrival register r
-- against the tracker state as it is now
function classify(r: rail_t): class_t;
var j: tslot_t;
    e: epoch_t;
    s: seq_t;
begin
  e := rtl.arrival[r].e;
  s := rtl.arrival[r].s;
  j := tslot_of(s);
  if rtl.slot[j].busy then
    if e = rtl.slot[j].e & s = rtl.slot[j].s then
      return (rtl.slot[j].arrived[r] ? ClDiscard : ClJoin);
    end;
    if newer(e, s, rtl.slot[j].e, rtl.slot[j].s) then
      return (e != rtl.slot[j].e ? ClEnd : ClWait);
    end;
    return ClDiscard;
  end;
  if rtl.last[j].valid & !newer(e, s, rtl.last[j].e, rtl.last[j].s) then
    return ClDiscard;
  end;
  return ClAllocate;
end;

procedure clear_grant(var g: grant_t);
begin
  g.valid := false;
  undefine g.lost;
  undefine g.tslot;
  undefine g.e;
  undefine g.s;
  for r: rail_t do
    g.arrived[r] := false;
    g.use[r] := false;
    undefine g.bslot[r];
  end;
end;

procedure clear_slot(var t: slot_t);
begin
  t.busy := false;
  undefine t.e;
  undefine t.s;
  for r: rail_t do
    t.arrived[r] := false;
    undefine t.bslot[r];
  end;
  t.ended := false;
  t.desc_written := false;
  t.expired := false;
end;

procedure clear_arrival(var a: arrival_t);
begin
  a.valid := false;
  undefine a.e;
  undefine a.s;
  undefine a.b;
  a.pending := false;
  a.compared := false;
  undefine a.class;
end;

procedure clear_port(var p: ram_port_t);
begin
  p.enable := false;
  undefine p.write;
  undefine p.tslot;
  undefine p.word;
  undefine p.data;
end;

procedure free_buffer(r: rail_t; b: bslot_t);
begin
  if !buffer[r][b].held then
    error "buffer slot freed while not held";
  end;
  buffer[r][b].held := false;
  undefine buffer[r][b].e;
  undefine buffer[r][b].s;
end;

-- one core clock edge: rtl is the present state, next the state after the edge

procedure clock(grant_ready: boolean);
var next: rtl_t;
    act: array [rail_t] of boolean;
    join: array [rail_t] of boolean;
    discard_request: array [rail_t] of boolean;
    discard: array [rail_t] of boolean;
    allocate_request: array [rail_t] of boolean;
    allocate: array [rail_t] of boolean;
    consumed: array [rail_t] of boolean;
    changed: array [tslot_t] of boolean;
    allocated: array [tslot_t] of boolean;
    ready: array [tslot_t] of boolean;
    arrived: array [tslot_t] of array [rail_t] of boolean;
    bslot: array [tslot_t] of array [rail_t] of bslot_t;
    selected: array [tslot_t] of boolean;
    any_selected: boolean;
    pick: tslot_t;
    handshake: boolean;
    writer_done: boolean;
    found: boolean;
    j: tslot_t;
    k: tslot_t;
    n: 0..RAILS;
    w: rail_t;
    b: bslot_t;
begin
  next := rtl;

  -- arrival actions
  for r: rail_t do
    act[r] := rtl.arrival[r].valid & rtl.arrival[r].compared & !rtl.arrival[r].pending;
    if act[r] & rtl.arrival[r].class != classify(r) then
      error "arrival acted on a stale comparison";
    end;
    join[r] := act[r] & rtl.arrival[r].class = ClJoin;
    discard_request[r] := act[r] & rtl.arrival[r].class = ClDiscard;
    allocate_request[r] := act[r] & rtl.arrival[r].class = ClAllocate;
  end;

  -- one discard a cycle, one allocation per tracker slot, lowest rail first
  for r: rail_t do
    discard[r] := discard_request[r];
    allocate[r] := allocate_request[r];
    for q: rail_t do
      if q < r & discard_request[q] then discard[r] := false; end;
      if q < r & allocate_request[r] & allocate_request[q] &
         tslot_of(rtl.arrival[q].s) = tslot_of(rtl.arrival[r].s) then
        allocate[r] := false;
      end;
    end;
  end;

  -- bitmap update and complete-or-timeout test
  for t: tslot_t do
    allocated[t] := false;
    for r: rail_t do
      arrived[t][r] := rtl.slot[t].arrived[r];
      if rtl.slot[t].arrived[r] then
        bslot[t][r] := rtl.slot[t].bslot[r];
      else
        undefine bslot[t][r];
      end;
      if join[r] & tslot_of(rtl.arrival[r].s) = t then
        arrived[t][r] := true;
        bslot[t][r] := rtl.arrival[r].b;
      end;
      if allocate[r] & tslot_of(rtl.arrival[r].s) = t then
        allocated[t] := true;
      end;
    end;
    ready[t] := rtl.slot[t].busy & rtl.slot[t].desc_written &
                (count(arrived[t]) >= NEED | rtl.slot[t].expired | rtl.slot[t].ended);
  end;

  -- grant, round robin from the slot after the last one granted
  for t: tslot_t do selected[t] := false; end;
  any_selected := false;
  if !rtl.grant.valid then
    for i: 0..TSLOTS-1 do
      k := (rtl.grant_next_slot + i) % TSLOTS;
      if !any_selected & ready[k] then
        selected[k] := true;
        any_selected := true;
        pick := k;
      end;
    end;
  end;
  for t: tslot_t do
    changed[t] := allocated[t] | selected[t];
  end;

  -- descriptor RAM port: the grant's two reads first, then the writer
  writer_done := false;
  if any_selected then
    next.port.enable := true;
    next.port.write := false;
    next.port.tslot := pick;
    next.port.word := 0;
    undefine next.port.data;
    next.read_second := true;
  elsif rtl.read_second then
    next.port.enable := true;
    next.port.write := false;
    next.port.word := 1;
    next.read_second := false;
  elsif rtl.writer_active then
    w := rtl.writer_rail;
    next.port.enable := true;
    next.port.write := true;
    next.port.tslot := tslot_of(rtl.arrival[w].s);
    next.port.word := rtl.writer_word;
    next.port.data.valid := true;
    next.port.data.e := rtl.arrival[w].e;
    next.port.data.s := rtl.arrival[w].s;
    if rtl.writer_word = 1 then
      writer_done := true;
      next.writer_active := false;
      undefine next.writer_rail;
      undefine next.writer_word;
    else
      next.writer_word := 1;
    end;
  else
    clear_port(next.port);
  end;

  if !rtl.writer_active then
    found := false;
    for i: 0..RAILS-1 do
      w := (rtl.writer_next_rail + i) % RAILS;
      if !found & rtl.arrival[w].valid & rtl.arrival[w].pending then
        found := true;
        next.writer_active := true;
        next.writer_rail := w;
        next.writer_word := 0;
        next.writer_next_rail := (w + 1) % RAILS;
      end;
    end;
  end;

  -- RAM and descriptor capture
  if rtl.port.enable then
    if rtl.port.write then
      ram[rtl.port.tslot][rtl.port.word] := rtl.port.data;
    else
      next.rdata := ram[rtl.port.tslot][rtl.port.word];
    end;
  else
    undefine next.rdata;
  end;
  next.capture_high := rtl.port.enable & !rtl.port.write & rtl.port.word = 1;
  if next.capture_high then
    next.desc_low := rtl.rdata;

    -- the model forgets a descriptor once both words are read, so a read
    -- before the write shows up as a wrong descriptor
    if !rtl.slot[rtl.port.tslot].busy then
      for v: word_t do
        ram[rtl.port.tslot][v].valid := false;
        undefine ram[rtl.port.tslot][v].e;
        undefine ram[rtl.port.tslot][v].s;
      end;
    end;
  end;
  if rtl.capture_high then
    next.desc_high := rtl.rdata;
  end;

  -- grant handshake and descriptor timing
  handshake := rtl.grant.valid & grant_ready;
  next.handshake[0] := handshake;
  next.handshake[1] := rtl.handshake[0];
  next.desc_valid := rtl.handshake[1];
  if rtl.desc_valid then
    if !desc_tag.valid | rtl.desc_low != desc_tag | rtl.desc_high != desc_tag then
      error "descriptor does not belong to the grant";
    end;
    if !rtl.capture_high & !next.capture_high then
      undefine next.desc_low;
      undefine next.desc_high;
    end;
  end;
  desc_tag := handshake_tag[1];
  handshake_tag[1] := handshake_tag[0];
  if handshake then
    handshake_tag[0].valid := true;
    handshake_tag[0].e := rtl.grant.e;
    handshake_tag[0].s := rtl.grant.s;
  else
    handshake_tag[0].valid := false;
    undefine handshake_tag[0].e;
    undefine handshake_tag[0].s;
  end;

  -- grant register
  if any_selected then
    n := count(arrived[pick]);
    next.grant.valid := true;
    next.grant.lost := n < NEED;
    next.grant.tslot := pick;
    next.grant.e := rtl.slot[pick].e;
    next.grant.s := rtl.slot[pick].s;
    next.grant.arrived := arrived[pick];
    next.grant.bslot := bslot[pick];
    n := 0;
    for r: rail_t do
      next.grant.use[r] := arrived[pick][r] & n < NEED & count(arrived[pick]) >= NEED;
      if next.grant.use[r] then n := n + 1; end;
    end;
    next.grant_next_slot := (pick + 1) % TSLOTS;
  elsif handshake then
    clear_grant(next.grant);
  end;

  -- tracker slots
  for t: tslot_t do
    if selected[t] then
      next.last[t].valid := true;
      next.last[t].e := rtl.slot[t].e;
      next.last[t].s := rtl.slot[t].s;
      clear_slot(next.slot[t]);
    elsif allocated[t] then
      for r: rail_t do
        if allocate[r] & tslot_of(rtl.arrival[r].s) = t then
          next.slot[t].busy := true;
          next.slot[t].e := rtl.arrival[r].e;
          next.slot[t].s := rtl.arrival[r].s;
          next.slot[t].arrived[r] := true;
          next.slot[t].bslot[r] := rtl.arrival[r].b;
        end;
      end;
    elsif rtl.slot[t].busy then
      next.slot[t].arrived := arrived[t];
      next.slot[t].bslot := bslot[t];
      for r: rail_t do
        if act[r] & rtl.arrival[r].class = ClEnd & tslot_of(rtl.arrival[r].s) = t then
          next.slot[t].ended := true;
        end;
      end;
      if writer_done & tslot_of(rtl.arrival[rtl.writer_rail].s) = t then
        next.slot[t].desc_written := true;
      end;

    end;
  end;

  -- discard frees, registered toward the partitions
  for r: rail_t do
    if rtl.free[r].valid then
      free_buffer(r, rtl.free[r].b);
    end;
    next.free[r].valid := discard[r];
    if discard[r] then
      next.free[r].b := rtl.arrival[r].b;
    else
      undefine next.free[r].b;
    end;
  end;

  -- decode control takes the grant
  if handshake then
    if decoding.valid then
      error "grant taken while decode control is busy";
    end;
    decoding := rtl.grant;
  end;

  -- arrival registers
  for r: rail_t do
    consumed[r] := join[r] | discard[r] | (writer_done & rtl.writer_rail = r);
    if consumed[r] then
      clear_arrival(next.arrival[r]);
    elsif rtl.arrival[r].valid then
      next.arrival[r].pending := rtl.arrival[r].pending | allocate[r];
      next.arrival[r].compared := !(RECOMPARE_ON_CHANGE & changed[tslot_of(rtl.arrival[r].s)]);
      next.arrival[r].class := classify(r);
    end;
  end;

  rtl := next;
end;

function rail_has_free_buffer(r: rail_t): boolean;
begin
  for b: bslot_t do
    if !buffer[r][b].held then return true; end;
  end;
  return false;
end;

function idle(): boolean;
begin
  if rtl.grant.valid | decoding.valid | rtl.writer_active then return false; end;
  for t: tslot_t do
    if rtl.slot[t].busy then return false; end;
  end;
  for r: rail_t do
    if rtl.arrival[r].valid | rtl.free[r].valid then return false; end;
    for b: bslot_t do
      if buffer[r][b].held then return false; end;
    end;
  end;
  return true;
end;

startstate
begin
  for r: rail_t do
    clear_arrival(rtl.arrival[r]);
    rtl.free[r].valid := false;
    undefine rtl.free[r].b;
    stream[r] := 0;
    for b: bslot_t do
      buffer[r][b].held := false;
      undefine buffer[r][b].e;
      undefine buffer[r][b].s;
    end;
  end;
  for t: tslot_t do
    clear_slot(rtl.slot[t]);
    rtl.last[t].valid := false;
    undefine rtl.last[t].e;
    undefine rtl.last[t].s;
    for w: word_t do
      ram[t][w].valid := false;
      undefine ram[t][w].e;
      undefine ram[t][w].s;
    end;
  end;
  clear_grant(rtl.grant);
  rtl.grant_next_slot := 0;
  rtl.writer_active := false;
  undefine rtl.writer_rail;
  undefine rtl.writer_word;
  rtl.writer_next_rail := 0;
  clear_port(rtl.port);
  rtl.read_second := false;
  rtl.capture_high := false;
  rtl.rdata.valid := false;
  undefine rtl.rdata.e;
  undefine rtl.rdata.s;
  rtl.desc_low := rtl.rdata;
  rtl.desc_high := rtl.rdata;
  rtl.handshake[0] := false;
  rtl.handshake[1] := false;
  rtl.desc_valid := false;
  clear_grant(decoding);
  faults := 0;
  for i: 0..1 do
    handshake_tag[i] := rtl.rdata;
  end;
  desc_tag := rtl.rdata;
end;

function tracker_idle(): boolean;
begin
  for t: tslot_t do
    if rtl.slot[t].busy then return false; end;
  end;
  for r: rail_t do
    if rtl.arrival[r].valid then return false; end;
  end;
  return exists t: tslot_t do rtl.last[t].valid end;
end;

ruleset grant_ready: boolean do
  rule "core clock"
    (grant_ready -> !decoding.valid)
  ==>
  begin
    clock(grant_ready);
  end;
end;

-- inputs between two clock edges, each as if it had come with the edge before

procedure deliver(r: rail_t; e: epoch_t; s: seq_t);
var b: bslot_t;
begin
  b := 0;
  while buffer[r][b].held do b := b + 1; end;
  rtl.arrival[r].valid := true;
  rtl.arrival[r].e := e;
  rtl.arrival[r].s := s;
  rtl.arrival[r].b := b;
  rtl.arrival[r].pending := false;
  rtl.arrival[r].compared := false;
  buffer[r][b].held := true;
  buffer[r][b].e := e;
  buffer[r][b].s := s;
end;

ruleset r: rail_t do
  rule "good arrival record"
    !rtl.arrival[r].valid & stream[r] < MESSAGES & rail_has_free_buffer(r)
  ==>
  begin
    deliver(r, message_epoch(stream[r]), message_seq(stream[r]));
    stream[r] := stream[r] + 1;
  end;

  -- the link repeats the frame before the next one in the stream
  rule "duplicate arrival record"
    !rtl.arrival[r].valid & faults < FAULTS & stream[r] > 0 &
    rail_has_free_buffer(r)
  ==>
  begin
    deliver(r, message_epoch(stream[r] - 1), message_seq(stream[r] - 1));
    faults := faults + 1;
  end;

  rule "frame lost on the rail"
    stream[r] < MESSAGES & faults < FAULTS
  ==>
  begin
    stream[r] := stream[r] + 1;
    faults := faults + 1;
  end;
end;

ruleset t: tslot_t do
  rule "message timer expires"
    rtl.slot[t].busy & !rtl.slot[t].expired
  ==>
  begin
    rtl.slot[t].expired := true;
  end;
end;

rule "last finished records cleared after an idle timeout"
  tracker_idle()
==>
begin
  for t: tslot_t do
    rtl.last[t].valid := false;
    undefine rtl.last[t].e;
    undefine rtl.last[t].s;
  end;
end;

rule "decode finishes and frees its buffer slots"
  decoding.valid
==>
begin
  for r: rail_t do
    if decoding.arrived[r] then
      free_buffer(r, decoding.bslot[r]);
    end;
  end;
  clear_grant(decoding);
end;

-- from every state, traffic that stops with the decode control always ready
-- and every message timer expired drains within DRAIN_CYCLES; the rule
-- restores the state it started from
rule "traffic stops and drains"
  true
==>
var saved_rtl: rtl_t;
    saved_ram: array [tslot_t] of array [word_t] of tag_t;
    saved_buffer: array [rail_t] of array [bslot_t] of buffer_t;
    saved_decoding: grant_t;
    saved_handshake_tag: array [0..1] of tag_t;
    saved_desc_tag: tag_t;
    cycles: 0..DRAIN_CYCLES;
begin
  saved_rtl := rtl;
  saved_ram := ram;
  saved_buffer := buffer;
  saved_decoding := decoding;
  saved_handshake_tag := handshake_tag;
  saved_desc_tag := desc_tag;
  cycles := 0;
  while !idle() do
    if cycles = DRAIN_CYCLES then
      error "traffic did not drain within the drain bound";
    end;
    cycles := cycles + 1;
    for t: tslot_t do
      if rtl.slot[t].busy then rtl.slot[t].expired := true; end;
    end;
    if decoding.valid then
      for r: rail_t do
        if decoding.arrived[r] then
          free_buffer(r, decoding.bslot[r]);
        end;
      end;
      clear_grant(decoding);
    end;
    clock(true);
  end;
  rtl := saved_rtl;
  ram := saved_ram;
  buffer := saved_buffer;
  decoding := saved_decoding;
  handshake_tag := saved_handshake_tag;
  desc_tag := saved_desc_tag;
end;

function holders(r: rail_t; b: bslot_t): 0..TSLOTS+4;
var n: 0..TSLOTS+4;
begin
  n := 0;
  if rtl.arrival[r].valid & !rtl.arrival[r].pending & rtl.arrival[r].b = b then n := n + 1; end;
  if rtl.free[r].valid & rtl.free[r].b = b then n := n + 1; end;
  if rtl.grant.valid & rtl.grant.arrived[r] & rtl.grant.bslot[r] = b then n := n + 1; end;
  if decoding.valid & decoding.arrived[r] & decoding.bslot[r] = b then n := n + 1; end;
  for t: tslot_t do
    if rtl.slot[t].busy & rtl.slot[t].arrived[r] & rtl.slot[t].bslot[r] = b then n := n + 1; end;
  end;
  return n;
end;

invariant "every held buffer slot has exactly one holder, a free one none"
  forall r: rail_t do forall b: bslot_t do
    holders(r, b) = (buffer[r][b].held ? 1 : 0)
  end end;

invariant "a grant uses only fragments of its own message"
  rtl.grant.valid ->
  forall r: rail_t do
    rtl.grant.arrived[r] ->
    (buffer[r][rtl.grant.bslot[r]].held &
     buffer[r][rtl.grant.bslot[r]].e = rtl.grant.e &
     buffer[r][rtl.grant.bslot[r]].s = rtl.grant.s)
  end;

invariant "a tracker slot holds only fragments of its own message"
  forall t: tslot_t do forall r: rail_t do
    (rtl.slot[t].busy & rtl.slot[t].arrived[r]) ->
    (buffer[r][rtl.slot[t].bslot[r]].e = rtl.slot[t].e &
     buffer[r][rtl.slot[t].bslot[r]].s = rtl.slot[t].s)
  end end;

invariant "grant uses exactly NEED rails of those arrived unless lost"
  rtl.grant.valid ->
  ((rtl.grant.lost = (count(rtl.grant.arrived) < NEED)) &
   (count(rtl.grant.use) = (rtl.grant.lost ? 0 : NEED)) &
   forall r: rail_t do rtl.grant.use[r] -> rtl.grant.arrived[r] end);

invariant "a slot marked written holds its descriptor in the RAM or on the port"
  forall t: tslot_t do
    (rtl.slot[t].busy & rtl.slot[t].desc_written) ->
    (ram[t][0].valid & ram[t][0].e = rtl.slot[t].e & ram[t][0].s = rtl.slot[t].s &
     ((ram[t][1].valid & ram[t][1].e = rtl.slot[t].e & ram[t][1].s = rtl.slot[t].s) |
      (rtl.port.enable & rtl.port.write & rtl.port.tslot = t & rtl.port.word = 1 &
       rtl.port.data.e = rtl.slot[t].e & rtl.port.data.s = rtl.slot[t].s)))
  end;

invariant "a slot in its sequence number's place"
  forall t: tslot_t do rtl.slot[t].busy -> tslot_of(rtl.slot[t].s) = t end;

