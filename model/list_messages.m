-- Pull queue list protocol, message level

const
  SOURCES: 2;
  LISTS: 3;
  REPULL: 2;
  SLOTS: 5;
  ID_LIMIT: 8;
  QUANTUM: 1;
  DEFICIT_LIMIT: 2;
  ENQUEUE_DEPTH: 2;
  TOKEN_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  WAITING_LIMIT: 1;

  -- fixes, cleared one at a time by the variants
  DECIDE_AT_COMMIT: true;
  SQUASH_ON_EMPTY: true;
  SQUASH_ON_DONE: true;
  SQUASH_ON_NEXT_ROUND_END: true;

type
  source_t: 0..SOURCES-1;
  list_t: 0..LISTS-1;
  pick_t: 0..LISTS;
  slot_t: 0..SLOTS-1;
  id_t: 0..ID_LIMIT-1;
  count_t: 0..SLOTS;
  deficit_t: 0..DEFICIT_LIMIT;
  waiting_t: 0..WAITING_LIMIT;

  -- rounds from the current one, for the scoreboard
  round_t: 0..2;

  pull_t: record
    owner: list_t;
    id: id_t;
  end;

  entry_t: record
    pull: pull_t;
    next: slot_t;
  end;

  enqueue_t: record
    list: list_t;
    id: id_t;
    first: slot_t;
    second: slot_t;
    seen_active: boolean;
    seen_tail: slot_t;
  end;

var
  -- pull queue
  pq: array [slot_t] of entry_t;
  valid: array [slot_t] of boolean;
  free: array [slot_t] of boolean;

  -- source state
  head: array [list_t] of slot_t;
  tail: array [list_t] of slot_t;
  active: array [list_t] of boolean;
  deficit: array [source_t] of deficit_t;
  done: array [source_t] of boolean;
  done_next: array [source_t] of boolean;
  pointer: source_t;
  last_pick: pick_t;

  -- messages in flight
  enqueues: array [0..ENQUEUE_DEPTH-1] of enqueue_t;
  enqueue_count: 0..ENQUEUE_DEPTH;
  grants: array [0..TOKEN_DEPTH-1] of list_t;
  grant_count: 0..TOKEN_DEPTH;
  grant_rounds: array [0..TOKEN_DEPTH-1] of round_t;
  tokens: array [0..TOKEN_DEPTH-1] of pull_t;
  token_count: 0..TOKEN_DEPTH;
  response_count: 0..RESPONSE_DEPTH;

  -- transmit side, one class with descriptors always stored
  waiting: waiting_t;

  -- scoreboard, ids count from the oldest pull still queued
  queued: array [list_t] of 0..ID_LIMIT;
  refills: array [source_t] of round_t;
  draining: boolean;


-- helpers

function cost(s: source_t): deficit_t;
begin
  return s + 1;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for x: slot_t do
    if free[x] then n := n + 1; end;
  end;
  return n;
end;

function lowest_free(skip: count_t): slot_t;
begin
  for x: slot_t do
    if free[x] & x != skip then return x; end;
  end;
  error "no free slot";
end;

procedure take(x: slot_t);
begin
  assert free[x] "slot taken twice";
  free[x] := false;
end;

procedure release(x: slot_t);
begin
  assert !free[x] "free of a free slot";
  assert !valid[x] "free of a slot that holds a pull";
  free[x] := true;
  undefine pq[x];
end;

-- The oldest pull of a list has left, so every other pull of it moves up one.
procedure renumber(l: list_t);
begin
  queued[l] := queued[l] - 1;
  for x: slot_t do
    if valid[x] & pq[x].pull.owner = l then
      pq[x].pull.id := pq[x].pull.id - 1;
    end;
  end;
  for k := 0 to ENQUEUE_DEPTH - 1 do
    if k < enqueue_count & enqueues[k].list = l then
      enqueues[k].id := enqueues[k].id - 1;
    end;
  end;
  for k := 1 to TOKEN_DEPTH - 1 do
    if k < token_count & tokens[k].owner = l then
      tokens[k].id := tokens[k].id - 1;
    end;
  end;
end;

function idle(): boolean;
begin
  return forall l: list_t do !active[l] & queued[l] = 0 end
    & enqueue_count = 0 & grant_count = 0
    & token_count = 0 & response_count = 0
    & waiting = 0;
end;


-- header arrivals

procedure arrive(l: list_t);
var entry: enqueue_t;
begin
  entry.list := l;
  entry.id := queued[l];
  entry.first := lowest_free(SLOTS);
  entry.second := lowest_free(entry.first);
  entry.seen_active := active[l];
  if active[l] then
    entry.seen_tail := tail[l];
  else
    undefine entry.seen_tail;
  end;
  take(entry.first);
  take(entry.second);
  enqueues[enqueue_count] := entry;
  enqueue_count := enqueue_count + 1;
  queued[l] := queued[l] + 1;
end;

ruleset s: source_t do
  rule "data header"
    !draining & free_count() >= 2 & enqueue_count < ENQUEUE_DEPTH
  ==>
  begin
    arrive(s);
  end;
end;

-- the trimmed header's source is payload here
rule "trimmed header"
  !draining & free_count() >= 2 & enqueue_count < ENQUEUE_DEPTH
==>
begin
  arrive(REPULL);
end;

rule "configuration header"
  !draining & response_count < RESPONSE_DEPTH
==>
begin
  response_count := response_count + 1;
end;

rule "pull header"
  !draining
==>
begin
  if waiting < WAITING_LIMIT then
    waiting := waiting + 1;
  end;
end;


-- enqueue commit

rule "enqueue commit"
  enqueue_count > 0
==>
var entry: enqueue_t;
    append: boolean;
    target: slot_t;
begin
  entry := enqueues[0];
  for k := 1 to ENQUEUE_DEPTH - 1 do
    if k < enqueue_count then
      enqueues[k - 1] := enqueues[k];
    end;
  end;
  enqueue_count := enqueue_count - 1;
  undefine enqueues[enqueue_count];

  if DECIDE_AT_COMMIT then
    append := active[entry.list];
  else
    append := entry.seen_active;
  end;

  if append then
    if DECIDE_AT_COMMIT then
      target := tail[entry.list];
    else
      target := entry.seen_tail;
    end;
    release(entry.first);
  else
    target := entry.first;
    head[entry.list] := entry.first;
    active[entry.list] := true;
  end;

  assert !free[target] "enqueue wrote a free slot";
  assert !valid[target] "enqueue overwrote a pull";
  pq[target].pull.owner := entry.list;
  pq[target].pull.id := entry.id;
  pq[target].next := entry.second;
  valid[target] := true;
  tail[entry.list] := entry.second;
end;


-- grant issue

rule "grant issue"
  token_count + grant_count < TOKEN_DEPTH
==>
var pick: pick_t;
    s: source_t;
begin
  -- new round, in which each source's next round becomes its current one
  if forall t: source_t do !active[t] | done[t] end then
    for t: source_t do
      assert !active[t] | refills[t] > 0 "new round before a source's refill";
      done[t] := done_next[t];
      done_next[t] := false;
      if refills[t] > 0 then refills[t] := refills[t] - 1; end;
    end;
    for k := 0 to TOKEN_DEPTH - 1 do
      if k < grant_count & grants[k] != REPULL then
        assert grant_rounds[k] > 0 "new round with a current-round grant in flight";
        grant_rounds[k] := grant_rounds[k] - 1;
      end;
    end;
  end;

  -- repull list, then primary requests round robin, then secondary ones
  pick := LISTS;
  if active[REPULL] & last_pick != REPULL then
    pick := REPULL;
  else
    for k := 1 to SOURCES do
      s := (pointer + k) % SOURCES;
      if pick = LISTS & active[s] & !done[s] & s != last_pick then
        pick := s;
        grant_rounds[grant_count] := 0;
      end;
    end;
    for t: source_t do
      if pick = LISTS & active[t] & done[t] & !done_next[t] & t != last_pick then
        pick := t;
        grant_rounds[grant_count] := 1;
      end;
    end;
  end;

  if pick = LISTS then
    last_pick := LISTS;
  else
    if pick != REPULL then
      pointer := pick;
    end;
    grants[grant_count] := pick;
    grant_count := grant_count + 1;
    last_pick := pick;
  end;
end;


-- grant commit

-- drop younger grants of a list
procedure squash(l: list_t);
var kept: 0..TOKEN_DEPTH;
begin
  kept := 0;
  for k := 0 to TOKEN_DEPTH - 1 do
    if k < grant_count & grants[k] != l then
      grants[kept] := grants[k];
      if isundefined(grant_rounds[k]) then
        undefine grant_rounds[kept];
      else
        grant_rounds[kept] := grant_rounds[k];
      end;
      kept := kept + 1;
    end;
  end;
  for k := 0 to TOKEN_DEPTH - 1 do
    if k >= kept then
      undefine grants[k];
      undefine grant_rounds[k];
    end;
  end;
  grant_count := kept;
end;

-- younger grants of a source whose round ended belong to the round after
procedure move_round(l: list_t; round: round_t);
begin
  for k := 0 to TOKEN_DEPTH - 1 do
    if k < grant_count & grants[k] = l then
      grant_rounds[k] := round;
    end;
  end;
end;

rule "grant commit"
  grant_count > 0
==>
var l: list_t;
    round: round_t;
    h: slot_t;
    next: slot_t;
    send: boolean;
    round_end: boolean;
    next_round_end: boolean;
begin
  l := grants[0];
  if l != REPULL then
    round := grant_rounds[0];
  else
    undefine round;
  end;
  for k := 1 to TOKEN_DEPTH - 1 do
    if k < grant_count then
      grants[k - 1] := grants[k];
      if isundefined(grant_rounds[k]) then
        undefine grant_rounds[k - 1];
      else
        grant_rounds[k - 1] := grant_rounds[k];
      end;
    end;
  end;
  grant_count := grant_count - 1;
  undefine grants[grant_count];
  undefine grant_rounds[grant_count];

  assert active[l] "grant of an empty list";
  h := head[l];
  assert valid[h] "grant of a slot with no pull";
  assert pq[h].pull.owner = l "grant read another list's pull";

  -- deficit round rule
  round_end := false;
  next_round_end := false;
  if l = REPULL then
    send := true;
  else
    assert !(done[l] & done_next[l]) "grant committed with done and done_next both set";
    assert round <= 1 "grant for a round beyond the next";
    if deficit[l] >= cost(l) then
      send := true;
      deficit[l] := deficit[l] - cost(l);
    elsif cost(l) <= deficit[l] + QUANTUM then
      send := true;
      deficit[l] := deficit[l] + QUANTUM - cost(l);
      round_end := true;
    else
      send := false;
      deficit[l] := deficit[l] + QUANTUM;
      round_end := true;
      if SQUASH_ON_DONE then
        squash(l);
      end;
    end;
  end;

  if send then
    assert token_count < TOKEN_DEPTH "token with no room";
    tokens[token_count] := pq[h].pull;
    token_count := token_count + 1;
    next := pq[h].next;
    valid[h] := false;
    release(h);
    if valid[next] then
      head[l] := next;
    else
      release(next);
      active[l] := false;
      undefine head[l];
      undefine tail[l];
      -- an emptying commit ends the source's round
      if l != REPULL then
        deficit[l] := QUANTUM;
        round_end := true;
      end;
      if SQUASH_ON_EMPTY then
        squash(l);
      end;
    end;
  end;

  -- one refill a round, for the grant's own round
  if round_end then
    assert refills[l] <= round "quantum added twice in a round";
    assert refills[l] = round "refill for a round left out";
    refills[l] := round + 1;
    if done[l] then
      next_round_end := true;
      done_next[l] := true;
    else
      done[l] := true;
    end;
    if next_round_end & SQUASH_ON_NEXT_ROUND_END then
      squash(l);
    end;
    move_round(l, round + 1);
  end;
end;


-- east port

rule "token out"
  token_count > 0 | response_count > 0
==>
var pull: pull_t;
begin
  if response_count > 0 then
    response_count := response_count - 1;
  else
    pull := tokens[0];
    assert queued[pull.owner] > 0 "token for a pull never queued";
    assert pull.id = 0 "token out of order";
    renumber(pull.owner);
    for k := 1 to TOKEN_DEPTH - 1 do
      if k < token_count then
        tokens[k - 1] := tokens[k];
      end;
    end;
    token_count := token_count - 1;
    undefine tokens[token_count];
  end;
end;

rule "transmit descriptor out"
  waiting > 0
==>
begin
  waiting := waiting - 1;
end;


-- fair drain

rule "start drain"
  !draining & !idle()
==>
begin
  draining := true;
end;

rule "end drain"
  draining & idle()
==>
begin
  draining := false;
end;


startstate "reset"
begin
  undefine pq;
  for x: slot_t do
    valid[x] := false;
    free[x] := true;
  end;
  undefine head;
  undefine tail;
  for l: list_t do
    active[l] := false;
    queued[l] := 0;
  end;
  for s: source_t do
    deficit[s] := 0;
    done[s] := false;
    done_next[s] := false;
    refills[s] := 0;
  end;
  pointer := SOURCES - 1;
  last_pick := LISTS;
  undefine enqueues;
  enqueue_count := 0;
  undefine grants;
  undefine grant_rounds;
  grant_count := 0;
  undefine tokens;
  token_count := 0;
  response_count := 0;
  waiting := 0;
  draining := false;
end;


-- checks

-- Every slot is free, in exactly one list, or held by one enqueue in flight.
function slots_owned_once(): boolean;
var owner_count: array [slot_t] of 0..2;
    x: slot_t;
    steps: count_t;
    pulls: count_t;
begin
  for y: slot_t do
    if free[y] then
      owner_count[y] := 1;
      assert !valid[y] "free slot holds a pull";
    else
      owner_count[y] := 0;
    end;
  end;

  for l: list_t do
    if active[l] then
      x := head[l];
      steps := 0;
      pulls := 0;
      while x != tail[l] do
        assert valid[x] "list walks through an empty slot";
        assert pq[x].pull.owner = l "list holds another list's pull";
        assert owner_count[x] = 0 "slot owned twice";
        owner_count[x] := 1;
        pulls := pulls + 1;
        x := pq[x].next;
        steps := steps + 1;
        assert steps < SLOTS "list has a loop";
      end;
      assert !valid[x] "spare tail holds a pull";
      assert owner_count[x] = 0 "slot owned twice";
      owner_count[x] := 1;
    end;
  end;

  for k := 0 to ENQUEUE_DEPTH - 1 do
    if k < enqueue_count then
      for y: slot_t do
        if y = enqueues[k].first | y = enqueues[k].second then
          assert owner_count[y] = 0 "slot owned twice";
          owner_count[y] := 1;
        end;
      end;
    end;
  end;

  return forall y: slot_t do owner_count[y] = 1 end;
end;

-- Pulls in the lists, in flight and in the token FIFO match the scoreboard.
function pulls_accounted(): boolean;
var total: array [list_t] of 0..SLOTS+ENQUEUE_DEPTH+TOKEN_DEPTH;
begin
  for l: list_t do
    total[l] := 0;
  end;
  for x: slot_t do
    if valid[x] then
      total[pq[x].pull.owner] := total[pq[x].pull.owner] + 1;
    end;
  end;
  for k := 0 to ENQUEUE_DEPTH - 1 do
    if k < enqueue_count then
      total[enqueues[k].list] := total[enqueues[k].list] + 1;
    end;
  end;
  for k := 0 to TOKEN_DEPTH - 1 do
    if k < token_count then
      total[tokens[k].owner] := total[tokens[k].owner] + 1;
    end;
  end;
  return forall l: list_t do total[l] = queued[l] end;
end;

invariant "no slot lost or owned twice" slots_owned_once();
invariant "every pull accounted" pulls_accounted();

liveness "drains to idle" idle();
