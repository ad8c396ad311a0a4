-- message model of one lane, one TID and one key

const
  DEPTH : 4;
  SN_MOD : 32;
  SN_HALF : 16;
  PN_WIN : 8;
  PN_MAX : 13;
  HANDLES : 5;
  MPDUS : 4;
  START_SN : 29;
  ABS_MAX : 95;
  BARS : 1;
  REPLAYS : 1;
  CONFIGS : 1;
  EVENTS : 6;

  -- rule switches, every one true in the design
  WALK_GUARD : true;
  SCAN_GUARD : true;
  OWN_BIT : true;
  WALK_LAP : true;
  MOVE_FIRST : true;
  PN_BELOW_KEEP : true;
  RELEASE_CHECK : true;

  -- a replay may carry a forged SN, which its integrity check does not cover
  FORGE_SN : false;

  -- rules on genuine records that a forged copy can break, excused after one
  EXCUSE_AT_ACCEPT : true;
  EXCUSE_AT_RELEASE : true;

type
  sn_t : 0..SN_MOD - 1;
  abs_t : 0..ABS_MAX;
  slot_t : 0..DEPTH - 1;
  size_t : 1..DEPTH;
  lap_t : 0..1;
  pn_t : 0..PN_MAX;
  handle_t : 1..HANDLES;
  mpdu_t : 0..MPDUS - 1;
  queue_t : 0..1;

  record_t : record
    valid : boolean;
    handle : handle_t;
    sn : sn_t;
    pn : pn_t;
    bar : boolean;
    honest : boolean;
    forged : boolean;
    abs : abs_t;
  end;

var
  -- sender
  events : 0..EVENTS;
  next_mpdu : 0..MPDUS;
  base_mpdu : 0..MPDUS;
  next_pn : 0..PN_MAX + 2;
  mpdu_pn : array [mpdu_t] of pn_t;
  handles_used : 0..HANDLES;
  bars_used : 0..BARS;
  replays_used : 0..REPLAYS;
  configs_used : 0..CONFIGS;
  flush_used : boolean;
  gap_used : boolean;
  stall_used : boolean;
  stalled : boolean;

  -- lane
  enabled : boolean;
  timeout_on : boolean;
  win_abs : abs_t;
  win_size : size_t;
  walk_ptr : sn_t;
  bitmap : array [slot_t] of boolean;
  laps : array [slot_t] of lap_t;
  pn_top : pn_t;
  pn_floor : pn_t;
  pn_bits : array [0..PN_WIN - 1] of boolean;
  input : record_t;
  held : record_t;
  queue : array [queue_t] of sn_t;
  queue_count : 0..2;

  -- descriptor and PN macros of the store
  store : array [slot_t] of 0..HANDLES;
  store_pn : array [slot_t] of pn_t;

  -- merger
  last_pn : pn_t;

  -- ghost state
  rec_sn : array [handle_t] of sn_t;
  rec_abs : array [handle_t] of abs_t;
  rec_created : array [handle_t] of boolean;
  rec_left : array [handle_t] of boolean;
  rec_honest : array [handle_t] of boolean;
  rec_placed : array [handle_t] of boolean;
  rec_fills : array [handle_t] of boolean;
  pn_accepted : array [pn_t] of boolean;
  pn_delivered : array [pn_t] of boolean;
  forged_accepted : boolean;
  replay_delivered : boolean;
  last_abs : abs_t;

function win_start() : sn_t;
begin
  return win_abs % SN_MOD;
end;

function diff(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SN_MOD - b) % SN_MOD;
end;

function window_free() : boolean;
begin
  return diff(win_start(), walk_ptr) < DEPTH;
end;

-- the scanner's step onto a present record reaches two windows past the walk
function step_ok() : boolean;
begin
  return diff(win_start(), walk_ptr) < 2 * DEPTH;
end;

function move_ok(target : sn_t) : boolean;
begin
  return window_free() | diff(target, walk_ptr) < SN_HALF;
end;

-- the released descriptor of the slot sits in the release queue
function unread(slot : slot_t) : boolean;
begin
  for i : queue_t do
    if i < queue_count then
      if queue[i] % DEPTH = slot then
        return true;
      end;
    end;
  end;
  return false;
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

-- a record that has left keeps no ghost fields, so that its SN splits no states
procedure leave(h : handle_t);
begin
  if rec_left[h] then
    error "handle returned twice";
  end;
  rec_left[h] := true;
  undefine rec_sn[h];
  undefine rec_abs[h];
  undefine rec_honest[h];
  undefine rec_placed[h];
  undefine rec_fills[h];
end;

procedure move_window(offset : sn_t);
begin
  win_abs := win_abs + offset;
end;

procedure write_slot(h : handle_t; sn : sn_t; pn : pn_t);
begin
  if store[sn % DEPTH] != 0 then
    error "write to an occupied slot";
  end;
  store[sn % DEPTH] := h;
  store_pn[sn % DEPTH] := pn;
  bitmap[sn % DEPTH] := true;
  laps[sn % DEPTH] := lap(sn);
end;

-- check at release, in SN order for the window and in arrival order for passed records
procedure check_release(pn : pn_t; honest : boolean; placed : boolean; fills : boolean);
begin
  if RELEASE_CHECK & pn <= last_pn then
    -- a replay that passed first, with a forged SN below a genuine record, can push it out
    if placed & !replay_delivered then
      error "genuine record dropped at release";
    end;
    if fills & pn = last_pn & !EXCUSE_AT_RELEASE then
      error "genuine record dropped at release with no higher PN before it";
    end;
    return;
  end;

  if pn > last_pn then
    last_pn := pn;
  end;
  if pn_delivered[pn] then
    error "PN delivered twice";
  end;
  pn_delivered[pn] := true;
  if !honest then
    replay_delivered := true;
  end;
end;

-- key slot of an accepted or passed record
procedure key_update(pn : pn_t);
begin
  if pn > pn_top then
    if pn - pn_top >= PN_WIN then
      for i : 0..PN_WIN - 1 do
        pn_bits[i] := false;
      end;
    else
      for i : 1..PN_WIN - 1 do
        if i < pn - pn_top then
          pn_bits[(pn_top + i) % PN_WIN] := false;
        end;
      end;
    end;
    pn_top := pn;
  end;
  if pn + PN_WIN > pn_top | !PN_BELOW_KEEP then
    pn_bits[pn % PN_WIN] := true;
  end;
end;

procedure new_record(sn : sn_t; pn : pn_t; bar : boolean; honest : boolean; forged : boolean; abs : abs_t);
var h : handle_t;
begin
  handles_used := handles_used + 1;
  h := handles_used;
  rec_created[h] := true;
  rec_left[h] := false;
  rec_sn[h] := sn;
  rec_honest[h] := honest;
  input.valid := true;
  input.handle := h;
  input.sn := sn;
  input.pn := pn;
  input.bar := bar;
  input.honest := honest;
  input.forged := forged;
  if honest then
    input.abs := abs;
  end;
end;

procedure clear_input();
begin
  undefine input;
  input.valid := false;
end;

-- lane steps without a message run to completion between messages
procedure read_release();
var
  sn : sn_t;
  h : 0..HANDLES;
begin
  sn := queue[0];
  h := store[sn % DEPTH];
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
  check_release(store_pn[sn % DEPTH], rec_honest[h], rec_placed[h], rec_fills[h]);
  leave(h);
  store[sn % DEPTH] := 0;
  undefine store_pn[sn % DEPTH];
  if !WALK_GUARD then
    bitmap[sn % DEPTH] := false;
    undefine laps[sn % DEPTH];
  end;
  if queue_count = 2 then
    queue[0] := queue[1];
  else
    undefine queue[0];
  end;
  undefine queue[1];
  queue_count := queue_count - 1;
end;

procedure settle();
var busy : boolean;
begin
  for step : 0..63 do
    busy := false;
    if held.valid & wait_ok(held.sn) then
      write_slot(held.handle, held.sn, held.pn);
      undefine held;
      held.valid := false;
      busy := true;
    elsif enabled & (step_ok() | !SCAN_GUARD) & present(win_start()) then
      move_window(1);
      busy := true;
    elsif walk_ptr != win_start() & (!walk_bit(walk_ptr) | queue_count < 2) then
      if walk_bit(walk_ptr) then
        queue[queue_count] := walk_ptr;
        queue_count := queue_count + 1;
        if WALK_GUARD then
          bitmap[walk_ptr % DEPTH] := false;
          undefine laps[walk_ptr % DEPTH];
        end;
      end;
      walk_ptr := (walk_ptr + 1) % SN_MOD;
      busy := true;
    elsif queue_count > 0 & !stalled then
      read_release();
      busy := true;
    end;
    if !busy then
      return;
    end;
  end;
  error "lane steps do not settle";
end;

-- sender

-- the PN counter is shared with other TIDs, so one gap of three PNs is allowed
ruleset skip : 1..2; deliver : boolean do
  rule "new mpdu"
    events < EVENTS & (skip = 1 | !gap_used) & next_mpdu < MPDUS & next_mpdu - base_mpdu < win_size & next_pn + 1 + (skip - 1) * (PN_WIN - 1) <= PN_MAX + 1
    & (!deliver | (!input.valid & handles_used < HANDLES - 1))
  ==>
  begin
    events := events + 1;
    mpdu_pn[next_mpdu] := next_pn;
    if deliver then
      new_record((START_SN + next_mpdu) % SN_MOD, next_pn, false, true, false, START_SN + next_mpdu);
    end;
    next_mpdu := next_mpdu + 1;
    next_pn := next_pn + 1;
    if skip = 2 then
      next_pn := next_pn + PN_WIN - 1;
      gap_used := true;
    end;
    settle();
  end;
end;

ruleset m : mpdu_t do
  rule "retry"
    events < EVENTS & m >= base_mpdu & m < next_mpdu & !input.valid & handles_used < HANDLES - 1
  ==>
  begin
    events := events + 1;
    new_record((START_SN + m) % SN_MOD, mpdu_pn[m], false, true, false, START_SN + m);
    settle();
  end;
end;

rule "sender gives up or is acknowledged"
  events < EVENTS & base_mpdu < next_mpdu
==>
begin
  events := events + 1;
  base_mpdu := base_mpdu + 1;
  settle();
end;

-- a block-ack request is an unprotected frame, so its SN is arbitrary
ruleset sn : sn_t do
  rule "bar"
    events < EVENTS & bars_used < BARS & !input.valid & handles_used < HANDLES - 1
  ==>
  begin
    events := events + 1;
    bars_used := bars_used + 1;
    new_record(sn, 0, true, false, false, 0);
    settle();
  end;
end;

ruleset m : mpdu_t; sn : sn_t do
  rule "replay"
    events < EVENTS & replays_used < REPLAYS & m < next_mpdu & pn_accepted[mpdu_pn[m]] & !input.valid & handles_used < HANDLES - 1
    & (FORGE_SN | sn = (START_SN + m) % SN_MOD)
  ==>
  begin
    events := events + 1;
    replays_used := replays_used + 1;
    new_record(sn, mpdu_pn[m], false, false, sn != (START_SN + m) % SN_MOD, 0);
    settle();
  end;
end;

-- a last request that moves the window past every held record
rule "flush"
  events = EVENTS & !flush_used & !input.valid & handles_used < HANDLES
==>
begin
  flush_used := true;
  new_record((win_start() + win_size) % SN_MOD, 0, true, false, false, 0);
  settle();
end;

-- agreement writes

rule "agreement disable"
  events < EVENTS & enabled & configs_used < CONFIGS & !held.valid
  & move_ok((win_start() + win_size) % SN_MOD)
==>
begin
  events := events + 1;
  configs_used := configs_used + 1;
  enabled := false;
  move_window(win_size);
  settle();
end;

-- a new start SN is loaded only after every released descriptor has been read
rule "agreement enable"
  events < EVENTS & !enabled & !held.valid & queue_count = 0 & walk_ptr = win_start()
==>
begin
  events := events + 1;
  enabled := true;
  win_abs := START_SN + next_mpdu;
  walk_ptr := win_start();
  undefine last_abs;
  settle();
end;

-- a lane without an agreement checks the key slot only, after every release has been read
rule "passed"
  !enabled & input.valid & queue_count = 0 & walk_ptr = win_start()
==>
var
  pn : pn_t;
begin
  pn := input.pn;
  if !input.bar & (pn > pn_top | (pn + PN_WIN > pn_top & !pn_bits[pn % PN_WIN])) then
    if pn_accepted[pn] & !input.forged then
      error "replayed PN accepted";
    end;
    pn_accepted[pn] := true;
    key_update(pn);
    if pn > pn_floor then
      pn_floor := pn;
    end;
    check_release(pn, input.honest, false, false);
  end;
  leave(input.handle);
  clear_input();
  settle();
end;

-- record decision

procedure decide();
var
  d : sn_t;
  sn : sn_t;
  pn : pn_t;
  h : handle_t;
  pass : boolean;
  ahead : boolean;
begin
  sn := input.sn;
  pn := input.pn;
  h := input.handle;
  d := diff(sn, win_start());
  ahead := d >= win_size & d < SN_HALF;

  if input.bar then
    if d < SN_HALF then
      if !move_ok(sn) then
        return;
      end;
      move_window(d);
    end;
    leave(h);
    clear_input();
    return;
  end;

  if d >= SN_HALF then
    leave(h);
    clear_input();
    return;
  end;

  if d < win_size & own_bit(sn) then
    if store[sn % DEPTH] = 0 | rec_sn[store[sn % DEPTH]] != sn then
      error "new record dropped as duplicate";
    end;
    leave(h);
    clear_input();
    return;
  end;

  if pn > pn_top then
    pass := true;
  elsif pn + PN_WIN > pn_top then
    pass := !pn_bits[pn % PN_WIN];
  else
    pass := d < win_size & pn > pn_floor;
  end;

  if !pass then
    -- an honest record inside the window must not be taken for a replay. A forged copy
    -- accepted at the window start raises pn_floor, so the rule holds only until one is accepted.
    if input.honest & !pn_accepted[pn] & input.abs >= win_abs & input.abs < win_abs + win_size then
      if !forged_accepted then
        error "new PN dropped as replay";
      elsif !EXCUSE_AT_ACCEPT then
        error "new PN dropped as replay behind a forged copy";
      end;
    end;
    leave(h);
    clear_input();
    return;
  end;

  if ahead & !move_ok((sn + SN_MOD - win_size + 1) % SN_MOD) then
    return;
  end;

  if ahead & !MOVE_FIRST & !can_write(sn) then
    return;
  end;

  -- accepted
  if pn_accepted[pn] & !input.forged then
    error "replayed PN accepted";
  end;
  pn_accepted[pn] := true;
  if input.forged then
    forged_accepted := true;
  end;
  rec_abs[h] := win_abs + d;
  rec_placed[h] := input.honest & input.abs = win_abs + d;
  rec_fills[h] := rec_placed[h] & !ahead;
  key_update(pn);
  if d = 0 & pn > pn_floor then
    pn_floor := pn;
  end;

  if ahead then
    move_window(d - win_size + 1);
  end;

  if can_write(sn) then
    write_slot(h, sn, pn);
  else
    held := input;
  end;
  clear_input();
end;

rule "decide"
  enabled & input.valid & !held.valid
==>
begin
  decide();
  settle();
end;

-- timeout

rule "timeout skip"
  enabled & timeout_on & !held.valid & window_free() & !present(win_start()) & holding()
==>
begin
  move_window(1);
  settle();
end;

-- egress backpressure
rule "egress stall"
  events < EVENTS & !stall_used
==>
begin
  events := events + 1;
  stall_used := true;
  stalled := true;
  settle();
end;

rule "egress resume"
  stalled
==>
begin
  stalled := false;
  settle();
end;

ruleset size : size_t; timeout : boolean do
  startstate
  begin
    events := 0;
    next_mpdu := 0;
    base_mpdu := 0;
    next_pn := 1;
    for i : mpdu_t do
      undefine mpdu_pn[i];
    end;
    handles_used := 0;
    bars_used := 0;
    replays_used := 0;
    configs_used := 0;
    flush_used := false;
    gap_used := false;
    stall_used := false;
    stalled := false;

    enabled := true;
    timeout_on := timeout;
    win_abs := START_SN;
    win_size := size;
    walk_ptr := START_SN;
    pn_top := 0;
    pn_floor := 0;
    for i : slot_t do
      bitmap[i] := false;
      store[i] := 0;
    end;
    undefine laps;
    undefine store_pn;
    last_pn := 0;
    for i : 0..PN_WIN - 1 do
      pn_bits[i] := false;
    end;
    undefine input;
    input.valid := false;
    undefine held;
    held.valid := false;
    undefine queue;
    queue_count := 0;

    undefine rec_sn;
    undefine rec_abs;
    undefine rec_honest;
    undefine rec_placed;
    undefine rec_fills;
    for h : handle_t do
      rec_created[h] := false;
      rec_left[h] := false;
    end;
    for p : pn_t do
      pn_accepted[p] := false;
      pn_delivered[p] := false;
    end;
    forged_accepted := false;
    replay_delivered := false;
    undefine last_abs;
  end;
end;

-- properties

invariant "a stored descriptor sits in its own slot"
  forall i : slot_t do
    store[i] != 0 -> rec_sn[store[i]] % DEPTH = i
  end;

invariant "a set bit has its descriptor"
  forall i : slot_t do
    bitmap[i] -> store[i] != 0
  end;

liveness "every record leaves"
  !stalled & !input.valid & !held.valid & queue_count = 0
  & forall h : handle_t do
    rec_created[h] -> rec_left[h]
  end;
