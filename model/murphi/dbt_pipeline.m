-- ============================================================================
-- dbt_pipeline.m : Conilon-DBT notice and scan pipelines, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  BANKS         : 2;
  LINES         : 3;
  POSITIONS     : 6;
  GROUP_SIZE    : 2;
  GROUPS        : 3;
  DEPTH         : 2;
  LIMIT         : 3;
  MAX_COUNT     : 4;
  READY_STALLS  : true;
  ACK_STALLS    : false;
  READY_CHOICES : (READY_STALLS ? 2 : 1);
  ENV_CHOICES   : 2 * READY_CHOICES * (ACK_STALLS ? 2 : 1);

  -- 0 is the design; each other value reverts one rule (see README.rst)
  BROKEN        : 0;

type
  bank_t   : 0..BANKS-1;
  line_t   : 0..LINES-1;
  pos_t    : 0..POSITIONS-1;
  group_t  : 0..GROUPS-1;
  offset_t : 0..GROUP_SIZE-1;
  search_t : 0..GROUPS;
  count_t  : 0..MAX_COUNT;
  fifo_t   : 0..DEPTH-1;
  memory_t : 0..MAX_COUNT-1;
  choice_t : 0..LINES;
  env_t    : 0..ENV_CHOICES-1;
  bits_t   : array [offset_t] of boolean;
  bitmap_t : array [pos_t] of boolean;

  -- a stored word holds either exactly the notified bytes or stale ones
  word_t   : enum { FRESH, STALE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- Every field that no later cycle reads is kept undefined, because
-- undefined fields compare equal in the state set.

var
  -- notice stages
  notice_valid      : array [bank_t] of boolean;
  notice_line       : array [bank_t] of line_t;

  -- bitmaps
  cur               : bitmap_t;
  nxt               : bitmap_t;

  -- scanner
  busy              : boolean;
  active            : boolean;
  draining          : boolean;
  pending           : boolean;
  done              : boolean;
  pick_valid        : boolean;
  pick_pos          : pos_t;
  group_bits        : bits_t;
  look_valid        : boolean;
  look_group        : group_t;
  look_bits         : bits_t;
  search_from       : search_t;
  notice_issue_last : boolean;

  -- mask banks
  stage_valid       : array [bank_t] of boolean;
  stage_line        : array [bank_t] of line_t;
  stage_dirty       : array [bank_t] of boolean;
  stage_issue       : array [bank_t] of boolean;
  stage_owed        : array [bank_t] of boolean;
  write_pending     : array [bank_t] of boolean;
  write_line        : array [bank_t] of line_t;
  write_data        : array [bank_t] of word_t;
  merge_valid       : array [bank_t] of boolean;
  merge_line        : array [bank_t] of line_t;
  merge_data        : array [bank_t] of word_t;
  read_valid        : array [bank_t] of boolean;
  read_owed         : array [bank_t] of boolean;
  word              : array [pos_t] of word_t;

  -- mask select and writeback queue
  select_valid      : boolean;
  select_owed       : boolean;
  reserved          : count_t;
  queue_space       : boolean;
  queue_empty       : boolean;
  fifo_count        : count_t;
  fifo              : array [fifo_t] of boolean;
  wb_valid          : boolean;
  wb_owed           : boolean;

  -- acknowledgment counter
  ack_q             : boolean;
  outstanding       : count_t;
  total             : count_t;
  issue_ok          : boolean;
  outstanding_zero  : boolean;

  -- memory side
  memory_unacked    : count_t;
  memory            : array [memory_t] of boolean;

  -- lines holding notified bytes, and those the running release owes
  held              : bitmap_t;
  owed              : bitmap_t;
  quiet             : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function group_of(p : pos_t) : group_t;
begin
  return p / GROUP_SIZE;
end;

function offset_of(p : pos_t) : offset_t;
begin
  return p % GROUP_SIZE;
end;

function group_any(g : group_t) : boolean;
begin
  for o : offset_t do
    if cur[g * GROUP_SIZE + o] then
      return true;
    endif;
  endfor;
  return false;
end;

function first_bit(bits : bits_t) : offset_t;
begin
  for o : offset_t do
    if bits[o] then
      return o;
    endif;
  endfor;
  error "first set bit of an empty group";
end;

function anything_owed() : boolean;
begin
  for q : pos_t do
    if owed[q] then
      return true;
    endif;
  endfor;
  for b : bank_t do
    if stage_valid[b] then
      if stage_issue[b] then
        if stage_owed[b] then
          return true;
        endif;
      endif;
    endif;
    if read_valid[b] then
      if read_owed[b] then
        return true;
      endif;
    endif;
  endfor;
  if select_valid then
    if select_owed then
      return true;
    endif;
  endif;
  for i : fifo_t do
    if i < fifo_count then
      if fifo[i] then
        return true;
      endif;
    endif;
  endfor;
  if wb_valid then
    if wb_owed then
      return true;
    endif;
  endif;
  for i : memory_t do
    if i < memory_unacked then
      if memory[i] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the stored word of a line that turned clean is read by no one
procedure retire(p : pos_t);
var
  b : bank_t;
  l : line_t;
begin
  b := p / LINES;
  l := p % LINES;
  if !cur[p] & !nxt[p]
     & !(stage_valid[b] & stage_line[b] = l)
     & !(write_pending[b] & write_line[b] = l) then
    undefine word[p];
  endif;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure clock(c0 : choice_t; c1 : choice_t; e : env_t);
var
  request          : boolean;
  ready            : boolean;
  ack              : boolean;
  pick_bank        : bank_t;
  pick_line        : line_t;
  issue_fire       : boolean;
  notice_issue     : boolean;
  hit              : array [bank_t] of boolean;
  advance          : boolean;
  consumed         : boolean;
  found            : boolean;
  start            : boolean;
  finish           : boolean;
  issued_now       : boolean;
  ahead            : boolean;
  p                : pos_t;
  l                : line_t;
  uses             : 0..3;
  accept           : boolean;
  reserve          : boolean;
  valid_reads      : 0..BANKS;
  issue_owed       : boolean;
  accepted_owed    : boolean;
  read_line        : array [bank_t] of line_t;

  next_pick_valid  : boolean;
  next_pick        : pos_t;
  next_group_bits  : bits_t;
  next_look_valid  : boolean;
  next_look_group  : group_t;
  next_look_bits   : bits_t;
  next_search_from : search_t;
  check_pos        : array [bank_t] of pos_t;
  to_cur           : array [bank_t] of boolean;
  to_nxt           : array [bank_t] of boolean;
  check_dirty      : array [bank_t] of boolean;
  check_issue      : array [bank_t] of boolean;
  check_owed       : array [bank_t] of boolean;
  next_read_valid  : array [bank_t] of boolean;
  next_read_owed   : array [bank_t] of boolean;
  next_select      : boolean;
  next_select_owed : boolean;
begin
  -- environment
  request := e % 2 = 1;
  ready := (e / 2) % READY_CHOICES = 0;
  ack := memory_unacked > 0 & e / (2 * READY_CHOICES) = 0;

  -- issue and picked-line hit
  issue_fire := false;
  if active & pick_valid then
    pick_bank := pick_pos / LINES;
    pick_line := pick_pos % LINES;
    issue_fire := !stage_valid[pick_bank] & !write_pending[pick_bank]
                  & queue_space & issue_ok
                  & (BROKEN = 5 | !notice_issue_last);
  endif;
  notice_issue := false;
  for b : bank_t do
    hit[b] := false;
    if notice_valid[b] & active & pick_valid & !issue_fire then
      hit[b] := b = pick_bank & notice_line[b] = pick_line;
      notice_issue := notice_issue | (hit[b] & queue_space & issue_ok);
    endif;
  endfor;
  advance := issue_fire | notice_issue | !pick_valid;
  cover "pick waits for its bank's port"
    active & pick_valid & (stage_valid[pick_bank] | write_pending[pick_bank]);
  cover "pick waits for queue or limit credit" active & pick_valid & !(queue_space & issue_ok);
  cover "picked-line notice issue" notice_issue;
  cover "picked-line notice without credit" (hit[0] | hit[1]) & !notice_issue;

  -- level two
  next_pick_valid := false;
  consumed := false;
  if active & advance then
    found := false;
    if pick_valid then
      for o : offset_t do
        if !found & o > offset_of(pick_pos) & group_bits[o] then
          found := true;
          next_pick := group_of(pick_pos) * GROUP_SIZE + o;
        endif;
      endfor;
    endif;
    if found then
      next_pick_valid := true;
      next_group_bits := group_bits;
      next_group_bits[offset_of(pick_pos)] := false;
    elsif look_valid then
      next_pick_valid := true;
      next_pick := look_group * GROUP_SIZE + first_bit(look_bits);
      next_group_bits := look_bits;
      consumed := true;
    endif;
  elsif active & pick_valid then
    next_pick_valid := true;
    next_pick := pick_pos;
    next_group_bits := group_bits;
  endif;

  -- level one while active
  next_look_valid := false;
  if active & consumed then
    for g : group_t do
      if !next_look_valid & g >= search_from & group_any(g) then
        next_look_valid := true;
        next_look_group := g;
      endif;
    endfor;
    if next_look_valid then
      cover "level one passes over a group" next_look_group > search_from;
      for o : offset_t do
        next_look_bits[o] := cur[next_look_group * GROUP_SIZE + o];
      endfor;
      next_search_from := next_look_group + 1;
    else
      next_search_from := GROUPS;
    endif;
  elsif active then
    next_look_valid := look_valid;
    if look_valid then
      next_look_group := look_group;
      next_look_bits := look_bits;
    endif;
    next_search_from := search_from;
  endif;

  -- race check
  for b : bank_t do
    to_cur[b] := false;
    to_nxt[b] := false;
    check_dirty[b] := false;
    check_issue[b] := false;
    if notice_valid[b] then
      p := b * LINES + notice_line[b];
      check_pos[b] := p;
      if !active then
        to_cur[b] := true;
        check_dirty[b] := cur[p];
      else
        issued_now := issue_fire & p = pick_pos;
        cover "notice in the cycle of its line's issue" issued_now;
        if cur[p] & !issued_now then
          check_dirty[b] := true;
          check_issue[b] := hit[b] & notice_issue;
        else
          if BROKEN = 1 then
            ahead := (next_pick_valid & p > next_pick)
                     | (next_look_valid & group_of(p) >= next_look_group);
          elsif BROKEN = 4 then
            ahead := (pick_valid & group_of(p) = group_of(pick_pos) & p > pick_pos)
                     | (look_valid & group_of(p) >= look_group);
          else
            ahead := (next_pick_valid & group_of(p) = group_of(next_pick) & p > next_pick)
                     | (next_look_valid & group_of(p) >= next_look_group);
          endif;
          cover "clean notice joins the running release" ahead;
          cover "clean notice goes to the next epoch" !ahead;
          to_cur[b] := ahead;
          to_nxt[b] := !ahead;
          check_dirty[b] := !ahead & (nxt[p] | (BROKEN = 2 & cur[p]));
        endif;
      endif;
    endif;
  endfor;

  -- notified bytes leave with an issue and join with a checked notice
  issue_owed := false;
  if issue_fire then
    assert word[pick_pos] = FRESH "writeback of a stale word";
    issue_owed := owed[pick_pos];
    held[pick_pos] := false;
    owed[pick_pos] := false;
  endif;
  for b : bank_t do
    if notice_valid[b] then
      p := check_pos[b];
      if check_issue[b] then
        check_owed[b] := owed[p];
        held[p] := false;
        owed[p] := false;
      else
        assert check_dirty[b] | !held[p] "clean write over notified bytes";
        held[p] := true;
        if active & to_cur[b] then
          owed[p] := true;
        endif;
      endif;
    endif;
  endfor;

  -- set and clear
  if issue_fire | notice_issue then
    cur[pick_pos] := false;
  endif;
  for b : bank_t do
    if notice_valid[b] then
      p := check_pos[b];
      if to_cur[b] then
        cur[p] := true;
      endif;
      if to_nxt[b] then
        nxt[p] := true;
      endif;
      assert !(cur[p] & nxt[p]) "line in both epochs";
    endif;
  endfor;

  -- same-cycle bypass into both levels
  if active & BROKEN != 6 then
    for b : bank_t do
      if to_cur[b] then
        p := check_pos[b];
        if next_pick_valid & group_of(p) = group_of(next_pick) then
          next_group_bits[offset_of(p)] := true;
        endif;
        if next_look_valid & group_of(p) = next_look_group then
          next_look_bits[offset_of(p)] := true;
        endif;
      endif;
    endfor;
  endif;

  -- release start with the idle pre-search over this cycle's bitmap
  start := (request | pending) & !busy;
  if start then
    next_pick_valid := false;
    for g : group_t do
      if !next_look_valid & group_any(g) then
        next_look_valid := true;
        next_look_group := g;
      endif;
    endfor;
    if next_look_valid then
      for o : offset_t do
        next_look_bits[o] := cur[next_look_group * GROUP_SIZE + o];
      endfor;
      next_search_from := next_look_group + 1;
    else
      next_search_from := GROUPS;
    endif;
  endif;

  -- scan finish swaps the epochs
  finish := active & !next_pick_valid & !next_look_valid;
  if finish then
    cover "scan finishes with lines in the next epoch"
      exists q : pos_t do nxt[q] endexists;
    cur := nxt;
    for q : pos_t do
      nxt[q] := false;
    endfor;
  endif;

  -- mask banks
  for b : bank_t do
    uses := 0;
    next_read_valid[b] := false;

    -- second port edge of a read-modify-write
    if write_pending[b] then
      uses := uses + 1;
      assert write_data[b] = FRESH "stored word holds bytes already written back";
      word[b * LINES + write_line[b]] := FRESH;
      merge_valid[b] := true;
      merge_line[b] := write_line[b];
      merge_data[b] := FRESH;
      write_pending[b] := false;
      undefine write_line[b];
      undefine write_data[b];
    endif;

    -- stage cycle of a checked notice
    if stage_valid[b] then
      uses := uses + 1;
      l := stage_line[b];
      p := b * LINES + l;
      if stage_issue[b] & !(BROKEN = 3 & merge_valid[b] & merge_line[b] = l) then
        assert word[p] = FRESH "picked-line writeback of a stale word";
        word[p] := STALE;
        next_read_valid[b] := true;
        next_read_owed[b] := stage_owed[b];
        read_line[b] := l;
        if BROKEN != 7 then
          merge_valid[b] := false;
          undefine merge_line[b];
          undefine merge_data[b];
        elsif merge_valid[b] & merge_line[b] = l then
          merge_data[b] := STALE;
        endif;
      elsif !stage_dirty[b] then
        word[p] := FRESH;
        merge_valid[b] := true;
        merge_line[b] := l;
        merge_data[b] := FRESH;
      elsif merge_valid[b] & merge_line[b] = l then
        cover "dirty notice written from the merge register" true;
        assert merge_data[b] = FRESH "stored word holds bytes already written back";
        word[p] := FRESH;
      else
        cover "dirty notice read and written" true;
        write_pending[b] := true;
        write_line[b] := l;
        write_data[b] := word[p];
      endif;
    endif;

    -- scanner issue
    if issue_fire & pick_bank = b then
      uses := uses + 1;
      word[pick_pos] := STALE;
      next_read_valid[b] := true;
      next_read_owed[b] := issue_owed;
      read_line[b] := pick_line;
      if merge_valid[b] & merge_line[b] = pick_line then
        if BROKEN = 7 then
          merge_data[b] := STALE;
        else
          merge_valid[b] := false;
          undefine merge_line[b];
          undefine merge_data[b];
        endif;
      endif;
    endif;

    assert uses <= 1 "two uses of one SRAM port at one edge";
  endfor;

  -- stage registers load at the end of the check cycle
  for b : bank_t do
    stage_valid[b] := notice_valid[b];
    if notice_valid[b] then
      stage_line[b] := notice_line[b];
      stage_dirty[b] := check_dirty[b];
      stage_issue[b] := check_issue[b];
      if check_issue[b] then
        stage_owed[b] := check_owed[b];
      else
        undefine stage_owed[b];
      endif;
    else
      undefine stage_line[b];
      undefine stage_dirty[b];
      undefine stage_issue[b];
      undefine stage_owed[b];
    endif;
  endfor;

  -- mask select
  valid_reads := 0;
  next_select := false;
  for b : bank_t do
    if read_valid[b] then
      valid_reads := valid_reads + 1;
      next_select := true;
      next_select_owed := read_owed[b];
    endif;
  endfor;
  assert valid_reads <= 1 "two banks drive the mask select in one cycle";

  -- writeback queue and output register
  accept := wb_valid & ready;
  cover "writeback held by wb_ready" wb_valid & !ready;
  reserve := issue_fire | notice_issue;
  if accept then
    accepted_owed := wb_owed;
  endif;
  if !wb_valid | accept then
    if fifo_count > 0 then
      wb_valid := true;
      wb_owed := fifo[0];
      for i : fifo_t do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i + 1];
        endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    else
      wb_valid := false;
      undefine wb_owed;
    endif;
  endif;
  if select_valid then
    assert fifo_count < DEPTH "writeback queue overflow";
    fifo[fifo_count] := select_owed;
    fifo_count := fifo_count + 1;
  endif;
  reserved := reserved + (reserve ? 1 : 0) - (accept ? 1 : 0);
  assert reserved <= DEPTH "queue reserved beyond its depth";
  queue_space := reserved < DEPTH;
  queue_empty := reserved = 0;

  -- memory side
  if ack then
    for i : memory_t do
      if i + 1 < memory_unacked then
        memory[i] := memory[i + 1];
      endif;
    endfor;
    memory_unacked := memory_unacked - 1;
    undefine memory[memory_unacked];
  endif;
  if accept then
    memory[memory_unacked] := accepted_owed;
    memory_unacked := memory_unacked + 1;
  endif;

  -- acknowledgment counter
  assert !ack_q | outstanding > 0 "acknowledgment underflow";
  outstanding := outstanding + (accept ? 1 : 0) - (ack_q ? 1 : 0);
  total := total + (reserve ? 1 : 0) - (ack_q ? 1 : 0);
  issue_ok := LIMIT = 0 | total < LIMIT;
  outstanding_zero := outstanding = 0;
  ack_q := ack;

  -- release control
  if done then
    done := false;
  elsif draining & queue_empty & outstanding_zero then
    done := true;
    draining := false;
    busy := false;
  endif;
  if start then
    busy := true;
    pending := false;
  elsif request & busy then
    cover "request while a release runs" true;
    pending := true;
  endif;
  active := start | (active & !finish);
  if finish then
    draining := true;
  endif;

  -- scanner registers
  pick_valid := next_pick_valid;
  look_valid := next_look_valid;
  if next_pick_valid then
    pick_pos := next_pick;
    group_bits := next_group_bits;
  else
    undefine pick_pos;
    undefine group_bits;
  endif;
  if next_look_valid then
    look_group := next_look_group;
    look_bits := next_look_bits;
  else
    undefine look_group;
    undefine look_bits;
  endif;
  if active then
    search_from := next_search_from;
  else
    undefine search_from;
  endif;
  notice_issue_last := notice_issue;

  for b : bank_t do
    read_valid[b] := next_read_valid[b];
    if next_read_valid[b] then
      read_owed[b] := next_read_owed[b];
    else
      undefine read_owed[b];
    endif;
  endfor;
  select_valid := next_select;
  if next_select then
    select_owed := next_select_owed;
  else
    undefine select_owed;
  endif;

  -- a release owes its done every line of the current epoch
  if start then
    assert !anything_owed() "release starts with bytes owed to an earlier one";
    for q : pos_t do
      assert !held[q] | cur[q] "release starts with notified bytes outside the current epoch";
      owed[q] := cur[q];
    endfor;
  endif;
  if done then
    assert !anything_owed() "release done before a byte of its epoch was written back";
  endif;

  -- notice stages sample the ports
  notice_valid[0] := c0 != 0;
  notice_valid[1] := c1 != 0;
  if c0 != 0 then
    notice_line[0] := c0 - 1;
  else
    undefine notice_line[0];
  endif;
  if c1 != 0 then
    notice_line[1] := c1 - 1;
  else
    undefine notice_line[1];
  endif;

  -- lines that turned clean at this edge
  for b : bank_t do
    if next_read_valid[b] then
      retire(b * LINES + read_line[b]);
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start and rules
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for b : bank_t do
    notice_valid[b] := false;
    stage_valid[b] := false;
    write_pending[b] := false;
    merge_valid[b] := false;
    read_valid[b] := false;
  endfor;
  for q : pos_t do
    cur[q] := false;
    nxt[q] := false;
    held[q] := false;
    owed[q] := false;
  endfor;
  busy := false;
  active := false;
  draining := false;
  pending := false;
  done := false;
  pick_valid := false;
  look_valid := false;
  notice_issue_last := false;
  select_valid := false;
  reserved := 0;
  queue_space := true;
  queue_empty := true;
  fifo_count := 0;
  wb_valid := false;
  ack_q := false;
  outstanding := 0;
  total := 0;
  issue_ok := true;
  outstanding_zero := true;
  memory_unacked := 0;
  quiet := false;
end;

-- The environment keeps to the notice protocol (one notice in two cycles a
-- bank) and to the memory side (an acknowledgment one cycle after a writeback
-- is taken).  Once notices stop, wb_ready is held high, so a quiet state has
-- one successor and a release that cannot finish shows as a deadlock.
ruleset c0 : choice_t; c1 : choice_t; e : env_t do
  rule "clock"
    (c0 = 0 | (!quiet & !notice_valid[0]))
    & (c1 = 0 | (!quiet & !notice_valid[1]))
    & (e % 2 = 0 | (!quiet & !pending))
    & (e < 2 | (!quiet & ((e / 2) % READY_CHOICES = 0 | wb_valid)
                         & (e / (2 * READY_CHOICES) = 0 | memory_unacked > 0)))
  ==>
  begin
    clock(c0, c1, e);
  end;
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
-- Properties
-- ----------------------------------------------------------------------------

invariant "no notified byte is lost"
  forall q : pos_t do
    !held[q] | cur[q] | nxt[q]
  endforall;

invariant "stored word equals the notified bytes"
  forall b : bank_t do
    forall l : line_t do
      !(cur[b * LINES + l] | nxt[b * LINES + l])
      | (stage_valid[b] & stage_line[b] = l)
      | (write_pending[b] & write_line[b] = l)
      | (held[b * LINES + l] & word[b * LINES + l] = FRESH)
    endforall
  endforall;

invariant "queue reservations match the entries in flight"
  reserved = fifo_count + (select_valid ? 1 : 0) + (wb_valid ? 1 : 0)
             + (read_valid[0] ? 1 : 0) + (read_valid[1] ? 1 : 0)
             + ((stage_valid[0] & stage_issue[0]) ? 1 : 0)
             + ((stage_valid[1] & stage_issue[1]) ? 1 : 0);

invariant "writebacks counted against the limit"
  total = reserved + outstanding;

invariant "picked line is dirty"
  !(active & pick_valid) | cur[pick_pos];
