-- SIZES
-- The cycle rule below is unrolled for two slices and two descriptor ports.
const
  KEYS: 2;
  SLICES: 2;
  ENTRIES: 2;
  DEFER_DEPTH: 3;
  ISSUE_DEPTH: 4;
  SLICE_DEPTH: 2;
  IN_FLIGHT: SLICES + DEFER_DEPTH + ENTRIES;   -- ports, deferred queue, one issued per live entry

type
  key_t: 0..KEYS-1;
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..DEFER_DEPTH;
  ahead_t: 0..IN_FLIGHT-1;
  entry_state_t: enum { FREE, BUSY, HELD };

  tracker_entry_t: record
    state: entry_state_t;
    key: key_t;
    slice: slice_t;                      -- BUSY only
    count: count_t;                      -- deferred descriptors waiting
  end;

  -- ahead is a checker field: descriptors of the same key looked up
  -- earlier and not yet written back.
  waiting_t: record
    key: key_t;
    slice: slice_t;
    entry: entry_t;
    ahead: ahead_t;
  end;

  issued_t: record
    key: key_t;
    entry: entry_t;
    ahead: ahead_t;
  end;

  port_t: record
    valid: boolean;
    key: key_t;
  end;

var
  port: array [slice_t] of port_t;       -- dsc_ input registers
  pointer: slice_t;                      -- round-robin arbiter
  tracker: array [entry_t] of tracker_entry_t;
  buffer_valid: boolean;                 -- push buffer in front of the SRAM
  buffer: waiting_t;
  ram: array [0..DEFER_DEPTH-1] of waiting_t;   -- deferred queue SRAM, oldest first
  ram_used: 0..DEFER_DEPTH;
  read_valid: boolean;                   -- prefetch read on the SRAM output
  read_data: waiting_t;
  head_valid: boolean;
  head: waiting_t;
  issue: array [slice_t] of array [0..ISSUE_DEPTH-1] of issued_t;
  issue_used: array [slice_t] of 0..ISSUE_DEPTH;
  running: array [slice_t] of array [0..SLICE_DEPTH-1] of issued_t;
  running_used: array [slice_t] of 0..SLICE_DEPTH;

-- COUNTS

function occupancy(): 0..DEFER_DEPTH;
begin
  return (buffer_valid ? 1 : 0) + ram_used + (read_valid ? 1 : 0) + (head_valid ? 1 : 0);
end;

function in_flight(): 0..IN_FLIGHT;
var
  total: 0..IN_FLIGHT;
begin
  total := occupancy();
  for s: slice_t do
    total := total + issue_used[s] + running_used[s];
    if port[s].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function pending(key: key_t): 0..IN_FLIGHT;
var
  total: 0..IN_FLIGHT;
begin
  total := 0;
  if buffer_valid & buffer.key = key then
    total := total + 1;
  end;
  for i: 0..DEFER_DEPTH-1 do
    if i < ram_used & ram[i].key = key then
      total := total + 1;
    end;
  end;
  if read_valid & read_data.key = key then
    total := total + 1;
  end;
  if head_valid & head.key = key then
    total := total + 1;
  end;
  for s: slice_t do
    for i: 0..ISSUE_DEPTH-1 do
      if i < issue_used[s] & issue[s][i].key = key then
        total := total + 1;
      end;
    end;
    for i: 0..SLICE_DEPTH-1 do
      if i < running_used[s] & running[s][i].key = key then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function owners(key: key_t): 0..IN_FLIGHT;
var
  total: 0..IN_FLIGHT;
begin
  total := 0;
  for s: slice_t do
    for i: 0..ISSUE_DEPTH-1 do
      if i < issue_used[s] & issue[s][i].key = key then
        total := total + 1;
      end;
    end;
    for i: 0..SLICE_DEPTH-1 do
      if i < running_used[s] & running[s][i].key = key then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

-- CHECKER BOOKKEEPING

-- A descriptor of this key was written back, so every later one of the
-- key has one fewer ahead of it.
procedure retire(key: key_t);
begin
  if buffer_valid & buffer.key = key then
    assert buffer.ahead > 0 "write-back overtook a deferred descriptor";
    buffer.ahead := buffer.ahead - 1;
  end;
  for i: 0..DEFER_DEPTH-1 do
    if i < ram_used & ram[i].key = key then
      assert ram[i].ahead > 0 "write-back overtook a deferred descriptor";
      ram[i].ahead := ram[i].ahead - 1;
    end;
  end;
  if read_valid & read_data.key = key then
    assert read_data.ahead > 0 "write-back overtook a deferred descriptor";
    read_data.ahead := read_data.ahead - 1;
  end;
  if head_valid & head.key = key then
    assert head.ahead > 0 "write-back overtook a deferred descriptor";
    head.ahead := head.ahead - 1;
  end;
  for s: slice_t do
    for i: 0..ISSUE_DEPTH-1 do
      if i < issue_used[s] & issue[s][i].key = key then
        assert issue[s][i].ahead > 0 "write-back overtook an issued descriptor";
        issue[s][i].ahead := issue[s][i].ahead - 1;
      end;
    end;
    for i: 0..SLICE_DEPTH-1 do
      if i < running_used[s] & running[s][i].key = key then
        assert running[s][i].ahead > 0 "write-back overtook an issued descriptor";
        running[s][i].ahead := running[s][i].ahead - 1;
      end;
    end;
  end;
end;

-- QUEUES

procedure push_issue(slice: slice_t; key: key_t; entry: entry_t; ahead: ahead_t);
begin
  assert issue_used[slice] < ISSUE_DEPTH "issue queue overflow";
  assert ahead = 0 "issued ahead of an earlier descriptor of its key";
  issue[slice][issue_used[slice]].key := key;
  issue[slice][issue_used[slice]].entry := entry;
  issue[slice][issue_used[slice]].ahead := ahead;
  issue_used[slice] := issue_used[slice] + 1;
end;

procedure pop_issue(slice: slice_t);
begin
  for i: 0..ISSUE_DEPTH-1 do
    if i + 1 < issue_used[slice] then
      issue[slice][i] := issue[slice][i + 1];
    end;
  end;
  undefine issue[slice][issue_used[slice] - 1];
  issue_used[slice] := issue_used[slice] - 1;
end;

procedure pop_running(slice: slice_t);
begin
  for i: 0..SLICE_DEPTH-1 do
    if i + 1 < running_used[slice] then
      running[slice][i] := running[slice][i + 1];
    end;
  end;
  undefine running[slice][running_used[slice] - 1];
  running_used[slice] := running_used[slice] - 1;
end;

procedure pop_ram();
begin
  for i: 0..DEFER_DEPTH-1 do
    if i + 1 < ram_used then
      ram[i] := ram[i + 1];
    end;
  end;
  undefine ram[ram_used - 1];
  ram_used := ram_used - 1;
end;

-- RESET

startstate "reset"
begin
  undefine port;
  for s: slice_t do
    port[s].valid := false;
  end;
  pointer := 0;
  undefine tracker;
  for e: entry_t do
    tracker[e].state := FREE;
    tracker[e].count := 0;
  end;
  buffer_valid := false;
  undefine buffer;
  undefine ram;
  ram_used := 0;
  read_valid := false;
  undefine read_data;
  head_valid := false;
  undefine head;
  undefine issue;
  undefine running;
  for s: slice_t do
    issue_used[s] := 0;
    running_used[s] := 0;
  end;
end;

-- CLOCK CYCLE
-- arrive: key of a new dsc_ transfer on a port, KEYS for none.
-- take: the slice raises iss_ready, if it has room.
-- finish: the slice's oldest descriptor raises done_ and the top takes it.

ruleset arrive0: 0..KEYS; arrive1: 0..KEYS;
        take0: boolean; take1: boolean;
        finish0: boolean; finish1: boolean do
rule "cycle"
    (arrive0 = KEYS | !port[0].valid)
  & (arrive1 = KEYS | !port[1].valid)
  & (!take0 | (issue_used[0] > 0 & running_used[0] < SLICE_DEPTH))
  & (!take1 | (issue_used[1] > 0 & running_used[1] < SLICE_DEPTH))
  & (!finish0 | running_used[0] > 0)
  & (!finish1 | running_used[1] > 0)
==>
var
  arrive: array [slice_t] of 0..KEYS;
  finish: array [slice_t] of boolean;
  done_entry: array [slice_t] of entry_t;
  done_key: array [slice_t] of key_t;
  granted: boolean;
  grant: slice_t;
  key: key_t;
  hit: boolean;
  hit_entry: entry_t;
  free: boolean;
  free_entry: entry_t;
  stall: boolean;
  looked_up: boolean;
  lookup_ahead: ahead_t;
  release: boolean;
  released: waiting_t;
  push: boolean;
  prefetch: boolean;
  drain: boolean;
  blocked: boolean;
  room: 0..ISSUE_DEPTH;
  take: array [slice_t] of boolean;
  hit_here: boolean;
  release_here: boolean;
  done_here: 0..SLICES;
  count_next: 0..DEFER_DEPTH+1;
  any_done: boolean;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  take[0] := take0;
  take[1] := take1;
  finish[0] := finish0;
  finish[1] := finish1;

  -- WRITE-BACK EVENTS
  any_done := false;
  for s: slice_t do
    if finish[s] then
      done_entry[s] := running[s][0].entry;
      done_key[s] := running[s][0].key;
      any_done := true;
    end;
  end;
  cover "done_ from both slices in one cycle" finish[0] & finish[1];

  -- RELEASE
  -- The head register takes over its entry once the entry is HELD and the
  -- head's issue queue has room. A release goes ahead of a lookup miss into
  -- the same issue queue.
  release := head_valid
           & tracker[head.entry].state = HELD
           & issue_used[head.slice] < ISSUE_DEPTH;
  cover "release waits for issue queue room"
    ISSUE_DEPTH > 1
    | (head_valid & tracker[head.entry].state = HELD & !release);
  cover "release and done_ in one cycle" release & any_done;

  -- DEFERRED QUEUE PORT
  -- The prefetch read wins the single SRAM port, and the push buffer drains
  -- in a cycle without one. A hit stalls while the buffer can't drain.
  prefetch := !head_valid & !read_valid & ram_used > 0;
  drain := buffer_valid & !prefetch;
  blocked := occupancy() = DEFER_DEPTH | (buffer_valid & prefetch);
  cover "deferred queue full" occupancy() = DEFER_DEPTH;

  -- ARBITER
  granted := false;
  for i: 0..SLICES-1 do
    if !granted & port[(pointer + i) % SLICES].valid then
      granted := true;
      grant := (pointer + i) % SLICES;
    end;
  end;

  -- LOOKUP
  hit := false;
  free := false;
  stall := false;
  if granted then
    key := port[grant].key;
    for e: entry_t do
      if tracker[e].state != FREE & tracker[e].key = key then
        assert !hit "two live entries hold one key";
        hit := true;
        hit_entry := e;
      end;
    end;
    if hit then
      stall := blocked;
      cover "hit on a HELD entry" tracker[hit_entry].state = HELD;
      cover "hit stalls on a full deferred queue" occupancy() = DEFER_DEPTH;
      cover "hit stalls behind the prefetch read" stall & occupancy() < DEFER_DEPTH;
    else
      for e: entry_t do
        if !free & tracker[e].state = FREE then
          free := true;
          free_entry := e;
        end;
      end;
      room := ISSUE_DEPTH - issue_used[grant];
      if release & head.slice = grant then
        room := room - 1;
      end;
      stall := !free | room = 0;
      cover "miss stalls with no FREE entry" ENTRIES >= KEYS | !free;
      cover "miss stalls on a full issue queue"
        ISSUE_DEPTH > 1 | (free & issue_used[grant] = ISSUE_DEPTH);
      cover "miss stalls behind a release into its issue queue"
        ISSUE_DEPTH > 1 | (free & release & head.slice = grant & issue_used[grant] + 1 = ISSUE_DEPTH);
      cover "release and miss into one issue queue in one cycle"
        ISSUE_DEPTH = 1 | (!stall & release & head.slice = grant);
    end;
    lookup_ahead := pending(key);
  end;
  looked_up := granted & !stall;

  push := looked_up & hit;

  -- TRACKER ENTRIES
  -- Every event naming an entry goes into one next state.
  for e: entry_t do
    hit_here := push & hit_entry = e;
    release_here := release & head.entry = e;
    done_here := 0;
    for s: slice_t do
      if finish[s] & done_entry[s] = e then
        done_here := done_here + 1;
        assert tracker[e].state = BUSY & tracker[e].slice = s & tracker[e].key = done_key[s]
          "done_ for an entry that its slice does not own";
      end;
    end;
    assert done_here <= 1 "two done_ name one entry";
    if release_here then
      assert tracker[e].state = HELD & tracker[e].key = head.key
        "release of an entry that is not HELD for its key";
    end;
    assert !(release_here & done_here > 0) "done_ and release name one entry";
    cover "done_ and hit on one entry in one cycle" hit_here & done_here > 0;
    cover "hit and release on one entry in one cycle" hit_here & release_here;

    count_next := tracker[e].count + (hit_here ? 1 : 0) - (release_here ? 1 : 0);
    assert count_next <= DEFER_DEPTH "count overflow";
    if looked_up & !hit & free_entry = e then
      tracker[e].state := BUSY;
      tracker[e].key := key;
      tracker[e].slice := grant;
      tracker[e].count := 0;
    elsif release_here then
      tracker[e].state := BUSY;
      tracker[e].slice := head.slice;
      tracker[e].count := count_next;
    elsif done_here > 0 then
      if count_next > 0 then
        tracker[e].state := HELD;
        undefine tracker[e].slice;
        tracker[e].count := count_next;
      else
        tracker[e].state := FREE;
        undefine tracker[e].key;
        undefine tracker[e].slice;
        tracker[e].count := 0;
      end;
    else
      tracker[e].count := count_next;
    end;
  end;

  -- HEAD REGISTER, SRAM AND PUSH BUFFER
  if release then
    released := head;
    head_valid := false;
    undefine head;
  end;
  if read_valid then
    assert !head_valid "prefetch data while the head is full";
    head := read_data;
    head_valid := true;
    read_valid := false;
    undefine read_data;
  end;
  if prefetch then
    read_data := ram[0];
    read_valid := true;
    pop_ram();
  end;
  if drain then
    ram[ram_used] := buffer;
    ram_used := ram_used + 1;
    buffer_valid := false;
    undefine buffer;
  end;
  if push then
    assert !buffer_valid "push into a full push buffer";
    buffer.key := key;
    buffer.slice := grant;
    buffer.entry := hit_entry;
    buffer.ahead := lookup_ahead;
    buffer_valid := true;
  end;

  -- SLICES
  for s: slice_t do
    if finish[s] then
      assert running[s][0].ahead = 0 "written back ahead of an earlier descriptor of its key";
      pop_running(s);
    end;
    if take[s] then
      running[s][running_used[s]] := issue[s][0];
      running_used[s] := running_used[s] + 1;
      pop_issue(s);
    end;
  end;

  -- ISSUE QUEUE PUSHES
  if release then
    push_issue(released.slice, released.key, released.entry, released.ahead);
  end;
  if looked_up & !hit then
    push_issue(grant, key, free_entry, lookup_ahead);
  end;

  for s: slice_t do
    if finish[s] then
      retire(done_key[s]);
    end;
  end;

  -- DESCRIPTOR PORTS
  if looked_up then
    port[grant].valid := false;
    undefine port[grant].key;
  end;
  if granted then
    pointer := (grant + 1) % SLICES;
  end;
  for s: slice_t do
    if arrive[s] < KEYS then
      port[s].valid := true;
      port[s].key := arrive[s];
    end;
  end;
end;
end;

-- PROPERTIES

invariant "one issued descriptor per key"
  forall k: key_t do owners(k) <= 1 end;

liveness "every accepted descriptor completes"
  in_flight() = 0;
