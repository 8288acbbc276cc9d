-- AXI message model of the load-store unit: two threads, two normal IDs and a device region.

const
  THREADS: 2;
  NORMAL_IDS: 2;
  DEVICE_ID: 2;                 -- fixed ID of the device region
  IDS: 3;
  SB_SIZE: 2;
  READS: 2;
  OPS: 3;                       -- operations per thread
  VERSIONS: 6;                  -- writes to normal memory, THREADS * OPS

type
  thread_t: 0..THREADS-1;
  writer_t: 0..THREADS;         -- THREADS marks the reset value
  id_t: 0..IDS-1;
  sb_index: 0..SB_SIZE-1;
  sb_count: 0..SB_SIZE;
  read_index: 0..READS-1;
  read_count: 0..READS;
  seq_t: 0..OPS-1;
  op_count: 0..OPS;
  version_t: 0..VERSIONS;
  place_t: enum { NORMAL, DEVICE };
  op_t: enum { LOAD_NORMAL, STORE_NORMAL, LOAD_DEVICE, STORE_DEVICE };
  store_state_t: enum { BUFFERED, ADDRESS_SENT, SENT, COMPLETE };

  value_t: record
    version: version_t;
    writer: writer_t;
    seq: seq_t;
  end;

  store_entry: record
    valid: boolean;
    thread: thread_t;
    place: place_t;
    seq: seq_t;
    id: id_t;
    state: store_state_t;
    older_reads: array [read_index] of boolean;
    version: version_t;         -- set when the slave performs the write
  end;

  read_entry: record
    valid: boolean;
    thread: thread_t;
    place: place_t;
    seq: seq_t;
    id: id_t;
    age: read_index;            -- number of older reads
    sent: boolean;
    floor: version_t;           -- oldest version the load may return
  end;

  read_queue: record
    count: read_count;
    slot: array [read_index] of read_index;
  end;

  write_queue: record
    count: sb_count;
    slot: array [sb_index] of sb_index;
  end;

  response_queue: record
    count: read_count;
    entry: array [read_index] of read_index;
    value: array [read_index] of value_t;
  end;

var
  issued: array [thread_t] of op_count;
  floor: array [thread_t] of version_t;
  device_next: array [thread_t] of op_count;

  sb: array [sb_index] of store_entry;
  sb_head: sb_index;
  sb_used: sb_count;
  reads: array [read_index] of read_entry;

  ar_channel: array [id_t] of read_queue;
  r_channel: array [id_t] of response_queue;
  aw_channel: array [id_t] of write_queue;
  w_channel: write_queue;
  slave_writes: array [id_t] of write_queue;
  b_channel: array [id_t] of write_queue;

  memory: value_t;
  finished: boolean;

-- QUEUES

procedure push_write(var q: write_queue; e: sb_index);
begin
  assert q.count < SB_SIZE "write queue overflow";
  q.slot[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_write(var q: write_queue);
begin
  for i: sb_index do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_read(var q: read_queue; e: read_index);
begin
  assert q.count < READS "read queue overflow";
  q.slot[q.count] := e;
  q.count := q.count + 1;
end;

procedure pop_read(var q: read_queue);
begin
  for i: read_index do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure push_response(var q: response_queue; e: read_index; v: value_t);
begin
  assert q.count < READS "R queue overflow";
  q.entry[q.count] := e;
  q.value[q.count] := v;
  q.count := q.count + 1;
end;

procedure pop_response(var q: response_queue);
begin
  for i: read_index do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
      q.value[i] := q.value[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
  undefine q.value[q.count];
end;

-- STORE BUFFER

function sb_slot(k: sb_count): sb_index;
begin
  return (sb_head + k) % SB_SIZE;
end;

function sb_position(e: sb_index): sb_index;
begin
  return (e + SB_SIZE - sb_head) % SB_SIZE;
end;

function store_pending(t: thread_t): boolean;
begin
  for k: sb_index do
    if k < sb_used & sb[sb_slot(k)].thread = t & sb[sb_slot(k)].state != COMPLETE then
      return true;
    end;
  end;
  return false;
end;

-- youngest incomplete normal store of thread t, or SB_SIZE
function forward_source(t: thread_t): sb_count;
var found: sb_count;
begin
  found := SB_SIZE;
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].thread = t & sb[sb_slot(k)].place = NORMAL & sb[sb_slot(k)].state != COMPLETE then
        found := sb_slot(k);
      end;
    end;
  end;
  return found;
end;

procedure free_complete();
begin
  while sb_used > 0 & sb[sb_head].state = COMPLETE do
    undefine sb[sb_head];
    sb[sb_head].valid := false;
    sb_head := (sb_head + 1) % SB_SIZE;
    sb_used := sb_used - 1;
  end;
end;

-- ID TABLE

function busy(write: boolean; i: id_t): 0..SB_SIZE;
var n: 0..SB_SIZE;
begin
  n := 0;
  if write then
    for k: sb_index do
      if sb[k].valid & sb[k].state != COMPLETE & sb[k].id = i then
        n := n + 1;
      end;
    end;
  else
    for r: read_index do
      if reads[r].valid & reads[r].id = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- rules 2 and 3 of the ID choice; there is one normal block, so any
-- outstanding normal access of the thread matches
function normal_id(t: thread_t; write: boolean): id_t;
var best: id_t;
begin
  if write then
    for k: sb_index do
      if sb[k].valid & sb[k].state != COMPLETE & sb[k].thread = t & sb[k].place = NORMAL then
        return sb[k].id;
      end;
    end;
  else
    for r: read_index do
      if reads[r].valid & reads[r].thread = t & reads[r].place = NORMAL then
        return reads[r].id;
      end;
    end;
  end;
  for i: 0..NORMAL_IDS-1 do
    if busy(write, i) = 0 then
      return i;
    end;
  end;
  best := 0;
  for i: 0..NORMAL_IDS-1 do
    if busy(write, i) < busy(write, best) then
      best := i;
    end;
  end;
  return best;
end;

function free_read(): read_count;
begin
  for r: read_index do
    if !reads[r].valid then
      return r;
    end;
  end;
  return READS;
end;

function reads_used(): read_count;
var n: read_count;
begin
  n := 0;
  for r: read_index do
    if reads[r].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function device_read_outstanding(): boolean;
begin
  for r: read_index do
    if reads[r].valid & reads[r].id = DEVICE_ID then
      return true;
    end;
  end;
  return false;
end;

-- ISSUE

procedure issue_read(t: thread_t; p: place_t; i: id_t);
var r: read_index;
begin
  r := free_read();
  reads[r].valid := true;
  reads[r].thread := t;
  reads[r].place := p;
  reads[r].seq := issued[t];
  reads[r].id := i;
  reads[r].age := reads_used() - 1;
  reads[r].sent := false;
  reads[r].floor := floor[t];
end;

procedure issue_store(t: thread_t; p: place_t; i: id_t);
var e: sb_index;
begin
  e := sb_slot(sb_used);
  sb[e].valid := true;
  sb[e].thread := t;
  sb[e].place := p;
  sb[e].seq := issued[t];
  sb[e].id := i;
  sb[e].state := BUFFERED;
  for r: read_index do
    sb[e].older_reads[r] := reads[r].valid & reads[r].thread = t & reads[r].place = p;
  end;
  sb_used := sb_used + 1;
end;

ruleset t: thread_t; op: op_t do
  rule "issue"
    issued[t] < OPS &
    (op = LOAD_NORMAL -> (forward_source(t) < SB_SIZE | free_read() < READS)) &
    (op = LOAD_DEVICE -> (free_read() < READS & !store_pending(t) & busy(true, DEVICE_ID) = 0)) &
    ((op = STORE_NORMAL | op = STORE_DEVICE) -> sb_used < SB_SIZE)
  ==>
  begin
    switch op
    case LOAD_NORMAL:
      -- a forwarded load never reaches the bus; its source is the thread's latest store
      if forward_source(t) = SB_SIZE then
        issue_read(t, NORMAL, normal_id(t, false));
      end;
    case LOAD_DEVICE:
      issue_read(t, DEVICE, DEVICE_ID);
    case STORE_NORMAL:
      issue_store(t, NORMAL, normal_id(t, true));
    case STORE_DEVICE:
      issue_store(t, DEVICE, DEVICE_ID);
    end;
    issued[t] := issued[t] + 1;
  end;
end;

-- AR IN ISSUE ORDER

ruleset r: read_index do
  rule "send AR"
    reads[r].valid & !reads[r].sent &
    forall s: read_index do (reads[s].valid & !reads[s].sent) -> reads[s].age >= reads[r].age end
  ==>
  begin
    push_read(ar_channel[reads[r].id], r);
    reads[r].sent := true;
  end;
end;

-- DRAIN

function drain_waits(e: sb_index): boolean;
begin
  for r: read_index do
    if sb[e].older_reads[r] then
      return true;
    end;
  end;
  if sb[e].place = DEVICE then
    if device_read_outstanding() then
      return true;
    end;
    for k: sb_index do
      if k < sb_used & sb_slot(k) != e then
        if sb[sb_slot(k)].thread = sb[e].thread & sb[sb_slot(k)].state != COMPLETE & k < sb_position(e) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

ruleset k: sb_index do
  rule "send AW"
    k < sb_used &
    sb[sb_slot(k)].state = BUFFERED &
    (forall j: sb_index do j < k -> (sb[sb_slot(j)].state = SENT | sb[sb_slot(j)].state = COMPLETE) end) &
    !drain_waits(sb_slot(k))
  ==>
  begin
    push_write(aw_channel[sb[sb_slot(k)].id], sb_slot(k));
    sb[sb_slot(k)].state := ADDRESS_SENT;
  end;
end;

ruleset e: sb_index do
  rule "send W"
    sb[e].valid & sb[e].state = ADDRESS_SENT
  ==>
  begin
    push_write(w_channel, e);
    sb[e].state := SENT;
  end;
end;

-- INTERCONNECT

-- W carries no ID, so it pairs with the oldest unpaired AW
ruleset i: id_t do
  rule "pair AW and W"
    aw_channel[i].count > 0 & w_channel.count > 0 & w_channel.slot[0] = aw_channel[i].slot[0]
  ==>
  begin
    push_write(slave_writes[i], aw_channel[i].slot[0]);
    pop_write(aw_channel[i]);
    pop_write(w_channel);
  end;
end;

ruleset i: id_t do
  rule "perform write"
    slave_writes[i].count > 0
  ==>
  var e: sb_index;
  begin
    e := slave_writes[i].slot[0];
    if sb[e].place = NORMAL then
      memory.version := memory.version + 1;
      memory.writer := sb[e].thread;
      memory.seq := sb[e].seq;
      sb[e].version := memory.version;
    else
      assert sb[e].seq >= device_next[sb[e].thread] "device write out of program order";
      device_next[sb[e].thread] := sb[e].seq + 1;
      for j: sb_index do
        if sb[j].valid & sb[j].thread = sb[e].thread & sb[j].seq < sb[e].seq then
          assert sb[j].state = COMPLETE "device write ahead of an older store of its thread";
        end;
      end;
    end;
    pop_write(slave_writes[i]);
    push_write(b_channel[i], e);
  end;
end;

ruleset i: id_t do
  rule "perform read"
    ar_channel[i].count > 0 & r_channel[i].count < READS
  ==>
  var r: read_index;
  var v: value_t;
  begin
    r := ar_channel[i].slot[0];
    if reads[r].place = NORMAL then
      v := memory;
    else
      assert reads[r].seq >= device_next[reads[r].thread] "device read out of program order";
      device_next[reads[r].thread] := reads[r].seq + 1;
      for j: sb_index do
        if sb[j].valid & sb[j].thread = reads[r].thread & sb[j].seq < reads[r].seq then
          assert sb[j].state = COMPLETE "device read ahead of an older store of its thread";
        end;
      end;
      undefine v;
      v.version := 0;
      v.writer := THREADS;
    end;
    pop_read(ar_channel[i]);
    push_response(r_channel[i], r, v);
  end;
end;

-- R AND B AT THE UNIT

function oldest_read(i: id_t): read_count;
var found: read_count;
begin
  found := READS;
  for r: read_index do
    if reads[r].valid & reads[r].sent & reads[r].id = i then
      if found = READS then
        found := r;
      elsif reads[r].age < reads[found].age then
        found := r;
      end;
    end;
  end;
  return found;
end;

function oldest_sent_write(i: id_t): sb_count;
begin
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].state = SENT & sb[sb_slot(k)].id = i then
        return sb_slot(k);
      end;
    end;
  end;
  return SB_SIZE;
end;

ruleset i: id_t do
  rule "take R"
    r_channel[i].count > 0
  ==>
  var r: read_count;
  var v: value_t;
  var t: thread_t;
  begin
    r := oldest_read(i);
    if r = READS then
      error "R beat with no outstanding read on its ID";
    end;
    assert r = r_channel[i].entry[0] "R beat given to the wrong read";
    v := r_channel[i].value[0];
    t := reads[r].thread;
    if reads[r].place = NORMAL then
      assert v.version >= reads[r].floor "load returned a value older than its thread may see";
      assert v.version >= floor[t] "load returned a value older than an earlier load of its thread";
      assert !(v.writer = t & v.seq > reads[r].seq) "load returned a younger store of its thread";
      if v.version > floor[t] then
        floor[t] := v.version;
      end;
    end;
    pop_response(r_channel[i]);
    for s: read_index do
      if reads[s].valid & reads[s].age > reads[r].age then
        reads[s].age := reads[s].age - 1;
      end;
    end;
    for k: sb_index do
      if sb[k].valid then
        sb[k].older_reads[r] := false;
      end;
    end;
    undefine reads[r];
    reads[r].valid := false;
  end;
end;

ruleset i: id_t do
  rule "take B"
    b_channel[i].count > 0
  ==>
  var e: sb_count;
  var t: thread_t;
  begin
    e := oldest_sent_write(i);
    if e = SB_SIZE then
      error "B response with no sent write on its ID";
    end;
    assert e = b_channel[i].slot[0] "B response completed the wrong entry";
    t := sb[e].thread;
    if sb[e].place = NORMAL & sb[e].version > floor[t] then
      floor[t] := sb[e].version;
    end;
    sb[e].state := COMPLETE;
    pop_write(b_channel[i]);
    free_complete();
  end;
end;

-- QUIESCENCE

function quiet(): boolean;
begin
  return (forall t: thread_t do issued[t] = OPS end) & sb_used = 0 &
         (forall r: read_index do !reads[r].valid end);
end;

-- the toggle keeps the finished state from counting as stuttering
rule "finished"
  quiet()
==>
begin
  finished := !finished;
end;

startstate
begin
  finished := false;
  for t: thread_t do
    issued[t] := 0;
    floor[t] := 0;
    device_next[t] := 0;
  end;
  for e: sb_index do
    undefine sb[e];
    sb[e].valid := false;
  end;
  sb_head := 0;
  sb_used := 0;
  for r: read_index do
    undefine reads[r];
    reads[r].valid := false;
  end;
  for i: id_t do
    undefine ar_channel[i];
    ar_channel[i].count := 0;
    undefine r_channel[i];
    r_channel[i].count := 0;
    undefine aw_channel[i];
    aw_channel[i].count := 0;
    undefine slave_writes[i];
    slave_writes[i].count := 0;
    undefine b_channel[i];
    b_channel[i].count := 0;
  end;
  undefine w_channel;
  w_channel.count := 0;
  undefine memory;
  memory.version := 0;
  memory.writer := THREADS;
end;

invariant "read IDs follow the ID rules"
  forall r: read_index do
    reads[r].valid -> ((reads[r].place = DEVICE) = (reads[r].id = DEVICE_ID))
  end;

invariant "writes of one thread to one block share an ID"
  forall j: sb_index do forall k: sb_index do
    (sb[j].valid & sb[k].valid & sb[j].state != COMPLETE & sb[k].state != COMPLETE &
     sb[j].thread = sb[k].thread & sb[j].place = sb[k].place) -> sb[j].id = sb[k].id
  end end;

invariant "every W beat has its AW at the head of its ID"
  w_channel.count > 0 -> exists i: id_t do aw_channel[i].count > 0 & aw_channel[i].slot[0] = w_channel.slot[0] end;

liveness "every operation completes"
  quiet();
