-- bursts: 0 R.0, 1 R.1, 2 S.0, 3 S.1, 4 T.0
-- check lines: 0 row R, 1 spare row S, 2 T, all in one set of two ways
-- a data or check value is the number of the write that produced it, 0 at start

const
  BROKEN: 0;      -- 1 fill not held behind a write-back of its line, 2 write beats sent as they arrive, 3 copy read passes an unissued write, 4 a row is retired again
  REQUESTS: 2;
  BAD: REQUESTS + 1;
  STAMPS: REQUESTS + 3;
  ENTRIES: 2 * REQUESTS + 2;
  COMMANDS: 2 * REQUESTS + 6;
  TRACKED: REQUESTS + 4;

type
  burst_t: 0..4;
  line_t: 0..2;
  word_t: 0..1;
  way_t: 0..1;
  slot_t: 0..1;
  index_t: 0..1;
  version_t: 0..BAD;
  request_t: 1..REQUESTS;
  count_t: 0..REQUESTS;
  stamp_t: 0..STAMPS;
  entry_t: 0..ENTRIES-1;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  tracked_t: 0..TRACKED-1;
  tracked_count_t: 0..TRACKED;

  stage_t: enum {ACCEPTED, ISSUED, DONE};
  request_r: record
    stage: stage_t;
    write: boolean;
    full: boolean;
    burst: burst_t;
    target: burst_t;
    both: boolean;
    listed: boolean;
    value: version_t;
    beats: boolean;
    stamp: stamp_t;
    captured: boolean;
    word: version_t;
  end;

  entry_r: record
    used: boolean;
    burst: burst_t;
    full: boolean;
    prev: version_t;
    value: version_t;
    ready: boolean;
    stamp: stamp_t;
  end;

  fill_t: enum {PRESENT, NEED_FILL, FILLING};
  way_r: record
    valid: boolean;
    tag: line_t;
    dirty: boolean;
    fill: fill_t;
    victim: boolean;
    words: array[word_t] of version_t;
  end;

  writeback_t: enum {FREE, READING, FULL};
  writeback_r: record
    state: writeback_t;
    line: line_t;
    way: way_t;
    victim: boolean;
    words: array[word_t] of version_t;
  end;

  command_r: record
    write: boolean;
    check: boolean;
    address: burst_t;
  end;

  beats_r: record
    check: boolean;
    address: burst_t;
    full: boolean;
    value: version_t;
    prev: version_t;
    words: array[word_t] of version_t;
  end;

  kind_t: enum {DATA, FILL, COPY};
  tracked_r: record
    kind: kind_t;
    request: request_t;
    way: way_t;
    check: boolean;
    address: burst_t;
    arrived: boolean;
    value: version_t;
  end;

  copy_t: enum {NONE, ACTIVE, RETIRED};
  copy_phase_t: enum {BETWEEN, COPY_READING, READ_BACK};

var
  accepted: count_t;
  stamp: stamp_t;
  requests: array[request_t] of request_r;
  reference: array[burst_t] of version_t;

  entries: array[entry_t] of entry_r;
  ways: array[way_t] of way_r;
  writebacks: array[slot_t] of writeback_r;

  commands: array[command_t] of command_r;
  command_count: command_count_t;
  beats: array[command_t] of beats_r;
  beat_count: command_count_t;
  tracked: array[tracked_t] of tracked_r;
  tracked_count: tracked_count_t;

  dram_data: array[burst_t] of version_t;
  dram_check: array[burst_t] of version_t;

  copy: copy_t;
  offered: boolean;
  queued: boolean;
  copy_phase: copy_phase_t;
  copy_pointer: 0..2;
  copy_barrier: count_t;
  copy_stamp: stamp_t;
  copy_captured: boolean;
  copy_word: version_t;
  copy_value: version_t;

-- address map

function line_of(b: burst_t): line_t;
begin
  if b < 4 then return b / 2; else return 2; endif;
end;

function word_of(b: burst_t): word_t;
begin
  if b < 4 then return b % 2; else return 0; endif;
end;

function has_word(l: line_t; w: word_t): boolean;
begin
  return l < 2 | w = 0;
end;

function burst_at(l: line_t; w: word_t): burst_t;
begin
  if l < 2 then return 2 * l + w; else return 4; endif;
end;

-- cache state

function present(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = l & ways[w].fill = PRESENT end;
end;

function way_of(l: line_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = l then return w; endif;
  end;
  error "line not in the cache";
end;

function holds(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = l end;
end;

function pending_read(l: line_t): boolean;
begin
  return (exists r: request_t do
            r <= accepted & !requests[r].write & requests[r].stage != DONE
            & !requests[r].captured & line_of(requests[r].target) = l
          end)
         | (copy_phase = COPY_READING & !copy_captured & l = 0);
end;

function pinned(w: way_t): boolean;
begin
  if !ways[w].valid then return false; endif;
  return ways[w].fill != PRESENT | ways[w].victim
         | pending_read(ways[w].tag)
         | (exists e: entry_t do entries[e].used & line_of(entries[e].burst) = ways[w].tag end);
end;

function free_slots(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: slot_t do
    if writebacks[s].state = FREE then n := n + 1; endif;
  end;
  return n;
end;

function free_slot(): slot_t;
begin
  for s: slot_t do
    if writebacks[s].state = FREE then return s; endif;
  end;
  error "write-back buffer overflow";
end;

function buffered(l: line_t): boolean;
begin
  return exists s: slot_t do writebacks[s].state != FREE & writebacks[s].line = l end;
end;

-- a miss takes way v, and a dirty victim goes to the write-back buffer first
function can_place(l: line_t; v: way_t): boolean;
begin
  if holds(l) then return way_of(l) = v; endif;
  if pinned(v) then return false; endif;
  if ways[v].valid & ways[v].dirty then return free_slots() > 0; endif;
  return true;
end;

procedure place(l: line_t; v: way_t);
var s: slot_t;
begin
  if holds(l) then return; endif;
  if ways[v].valid & ways[v].dirty then
    s := free_slot();
    writebacks[s].state := READING;
    writebacks[s].line := ways[v].tag;
    writebacks[s].way := v;
    writebacks[s].victim := true;
    ways[v].victim := true;
  else
    undefine ways[v].words;
    ways[v].victim := false;
  endif;
  ways[v].valid := true;
  ways[v].tag := l;
  ways[v].dirty := false;
  ways[v].fill := NEED_FILL;
end;

function can_place_two(l0: line_t; v0: way_t; l1: line_t; v1: way_t): boolean;
begin
  if v0 = v1 then return false; endif;
  if !can_place(l0, v0) | !can_place(l1, v1) then return false; endif;
  return !(!holds(l0) & ways[v0].valid & ways[v0].dirty & !holds(l1) & ways[v1].valid & ways[v1].dirty)
         | free_slots() = 2;
end;

procedure reserve(b: burst_t; full: boolean; prev: version_t);
begin
  for e: entry_t do
    if !entries[e].used then
      entries[e].used := true;
      entries[e].burst := b;
      entries[e].full := full;
      entries[e].prev := prev;
      entries[e].ready := false;
      entries[e].stamp := stamp;
      return;
    endif;
  end;
  error "update queue overflow";
end;

-- queues to and from the PHY

procedure issue(write: boolean; check: boolean; a: burst_t);
begin
  assert command_count < COMMANDS "command queue overflow";
  commands[command_count].write := write;
  commands[command_count].check := check;
  commands[command_count].address := a;
  command_count := command_count + 1;
end;

procedure send_data(a: burst_t; full: boolean; value: version_t; prev: version_t);
begin
  assert beat_count < COMMANDS "write beat overflow";
  beats[beat_count].check := false;
  beats[beat_count].address := a;
  beats[beat_count].full := full;
  beats[beat_count].value := value;
  beats[beat_count].prev := prev;
  beat_count := beat_count + 1;
end;

procedure track(kind: kind_t; check: boolean; a: burst_t);
begin
  assert tracked_count < TRACKED "read tracker overflow";
  tracked[tracked_count].kind := kind;
  tracked[tracked_count].check := check;
  tracked[tracked_count].address := a;
  tracked[tracked_count].arrived := false;
  tracked_count := tracked_count + 1;
end;

procedure untrack(i: tracked_t);
begin
  for j: tracked_t do
    if j >= i & j + 1 < tracked_count then tracked[j] := tracked[j + 1]; endif;
  end;
  tracked_count := tracked_count - 1;
  undefine tracked[tracked_count];
end;

function older_entry(b: burst_t; s: stamp_t): boolean;
begin
  return exists e: entry_t do entries[e].used & entries[e].burst = b & entries[e].stamp < s end;
end;

function issued_before(n: count_t): boolean;
begin
  return forall r: request_t do r > n | requests[r].stage != ACCEPTED end;
end;

function head(r: request_t): boolean;
begin
  return r <= accepted & requests[r].stage = ACCEPTED & issued_before(r - 1);
end;

startstate
begin
  accepted := 0;
  stamp := 0;
  undefine requests;
  for b: burst_t do
    reference[b] := 0;
    dram_data[b] := 0;
    dram_check[b] := 0;
  end;
  for b := 2 to 3 do
    dram_data[b] := BAD;
    dram_check[b] := BAD;
  end;
  undefine entries;
  for e: entry_t do entries[e].used := false; end;

  -- line T starts clean in way 0
  undefine ways;
  ways[0].valid := true;
  ways[0].tag := 2;
  ways[0].dirty := false;
  ways[0].fill := PRESENT;
  ways[0].victim := false;
  ways[0].words[0] := 0;
  ways[0].words[1] := 0;
  ways[1].valid := false;
  undefine writebacks;
  for s: slot_t do writebacks[s].state := FREE; end;

  undefine commands;
  command_count := 0;
  undefine beats;
  beat_count := 0;
  undefine tracked;
  tracked_count := 0;

  copy := NONE;
  offered := false;
  queued := false;
  copy_phase := BETWEEN;
  copy_pointer := 0;
  undefine copy_barrier;
  undefine copy_stamp;
  copy_captured := false;
  undefine copy_word;
  undefine copy_value;
end;

-- scheduler request and lookup

function target_of(b: burst_t; kind: 0..2): burst_t;
begin
  if b < 2 & (copy = RETIRED | copy = ACTIVE & kind = 0 & b < copy_pointer) then
    return b + 2;
  endif;
  return b;
end;

function both_of(b: burst_t; kind: 0..2): boolean;
begin
  return b < 2 & copy = ACTIVE & kind != 0;
end;

-- the pointer is sampled at the lookup, which also decides the row
ruleset b: burst_t; kind: 0..2; v0: way_t; v1: way_t do
  rule "accept request"
    accepted < REQUESTS & b != 2 & b != 3
    & (both_of(b, kind) -> can_place_two(0, v0, 1, v1))
    & (!both_of(b, kind) -> can_place(line_of(target_of(b, kind)), v0) & v1 = 0)
  ==>
  var r: request_t;
  begin
    accepted := accepted + 1;
    stamp := stamp + 1;
    r := accepted;
    requests[r].stage := ACCEPTED;
    requests[r].write := kind != 0;
    requests[r].full := kind = 1;
    requests[r].burst := b;
    requests[r].target := target_of(b, kind);
    requests[r].both := both_of(b, kind);
    requests[r].listed := b < 2 & copy != NONE;
    requests[r].stamp := stamp;
    requests[r].value := reference[b];
    requests[r].beats := false;
    undefine requests[r].word;

    if requests[r].both then
      place(0, v0);
      place(1, v1);
    else
      place(line_of(requests[r].target), v0);
    endif;

    if kind = 0 then
      requests[r].captured := false;
    else
      requests[r].captured := true;
      reserve(requests[r].target, kind = 1, reference[b]);
      if requests[r].both then
        reserve(b + 2, kind = 1, reference[b]);
      endif;
      reference[b] := r;
    endif;
  end;
end;

ruleset r: request_t do
  rule "write beats arrive"
    r <= accepted & requests[r].write & !requests[r].beats
    & forall q: request_t do q < r & requests[q].write -> requests[q].beats end
  ==>
  begin
    requests[r].beats := true;
    for e: entry_t do
      if entries[e].used & entries[e].stamp = requests[r].stamp then
        entries[e].ready := true;
        entries[e].value := r;
      endif;
    end;

    -- variant 2 sends the beats as they arrive
    if BROKEN = 2 then
      send_data(requests[r].target, requests[r].full, r, requests[r].value);
      if requests[r].both then
        send_data(requests[r].target + 2, requests[r].full, r, requests[r].value);
      endif;
    endif;
  end;

  rule "issue read"
    head(r) & !requests[r].write
    & !older_entry(requests[r].target, requests[r].stamp)
  ==>
  begin
    issue(false, false, requests[r].target);
    track(DATA, false, requests[r].target);
    tracked[tracked_count - 1].request := r;
    requests[r].stage := ISSUED;
    if present(line_of(requests[r].target)) then
      requests[r].captured := true;
      requests[r].word := ways[way_of(line_of(requests[r].target))].words[word_of(requests[r].target)];
    endif;
  end;

  rule "issue write"
    head(r) & requests[r].write & requests[r].beats
    & !(requests[r].both & copy = ACTIVE & copy_phase != BETWEEN & copy_pointer = requests[r].burst)
  ==>
  begin
    issue(true, false, requests[r].target);
    if BROKEN != 2 then
      send_data(requests[r].target, requests[r].full, r, requests[r].value);
    endif;
    if requests[r].both then
      issue(true, false, requests[r].target + 2);
      if BROKEN != 2 then
        send_data(requests[r].target + 2, requests[r].full, r, requests[r].value);
      endif;
    endif;
    requests[r].stage := DONE;
  end;
end;

-- check-word updates

ruleset e: entry_t do
  rule "apply update"
    entries[e].used & entries[e].ready & present(line_of(entries[e].burst))
    & !older_entry(entries[e].burst, entries[e].stamp)
    & !(exists r: request_t do
          r <= accepted & !requests[r].write & requests[r].stage != DONE & !requests[r].captured
          & line_of(requests[r].target) = line_of(entries[e].burst) & requests[r].stamp < entries[e].stamp
        end)
    & !(copy_phase = COPY_READING & !copy_captured & line_of(entries[e].burst) = 0 & copy_stamp < entries[e].stamp)
  ==>
  var w: way_t;
  begin
    w := way_of(line_of(entries[e].burst));
    if entries[e].full then
      ways[w].words[word_of(entries[e].burst)] := entries[e].value;
    elsif ways[w].words[word_of(entries[e].burst)] = entries[e].prev then
      ways[w].words[word_of(entries[e].burst)] := entries[e].value;
    else
      ways[w].words[word_of(entries[e].burst)] := BAD;
    endif;
    ways[w].dirty := true;
    undefine entries[e];
    entries[e].used := false;
  end;
end;

-- write-back buffer and fills

ruleset s: slot_t do
  rule "read victim"
    writebacks[s].state = READING
  ==>
  var w: way_t;
  begin
    w := writebacks[s].way;
    assert ways[w].victim "victim read of a way without a victim";
    writebacks[s].words := ways[w].words;
    writebacks[s].state := FULL;
    ways[w].victim := false;
    undefine ways[w].words;
  end;

  rule "issue write-back"
    writebacks[s].state = FULL
  ==>
  begin
    issue(true, true, writebacks[s].line);
    assert beat_count < COMMANDS "write beat overflow";
    beats[beat_count].check := true;
    beats[beat_count].address := writebacks[s].line;
    beats[beat_count].words := writebacks[s].words;
    beat_count := beat_count + 1;
    undefine writebacks[s];
    writebacks[s].state := FREE;
  end;
end;

ruleset w: way_t do
  rule "issue fill"
    ways[w].valid & ways[w].fill = NEED_FILL & !ways[w].victim
    & !(exists s: slot_t do writebacks[s].state != FREE & writebacks[s].victim & writebacks[s].way = w end)
    & (BROKEN = 1 | !buffered(ways[w].tag))
  ==>
  begin
    issue(false, true, ways[w].tag);
    track(FILL, true, ways[w].tag);
    tracked[tracked_count - 1].way := w;
    ways[w].fill := FILLING;
  end;
end;

-- dram and phy, in issue order

rule "execute command"
  command_count > 0
==>
var c: command_r;
    i: tracked_count_t;
    w: way_t;
    l: line_t;
begin
  c := commands[0];
  for j: command_t do
    if j + 1 < command_count then commands[j] := commands[j + 1]; endif;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];

  if c.write then
    assert beat_count > 0 "write command without beats";
    assert beats[0].check = c.check & beats[0].address = c.address "write beats paired with the wrong command";
    if c.check then
      for k: word_t do
        if has_word(c.address, k) then dram_check[burst_at(c.address, k)] := beats[0].words[k]; endif;
      end;
    elsif beats[0].full | dram_data[c.address] = beats[0].prev then
      dram_data[c.address] := beats[0].value;
    else
      dram_data[c.address] := BAD;
    endif;
    for j: command_t do
      if j + 1 < beat_count then beats[j] := beats[j + 1]; endif;
    end;
    beat_count := beat_count - 1;
    undefine beats[beat_count];
  else
    i := 0;
    while i < tracked_count & tracked[i].arrived do i := i + 1; end;
    assert i < tracked_count "read data with no tracker entry";
    assert tracked[i].check = c.check & tracked[i].address = c.address "read data matched to the wrong tracker entry";
    if c.check then
      l := c.address;
      assert !buffered(l)
             & !(exists j: command_t do
                   j < command_count & commands[j].write & commands[j].check & commands[j].address = l
                 end) "fill overtakes the write-back of its line";
      w := tracked[i].way;
      assert ways[w].valid & ways[w].tag = l & ways[w].fill = FILLING & !ways[w].victim "fill data for a way that does not expect it";
      for k: word_t do
        if has_word(l, k) then ways[w].words[k] := dram_check[burst_at(l, k)]; else ways[w].words[k] := 0; endif;
      end;
      ways[w].fill := PRESENT;
      for r: request_t do
        if r <= accepted & !requests[r].write & requests[r].stage = ISSUED & !requests[r].captured
           & line_of(requests[r].target) = l then
          requests[r].captured := true;
          requests[r].word := ways[w].words[word_of(requests[r].target)];
        endif;
      end;
      if copy_phase = COPY_READING & !copy_captured & l = 0 then
        copy_captured := true;
        copy_word := ways[w].words[copy_pointer];
      endif;
      untrack(i);
    else
      tracked[i].arrived := true;
      tracked[i].value := dram_data[c.address];
    endif;
  endif;
end;

-- retirement queue of row R, which has a stuck bit in every burst

procedure take();
begin
  if copy != NONE & BROKEN != 4 then return; endif;
  assert copy = NONE "row retired twice";
  copy := ACTIVE;
  copy_barrier := accepted;
end;

procedure offer();
begin
  if queued then return; endif;
  if copy = ACTIVE then
    queued := true;
  else
    take();
  endif;
end;

-- hold buffer, in phy order

rule "return read data"
  tracked_count > 0 & tracked[0].arrived & tracked[0].kind = DATA
  & requests[tracked[0].request].captured
==>
var r: request_t;
begin
  r := tracked[0].request;
  assert requests[r].stage = ISSUED "read data for a request that is not waiting";
  assert requests[r].word = tracked[0].value "read decoded with the check word of another version";
  assert tracked[0].value = requests[r].value "read returns the wrong version";

  -- a read of a row that hit the table is not counted
  if requests[r].target < 2 & (BROKEN = 4 | !requests[r].listed) then
    offer();
  endif;

  requests[r].stage := DONE;
  undefine requests[r].word;
  untrack(0);
end;

rule "decode copy data"
  tracked_count > 0 & tracked[0].arrived & tracked[0].kind = COPY & copy_captured
==>
begin
  assert copy_phase = COPY_READING "copy data that the engine does not expect";
  assert copy_word = tracked[0].value & tracked[0].value != BAD "copy read decoded with the check word of another version";
  copy_value := tracked[0].value;
  copy_phase := READ_BACK;
  copy_captured := false;
  undefine copy_word;
  untrack(0);
end;

-- copy engine

rule "offer row from software"
  !offered
==>
begin
  offered := true;
  offer();
end;

rule "take queued row"
  queued & copy != ACTIVE
==>
begin
  queued := false;
  take();
end;

ruleset v0: way_t; v1: way_t do
  rule "issue copy read"
    copy = ACTIVE & copy_phase = BETWEEN & issued_before(copy_barrier)
    & !older_entry(copy_pointer, STAMPS)
    & (BROKEN = 3 | !(exists r: request_t do
                        r <= accepted & requests[r].stage = ACCEPTED & requests[r].write
                        & requests[r].both & requests[r].burst = copy_pointer
                      end))
    & can_place_two(0, v0, 1, v1)
  ==>
  begin
    stamp := stamp + 1;
    copy_stamp := stamp;
    place(0, v0);
    place(1, v1);
    reserve(copy_pointer + 2, true, 0);
    issue(false, false, copy_pointer);
    track(COPY, false, copy_pointer);
    copy_phase := COPY_READING;
    if present(0) then
      copy_captured := true;
      copy_word := ways[way_of(0)].words[copy_pointer];
    endif;
  end;
end;

rule "issue copy write"
  copy = ACTIVE & copy_phase = READ_BACK
==>
begin
  issue(true, false, copy_pointer + 2);
  send_data(copy_pointer + 2, true, copy_value, 0);
  for e: entry_t do
    if entries[e].used & entries[e].stamp = copy_stamp then
      entries[e].ready := true;
      entries[e].value := copy_value;
    endif;
  end;
  undefine copy_value;
  undefine copy_stamp;
  copy_phase := BETWEEN;
  if copy_pointer = 1 then
    copy := RETIRED;
    copy_pointer := 0;
  else
    copy_pointer := copy_pointer + 1;
  endif;
end;

-- flush at the end of the run

function quiet(): boolean;
begin
  return accepted = REQUESTS & copy != ACTIVE & !queued
         & (forall r: request_t do requests[r].stage = DONE end)
         & (forall e: entry_t do !entries[e].used end)
         & free_slots() = 2 & command_count = 0 & tracked_count = 0
         & (forall w: way_t do !ways[w].valid | ways[w].fill = PRESENT end);
end;

ruleset w: way_t do
  rule "flush line"
    quiet() & ways[w].valid & ways[w].dirty
  ==>
  begin
    writebacks[0].state := FULL;
    writebacks[0].line := ways[w].tag;
    writebacks[0].way := w;
    writebacks[0].victim := false;
    writebacks[0].words := ways[w].words;
    ways[w].dirty := false;
  end;
end;

function finished(): boolean;
begin
  return quiet() & forall w: way_t do !ways[w].valid | !ways[w].dirty end;
end;

rule "finished"
  finished()
==>
begin
end;

-- properties

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    v != w & ways[v].valid & ways[w].valid -> ways[v].tag != ways[w].tag
  end end;

invariant "an evicted line has one owner"
  forall s: slot_t do
    writebacks[s].state != FREE & writebacks[s].victim -> !present(writebacks[s].line)
  end;

invariant "a line in use stays in the cache"
  (forall r: request_t do
     r <= accepted & !requests[r].write & requests[r].stage != DONE & !requests[r].captured
     -> holds(line_of(requests[r].target))
   end)
  & (forall e: entry_t do entries[e].used -> holds(line_of(entries[e].burst)) end)
  & (copy_phase = COPY_READING & !copy_captured -> holds(0));

invariant "dram check bytes match dram data"
  finished() -> forall b: burst_t do dram_check[b] = dram_data[b] end;

invariant "dram holds the last write"
  finished() -> forall b: burst_t do
    b != 2 & b != 3 ->
      (b < 2 & copy = RETIRED -> dram_data[b + 2] = reference[b])
      & ((b >= 2 | copy != RETIRED) -> dram_data[b] = reference[b])
  end;

-- scenarios that must be reached

cover "fill held behind the write-back of its line"
  exists w: way_t do ways[w].valid & ways[w].fill = NEED_FILL & buffered(ways[w].tag) end;

cover "read waits for the check bytes of an older write"
  exists r: request_t do head(r) & !requests[r].write & older_entry(requests[r].target, requests[r].stamp) end;

cover "read follows the copy pointer to the spare row"
  exists r: request_t do
    r <= accepted & !requests[r].write & requests[r].stage = ISSUED & copy = ACTIVE & requests[r].target >= 2 & requests[r].target < 4
  end;

cover "write of the burst being copied waits for the copy write"
  exists r: request_t do
    head(r) & requests[r].write & requests[r].both & copy = ACTIVE & copy_phase != BETWEEN & copy_pointer = requests[r].burst
  end;

cover "copy read waits for an unissued write of its burst"
  copy = ACTIVE & copy_phase = BETWEEN
  & exists r: request_t do
      r <= accepted & requests[r].stage = ACCEPTED & requests[r].write & requests[r].both & requests[r].burst = copy_pointer
    end;

cover "a row that already has an entry is refused"
  queued & copy = RETIRED;
