const
  LANES: 2;
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  PLACES: 2;
  CANDIDATES: 4;

  -- fills the L1 may send for a line with no miss entry
  SPURIOUS_FILLS: 1;

type
  lane_t: 0..LANES-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  place_t: 0..PLACES-1;
  cand_t: 0..CANDIDATES-1;
  count_t: 0..CANDIDATES;

  outcome_t: enum { HIT, ALLOCATE, PARK, STRAIGHT, NO_ENTRY };
  wait_t: enum { FREE, ON_ENTRY, ON_FREE_ENTRY, READY, IN_FLIGHT };

  tag_t: record
    valid: boolean;
    line: line_t;
  end;

  -- issued at the last edge, tag row read
  compare_stage: record
    valid: boolean;
    id: cand_t;
    replayed: boolean;
    place: place_t;
    row: array [way_t] of tag_t;
  end;

  -- compared, data row read
  select_stage: record
    valid: boolean;
    id: cand_t;
    replayed: boolean;
    place: place_t;
    outcome: outcome_t;
    entry: entry_t;
    data: line_t;
  end;

  miss_entry_t: record
    valid: boolean;
    line: line_t;
    fill_sent: boolean;
  end;

  replay_place_t: record
    state: wait_t;
    id: cand_t;
    entry: entry_t;
  end;

  fill_t: record
    valid: boolean;
    line: line_t;
    row_read: boolean;
  end;

var
  line_of: array [cand_t] of line_t;
  arrived: count_t;
  head: count_t;
  done: array [cand_t] of boolean;

  compare: array [lane_t] of compare_stage;
  select: array [lane_t] of select_stage;

  tags: array [way_t] of tag_t;
  fifo: way_t;
  data: array [way_t] of line_t;

  entry: array [entry_t] of miss_entry_t;
  replay: array [place_t] of replay_place_t;
  fill: fill_t;
  spurious_left: 0..SPURIOUS_FILLS;

procedure clear_compare(var s: compare_stage);
begin
  s.valid := false;
  undefine s.id;
  undefine s.replayed;
  undefine s.place;
  undefine s.row;
end;

procedure clear_select(var s: select_stage);
begin
  s.valid := false;
  undefine s.id;
  undefine s.replayed;
  undefine s.place;
  undefine s.outcome;
  undefine s.entry;
  undefine s.data;
end;

procedure clear_place(var p: replay_place_t);
begin
  p.state := FREE;
  undefine p.id;
  undefine p.entry;
end;

function entry_free(): boolean;
begin
  for e: entry_t do
    if !entry[e].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function free_places(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for p: place_t do
    if replay[p].state = FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- where a candidate is: 1 per arrived candidate, none lost or duplicated
function copies(c: cand_t): 0..10;
var n: 0..10;
begin
  n := 0;
  if c >= head then
    n := n + 1;
  endif;
  if done[c] then
    n := n + 1;
  endif;
  for l: lane_t do
    if compare[l].valid & compare[l].id = c then
      n := n + 1;
    endif;
    if select[l].valid & select[l].id = c then
      n := n + 1;
    endif;
  endfor;
  for p: place_t do
    if replay[p].state != FREE & replay[p].state != IN_FLIGHT & replay[p].id = c then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

startstate
begin
  undefine line_of;
  arrived := 0;
  head := 0;
  for c: cand_t do
    done[c] := false;
  endfor;
  for l: lane_t do
    clear_compare(compare[l]);
    clear_select(select[l]);
  endfor;
  for w: way_t do
    tags[w].valid := false;
    undefine tags[w].line;
  endfor;
  fifo := 0;
  undefine data;
  for e: entry_t do
    entry[e].valid := false;
    undefine entry[e].line;
    undefine entry[e].fill_sent;
  endfor;
  for p: place_t do
    clear_place(replay[p]);
  endfor;
  fill.valid := false;
  undefine fill.line;
  undefine fill.row_read;
  spurious_left := SPURIOUS_FILLS;
end;

-- inputs of one cycle: new candidates with their lines, a fill from the
-- L1 (0 none, 1..ENTRIES for an entry, above that a line with no entry),
-- and a survivor stall that blocks lookup issue
ruleset arrivals: 0..LANES; first: line_t; second: line_t;
        delivery: 0..ENTRIES+LINES; stall: boolean do
rule "cycle"
  arrived + arrivals <= CANDIDATES
  & (arrivals < 1 -> first = 0)
  & (arrivals < 2 -> second = 0)
  & (delivery > 0 -> !fill.valid)
  & (delivery > 0 & delivery <= ENTRIES ->
       entry[delivery-1].valid & !entry[delivery-1].fill_sent)
  & (delivery > ENTRIES ->
       spurious_left > 0
       & !exists e: entry_t do
            entry[e].valid & entry[e].line = delivery-ENTRIES-1 endexists)
==>
var
  result: array [lane_t] of select_stage;
  issued: array [lane_t] of compare_stage;
  line: line_t;
  found: boolean;
  fill_cycle: boolean;
  new_in_flight: 0..2*LANES;
  new_issued: 0..LANES;
  room: 0..PLACES;
  next_place: place_t;
  way: way_t;
  present: boolean;
  released: boolean;
  released_entry: entry_t;
begin
  -- new candidates, written with bypass to issue
  if arrivals >= 1 then
    line_of[arrived] := first;
    arrived := arrived + 1;
  endif;
  if arrivals >= 2 then
    line_of[arrived] := second;
    arrived := arrived + 1;
  endif;

  -- compare stage: tag compare, data read, miss decision
  for l: lane_t do
    clear_select(result[l]);
    if compare[l].valid then
      result[l].valid := true;
      result[l].id := compare[l].id;
      result[l].replayed := compare[l].replayed;
      if compare[l].replayed then
        result[l].place := compare[l].place;
      endif;
      line := line_of[compare[l].id];
      found := false;

      for w: way_t do
        if !found & compare[l].row[w].valid & compare[l].row[w].line = line then
          result[l].outcome := HIT;
          result[l].data := data[w];
          found := true;
        endif;
      endfor;

      -- the line's fill is in the fill buffer or in F1/F2
      if !found & fill.valid & fill.line = line then
        result[l].outcome := STRAIGHT;
        found := true;
      endif;

      for e: entry_t do
        if !found & entry[e].valid & entry[e].line = line then
          result[l].outcome := PARK;
          result[l].entry := e;
          found := true;
        endif;
      endfor;

      -- allocations in the select stage, not yet in the table
      for m: lane_t do
        if !found & select[m].valid & select[m].outcome = ALLOCATE
           & line_of[select[m].id] = line then
          result[l].outcome := PARK;
          result[l].entry := select[m].entry;
          found := true;
        endif;
      endfor;

      -- the other lane's miss in the same cycle
      for m: lane_t do
        if !found & m < l & result[m].valid & result[m].outcome = ALLOCATE
           & line_of[result[m].id] = line then
          result[l].outcome := PARK;
          result[l].entry := result[m].entry;
          found := true;
        endif;
      endfor;

      for e: entry_t do
        if !found & !entry[e].valid
           & !exists m: lane_t do
                select[m].valid & select[m].outcome = ALLOCATE & select[m].entry = e endexists
           & !exists m: lane_t do
                m < l & result[m].valid & result[m].outcome = ALLOCATE & result[m].entry = e endexists
        then
          result[l].outcome := ALLOCATE;
          result[l].entry := e;
          found := true;
        endif;
      endfor;

      if !found then
        result[l].outcome := NO_ENTRY;
      endif;
    endif;
  endfor;

  -- issue: fill first, then ready replays, then the queue head
  fill_cycle := fill.valid;
  new_in_flight := 0;
  for l: lane_t do
    if compare[l].valid & !compare[l].replayed then
      new_in_flight := new_in_flight + 1;
    endif;
    if select[l].valid & !select[l].replayed then
      new_in_flight := new_in_flight + 1;
    endif;
  endfor;
  room := free_places();
  new_issued := 0;
  for l: lane_t do
    clear_compare(issued[l]);
    if !fill_cycle & !stall then
      for p: place_t do
        if !issued[l].valid & replay[p].state = READY then
          issued[l].valid := true;
          issued[l].id := replay[p].id;
          issued[l].replayed := true;
          issued[l].place := p;
          issued[l].row := tags;
          replay[p].state := IN_FLIGHT;
        endif;
      endfor;
      if !issued[l].valid & head < arrived & room >= new_in_flight + new_issued + 1 then
        issued[l].valid := true;
        issued[l].id := head;
        issued[l].replayed := false;
        issued[l].row := tags;
        head := head + 1;
        new_issued := new_issued + 1;
      endif;
    endif;
  endfor;

  -- F2: merged row and line written on both copies, entry released
  released := false;
  if fill.valid & fill.row_read then
    for e: entry_t do
      if entry[e].valid & entry[e].line = fill.line then
        assert !released "two miss entries match one fill";
        released := true;
        released_entry := e;
      endif;
    endfor;
    if released then
      present := false;
      for w: way_t do
        if tags[w].valid & tags[w].line = fill.line then
          present := true;
        endif;
      endfor;
      if !present then
        way := fifo;
        tags[way].valid := true;
        tags[way].line := fill.line;
        data[way] := fill.line;
        fifo := 1 - fifo;
      endif;
      entry[released_entry].valid := false;
      undefine entry[released_entry].line;
      undefine entry[released_entry].fill_sent;
      for p: place_t do
        if replay[p].state = ON_ENTRY & replay[p].entry = released_entry then
          replay[p].state := READY;
          undefine replay[p].entry;
        endif;
      endfor;
    endif;
    fill.valid := false;
    undefine fill.line;
    undefine fill.row_read;
  elsif fill.valid then
    fill.row_read := true;
  endif;

  -- select stage: survivor out, or the candidate parks
  for l: lane_t do
    if select[l].valid & select[l].outcome = ALLOCATE then
      assert !entry[select[l].entry].valid "allocation of a busy miss entry";
      entry[select[l].entry].valid := true;
      entry[select[l].entry].line := line_of[select[l].id];
      entry[select[l].entry].fill_sent := false;
    endif;
  endfor;

  for l: lane_t do
    if select[l].valid then
      line := line_of[select[l].id];
      if select[l].outcome = HIT then
        assert select[l].data = line "hit returned another line's record";
        assert !done[select[l].id] "candidate left twice";
        done[select[l].id] := true;
        if select[l].replayed then
          clear_place(replay[select[l].place]);
        endif;
      else
        if select[l].replayed then
          next_place := select[l].place;
        else
          found := false;
          for p: place_t do
            if !found & replay[p].state = FREE then
              next_place := p;
              found := true;
            endif;
          endfor;
          assert found "replay queue overflow";
        endif;
        replay[next_place].id := select[l].id;
        undefine replay[next_place].entry;
        switch select[l].outcome
        case ALLOCATE, PARK:
          assert entry[select[l].entry].valid & entry[select[l].entry].line = line
            "parked on a miss entry that no longer holds the line";
          replay[next_place].state := ON_ENTRY;
          replay[next_place].entry := select[l].entry;
        case STRAIGHT:
          replay[next_place].state := READY;
        case NO_ENTRY:
          replay[next_place].state := ON_FREE_ENTRY;
        endswitch;
      endif;
    endif;
  endfor;

  -- no-entry candidates wake while any entry is free
  if entry_free() then
    for p: place_t do
      if replay[p].state = ON_FREE_ENTRY then
        replay[p].state := READY;
      endif;
    endfor;
  endif;

  -- fill from the L1 into the fill buffer
  if delivery > 0 then
    fill.valid := true;
    fill.row_read := false;
    if delivery <= ENTRIES then
      fill.line := entry[delivery-1].line;
      entry[delivery-1].fill_sent := true;
    else
      fill.line := delivery-ENTRIES-1;
      spurious_left := spurious_left - 1;
    endif;
  endif;

  select := result;
  compare := issued;
end;
end;

-- ownership

invariant "one miss entry a line"
  forall a: entry_t do forall b: entry_t do
    a < b & entry[a].valid & entry[b].valid -> entry[a].line != entry[b].line
  endforall endforall;

invariant "one way a line"
  tags[0].valid & tags[1].valid -> tags[0].line != tags[1].line;

invariant "a way holds its own line's record"
  forall w: way_t do tags[w].valid -> data[w] = tags[w].line endforall;

-- no candidate lost or duplicated

invariant "every candidate in exactly one place"
  forall c: cand_t do
    c < arrived -> copies(c) = 1
  endforall;

invariant "a replay place in flight is held by its lookup"
  forall p: place_t do
    replay[p].state = IN_FLIGHT ->
      exists l: lane_t do
        (compare[l].valid & compare[l].replayed & compare[l].place = p & compare[l].id = replay[p].id)
        | (select[l].valid & select[l].replayed & select[l].place = p & select[l].id = replay[p].id)
      endexists
  endforall;

invariant "a parked candidate waits on its own line's entry"
  forall p: place_t do
    replay[p].state = ON_ENTRY ->
      entry[replay[p].entry].valid & entry[replay[p].entry].line = line_of[replay[p].id]
  endforall;

-- progress

liveness "every candidate leaves as a hit"
  forall c: cand_t do done[c] endforall;

cover "two lanes miss one line in one cycle"
  compare[0].valid & compare[1].valid & line_of[compare[0].id] = line_of[compare[1].id]
  & !tags[0].valid & !tags[1].valid;
cover "miss goes straight to replay"
  exists l: lane_t do select[l].valid & select[l].outcome = STRAIGHT endexists;
cover "candidate parked with no free entry"
  PLACES <= ENTRIES | exists p: place_t do replay[p].state = ON_FREE_ENTRY endexists;
cover "replayed candidate misses again"
  exists l: lane_t do select[l].valid & select[l].replayed & select[l].outcome != HIT endexists;
cover "eviction of a line with parked candidates"
  exists p: place_t do replay[p].state = READY
    & !exists w: way_t do tags[w].valid & tags[w].line = line_of[replay[p].id] endexists endexists;
cover "all candidates done"
  forall c: cand_t do done[c] endforall;
