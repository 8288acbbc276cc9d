-- Cycle model of the load-store unit's issue stage, store buffer, tracker, ID table and ROB.

const
  THREADS: 2;
  IDS: 2;
  DEVICE_ID: 1;                 -- fixed ID of block 1 while the device table is active
  SB_SIZE: 2;
  READS: 2;
  WRITES: 2;
  ROB_SLOTS: 2;                 -- ring of each thread
  OPS: 2;                       -- operations per thread
  FABRIC_APPLIES: 1;            -- applies written by the fabric over AHB
  CELLS: 4;                     -- block 0, word * 2 + half
  VALUES: 5;                    -- 0 reset, 1 + 2 * thread + generation

type
  thread_t: 0..THREADS-1;
  id_t: 0..IDS-1;
  sb_index: 0..SB_SIZE-1;
  sb_count: 0..SB_SIZE;
  read_index: 0..READS-1;
  read_count: 0..READS;
  write_index: 0..WRITES-1;
  write_count: 0..WRITES;
  slot_index: 0..ROB_SLOTS-1;
  slot_count: 0..ROB_SLOTS;
  ticket_t: 0..3;
  op_count: 0..OPS;
  block_t: 0..1;
  word_t: 0..1;
  half_t: 0..1;
  cell_t: 0..CELLS-1;
  value_t: 0..VALUES-1;
  beat_count: 0..2;

  op_t: enum {
    NONE,
    LOAD_H0, LOAD_W0, LOAD_DEVICE,
    STORE_H0, STORE_W0, STORE_DEVICE, STORE_CTRL,
    PUSH_W0, PUSH_W0_LAST, PUSH_W1_LAST, PUSH_B1, PUSH_B1_LAST,
    POP
  };
  entry_state_t: enum { OPEN, CLOSED, SENT, COMPLETE };
  ahb_state_t: enum { AHB_IDLE, AHB_CROSSING, AHB_WAIT_COPY };

  sb_entry: record
    state: entry_state_t;
    thread: thread_t;
    block: block_t;
    mask: array [word_t] of array [half_t] of boolean;
    data: array [cell_t] of value_t;
    id: id_t;
    device: boolean;
    ctrl: boolean;
    older_reads: array [read_index] of boolean;
  end;

  write_entry: record
    valid: boolean;
    entry: sb_index;
    id: id_t;
  end;

  read_entry: record
    valid: boolean;
    thread: thread_t;
    block: block_t;
    first_word: word_t;
    beats: beat_count;
    done: beat_count;
    id: id_t;
    age: read_index;
    slot: slot_index;           -- first ROB slot
    expected: array [cell_t] of value_t;
  end;

  rob_slot: record
    ready: boolean;
    ticket: ticket_t;
  end;

  rob_ring: record
    head: slot_index;
    count: slot_count;
    slot: array [slot_index] of rob_slot;
  end;

  read_queue: record
    count: read_count;
    slot: array [read_index] of read_index;
    beats_sent: beat_count;
  end;

  write_queue: record
    count: sb_count;
    slot: array [sb_index] of sb_index;
    performed: sb_count;
  end;

  r_register: record
    valid: boolean;
    id: id_t;
    read: read_index;
    word: word_t;
    last: boolean;
    data: array [half_t] of value_t;
  end;

  b_register: record
    valid: boolean;
    id: id_t;
    entry: sb_index;
  end;

var
  -- request register at the head of issue
  head_valid: boolean;
  head_thread: thread_t;
  head_op: op_t;
  issued: array [thread_t] of op_count;

  -- region table: false while block 1 is a device region with DEVICE_ID
  all_normal: boolean;
  apply_pending: boolean;
  ahb: ahb_state_t;
  ahb_from_core: boolean;
  fabric_applies: 0..FABRIC_APPLIES;

  sb: array [sb_index] of sb_entry;
  sb_head: sb_index;
  sb_used: sb_count;
  writes: array [write_index] of write_entry;
  reads: array [read_index] of read_entry;
  busy_read: array [id_t] of 0..READS;
  busy_write: array [id_t] of 0..WRITES;

  rob: array [thread_t] of rob_ring;
  allocated: array [thread_t] of ticket_t;
  retired: array [thread_t] of ticket_t;

  -- bus side
  bus_reads: array [id_t] of read_queue;
  bus_writes: array [id_t] of write_queue;
  r_port: r_register;
  b_port: b_register;
  memory: array [cell_t] of value_t;

  -- latest value each thread stored to each cell
  shadow: array [thread_t] of array [cell_t] of value_t;
  finished: boolean;

-- DECODE

function sb_slot(k: sb_count): sb_index;
begin
  return (sb_head + k) % SB_SIZE;
end;

function sb_position(e: sb_index): sb_index;
begin
  return (e + SB_SIZE - sb_head) % SB_SIZE;
end;

function sb_live(e: sb_index): boolean;
begin
  return sb_position(e) < sb_used;
end;

function writer(v: value_t): 0..THREADS;
begin
  if v = 0 then
    return THREADS;
  end;
  return (v - 1) / 2;
end;

function next_value(t: thread_t; old: value_t): value_t;
begin
  if old != 0 & writer(old) = t & (old - 1) % 2 = 0 then
    return 2 + 2 * t;
  end;
  return 1 + 2 * t;
end;

function is_load(o: op_t): boolean;
begin
  return o = LOAD_H0 | o = LOAD_W0 | o = LOAD_DEVICE;
end;

function is_store(o: op_t): boolean;
begin
  return o = STORE_H0 | o = STORE_W0 | o = STORE_DEVICE | o = STORE_CTRL;
end;

function is_push(o: op_t): boolean;
begin
  return o = PUSH_W0 | o = PUSH_W0_LAST | o = PUSH_W1_LAST | o = PUSH_B1 | o = PUSH_B1_LAST;
end;

function push_last(o: op_t): boolean;
begin
  return o = PUSH_W0_LAST | o = PUSH_W1_LAST | o = PUSH_B1_LAST;
end;

function op_block(o: op_t): block_t;
begin
  if o = LOAD_DEVICE | o = STORE_DEVICE | o = STORE_CTRL | o = PUSH_B1 | o = PUSH_B1_LAST then
    return 1;
  end;
  return 0;
end;

function op_word(o: op_t): word_t;
begin
  if o = STORE_CTRL | o = PUSH_W1_LAST then
    return 1;
  end;
  return 0;
end;

-- halves that an access touches in its word
function op_half(o: op_t; h: half_t): boolean;
begin
  if o = LOAD_H0 | o = STORE_H0 then
    return h = 0;
  end;
  return true;
end;

function is_device(b: block_t): boolean;
begin
  return b = 1 & !all_normal;
end;

-- the open push entry of thread t, or SB_SIZE
function open_entry(t: thread_t): sb_count;
begin
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].state = OPEN & sb[sb_slot(k)].thread = t then
        return sb_slot(k);
      end;
    end;
  end;
  return SB_SIZE;
end;

function any_open(): boolean;
begin
  return exists t: thread_t do open_entry(t) < SB_SIZE end;
end;

function incomplete_store(t: thread_t): boolean;
begin
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].thread = t & sb[sb_slot(k)].state != COMPLETE then
        return true;
      end;
    end;
  end;
  return false;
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

function free_write(): write_count;
begin
  for w: write_index do
    if !writes[w].valid then
      return w;
    end;
  end;
  return WRITES;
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

-- FORWARDING

-- youngest incomplete entry of thread t that wrote word w of block b, or SB_SIZE
function youngest_match(t: thread_t; b: block_t; w: word_t): sb_count;
var found: sb_count;
begin
  found := SB_SIZE;
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].thread = t & sb[sb_slot(k)].state != COMPLETE & sb[sb_slot(k)].block = b &
         (sb[sb_slot(k)].mask[w][0] | sb[sb_slot(k)].mask[w][1]) then
        found := sb_slot(k);
      end;
    end;
  end;
  return found;
end;

function covers(e: sb_index; o: op_t): boolean;
begin
  return forall h: half_t do op_half(o, h) -> sb[e].mask[0][h] end;
end;

function pop_overlaps(t: thread_t): boolean;
begin
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].thread = t & sb[sb_slot(k)].state != COMPLETE & sb[sb_slot(k)].block = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ID TABLE

function normal_id(t: thread_t; b: block_t; write: boolean): id_t;
var best: id_t;
begin
  if write then
    for k: sb_index do
      if k < sb_used then
        if sb[sb_slot(k)].thread = t & sb[sb_slot(k)].state != COMPLETE & sb[sb_slot(k)].block = b & !sb[sb_slot(k)].device then
          return sb[sb_slot(k)].id;
        end;
      end;
    end;
  else
    for r: read_index do
      if reads[r].valid & reads[r].thread = t & reads[r].block = b then
        return reads[r].id;
      end;
    end;
  end;
  for i: id_t do
    if (all_normal | i != DEVICE_ID) & ((write & busy_write[i] = 0) | (!write & busy_read[i] = 0)) then
      return i;
    end;
  end;
  best := 0;
  for i: id_t do
    if all_normal | i != DEVICE_ID then
      if (write & busy_write[i] < busy_write[best]) | (!write & busy_read[i] < busy_read[best]) then
        best := i;
      end;
    end;
  end;
  return best;
end;

function access_id(t: thread_t; b: block_t; write: boolean): id_t;
begin
  if is_device(b) then
    return DEVICE_ID;
  end;
  return normal_id(t, b, write);
end;

-- ISSUE STALLS

function rob_free(t: thread_t): slot_count;
begin
  return ROB_SLOTS - rob[t].count;
end;

function needs_entry(t: thread_t; o: op_t): boolean;
var e: sb_count;
begin
  if is_store(o) then
    return true;
  end;
  if !is_push(o) then
    return false;
  end;
  e := open_entry(t);
  return e = SB_SIZE | sb[e].block != op_block(o);
end;

-- youngest matching entry for a load that may forward, or SB_SIZE
function forward_source(t: thread_t; o: op_t): sb_count;
begin
  if !is_load(o) | is_device(op_block(o)) then
    return SB_SIZE;
  end;
  return youngest_match(t, op_block(o), 0);
end;

-- stalls decided on the tags at the start of the cycle
function tag_wait(t: thread_t; o: op_t): boolean;
var e: sb_count;
begin
  if apply_pending & !(is_push(o) & open_entry(t) < SB_SIZE) then
    return true;
  end;
  if o = POP then
    return rob_free(t) < 2 | pop_overlaps(t);
  end;
  if is_load(o) then
    if rob_free(t) < 1 then
      return true;
    end;
    if is_device(op_block(o)) then
      return incomplete_store(t);
    end;
    e := youngest_match(t, op_block(o), 0);
    return e < SB_SIZE & !covers(e, o);
  end;
  return false;
end;

-- stalls decided after the port registers have freed their IDs and entries
function tracker_wait(t: thread_t; o: op_t; forwarded: boolean): boolean;
begin
  if needs_entry(t, o) & (sb_used = SB_SIZE | free_write() = WRITES) then
    return true;
  end;
  if (o = POP | is_load(o)) & !forwarded & free_read() = READS then
    return true;
  end;
  return is_load(o) & is_device(op_block(o)) & busy_write[DEVICE_ID] > 0;
end;

-- ACTIONS

procedure close_open(t: thread_t);
var e: sb_count;
begin
  e := open_entry(t);
  if e < SB_SIZE then
    sb[e].state := CLOSED;
  end;
end;

procedure take_slot(t: thread_t; ready: boolean);
var s: slot_index;
begin
  s := (rob[t].head + rob[t].count) % ROB_SLOTS;
  rob[t].slot[s].ready := ready;
  rob[t].slot[s].ticket := allocated[t];
  allocated[t] := (allocated[t] + 1) % 4;
  rob[t].count := rob[t].count + 1;
end;

procedure issue_read(t: thread_t; o: op_t);
var r: read_index;
var i: id_t;
begin
  r := free_read();
  i := access_id(t, op_block(o), false);
  reads[r].valid := true;
  reads[r].thread := t;
  reads[r].block := op_block(o);
  reads[r].first_word := 0;
  reads[r].beats := 1;
  if o = POP then
    reads[r].beats := 2;
  end;
  reads[r].done := 0;
  reads[r].id := i;
  reads[r].age := reads_used() - 1;
  reads[r].slot := (rob[t].head + rob[t].count) % ROB_SLOTS;
  undefine reads[r].expected;
  if op_block(o) = 0 then
    for c: cell_t do
      if o = POP | (c / 2 = 0 & op_half(o, c % 2)) then
        reads[r].expected[c] := shadow[t][c];
      end;
    end;
  end;
  busy_read[i] := busy_read[i] + 1;
  for b: beat_count do
    if b < reads[r].beats then
      take_slot(t, false);
    end;
  end;
  assert bus_reads[i].count < READS "AR queue overflow";
  bus_reads[i].slot[bus_reads[i].count] := r;
  bus_reads[i].count := bus_reads[i].count + 1;
end;

procedure write_cells(e: sb_index; t: thread_t; o: op_t);
var w: word_t;
begin
  w := op_word(o);
  for h: half_t do
    if op_half(o, h) then
      sb[e].mask[w][h] := true;
      if sb[e].block = 0 then
        shadow[t][w * 2 + h] := next_value(t, shadow[t][w * 2 + h]);
        sb[e].data[w * 2 + h] := shadow[t][w * 2 + h];
      end;
    end;
  end;
end;

procedure new_entry(t: thread_t; o: op_t);
var e: sb_index;
var w: write_index;
var i: id_t;
begin
  e := sb_slot(sb_used);
  w := free_write();
  i := access_id(t, op_block(o), true);
  undefine sb[e];
  sb[e].state := CLOSED;
  if is_push(o) & !push_last(o) then
    sb[e].state := OPEN;
  end;
  sb[e].thread := t;
  sb[e].block := op_block(o);
  for x: word_t do
    for h: half_t do
      sb[e].mask[x][h] := false;
    end;
  end;
  sb[e].id := i;
  sb[e].device := is_device(op_block(o));
  sb[e].ctrl := o = STORE_CTRL;
  for r: read_index do
    sb[e].older_reads[r] := reads[r].valid & reads[r].thread = t & reads[r].block = op_block(o);
  end;
  sb_used := sb_used + 1;
  write_cells(e, t, o);
  writes[w].valid := true;
  writes[w].entry := e;
  writes[w].id := i;
  busy_write[i] := busy_write[i] + 1;
end;

procedure issue(t: thread_t; o: op_t; source: sb_count);
var e: sb_count;
begin
  if is_store(o) then
    new_entry(t, o);
  elsif is_push(o) then
    e := open_entry(t);
    if e < SB_SIZE & sb[e].block = op_block(o) then
      write_cells(e, t, o);
      if push_last(o) then
        sb[e].state := CLOSED;
      end;
    else
      close_open(t);
      new_entry(t, o);
    end;
  elsif source < SB_SIZE then
    if op_block(o) = 0 then
      for h: half_t do
        if op_half(o, h) then
          assert !isundefined(sb[source].data[h]) "forwarded a byte that the entry did not write";
          assert sb[source].data[h] = shadow[t][h] "forwarded value is not the thread's latest store";
        end;
      end;
    end;
    take_slot(t, true);
  else
    issue_read(t, o);
  end;
end;

-- R AND B PORT REGISTERS

function oldest_read(i: id_t): read_count;
var found: read_count;
begin
  found := READS;
  for r: read_index do
    if reads[r].valid & reads[r].id = i then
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

procedure take_r();
var r: read_count;
var t: thread_t;
var s: slot_index;
begin
  r := oldest_read(r_port.id);
  if r = READS then
    error "R beat with no outstanding read on its ID";
  end;
  assert r = r_port.read "R beat given to the wrong read";
  t := reads[r].thread;
  s := (reads[r].slot + reads[r].done) % ROB_SLOTS;
  assert !rob[t].slot[s].ready "R beat written over a ready ROB slot";
  if reads[r].block = 0 then
    for h: half_t do
      if !isundefined(reads[r].expected[r_port.word * 2 + h]) then
        assert r_port.data[h] = reads[r].expected[r_port.word * 2 + h] | (writer(r_port.data[h]) != t & writer(r_port.data[h]) < THREADS)
          "load returned a value that its thread may not see";
      end;
    end;
  end;
  rob[t].slot[s].ready := true;
  reads[r].done := reads[r].done + 1;
  assert r_port.last = (reads[r].done = reads[r].beats) "last R beat out of step with the beat count";
  if r_port.last then
    busy_read[reads[r].id] := busy_read[reads[r].id] - 1;
    for x: read_index do
      if reads[x].valid & reads[x].age > reads[r].age then
        reads[x].age := reads[x].age - 1;
      end;
    end;
    for k: sb_index do
      sb[k].older_reads[r] := false;
    end;
    undefine reads[r];
    reads[r].valid := false;
  end;
  undefine r_port;
  r_port.valid := false;
end;

procedure take_b();
var e: sb_count;
begin
  e := oldest_sent_write(b_port.id);
  if e = SB_SIZE then
    error "B response with no sent write on its ID";
  end;
  assert e = b_port.entry "B response completed the wrong entry";
  sb[e].state := COMPLETE;
  for w: write_index do
    if writes[w].valid & writes[w].entry = e then
      busy_write[writes[w].id] := busy_write[writes[w].id] - 1;
      undefine writes[w];
      writes[w].valid := false;
    end;
  end;
  undefine b_port;
  b_port.valid := false;
end;

-- DRAIN

function drain_waits(e: sb_index): boolean;
begin
  if sb[e].state = OPEN then
    return true;
  end;
  if exists r: read_index do sb[e].older_reads[r] end then
    return true;
  end;
  if sb[e].device then
    if busy_read[sb[e].id] > 0 then
      return true;
    end;
    for k: sb_index do
      if k < sb_position(e) then
        if sb[sb_slot(k)].thread = sb[e].thread & sb[sb_slot(k)].state != COMPLETE then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- oldest entry not yet sent, or SB_SIZE
function drain_candidate(): sb_count;
begin
  for k: sb_index do
    if k < sb_used then
      if sb[sb_slot(k)].state = OPEN | sb[sb_slot(k)].state = CLOSED then
        return sb_slot(k);
      end;
    end;
  end;
  return SB_SIZE;
end;

procedure send(e: sb_index);
var i: id_t;
begin
  i := sb[e].id;
  for k: sb_index do
    if k < sb_position(e) then
      assert !(sb[sb_slot(k)].id = i & (sb[sb_slot(k)].state = OPEN | sb[sb_slot(k)].state = CLOSED))
        "write sent ahead of an older write on its ID";
    end;
  end;
  sb[e].state := SENT;
  assert bus_writes[i].count < SB_SIZE "write queue overflow";
  bus_writes[i].slot[bus_writes[i].count] := e;
  bus_writes[i].count := bus_writes[i].count + 1;
end;

-- CYCLE

function sum_open(): sb_count;
var n: sb_count;
begin
  n := 0;
  for k: sb_index do
    if sb_live(k) & sb[k].state = OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function quiet(): boolean;
begin
  return !head_valid & sb_used = 0 & !apply_pending & ahb = AHB_IDLE &
         (forall t: thread_t do issued[t] = OPS & rob[t].count = 0 end) &
         (forall r: read_index do !reads[r].valid end);
end;

ruleset t: thread_t; o: op_t do
  rule "cycle"
    (o = NONE -> t = 0) & (o != NONE -> issued[t] < OPS) &
    -- a push beat without req_last needs an operation left to end its push
    ((is_push(o) & !push_last(o)) -> issued[t] + 1 < OPS)
  ==>
  var tags_ok: boolean;
  var source: sb_count;
  var forward_late: boolean;
  var drain: sb_count;
  var drain_go: boolean;
  var retire: boolean;
  var apply_now: boolean;
  var s: slot_index;
  var k: thread_t;
  begin
    -- decisions on the state at the start of the cycle
    drain := drain_candidate();
    drain_go := drain < SB_SIZE & !drain_waits(drain);
    -- writeback port: thread 0 first, a legal choice since the order between threads is free
    retire := false;
    for u: thread_t do
      if !retire & rob[u].count > 0 & rob[u].slot[rob[u].head].ready then
        retire := true;
        k := u;
      end;
    end;
    apply_now := apply_pending & !any_open() & sb_used = 0 & (forall r: read_index do !reads[r].valid end);

    -- any other operation at the head closes the open push
    if head_valid then
      for u: thread_t do
        if !is_push(head_op) | u != head_thread then
          close_open(u);
        end;
      end;
    end;

    tags_ok := head_valid & !tag_wait(head_thread, head_op);
    source := SB_SIZE;
    if tags_ok then
      source := forward_source(head_thread, head_op);
    end;
    forward_late := tags_ok & source < SB_SIZE & rob[head_thread].count > 0;

    -- port registers; a younger forwarded load owns the ROB write port
    if r_port.valid & !forward_late then
      take_r();
    end;
    if b_port.valid then
      take_b();
    end;

    -- issue sees the IDs and entries freed above
    if tags_ok & !tracker_wait(head_thread, head_op, source < SB_SIZE) then
      issue(head_thread, head_op, source);
      head_valid := false;
    end;

    if drain_go then
      send(drain);
    end;

    if retire then
      s := rob[k].head;
      assert rob[k].slot[s].ticket = retired[k] "writeback out of the thread's order";
      retired[k] := (retired[k] + 1) % 4;
      undefine rob[k].slot[s];
      rob[k].head := (rob[k].head + 1) % ROB_SLOTS;
      rob[k].count := rob[k].count - 1;
    end;

    while sb_used > 0 & sb[sb_head].state = COMPLETE do
      undefine sb[sb_head];
      sb_head := (sb_head + 1) % SB_SIZE;
      sb_used := sb_used - 1;
    end;

    if apply_now then
      all_normal := !all_normal;
      apply_pending := false;
      if ahb = AHB_WAIT_COPY then
        ahb := AHB_IDLE;
      end;
    end;

    if !head_valid & o != NONE then
      head_valid := true;
      head_thread := t;
      head_op := o;
      issued[t] := issued[t] + 1;
    end;
    if !head_valid then
      undefine head_thread;
      undefine head_op;
    end;
  end;
end;

-- the toggle keeps the finished state from counting as stuttering
rule "finished"
  quiet()
==>
begin
  finished := !finished;
end;

-- BUS

ruleset i: id_t do
  rule "R beat"
    !r_port.valid & bus_reads[i].count > 0
  ==>
  var r: read_index;
  begin
    r := bus_reads[i].slot[0];
    r_port.valid := true;
    r_port.id := i;
    r_port.read := r;
    r_port.word := reads[r].first_word + bus_reads[i].beats_sent;
    for h: half_t do
      if reads[r].block = 0 then
        r_port.data[h] := memory[r_port.word * 2 + h];
      end;
    end;
    bus_reads[i].beats_sent := bus_reads[i].beats_sent + 1;
    r_port.last := bus_reads[i].beats_sent = reads[r].beats;
    if r_port.last then
      bus_reads[i].beats_sent := 0;
      if bus_reads[i].count > 1 then
        bus_reads[i].slot[0] := bus_reads[i].slot[1];
      end;
      undefine bus_reads[i].slot[bus_reads[i].count - 1];
      bus_reads[i].count := bus_reads[i].count - 1;
    end;
  end;
end;

ruleset i: id_t do
  rule "perform write"
    bus_writes[i].performed < bus_writes[i].count &
    (sb[bus_writes[i].slot[bus_writes[i].performed]].ctrl -> ahb = AHB_IDLE)
  ==>
  var e: sb_index;
  begin
    e := bus_writes[i].slot[bus_writes[i].performed];
    if sb[e].block = 0 then
      for w: word_t do
        for h: half_t do
          if sb[e].mask[w][h] then
            memory[w * 2 + h] := sb[e].data[w * 2 + h];
          end;
        end;
      end;
    end;
    if sb[e].ctrl then
      ahb := AHB_CROSSING;
      ahb_from_core := true;
    end;
    bus_writes[i].performed := bus_writes[i].performed + 1;
  end;
end;

-- a write to CTRL gets its B only when the AHB transfer has ended
ruleset i: id_t do
  rule "B response"
    !b_port.valid & bus_writes[i].performed > 0 &
    !(sb[bus_writes[i].slot[0]].ctrl & ahb != AHB_IDLE & ahb_from_core)
  ==>
  begin
    b_port.valid := true;
    b_port.id := i;
    b_port.entry := bus_writes[i].slot[0];
    if bus_writes[i].count > 1 then
      bus_writes[i].slot[0] := bus_writes[i].slot[1];
    end;
    undefine bus_writes[i].slot[bus_writes[i].count - 1];
    bus_writes[i].count := bus_writes[i].count - 1;
    bus_writes[i].performed := bus_writes[i].performed - 1;
  end;
end;

rule "fabric writes CTRL.apply"
  ahb = AHB_IDLE & fabric_applies < FABRIC_APPLIES
==>
begin
  ahb := AHB_CROSSING;
  ahb_from_core := false;
  fabric_applies := fabric_applies + 1;
end;

-- the AHB transfer ends once the request has crossed into the core domain
rule "apply request crosses"
  ahb = AHB_CROSSING
==>
begin
  apply_pending := true;
  ahb := AHB_IDLE;
end;

startstate
begin
  finished := false;
  head_valid := false;
  undefine head_thread;
  undefine head_op;
  all_normal := false;
  apply_pending := false;
  ahb := AHB_IDLE;
  ahb_from_core := false;
  fabric_applies := 0;
  undefine sb;
  sb_head := 0;
  sb_used := 0;
  for w: write_index do
    undefine writes[w];
    writes[w].valid := false;
  end;
  for r: read_index do
    undefine reads[r];
    reads[r].valid := false;
  end;
  for i: id_t do
    busy_read[i] := 0;
    busy_write[i] := 0;
    undefine bus_reads[i];
    bus_reads[i].count := 0;
    bus_reads[i].beats_sent := 0;
    undefine bus_writes[i];
    bus_writes[i].count := 0;
    bus_writes[i].performed := 0;
  end;
  for t: thread_t do
    issued[t] := 0;
    undefine rob[t];
    rob[t].head := 0;
    rob[t].count := 0;
    allocated[t] := 0;
    retired[t] := 0;
    for c: cell_t do
      shadow[t][c] := 0;
    end;
  end;
  undefine r_port;
  r_port.valid := false;
  undefine b_port;
  b_port.valid := false;
  for c: cell_t do
    memory[c] := 0;
  end;
end;

-- OWNERSHIP

function reads_on(i: id_t): 0..READS;
var n: 0..READS;
begin
  n := 0;
  for r: read_index do
    if reads[r].valid & reads[r].id = i then
      n := n + 1;
    end;
  end;
  return n;
end;

function writes_on(i: id_t): 0..WRITES;
var n: 0..WRITES;
begin
  n := 0;
  for w: write_index do
    if writes[w].valid & writes[w].id = i then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "read busy counts match the tracker"
  forall i: id_t do busy_read[i] = reads_on(i) end;

invariant "write busy counts match the tracker"
  forall i: id_t do busy_write[i] = writes_on(i) end;

invariant "every incomplete entry owns one write entry with its ID"
  forall k: sb_index do
    (sb_live(k) & sb[k].state != COMPLETE) ->
      exists w: write_index do writes[w].valid & writes[w].entry = k & writes[w].id = sb[k].id end
  end;

invariant "every write entry belongs to an incomplete entry"
  forall w: write_index do
    writes[w].valid -> (sb_live(writes[w].entry) & sb[writes[w].entry].state != COMPLETE)
  end;

invariant "one open push at most"
  (sum_open() <= 1);

