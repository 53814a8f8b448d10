-- Slice pipeline model

const
  SLOTS: 2;
  WAYS: 2;
  WORDS: 3;
  KEYS: 2;
  FIFO_DEPTH: 1;
  RELEASE_CREDITS: 1;
  WALK_DEPTH: 2;

  -- Release places. S5 claims below RELEASE_DEPTH, S2 below RELEASE_DEPTH - 1 and the walker
  -- below RELEASE_DEPTH - 2, as the RTL does with 8 places.
  RELEASE_DEPTH: 3;

  -- accepted fragments that have not left yet, at most
  OUTSTANDING: 8;

  -- accepted descriptors of kinds 2 and 3 that have not left yet, at most. The walker check
  -- lets RELEASE_DEPTH of them in, so the value must not exceed it.
  RESERVED: 3;

  -- 1 adds a late, overlapping copy of the middle fragment, sent after the other three
  DUPLICATES: 1;

  -- 0 turns the ager off
  AGER: 1;

  -- 1 checks that the pipeline drains once inputs stop, which costs a slow final pass
  DRAIN_CHECK: 1;

  -- 1 checks that the walker pops once fragments stop and kinds 2 and 3 keep arriving at full
  -- rate, up to RELEASE_DEPTH of them at a time. 2 also lets the stream alternate them with
  -- forwarded fragments of a key whose first fragment has left, and 3 keeps only that stream.
  WALKER_CHECK: 1;

  -- 0 lets the stream's credits return in any cycle. A value N returns a credit only after it
  -- has been due for N cycles.
  CREDIT_GAP: 0;

  -- broken variants, 0 is the design
  VARIANT: 0;
  V_WRITEBACK_IN_FLIGHT: 1;
  V_WRITEBACK_WALKING: 2;
  V_APPEND_TO_WALK: 3;
  V_WALKER_FIRST: 4;
  V_UNMASK_AT_WRITEBACK: 5;
  V_EXPIRY_SKIPS_S2: 6;
  V_NO_RELEASE_CREDITS: 7;
  V_WALK_PORTS_FROM_COPY: 8;
  V_NO_SAME_CYCLE_HIT_CHECK: 9;
  V_EARLY_UNCOMPARE: 10;
  V_PARK_OVERTAKEN: 11;
  V_PARK_FIRST_AT_BOTTOM: 12;
  V_PARK_WITHOUT_WORD: 13;
  V_WALKER_NOT_COUNTED: 14;
  V_S2_TAKES_S5_PLACE: 15;
  V_WALKER_TAKES_S2_PLACE: 16;
  V_RESERVED_CLAIMS_AT_S5: 17;
  V_WALKER_NO_TURN: 18;

type
  key_t: scalarset(KEYS);
  slot_t: 0..SLOTS-1;
  word_t: scalarset(WORDS);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  -- FURTHER is a middle fragment that overlaps no other, sent only by the walker check's
  -- stream, and sent again once it has left
  frag_t: enum { FIRST, MIDDLE, LAST, EXTRA, FURTHER };
  code_t: enum { FORWARDED, TIMEOUT, OVERLAP, NO_ENTRY };
  status_t: enum { UNSENT, ACCEPTED, LEFT };
  slot_state_t: enum { FREE, LOADING, LOADED };
  place_count_t: 0..RELEASE_DEPTH+2;

  -- a descriptor of kind 2 or 3 has no key or fragment in the model
  desc_t: record
    reserved: boolean;
    key: key_t;
    frag: frag_t;
  end;

  -- ports stand for the key whose first fragment supplied them
  ports_t: record
    known: boolean;
    key: key_t;
  end;

  entry_t: record
    valid: boolean;
    key: key_t;
    seen: array [frag_t] of boolean;
    poison: boolean;
    held: boolean;
    top: word_t;
    ports: ports_t;
  end;

  request_t: record
    expiry: boolean;
    desc: desc_t;
    key: key_t;
    slot: slot_t;
    miss: boolean;
    found: way_or_none_t;
    found_masked: boolean;
    free_at_read: array [way_t] of boolean;
    placed: boolean;
  end;

  stage_t: record
    full: boolean;
    request: request_t;
  end;

  outcome_t: record
    full: boolean;
    push: boolean;
    parked: boolean;
    desc: desc_t;
    code: code_t;
    ports: ports_t;
    word: word_t;
    link: word_t;
  end;

  release_t: record
    desc: desc_t;
    code: code_t;
    ports: ports_t;
  end;

  slot_rec_t: record
    state: slot_state_t;
    key: key_t;
    way: way_or_none_t;
    in_flight: 0..3;
    copy: entry_t;
    walks: 0..WALK_DEPTH;
  end;

  walk_t: record
    slot: slot_t;
    top: word_t;
    code: code_t;
    ports: ports_t;
  end;

  hold_word_t: record
    desc: desc_t;
    link: word_t;
  end;

var
  odd: boolean;
  fifo: array [0..FIFO_DEPTH-1] of desc_t;
  fifo_count: 0..FIFO_DEPTH;
  expiry_pending: boolean;
  expiry_key: key_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  s6: outcome_t;
  slots: array [slot_t] of slot_rec_t;
  table: array [way_t] of entry_t;
  hold: array [word_t] of hold_word_t;
  free: array [word_t] of boolean;
  walk_queue: array [0..WALK_DEPTH-1] of walk_t;
  walk_count: 0..WALK_DEPTH;
  walk_reserved: 0..WALK_DEPTH;
  release_queue: array [0..RELEASE_DEPTH-1] of release_t;
  release_count: 0..RELEASE_DEPTH;
  release_claimed: place_count_t;
  credits: 0..RELEASE_CREDITS;
  credits_due: 0..RELEASE_CREDITS;
  credit_wait: 0..CREDIT_GAP;
  status: array [key_t] of array [frag_t] of status_t;
  outstanding: 0..KEYS*5;
  reserved_outstanding: 0..RELEASE_DEPTH;
  stopped: boolean;
  pressure: boolean;
  stream: boolean;
  fragment_due: boolean;
  walker_turn: boolean;
  just_left: boolean;
  walker_popped: boolean;
  late_write: boolean;
  late_delay: boolean;
  late_way: way_t;
  late_entry: entry_t;

-- Common functions

function ports_of(k: key_t): ports_t;
var
  p: ports_t;
begin
  p.known := true;
  p.key := k;
  return p;
end;

function no_ports(): ports_t;
var
  p: ports_t;
begin
  undefine p;
  p.known := false;
  return p;
end;

function held_by_slot(w: way_t): boolean;
begin
  return (exists s: slot_t do slots[s].state = LOADED & slots[s].way = w end)
         | (late_write & late_way = w);
end;

function held_by_other(w: way_t; self: slot_t): boolean;
begin
  return (exists s: slot_t do s != self & slots[s].state = LOADED & slots[s].way = w end)
         | (late_write & late_way = w);
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure scrub(var e: entry_t);
var
  valid: boolean;
  key: key_t;
begin
  valid := e.valid;
  if valid then
    key := e.key;
  end;
  undefine e;
  e.valid := valid;
  if valid then
    e.key := key;
  end;
end;

-- Two broken variants keep the freed flops, so that a late hit can still modify them
procedure free_slot(s: slot_t);
begin
  if VARIANT != V_WRITEBACK_IN_FLIGHT & VARIANT != V_NO_SAME_CYCLE_HIT_CHECK then
    undefine slots[s];
  end;
  slots[s].state := FREE;
  slots[s].walks := 0;
end;

procedure release_push(d: desc_t; c: code_t; p: ports_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow";
  release_queue[release_count].desc := d;
  release_queue[release_count].code := c;
  release_queue[release_count].ports := p;
  release_count := release_count + 1;
end;

procedure walk_dequeue();
begin
  for i: 0..WALK_DEPTH-2 do
    if i + 1 < walk_count then
      walk_queue[i] := walk_queue[i+1];
    end;
  end;
  undefine walk_queue[walk_count-1];
  walk_count := walk_count - 1;
  walk_reserved := walk_reserved - 1;
end;

-- Leave through S7 and check the descriptor
procedure leave();
var
  r: release_t;
begin
  r := release_queue[0];
  for i: 0..RELEASE_DEPTH-1 do
    if i + 1 < release_count then
      release_queue[i] := release_queue[i+1];
    end;
  end;
  undefine release_queue[release_count-1];
  release_count := release_count - 1;
  credits := credits - 1;
  credits_due := credits_due + 1;

  if r.desc.reserved then
    assert reserved_outstanding > 0 "descriptor left without being accepted";
    assert r.code = NO_ENTRY "reserved kind left with a code other than 3";
    reserved_outstanding := reserved_outstanding - 1;
    return;
  end;

  assert status[r.desc.key][r.desc.frag] != LEFT "descriptor left twice";
  assert status[r.desc.key][r.desc.frag] = ACCEPTED "descriptor left without being accepted";
  if r.code = FORWARDED then
    assert r.desc.frag = FIRST | status[r.desc.key][FIRST] = LEFT "forwarded before its first fragment";
    assert r.ports.known "forwarded without ports";
    assert r.ports.key = r.desc.key "forwarded with the ports of another key";
  end;
  if r.desc.frag = FURTHER then
    status[r.desc.key][r.desc.frag] := UNSENT;
  else
    status[r.desc.key][r.desc.frag] := LEFT;
  end;
  outstanding := outstanding - 1;
end;

-- Pop one held or parked descriptor
procedure walk_step();
var
  s: slot_t;
  w: word_t;
  link: word_t;
  p: ports_t;
begin
  s := walk_queue[0].slot;
  if slots[s].walks = 0 then
    -- only reached when a write-back freed the slot under its walk
    walk_dequeue();
    return;
  end;

  w := walk_queue[0].top;
  link := hold[w].link;
  if VARIANT = V_WALK_PORTS_FROM_COPY & slots[s].copy.valid then
    -- a freed copy still has its old ports, so only a new entry shows the fault
    p := slots[s].copy.ports;
  else
    p := walk_queue[0].ports;
  end;
  release_push(hold[w].desc, walk_queue[0].code, p);
  undefine hold[w];
  free[w] := true;

  -- Only a parked first fragment on top of a list of code 1 or 2 has ports of its own.
  if walk_queue[0].code != FORWARDED then
    walk_queue[0].ports := no_ports();
  end;

  if link = w then
    slots[s].walks := slots[s].walks - 1;
    walk_dequeue();
  else
    walk_queue[0].top := link;
  end;
end;

-- Free hold words, and the fragments between S2 and S5 that may take one
function free_words(): 0..WORDS;
var
  n: 0..WORDS;
begin
  n := 0;
  for w: word_t do
    if free[w] then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_fragment(stage: stage_t): boolean;
begin
  return stage.full & !stage.request.expiry & !stage.request.desc.reserved;
end;

function fragments_in_flight(): 0..3;
var
  n: 0..3;
begin
  n := 0;
  if is_fragment(s3) then
    n := n + 1;
  end;
  if is_fragment(s4) then
    n := n + 1;
  end;
  if is_fragment(s5) then
    n := n + 1;
  end;
  return n;
end;

-- The RTL's flag of fewer than 8 free hold words
function words_low(): boolean;
begin
  return free_words() <= fragments_in_flight();
end;

-- Capture the bucket row for a miss as S4 registers it. Only the hit way and the free ways
-- are kept, because the hit way cannot change before S5 unless a slot holds it.
procedure capture_row(var r: request_t);
var
  masked: boolean;
begin
  r.found := WAYS;
  r.found_masked := false;
  for w: way_t do
    masked := held_by_slot(w);
    r.free_at_read[w] := !table[w].valid & (!masked | VARIANT = V_UNMASK_AT_WRITEBACK);
    if table[w].valid then
      if table[w].key = r.key then
        r.found := w;
        r.found_masked := masked;
      end;
    end;
  end;
end;

-- S5 read-modify-write of the slot copy
procedure do_s5(places: place_count_t);
var
  r: request_t;
  s: slot_t;
  e: entry_t;
  way: way_or_none_t;
  d: desc_t;
  first: boolean;
  poison: boolean;
  walk: boolean;
  walk_code: code_t;
  walk_top: word_t;
  walk_ports: ports_t;
  have_word: boolean;
  word: word_t;
  bottom: word_t;
  park: boolean;
  detach: boolean;
  behind_with_place: boolean;
  out: outcome_t;
begin
  r := s5.request;
  undefine out;
  out.full := false;
  out.parked := false;
  walk := false;

  -- pass a descriptor of kind 2 or 3 with code 3, on the place that it claimed at S2
  if !r.expiry then
    if r.desc.reserved then
      if VARIANT = V_RESERVED_CLAIMS_AT_S5 then
        assert places < RELEASE_DEPTH "a descriptor of a reserved kind finds no release place";
        release_claimed := release_claimed + 1;
      end;
      out.full := true;
      out.push := false;
      out.desc := r.desc;
      out.code := NO_ENTRY;
      out.ports := no_ports();
      s6 := out;
      undefine s5.request;
      s5.full := false;
      return;
    end;
  end;

  s := r.slot;

  -- select the way and load the copy
  if r.miss then
    assert slots[s].state = LOADING "miss reached S5 on a slot that is not loading";
    way := WAYS;
    if r.found != WAYS then
      assert !r.found_masked & !held_by_other(r.found, s) "miss found its key on a way held by a slot";
      way := r.found;
      e := table[r.found];
    else
      for w: way_t do
        if way = WAYS & r.free_at_read[w] & !held_by_other(w, s) then
          way := w;
        end;
      end;
      clear_entry(e);
    end;
  else
    if VARIANT != V_WRITEBACK_IN_FLIGHT & VARIANT != V_NO_SAME_CYCLE_HIT_CHECK then
      assert slots[s].state = LOADED "hit reached S5 on a slot that is not loaded";
    end;
    way := slots[s].way;
    e := slots[s].copy;
  end;

  if r.expiry then
    -- expire whatever entry the key has now
    if e.valid then
      if e.held then
        walk := true;
        walk_code := TIMEOUT;
        walk_top := e.top;
        walk_ports := e.ports;
      end;
      clear_entry(e);
    end;
  else
    d := r.desc;
    first := d.frag = FIRST;

    -- create a new entry
    if !e.valid & way != WAYS then
      undefine e;
      e.valid := true;
      e.key := d.key;
      for f: frag_t do
        e.seen[f] := false;
      end;
      e.poison := false;
      e.held := false;
      e.ports := no_ports();
    end;

    out.desc := d;
    out.push := false;
    out.full := true;
    if !e.valid then
      out.code := NO_ENTRY;
      out.ports := (first ? ports_of(d.key) : no_ports());
    elsif e.poison then
      out.code := OVERLAP;
      out.ports := (first ? ports_of(d.key) : e.ports);
    else
      poison := e.seen[d.frag];
      if d.frag = MIDDLE & e.seen[EXTRA] then
        poison := true;
      end;
      if d.frag = EXTRA & e.seen[MIDDLE] then
        poison := true;
      end;

      if poison then
        e.poison := true;
        out.code := OVERLAP;
        out.ports := (first ? ports_of(d.key) : e.ports);
        if e.held then
          walk := true;
          walk_code := OVERLAP;
          walk_top := e.top;
          walk_ports := e.ports;
        end;
      elsif first then
        e.seen[FIRST] := true;
        e.ports := ports_of(d.key);
        out.code := FORWARDED;
        out.ports := e.ports;
        if e.held then
          walk := true;
          walk_code := FORWARDED;
          walk_top := e.top;
          walk_ports := e.ports;
        end;
      elsif e.seen[FIRST] then
        if d.frag != FURTHER then
          e.seen[d.frag] := true;
        end;
        out.code := FORWARDED;
        out.ports := e.ports;
      else
        have_word := false;
        for w: word_t do
          if !have_word & free[w] then
            have_word := true;
            word := w;
          end;
        end;
        if !have_word then
          -- hold store full: leave as received and undo the update
          out.code := NO_ENTRY;
          out.ports := no_ports();
          if r.miss then
            if r.found != WAYS then
              e := table[r.found];
            else
              clear_entry(e);
            end;
          else
            e := slots[s].copy;
          end;
        else
          if d.frag != FURTHER then
            e.seen[d.frag] := true;
          end;
          out.push := true;
          undefine out.code;
          undefine out.ports;
          out.word := word;
          if e.held then
            out.link := e.top;
          elsif VARIANT = V_APPEND_TO_WALK & slots[s].walks > 0 then
            -- the broken variant continues the list being walked
            for i: 0..WALK_DEPTH-1 do
              if i < walk_count then
                if walk_queue[i].slot = s then
                  out.link := walk_queue[i].top;
                end;
              end;
            end;
          else
            out.link := word;
          end;
          e.held := true;
          e.top := word;
        end;
      end;

      -- free a completed entry once its walk is queued
      if e.valid & !e.poison then
        if e.seen[FIRST] & e.seen[LAST] & (e.seen[MIDDLE] | e.seen[EXTRA]) then
          clear_entry(e);
        end;
      end;
    end;
  end;

  -- Park a release that finds no queue place, or whose slot has a walk queued or running.
  -- A parked first fragment goes on top of the list that it releases.
  detach := walk;
  park := false;
  behind_with_place := false;
  if out.full & !out.push then
    if r.placed then
      assert slots[s].walks = 0 "a release with a claimed place meets a walk of its slot";
    elsif slots[s].walks > 0 & VARIANT != V_PARK_OVERTAKEN then
      park := true;
      behind_with_place := places < RELEASE_DEPTH;
    else
      park := places >= RELEASE_DEPTH;
    end;
  end;
  if park then
    have_word := false;
    for w: word_t do
      if !have_word & free[w] then
        have_word := true;
        word := w;
      end;
    end;
    assert have_word "a release has neither a queue place nor a hold word";
    out.push := true;
    out.parked := true;
    out.word := word;
    if walk then
      if VARIANT = V_PARK_FIRST_AT_BOTTOM then
        -- the broken variant links the parked word below the list
        bottom := walk_top;
        while hold[bottom].link != bottom do
          bottom := hold[bottom].link;
        end;
        hold[bottom].link := word;
        out.link := word;
      else
        out.link := walk_top;
        walk_top := word;
        walk_ports := out.ports;
      end;
    else
      walk := true;
      out.link := word;
      walk_top := word;
      walk_code := out.code;
      walk_ports := out.ports;
    end;
  end;

  -- commit, with the release place claimed at S5 or given back
  if detach & e.valid then
    e.held := false;
    undefine e.top;
  end;
  if out.full & out.push then
    free[out.word] := false;
  end;
  if out.full & !out.push & !r.placed then
    release_claimed := release_claimed + 1;
  end;
  if r.placed & !(out.full & !out.push) then
    release_claimed := release_claimed - 1;
  end;
  if walk then
    assert walk_count < WALK_DEPTH "walk queue overflow";
    walk_queue[walk_count].slot := s;
    walk_queue[walk_count].top := walk_top;
    walk_queue[walk_count].code := walk_code;
    walk_queue[walk_count].ports := walk_ports;
    walk_count := walk_count + 1;
    slots[s].walks := slots[s].walks + 1;
  else
    walk_reserved := walk_reserved - 1;
  end;

  if r.miss then
    slots[s].state := LOADED;
    slots[s].way := way;
    if way != WAYS then
      -- only valid and key of a held way are ever read again
      scrub(table[way]);
    end;
  end;
  slots[s].copy := e;
  if slots[s].in_flight > 0 then
    slots[s].in_flight := slots[s].in_flight - 1;
  end;

  if out.full then
    s6 := out;
  end;
  undefine s5.request;
  s5.full := false;

  cover "release parked behind a walk of its slot, with a place free"
    OUTSTANDING < 3 | behind_with_place;
  cover "release parked with every place in use"
    OUTSTANDING + RESERVED <= RELEASE_DEPTH | park & !behind_with_place & !r.placed;
end;

-- Clock

-- An even cycle may give the read port to the ager, an odd cycle may write back a slot
function action_useful(action: 0..2): boolean;
begin
  if action = 0 then
    return true;
  end;
  if odd then
    return slots[action-1].state = LOADED;
  end;
  if expiry_pending | AGER = 0 then
    return false;
  end;
  if table[action-1].valid & !held_by_slot(action-1) then
    return true;
  end;
  return action = 1 & s3.full & s3.request.miss;
end;

-- Once inputs stop, credits return at once and the ager and write-backs act at the first chance
function drain_action(): 0..2;
begin
  if odd then
    for s: slot_t do
      if slots[s].state = LOADED & slots[s].in_flight = 0 & slots[s].walks = 0 then
        if !(expiry_pending & expiry_key = slots[s].key)
           & !(!expiry_pending & fifo_count > 0 & !fifo[0].reserved
               & fifo[0].key = slots[s].key) then
          return s + 1;
        end;
      end;
    end;
  elsif !expiry_pending & AGER = 1 then
    for w: way_t do
      if table[w].valid & !held_by_slot(w) then
        return w + 1;
      end;
    end;
  end;
  return 0;
end;

-- One clock cycle, with an arrival at S1 when arrive is set
procedure clock(arrive: boolean; arrival: desc_t; credit_back: boolean; action: 0..2);
var
  was_free: array [slot_t] of boolean;
  places: place_count_t;
  walker_waiting: boolean;
  turn: boolean;
  counted: boolean;
  claimed: boolean;
  popped: boolean;
  low: boolean;
  s2_present: boolean;
  s2_expiry: boolean;
  s2_reserved: boolean;
  s2_key: key_t;
  s2_desc: desc_t;
  hit: boolean;
  hit_slot: slot_t;
  ager: way_or_none_t;
  write_back: boolean;
  victim: slot_t;
  alloc: boolean;
  alloc_slot: slot_t;
  eligible: boolean;
  read_port_taken: boolean;
  r: request_t;
  admit: boolean;
  placed: boolean;
  room: boolean;
  yielded: boolean;
  past_walker: boolean;
  waited_turn: boolean;
  walker_limit: place_count_t;
  s2_limit: place_count_t;
begin
  for s: slot_t do
    was_free[s] := slots[s].state = FREE;
  end;

  -- Every claim tests the place count and the walker as they stand at the clock edge.
  places := release_count + release_claimed;
  walker_waiting := walk_count > 0;
  turn := walker_turn;
  ager := WAYS;
  write_back := false;
  if action != 0 then
    if odd then
      write_back := true;
      victim := action - 1;
    else
      ager := action - 1;
    end;
  end;

  -- find the S2 request, expiry first
  s2_present := false;
  s2_expiry := false;
  s2_reserved := false;
  undefine s2_key;
  undefine s2_desc;
  if expiry_pending then
    s2_present := true;
    s2_expiry := true;
    s2_key := expiry_key;
  elsif fifo_count > 0 then
    s2_present := true;
    s2_desc := fifo[0];
    s2_reserved := fifo[0].reserved;
    if !s2_reserved then
      s2_key := fifo[0].key;
    end;
  end;

  -- compare S2 against the window as it stands at the clock edge
  hit := false;
  if s2_present & !s2_reserved & !(s2_expiry & VARIANT = V_EXPIRY_SKIPS_S2) then
    for s: slot_t do
      if slots[s].state != FREE then
        if slots[s].key = s2_key then
          hit := true;
          hit_slot := s;
        end;
      end;
    end;
  end;

  -- finish a late write-back
  if late_write & odd then
    if late_delay then
      late_delay := false;
    else
      table[late_way] := late_entry;
      late_write := false;
      undefine late_way;
      undefine late_entry;
    end;
  end;

  -- write back on an odd cycle
  if write_back then
    eligible := slots[victim].state = LOADED;
    if VARIANT != V_WRITEBACK_IN_FLIGHT then
      eligible := eligible & slots[victim].in_flight = 0;
    end;
    if VARIANT != V_WRITEBACK_WALKING then
      eligible := eligible & slots[victim].walks = 0;
    end;
    if late_write then
      eligible := false;
    end;
    if VARIANT != V_NO_SAME_CYCLE_HIT_CHECK & eligible & s2_present & !s2_reserved then
      eligible := slots[victim].key != s2_key;
    end;
    if eligible then
      if slots[victim].way != WAYS then
        if VARIANT = V_EARLY_UNCOMPARE then
          -- the broken variant lands the write two odd cycles later
          late_write := true;
          late_delay := true;
          late_way := slots[victim].way;
          late_entry := slots[victim].copy;
        else
          table[slots[victim].way] := slots[victim].copy;
        end;
      end;
      free_slot(victim);
    end;
  end;

  -- S7 release and credit return
  just_left := false;
  if release_count > 0 & credits > 0 then
    leave();
    just_left := stopped;
  end;
  if credit_back then
    credits := credits + 1;
    credits_due := credits_due - 1;
    credit_wait := 0;
  elsif stream & credits_due > 0 & credit_wait < CREDIT_GAP then
    credit_wait := credit_wait + 1;
  end;

  -- S6 push or release, then S5, then the walker. A release of S6 has had its place claimed
  -- since S5 or S2. S5, S2 and the walker claim below three thresholds of the same count, so
  -- that their claims in one cycle never exceed the places. A walk that S5 queues in this
  -- cycle waits for the next.
  walker_limit := RELEASE_DEPTH - 2;
  if VARIANT = V_WALKER_TAKES_S2_PLACE then
    walker_limit := RELEASE_DEPTH - 1;
  end;
  popped := false;
  if VARIANT = V_WALKER_FIRST & walker_waiting & release_count < RELEASE_DEPTH then
    -- a parked word still at S6 is not in its bank yet
    if !(s6.full & s6.push & s6.word = walk_queue[0].top) then
      walk_step();
      popped := true;
    end;
  end;
  if s6.full then
    if s6.push then
      hold[s6.word].desc := s6.desc;
      hold[s6.word].link := s6.link;
      undefine s6;
      s6.full := false;
    elsif release_count < RELEASE_DEPTH then
      release_push(s6.desc, s6.code, s6.ports);
      release_claimed := release_claimed - 1;
      undefine s6;
      s6.full := false;
    else
      assert VARIANT = V_WALKER_FIRST "S6 finds its claimed place taken";
    end;
  end;

  if s5.full & !s6.full then
    do_s5(places);
  end;

  if VARIANT != V_WALKER_FIRST & walker_waiting & places < walker_limit then
    walk_step();
    popped := true;
  end;
  walker_popped := popped & pressure;

  -- S4 capture
  if s4.full & !s5.full then
    s5 := s4;
    undefine s4.request;
    s4.full := false;
  end;
  assert !s4.full | !s4.request.miss "table read data lost at S4";

  -- ager read on an even cycle
  read_port_taken := false;
  if ager != WAYS & !expiry_pending then
    read_port_taken := true;
    if table[ager].valid & !held_by_slot(ager) then
      expiry_pending := true;
      expiry_key := table[ager].key;
    end;
  end;

  -- S3 table read on an even cycle, only when S4 can capture it
  if s3.full then
    if !s3.request.miss then
      if !s4.full then
        s4 := s3;
        undefine s3.request;
        s3.full := false;
      end;
    elsif !odd & !read_port_taken & !s4.full & !s5.full then
      r := s3.request;
      capture_row(r);
      s4.full := true;
      s4.request := r;
      undefine s3.request;
      s3.full := false;
    end;
  end;

  -- S2 admission, with a slot for a miss
  yielded := false;
  past_walker := false;
  waited_turn := false;
  claimed := false;
  if s2_present & !s3.full then
    alloc := false;
    for s: slot_t do
      if !alloc & was_free[s] & slots[s].state = FREE then
        alloc := true;
        alloc_slot := s;
      end;
    end;

    -- S2 claims a place below the two that it leaves to S5. It counts a waiting walker as one
    -- more place while hold words are low or the walker has its turn.
    low := words_low();
    s2_limit := RELEASE_DEPTH - 1;
    if VARIANT = V_S2_TAKES_S5_PLACE then
      s2_limit := RELEASE_DEPTH;
    end;
    counted := walker_waiting & (low | turn & VARIANT != V_WALKER_NO_TURN)
               & VARIANT != V_WALKER_NOT_COUNTED;
    if counted then
      room := places + 1 < s2_limit;
    else
      room := places < s2_limit;
    end;

    -- Every lookup request reserves a walk-queue place. A fragment goes on with a hold word
    -- for each fragment ahead of it and one for itself, or else claims a release place,
    -- which needs its slot free of walks and of requests in flight. Kinds 2 and 3 always
    -- claim a place.
    placed := false;
    if s2_reserved then
      admit := room | VARIANT = V_RESERVED_CLAIMS_AT_S5;
      placed := VARIANT != V_RESERVED_CLAIMS_AT_S5;
    else
      admit := (hit | alloc) & walk_reserved < WALK_DEPTH;
      if admit & !s2_expiry & VARIANT != V_PARK_WITHOUT_WORD then
        if low then
          placed := true;
          admit := room;
          if hit then
            admit := admit & slots[hit_slot].walks = 0 & slots[hit_slot].in_flight = 0;
          end;
        end;
      end;
    end;
    yielded := placed & low & walker_waiting & places + 1 = s2_limit;
    past_walker := admit & s2_reserved & walker_waiting & !low & places + 1 = s2_limit;
    waited_turn := !admit & s2_reserved & walker_waiting & !low & turn & places + 1 = s2_limit;

    if admit then
      if placed then
        release_claimed := release_claimed + 1;
        claimed := true;
      end;
      undefine r;
      r.expiry := s2_expiry;
      r.placed := placed;
      if !s2_expiry then
        r.desc := s2_desc;
      end;
      if s2_reserved then
        r.miss := false;
      else
        walk_reserved := walk_reserved + 1;
        r.key := s2_key;
        if hit then
          r.slot := hit_slot;
          r.miss := false;
          slots[hit_slot].in_flight := slots[hit_slot].in_flight + 1;
        else
          r.slot := alloc_slot;
          r.miss := true;
          if VARIANT != V_WRITEBACK_IN_FLIGHT & VARIANT != V_NO_SAME_CYCLE_HIT_CHECK then
            undefine slots[alloc_slot];
          end;
          slots[alloc_slot].state := LOADING;
          slots[alloc_slot].key := s2_key;
          slots[alloc_slot].in_flight := 1;
          slots[alloc_slot].walks := 0;
        end;
      end;
      s3.full := true;
      s3.request := r;

      if s2_expiry then
        expiry_pending := false;
        undefine expiry_key;
      else
        for i: 0..FIFO_DEPTH-1 do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i+1];
          end;
        end;
        undefine fifo[fifo_count-1];
        fifo_count := fifo_count - 1;
      end;
    end;
  end;

  -- Give the walker a turn after an S2 claim that it waited behind. The flop is registered,
  -- so the claim of this cycle counts it from the next edge.
  if !walker_waiting | popped then
    walker_turn := false;
  elsif claimed then
    walker_turn := true;
  end;

  -- S1 arrival, when the input FIFO has room after S2
  if arrive & fifo_count < FIFO_DEPTH then
    if stream then
      fragment_due := arrival.reserved;
    end;
    if arrival.reserved then
      reserved_outstanding := reserved_outstanding + 1;
    else
      status[arrival.key][arrival.frag] := ACCEPTED;
      outstanding := outstanding + 1;
    end;
    fifo[fifo_count] := arrival;
    fifo_count := fifo_count + 1;
  end;

  cover "S2 yields to a waiting walker" OUTSTANDING <= WORDS & RESERVED = 0 | yielded;
  cover "kind 2 or 3 claims past a waiting walker" RESERVED = 0 | WORDS < 2 | past_walker;
  cover "kind 2 or 3 waits for the walker's turn"
    WORDS < 2 | RESERVED = 0 & WALKER_CHECK = 0
    | VARIANT = V_WALKER_NO_TURN | VARIANT = V_NO_RELEASE_CREDITS | waited_turn;

  odd := !odd;
end;

-- Pick the credit return and the action of a cycle
function cycle_allowed(credit_back: boolean; action: 0..2): boolean;
var
  credit_ok: boolean;
begin
  if stopped & !stream then
    credit_ok := credit_back = (credits_due > 0);
  elsif stream & CREDIT_GAP > 0 then
    credit_ok := credit_back = (credits_due > 0 & credit_wait = CREDIT_GAP);
  else
    credit_ok := !credit_back | credits_due > 0;
  end;
  return credit_ok & (stopped ? action = drain_action() : action_useful(action));
end;

-- A key whose entry keeps its first fragment and never completes, so that a further
-- fragment is forwarded
function forwardable(k: key_t): boolean;
begin
  return status[k][FIRST] = LEFT & status[k][FURTHER] = UNSENT
         & (status[k][LAST] = UNSENT | status[k][MIDDLE] = UNSENT & status[k][EXTRA] = UNSENT);
end;

function stream_fragment_due(): boolean;
begin
  return stream & fragment_due & exists k: key_t do forwardable(k) end;
end;

ruleset k: key_t; f: frag_t; credit_back: boolean; action: 0..2 do
  rule "clock with a fragment"
    (!stopped & outstanding < OUTSTANDING & status[k][f] = UNSENT & f != FURTHER
     & (f != EXTRA | (DUPLICATES = 1 & status[k][FIRST] != UNSENT
                      & status[k][MIDDLE] != UNSENT & status[k][LAST] != UNSENT))
     | f = FURTHER & stream_fragment_due() & forwardable(k))
    & cycle_allowed(credit_back, action)
  ==>
  var
    d: desc_t;
  begin
    undefine d;
    d.reserved := false;
    d.key := k;
    d.frag := f;
    clock(true, d, credit_back, action);
  end;
end;

-- Under pressure a descriptor of kind 2 or 3 arrives whenever one may
function reserved_limit(): 0..RELEASE_DEPTH;
begin
  return (pressure ? RELEASE_DEPTH : RESERVED);
end;

ruleset reserved: boolean; credit_back: boolean; action: 0..2 do
  rule "clock"
    (!reserved | ((!stopped | pressure) & reserved_outstanding < reserved_limit()))
    & (!pressure | reserved = (reserved_outstanding < reserved_limit()) & !stream_fragment_due())
    & cycle_allowed(credit_back, action)
  ==>
  var
    d: desc_t;
  begin
    undefine d;
    d.reserved := true;
    clock(reserved, d, credit_back, action);
  end;
end;

-- Environment

rule "stop inputs"
  DRAIN_CHECK = 1 & !stopped
==>
begin
  stopped := true;
end;

ruleset forwarded: boolean do
  rule "stop fragments"
    WALKER_CHECK >= 1 & !stopped
    & (forwarded ? WALKER_CHECK >= 2 & exists k: key_t do forwardable(k) end : WALKER_CHECK <= 2)
  ==>
  begin
    stopped := true;
    pressure := true;
    stream := forwarded;
    fragment_due := forwarded;
  end;
end;

startstate
begin
  odd := false;
  undefine fifo;
  fifo_count := 0;
  expiry_pending := false;
  undefine expiry_key;
  undefine s3;
  s3.full := false;
  undefine s4;
  s4.full := false;
  undefine s5;
  s5.full := false;
  undefine s6;
  s6.full := false;
  for s: slot_t do
    undefine slots[s];
    slots[s].state := FREE;
    slots[s].walks := 0;
  end;
  for w: way_t do
    clear_entry(table[w]);
  end;
  undefine hold;
  for w: word_t do
    free[w] := true;
  end;
  undefine walk_queue;
  walk_count := 0;
  walk_reserved := 0;
  undefine release_queue;
  release_count := 0;
  release_claimed := 0;
  if VARIANT = V_NO_RELEASE_CREDITS then
    credits := 0;
  else
    credits := RELEASE_CREDITS;
  end;
  credits_due := 0;
  credit_wait := 0;
  for k: key_t do
    for f: frag_t do
      status[k][f] := UNSENT;
    end;
  end;
  outstanding := 0;
  reserved_outstanding := 0;
  stopped := false;
  pressure := false;
  stream := false;
  fragment_due := false;
  walker_turn := false;
  just_left := false;
  walker_popped := false;
  late_write := false;
  late_delay := false;
  undefine late_way;
  undefine late_entry;
end;

-- Properties

-- Find every fragment once, on a list or in a stage, and count kinds 2 and 3
function note(var found: array [key_t] of array [frag_t] of boolean;
              var total: 0..KEYS*5; var reserved: 0..RELEASE_DEPTH; d: desc_t): boolean;
begin
  if d.reserved then
    if reserved = RELEASE_DEPTH then
      return false;
    end;
    reserved := reserved + 1;
    return true;
  end;
  if found[d.key][d.frag] | status[d.key][d.frag] != ACCEPTED then
    return false;
  end;
  found[d.key][d.frag] := true;
  total := total + 1;
  return true;
end;

function accounted(): boolean;
var
  visited: array [word_t] of boolean;
  found: array [key_t] of array [frag_t] of boolean;
  total: 0..KEYS*5;
  reserved: 0..RELEASE_DEPTH;
  used: 0..WORDS;
  p: word_t;
  next: word_t;
  steps: 0..WORDS+1;
  head_count: 0..WAYS+SLOTS+WALK_DEPTH+1;
  heads: array [0..WAYS+SLOTS+WALK_DEPTH] of word_t;
  owner: array [way_t] of boolean;
begin
  -- collect list heads
  head_count := 0;
  for v: way_t do
    owner[v] := false;
  end;
  for s: slot_t do
    if slots[s].state = LOADED then
      if slots[s].way != WAYS then
        owner[slots[s].way] := true;
      end;
      if slots[s].copy.valid then
        if slots[s].copy.held then
          heads[head_count] := slots[s].copy.top;
          head_count := head_count + 1;
        end;
      end;
    end;
  end;
  for i: 0..WALK_DEPTH-1 do
    if i < walk_count then
      heads[head_count] := walk_queue[i].top;
      head_count := head_count + 1;
    end;
  end;
  if late_write then
    owner[late_way] := true;
    if late_entry.valid then
      if late_entry.held then
        heads[head_count] := late_entry.top;
        head_count := head_count + 1;
      end;
    end;
  end;
  for v: way_t do
    if table[v].valid & !owner[v] then
      if table[v].held then
        heads[head_count] := table[v].top;
        head_count := head_count + 1;
      end;
    end;
  end;

  -- follow every list to its self-linked end
  undefine found;
  for k: key_t do
    for f: frag_t do
      found[k][f] := false;
    end;
  end;
  for w: word_t do
    visited[w] := false;
  end;
  total := 0;
  reserved := 0;
  used := 0;
  for h: 0..WAYS+SLOTS+WALK_DEPTH do
    if h < head_count then
      p := heads[h];
      steps := 0;
      while steps <= WORDS do
        if free[p] | visited[p] then
          return false;
        end;
        visited[p] := true;
        used := used + 1;
        if s6.full & s6.push & s6.word = p then
          next := s6.link;
        else
          if hold[p].desc.reserved | !note(found, total, reserved, hold[p].desc) then
            return false;
          end;
          next := hold[p].link;
        end;
        if next = p then
          steps := WORDS + 1;
        elsif steps = WORDS then
          return false;
        else
          p := next;
          steps := steps + 1;
        end;
      end;
    end;
  end;
  for w: word_t do
    if !free[w] then
      if used = 0 then
        return false;
      end;
      used := used - 1;
    end;
  end;
  if used != 0 then
    return false;
  end;

  -- the stages
  if fifo_count > 0 then
    for i: 0..FIFO_DEPTH-1 do
      if i < fifo_count then
        if !note(found, total, reserved, fifo[i]) then
          return false;
        end;
      end;
    end;
  end;
  if s3.full & !s3.request.expiry then
    if !note(found, total, reserved, s3.request.desc) then
      return false;
    end;
  end;
  if s4.full & !s4.request.expiry then
    if !note(found, total, reserved, s4.request.desc) then
      return false;
    end;
  end;
  if s5.full & !s5.request.expiry then
    if !note(found, total, reserved, s5.request.desc) then
      return false;
    end;
  end;
  if s6.full then
    if !note(found, total, reserved, s6.desc) then
      return false;
    end;
  end;
  if release_count > 0 then
    for i: 0..RELEASE_DEPTH-1 do
      if i < release_count then
        if !note(found, total, reserved, release_queue[i].desc) then
          return false;
        end;
      end;
    end;
  end;
  return total = outstanding & reserved = reserved_outstanding;
end;

-- Check on even cycles only, to halve the cost. A lost or doubled descriptor stays that way,
-- so no fault is missed.
invariant "every accepted descriptor is in exactly one place"
  odd | accounted();

invariant "release places never exceed the queue"
  release_count + release_claimed <= RELEASE_DEPTH;

invariant "at most one slot per key"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state != FREE & slots[t].state != FREE)
      -> slots[s].key != slots[t].key
  end end;

invariant "at most one slot per way"
  forall s: slot_t do forall t: slot_t do
    (s != t & slots[s].state = LOADED & slots[t].state = LOADED & slots[s].way != WAYS)
      -> slots[s].way != slots[t].way
  end end;

-- The entry of a way is the slot copy while a slot holds it
function one_way_per_key(): boolean;
var
  valid: array [way_t] of boolean;
  key: array [way_t] of key_t;
begin
  undefine key;
  for w: way_t do
    valid[w] := table[w].valid;
    if valid[w] then
      key[w] := table[w].key;
    end;
  end;
  if late_write then
    valid[late_way] := late_entry.valid;
    if late_entry.valid then
      key[late_way] := late_entry.key;
    end;
  end;
  for s: slot_t do
    if slots[s].state = LOADED & slots[s].way != WAYS then
      valid[slots[s].way] := slots[s].copy.valid;
      if slots[s].copy.valid then
        key[slots[s].way] := slots[s].key;
      end;
    end;
  end;
  for v: way_t do
    for w: way_t do
      if v < w & valid[v] & valid[w] then
        if key[v] = key[w] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "at most one way per key"
  one_way_per_key();

function drained(): boolean;
begin
  return fifo_count = 0 & !expiry_pending & !s3.full & !s4.full & !s5.full & !s6.full
         & release_count = 0 & walk_count = 0
         & forall k: key_t do forall f: frag_t do status[k][f] != ACCEPTED end end;
end;

-- Ask only for the next release or the empty pipeline. Nothing enters once inputs stop, so this
-- still means that the pipeline drains, and the final pass needs far fewer rounds.
liveness "drains once inputs stop"
  !stopped | pressure | just_left | drained();

liveness "walker pops while a walk is queued"
  !pressure | walker_popped | walk_count = 0;

-- Scenarios that every run must reach

cover "hold store full"
  forall w: word_t do !free[w] end;

cover "fragment refused by a full hold store"
  OUTSTANDING <= WORDS | s6.full & !s6.push & s6.code = NO_ENTRY;

cover "parked first fragment on top of its list"
  RESERVED < 2 | OUTSTANDING < 3
  | s6.full & s6.push & s6.parked & s6.link != s6.word;

cover "fragment admitted with a claimed release place"
  OUTSTANDING <= WORDS | is_fragment(s3) & s3.request.placed;

cover "window full with a request waiting"
  (forall s: slot_t do slots[s].state != FREE end) & (fifo_count > 0 | expiry_pending);

cover "entry freed while its walk runs"
  AGER = 0 & OUTSTANDING < 3
  | exists s: slot_t do slots[s].walks > 0 & slots[s].state = LOADED & !slots[s].copy.valid end;

cover "new list while the slot walks"
  OUTSTANDING < 3 | AGER = 0 & OUTSTANDING < 4
  | exists s: slot_t do slots[s].walks > 0 & slots[s].copy.valid & slots[s].copy.held end;

cover "two walks queued"
  OUTSTANDING < 3 | walk_count = 2;

cover "two walks of one slot queued"
  OUTSTANDING < 3 | exists s: slot_t do slots[s].walks = 2 end;

cover "expiry request in the pipeline"
  AGER = 0 | (s5.full & s5.request.expiry);

cover "poisoned entry"
  DUPLICATES = 0
  | exists s: slot_t do slots[s].state = LOADED & slots[s].copy.valid & slots[s].copy.poison end;
