-- ============================================================================
-- dbt_messages.m : Conilon-DBT notice, release and writeback messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  LINES     : 2;
  DEPTH     : 2;
  MAX_LIMIT : 2;
  MAX_COUNT : 6;

  -- 0 is the design; each other value reverts one rule (see README.rst)
  BROKEN    : 0;

type
  line_t   : 0..LINES-1;
  front_t  : 0..LINES;
  mask_t   : 0..3;
  byte_t   : 0..1;
  count_t  : 0..MAX_COUNT;
  limit_t  : 0..MAX_LIMIT;
  fifo_t   : 0..MAX_COUNT-1;
  state_t  : enum { CLEAN, DIRTY, OWED };
  bytes_t  : array [byte_t] of state_t;
  watch_t  : enum { WATCH_OFF, WATCH_PENDING, WATCH_RUNNING };

  entry_t : record
    mask : mask_t;
    owed : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- banks (line l sits in bank l)
  notice_valid    : array [line_t] of boolean;
  notice_mask     : array [line_t] of mask_t;

  -- requester
  request_valid   : boolean;
  running_waiters : boolean;
  pending_waiters : boolean;

  -- tracker
  cur             : array [line_t] of boolean;
  nxt             : array [line_t] of boolean;
  stored          : array [line_t] of mask_t;
  busy            : boolean;
  active          : boolean;
  draining        : boolean;
  pending         : boolean;
  front           : front_t;
  queue_count     : 0..DEPTH;
  queue           : array [0..DEPTH-1] of entry_t;
  outstanding     : count_t;
  total           : count_t;
  ack_count       : count_t;
  limit           : limit_t;
  limit_valid     : boolean;

  -- memory side
  memory_count    : count_t;
  memory          : array [fifo_t] of entry_t;

  -- bytes held by the tracker, and the watched request
  tracked         : array [line_t] of bytes_t;
  watch           : watch_t;
  quiet           : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function has_byte(m : mask_t; i : byte_t) : boolean;
begin
  return i = 0 ? m % 2 = 1 : m >= 2;
end;

function mask_or(a : mask_t; b : mask_t) : mask_t;
begin
  return ((a % 2 = 1 | b % 2 = 1) ? 1 : 0) + ((a >= 2 | b >= 2) ? 2 : 0);
end;

function tracked_mask(l : line_t) : mask_t;
begin
  return (tracked[l][0] != CLEAN ? 1 : 0) + (tracked[l][1] != CLEAN ? 2 : 0);
end;

function line_owed(l : line_t) : boolean;
begin
  return tracked[l][0] = OWED | tracked[l][1] = OWED;
end;

function anything_owed() : boolean;
begin
  for l : line_t do
    if line_owed(l) then
      return true;
    endif;
  endfor;
  for i : 0..DEPTH-1 do
    if i < queue_count then
      if queue[i].owed then
        return true;
      endif;
    endif;
  endfor;
  for i : fifo_t do
    if i < memory_count then
      if memory[i].owed then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A request being watched makes every byte notified so far owed to the
-- done that answers it.
procedure watch_request(running : boolean);
begin
  watch := running ? WATCH_RUNNING : WATCH_PENDING;
  for l : line_t do
    for i : byte_t do
      if tracked[l][i] = DIRTY then
        tracked[l][i] := OWED;
      endif;
    endfor;
  endfor;
  for i : 0..DEPTH-1 do
    if i < queue_count then
      queue[i].owed := true;
    endif;
  endfor;
  for i : fifo_t do
    if i < memory_count then
      memory[i].owed := true;
    endif;
  endfor;
end;

procedure start_release();
begin
  busy := true;
  active := true;
  front := 0;
  pending := false;
  running_waiters := pending_waiters;
  pending_waiters := false;
  if watch = WATCH_PENDING then
    watch := WATCH_RUNNING;
  endif;
end;

procedure canonicalize();
begin
  for l : line_t do
    if !notice_valid[l] then
      undefine notice_mask[l];
    endif;
    if !cur[l] & !nxt[l] then
      undefine stored[l];
    endif;
  endfor;
  if !active then
    undefine front;
  endif;
  for i : 0..DEPTH-1 do
    if i >= queue_count then
      undefine queue[i];
    endif;
  endfor;
  for i : fifo_t do
    if i >= memory_count then
      undefine memory[i];
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

ruleset l : line_t; m : 1..3 do
  rule "bank sends a notice"
    !quiet & !notice_valid[l]
  ==>
  begin
    notice_valid[l] := true;
    notice_mask[l] := m;
  end;
end;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------

rule "requester sends release_req"
  !quiet & !request_valid
==>
begin
  request_valid := true;
end;

-- ----------------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------------

ruleset l : line_t do
  rule "tracker takes a notice"
    notice_valid[l]
  ==>
  var
    dirty : boolean;
    m     : mask_t;
  begin
    m := notice_mask[l];
    if !active then
      dirty := cur[l];
      cur[l] := true;
    elsif cur[l] then
      dirty := true;
    elsif l >= front then
      cover "clean notice ahead of the scan" true;
      dirty := false;
      cur[l] := true;
    else
      cover "notice behind the scan" true;
      dirty := nxt[l];
      nxt[l] := true;
    endif;

    if dirty then
      stored[l] := mask_or(stored[l], m);
    else
      assert tracked_mask(l) = 0 "clean notice to a line that holds notified bytes";
      stored[l] := m;
    endif;
    for i : byte_t do
      if has_byte(m, i) & tracked[l][i] = CLEAN then
        tracked[l][i] := DIRTY;
      endif;
    endfor;

    notice_valid[l] := false;
    canonicalize();
  end;
end;

ruleset arm : boolean do
  rule "tracker takes release_req"
    request_valid & (!arm | watch = WATCH_OFF)
  ==>
  begin
    request_valid := false;
    if !busy then
      pending_waiters := true;
      start_release();
      if arm then
        watch_request(true);
      endif;
    elsif BROKEN = 3 then
      running_waiters := true;
      if arm then
        watch_request(true);
      endif;
    else
      cover "request merged into a pending one" pending;
      pending := true;
      pending_waiters := true;
      if arm then
        watch_request(false);
      endif;
    endif;
    canonicalize();
  end;
end;

rule "tracker starts the pending release"
  pending & !busy
==>
begin
  start_release();
  canonicalize();
end;

rule "tracker issues a writeback"
  active & front < LINES & cur[front]
  & queue_count < DEPTH
  & limit_valid & ((limit = 0 & BROKEN != 2) | total < limit)
==>
begin
  assert stored[front] = tracked_mask(front) "writeback mask differs from the notified bytes";
  queue[queue_count].mask := stored[front];
  queue[queue_count].owed := line_owed(front);
  queue_count := queue_count + 1;
  total := total + 1;
  for i : byte_t do
    tracked[front][i] := CLEAN;
  endfor;
  cur[front] := false;
  front := front + 1;
  canonicalize();
end;

rule "tracker passes a clean line"
  active & front < LINES & !cur[front]
==>
begin
  cover "release runs with a pending request" pending;
  front := front + 1;
end;

rule "tracker finishes the scan"
  active & front = LINES
==>
begin
  active := false;
  draining := true;
  for l : line_t do
    assert !cur[l] "current bit left behind the scan";
    cur[l] := nxt[l];
    nxt[l] := false;
  endfor;
  canonicalize();
end;

rule "tracker sends a writeback"
  queue_count > 0
==>
begin
  assert queue[0].mask != 0 "writeback with an empty mask";
  memory[memory_count] := queue[0];
  memory_count := memory_count + 1;
  for i : 0..DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  outstanding := outstanding + 1;
  canonicalize();
end;

rule "tracker takes an acknowledgment"
  ack_count > 0
==>
begin
  ack_count := ack_count - 1;
  cover "acknowledgment while the limit holds an issue"
    active & front < LINES & cur[front] & limit != 0 & total >= limit;
  if outstanding = 0 then
    error "acknowledgment with nothing outstanding";
  endif;
  outstanding := outstanding - 1;
  total := total - 1;
end;

rule "tracker signals release_done"
  draining & queue_count = 0 & (outstanding = 0 | BROKEN = 4)
==>
begin
  draining := false;
  busy := false;
  if !running_waiters then
    error "release_done with no request waiting";
  endif;
  running_waiters := false;
  if watch = WATCH_RUNNING then
    assert !anything_owed() "release done before a byte notified ahead of its request was written back";
    watch := WATCH_OFF;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Memory side
-- ----------------------------------------------------------------------------

rule "memory acknowledges a writeback"
  memory_count > 0
==>
begin
  for i : fifo_t do
    if i + 1 < memory_count then
      memory[i] := memory[i + 1];
    endif;
  endfor;
  memory_count := memory_count - 1;
  ack_count := ack_count + 1;
  canonicalize();
end;

-- ----------------------------------------------------------------------------
-- Register ring and resets
-- ----------------------------------------------------------------------------

-- The ring domain keeps running, so the control register always crosses
-- again after a core reset.
rule "control register crosses from the ring"
  !limit_valid
==>
begin
  limit_valid := true;
end;

ruleset v : limit_t do
  rule "ring writes the limit"
    !quiet & limit != v
  ==>
  begin
    limit := v;
  end;
end;

-- The memory side is reset with the block, so acknowledgments from before
-- the reset never arrive.  Notified bytes and waiting requests are lost with
-- the slice, by intent.
rule "core reset"
  !quiet
==>
begin
  cover "core reset with writebacks outstanding" memory_count > 0;
  for l : line_t do
    notice_valid[l] := false;
    cur[l] := false;
    nxt[l] := false;
    for i : byte_t do
      tracked[l][i] := CLEAN;
    endfor;
  endfor;
  request_valid := false;
  running_waiters := false;
  pending_waiters := false;
  busy := false;
  active := false;
  draining := false;
  pending := false;
  queue_count := 0;
  outstanding := 0;
  total := 0;
  limit_valid := false;
  watch := WATCH_OFF;
  if BROKEN = 1 then
    for i : fifo_t do
      if i < memory_count then
        memory[i].owed := false;
      endif;
    endfor;
  else
    memory_count := 0;
    ack_count := 0;
  endif;
  canonicalize();
end;

rule "notices stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "notices resume"
  quiet & !busy & !pending
==>
begin
  quiet := false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for l : line_t do
    notice_valid[l] := false;
    cur[l] := false;
    nxt[l] := false;
    for i : byte_t do
      tracked[l][i] := CLEAN;
    endfor;
  endfor;
  request_valid := false;
  running_waiters := false;
  pending_waiters := false;
  busy := false;
  active := false;
  draining := false;
  pending := false;
  queue_count := 0;
  outstanding := 0;
  total := 0;
  ack_count := 0;
  limit := 0;
  limit_valid := false;
  memory_count := 0;
  watch := WATCH_OFF;
  quiet := false;
  canonicalize();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no notified byte is lost"
  forall l : line_t do
    cur[l] | nxt[l] | tracked_mask(l) = 0
  endforall;

invariant "stored mask equals the notified bytes"
  forall l : line_t do
    !(cur[l] | nxt[l]) | stored[l] = tracked_mask(l)
  endforall;

invariant "line in one epoch only"
  forall l : line_t do
    !(cur[l] & nxt[l])
  endforall;

invariant "writebacks counted against the limit"
  total = queue_count + outstanding;
