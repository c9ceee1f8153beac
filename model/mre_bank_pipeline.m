-- SIZES
const
  STATIONS     : 2;
  SN_SPACE     : 16;
  HALF_SPACE   : 8;
  WINDOW       : 4;
  SHORT_BITMAP : 2;
  LONG_BITMAP  : 4;
  OPERATIONS   : 3;

-- RULE SWITCHES
  BYPASS       : true;   -- false: A2 always takes the macro read data
  WRITE_MASK   : true;   -- false: A4 writes the whole window word, read in A1

type
  station_t  : 0..STATIONS-1;
  sn_t       : 0..SN_SPACE-1;
  position_t : 0..WINDOW-1;
  bits_t     : array [position_t] of boolean;
  kind_t     : enum { BLOCK_ACK, REPORT, QUERY, SETUP };
  pattern_t  : enum { NONE, ALL, ALTERNATE };

  word_t : record
    active : boolean;
    ws     : sn_t;
    next   : sn_t;
  end;

  row_t : record
    sent  : bits_t;
    acked : bits_t;
    word  : word_t;
  end;

  result_t : record
    row    : row_t;
    failed : bits_t;                -- by position, cleared in sent
    ws_changed   : boolean;
    next_changed : boolean;
    other_changed: boolean;
  end;

  operation_t : record
    kind     : kind_t;
    station  : station_t;
    sn       : sn_t;                -- SSN, report number or start number
    long     : boolean;
    bitmap   : bits_t;              -- bit i acknowledges sn + i
    fresh    : boolean;
    active   : boolean;
    read     : row_t;               -- macro data, valid from A2
    result   : result_t;            -- A3 registers, valid in A4
    expected : result_t;            -- sequential reference
  end;

  stage_t : record
    full : boolean;
    op   : operation_t;
  end;

var
  cycle      : 0..1;
  left       : 0..OPERATIONS;
  table      : array [station_t] of row_t;     -- u_sent, u_acked and u_wstate rows
  reference  : array [station_t] of row_t;
  a0, a1, a2, a3, a4 : stage_t;

-- ARITHMETIC
function add(a : sn_t; b : 0..2*SN_SPACE) : sn_t;
begin
  return (a + b) % SN_SPACE;
end;

function dist(a : sn_t; b : sn_t) : sn_t;
begin
  return (a + SN_SPACE - b) % SN_SPACE;
end;

-- OPERATION
-- One function gives both the pipeline result, from the words that A2 selects, and the sequential
-- reference, from the reference row, so any difference comes from timing alone.
function execute(o : operation_t; before : row_t) : result_t;
var r : result_t;
    d, span, sn : sn_t;
    covered : bits_t;
    coverage : 0..LONG_BITMAP;
begin
  r.row := before;
  r.ws_changed := false;
  r.next_changed := false;
  r.other_changed := false;
  for p : position_t do r.failed[p] := false; endfor;

  switch o.kind
  case SETUP:
    r.row.word.active := o.active;
    r.row.word.ws := o.sn;
    r.row.word.next := o.sn;
    for p : position_t do
      r.row.sent[p] := false;
      r.row.acked[p] := false;
    endfor;
    r.ws_changed := true;
    r.next_changed := true;
    r.other_changed := true;

  case QUERY:

  case REPORT:
    if !before.word.active then return r; endif;
    if dist(o.sn, before.word.ws) < WINDOW then r.row.sent[o.sn % WINDOW] := true; endif;
    if o.fresh & o.sn = before.word.next then
      r.row.word.next := add(o.sn, 1);
      r.next_changed := true;
    endif;

  case BLOCK_ACK:
    if !before.word.active then return r; endif;
    d := dist(o.sn, before.word.ws);
    span := dist(before.word.next, before.word.ws);

    -- ahead
    if d > 0 & d < HALF_SPACE then
      if d > span then return r; endif;
      while r.row.word.ws != o.sn do
        r.row.sent[r.row.word.ws % WINDOW] := false;
        r.row.acked[r.row.word.ws % WINDOW] := false;
        r.row.word.ws := add(r.row.word.ws, 1);
      endwhile;
      r.ws_changed := true;
    endif;

    -- merge over the whole coverage, behind block acks included
    if o.long then coverage := LONG_BITMAP; else coverage := SHORT_BITMAP; endif;
    for p : position_t do covered[p] := false; endfor;
    for i : 0..LONG_BITMAP-1 do
      if i < coverage then
        sn := add(o.sn, i);
        covered[sn % WINDOW] := true;
        if o.bitmap[i] then r.row.acked[sn % WINDOW] := true; endif;
      endif;
    endfor;

    -- retire acked prefix
    while r.row.word.ws != r.row.word.next & r.row.acked[r.row.word.ws % WINDOW] do
      r.row.sent[r.row.word.ws % WINDOW] := false;
      r.row.acked[r.row.word.ws % WINDOW] := false;
      r.row.word.ws := add(r.row.word.ws, 1);
      r.ws_changed := true;
    endwhile;

    -- failed copies
    for p : position_t do
      r.failed[p] := r.row.sent[p] & covered[p] & !r.row.acked[p];
      if r.failed[p] then r.row.sent[p] := false; endif;
    endfor;
  endswitch;
  return r;
end;

-- PIPELINE
procedure clear_stage(var s : stage_t);
begin
  s.full := false;
  undefine s.op;
end;

procedure tick(issue : boolean; o : operation_t);
var sent_reads, sent_writes, word_reads, word_writes : 0..2;
    chosen : row_t;
    st : station_t;
begin
  sent_reads := 0;
  sent_writes := 0;
  word_reads := 0;
  word_writes := 0;

  -- A4 write
  if a4.full then
    st := a4.op.station;
    if a4.op.kind != QUERY then
      table[st].sent := a4.op.result.row.sent;
      table[st].acked := a4.op.result.row.acked;
      sent_writes := sent_writes + 1;
      if WRITE_MASK then
        if a4.op.result.ws_changed then table[st].word.ws := a4.op.result.row.word.ws; endif;
        if a4.op.result.next_changed then table[st].word.next := a4.op.result.row.word.next; endif;
        if a4.op.result.other_changed then table[st].word.active := a4.op.result.row.word.active; endif;
      else
        table[st].word := a4.op.result.row.word;
      endif;
      word_writes := word_writes + 1;
    endif;
    if cycle != 0 then error "write on an odd cycle"; endif;
  endif;

  -- A3 registers, checked against the reference
  if a3.full then
    if a3.op.result.row.sent != a3.op.expected.row.sent
       | a3.op.result.row.acked != a3.op.expected.row.acked
       | a3.op.result.row.word != a3.op.expected.row.word
       | a3.op.result.failed != a3.op.expected.failed then
      error "pipeline result differs from the sequential reference";
    endif;
  endif;

  -- A2 bypass select and merge
  if a2.full then
    chosen := a2.op.read;
    if BYPASS & a4.full then
      if a4.op.station = a2.op.station then chosen := a4.op.result.row; endif;
    endif;
    a2.op.result := execute(a2.op, chosen);
  endif;

  -- A1 read
  if a1.full then
    a1.op.read := table[a1.op.station];
    sent_reads := sent_reads + 1;
    word_reads := word_reads + 1;
    if cycle != 1 then error "read on an even cycle"; endif;
  endif;

  if sent_reads + sent_writes > 1 then error "bitmap macro read and written in one cycle"; endif;
  if word_reads > 1 | word_writes > 1 then error "register file port used twice in one cycle"; endif;

  -- advance, so that an operation placed in A0 now does its A0 work on an even cycle
  a4 := a3;
  a3 := a2;
  a2 := a1;
  a1 := a0;
  clear_stage(a0);
  if issue then
    if cycle != 1 then error "operation issued into an odd A0"; endif;
    a0.full := true;
    a0.op := o;
  endif;
  if !a4.full then undefine a4.op; endif;
  cycle := 1 - cycle;
end;

procedure issue_operation(o : operation_t);
var x : operation_t;
begin
  x := o;
  undefine x.read;
  undefine x.result;
  x.expected := execute(x, reference[x.station]);
  reference[x.station] := x.expected.row;
  left := left - 1;
  tick(true, x);
end;

function pattern(p : pattern_t; long : boolean) : bits_t;
var b : bits_t;
begin
  for i : position_t do
    switch p
    case NONE: b[i] := false;
    case ALL: b[i] := true;
    case ALTERNATE: b[i] := (i % 2 = 0);
    endswitch;
    if !long & i >= SHORT_BITMAP then b[i] := false; endif;
  endfor;
  return b;
end;

-- STARTSTATE
-- Station 0 has three copies out across the wrap of the number space, the middle one acked. Station 1
-- has two copies out from zero.
startstate
begin
  cycle := 1;
  left := OPERATIONS;
  clear_stage(a0);
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(a3);
  clear_stage(a4);
  for st : station_t do
    table[st].word.active := true;
    for p : position_t do
      table[st].sent[p] := false;
      table[st].acked[p] := false;
    endfor;
  endfor;
  table[0].word.ws := SN_SPACE - 2;
  table[0].word.next := 1;
  table[0].sent[(SN_SPACE - 2) % WINDOW] := true;
  table[0].sent[(SN_SPACE - 1) % WINDOW] := true;
  table[0].acked[(SN_SPACE - 1) % WINDOW] := true;
  table[0].sent[0] := true;
  table[1].word.ws := 0;
  table[1].word.next := 2;
  table[1].sent[0] := true;
  table[1].sent[1] := true;
  reference := table;
end;

-- CLOCK
rule "cycle with nothing issued"
  left > 0 | a0.full | a1.full | a2.full | a3.full | a4.full
==>
var o : operation_t;
begin
  undefine o;
  tick(false, o);
end;

ruleset st : station_t; offset : 0..3; long : boolean; p : pattern_t do
  rule "issue a block ack"
    cycle = 1 & left > 0
  ==>
  var o : operation_t;
  begin
    undefine o;
    o.kind := BLOCK_ACK;
    o.station := st;
    o.sn := add(reference[st].word.ws, SN_SPACE - 1 + offset);
    o.long := long;
    o.bitmap := pattern(p, long);
    issue_operation(o);
  end;
endruleset;

-- A report is drawn as a fresh copy at the next number, a retry at the window start, or a late
-- report just behind the window.
ruleset st : station_t; choice : 0..2 do
  rule "issue a transmit report"
    cycle = 1 & left > 0
  ==>
  var o : operation_t;
  begin
    undefine o;
    o.kind := REPORT;
    o.station := st;
    switch choice
    case 0:
      o.sn := reference[st].word.next;
      o.fresh := true;
    case 1:
      o.sn := reference[st].word.ws;
      o.fresh := false;
    case 2:
      o.sn := add(reference[st].word.ws, SN_SPACE - 1);
      o.fresh := false;
    endswitch;
    issue_operation(o);
  end;
endruleset;

ruleset st : station_t do
  rule "issue a window query"
    cycle = 1 & left > 0
  ==>
  var o : operation_t;
  begin
    undefine o;
    o.kind := QUERY;
    o.station := st;
    issue_operation(o);
  end;
endruleset;

ruleset st : station_t; active : boolean do
  rule "issue a set-up"
    cycle = 1 & left > 0
  ==>
  var o : operation_t;
  begin
    undefine o;
    o.kind := SETUP;
    o.station := st;
    o.sn := add(reference[st].word.ws, HALF_SPACE + 1);
    o.active := active;
    issue_operation(o);
  end;
endruleset;

rule "pipeline drained"
  left = 0 & !a0.full & !a1.full & !a2.full & !a3.full & !a4.full
==>
begin
end;

-- PROPERTIES
invariant "tables equal the reference once the pipeline drains"
  (!a0.full & !a1.full & !a2.full & !a3.full & !a4.full) -> table = reference;
