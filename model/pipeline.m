-- cycle model of one lane's accept pipeline, scanner and release path, with the store's write buffers

const
  DEPTH : 4;
  SN_MOD : 32;
  SN_HALF : 16;
  HANDLES : 4;
  START_SN : 30;
  ABS_MAX : 95;
  BUFFER : 2;
  WAITS : 2;
  BARS : 1;

  -- rule switches, every one true in the design
  SKID : true;
  WALK_GUARD : true;
  SCAN_GUARD : true;
  OWN_BIT : true;
  WALK_LAP : true;
  MOVE_FIRST : true;

type
  sn_t : 0..SN_MOD - 1;
  abs_t : 0..ABS_MAX;
  slot_t : 0..DEPTH - 1;
  pair_t : 0..1;
  size_t : 1..DEPTH;
  lap_t : 0..1;
  handle_t : 1..HANDLES;

  stage_t : record
    valid : boolean;
    handle : handle_t;
    sn : sn_t;
    bar : boolean;
  end;

  write_t : record
    valid : boolean;
    slot : slot_t;
    handle : handle_t;
  end;

  read_t : record
    valid : boolean;
    sn : sn_t;
  end;

  wait_t : record
    valid : boolean;
    sn : sn_t;
    handle : handle_t;
  end;

var
  -- environment
  handles_used : 0..HANDLES;
  bars_used : 0..BARS + 1;

  -- lane
  timeout_on : boolean;
  win_abs : abs_t;
  win_size : size_t;
  walk_ptr : sn_t;
  walk_last : sn_t;
  bitmap : array [slot_t] of boolean;
  laps : array [slot_t] of lap_t;
  pushed : read_t;
  queue : array [0..1] of sn_t;
  queue_count : 0..2;
  rec_ready : boolean;
  skid : stage_t;
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  waits : array [0..WAITS - 1] of wait_t;
  deferred : boolean;

  -- crossbar and store
  write_port : write_t;
  buffer : array [pair_t] of array [0..BUFFER - 1] of write_t;
  store : array [slot_t] of 0..HANDLES;
  read_port : read_t;
  done : read_t;

  -- ghost state
  rec_sn : array [handle_t] of sn_t;
  rec_abs : array [handle_t] of abs_t;
  rec_created : array [handle_t] of boolean;
  rec_left : array [handle_t] of boolean;
  last_abs : abs_t;

function win_start() : sn_t;
begin
  return win_abs % SN_MOD;
end;

function diff(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SN_MOD - b) % SN_MOD;
end;

-- the released descriptor of the slot sits in the release queue or the read queue
function unread(slot : slot_t) : boolean;
begin
  for i : 0..1 do
    if i < queue_count then
      if queue[i] % DEPTH = slot then
        return true;
      end;
    end;
  end;
  if read_port.valid then
    if read_port.sn % DEPTH = slot then
      return true;
    end;
  end;
  if done.valid then
    if done.sn % DEPTH = slot then
      return true;
    end;
  end;
  return false;
end;

-- from the previous cycle's walk pointer, as the lane registers it
function scan_ok() : boolean;
begin
  return diff(win_start(), walk_last) < DEPTH;
end;

-- the scanner's step onto a present record reaches two windows past the walk
function step_ok() : boolean;
begin
  return diff(win_start(), walk_last) < 2 * DEPTH;
end;

function move_ok(target : sn_t) : boolean;
begin
  return scan_ok() | diff(target, walk_ptr) < SN_HALF;
end;

function lap(sn : sn_t) : lap_t;
begin
  return sn / DEPTH % 2;
end;

-- a slot's lap counts only while its bit is set
function present(sn : sn_t) : boolean;
begin
  if !bitmap[sn % DEPTH] then
    return false;
  end;
  return laps[sn % DEPTH] = lap(sn);
end;

function walk_bit(sn : sn_t) : boolean;
begin
  if WALK_LAP then
    return present(sn);
  end;
  return bitmap[sn % DEPTH];
end;

function own_bit(sn : sn_t) : boolean;
begin
  if OWN_BIT & (diff(sn, walk_ptr) >= 2 * DEPTH | unread(sn % DEPTH) | !present(sn)) then
    return false;
  end;
  return bitmap[sn % DEPTH];
end;

-- up to two windows past the walk a record writes at once into a slot that holds no record
function can_write(sn : sn_t) : boolean;
begin
  if unread(sn % DEPTH) then
    return false;
  end;
  return diff(sn, walk_ptr) < DEPTH | (diff(sn, walk_ptr) < 2 * DEPTH & !bitmap[sn % DEPTH]);
end;

-- a waiting write keeps the one-window rule
function wait_ok(sn : sn_t) : boolean;
begin
  return diff(sn, walk_ptr) < DEPTH & !unread(sn % DEPTH);
end;

function held_bit(sn : sn_t) : boolean;
begin
  if OWN_BIT & diff(sn, walk_ptr) >= DEPTH then
    return false;
  end;
  return bitmap[sn % DEPTH];
end;

function holding() : boolean;
begin
  for i : slot_t do
    if i != 0 & i < win_size & held_bit((win_start() + i) % SN_MOD) then
      return true;
    end;
  end;
  return false;
end;

function waiting(sn : sn_t) : boolean;
begin
  for i : 0..WAITS - 1 do
    if waits[i].valid then
      if waits[i].sn = sn then
        return true;
      end;
    end;
  end;
  return false;
end;

-- exact compare of a move's new win_start against each waiting SN
function passes_waiting(target : sn_t) : boolean;
begin
  for i : 0..WAITS - 1 do
    if waits[i].valid then
      if diff(target, waits[i].sn) != 0 & diff(target, waits[i].sn) < SN_HALF then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure leave(h : handle_t);
begin
  if rec_left[h] then
    error "handle returned twice";
  end;
  rec_left[h] := true;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_read(var r : read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure store_write(w : write_t);
begin
  if store[w.slot] != 0 then
    error "write to an occupied slot";
  end;
  store[w.slot] := w.handle;
end;

procedure buffer_push(m : pair_t; w : write_t);
begin
  for i : 0..BUFFER - 1 do
    if !buffer[m][i].valid then
      buffer[m][i] := w;
      return;
    end;
  end;
  error "bank write buffer overflow";
end;

procedure buffer_pop(m : pair_t);
begin
  store_write(buffer[m][0]);
  for i : 0..BUFFER - 2 do
    buffer[m][i] := buffer[m][i + 1];
  end;
  clear_write(buffer[m][BUFFER - 1]);
end;

-- the read has reached its pair
procedure read_done(sn : sn_t);
var
  h : 0..HANDLES;
  m : pair_t;
begin
  m := sn % 2;
  h := store[sn % DEPTH];
  for i : 0..BUFFER - 1 do
    if buffer[m][i].valid & buffer[m][i].slot = sn % DEPTH then
      h := buffer[m][i].handle;
    end;
  end;
  if h = 0 then
    error "read of an empty slot";
  end;
  if rec_sn[h] != sn then
    error "record leaves with another descriptor";
  end;
  if !isundefined(last_abs) then
    if rec_abs[h] <= last_abs then
      error "release out of SN order";
    end;
  end;
  last_abs := rec_abs[h];
  leave(h);
  store[sn % DEPTH] := 0;

  -- the buffered write still drains into the slot, which is free by then, so the model drops it
  for i : 0..BUFFER - 1 do
    if buffer[m][i].valid & buffer[m][i].slot = sn % DEPTH then
      for j : 0..BUFFER - 2 do
        if j >= i then
          buffer[m][j] := buffer[m][j + 1];
        end;
      end;
      clear_write(buffer[m][BUFFER - 1]);
    end;
  end;
end;

-- each pair takes one access a cycle, a write or a read of its descriptor and PN macros
procedure pair_cycle(m : pair_t; var read_here : boolean);
var
  incoming : write_t;
begin
  clear_write(incoming);
  if write_port.valid then
    if write_port.slot % 2 = m then
      incoming := write_port;
    end;
  end;
  read_here := false;
  if read_port.valid then
    read_here := read_port.sn % 2 = m;
  end;

  if read_here & !buffer[m][BUFFER - 1].valid then
    read_done(read_port.sn);
    if incoming.valid then
      buffer_push(m, incoming);
    end;
  elsif buffer[m][0].valid then
    read_here := false;
    buffer_pop(m);
    if incoming.valid then
      buffer_push(m, incoming);
    end;
  elsif incoming.valid then
    read_here := false;
    store_write(incoming);
  end;
end;

procedure put_write(var write : write_t; sn : sn_t; h : handle_t);
begin
  write.valid := true;
  write.slot := sn % DEPTH;
  write.handle := h;
  bitmap[sn % DEPTH] := true;
  laps[sn % DEPTH] := lap(sn);
end;

procedure wait_push(sn : sn_t; h : handle_t);
begin
  for i : 0..WAITS - 1 do
    if !waits[i].valid then
      waits[i].valid := true;
      waits[i].sn := sn;
      waits[i].handle := h;
      return;
    end;
  end;
  error "wait queue overflow";
end;

procedure wait_pop();
begin
  for i : 0..WAITS - 2 do
    waits[i] := waits[i + 1];
  end;
  undefine waits[WAITS - 1];
  waits[WAITS - 1].valid := false;
end;

-- stage 3 decision, after the other writers of this cycle
procedure decide(var write : write_t);
var
  d : sn_t;
  sn : sn_t;
  h : handle_t;
  ahead : boolean;
  target : sn_t;
begin
  sn := s3.sn;
  h := s3.handle;
  d := diff(sn, win_start());

  if s3.bar then
    if d < SN_HALF then
      if passes_waiting(sn) | !move_ok(sn) then
        return;
      end;
      win_abs := win_abs + d;
    end;
    leave(h);
    clear_stage(s3);
    return;
  end;

  -- old, or a record of a waiting SN
  if d >= SN_HALF | waiting(sn) then
    leave(h);
    clear_stage(s3);
    return;
  end;

  if d < win_size & own_bit(sn) then
    if store[sn % DEPTH] = 0 | rec_sn[store[sn % DEPTH]] != sn then
      if !buffer[sn % 2][0].valid & !write_port.valid then
        error "new record dropped as duplicate";
      end;
    end;
    leave(h);
    clear_stage(s3);
    return;
  end;

  ahead := d >= win_size;
  target := (sn + SN_MOD - win_size + 1) % SN_MOD;
  if ahead & (passes_waiting(target) | !move_ok(target)) then
    return;
  end;
  if ahead & !MOVE_FIRST & !can_write(sn) then
    return;
  end;

  rec_abs[h] := win_abs + d;
  if ahead then
    win_abs := win_abs + d - win_size + 1;
  end;
  if can_write(sn) then
    put_write(write, sn, h);
  else
    wait_push(sn, h);
  end;
  clear_stage(s3);
end;

-- one core cycle
ruleset offer : 0..8; bar : boolean; ready : boolean; tick : boolean do
  rule "cycle"
    (!tick | timeout_on) & (!bar | offer != 0)
    & (offer = 0
       | (handles_used < HANDLES - 1 & (!bar | bars_used < BARS))
       | (handles_used = HANDLES - 1 & offer = 8 & bar
          & !s1.valid & !s2.valid & !s3.valid & !skid.valid))
  ==>
  var
    read_here : boolean;
    any_read : boolean;
    write : write_t;
    stalled : boolean;
    incoming : stage_t;
    sn : sn_t;
    next : sn_t;
    found : boolean;
    push : read_t;
  begin
    -- store: write port, buffers and the read that reached its pair
    any_read := false;
    for m : pair_t do
      pair_cycle(m, read_here);
      any_read := any_read | read_here;
    end;
    clear_write(write_port);

    -- stage 3 order: read returning, scanner or timer, BAR, decision
    if done.valid then
      clear_read(done);
    end;
    if any_read then
      done := read_port;
      clear_read(read_port);
    end;

    if (step_ok() | !SCAN_GUARD) & present(win_start()) then
      win_abs := win_abs + 1;
    elsif tick & scan_ok() & !present(win_start()) & holding() & !waits[0].valid then
      win_abs := win_abs + 1;
    end;

    clear_write(write);
    if s3.valid & !deferred & !waits[WAITS - 1].valid then
      decide(write);
    end;

    -- the oldest waiting write gives way to a record's own write for one cycle
    deferred := false;
    if waits[0].valid then
      if wait_ok(waits[0].sn) then
        if write.valid then
          deferred := true;
        else
          put_write(write, waits[0].sn, waits[0].handle);
          wait_pop();
        end;
      end;
    end;
    if write.valid then
      write_port := write;
    end;

    -- release walk up to a window on, never past win_start
    -- the slot pushed in the last cycle still shows its bit, a window past the walk
    next := walk_ptr;
    found := false;
    for step : slot_t do
      if !found & next != win_start() then
        if walk_bit(next) & !(WALK_GUARD & pushed.valid & pushed.sn % DEPTH = next % DEPTH) then
          found := true;
        else
          next := (next + 1) % SN_MOD;
        end;
      end;
    end;
    clear_read(push);
    if found & queue_count < 2 then
      queue[queue_count] := next;
      queue_count := queue_count + 1;
      push.valid := true;
      push.sn := next;
      next := (next + 1) % SN_MOD;
    end;
    walk_last := walk_ptr;
    walk_ptr := next;

    -- a pushed slot's bit clears a cycle later, and a set in that cycle wins
    if pushed.valid then
      if !write.valid | write.slot != pushed.sn % DEPTH then
        bitmap[pushed.sn % DEPTH] := false;
        undefine laps[pushed.sn % DEPTH];
      end;
    end;
    pushed := push;

    -- merger grant
    if ready & queue_count > 0 & !read_port.valid then
      read_port.valid := true;
      read_port.sn := queue[0];
      if queue_count = 2 then
        queue[0] := queue[1];
      else
        undefine queue[0];
      end;
      undefine queue[1];
      queue_count := queue_count - 1;
    end;

    -- pipeline advance
    stalled := s3.valid;
    if !s3.valid then
      s3 := s2;
      s2 := s1;
      s1 := skid;
      clear_stage(skid);
    end;

    -- record input
    if offer != 0 then
      if offer = 8 then
        sn := (win_start() + win_size) % SN_MOD;
      else
        sn := (win_start() + offer - 1) % SN_MOD;
      end;
      if offer = 7 then
        sn := (win_start() + SN_HALF) % SN_MOD;
      end;
      if rec_ready then
        handles_used := handles_used + 1;
        if bar then
          bars_used := bars_used + 1;
        end;
        incoming.valid := true;
        incoming.handle := handles_used;
        incoming.sn := sn;
        incoming.bar := bar;
        rec_created[handles_used] := true;
        rec_sn[handles_used] := sn;
        if !s1.valid then
          s1 := incoming;
        elsif SKID & !skid.valid then
          skid := incoming;
        else
          error "record offered while the lane cannot take it";
        end;
      end;
    end;

    -- rec_ready is a register
    if SKID then
      rec_ready := !stalled & !skid.valid;
    else
      rec_ready := !stalled;
    end;
  end;
end;

ruleset size : size_t; timeout : boolean do
  startstate
  begin
    handles_used := 0;
    bars_used := 0;
    timeout_on := timeout;
    win_abs := START_SN;
    win_size := size;
    walk_ptr := START_SN;
    walk_last := START_SN;
    clear_read(pushed);
    for i : slot_t do
      bitmap[i] := false;
      store[i] := 0;
    end;
    undefine laps;
    undefine queue;
    queue_count := 0;
    rec_ready := true;
    clear_stage(skid);
    clear_stage(s1);
    clear_stage(s2);
    clear_stage(s3);
    for i : 0..WAITS - 1 do
      undefine waits[i];
      waits[i].valid := false;
    end;
    deferred := false;
    clear_write(write_port);
    for m : pair_t do
      for i : 0..BUFFER - 1 do
        clear_write(buffer[m][i]);
      end;
    end;
    clear_read(read_port);
    clear_read(done);
    undefine rec_sn;
    undefine rec_abs;
    for h : handle_t do
      rec_created[h] := false;
      rec_left[h] := false;
    end;
    undefine last_abs;
  end;
end;

liveness "every record leaves"
  !s1.valid & !s2.valid & !s3.valid & !skid.valid & queue_count = 0
  & forall h : handle_t do
    rec_created[h] -> rec_left[h]
  end;
