-- bursts: 0 A.0, 1 A.1, 2 R.0, 3 S.0
-- check lines: 0 A, 1 row R, 2 spare row S, all in one set of two ways
-- a data or check value is the number of the write that produced it, 0 at start, BAD in S until its copy write
-- one rule is one clock cycle, with the request, the write beats and the phy as inputs
-- the scheduler reads and writes A and R, and S is reached only by the copy of R and by requests sent to it
-- R is retired by a table write after its copy write, or from the start in the second start state
-- left out:
-- the indirection table's latency and the copy's drain count, so a retired row is seen at cycle 2 at once
--   and the copy stays active for one cycle after the retire
-- the copy's later bursts. Their copy reads need cycle 1, so the retire waits for a cycle in which one could
--   pass it, and the scheduler sends nothing between the copy write and the retire
-- a queue at cycle 3 deeper than one request, and a second copy
-- the copy entry's place in update order at its own lookup. The model orders it with its copy read, which
--   takes the next request slot after the copy entry, so that at most the request already in cycle 1 passes
--   between them
-- an update queue as deep as the design's. With three entries, the copy entry and two held writes fill it,
--   so variant 6 lets only a read past the bubble

const
  BROKEN: 0;      -- 1 update entry made when the check bytes are encoded, 2 victim and tag write at cycle 3, 3 read waits on every entry of its word, 4 late read never evicts its own first line, 5 retargeted write never evicts its own first line, 6 read at cycle 1 goes ahead behind a write at cycle 2 during a copy
  REQUESTS: 4;
  BAD: REQUESTS + 1;
  ENTRIES: 3;
  COMMANDS: 2 * REQUESTS + 6;
  TRACKED: REQUESTS + 2;
  ROW: 2;
  SPARE: 3;

type
  burst_t: 0..3;
  line_t: 0..2;
  word_t: 0..1;
  way_t: 0..1;
  version_t: 0..BAD;
  id_t: 0..REQUESTS;
  request_t: 1..REQUESTS;
  entry_t: 0..ENTRIES-1;
  command_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  tracked_t: 0..TRACKED-1;
  tracked_count_t: 0..TRACKED;

  stage_t: enum {CYCLE1, CYCLE2, CYCLE3, ISSUED, DONE};
  row_t: enum {OWN_ROW, COPY_MATCH, RETIRED_ROW, SPARE_ROW, BOTH_ROWS};
  request_r: record
    stage: stage_t;
    write: boolean;
    burst: burst_t;
    row: row_t;
    value: version_t;
    beats: boolean;
    encoded: boolean;
    miss: boolean;
    captured: boolean;
    word: version_t;
  end;

  -- writer 0 is the copy engine
  entry_r: record
    used: boolean;
    writer: id_t;
    burst: burst_t;
    hold: boolean;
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
    words: array[word_t] of version_t;
  end;

  command_r: record
    valid: boolean;
    write: boolean;
    check: boolean;
    address: burst_t;
  end;

  beats_r: record
    check: boolean;
    address: burst_t;
    value: version_t;
    words: array[word_t] of version_t;
  end;

  tracked_r: record
    fill: boolean;
    request: request_t;
    way: way_t;
    address: burst_t;
    arrived: boolean;
    value: version_t;
  end;

  copy_t: enum {COPY_IDLE, COPY_ENTRY, COPY_READ, COPY_WAIT, COPY_WRITE, COPY_DONE, COPY_DRAIN, COPY_RETIRED};

var
  accepted: id_t;
  requests: array[request_t] of request_r;
  reference: array[burst_t] of version_t;

  entries: array[entry_t] of entry_r;
  ways: array[way_t] of way_r;
  lru: way_t;
  writeback: writeback_r;

  command: command_r;
  commands: array[command_t] of command_r;
  command_count: command_count_t;
  beats: array[command_t] of beats_r;
  beat_count: command_count_t;
  tracked: array[tracked_t] of tracked_r;
  tracked_count: tracked_count_t;

  dram_data: array[burst_t] of version_t;
  dram_check: array[burst_t] of version_t;

  copy: copy_t;
  pointer: 0..1;
  copier: id_t;
  copy_value: version_t;
  retired: boolean;

-- address map

function line_of(b: burst_t): line_t;
begin
  if b < 2 then return 0; else return b - 1; endif;
end;

function word_of(b: burst_t): word_t;
begin
  if b < 2 then return b; else return 0; endif;
end;

function has_word(l: line_t; w: word_t): boolean;
begin
  return l = 0 | w = 0;
end;

function burst_at(l: line_t; w: word_t): burst_t;
begin
  if l = 0 then return w; else return l + 1; endif;
end;

-- tables

function copy_active(): boolean;
begin
  return copy != COPY_IDLE & copy != COPY_RETIRED;
end;

function at(s: stage_t): id_t;
begin
  for r: request_t do
    if r <= accepted then
      if requests[r].stage = s then return r; endif;
    endif;
  end;
  return 0;
end;

function holds(l: line_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].tag = l end;
end;

function way_of(l: line_t): way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].tag = l then return w; endif;
  end;
  error "line not in the cache";
end;

function present(l: line_t): boolean;
begin
  return holds(l) & ways[way_of(l)].fill = PRESENT;
end;

-- a read that went to the spare row reads, pins and captures there
function target(r: request_t): burst_t;
begin
  if requests[r].row = SPARE_ROW then return SPARE; else return requests[r].burst; endif;
end;

function uncaptured(r: request_t): boolean;
begin
  return r <= accepted & !requests[r].write & requests[r].stage != CYCLE1
         & requests[r].stage != DONE & !requests[r].captured;
end;

function allocated(r: request_t): boolean;
begin
  return !(BROKEN = 2 & requests[r].stage = CYCLE2 & requests[r].miss);
end;

function unencoded(r: request_t; l: line_t): boolean;
begin
  return BROKEN = 1 & r <= accepted & requests[r].write & requests[r].stage != CYCLE1
         & !requests[r].encoded & line_of(requests[r].burst) = l;
end;

function queued(l: line_t; skip: id_t): boolean;
begin
  return exists e: entry_t do
    entries[e].used & line_of(entries[e].burst) = l & (skip = 0 | entries[e].writer != skip)
  end;
end;

-- only requests past cycle 1 pin a line
function pinned_besides(w: way_t; skip: id_t): boolean;
begin
  if !ways[w].valid then return false; endif;
  return ways[w].fill != PRESENT | ways[w].victim | queued(ways[w].tag, skip)
         | exists r: request_t do
             r != skip & (uncaptured(r) & line_of(target(r)) = ways[w].tag | unencoded(r, ways[w].tag))
           end;
end;

function pinned(w: way_t): boolean;
begin
  return pinned_besides(w, 0);
end;

-- the first line of late request r, held by no pin or entry but its own
function own_pin(w: way_t; r: request_t): boolean;
begin
  return ways[w].valid & ways[w].tag = line_of(requests[r].burst) & !pinned_besides(w, r);
end;

-- a late read or retargeted write may evict its own first line when nothing else holds it, since waiting
-- would stop the queue
function blocked(w: way_t; late: id_t): boolean;
begin
  if !pinned(w) then return false; endif;
  if late = 0 then return true; endif;
  if requests[late].write & BROKEN = 5 | !requests[late].write & BROKEN = 4 then return true; endif;
  return !own_pin(w, late);
end;

-- an invalid way first, else the lru way, else the other one
function victim_ready(late: id_t): boolean;
begin
  return exists w: way_t do !ways[w].valid | !blocked(w, late) end;
end;

function victim(late: id_t): way_t;
begin
  for w: way_t do
    if !ways[w].valid then return w; endif;
  end;
  if !blocked(lru, late) then return lru; endif;
  return 1 - lru;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do !entries[e].used end;
end;

-- the copy entry takes the place of its copy read in update order
function position(e: entry_t): 0..REQUESTS + 1;
begin
  if entries[e].writer != 0 then return entries[e].writer; endif;
  if copier != 0 then return copier; endif;
  return REQUESTS + 1;
end;

function older_entry(b: burst_t; r: request_t): boolean;
begin
  return exists e: entry_t do
    entries[e].used & entries[e].burst = b & (BROKEN = 3 | position(e) < r)
  end;
end;

function word_arrived(e: entry_t): boolean;
begin
  if entries[e].writer = 0 then return copy = COPY_WRITE | pointer = 1; endif;
  return requests[entries[e].writer].beats;
end;

function fill_ready(w: way_t): boolean;
begin
  return ways[w].valid & ways[w].fill = NEED_FILL & !ways[w].victim
         & (writeback.state = FREE | writeback.line != ways[w].tag & writeback.way != w);
end;

function allocate_ready(late: id_t): boolean;
begin
  if !victim_ready(late) then return false; endif;
  return !(ways[victim(late)].valid & ways[victim(late)].dirty) | writeback.state = FREE;
end;

-- cycle 1 lookup can go ahead
function lookup_ready(r: request_t): boolean;
var l: line_t;
begin
  l := line_of(requests[r].burst);
  if BROKEN != 1 & requests[r].write & !free_entry() then return false; endif;
  if BROKEN = 2 | holds(l) then return true; endif;
  return allocate_ready(0);
end;

-- a matched read at cycle 3 goes to the spare once the pointer has passed its burst, a matched write always,
-- and a request of the retired row or of a copy that has ended since cycle 2 always
function late(r: id_t): boolean;
begin
  if r = 0 then return false; endif;
  if requests[r].stage != CYCLE3 then return false; endif;
  if requests[r].row = RETIRED_ROW then return true; endif;
  return requests[r].row = COPY_MATCH & (requests[r].write | pointer = 1 | !copy_active());
end;

-- a write of the row under copy goes to both rows, one of the retired row to the spare alone
function twin(r: request_t): boolean;
begin
  return requests[r].write & requests[r].row = COPY_MATCH & copy_active();
end;

-- second lookup, by the spare's line; a twin write takes a second entry there, a retargeted write moves its own
function late_ready(r: request_t): boolean;
begin
  if twin(r) & !free_entry() then return false; endif;
  if holds(line_of(SPARE)) then return true; endif;
  if twin(r) then return allocate_ready(0); endif;
  return allocate_ready(r);
end;

function copy_ready(): boolean;
begin
  return free_entry() & (holds(line_of(SPARE)) | allocate_ready(0));
end;

-- a write of the burst under copy that came after the copy read waits for the copy write
function wait_copy(r: request_t): boolean;
begin
  return requests[r].write & requests[r].row = COPY_MATCH & copier != 0 & copier < r & pointer = 0;
end;

-- a copy that has started keeps one request slot for its copy read
function slots(): 0..REQUESTS;
begin
  if copy = COPY_ENTRY | copy = COPY_READ then return REQUESTS - accepted - 1; endif;
  return REQUESTS - accepted;
end;

procedure allocate(l: line_t; v: way_t; late: id_t);
begin
  assert !blocked(v, late) "a pinned line is chosen as a victim";
  if ways[v].valid & ways[v].dirty then
    assert writeback.state = FREE "write-back buffer overflow";
    writeback.state := READING;
    writeback.line := ways[v].tag;
    writeback.way := v;
    ways[v].victim := true;
  else
    ways[v].victim := false;
    undefine ways[v].words;
  endif;
  ways[v].valid := true;
  ways[v].tag := l;
  ways[v].dirty := false;
  ways[v].fill := NEED_FILL;
  lru := 1 - v;
end;

procedure reserve(r: id_t; b: burst_t);
begin
  for e: entry_t do
    if !entries[e].used then
      entries[e].used := true;
      entries[e].writer := r;
      entries[e].burst := b;
      entries[e].hold := false;
      return;
    endif;
  end;
  error "update queue overflow";
end;

function apply_ready(e: entry_t): boolean;
var l: line_t;
begin
  if !entries[e].used then return false; endif;
  if entries[e].hold then return false; endif;

  -- a write's check bytes reach its entry after cycle 2, when the hold is set
  if entries[e].writer != 0 then
    if requests[entries[e].writer].stage = CYCLE2 then return false; endif;
  endif;
  l := line_of(entries[e].burst);
  return word_arrived(e) & present(l)
         & !(exists f: entry_t do
               entries[f].used & entries[f].burst = entries[e].burst & position(f) < position(e)
             end)
         & !(exists r: request_t do
               uncaptured(r) & r < position(e) & line_of(target(r)) = l
             end);
end;

function finished(): boolean;
begin
  return accepted = REQUESTS
         & (forall r: request_t do requests[r].stage = DONE end)
         & (forall e: entry_t do !entries[e].used end)
         & writeback.state = FREE & !command.valid & command_count = 0 & tracked_count = 0
         & (forall w: way_t do !ways[w].valid | ways[w].fill = PRESENT end)
         & (copy = COPY_IDLE | copy = COPY_DONE | copy = COPY_RETIRED);
end;

-- the spare burst holds no valid data until its copy write
function expected(b: burst_t): version_t;
begin
  if b != SPARE then return reference[b]; endif;
  if pointer = 1 then return reference[ROW]; endif;
  return BAD;
end;

-- a done request keeps only what its entries and write beats still need
procedure complete(r: request_t);
begin
  requests[r].stage := DONE;
  undefine requests[r].row;
  undefine requests[r].value;
  undefine requests[r].captured;
  undefine requests[r].word;
  if BROKEN != 1 then undefine requests[r].burst; endif;
end;

procedure push_command(write: boolean; check: boolean; a: burst_t);
begin
  command.valid := true;
  command.write := write;
  command.check := check;
  command.address := a;
end;

procedure track(fill: boolean; a: burst_t);
begin
  assert tracked_count < TRACKED "read tracker overflow";
  tracked[tracked_count].fill := fill;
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

-- fill data goes to its way, and reads of the line that wait for it capture
procedure fill(i: tracked_t);
var l: line_t;
    w: way_t;
begin
  l := tracked[i].address;
  w := tracked[i].way;
  assert writeback.state = FREE | writeback.line != l "fill overtakes the write-back of its line";
  assert !(exists j: command_t do
             j < command_count & commands[j].write & commands[j].check & commands[j].address = l
           end) "fill overtakes the write-back of its line";
  assert ways[w].valid & ways[w].tag = l & ways[w].fill = FILLING & !ways[w].victim "fill data for a way that does not expect it";
  for k: word_t do
    if has_word(l, k) then ways[w].words[k] := dram_check[burst_at(l, k)]; else ways[w].words[k] := 0; endif;
  end;
  ways[w].fill := PRESENT;
  for r: request_t do
    if r <= accepted then
      if requests[r].stage = ISSUED & !requests[r].captured & line_of(target(r)) = l then
        requests[r].captured := true;
        requests[r].word := ways[w].words[word_of(target(r))];
      endif;
    endif;
  end;
  untrack(i);
end;

procedure restart();
begin
  accepted := 0;
  undefine requests;
  for b: burst_t do
    reference[b] := 0;
    dram_data[b] := 0;
    dram_check[b] := 0;
  end;
  undefine reference[SPARE];
  dram_data[SPARE] := BAD;
  dram_check[SPARE] := BAD;
  undefine entries;
  for e: entry_t do entries[e].used := false; end;
  undefine ways;
  for w: way_t do ways[w].valid := false; end;
  lru := 0;
  undefine writeback;
  writeback.state := FREE;
  undefine command;
  command.valid := false;
  undefine commands;
  command_count := 0;
  undefine beats;
  beat_count := 0;
  undefine tracked;
  tracked_count := 0;
  copy := COPY_IDLE;
  pointer := 0;
  copier := 0;
  undefine copy_value;
  retired := false;
end;

startstate "row in use"
begin
  restart();
end;

startstate "row retired"
begin
  restart();
  dram_data[SPARE] := 0;
  dram_check[SPARE] := 0;
  pointer := 1;
  copy := COPY_RETIRED;
  retired := true;
end;

-- input 0 is no request, 1 to 3 a read of burst input - 1, 4 to 6 a write of burst input - 4, 7 a table write
-- in a stolen request cycle, which starts the copy, or retires the row after its copy write
-- ready is the phy's command-port ready; low, the command register holds its command
ruleset input: 0..7; beat: boolean; phy: boolean; ready: boolean do
  rule "clock"
    (input = 0 & copy != COPY_DONE | input < 7 & slots() > 0 & copy != COPY_DONE
     | input = 7 & (copy = COPY_IDLE & accepted < REQUESTS | copy = COPY_DONE))
    & (ready | command.valid)
    & (!beat | exists r: request_t do
                 r <= accepted & requests[r].write
                 & (!requests[r].beats | BROKEN = 1 & !requests[r].encoded & requests[r].stage != CYCLE1 & free_entry())
               end)
    & (!phy | command_count > 0)
  ==>
  var
    r1: id_t;
    r2: id_t;
    r3: id_t;
    grant: 0..4;
    port_free: boolean;
    fill_way: way_t;
    late3: boolean;
    twin3: boolean;
    moves3: boolean;
    moves2: boolean;
    moves1: boolean;
    open1: boolean;
    bubble: boolean;
    retire: boolean;
    copy_lookup: boolean;
    copy_enters: boolean;
    capture: boolean;
    filling: boolean;
    apply: boolean;
    apply_entry: entry_t;
    leave: boolean;
    hit: boolean;
    spare_hit: boolean;
    victim_way: way_t;
    late_way: way_t;
    head: command_r;
    i: tracked_count_t;
    w: way_t;
    l: line_t;
    n: request_t;
  begin
    r1 := 0;
    r2 := 0;
    r3 := 0;
    for r: request_t do
      if r <= accepted then
        switch requests[r].stage
          case CYCLE1: r1 := r;
          case CYCLE2: r2 := r;
          case CYCLE3: r3 := r;
        endswitch;
      endif;
    end;
    late3 := late(r3);
    twin3 := late3 & twin(r3);

    -- cycle 3 hazards and arbitration: write-back, then fill, then copy write, then the request
    grant := 0;
    undefine fill_way;
    port_free := !command.valid | ready;
    if port_free & writeback.state = FULL then
      grant := 1;
    elsif port_free then
      for v: way_t do
        if grant = 0 & fill_ready(v) then
          grant := 2;
          fill_way := v;
        endif;
      end;
    endif;
    if port_free & grant = 0 & copy = COPY_WRITE then
      grant := 4;
    endif;
    if port_free & grant = 0 & r3 != 0 then
      if requests[r3].row = BOTH_ROWS then
        grant := 3;
      elsif requests[r3].write then
        if requests[r3].beats & !wait_copy(r3) & (!late3 | late_ready(r3)) then grant := 3; endif;
      elsif late3 then
        if !older_entry(SPARE, r3) & late_ready(r3) then grant := 3; endif;
      elsif !older_entry(requests[r3].burst, r3) then
        grant := 3;
      endif;
    endif;
    moves3 := grant = 3 & !twin3;
    if grant = 3 & !requests[r3].write then
      if late3 then
        capture := present(line_of(SPARE));
      else
        capture := present(line_of(requests[r3].burst));
      endif;
    else
      capture := false;
    endif;
    filling := phy & commands[0].check & !commands[0].write;

    -- one check-cache access a cycle: fill data, then capture, then update
    apply := false;
    undefine apply_entry;
    if !capture & !filling then
      for e: entry_t do
        if !apply & apply_ready(e) then
          apply := true;
          apply_entry := e;
        endif;
      end;
    endif;

    -- one lookup a cycle: the late request, then the copy entry, then cycle 1, which also stays
    -- idle while a matched request waits at cycle 3, the copy entry waits or the table is written
    moves2 := r2 != 0 & (r3 = 0 | moves3)
              & (BROKEN != 2 | !requests[r2].miss | allocate_ready(0) & !(grant = 3 & late3));
    copy_lookup := copy = COPY_ENTRY & !late3 & copy_ready() & !(BROKEN = 2 & moves2 & requests[r2].miss);
    open1 := (r2 = 0 | moves2) & copy != COPY_ENTRY & !(input = 7 & copy = COPY_IDLE)
             & !(r3 != 0 & (requests[r3].row = COPY_MATCH | requests[r3].row = RETIRED_ROW));

    -- a write at cycle 2 may match the row under copy and then keeps its first entry until its twin lookup,
    -- so cycle 1 stays idle behind it and no younger read can pin the other way of the spare's set first
    bubble := r2 != 0 & copy_active();
    if bubble then bubble := requests[r2].write; endif;
    moves1 := r1 != 0 & open1 & lookup_ready(r1);
    if moves1 & bubble then moves1 := BROKEN = 6 & !requests[r1].write; endif;
    copy_enters := input = 0 & copy = COPY_READ & accepted < REQUESTS & (r1 = 0 | moves1);

    -- the copy's later bursts are cut to the retire, which waits for a cycle in which their copy read
    -- could pass cycle 1
    retire := input = 7 & copy = COPY_DONE & r1 = 0 & open1 & (!bubble | BROKEN = 6);

    -- tags, pins and lru as they stand before the edge
    hit := false;
    if moves1 then hit := holds(line_of(requests[r1].burst)); endif;
    spare_hit := holds(line_of(SPARE));
    undefine victim_way;
    if moves1 & !hit | !spare_hit & (copy_lookup | grant = 3 & twin3) | BROKEN = 2 & moves2 then
      if victim_ready(0) then victim_way := victim(0); endif;
    endif;
    undefine late_way;
    if grant = 3 & late3 & !twin3 & !spare_hit then late_way := victim(r3); endif;

    leave := tracked_count > 0 & !tracked[0].fill & tracked[0].arrived;
    if leave then
      leave := requests[tracked[0].request].captured;
    endif;

    -- phy executes in issue order
    if phy then
      head := commands[0];
      for j: command_t do
        if j + 1 < command_count then commands[j] := commands[j + 1]; endif;
      end;
      command_count := command_count - 1;
      undefine commands[command_count];
      if head.write then
        assert beat_count > 0 "write command without beats";
        assert beats[0].check = head.check & beats[0].address = head.address "write beats paired with the wrong command";
        if head.check then
          for k: word_t do
            if has_word(head.address, k) then dram_check[burst_at(head.address, k)] := beats[0].words[k]; endif;
          end;
        else
          dram_data[head.address] := beats[0].value;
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
        assert tracked[i].fill = head.check & tracked[i].address = head.address "read data matched to the wrong tracker entry";
        if head.check then
          fill(i);
        else
          tracked[i].arrived := true;
          tracked[i].value := dram_data[head.address];
        endif;
      endif;
    endif;

    -- hold buffer output, in phy order; the copy read's data becomes the copy write
    if leave then
      n := tracked[0].request;
      assert requests[n].word = tracked[0].value "read decoded with the check word of another version";
      assert tracked[0].value = requests[n].value "read returns the wrong version";
      if n = copier then
        copy := COPY_WRITE;
        copy_value := tracked[0].value;
      endif;
      complete(n);
      untrack(0);
    endif;

    -- last cycle's command goes to the phy
    if command.valid & ready then
      assert command_count < COMMANDS "command queue overflow";
      commands[command_count] := command;
      command_count := command_count + 1;
      undefine command;
      command.valid := false;
    endif;

    -- the granted command
    if grant = 1 then
      push_command(true, true, writeback.line);
      beats[beat_count].check := true;
      beats[beat_count].address := writeback.line;
      beats[beat_count].words := writeback.words;
      beat_count := beat_count + 1;
      undefine writeback;
      writeback.state := FREE;
    elsif grant = 2 then
      push_command(false, true, ways[fill_way].tag);
      track(true, ways[fill_way].tag);
      tracked[tracked_count - 1].way := fill_way;
      ways[fill_way].fill := FILLING;
    elsif grant = 4 then
      push_command(true, false, SPARE);
      beats[beat_count].check := false;
      beats[beat_count].address := SPARE;
      beats[beat_count].value := copy_value;
      beat_count := beat_count + 1;
      pointer := 1;
      copy := COPY_DONE;
    elsif grant = 3 then
      if requests[r3].write then
        if requests[r3].row = BOTH_ROWS | late3 & !twin3 then
          push_command(true, false, SPARE);
          beats[beat_count].address := SPARE;
        else
          push_command(true, false, requests[r3].burst);
          beats[beat_count].address := requests[r3].burst;
        endif;
        beats[beat_count].check := false;
        beats[beat_count].value := r3;
        beat_count := beat_count + 1;
        if twin3 then
          requests[r3].row := BOTH_ROWS;
        endif;
      else
        if late3 then
          requests[r3].row := SPARE_ROW;
        else
          requests[r3].row := OWN_ROW;
        endif;
        push_command(false, false, target(r3));
        track(false, target(r3));
        tracked[tracked_count - 1].request := r3;
        requests[r3].stage := ISSUED;
        if present(line_of(target(r3))) then
          requests[r3].captured := true;
          requests[r3].word := ways[way_of(line_of(target(r3)))].words[word_of(target(r3))];
        endif;
      endif;
    endif;

    -- update queue
    if apply then
      l := line_of(entries[apply_entry].burst);
      w := way_of(l);
      if entries[apply_entry].writer = 0 then
        ways[w].words[word_of(entries[apply_entry].burst)] := copy_value;
      else
        ways[w].words[word_of(entries[apply_entry].burst)] := entries[apply_entry].writer;
      endif;
      ways[w].dirty := true;
      undefine entries[apply_entry];
      entries[apply_entry].used := false;
    endif;
    if copier != 0 & pointer = 1 & !(exists e: entry_t do entries[e].used & entries[e].writer = 0 end) then
      undefine copy_value;
      copier := 0;
    endif;

    -- victim read one cycle after the miss
    if writeback.state = READING then
      assert ways[writeback.way].victim "victim read of a way without a victim";
      writeback.words := ways[writeback.way].words;
      writeback.state := FULL;
      ways[writeback.way].victim := false;
      undefine ways[writeback.way].words;
    endif;

    -- late lookup, whose pin has moved to the spare's line above
    if grant = 3 & late3 then
      l := line_of(SPARE);
      if spare_hit then
        lru := 1 - way_of(l);
      elsif twin3 then
        allocate(l, victim_way, 0);
      else
        allocate(l, late_way, r3);
      endif;
      for e: entry_t do
        if entries[e].used & entries[e].writer = r3 then
          if !twin3 then entries[e].burst := SPARE; endif;
          entries[e].hold := false;
        endif;
      end;
      -- in variant 1 the entry of a retargeted write may not be made yet, and goes to the spare's word
      if twin3 then
        reserve(r3, SPARE);
      else
        requests[r3].burst := SPARE;
      endif;
    endif;
    if moves3 & requests[r3].write then
      complete(r3);
    endif;

    -- copy entry, taken before the copy read
    if copy_lookup then
      l := line_of(SPARE);
      if spare_hit then
        lru := 1 - way_of(l);
      else
        allocate(l, victim_way, 0);
      endif;
      reserve(0, SPARE);
      copy := COPY_READ;
    endif;

    -- pipeline moves
    if moves2 then
      if BROKEN = 2 & requests[r2].miss then
        assert !holds(line_of(requests[r2].burst)) "line allocated in two ways";
        allocate(line_of(requests[r2].burst), victim_way, 0);
      endif;
      if requests[r2].burst = ROW & r2 != copier then
        if retired then
          requests[r2].row := RETIRED_ROW;
        elsif copy_active() then
          requests[r2].row := COPY_MATCH;
        endif;
      endif;

      -- a write that may go to the spare keeps its entry from applying until its late lookup
      if requests[r2].write & requests[r2].row != OWN_ROW then
        for e: entry_t do
          if entries[e].used & entries[e].writer = r2 then entries[e].hold := true; endif;
        end;
      endif;
      undefine requests[r2].miss;
      requests[r2].stage := CYCLE3;
    endif;

    if moves1 then
      l := line_of(requests[r1].burst);
      requests[r1].miss := !hit;
      if BROKEN != 2 then
        if hit then
          lru := 1 - way_of(l);
        else
          allocate(l, victim_way, 0);
        endif;
      endif;
      if requests[r1].write & BROKEN != 1 then
        reserve(r1, requests[r1].burst);
      endif;
      requests[r1].stage := CYCLE2;
    endif;

    -- new request, held in cycle 1 while the lookup waits; a copy read takes a slot that the scheduler leaves
    if input != 0 & input != 7 & (r1 = 0 | moves1) | copy_enters then
      accepted := accepted + 1;
      n := accepted;
      requests[n].stage := CYCLE1;
      requests[n].row := OWN_ROW;
      requests[n].write := input >= 4 & input < 7;
      if copy_enters then
        requests[n].burst := ROW;
        requests[n].value := reference[ROW];
        requests[n].captured := false;
        copier := n;
        copy := COPY_WAIT;
      elsif input >= 4 then
        requests[n].burst := input - 4;
        undefine requests[n].value;
        reference[input - 4] := n;
        requests[n].captured := true;
      else
        requests[n].burst := input - 1;
        requests[n].value := reference[input - 1];
        requests[n].captured := false;
      endif;
      requests[n].beats := false;
      requests[n].encoded := false;
      undefine requests[n].miss;
      undefine requests[n].word;
    endif;

    if copy = COPY_DRAIN then
      copy := COPY_RETIRED;
    endif;
    if input = 7 & copy = COPY_IDLE then
      copy := COPY_ENTRY;
    endif;
    if retire then
      retired := true;
      copy := COPY_DRAIN;
    endif;

    -- write beats in write order, and in variant 1 their check bytes one event later
    if beat then
      for r: request_t do
        if beat & r <= accepted then
          if requests[r].write & !requests[r].beats then
            requests[r].beats := true;
            beat := false;
          elsif BROKEN = 1 & requests[r].write & !requests[r].encoded & requests[r].stage != CYCLE1 & free_entry() then
            requests[r].encoded := true;
            beat := false;
            reserve(r, requests[r].burst);
          endif;
        endif;
      end;
    endif;
  end;
end;

-- a finished run starts again, so the stuttering check flags only a run that cannot finish
rule "restart"
  finished()
==>
begin
  restart();
end;

-- properties

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    v != w & ways[v].valid & ways[w].valid -> ways[v].tag != ways[w].tag
  end end;

invariant "a line in use stays in the cache"
  (forall r: request_t do
     r <= accepted ->
       (uncaptured(r) & allocated(r) -> holds(line_of(target(r))))
       & (BROKEN = 1 & unencoded(r, line_of(requests[r].burst)) -> holds(line_of(requests[r].burst)))
   end)
  & (forall e: entry_t do
       entries[e].used & (entries[e].writer = 0 | allocated(entries[e].writer)) -> holds(line_of(entries[e].burst))
     end);

invariant "an evicted line has one owner"
  writeback.state != FREE -> !present(writeback.line);

-- the retired row keeps its data from before the retire
invariant "dram and cache hold the last write"
  finished() -> forall b: burst_t do
    (b != ROW | !retired -> dram_data[b] = expected(b))
    & (holds(line_of(b)) -> ways[way_of(line_of(b))].words[word_of(b)] = dram_data[b])
    & (!holds(line_of(b)) -> dram_check[b] = dram_data[b])
  end;


-- scenarios that must be reached

cover "read waits at cycle 3 for the check bytes of a late write"
  exists r: request_t do
    r <= accepted & requests[r].stage = CYCLE3 & !requests[r].write
    & exists e: entry_t do
        entries[e].used & entries[e].burst = requests[r].burst & !requests[entries[e].writer].beats
      end
  end;

cover "second request of a cold line finds it pending"
  exists r: request_t do
    r <= accepted & requests[r].stage = CYCLE2 & !requests[r].miss & holds(line_of(requests[r].burst))
    & ways[way_of(line_of(requests[r].burst))].fill != PRESENT
  end;

cover "miss waits at cycle 1 with both ways pinned"
  exists r: request_t do
    r <= accepted & requests[r].stage = CYCLE1 & !holds(line_of(requests[r].burst))
    & forall w: way_t do ways[w].valid & pinned(w) end
  end;

cover "fill held behind the write-back of its line"
  exists w: way_t do
    ways[w].valid & ways[w].fill = NEED_FILL & writeback.state != FREE & writeback.line = ways[w].tag
  end;

cover "read hit at cycle 3 beside a younger write's entry, command port stalled"
  exists r: request_t do
    r <= accepted & requests[r].stage = CYCLE3 & !requests[r].write & present(line_of(requests[r].burst))
    & command.valid
    & exists e: entry_t do
        entries[e].used & entries[e].burst = requests[r].burst & entries[e].writer > r
      end
  end;

cover "late read must evict its own first line"
  exists r: request_t do
    r <= accepted & late(r) & !requests[r].write & !holds(line_of(SPARE))
    & (forall w: way_t do ways[w].valid & pinned(w) end)
    & exists w: way_t do own_pin(w, r) end
  end;

cover "write of the burst under copy waits for the copy write"
  exists r: request_t do
    r <= accepted & requests[r].stage = CYCLE3 & wait_copy(r)
  end;

cover "retargeted write evicts the line that only its own entry holds"
  exists r: request_t do
    r <= accepted & late(r) & requests[r].write & !twin(r) & requests[r].beats & !holds(line_of(SPARE))
    & (forall w: way_t do ways[w].valid & pinned(w) end)
    & exists w: way_t do own_pin(w, r) end
  end;

cover "cycle 1 idle behind a write during a copy"
  copy_active() & copy != COPY_ENTRY & at(CYCLE3) = 0
  & (exists r: request_t do r <= accepted & requests[r].stage = CYCLE1 & lookup_ready(r) end)
  & (exists r: request_t do r <= accepted & requests[r].stage = CYCLE2 & requests[r].write end);
