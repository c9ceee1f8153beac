-- SIZES
const
  STATIONS      : 2;
  SN_SPACE      : 6;
  HALF_SPACE    : 3;
  WINDOW        : 2;
  SHORT_BITMAP  : 1;
  LONG_BITMAP   : 2;
  QUEUES        : 1;
  QUEUE_RUNS    : 2;
  REQUESTS      : 2;
  SEQ_SPACE     : 4;
  SLOT_DEPTH    : 2;
  CANDIDATES    : 2;
  BA_DEPTH      : 1;
  RQ_DEPTH      : 4;
  EXTRACT_DEPTH : 1;
  SETUPS        : 2;
  BLOCK_ACKS    : 2;
  SCHEDULES     : 2;
  INTAKE_DEPTH  : 3;

-- RULE SWITCHES
  BEHIND_OVERLAP_ONLY : true;   -- false: the first release, whose behind block ack merges its whole coverage
  REPORT_INSIDE_WINDOW: true;   -- false: a report sets its bit even outside the window
  RELEASE_PASSES_RUN  : true;   -- false: a release waits behind a run that has no queue
  RESETUP_ACTIVE      : false;  -- true: the ring may set up a station that is still active
  SETUP_WHEN_QUIET    : true;   -- false: a set-up may meet requests, candidates and reports of its station
  RELEASE_BEFORE_ACK  : true;   -- false: a deactivation is acknowledged before its release beat leaves the bank
  SETUP_MARKS_BA_STALE: true;   -- false: a block ack buffered before a set-up merges into the new window
  OWN_NEXT_KEPT       : true;   -- false: every user takes the next number from its own reply
  SAME_STATION_WAITS  : true;   -- false: a user is filled before the end of the one before it for the same station
  RELEASE_ENTRY       : true;   -- false: the former intake of two entries, which run beats can fill ahead of a release
  RELEASE_AFTER_RUNS  : true;   -- false: a release leaves ahead of its own station's held run beat, which is kept

type
  station_t  : scalarset(STATIONS);
  sn_t       : 0..SN_SPACE-1;
  position_t : 0..WINDOW-1;
  queue_t    : 0..QUEUES-1;
  seq_t      : 0..SEQ_SPACE-1;
  slot_t     : 0..1;
  bitmap_t   : array [0..LONG_BITMAP-1] of boolean;

  block_ack_t : record
    station : station_t;
    ssn     : sn_t;
    long    : boolean;
    bitmap  : bitmap_t;
    stale   : boolean;          -- buffered when a set-up of its station was applied
  end;

  setup_t : record
    valid    : boolean;
    station  : station_t;
    start_sn : sn_t;
    active   : boolean;
  end;

  rq_t : record
    query   : boolean;
    station : station_t;
    seq     : seq_t;
    sn      : sn_t;
    fresh   : boolean;
  end;

  beat_t : record
    release : boolean;
    station : station_t;
    sn      : sn_t;
    length  : 1..WINDOW;
  end;

  run_t : record
    sn     : sn_t;
    length : 1..WINDOW;
  end;

  window_t : record
    active : boolean;
    ws     : sn_t;
    next   : sn_t;
    sent   : array [position_t] of boolean;
    acked  : array [position_t] of boolean;
  end;

  request_t : record
    station     : station_t;
    seq         : seq_t;
    replied     : boolean;
    trust_next  : boolean;          -- no earlier request of this station was open at arrival
    active      : boolean;
    ws          : sn_t;
    next        : sn_t;
    filling     : boolean;
    retry_limit : 0..QUEUE_RUNS*WINDOW;
    retry_taken : 0..QUEUE_RUNS*WINDOW;
    fresh_taken : 0..WINDOW;
    end_offered : boolean;
  end;

  candidate_t : record
    seq     : seq_t;
    station : station_t;
    copy    : boolean;
    retry   : boolean;
    sn      : sn_t;
  end;

  retry_queue_t : record
    bound : boolean;
    owner : station_t;
    count : 0..QUEUE_RUNS;
    runs  : array [0..QUEUE_RUNS-1] of run_t;
  end;

  ghost_t : record
    sent_once : array [sn_t] of boolean;   -- transmitted at least once in its current life
    delivered : array [sn_t] of boolean;   -- the receiver holds the copy
    next      : sn_t;                      -- the next fresh number the air must see
  end;

var
  -- top and air
  ba_count      : 0..BA_DEPTH;
  ba_fifo       : array [0..BA_DEPTH-1] of block_ack_t;
  setup         : setup_t;
  host_active   : array [station_t] of boolean;
  setups_left   : 0..SETUPS;
  acks_left     : 0..BLOCK_ACKS;
  requests_left : 0..SCHEDULES;
  ghost         : array [station_t] of ghost_t;
  frozen        : boolean;

  -- bank
  window      : array [station_t] of window_t;
  rq_count    : 0..RQ_DEPTH;
  rq_fifo     : array [0..RQ_DEPTH-1] of rq_t;
  ex_count    : 0..EXTRACT_DEPTH;
  ex_fifo     : array [0..EXTRACT_DEPTH-1] of beat_t;
  rel_valid   : boolean;                   -- a release waits to leave the bank
  rel_station : station_t;

  -- repacker
  in_count    : 0..INTAKE_DEPTH;
  in_fifo     : array [0..INTAKE_DEPTH-1] of beat_t;
  queue       : array [queue_t] of retry_queue_t;
  req_count   : 0..REQUESTS;
  req         : array [0..REQUESTS-1] of request_t;
  arrival_seq : seq_t;
  own_next    : array [station_t] of sn_t;

  -- descriptor stage
  slot_count  : array [slot_t] of 0..SLOT_DEPTH;
  slot_fifo   : array [slot_t] of array [0..SLOT_DEPTH-1] of candidate_t;
  stage_seq   : seq_t;

-- ARITHMETIC
function add(a : sn_t; b : 0..2*SN_SPACE) : sn_t;
begin
  return (a + b) % SN_SPACE;
end;

function dist(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SN_SPACE - b) % SN_SPACE;
end;

function in_window(st : station_t; sn : sn_t) : boolean;
begin
  return dist(sn, window[st].ws) < WINDOW;
end;

function coverage(long : boolean) : 1..LONG_BITMAP;
begin
  if long then return LONG_BITMAP; else return SHORT_BITMAP; endif;
end;

function reports_queued() : 0..RQ_DEPTH;
var n : 0..RQ_DEPTH;
begin
  n := 0;
  for i : 0..RQ_DEPTH-1 do
    if i < rq_count then
      if !rq_fifo[i].query then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function queue_of(st : station_t; var found : boolean) : queue_t;
begin
  found := false;
  for q : queue_t do
    if queue[q].bound & queue[q].owner = st then
      found := true;
      return q;
    endif;
  endfor;
  return 0;
end;

function queue_sns(q : queue_t) : 0..QUEUE_RUNS*WINDOW;
var n : 0..QUEUE_RUNS*WINDOW;
begin
  n := 0;
  for r : 0..QUEUE_RUNS-1 do
    if r < queue[q].count then n := n + queue[q].runs[r].length; endif;
  endfor;
  return n;
end;

function queue_sn_at(q : queue_t; k : 0..QUEUE_RUNS*WINDOW) : sn_t;
var left : 0..QUEUE_RUNS*WINDOW;
begin
  left := k;
  for r : 0..QUEUE_RUNS-1 do
    if r < queue[q].count then
      if left < queue[q].runs[r].length then
        return add(queue[q].runs[r].sn, left);
      endif;
      left := left - queue[q].runs[r].length;
    endif;
  endfor;
  error "retry index past the queue";
  return 0;
end;

function station_quiet(st : station_t) : boolean;
begin
  for i : 0..RQ_DEPTH-1 do
    if i < rq_count then
      if rq_fifo[i].station = st then return false; endif;
    endif;
  endfor;
  for s : slot_t do
    for i : 0..SLOT_DEPTH-1 do
      if i < slot_count[s] then
        if slot_fifo[s][i].station = st then return false; endif;
      endif;
    endfor;
  endfor;
  for i : 0..REQUESTS-1 do
    if i < req_count then
      if req[i].station = st then return false; endif;
    endif;
  endfor;
  return true;
end;

function station_open(st : station_t) : boolean;
begin
  for i : 0..REQUESTS-1 do
    if i < req_count then
      if req[i].station = st then return true; endif;
    endif;
  endfor;
  return false;
end;

-- FIFO HELPERS
procedure pop_ba();
begin
  for i : 0..BA_DEPTH-1 do
    if i < BA_DEPTH-1 then ba_fifo[i] := ba_fifo[i+1]; endif;
  endfor;
  undefine ba_fifo[BA_DEPTH-1];
  ba_count := ba_count - 1;
end;

procedure push_rq(m : rq_t);
begin
  if rq_count = RQ_DEPTH then error "report and query stream overflows"; endif;
  rq_fifo[rq_count] := m;
  rq_count := rq_count + 1;
end;

procedure pop_rq();
begin
  for i : 0..RQ_DEPTH-2 do rq_fifo[i] := rq_fifo[i+1]; endfor;
  undefine rq_fifo[RQ_DEPTH-1];
  rq_count := rq_count - 1;
end;

procedure push_extract(b : beat_t);
begin
  if ex_count = EXTRACT_DEPTH then error "extractor overflows"; endif;
  ex_fifo[ex_count] := b;
  ex_count := ex_count + 1;
end;

procedure pop_extract();
begin
  for i : 0..EXTRACT_DEPTH-1 do
    if i < EXTRACT_DEPTH-1 then ex_fifo[i] := ex_fifo[i+1]; endif;
  endfor;
  undefine ex_fifo[EXTRACT_DEPTH-1];
  ex_count := ex_count - 1;
end;

procedure pop_intake(k : 0..INTAKE_DEPTH-1);
begin
  for i : 0..INTAKE_DEPTH-2 do
    if i >= k then in_fifo[i] := in_fifo[i+1]; endif;
  endfor;
  undefine in_fifo[INTAKE_DEPTH-1];
  in_count := in_count - 1;
end;

procedure pop_slot(s : slot_t);
begin
  for i : 0..SLOT_DEPTH-1 do
    if i < SLOT_DEPTH-1 then slot_fifo[s][i] := slot_fifo[s][i+1]; endif;
  endfor;
  undefine slot_fifo[s][SLOT_DEPTH-1];
  slot_count[s] := slot_count[s] - 1;
end;

procedure pop_request();
begin
  for i : 0..REQUESTS-2 do req[i] := req[i+1]; endfor;
  undefine req[REQUESTS-1];
  req_count := req_count - 1;
end;

procedure free_queue(q : queue_t);
begin
  queue[q].bound := false;
  undefine queue[q].owner;
  queue[q].count := 0;
  undefine queue[q].runs;
end;

-- RETRY QUEUE
procedure retire_head(q : queue_t; sn : sn_t);
begin
  if queue[q].count = 0 then error "retry sent from an empty queue"; endif;
  if queue[q].runs[0].sn != sn then error "retry retired out of queue order"; endif;
  if queue[q].runs[0].length = 1 then
    for r : 0..QUEUE_RUNS-2 do queue[q].runs[r] := queue[q].runs[r+1]; endfor;
    undefine queue[q].runs[QUEUE_RUNS-1];
    queue[q].count := queue[q].count - 1;
  else
    queue[q].runs[0].sn := add(sn, 1);
    queue[q].runs[0].length := queue[q].runs[0].length - 1;
  endif;
  if queue[q].count = 0 then free_queue(q); endif;
end;

-- Numbers behind the window start of the reply are dropped when a user starts to fill, so the offer
-- below never has to skip and the sent notifications retire exactly from the head.
procedure purge_behind(q : queue_t; ws : sn_t);
var keep : 0..QUEUE_RUNS;
    kept : array [0..QUEUE_RUNS-1] of run_t;
    run  : run_t;
begin
  keep := 0;
  undefine kept;
  for r : 0..QUEUE_RUNS-1 do
    if r < queue[q].count then
      run := queue[q].runs[r];
      while run.length > 1 & dist(run.sn, ws) >= HALF_SPACE do
        run.sn := add(run.sn, 1);
        run.length := run.length - 1;
      endwhile;
      if dist(run.sn, ws) < HALF_SPACE then
        kept[keep] := run;
        keep := keep + 1;
      endif;
    endif;
  endfor;
  queue[q].runs := kept;
  queue[q].count := keep;
  if keep = 0 then free_queue(q); endif;
end;

-- BANK OPERATIONS
procedure push_run(st : station_t; first : sn_t; length : 1..WINDOW);
var b : beat_t;
begin
  b.release := false;
  b.station := st;
  b.sn := first;
  b.length := length;
  push_extract(b);
end;

procedure leave_window(st : station_t; sn : sn_t);
begin
  window[st].sent[sn % WINDOW] := false;
  window[st].acked[sn % WINDOW] := false;
  ghost[st].delivered[sn] := false;
  ghost[st].sent_once[sn] := false;
end;

procedure apply_block_ack(b : block_ack_t);
var d, span, sn, first : sn_t;
    covered, failed : array [position_t] of boolean;
    length : 0..WINDOW;
    old_ws : sn_t;
    st : station_t;
begin
  st := b.station;
  old_ws := window[st].ws;
  d := dist(b.ssn, window[st].ws);
  span := dist(window[st].next, window[st].ws);

  -- ahead
  if d > 0 & d < HALF_SPACE then
    if d > span then return; endif;
    while window[st].ws != b.ssn do
      leave_window(st, window[st].ws);
      window[st].ws := add(window[st].ws, 1);
    endwhile;
  endif;

  -- merge
  for p : position_t do covered[p] := false; endfor;
  for i : 0..LONG_BITMAP-1 do
    if i < coverage(b.long) then
      sn := add(b.ssn, i);
      if in_window(st, sn) | !BEHIND_OVERLAP_ONLY then
        covered[sn % WINDOW] := true;
        if b.bitmap[i] then window[st].acked[sn % WINDOW] := true; endif;
      endif;
    endif;
  endfor;

  -- retire acked prefix
  while window[st].ws != window[st].next & window[st].acked[window[st].ws % WINDOW] do
    if !ghost[st].delivered[window[st].ws] then
      error "a number leaves the window without being delivered";
    endif;
    leave_window(st, window[st].ws);
    window[st].ws := add(window[st].ws, 1);
  endwhile;

  if dist(window[st].ws, old_ws) >= HALF_SPACE then error "window start moved back"; endif;

  -- extract failed runs in number order
  for p : position_t do
    failed[p] := window[st].sent[p] & covered[p] & !window[st].acked[p];
  endfor;
  length := 0;
  undefine first;
  for k : 0..WINDOW-1 do
    sn := add(window[st].ws, k);
    if failed[sn % WINDOW] then
      window[st].sent[sn % WINDOW] := false;
      if length = 0 then first := sn; endif;
      length := length + 1;
    else
      if length > 0 then
        push_run(st, first, length);
        length := 0;
      endif;
    endif;
  endfor;
  if length > 0 then push_run(st, first, length); endif;
end;

-- STARTSTATE
startstate
begin
  ba_count := 0;
  undefine ba_fifo;
  setup.valid := false;
  undefine setup.station;
  undefine setup.start_sn;
  undefine setup.active;
  frozen := false;
  setups_left := SETUPS;
  acks_left := BLOCK_ACKS;
  requests_left := SCHEDULES;
  for st : station_t do
    host_active[st] := true;
    window[st].active := true;
    window[st].ws := 0;
    window[st].next := 0;
    for p : position_t do
      window[st].sent[p] := false;
      window[st].acked[p] := false;
    endfor;
    for n : sn_t do
      ghost[st].sent_once[n] := false;
      ghost[st].delivered[n] := false;
    endfor;
    ghost[st].next := 0;
    undefine own_next[st];
  endfor;
  rq_count := 0;
  undefine rq_fifo;
  ex_count := 0;
  undefine ex_fifo;
  rel_valid := false;
  undefine rel_station;
  in_count := 0;
  undefine in_fifo;
  for q : queue_t do free_queue(q); endfor;
  req_count := 0;
  undefine req;
  arrival_seq := 0;
  for s : slot_t do
    slot_count[s] := 0;
    undefine slot_fifo[s];
  endfor;
  stage_seq := 0;
end;

-- ENVIRONMENT
-- A block ack is drawn relative to the bank window at the time it is sent, so it may be stale by the
-- time it merges. A bit inside the window may be set only for a delivered copy, and a bit for the
-- window-sized stretch just behind it freely, because the receiver may still hold those copies.
function may_ack(st : station_t; sn : sn_t) : boolean;
begin
  return dist(sn, window[st].ws) >= SN_SPACE - WINDOW | ghost[st].delivered[sn];
end;

ruleset st : station_t; offset : 0..3; long : boolean; b0 : boolean; b1 : boolean do
  rule "block ack from the air"
    !frozen
    & acks_left > 0
    & ba_count < BA_DEPTH
    & (long | !b1)
    & (!b0 | may_ack(st, add(window[st].ws, SN_SPACE - 1 + offset)))
    & (!b1 | may_ack(st, add(window[st].ws, SN_SPACE + offset)))
  ==>
  var b : block_ack_t;
  begin
    b.station := st;
    b.ssn := add(window[st].ws, SN_SPACE - 1 + offset);
    b.long := long;
    b.bitmap[0] := b0;
    b.bitmap[1] := b1;
    b.stale := false;
    acks_left := acks_left - 1;
    ba_fifo[ba_count] := b;
    ba_count := ba_count + 1;
  end;
endruleset;

-- A new start number is one or half the number space past the old window start, which covers a
-- window that overlaps the old one and one that lies wholly beyond it.
ruleset st : station_t; jump : boolean; active : boolean do
  rule "set-up from the ring"
    !frozen
    & setups_left > 0
    & !setup.valid
    & (active | host_active[st])
    & (RESETUP_ACTIVE | !(active & host_active[st]))
    & (active | !jump)
    & (!SETUP_WHEN_QUIET | station_quiet(st))
    & (!RELEASE_BEFORE_ACK | !rel_valid)
  ==>
  begin
    setup.valid := true;
    setup.station := st;
    if !active then
      setup.start_sn := window[st].ws;
    elsif jump then
      setup.start_sn := add(window[st].ws, HALF_SPACE);
    else
      setup.start_sn := add(window[st].ws, 1);
    endif;
    setup.active := active;
    host_active[st] := active;
    setups_left := setups_left - 1;
  end;
endruleset;

-- Past its budget the scheduler still names the owner of a queue that a waiting run needs, or of the
-- full queue that the run waits to join, as the real one will, so that a run never waits only because
-- the model stopped scheduling.
function needed_owner(st : station_t) : boolean;
begin
  return in_count > 0 & !in_fifo[0].release & !station_open(st)
    & (forall f : queue_t do queue[f].bound endforall)
    & (exists q : queue_t do
         queue[q].owner = st & (queue[q].owner != in_fifo[0].station | queue[q].count = QUEUE_RUNS)
       endexists);
end;

ruleset st : station_t do
  rule "scheduler request"
    !frozen
    & (requests_left > 0 | needed_owner(st))
    & req_count < REQUESTS
    & (!SETUP_WHEN_QUIET | !(setup.valid & setup.station = st))
  ==>
  var r : request_t;
      m : rq_t;
  begin
    undefine r;
    if requests_left > 0 then requests_left := requests_left - 1; endif;
    r.station := st;
    r.seq := arrival_seq;
    r.replied := false;
    r.trust_next := !station_open(st) | !OWN_NEXT_KEPT;
    r.filling := false;
    r.end_offered := false;
    req[req_count] := r;
    req_count := req_count + 1;
    arrival_seq := (arrival_seq + 1) % SEQ_SPACE;

    -- query at once
    undefine m;
    m.query := true;
    m.station := st;
    m.seq := r.seq;
    push_rq(m);
  end;
endruleset;

-- BANK
rule "bank merges a block ack"
  ba_count > 0 & ex_count = 0
==>
var b : block_ack_t;
begin
  b := ba_fifo[0];
  pop_ba();
  if window[b.station].active & !b.stale then
    apply_block_ack(b);
  endif;
end;

-- The bank holds one release at a time here, so a deactivation waits only while another release is
-- still in the bank. A run beat of its station may still be held in the extractor (row B5).
function own_run_held(st : station_t) : boolean;
begin
  return exists i : 0..EXTRACT_DEPTH-1 do i < ex_count & ex_fifo[i].station = st endexists;
end;

rule "bank applies a set-up"
  setup.valid & (setup.active | !rel_valid)
==>
var st : station_t;
begin
  st := setup.station;
  window[st].active := setup.active;
  window[st].ws := setup.start_sn;
  window[st].next := setup.start_sn;
  for p : position_t do
    window[st].sent[p] := false;
    window[st].acked[p] := false;
  endfor;
  for n : sn_t do
    ghost[st].sent_once[n] := false;
    ghost[st].delivered[n] := false;
  endfor;
  ghost[st].next := setup.start_sn;
  for i : 0..BA_DEPTH-1 do
    if i < ba_count & SETUP_MARKS_BA_STALE then
      if ba_fifo[i].station = st then ba_fifo[i].stale := true; endif;
    endif;
  endfor;
  if !setup.active then
    rel_valid := true;
    rel_station := st;
  endif;
  setup.valid := false;
  undefine setup.station;
  undefine setup.start_sn;
  undefine setup.active;
end;

rule "bank applies a report or answers a query"
  rq_count > 0
==>
var m : rq_t;
    st : station_t;
    n : 0..REQUESTS;
begin
  m := rq_fifo[0];
  pop_rq();
  st := m.station;
  if m.query then
    n := REQUESTS;
    for i : 0..REQUESTS-1 do
      if i < req_count then
        if req[i].seq = m.seq & !req[i].replied then n := i; endif;
      endif;
    endfor;
    if n = REQUESTS then error "reply for no waiting request"; endif;
    req[n].replied := true;
    req[n].active := window[st].active;
    req[n].ws := window[st].ws;
    req[n].next := window[st].next;
    if req[n].trust_next & window[st].active & window[st].next != ghost[st].next then
      error "reply misses a report queued before its query";
    endif;
  else
    if !window[st].active then return; endif;
    if in_window(st, m.sn) | !REPORT_INSIDE_WINDOW then
      window[st].sent[m.sn % WINDOW] := true;
    endif;
    if m.fresh & m.sn = window[st].next then
      window[st].next := add(m.sn, 1);
    endif;
  endif;
end;

-- A release goes ahead of a held run beat of another station and follows one of its own. A run beat
-- needs two free intake entries and a release one, so the last entry is always open to a release
-- even when the runs ahead of it wait for a queue.
rule "bank sends a release beat"
  rel_valid
  & (!RELEASE_AFTER_RUNS | !own_run_held(rel_station))
  & (in_count < INTAKE_DEPTH - 1 | (in_count < INTAKE_DEPTH & RELEASE_ENTRY))
==>
begin
  undefine in_fifo[in_count];
  in_fifo[in_count].release := true;
  in_fifo[in_count].station := rel_station;
  in_count := in_count + 1;
  rel_valid := false;
  undefine rel_station;
end;

rule "bank sends a run beat"
  ex_count > 0
  & (!rel_valid | (RELEASE_AFTER_RUNS & own_run_held(rel_station)))
  & in_count < INTAKE_DEPTH - 1
==>
begin
  in_fifo[in_count] := ex_fifo[0];
  in_count := in_count + 1;
  pop_extract();
end;

-- A held run beat of a station whose release is pending has no two free entries, and the release
-- behind it has to go with the one entry left. The beat is dropped, because the repacker would
-- free its runs with the queue.
rule "bank drops a released station's held beat"
  rel_valid & RELEASE_AFTER_RUNS & own_run_held(rel_station) & in_count >= INTAKE_DEPTH - 1
==>
begin
  pop_extract();
end;

-- REPACKER INTAKE
function being_served(st : station_t) : boolean;
begin
  for i : 0..REQUESTS-1 do
    if i < req_count then
      if req[i].station = st & req[i].filling then return true; endif;
    endif;
  endfor;
  return false;
end;

function intake_ready(k : 0..INTAKE_DEPTH-1) : boolean;
var found : boolean;
    q : queue_t;
begin
  if in_fifo[k].release then
    return !being_served(in_fifo[k].station);
  endif;
  if frozen then return false; endif;
  q := queue_of(in_fifo[k].station, found);
  if found then return queue[q].count < QUEUE_RUNS; endif;
  return exists f : queue_t do !queue[f].bound endexists;
end;

-- A release may pass runs that wait for a queue, because they can wait for the very queue the
-- release frees. Runs of its own station that it passes are discarded with the queue.
function intake_pick() : 0..INTAKE_DEPTH;
begin
  if in_count = 0 then return INTAKE_DEPTH; endif;
  if intake_ready(0) then return 0; endif;
  if RELEASE_PASSES_RUN then
    for k : 1..INTAKE_DEPTH-1 do
      if k < in_count then
        if in_fifo[k].release then
          if intake_ready(k) then return k; endif;
          return INTAKE_DEPTH;
        endif;
      endif;
    endfor;
  endif;
  return INTAKE_DEPTH;
end;

rule "repacker takes a beat"
  intake_pick() < INTAKE_DEPTH
==>
var k : 0..INTAKE_DEPTH-1;
    b : beat_t;
    found : boolean;
    q : queue_t;
begin
  k := intake_pick();
  b := in_fifo[k];
  pop_intake(k);
  q := queue_of(b.station, found);
  if b.release then
    if found then free_queue(q); endif;
    for i : 0..INTAKE_DEPTH-2 do
      if INTAKE_DEPTH-2-i < k then
        if in_fifo[INTAKE_DEPTH-2-i].station = b.station then pop_intake(INTAKE_DEPTH-2-i); endif;
      endif;
    endfor;
  else
    if !found then
      for f : queue_t do
        if !queue[f].bound & !found then
          q := f;
          found := true;
        endif;
      endfor;
      queue[q].bound := true;
      queue[q].owner := b.station;
    endif;
    queue[q].runs[queue[q].count].sn := b.sn;
    queue[q].runs[queue[q].count].length := b.length;
    queue[q].count := queue[q].count + 1;
  endif;
end;

-- Once the extractor is held, the repacker may take no more runs and the air and scheduler may fall
-- silent. Releases, and everything already in flight, must still finish.
rule "repacker intake held for good"
  !frozen & ex_count > 0
==>
begin
  frozen := true;
end;

-- A repacker held for good keeps its runs, but a deactivation must still get its release through.
rule "nothing left in flight"
  rq_count = 0 & req_count = 0 & slot_count[0] = 0 & slot_count[1] = 0 & !setup.valid & !rel_valid
  & ((ba_count = 0 & ex_count = 0 & in_count = 0) | frozen)
==>
begin
end;

-- REPACKER CANDIDATES
function fill_target() : 0..REQUESTS;
begin
  for i : 0..REQUESTS-1 do
    if i < req_count then
      if !req[i].end_offered then
        if !req[i].replied then return REQUESTS; endif;
        if i > 0 & req[0].station = req[i].station & SAME_STATION_WAITS then return REQUESTS; endif;
        return i;
      endif;
    endif;
  endfor;
  return REQUESTS;
end;

function release_waits(st : station_t) : boolean;
begin
  return exists i : 0..INTAKE_DEPTH-1 do
    i < in_count & in_fifo[i].release & in_fifo[i].station = st
  endexists;
end;

rule "repacker starts a user"
  fill_target() < REQUESTS & !req[fill_target()].filling
  & (!RELEASE_BEFORE_ACK | !release_waits(req[fill_target()].station))
==>
var i : 0..REQUESTS-1;
    st : station_t;
    found : boolean;
    q : queue_t;
begin
  i := fill_target();
  st := req[i].station;
  req[i].filling := true;
  req[i].retry_taken := 0;
  req[i].fresh_taken := 0;
  if !req[i].trust_next then
    if isundefined(own_next[st]) then error "no own next number for a station just served"; endif;
    req[i].next := own_next[st];
  endif;
  own_next[st] := req[i].next;
  q := queue_of(st, found);
  if found & req[i].active then purge_behind(q, req[i].ws); endif;
  q := queue_of(st, found);
  if found & req[i].active then
    req[i].retry_limit := queue_sns(q);
  else
    req[i].retry_limit := 0;
  endif;
end;

rule "repacker offers a candidate"
  fill_target() < REQUESTS
  & req[fill_target()].filling
  & slot_count[req[fill_target()].seq % 2] < SLOT_DEPTH
  & reports_queued() + slot_count[0] + slot_count[1] < CANDIDATES
==>
var i : 0..REQUESTS-1;
    c : candidate_t;
    st : station_t;
    found : boolean;
    q : queue_t;
    sn : sn_t;
    s : slot_t;
begin
  i := fill_target();
  st := req[i].station;
  s := req[i].seq % 2;
  c.seq := req[i].seq;
  c.station := st;
  c.copy := false;
  c.retry := false;
  c.sn := 0;
  q := queue_of(st, found);
  if req[i].active & req[i].retry_taken < req[i].retry_limit then
    if !found then error "retry limit without a queue"; endif;
    sn := queue_sn_at(q, req[i].retry_taken);
    if dist(sn, req[i].ws) >= dist(req[i].next, req[i].ws) then
      error "retry offered outside the window";
    endif;
    c.copy := true;
    c.retry := true;
    c.sn := sn;
    req[i].retry_taken := req[i].retry_taken + 1;
  elsif req[i].active & dist(add(req[i].next, req[i].fresh_taken), req[i].ws) < WINDOW
        & req[i].fresh_taken < WINDOW then
    c.copy := true;
    c.sn := add(req[i].next, req[i].fresh_taken);
    req[i].fresh_taken := req[i].fresh_taken + 1;
  else
    req[i].end_offered := true;
  endif;
  slot_fifo[s][slot_count[s]] := c;
  slot_count[s] := slot_count[s] + 1;
end;

-- DESCRIPTOR STAGE AND SENT NOTIFICATIONS
procedure notify_end(budget_stop : boolean);
var st : station_t;
begin
  if req_count = 0 then error "end of user with no request"; endif;
  if req[0].seq != stage_seq then error "end of user out of order"; endif;
  st := req[0].station;
  pop_request();
  if !station_open(st) then undefine own_next[st]; endif;
  stage_seq := (stage_seq + 1) % SEQ_SPACE;
end;

procedure notify_copy(c : candidate_t);
var found : boolean;
    q : queue_t;
    m : rq_t;
begin
  if req_count = 0 | req[0].seq != c.seq then error "copy for a user not in service"; endif;
  if c.retry then
    q := queue_of(c.station, found);
    if !found then error "retry sent with no queue"; endif;
    retire_head(q, c.sn);
    req[0].retry_taken := req[0].retry_taken - 1;
    req[0].retry_limit := req[0].retry_limit - 1;
  else
    if c.sn != ghost[c.station].next then error "fresh number repeated or skipped"; endif;
    if !in_window(c.station, c.sn) then error "fresh number outside the bank window"; endif;
    ghost[c.station].next := add(c.sn, 1);
    ghost[c.station].sent_once[c.sn] := false;
    ghost[c.station].delivered[c.sn] := false;
    own_next[c.station] := add(c.sn, 1);
  endif;
  m.query := false;
  m.station := c.station;
  m.seq := c.seq;
  m.sn := c.sn;
  m.fresh := !c.retry;
  push_rq(m);
end;

ruleset delivered : boolean; fits : boolean do
  rule "descriptor stage takes a candidate"
    slot_count[stage_seq % 2] > 0
  ==>
  var c : candidate_t;
  begin
    c := slot_fifo[stage_seq % 2][0];
    if c.seq != stage_seq then
      if delivered | fits then return; endif;
      pop_slot(stage_seq % 2);
      return;
    endif;
    if !c.copy then
      if delivered | fits then return; endif;
      pop_slot(stage_seq % 2);
      notify_end(false);
      return;
    endif;
    if !fits then
      if delivered then return; endif;
      pop_slot(c.seq % 2);
      while slot_count[c.seq % 2] > 0 & slot_fifo[c.seq % 2][0].seq = c.seq do
        pop_slot(c.seq % 2);
      endwhile;
      notify_end(true);
      return;
    endif;
    pop_slot(stage_seq % 2);
    notify_copy(c);
    ghost[c.station].sent_once[c.sn] := true;
    if delivered then ghost[c.station].delivered[c.sn] := true; endif;
  end;
endruleset;

-- PROPERTIES
invariant "a queue is bound to one station and a station to one queue"
  forall q1 : queue_t do forall q2 : queue_t do
    (q1 != q2 & queue[q1].bound & queue[q2].bound) -> queue[q1].owner != queue[q2].owner
  endforall endforall;

invariant "a bound queue is never empty"
  forall q : queue_t do queue[q].bound -> queue[q].count > 0 endforall;

invariant "the bank window never exceeds its size"
  forall st : station_t do dist(window[st].next, window[st].ws) <= WINDOW endforall;

invariant "an acked bit stands for a delivered copy"
  forall st : station_t do forall k : 0..WINDOW-1 do
    (k < dist(window[st].next, window[st].ws) & window[st].acked[add(window[st].ws, k) % WINDOW])
      -> ghost[st].delivered[add(window[st].ws, k)]
  endforall endforall;

invariant "a sent bit stands for a copy on the air"
  forall st : station_t do forall k : 0..WINDOW-1 do
    window[st].sent[add(window[st].ws, k) % WINDOW] -> ghost[st].sent_once[add(window[st].ws, k)]
  endforall endforall;

liveness "every query is answered"
  forall i : 0..REQUESTS-1 do i < req_count -> req[i].replied endforall;

liveness "every request ends"
  req_count = 0;

liveness "held beats move on"
  frozen | (in_count = 0 & ex_count = 0);

liveness "every set-up is applied"
  !setup.valid;
