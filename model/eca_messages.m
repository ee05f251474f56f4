-- SIZES
const
  KEYS: 2;
  SLICES: 2;
  ENTRIES: 2;
  DEFER_DEPTH: 3;
  ISSUE_DEPTH: 4;
  SLICE_DEPTH: 2;
  DESCRIPTORS: 6;                        -- in flight between dsc_ and the DONE completion

type
  key_t: 0..KEYS-1;
  slice_t: 0..SLICES-1;
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(DESCRIPTORS);
  count_t: 0..DEFER_DEPTH;
  ahead_t: 0..DESCRIPTORS-1;
  entry_state_t: enum { FREE, BUSY, HELD };

  -- ARRIVED   in the dsc_ input register
  -- DEFERRED  in the deferred queue
  -- QUEUED    in the slice's issue queue
  -- RUNNING   taken by the slice on iss_
  -- STREAMED  old chunk and sectors read by the slice
  -- WRITTEN   rewritten chunk left on chk_, done_ raised
  -- CLOSED    done_ taken, DONE completion on its way
  phase_t: enum { IDLE, ARRIVED, DEFERRED, QUEUED, RUNNING, STREAMED, WRITTEN, CLOSED };

  -- ahead, stale and announced are checker fields. ahead counts descriptors
  -- of the same key looked up earlier and not yet written back. stale marks
  -- an old chunk that another write-back of the key has overwritten since it
  -- was read. announced tells that the DMA engine has seen ISSUED.
  descriptor_t: record
    phase: phase_t;
    key: key_t;
    slice: slice_t;
    entry: entry_t;
    ahead: ahead_t;
    stale: boolean;
    announced: boolean;
  end;

  tracker_entry_t: record
    state: entry_state_t;
    key: key_t;
    slice: slice_t;                      -- BUSY only
    count: count_t;
  end;

var
  descriptor: array [slot_t] of descriptor_t;
  tracker: array [entry_t] of tracker_entry_t;
  deferred: array [0..DEFER_DEPTH-1] of slot_t;
  deferred_used: 0..DEFER_DEPTH;
  issue: array [slice_t] of array [0..ISSUE_DEPTH-1] of slot_t;
  issue_used: array [slice_t] of 0..ISSUE_DEPTH;
  running: array [slice_t] of array [0..SLICE_DEPTH-1] of slot_t;
  running_used: array [slice_t] of 0..SLICE_DEPTH;
  issued: array [slice_t] of array [0..DESCRIPTORS-1] of slot_t;   -- ISSUED completions waiting
  issued_used: array [slice_t] of 0..DESCRIPTORS;
  finished: array [slice_t] of array [0..DESCRIPTORS-1] of slot_t; -- DONE completions waiting
  finished_used: array [slice_t] of 0..DESCRIPTORS;

-- QUERIES

function owning(phase: phase_t): boolean;
begin
  return phase = QUEUED | phase = RUNNING | phase = STREAMED | phase = WRITTEN;
end;

function looked_up(phase: phase_t): boolean;
begin
  return phase = DEFERRED | owning(phase);
end;

function live(key: key_t): boolean;
begin
  return exists e: entry_t do tracker[e].state != FREE & tracker[e].key = key end;
end;

function port_full(slice: slice_t): boolean;
begin
  return exists d: slot_t do descriptor[d].phase = ARRIVED & descriptor[d].slice = slice end;
end;

function done_pending(slice: slice_t): boolean;
begin
  return exists d: slot_t do descriptor[d].phase = WRITTEN & descriptor[d].slice = slice end;
end;

function pending(key: key_t): 0..DESCRIPTORS;
var
  total: 0..DESCRIPTORS;
begin
  total := 0;
  for d: slot_t do
    if looked_up(descriptor[d].phase) & descriptor[d].key = key then
      total := total + 1;
    end;
  end;
  return total;
end;

function owners(key: key_t): 0..DESCRIPTORS;
var
  total: 0..DESCRIPTORS;
begin
  total := 0;
  for d: slot_t do
    if owning(descriptor[d].phase) & descriptor[d].key = key then
      total := total + 1;
    end;
  end;
  return total;
end;

-- MESSAGES SENT BY THE TOP

-- Entering the issue queue fixes the descriptor's order on its slice, and
-- ISSUED goes out at the same time.
procedure issue_to_slice(d: slot_t);
var
  slice: slice_t;
begin
  assert descriptor[d].ahead = 0 "issued ahead of an earlier descriptor of its key";
  slice := descriptor[d].slice;
  assert issue_used[slice] < ISSUE_DEPTH "issue queue overflow";
  descriptor[d].phase := QUEUED;
  descriptor[d].announced := false;
  issue[slice][issue_used[slice]] := d;
  issue_used[slice] := issue_used[slice] + 1;
  issued[slice][issued_used[slice]] := d;
  issued_used[slice] := issued_used[slice] + 1;
end;

-- Every later descriptor of the key has one fewer ahead of it.
procedure retire(key: key_t);
begin
  for d: slot_t do
    if looked_up(descriptor[d].phase) & descriptor[d].key = key then
      assert descriptor[d].ahead > 0 "write-back overtook a later descriptor of its key";
      descriptor[d].ahead := descriptor[d].ahead - 1;
    end;
  end;
end;

-- RESET

startstate "reset"
begin
  undefine descriptor;
  for d: slot_t do
    descriptor[d].phase := IDLE;
  end;
  undefine tracker;
  for e: entry_t do
    tracker[e].state := FREE;
    tracker[e].count := 0;
  end;
  undefine deferred;
  deferred_used := 0;
  undefine issue;
  undefine running;
  undefine issued;
  undefine finished;
  for s: slice_t do
    issue_used[s] := 0;
    running_used[s] := 0;
    issued_used[s] := 0;
    finished_used[s] := 0;
  end;
end;

-- DESCRIPTOR ARRIVAL

ruleset d: slot_t; s: slice_t; k: key_t do
rule "descriptor arrival"
  descriptor[d].phase = IDLE & !port_full(s)
==>
begin
  descriptor[d].phase := ARRIVED;
  descriptor[d].key := k;
  descriptor[d].slice := s;
end;
end;

-- LOOKUP

ruleset d: slot_t; e: entry_t do
rule "lookup hit, defer"
    descriptor[d].phase = ARRIVED
  & tracker[e].state != FREE
  & tracker[e].key = descriptor[d].key
  & deferred_used < DEFER_DEPTH
==>
begin
  descriptor[d].ahead := pending(descriptor[d].key);
  descriptor[d].phase := DEFERRED;
  descriptor[d].entry := e;
  tracker[e].count := tracker[e].count + 1;
  deferred[deferred_used] := d;
  deferred_used := deferred_used + 1;
  cover "deferred queue full" deferred_used = DEFER_DEPTH;
end;

rule "lookup miss, issue"
    descriptor[d].phase = ARRIVED
  & tracker[e].state = FREE
  & !live(descriptor[d].key)
  & issue_used[descriptor[d].slice] < ISSUE_DEPTH
==>
begin
  descriptor[d].ahead := pending(descriptor[d].key);
  descriptor[d].entry := e;
  tracker[e].state := BUSY;
  tracker[e].key := descriptor[d].key;
  tracker[e].slice := descriptor[d].slice;
  tracker[e].count := 0;
  issue_to_slice(d);
end;
end;

-- RELEASE
-- The deferred head takes over its entry once the entry is HELD.

rule "release"
    deferred_used > 0
  & tracker[descriptor[deferred[0]].entry].state = HELD
  & issue_used[descriptor[deferred[0]].slice] < ISSUE_DEPTH
==>
var
  d: slot_t;
  e: entry_t;
begin
  d := deferred[0];
  e := descriptor[d].entry;
  assert tracker[e].key = descriptor[d].key & tracker[e].count > 0
    "release of an entry held for another key";
  tracker[e].state := BUSY;
  tracker[e].slice := descriptor[d].slice;
  tracker[e].count := tracker[e].count - 1;
  for i: 0..DEFER_DEPTH-1 do
    if i + 1 < deferred_used then
      deferred[i] := deferred[i + 1];
    end;
  end;
  undefine deferred[deferred_used - 1];
  deferred_used := deferred_used - 1;
  issue_to_slice(d);
end;

-- SLICE

ruleset s: slice_t do
rule "iss_"
  issue_used[s] > 0 & running_used[s] < SLICE_DEPTH
==>
var
  d: slot_t;
begin
  d := issue[s][0];
  assert descriptor[d].phase = QUEUED "iss_ of a descriptor that is not queued";
  descriptor[d].phase := RUNNING;
  running[s][running_used[s]] := d;
  running_used[s] := running_used[s] + 1;
  for i: 0..ISSUE_DEPTH-1 do
    if i + 1 < issue_used[s] then
      issue[s][i] := issue[s][i + 1];
    end;
  end;
  undefine issue[s][issue_used[s] - 1];
  issue_used[s] := issue_used[s] - 1;
end;

-- The DMA engine streams a descriptor's old chunk and sectors only after
-- its ISSUED, and in ISSUED order.
rule "old chunk and sectors"
  exists i: 0..SLICE_DEPTH-1 do
      i < running_used[s]
    & descriptor[running[s][i]].phase = RUNNING
    & descriptor[running[s][i]].announced
    & (i = 0 | descriptor[running[s][0]].phase = STREAMED)
  end
==>
var
  d: slot_t;
  found: boolean;
begin
  found := false;
  for i: 0..SLICE_DEPTH-1 do
    if !found & i < running_used[s] & descriptor[running[s][i]].phase = RUNNING then
      found := true;
      d := running[s][i];
    end;
  end;
  descriptor[d].phase := STREAMED;
  descriptor[d].stale := false;
end;

-- The slice holds the next chunk's last beat while its earlier done_ waits.
rule "write-back"
    running_used[s] > 0
  & descriptor[running[s][0]].phase = STREAMED
  & !done_pending(s)
==>
var
  d: slot_t;
begin
  d := running[s][0];
  assert !descriptor[d].stale "old chunk read before the previous write-back of its key";
  assert descriptor[d].ahead = 0 "written back ahead of an earlier descriptor of its key";
  for other: slot_t do
    if other != d & descriptor[other].phase = STREAMED & descriptor[other].key = descriptor[d].key then
      descriptor[other].stale := true;
    end;
  end;
  descriptor[d].phase := WRITTEN;
  undefine descriptor[d].stale;
  for i: 0..SLICE_DEPTH-1 do
    if i + 1 < running_used[s] then
      running[s][i] := running[s][i + 1];
    end;
  end;
  undefine running[s][running_used[s] - 1];
  running_used[s] := running_used[s] - 1;
end;
end;

-- WRITE-BACK AT THE TOP

ruleset d: slot_t do
rule "done_"
  descriptor[d].phase = WRITTEN
==>
var
  e: entry_t;
begin
  e := descriptor[d].entry;
  assert tracker[e].state = BUSY
       & tracker[e].key = descriptor[d].key
       & tracker[e].slice = descriptor[d].slice
    "done_ for an entry that its slice does not own";
  if tracker[e].count > 0 then
    tracker[e].state := HELD;
    undefine tracker[e].slice;
  else
    tracker[e].state := FREE;
    undefine tracker[e].key;
    undefine tracker[e].slice;
  end;
  descriptor[d].phase := CLOSED;
  undefine descriptor[d].entry;
  undefine descriptor[d].ahead;
  retire(descriptor[d].key);
  assert descriptor[d].announced "DONE queued while its ISSUED waits";
  finished[descriptor[d].slice][finished_used[descriptor[d].slice]] := d;
  finished_used[descriptor[d].slice] := finished_used[descriptor[d].slice] + 1;
end;
end;

-- COMPLETIONS TO THE DMA ENGINE
-- Each kind leaves a port in issue order, and the two kinds interleave freely.

ruleset s: slice_t do
rule "ISSUED"
  issued_used[s] > 0
==>
var
  d: slot_t;
begin
  d := issued[s][0];
  for i: 0..DESCRIPTORS-1 do
    if i + 1 < issued_used[s] then
      issued[s][i] := issued[s][i + 1];
    end;
  end;
  undefine issued[s][issued_used[s] - 1];
  issued_used[s] := issued_used[s] - 1;

  assert descriptor[d].slice = s
       & (descriptor[d].phase = QUEUED | descriptor[d].phase = RUNNING)
       & !descriptor[d].announced
    "ISSUED that the DMA engine does not expect";
  descriptor[d].announced := true;
  cover "ISSUED of a key overtakes the DONE of its predecessor on the other port"
    exists other: slot_t do
        descriptor[other].phase = CLOSED
      & descriptor[other].key = descriptor[d].key
      & descriptor[other].slice != s
    end;
end;

rule "DONE"
  finished_used[s] > 0
==>
var
  d: slot_t;
begin
  d := finished[s][0];
  for i: 0..DESCRIPTORS-1 do
    if i + 1 < finished_used[s] then
      finished[s][i] := finished[s][i + 1];
    end;
  end;
  undefine finished[s][finished_used[s] - 1];
  finished_used[s] := finished_used[s] - 1;

  assert descriptor[d].slice = s
       & descriptor[d].phase = CLOSED
       & descriptor[d].announced
    "DONE that the DMA engine does not expect";
  cover "DONE overtakes the ISSUED of a later descriptor on its port" issued_used[s] > 0;
  undefine descriptor[d];
  descriptor[d].phase := IDLE;
end;
end;

-- PROPERTIES

invariant "one issued descriptor per key"
  forall k: key_t do owners(k) <= 1 end;

liveness "every accepted descriptor completes"
  forall d: slot_t do descriptor[d].phase = IDLE end;
