const
  VARIANT: 0;

  -- earlier rules, selected by VARIANT
  UNLINK_REPLY_AT_ONCE: 1;
  UNLINK_WAITS_FOR_ISSUED: 2;
  SEARCH_SKIPS_ARRIVING: 3;
  SEARCH_CLAIMS_ARRIVING: 4;
  UNLINK_PENDING_AT_ONCE: 5;
  NO_SPAN_CHECK: 6;

  SLOTS: 2;
  WILD_SLOT: 1;
  ENTRIES: 2;
  WRITERS: 2;
  MAX_LENGTH: 1;
  BUFFER_LENGTH: 2;
  SEQ_MOD: 4;
  SEQ_HALF: 2;

type
  slot_t: 0..SLOTS-1;
  way_t: 0..WILD_SLOT-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  writer_t: scalarset(WRITERS);
  key_t: scalarset(2);
  length_t: 0..MAX_LENGTH;
  buffer_t: 0..BUFFER_LENGTH;
  seq_t: 0..SEQ_MOD-1;
  rank_t: 0..SLOTS-1;
  gen_t: 0..2;

  -- the key folds source and match bits into one compare; a wildcard
  -- receive stands for ignore bits or any source and matches either key
  receive_t: record
    live: boolean;
    posted: boolean;
    pending: boolean;
    wildcard: boolean;
    key: key_t;
    use_once: boolean;
    remaining: buffer_t;
    seq: seq_t;
    gen: gen_t;
    rank: rank_t;
    done: buffer_t;
  end;

  entry_record_t: record
    key: key_t;
    length: length_t;
    committed: boolean;
  end;

  target_t: enum {TO_RECEIVE, TO_LIST, TO_NONE};

  message_t: record
    active: boolean;
    key: key_t;
    length: length_t;
    target: target_t;
    slot: slot_t;
    gen: gen_t;
    writer: writer_t;
    start: buffer_t;
  end;

  writer_state_t: enum {ARRIVING, COMMITTED, ABORTED};

  writer_record_t: record
    busy: boolean;
    state: writer_state_t;
    slot: slot_t;
    gen: gen_t;
    total: length_t;
    issued: length_t;
    answered: length_t;
    released: boolean;
  end;

  command_kind_t: enum {IDLE, APPEND, UNLINK};
  unlink_phase_t: enum {START, WAIT_WRITES};

  command_t: record
    kind: command_kind_t;
    slot: slot_t;
    position: count_t;
    phase: unlink_phase_t;
    gen: gen_t;
  end;

var
  slots: array[slot_t] of receive_t;
  entries: array[entry_t] of entry_record_t;
  entry_count: count_t;
  message: message_t;
  writers: array[writer_t] of writer_record_t;
  command: command_t;
  next_seq: seq_t;
  oldest_seq: seq_t;

function matches(s: slot_t; key: key_t): boolean;
begin
  return slots[s].wildcard | slots[s].key = key;
end;

function seq_older(a: seq_t; b: seq_t): boolean;
begin
  return a != b & (b + SEQ_MOD - a) % SEQ_MOD < SEQ_HALF;
end;

function live_count(): rank_t;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].live then n := n + 1; end;
  end;
  return n;
end;

-- pick a generation that no writer, message or command still refers to
function fresh_gen(s: slot_t): gen_t;
var used: array[gen_t] of boolean;
begin
  for g: gen_t do used[g] := false; end;
  for w: writer_t do
    if writers[w].busy & writers[w].slot = s then used[writers[w].gen] := true; end;
  end;
  if message.active & message.target = TO_RECEIVE & message.slot = s then
    used[message.gen] := true;
  end;
  if command.kind = UNLINK & command.phase = WAIT_WRITES & command.slot = s then
    used[command.gen] := true;
  end;
  for g: gen_t do
    if !used[g] then return g; end;
  end;
  error "no free generation";
  return 0;
end;

procedure clear_slot(s: slot_t);
var r: rank_t;
begin
  r := slots[s].rank;
  for t: slot_t do
    if slots[t].live & slots[t].rank > r then slots[t].rank := slots[t].rank - 1; end;
  end;
  slots[s].live := false;
  slots[s].posted := false;
  slots[s].pending := false;
  undefine slots[s].wildcard;
  undefine slots[s].key;
  undefine slots[s].use_once;
  undefine slots[s].remaining;
  undefine slots[s].seq;
  undefine slots[s].gen;
  undefine slots[s].rank;
  undefine slots[s].done;
end;

procedure remove_entry(i: entry_t);
begin
  for j: entry_t do
    if j >= i & j + 1 < entry_count then entries[j] := entries[j + 1]; end;
  end;
  entry_count := entry_count - 1;
  undefine entries[entry_count];
end;

procedure free_writer(w: writer_t);
begin
  writers[w].busy := false;
  undefine writers[w].state;
  undefine writers[w].slot;
  undefine writers[w].gen;
  undefine writers[w].total;
  undefine writers[w].issued;
  undefine writers[w].answered;
  undefine writers[w].released;
end;

-- a writer ends with its last response; a committed one posts its completion
procedure settle(w: writer_t);
begin
  if writers[w].answered = writers[w].issued
     & (writers[w].state = ABORTED
        | writers[w].state = COMMITTED & writers[w].issued = writers[w].total) then
    free_writer(w);
  end;
end;

function free_writer_exists(): boolean;
begin
  return exists w: writer_t do !writers[w].busy endexists;
end;

function pick_writer(): writer_t;
var chosen: writer_t;
begin
  for w: writer_t do
    if !writers[w].busy then chosen := w; end;
  end;
  return chosen;
end;

procedure end_command();
begin
  command.kind := IDLE;
  undefine command.slot;
  undefine command.position;
  undefine command.phase;
  undefine command.gen;
end;

-- an unlink reply hands the buffer back to software
function writes_finished(s: slot_t; g: gen_t): boolean;
begin
  if VARIANT = UNLINK_WAITS_FOR_ISSUED then
    return forall w: writer_t do
      writers[w].busy & writers[w].slot = s & writers[w].gen = g
        -> writers[w].answered = writers[w].issued
    endforall;
  end;
  return forall w: writer_t do
    !(writers[w].busy & writers[w].slot = s & writers[w].gen = g)
  endforall;
end;

procedure reply_unlinked(s: slot_t; g: gen_t);
begin
  for w: writer_t do
    if writers[w].busy & writers[w].slot = s & writers[w].gen = g then
      writers[w].released := true;
    end;
  end;
  end_command();
end;

startstate "reset"
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].live := false;
    slots[s].posted := false;
    slots[s].pending := false;
  end;
  for i: entry_t do undefine entries[i]; end;
  entry_count := 0;
  message.active := false;
  undefine message.key;
  undefine message.length;
  undefine message.target;
  undefine message.slot;
  undefine message.gen;
  undefine message.writer;
  undefine message.start;
  for w: writer_t do free_writer(w); end;
  command.kind := IDLE;
  end_command();
  next_seq := 0;
  oldest_seq := 0;
end;

-- mac stream

ruleset key: key_t; length: 1..MAX_LENGTH do
  rule "header"
    !message.active
  ==>
  var winner: slot_t;
      found: boolean;
      w: writer_t;
  begin
    found := false;
    for s: slot_t do
      if slots[s].posted & !slots[s].pending & matches(s, key) then
        if !found | seq_older(slots[s].seq, slots[winner].seq) then
          winner := s;
          found := true;
        end;
      end;
    end;

    -- order: oldest matching receive by posting order
    if found then
      for s: slot_t do
        if slots[s].posted & !slots[s].pending & matches(s, key) then
          if slots[s].rank < slots[winner].rank then
            error "lookup passed over an older matching receive";
          end;
        end;
      end;
      for i: entry_t do
        if i < entry_count then
          if matches(winner, entries[i].key) then
            error "lookup took a receive that an earlier unexpected message matches";
          end;
        end;
      end;
    end;

    message.active := true;
    message.key := key;
    message.length := length;
    if found & free_writer_exists() then
      w := pick_writer();
      message.target := TO_RECEIVE;
      message.slot := winner;
      message.gen := slots[winner].gen;
      message.writer := w;
      message.start := BUFFER_LENGTH - slots[winner].remaining;
      slots[winner].pending := true;
      writers[w].busy := true;
      writers[w].state := ARRIVING;
      writers[w].slot := winner;
      writers[w].gen := slots[winner].gen;
      writers[w].total := (length < slots[winner].remaining) ? length : slots[winner].remaining;
      writers[w].issued := 0;
      writers[w].answered := 0;
      writers[w].released := false;
    elsif !found & entry_count < ENTRIES then
      message.target := TO_LIST;
      entries[entry_count].key := key;
      entries[entry_count].length := length;
      entries[entry_count].committed := false;
      entry_count := entry_count + 1;
    else
      message.target := TO_NONE;
    end;
  end;
end;

ruleset commit: boolean do
  rule "message end"
    message.active
  ==>
  var s: slot_t;
      w: writer_t;
      arriving: count_t;
  begin
    switch message.target
    case TO_RECEIVE:
      s := message.slot;
      w := message.writer;
      if !slots[s].live then
        error "message end for a receive that is no longer posted";
      end;
      if slots[s].gen != message.gen | !slots[s].pending then
        error "message end for a receive that is not pending";
      end;
      if commit then
        if slots[s].use_once then
          clear_slot(s);
        else
          if message.start != slots[s].done then
            error "message written at another offset than the previous commit left";
          end;
          slots[s].done := slots[s].done + writers[w].total;
          slots[s].remaining := slots[s].remaining - writers[w].total;
          slots[s].pending := false;
        end;
        writers[w].state := COMMITTED;
      else
        slots[s].pending := false;
        writers[w].state := ABORTED;
      end;
      settle(w);
    case TO_LIST:
      arriving := entry_count;
      for i: entry_t do
        if i < entry_count then
          if !entries[i].committed then arriving := i; end;
        end;
      end;
      if arriving = entry_count then
        if !commit then
          error "abort of a message that an append has claimed";
        end;
      elsif commit then
        entries[arriving].committed := true;
      else
        remove_entry(arriving);
        if command.kind = APPEND & command.position > arriving then
          command.position := command.position - 1;
        end;
      end;
    case TO_NONE:
    end;
    message.active := false;
    undefine message.key;
    undefine message.length;
    undefine message.target;
    undefine message.slot;
    undefine message.gen;
    undefine message.writer;
    undefine message.start;
  end;
end;

-- host writes

ruleset w: writer_t do
  rule "write burst"
    writers[w].busy & writers[w].state != ABORTED & writers[w].issued < writers[w].total
  ==>
  begin
    writers[w].issued := writers[w].issued + 1;
  end;

  rule "write response"
    writers[w].busy & writers[w].answered < writers[w].issued
  ==>
  begin
    if writers[w].released then
      error "write landed in a buffer after its unlink reply";
    end;
    writers[w].answered := writers[w].answered + 1;
    settle(w);
  end;
end;
-- commands

procedure start_append(wildcard: boolean; key: key_t; use_once: boolean);
var s: slot_t;
    found: boolean;
begin
  found := false;
  if !wildcard then
    for way: way_t do
      if !found & !slots[way].live & !slots[way].pending then
        s := way;
        found := true;
      end;
    end;
  end;
  if !found & !slots[WILD_SLOT].live & !slots[WILD_SLOT].pending then
    s := WILD_SLOT;
    found := true;
  end;

  if (next_seq + SEQ_MOD - oldest_seq) % SEQ_MOD >= SEQ_HALF & VARIANT != NO_SPAN_CHECK then
    -- refused, span
  elsif !found then
    -- refused, full
  else
    slots[s].rank := live_count();
    slots[s].gen := fresh_gen(s);
    slots[s].live := true;
    slots[s].posted := false;
    slots[s].wildcard := wildcard;
    if !wildcard then slots[s].key := key; end;
    slots[s].use_once := use_once;
    slots[s].remaining := BUFFER_LENGTH;
    slots[s].done := 0;
    command.kind := APPEND;
    command.slot := s;
    command.position := 0;
  end;
end;

ruleset key: key_t; use_once: boolean do
  rule "append exact"
    command.kind = IDLE
  ==>
  begin
    start_append(false, key, use_once);
  end;

  rule "append wildcard"
    command.kind = IDLE
  ==>
  begin
    start_append(true, key, use_once);
  end;
end;

rule "append search"
  command.kind = APPEND
  & (command.position = entry_count
     | !matches(command.slot, entries[command.position].key)
     | entries[command.position].committed & free_writer_exists()
     | VARIANT = SEARCH_SKIPS_ARRIVING & !entries[command.position].committed
     | VARIANT = SEARCH_CLAIMS_ARRIVING & free_writer_exists())
==>
var s: slot_t;
    i: entry_t;
    w: writer_t;
    written: length_t;
begin
  s := command.slot;
  if command.position = entry_count then
    slots[s].posted := true;
    slots[s].seq := next_seq;
    next_seq := (next_seq + 1) % SEQ_MOD;
    end_command();
  else
    i := command.position;
    if !matches(s, entries[i].key) | !entries[i].committed & VARIANT = SEARCH_SKIPS_ARRIVING then
      command.position := command.position + 1;
    else
      for j: entry_t do
        if j < i & matches(s, entries[j].key) then
          error "append claimed a message ahead of an earlier matching one";
        end;
      end;
      written := (entries[i].length < slots[s].remaining) ? entries[i].length : slots[s].remaining;
      if BUFFER_LENGTH - slots[s].remaining != slots[s].done then
        error "drain written at another offset than the previous claim left";
      end;
      w := pick_writer();
      writers[w].busy := true;
      writers[w].state := COMMITTED;
      writers[w].slot := s;
      writers[w].gen := slots[s].gen;
      writers[w].total := written;
      writers[w].issued := 0;
      writers[w].answered := 0;
      writers[w].released := false;
      settle(w);
      slots[s].done := slots[s].done + written;
      slots[s].remaining := slots[s].remaining - written;
      remove_entry(i);
      if slots[s].use_once then
        clear_slot(s);
        end_command();
      end;
    end;
  end;
end;

ruleset s: slot_t do
  rule "unlink"
    command.kind = IDLE
  ==>
  begin
    command.kind := UNLINK;
    command.slot := s;
    command.phase := START;
  end;
end;

rule "unlink step"
  command.kind = UNLINK
  & (command.phase = START
     & !(slots[command.slot].posted & slots[command.slot].pending & VARIANT != UNLINK_PENDING_AT_ONCE)
     | command.phase = WAIT_WRITES & writes_finished(command.slot, command.gen))
==>
var s: slot_t;
begin
  s := command.slot;
  if command.phase = START then
    if !slots[s].posted then
      end_command();
    else
      command.gen := slots[s].gen;
      command.phase := WAIT_WRITES;
      clear_slot(s);
      if VARIANT = UNLINK_REPLY_AT_ONCE then
        reply_unlinked(s, command.gen);
      end;
    end;
  else
    reply_unlinked(s, command.gen);
  end;
end;

-- background sweep of the oldest live sequence
rule "sweep"
  true
==>
var oldest: seq_t;
    found: boolean;
begin
  found := false;
  for s: slot_t do
    if slots[s].posted then
      if !found | seq_older(slots[s].seq, oldest) then
        oldest := slots[s].seq;
        found := true;
      end;
    end;
  end;
  if !found then oldest := next_seq; end;

  -- every compare is a difference modulo SEQ_MOD, so the sequence values are
  -- rotated to keep the sweep register at zero; this merges states that
  -- differ only by a constant offset and loses no behaviour
  for s: slot_t do
    if slots[s].posted then
      slots[s].seq := (slots[s].seq + SEQ_MOD - oldest) % SEQ_MOD;
    end;
  end;
  next_seq := (next_seq + SEQ_MOD - oldest) % SEQ_MOD;
  oldest_seq := 0;
end;

-- ownership: one arriving message per receive
invariant "one writer per receive"
  forall a: writer_t do forall b: writer_t do
    a != b & writers[a].busy & writers[b].busy
    & writers[a].slot = writers[b].slot & writers[a].gen = writers[b].gen
    & writers[a].state = ARRIVING
    -> writers[b].state != ARRIVING
  endforall endforall;

-- order: posting sequence agrees with posting order
invariant "sequence order"
  forall a: slot_t do forall b: slot_t do
    slots[a].posted & slots[b].posted & slots[a].rank < slots[b].rank
    -> seq_older(slots[a].seq, slots[b].seq)
  endforall endforall;

-- order: no visible receive leaves a matching message in the list
invariant "no posted receive matches an unexpected message"
  forall s: slot_t do forall i: entry_t do
    slots[s].posted & !(slots[s].use_once & slots[s].pending) & i < entry_count
    -> !matches(s, entries[i].key)
  endforall endforall;

-- deadlock: every command answered, every writer finished
liveness "quiet"
  command.kind = IDLE & !message.active
  & forall w: writer_t do !writers[w].busy endforall;
