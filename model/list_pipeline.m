-- Pull queue list pipelines, cycle by cycle

const
  SOURCES: 2;
  LISTS: 3;
  REPULL: 2;
  SLOTS: 4;
  BANKS: 2;
  ID_MODULUS: 2;
  QUANTUM: 1;
  DEFICIT_LIMIT: 2;
  PQ_QUEUE_DEPTH: 4;
  HEAD_QUEUE_DEPTH: 4;
  TOKEN_DEPTH: 5;

  -- fair drain and liveness, off for the larger safety runs
  CHECK_DRAIN: true;

  -- environment, cut down for the largest run
  TRIMMED_HEADERS: true;
  PACER_STALLS: true;

  -- list engine choices, off for the plan's rules
  EARLY_REPULL_PICK: false;
  IDLE_ROUND_CHANGE: false;

  -- fixes, each cleared by one variant (the cancel needs three sources to matter)
  KILL_ON_DONE: true;
  KILL_ON_NEXT_ROUND_END: true;
  SQUASH_ALL_STAGES: true;
  CANCEL_HEAD_WRITES: true;
  FORWARD_SAME_CYCLE_WRITE: true;
  TAIL_FORWARD_TWO_COMMITS: true;
  ENQUEUE_FIRST: true;

type
  source_t: 0..SOURCES-1;
  list_t: 0..LISTS-1;
  pick_t: 0..LISTS;
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  id_t: 0..ID_MODULUS-1;
  count_t: 0..SLOTS;
  deficit_t: 0..DEFICIT_LIMIT;

  -- rounds from the current one, for the scoreboard
  round_t: 0..2;

  -- arrivals at I1: none, a data header for each source, a trimmed header
  arrival_t: 0..SOURCES+1;

  entry_t: record
    owner: list_t;
    id: id_t;
    next: slot_t;
  end;

  enqueue_stage_t: record
    valid: boolean;
    list: list_t;
    id: id_t;
    first: slot_t;
    second: slot_t;
    tail: slot_t;
  end;

  commit_t: record
    valid: boolean;
    list: list_t;
    tail: slot_t;
  end;

  grant_stage_t: record
    valid: boolean;
    list: list_t;
    head: slot_t;
    deficit: deficit_t;
    entry: entry_t;
    round: round_t;
  end;

  pq_write_t: record
    slot: slot_t;
    entry: entry_t;
  end;

  head_write_t: record
    list: source_t;
    slot: slot_t;
  end;

var
  -- pull queue
  pq: array [slot_t] of entry_t;
  valid: array [slot_t] of boolean;
  free: array [slot_t] of boolean;
  pq_queue: array [bank_t] of array [0..PQ_QUEUE_DEPTH-1] of pq_write_t;
  pq_queue_count: array [bank_t] of 0..PQ_QUEUE_DEPTH;

  -- source state, the repull entries being flops
  head: array [list_t] of slot_t;
  tail: array [list_t] of slot_t;
  head_queue: array [0..HEAD_QUEUE_DEPTH-1] of head_write_t;
  head_queue_count: 0..HEAD_QUEUE_DEPTH;
  active: array [list_t] of boolean;

  -- arbiter
  deficit: array [source_t] of deficit_t;
  done: array [source_t] of boolean;
  done_next: array [source_t] of boolean;
  pointer: source_t;
  last_pick: pick_t;
  token_count: 0..TOKEN_DEPTH;

  -- enqueue pipeline
  e1: enqueue_stage_t;
  e2: enqueue_stage_t;
  last_commit: commit_t;

  -- grant pipeline
  g1: grant_stage_t;
  g2: grant_stage_t;
  g3: grant_stage_t;
  g4: grant_stage_t;

  -- scoreboard
  shadow: array [slot_t] of entry_t;
  next_id: array [list_t] of id_t;
  expected_id: array [list_t] of id_t;
  refills: array [source_t] of round_t;
  draining: boolean;


-- helpers

function cost(s: source_t): deficit_t;
begin
  return s + 1;
end;

function bank(x: slot_t): bank_t;
begin
  return x % BANKS;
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

procedure copy_slot(var target: slot_t; source: slot_t);
begin
  if isundefined(source) then undefine target; else target := source; end;
end;

procedure copy_entry(var target: entry_t; source: entry_t);
begin
  if isundefined(source.owner) | isundefined(source.id) | isundefined(source.next) then
    undefine target;
  else
    target := source;
  end;
end;

procedure release(x: slot_t);
begin
  assert !free[x] "free of a free slot";
  assert !valid[x] "free of a slot that holds a pull";
  free[x] := true;
  undefine pq[x];
  undefine shadow[x];
end;

-- newest queued head write of a source, else HEAD
procedure read_head(var h: slot_t; l: list_t);
begin
  copy_slot(h, head[l]);
  if l != REPULL then
    for k := 0 to HEAD_QUEUE_DEPTH - 1 do
      if k < head_queue_count & head_queue[k].list = l then
        h := head_queue[k].slot;
      end;
    end;
  end;
end;

-- newest queued PQ write of a slot, else the array
function current_entry(x: slot_t): entry_t;
var e: entry_t;
    b: bank_t;
begin
  copy_entry(e, pq[x]);
  b := bank(x);
  for k := 0 to PQ_QUEUE_DEPTH - 1 do
    if k < pq_queue_count[b] & pq_queue[b][k].slot = x then
      e := pq_queue[b][k].entry;
    end;
  end;
  return e;
end;

function grants_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if g1.valid then n := n + 1; end;
  if g2.valid then n := n + 1; end;
  if g3.valid then n := n + 1; end;
  if g4.valid then n := n + 1; end;
  return n;
end;

function enqueues_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if e1.valid then n := n + 1; end;
  if e2.valid then n := n + 1; end;
  return n;
end;

function data_in_flight(): 0..2;
var n: 0..2;
begin
  n := 0;
  if e1.valid & e1.list != REPULL then n := n + 1; end;
  if e2.valid & e2.list != REPULL then n := n + 1; end;
  return n;
end;

-- every header in E1, E2 and I1 against free slots and queue room
function enqueue_ready(l: list_t): boolean;
begin
  if free_count() < 2 then return false; end;
  for b: bank_t do
    if pq_queue_count[b] + enqueues_in_flight() + 1 > PQ_QUEUE_DEPTH then
      return false;
    end;
  end;
  if l != REPULL & head_queue_count + data_in_flight() + 1 > HEAD_QUEUE_DEPTH then
    return false;
  end;
  return true;
end;

procedure clear_grant(var g: grant_stage_t);
begin
  undefine g;
  g.valid := false;
end;

procedure clear_enqueue(var e: enqueue_stage_t);
begin
  undefine e;
  e.valid := false;
end;

function idle(): boolean;
begin
  return forall l: list_t do !active[l] end
    & !e1.valid & !e2.valid
    & grants_in_flight() = 0 & token_count = 0
    & head_queue_count = 0
    & forall b: bank_t do pq_queue_count[b] = 0 end;
end;


-- one clock cycle

procedure cycle(arrival: arrival_t; drain: boolean);
var
  new_e1: enqueue_stage_t;
  new_e2: enqueue_stage_t;
  commit: commit_t;
  new_g1: grant_stage_t;
  new_g2: grant_stage_t;
  new_g3: grant_stage_t;
  new_g4: grant_stage_t;
  pick: pick_t;
  secondary: boolean;
  new_round: boolean;
  s: source_t;
  l: list_t;
  h: slot_t;
  current: slot_t;
  next: slot_t;
  target: slot_t;
  send: boolean;
  emptied: boolean;
  round_end: boolean;
  end_current: boolean;
  end_next: boolean;
  ended: source_t;
  forward_round: round_t;
  new_head: slot_t;
  new_deficit: 0..DEFICIT_LIMIT+QUANTUM;
  pq_write_valid: boolean;
  pq_write: pq_write_t;
  head_write_valid: boolean;
  head_write: head_write_t;
  grant_head_write: boolean;
  read_valid: boolean;
  read_bank: bank_t;
  next_valid_at_start: boolean;
  repull_head_at_start: slot_t;
  kill: boolean;
  kept: 0..HEAD_QUEUE_DEPTH;
begin
  clear_enqueue(new_e1);
  clear_enqueue(new_e2);
  undefine commit;
  commit.valid := false;
  clear_grant(new_g1);
  clear_grant(new_g2);
  clear_grant(new_g3);
  clear_grant(new_g4);
  pq_write_valid := false;
  undefine pq_write;
  head_write_valid := false;
  undefine head_write;
  grant_head_write := false;
  end_current := false;
  end_next := false;
  undefine ended;
  read_valid := false;
  undefine read_bank;
  next_valid_at_start := false;

  -- I1: two slots and the TAIL read
  if arrival != 0 then
    if arrival = SOURCES + 1 then l := REPULL; else l := arrival - 1; end;
    new_e1.valid := true;
    new_e1.list := l;
    new_e1.id := next_id[l];
    next_id[l] := (next_id[l] + 1) % ID_MODULUS;
    new_e1.first := lowest_free(SLOTS);
    new_e1.second := lowest_free(new_e1.first);
    free[new_e1.first] := false;
    free[new_e1.second] := false;
    copy_slot(new_e1.tail, tail[l]);
  end;

  -- G1: HEAD and DEF reads, with head write queue forwarding
  if g1.valid then
    new_g2 := g1;
    if isundefined(g1.head) & !(EARLY_REPULL_PICK & g1.list = REPULL) then
      read_head(new_g2.head, g1.list);
    end;
    if g1.list != REPULL & isundefined(g1.deficit) then
      new_g2.deficit := deficit[g1.list];
    end;
  end;

  -- G3: PQ data, with write queue forwarding
  if g3.valid then
    new_g4 := g3;
    if FORWARD_SAME_CYCLE_WRITE then
      new_g4.entry := current_entry(g3.head);
    end;
  end;

  -- flops as they stand before this cycle's commits
  copy_slot(repull_head_at_start, head[REPULL]);
  if g4.valid & !isundefined(g4.entry.next) then
    next_valid_at_start := valid[g4.entry.next];
  end;

  -- G0: repull list first, then primary requests round robin, then secondary ones
  new_round := forall t: source_t do !active[t] | done[t] end;
  if new_round then
    assert forall t: source_t do !active[t] | refills[t] > 0 end
      "new round before a source's refill";
  end;
  pick := LISTS;
  secondary := false;
  if token_count + grants_in_flight() + 1 <= TOKEN_DEPTH then
    if last_pick != REPULL
       & (active[REPULL]
          | (EARLY_REPULL_PICK & ((e1.valid & e1.list = REPULL) | (e2.valid & e2.list = REPULL)))) then
      pick := REPULL;
    elsif !(IDLE_ROUND_CHANGE & new_round) then
      for k := 1 to SOURCES do
        s := (pointer + k) % SOURCES;
        if pick = LISTS & active[s] & !done[s] & s != last_pick then
          pick := s;
        end;
      end;
      for t: source_t do
        if pick = LISTS & active[t] & done[t] & !done_next[t] & t != last_pick then
          pick := t;
          secondary := true;
        end;
      end;
    end;
  end;
  if pick != LISTS then
    new_g1.valid := true;
    new_g1.list := pick;
    if pick != REPULL then
      pointer := pick;
      if secondary then new_g1.round := 1; else new_g1.round := 0; end;
    end;
  end;
  last_pick := pick;

  -- E2: commit, deciding from active as it stands
  if e2.valid then
    l := e2.list;
    if active[l] then
      assert !isundefined(e2.tail) "append with no tail";
      target := e2.tail;
      release(e2.first);
    else
      target := e2.first;
      active[l] := true;
      if l = REPULL then
        head[l] := target;
      else
        head_write_valid := true;
        head_write.list := l;
        head_write.slot := target;
      end;
    end;
    assert !free[target] "enqueue wrote a free slot";
    assert !valid[target] "enqueue overwrote a pull";
    pq_write_valid := true;
    pq_write.slot := target;
    pq_write.entry.owner := l;
    pq_write.entry.id := e2.id;
    pq_write.entry.next := e2.second;
    shadow[target] := pq_write.entry;
    valid[target] := true;
    tail[l] := e2.second;
    commit.valid := true;
    commit.list := l;
    commit.tail := e2.second;
  end;

  -- E1: tail forwarding from the last two commits
  if e1.valid then
    new_e2 := e1;
    if TAIL_FORWARD_TWO_COMMITS & last_commit.valid & last_commit.list = e1.list then
      new_e2.tail := last_commit.tail;
    end;
    if commit.valid & commit.list = e1.list then
      new_e2.tail := commit.tail;
    end;
  end;

  -- G4: commit after the enqueue
  if g4.valid then
    l := g4.list;
    h := g4.head;
    assert active[l] "grant of an empty list";
    assert !isundefined(h) "grant with no head";
    read_head(current, l);
    assert h = current "grant used a stale head";
    assert valid[h] "grant of a slot with no pull";
    assert !isundefined(g4.entry.owner) "grant read a slot with no data";
    assert g4.entry = shadow[h] "grant read stale data";
    assert g4.entry.owner = l "grant read another list's pull";
    next := g4.entry.next;

    -- deficit round rule
    round_end := false;
    if l = REPULL then
      send := true;
    else
      assert !(done[l] & done_next[l]) "grant committed with done and done_next both set";
      assert g4.round <= 1 "grant for a round beyond the next";
      assert g4.deficit = deficit[l] "grant used a stale deficit";
      if g4.deficit >= cost(l) then
        send := true;
        new_deficit := g4.deficit - cost(l);
      elsif cost(l) <= g4.deficit + QUANTUM then
        send := true;
        new_deficit := g4.deficit + QUANTUM - cost(l);
        round_end := true;
      else
        send := false;
        new_deficit := g4.deficit + QUANTUM;
        round_end := true;
      end;
    end;

    emptied := false;
    new_head := h;
    if send then
      assert g4.entry.id = expected_id[l] "token out of order";
      expected_id[l] := (expected_id[l] + 1) % ID_MODULUS;
      assert token_count < TOKEN_DEPTH "token with no room";
      token_count := token_count + 1;
      valid[h] := false;
      release(h);
      if (ENQUEUE_FIRST & valid[next]) | (!ENQUEUE_FIRST & next_valid_at_start) then
        new_head := next;
        head[l] := next;
        if l != REPULL then
          grant_head_write := true;
        end;
      else
        emptied := true;
        release(next);
        active[l] := false;
        undefine head[l];
        undefine tail[l];
        -- an emptying commit ends the source's round
        if l != REPULL then
          new_deficit := QUANTUM;
          round_end := true;
        end;
      end;

      -- cancel queued head writes of this source
      if CANCEL_HEAD_WRITES & l != REPULL then
        kept := 0;
        for k := 0 to HEAD_QUEUE_DEPTH - 1 do
          if k < head_queue_count & head_queue[k].list != l then
            head_queue[kept] := head_queue[k];
            kept := kept + 1;
          end;
        end;
        for k := 0 to HEAD_QUEUE_DEPTH - 1 do
          if k >= kept then
            undefine head_queue[k];
          end;
        end;
        head_queue_count := kept;
      end;
    end;

    -- one refill a round, for the grant's own round
    if l != REPULL then
      assert new_deficit <= DEFICIT_LIMIT "refill above the deficit limit";
      deficit[l] := new_deficit;
      forward_round := g4.round;
      if round_end then
        assert refills[l] <= g4.round "quantum added twice in a round";
        assert refills[l] = g4.round "refill for a round left out";
        refills[l] := g4.round + 1;
        forward_round := g4.round + 1;
        ended := l;
        if done[l] then end_next := true; else end_current := true; end;
      end;
    end;

    -- squash or forward to younger grants of the list
    -- A round end of a source already done kills too, so that no grant commits for
    -- a round beyond the next.
    kill := emptied | (KILL_ON_DONE & !send) | (KILL_ON_NEXT_ROUND_END & end_next);
    if new_g1.valid & new_g1.list = l & SQUASH_ALL_STAGES then
      if kill then
        clear_grant(new_g1);
      else
        new_g1.head := new_head;
        if l != REPULL then
          new_g1.deficit := new_deficit;
          new_g1.round := forward_round;
        end;
      end;
    end;
    if new_g2.valid & new_g2.list = l & SQUASH_ALL_STAGES then
      if kill then
        clear_grant(new_g2);
      else
        new_g2.head := new_head;
        if l != REPULL then
          new_g2.deficit := new_deficit;
          new_g2.round := forward_round;
        end;
      end;
    end;
    if g2.valid & g2.list = l then
      if kill then
        clear_grant(g2);
      else
        g2.head := new_head;
        if l != REPULL then
          g2.deficit := new_deficit;
          g2.round := forward_round;
        end;
      end;
    end;
    if new_g4.valid & new_g4.list = l & SQUASH_ALL_STAGES then
      if kill then
        clear_grant(new_g4);
      else
        new_g4.head := new_head;
        if l != REPULL then
          new_g4.deficit := new_deficit;
          new_g4.round := forward_round;
        end;
      end;
    end;
  end;

  -- G2: PQ read of the head
  if g2.valid then
    if EARLY_REPULL_PICK & g2.list = REPULL & isundefined(g2.head) then
      copy_slot(g2.head, repull_head_at_start);
    end;
    new_g3 := g2;
    assert !isundefined(g2.head) "grant with no head";
    copy_entry(new_g3.entry, pq[g2.head]);
    if !FORWARD_SAME_CYCLE_WRITE then
      new_g3.entry := current_entry(g2.head);
    end;
    read_valid := true;
    read_bank := bank(g2.head);
  end;

  -- PQ ports: grant read, then the oldest queued write, then E2
  for b: bank_t do
    if read_valid & read_bank = b then
      -- port taken by the grant read
    elsif pq_queue_count[b] > 0 then
      pq[pq_queue[b][0].slot] := pq_queue[b][0].entry;
      for k := 1 to PQ_QUEUE_DEPTH - 1 do
        if k < pq_queue_count[b] then
          pq_queue[b][k - 1] := pq_queue[b][k];
        end;
      end;
      pq_queue_count[b] := pq_queue_count[b] - 1;
      undefine pq_queue[b][pq_queue_count[b]];
    elsif pq_write_valid & bank(pq_write.slot) = b then
      pq[pq_write.slot] := pq_write.entry;
      pq_write_valid := false;
    end;
    if pq_write_valid & bank(pq_write.slot) = b then
      assert pq_queue_count[b] < PQ_QUEUE_DEPTH "PQ write queue overflow";
      pq_queue[b][pq_queue_count[b]] := pq_write;
      pq_queue_count[b] := pq_queue_count[b] + 1;
    end;
  end;

  -- HEAD port: grant commit, else the oldest queued write
  if !grant_head_write & head_queue_count > 0 then
    head[head_queue[0].list] := head_queue[0].slot;
    for k := 1 to HEAD_QUEUE_DEPTH - 1 do
      if k < head_queue_count then
        head_queue[k - 1] := head_queue[k];
      end;
    end;
    head_queue_count := head_queue_count - 1;
    undefine head_queue[head_queue_count];
  end;
  if head_write_valid then
    assert head_queue_count < HEAD_QUEUE_DEPTH "head write queue overflow";
    head_queue[head_queue_count] := head_write;
    head_queue_count := head_queue_count + 1;
  end;

  -- token FIFO drain, paced and tok_ready
  if drain & token_count > 0 then
    token_count := token_count - 1;
  end;

  -- done bits, shifted at a new round
  if new_round then
    assert !end_current "current round ended in a new round";
    for t: source_t do
      done[t] := done_next[t] | (end_next & t = ended);
      done_next[t] := false;
      if refills[t] > 0 then refills[t] := refills[t] - 1; end;
    end;
    assert !(new_g1.valid & new_g1.list != REPULL & new_g1.round = 0)
      & !(new_g2.valid & new_g2.list != REPULL & new_g2.round = 0)
      & !(new_g3.valid & new_g3.list != REPULL & new_g3.round = 0)
      & !(new_g4.valid & new_g4.list != REPULL & new_g4.round = 0)
      "new round with a current-round grant in flight";
    if new_g1.valid & new_g1.list != REPULL then new_g1.round := new_g1.round - 1; end;
    if new_g2.valid & new_g2.list != REPULL then new_g2.round := new_g2.round - 1; end;
    if new_g3.valid & new_g3.list != REPULL then new_g3.round := new_g3.round - 1; end;
    if new_g4.valid & new_g4.list != REPULL then new_g4.round := new_g4.round - 1; end;
  else
    if end_current then done[ended] := true; end;
    if end_next then done_next[ended] := true; end;
  end;

  -- advance
  e1 := new_e1;
  e2 := new_e2;
  last_commit := commit;
  g1 := new_g1;
  g2 := new_g2;
  g3 := new_g3;
  g4 := new_g4;
end;


-- environment

ruleset arrival: arrival_t; drain: boolean do
  rule "cycle"
    !draining
    & (drain | PACER_STALLS)
    & (arrival = 0
       | (arrival <= SOURCES & enqueue_ready(arrival - 1))
       | (arrival = SOURCES + 1 & TRIMMED_HEADERS & enqueue_ready(REPULL)))
  ==>
  begin
    cycle(arrival, drain);
  end;
end;

rule "drain cycle"
  draining & !idle()
==>
begin
  cycle(0, true);
end;

rule "start drain"
  CHECK_DRAIN & !draining & !idle()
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
  undefine shadow;
  for x: slot_t do
    valid[x] := false;
    free[x] := true;
  end;
  undefine pq_queue;
  for b: bank_t do
    pq_queue_count[b] := 0;
  end;
  undefine head;
  undefine tail;
  undefine head_queue;
  head_queue_count := 0;
  for l: list_t do
    active[l] := false;
    next_id[l] := 0;
    expected_id[l] := 0;
  end;
  for s: source_t do
    deficit[s] := 0;
    done[s] := false;
    done_next[s] := false;
    refills[s] := 0;
  end;
  pointer := SOURCES - 1;
  last_pick := LISTS;
  token_count := 0;
  clear_enqueue(e1);
  clear_enqueue(e2);
  undefine last_commit;
  last_commit.valid := false;
  clear_grant(g1);
  clear_grant(g2);
  clear_grant(g3);
  clear_grant(g4);
  draining := false;
end;


-- checks

-- Every slot is free, in exactly one list, or held by one enqueue in flight.
function slots_owned_once(): boolean;
var owner_count: array [slot_t] of 0..1;
    x: slot_t;
    steps: count_t;
    e: entry_t;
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
      read_head(x, l);
      steps := 0;
      while x != tail[l] do
        assert valid[x] "list walks through an empty slot";
        assert owner_count[x] = 0 "slot owned twice";
        owner_count[x] := 1;
        e := shadow[x];
        assert e.owner = l "list holds another list's pull";
        x := e.next;
        steps := steps + 1;
        assert steps < SLOTS "list has a loop";
      end;
      assert !valid[x] "spare tail holds a pull";
      assert owner_count[x] = 0 "slot owned twice";
      owner_count[x] := 1;
    end;
  end;

  if e1.valid then
    assert owner_count[e1.first] = 0 & owner_count[e1.second] = 0 "slot owned twice";
    owner_count[e1.first] := 1;
    owner_count[e1.second] := 1;
  end;
  if e2.valid then
    assert owner_count[e2.first] = 0 & owner_count[e2.second] = 0 "slot owned twice";
    owner_count[e2.first] := 1;
    owner_count[e2.second] := 1;
  end;

  return forall y: slot_t do owner_count[y] = 1 end;
end;

-- Pulls of each list are in arrival order, oldest at the head.
function lists_in_order(): boolean;
var x: slot_t;
    expected: id_t;
begin
  for l: list_t do
    if active[l] then
      read_head(x, l);
      expected := expected_id[l];
      while x != tail[l] do
        assert shadow[x].id = expected "list out of order";
        expected := (expected + 1) % ID_MODULUS;
        x := shadow[x].next;
      end;
    end;
  end;
  return true;
end;

invariant "no slot lost or owned twice" slots_owned_once();
invariant "lists in arrival order" lists_in_order();

liveness "drains to idle" !CHECK_DRAIN | idle();
