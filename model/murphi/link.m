const
  PARTS: 2;
  LINES: 3;
  ENTRIES: 2;
  MISS_BUF_DEPTH: 1;
  FILL_BUF_DEPTH: 1;
  REQ_CREDITS: 1;
  FILL_CREDITS: 1;

  -- 1 lets the L1 finish requests it accepted before a core reset
  L1_KEEPS_REQUESTS: 0;

type
  part_t: 0..PARTS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  miss_slot_t: 0..MISS_BUF_DEPTH-1;
  fill_slot_t: 0..FILL_BUF_DEPTH-1;
  top_fill_t: 0..FILL_CREDITS-1;
  input_t: 0..REQ_CREDITS-1;
  phase_t: enum { INIT, RUN };

  line_slot: record
    valid: boolean;
    line: line_t;
  end;

  -- fills the L1 sent for a request taken before the last reset
  fill_slot: record
    valid: boolean;
    line: line_t;
    stale: boolean;
  end;

  partition_t: record
    entry: array [entry_t] of line_slot;
    request: array [entry_t] of line_slot;
    miss_credits: 0..MISS_BUF_DEPTH;
    fill: array [fill_slot_t] of line_slot;
  end;

  top_t: record
    miss_buffer: array [miss_slot_t] of line_slot;
    fill_credits: 0..FILL_BUF_DEPTH;
  end;

var
  phase: phase_t;
  reset_allowed: boolean;

  part: array [part_t] of partition_t;
  top: array [part_t] of top_t;
  top_fill: array [top_fill_t] of fill_slot;
  req_credits: 0..REQ_CREDITS;

  -- channel registers between partition and top
  miss_wire: array [part_t] of line_slot;
  miss_credit_wire: array [part_t] of 0..MISS_BUF_DEPTH;
  fill_wire: array [part_t] of line_slot;
  fill_credit_wire: array [part_t] of 0..FILL_BUF_DEPTH;

  -- L1 link
  l1_req: line_slot;
  l1_req_credit: 0..REQ_CREDITS;
  l1_fill: fill_slot;
  l1_fill_credit: 0..FILL_CREDITS;

  -- L1 end
  l1_input: array [input_t] of line_slot;
  l1_pending: array [line_t] of 0..ENTRIES;
  l1_stale: array [line_t] of 0..ENTRIES;
  l1_credits: 0..FILL_CREDITS;

function owner(l: line_t): part_t;
begin
  return l % PARTS;
end;

procedure clear_slot(var s: line_slot);
begin
  s.valid := false;
  undefine s.line;
end;

procedure clear_fill(var s: fill_slot);
begin
  s.valid := false;
  undefine s.line;
  undefine s.stale;
end;

function has_entry(p: part_t; l: line_t): boolean;
begin
  for e: entry_t do
    if part[p].entry[e].valid & part[p].entry[e].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

procedure block_reset();
begin
  for p: part_t do
    for e: entry_t do
      clear_slot(part[p].entry[e]);
      clear_slot(part[p].request[e]);
    endfor;
    part[p].miss_credits := MISS_BUF_DEPTH;
    for f: fill_slot_t do
      clear_slot(part[p].fill[f]);
    endfor;
    for m: miss_slot_t do
      clear_slot(top[p].miss_buffer[m]);
    endfor;
    top[p].fill_credits := FILL_BUF_DEPTH;
    clear_slot(miss_wire[p]);
    miss_credit_wire[p] := 0;
    clear_slot(fill_wire[p]);
    fill_credit_wire[p] := 0;
  endfor;
  for t: top_fill_t do
    clear_fill(top_fill[t]);
  endfor;
  req_credits := REQ_CREDITS;
  clear_slot(l1_req);
  l1_fill_credit := 0;
end;

function top_fills(): 0..FILL_CREDITS;
var n: 0..FILL_CREDITS;
begin
  n := 0;
  for t: top_fill_t do
    if top_fill[t].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function l1_inputs(): 0..REQ_CREDITS;
var n: 0..REQ_CREDITS;
begin
  n := 0;
  for i: input_t do
    if l1_input[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function miss_buffers(p: part_t): 0..MISS_BUF_DEPTH;
var n: 0..MISS_BUF_DEPTH;
begin
  n := 0;
  for m: miss_slot_t do
    if top[p].miss_buffer[m].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function fill_buffers(p: part_t): 0..FILL_BUF_DEPTH;
var n: 0..FILL_BUF_DEPTH;
begin
  n := 0;
  for f: fill_slot_t do
    if part[p].fill[f].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  if phase != RUN | top_fills() != 0 | l1_req.valid | l1_fill.valid | l1_inputs() != 0 then
    return false;
  endif;
  if req_credits != REQ_CREDITS | l1_credits != FILL_CREDITS then
    return false;
  endif;
  for p: part_t do
    for e: entry_t do
      if part[p].entry[e].valid | part[p].request[e].valid then
        return false;
      endif;
    endfor;
    if fill_buffers(p) != 0 | miss_buffers(p) != 0 | miss_wire[p].valid | fill_wire[p].valid then
      return false;
    endif;
    if part[p].miss_credits != MISS_BUF_DEPTH | top[p].fill_credits != FILL_BUF_DEPTH then
      return false;
    endif;
  endfor;
  for l: line_t do
    if l1_pending[l] != 0 | l1_stale[l] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

startstate
begin
  phase := RUN;
  reset_allowed := true;
  block_reset();
  clear_fill(l1_fill);
  l1_req_credit := 0;
  for i: input_t do
    clear_slot(l1_input[i]);
  endfor;
  for l: line_t do
    l1_pending[l] := 0;
    l1_stale[l] := 0;
  endfor;
  l1_credits := FILL_CREDITS;
end;

-- core reset

ruleset keep: boolean do
  rule "core reset"
    reset_allowed & (keep -> L1_KEEPS_REQUESTS = 1)
  ==>
  begin
    phase := INIT;
    block_reset();

    -- the L1 resets its end with the same reset, but its output registers
    -- may already hold a fill or a credit that arrives during init
    for i: input_t do
      clear_slot(l1_input[i]);
    endfor;
    for l: line_t do
      if keep then
        l1_stale[l] := l1_stale[l] + l1_pending[l];
      else
        l1_stale[l] := 0;
      endif;
      l1_pending[l] := 0;
    endfor;
    l1_credits := FILL_CREDITS;
  end;
end;

rule "no further reset"
  reset_allowed
==>
begin
  reset_allowed := false;
end;

-- tag init ends long after every message that was in the link at the reset
rule "init done"
  phase = INIT & !l1_fill.valid & l1_req_credit = 0
==>
begin
  phase := RUN;
end;

-- partition

ruleset p: part_t; l: line_t; e: entry_t do
  rule "allocate miss entry"
    phase = RUN & owner(l) = p & !has_entry(p, l) & !part[p].entry[e].valid
  ==>
  begin
    part[p].entry[e].valid := true;
    part[p].entry[e].line := l;
    for r: entry_t do
      if !part[p].request[r].valid then
        part[p].request[r].valid := true;
        part[p].request[r].line := l;
        return;
      endif;
    endfor;
    error "request queue overflow";
  end;
end;

ruleset p: part_t; r: entry_t do
  rule "send miss"
    part[p].request[r].valid & part[p].miss_credits > 0 & !miss_wire[p].valid
  ==>
  begin
    miss_wire[p].valid := true;
    miss_wire[p].line := part[p].request[r].line;
    part[p].miss_credits := part[p].miss_credits - 1;
    clear_slot(part[p].request[r]);
  end;
end;

ruleset p: part_t do
  rule "miss credit to partition"
    miss_credit_wire[p] > 0
  ==>
  begin
    assert part[p].miss_credits < MISS_BUF_DEPTH "miss credit above its count";
    part[p].miss_credits := part[p].miss_credits + 1;
    miss_credit_wire[p] := miss_credit_wire[p] - 1;
  end;

  rule "fill to partition"
    fill_wire[p].valid
  ==>
  begin
    for f: fill_slot_t do
      if !part[p].fill[f].valid then
        part[p].fill[f] := fill_wire[p];
        clear_slot(fill_wire[p]);
        return;
      endif;
    endfor;
    error "fill without a free fill buffer";
  end;
end;

-- F2 releases the entry and returns the fill credit
ruleset p: part_t; f: fill_slot_t do
  rule "fill written"
    part[p].fill[f].valid & fill_credit_wire[p] < FILL_BUF_DEPTH
  ==>
  begin
    assert has_entry(p, part[p].fill[f].line) "fill for a line with no miss entry";
    for e: entry_t do
      if part[p].entry[e].valid & part[p].entry[e].line = part[p].fill[f].line then
        clear_slot(part[p].entry[e]);
      endif;
    endfor;
    clear_slot(part[p].fill[f]);
    fill_credit_wire[p] := fill_credit_wire[p] + 1;
  end;
end;

-- top L1 unit

ruleset p: part_t do
  rule "miss to top"
    miss_wire[p].valid
  ==>
  begin
    for m: miss_slot_t do
      if !top[p].miss_buffer[m].valid then
        top[p].miss_buffer[m] := miss_wire[p];
        clear_slot(miss_wire[p]);
        return;
      endif;
    endfor;
    error "miss without a free miss buffer";
  end;

  rule "fill credit to top"
    fill_credit_wire[p] > 0
  ==>
  begin
    assert top[p].fill_credits < FILL_BUF_DEPTH "partition fill credit above its count";
    top[p].fill_credits := top[p].fill_credits + 1;
    fill_credit_wire[p] := fill_credit_wire[p] - 1;
  end;
end;

ruleset p: part_t; m: miss_slot_t do
  rule "request to L1"
    top[p].miss_buffer[m].valid & req_credits > 0 & !l1_req.valid & miss_credit_wire[p] < MISS_BUF_DEPTH
  ==>
  begin
    l1_req := top[p].miss_buffer[m];
    req_credits := req_credits - 1;
    clear_slot(top[p].miss_buffer[m]);
    miss_credit_wire[p] := miss_credit_wire[p] + 1;
  end;
end;

ruleset t: top_fill_t do
  rule "fill to partition wire"
    top_fill[t].valid & top[owner(top_fill[t].line)].fill_credits > 0
    & !fill_wire[owner(top_fill[t].line)].valid & l1_fill_credit < FILL_CREDITS
  ==>
  var p: part_t;
  begin
    p := owner(top_fill[t].line);
    top[p].fill_credits := top[p].fill_credits - 1;
    fill_wire[p].valid := true;
    fill_wire[p].line := top_fill[t].line;
    clear_fill(top_fill[t]);
    l1_fill_credit := l1_fill_credit + 1;
  end;
end;

rule "L1 fill arrives"
  l1_fill.valid
==>
begin
  if phase = RUN then
    for t: top_fill_t do
      if !top_fill[t].valid then
        top_fill[t] := l1_fill;
        clear_fill(l1_fill);
        return;
      endif;
    endfor;
    error "L1 fill without a free fill buffer";
  endif;
  clear_fill(l1_fill);
end;

rule "L1 request credit arrives"
  l1_req_credit > 0
==>
begin
  if phase = RUN then
    assert req_credits < REQ_CREDITS "request credit above its count";
    req_credits := req_credits + 1;
  endif;
  l1_req_credit := l1_req_credit - 1;
end;

-- L1 end

rule "L1 takes request"
  l1_req.valid
==>
begin
  for i: input_t do
    if !l1_input[i].valid then
      l1_input[i] := l1_req;
      clear_slot(l1_req);
      return;
    endif;
  endfor;
  error "request without a free L1 input slot";
end;

ruleset i: input_t do
  rule "L1 accepts request"
    l1_input[i].valid & l1_req_credit < REQ_CREDITS
  ==>
  begin
    assert l1_pending[l1_input[i].line] < ENTRIES "L1 holds more requests for a line than entries";
    l1_pending[l1_input[i].line] := l1_pending[l1_input[i].line] + 1;
    clear_slot(l1_input[i]);
    l1_req_credit := l1_req_credit + 1;
  end;
end;

ruleset l: line_t; stale: boolean do
  rule "L1 sends fill"
    (stale -> l1_stale[l] > 0) & (!stale -> l1_pending[l] > 0) & l1_credits > 0 & !l1_fill.valid
  ==>
  begin
    if stale then
      l1_stale[l] := l1_stale[l] - 1;
    else
      l1_pending[l] := l1_pending[l] - 1;
    endif;
    l1_credits := l1_credits - 1;
    l1_fill.valid := true;
    l1_fill.line := l;
    l1_fill.stale := stale;
  end;
end;

rule "L1 fill credit arrives"
  l1_fill_credit > 0
==>
begin
  assert l1_credits < FILL_CREDITS "L1 fill credit above its count";
  l1_credits := l1_credits + 1;
  l1_fill_credit := l1_fill_credit - 1;
end;

-- credits conserved while running

invariant "request credits conserved"
  phase = RUN ->
    req_credits + (l1_req.valid ? 1 : 0) + l1_inputs() + l1_req_credit = REQ_CREDITS;

invariant "L1 fill credits conserved"
  phase = RUN ->
    l1_credits + (l1_fill.valid ? 1 : 0) + top_fills() + l1_fill_credit = FILL_CREDITS;

invariant "miss credits conserved"
  forall p: part_t do
    part[p].miss_credits + (miss_wire[p].valid ? 1 : 0) + miss_buffers(p)
      + miss_credit_wire[p] = MISS_BUF_DEPTH
  endforall;

invariant "partition fill credits conserved"
  forall p: part_t do
    top[p].fill_credits + (fill_wire[p].valid ? 1 : 0) + fill_buffers(p)
      + fill_credit_wire[p] = FILL_BUF_DEPTH
  endforall;

invariant "the L1 owes fills only to live miss entries"
  phase = RUN ->
  forall l: line_t do
    l1_pending[l] = 0
    | exists p: part_t do exists e: entry_t do
        part[p].entry[e].valid & part[p].entry[e].line = l endexists endexists
  endforall;

liveness "every miss entry is answered"
  reset_allowed | quiescent();

cover "reset with a fill in the link" phase = INIT & l1_fill.valid;
cover "reset with a credit in the link" phase = INIT & l1_req_credit > 0;
cover "both partitions wait on one request credit"
  req_credits = 0 & miss_buffers(0) > 0 & miss_buffers(1) > 0;
