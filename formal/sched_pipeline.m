-- ============================================================================
-- sched_pipeline.m
-- DRAM scheduler pick and bank-state pipeline, cycle model
-- ============================================================================

const
  BANKS         : 2;
  ROWS          : 2;
  QUEUE_DEPTH   : 3;
  WRITES        : 2;
  READS         : 3;
  BLOCK_BURSTS  : 2;

  -- read staging entries, cut from 6, where 0 leaves the credits out
  READ_STAGING  : 1;

  -- DRAM_TIMING reset values in clk_core cycles, tRFC cut from 20
  T_RCD         : 2;
  T_RP          : 2;
  T_RAS         : 5;
  T_WR          : 5;
  T_RTP         : 2;
  T_WTR         : 4;
  T_RTW         : 2;
  T_RRD         : 2;
  T_RFC         : 3;
  TIMER_MAX     : 4;

  -- rule switches, each one cleared by one expected-fail run
  ROW_MASK      : true;
  PRE_BLOCK     : true;
  RANK_LIVE     : true;
  WRITE_RESERVE : true;
  READS_YIELD   : true;

  -- oldest read while it waits for the host
  WAIT_YIELDS   : true;
  WAIT_NO_HOLD  : true;

  -- host may stop taking read beats for good
  HOST_STOPS    : false;

  NO_BLOCK      : WRITES;
  NO_SLOT       : QUEUE_DEPTH;
  NO_ROW        : QUEUE_DEPTH;
  PICK_PREA     : QUEUE_DEPTH + 1;
  PICK_REF      : QUEUE_DEPTH + 2;

type
  bank_t     : 0..BANKS-1;
  row_t      : 0..ROWS-1;
  slot_t     : 0..QUEUE_DEPTH-1;
  fill_t     : 0..QUEUE_DEPTH;
  seq_t      : 0..READS-1;
  block_t    : 0..WRITES-1;
  target_t   : 0..WRITES;
  writes_t   : 0..WRITES;
  reads_t    : 0..READS;
  bursts_t   : 0..BLOCK_BURSTS;
  timer_t    : 0..TIMER_MAX;
  staged_t   : 0..READ_STAGING;
  row_pick_t : 0..QUEUE_DEPTH+2;
  col_pick_t : enum { COL_NONE, COL_WRITE, COL_READ };
  touched_t  : array [bank_t] of boolean;
  refresh_t  : enum { REFRESH_IDLE, REFRESH_DUE, REFRESH_DONE };

  bank_state_t : record
    open : boolean;
    row  : row_t;
    rcd  : timer_t;
    ras  : timer_t;
    wr   : timer_t;
    rtp  : timer_t;
    rp   : timer_t;
  end;

  position_t : record
    bank : bank_t;
    row  : row_t;
  end;

  -- registered bank view, which an entry's row turns into its flags
  bank_flags_t : record
    open   : boolean;
    row    : row_t;
    act_ok : boolean;
    col_ok : boolean;
    pre_ok : boolean;
  end;

  rank_flags_t : record
    act_ok   : boolean;
    read_ok  : boolean;
    write_ok : boolean;
  end;

  entry_t : record
    write   : boolean;
    seq     : seq_t;
    bank    : bank_t;
    row     : row_t;
    collide : target_t;
    bursts  : bursts_t;
    flagged : boolean;
    owner   : boolean;
  end;

var
  -- bank table and timers
  bank         : array [bank_t] of bank_state_t;
  rrd          : timer_t;
  wtr          : timer_t;
  rtw          : timer_t;
  rfc          : timer_t;

  -- registered flags and last-cycle commands
  flags        : array [bank_t] of bank_flags_t;
  rank_flags   : rank_flags_t;
  row_touched  : touched_t;
  col_touched  : touched_t;

  -- block positions, fixed at reset
  block        : array [block_t] of position_t;

  -- queue, oldest entry in slot 0
  queue        : array [slot_t] of entry_t;
  queue_fill   : fill_t;

  -- requests
  writes_in    : writes_t;
  writes_taken : writes_t;
  writes_done  : writes_t;
  reads_in     : reads_t;
  reads_done   : reads_t;
  refresh      : refresh_t;

  -- read staging, entries taken by READs and entries holding data
  staged       : staged_t;
  returned     : staged_t;
  host_wait    : boolean;
  host_stopped : boolean;

-- ============================================================================
-- Queue view
-- ============================================================================

function used(slot : slot_t) : boolean;
begin
  return slot < queue_fill;
end;

function oldest(write : boolean) : fill_t;
begin
  for s : slot_t do
    if used(s) then
      if queue[s].write = write then
        return s;
      end;
    end;
  end;
  return NO_SLOT;
end;

-- READ credit
function staging_free() : boolean;
begin
  return READ_STAGING = 0 | staged < READ_STAGING;
end;

-- every entry holds data
function staging_full() : boolean;
begin
  return READ_STAGING > 0 & returned = READ_STAGING;
end;

-- Blocks and the oldest read claim their banks, the read not while it waits
-- for the host.
function claims(slot : slot_t) : boolean;
begin
  if queue[slot].write then
    return true;
  end;
  return oldest(false) = slot & !(WAIT_YIELDS & host_wait);
end;

-- The oldest claimant of a bank owns it. Any other read owns its bank only
-- while it is the oldest entry there and nothing claims the bank. Without
-- READS_YIELD the oldest entry owns the bank.
function owner(slot : slot_t) : boolean;
begin
  for s : slot_t do
    if used(s) & s != slot then
      if queue[s].bank = queue[slot].bank then
        if !READS_YIELD then
          if s < slot then
            return false;
          end;
        elsif claims(slot) then
          if s < slot & claims(s) then
            return false;
          end;
        elsif s < slot | claims(s) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function block_started() : boolean;
var
  w : fill_t;
begin
  w := oldest(true);
  if w = NO_SLOT then
    return false;
  end;
  return queue[w].bursts < BLOCK_BURSTS;
end;

-- Hold range [COMMITTED, WRITE_ADDR) over a block that the drain has taken
function uncommitted(k : target_t) : boolean;
begin
  if k = NO_BLOCK then
    return false;
  end;
  return writes_taken > k & writes_done <= k;
end;

-- Hold at the pick, which also covers a queued block before the drain
-- reaches the read's burst
function held(k : target_t) : boolean;
begin
  if k = NO_BLOCK then
    return false;
  end;
  return (writes_taken > k | writes_in > k) & writes_done <= k;
end;

function masked(b : bank_t) : boolean;
begin
  return ROW_MASK & row_touched[b];
end;

function any_touched(touched : touched_t) : boolean;
begin
  for b : bank_t do
    if touched[b] then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Rank limits
-- ============================================================================

function rank_act_ok() : boolean;
begin
  if RANK_LIVE then
    return rrd = 0 & rfc = 0;
  end;
  return rank_flags.act_ok;
end;

function rank_read_ok() : boolean;
begin
  if RANK_LIVE then
    return wtr = 0 & rfc = 0;
  end;
  return rank_flags.read_ok;
end;

function rank_write_ok() : boolean;
begin
  if RANK_LIVE then
    return rtw = 0 & rfc = 0;
  end;
  return rank_flags.write_ok;
end;

-- ============================================================================
-- Pick
-- ============================================================================

function hit(slot : slot_t) : boolean;
begin
  if !flags[queue[slot].bank].open then
    return false;
  end;
  return flags[queue[slot].bank].row = queue[slot].row;
end;

-- A PRE waits while another slot of its bank, the oldest of its kind, hits
-- the open row. A held read still holds it. A read that waits for the host
-- holds it only while it has a free entry.
function column_ready(slot : slot_t) : boolean;
var
  b : bank_t;
begin
  b := queue[slot].bank;
  if !queue[slot].flagged | !hit(slot) | !flags[b].col_ok then
    return false;
  end;
  if oldest(queue[slot].write) != slot then
    return false;
  end;
  return queue[slot].write | staging_free() | !(WAIT_NO_HOLD & host_wait);
end;

function pre_waits(pick : slot_t) : boolean;
begin
  for s : slot_t do
    if used(s) & s != pick then
      if queue[s].bank = queue[pick].bank & column_ready(s) then
        return true;
      end;
    end;
  end;
  return false;
end;

function row_ok(pick : row_pick_t) : boolean;
var
  b : bank_t;
begin
  if pick = NO_ROW then
    return true;
  end;

  -- refresh
  if pick = PICK_PREA | pick = PICK_REF then
    if refresh != REFRESH_DUE | block_started() then
      return false;
    end;
    if ROW_MASK & any_touched(row_touched) then
      return false;
    end;
    if pick = PICK_PREA then
      if PRE_BLOCK & any_touched(col_touched) then
        return false;
      end;
      for x : bank_t do
        if flags[x].open then
          if !flags[x].pre_ok then
            return false;
          end;
        end;
      end;
      return exists x : bank_t do flags[x].open end;
    end;
    for x : bank_t do
      if flags[x].open then
        return false;
      end;
      if !flags[x].act_ok then
        return false;
      end;
    end;
    return true;
  end;

  -- ACT or PRE for the oldest entry of a bank
  if !used(pick) then
    return false;
  end;
  if !queue[pick].flagged | !queue[pick].owner | hit(pick) then
    return false;
  end;
  b := queue[pick].bank;
  if masked(b) then
    return false;
  end;
  if !flags[b].open then
    return flags[b].act_ok & refresh != REFRESH_DUE & rank_act_ok();
  end;
  return flags[b].pre_ok & !(PRE_BLOCK & col_touched[b]) & !pre_waits(pick);
end;

function col_slot(pick : col_pick_t) : fill_t;
begin
  if pick = COL_WRITE then
    return oldest(true);
  end;
  return oldest(false);
end;

function col_ok(pick : col_pick_t) : boolean;
var
  s : fill_t;
begin
  if pick = COL_NONE then
    return true;
  end;
  s := col_slot(pick);
  if s = NO_SLOT then
    return false;
  end;
  if !queue[s].flagged | !hit(s) | !flags[queue[s].bank].col_ok then
    return false;
  end;
  if masked(queue[s].bank) then
    return false;
  end;
  if pick = COL_WRITE then
    if writes_taken <= queue[s].seq then
      return false;
    end;
    if refresh = REFRESH_DUE & queue[s].bursts = BLOCK_BURSTS then
      return false;
    end;
    return rank_write_ok();
  end;
  if block_started() | refresh = REFRESH_DUE | !staging_free() then
    return false;
  end;
  if held(queue[s].collide) then
    return false;
  end;
  return rank_read_ok();
end;

function pair_fits(row : row_pick_t; col : col_pick_t) : boolean;
begin
  if row = NO_ROW | col = COL_NONE then
    return true;
  end;
  if row = PICK_PREA | row = PICK_REF then
    return false;
  end;
  return queue[row].bank != queue[col_slot(col)].bank;
end;

function pair_ok(row : row_pick_t; col : col_pick_t) : boolean;
begin
  return row_ok(row) & col_ok(col) & pair_fits(row, col);
end;

-- A command slot is left empty only when nothing is eligible for it. The
-- pair itself has passed pair_ok, so only the other slot is checked again.
function maximal(row : row_pick_t; col : col_pick_t) : boolean;
begin
  if row = NO_ROW then
    for r : row_pick_t do
      if r != NO_ROW then
        if row_ok(r) & pair_fits(r, col) then
          return false;
        end;
      end;
    end;
  end;
  if col = COL_NONE then
    for c : col_pick_t do
      if c != COL_NONE then
        if col_ok(c) & pair_fits(row, c) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- ============================================================================
-- DRAM checker
-- ============================================================================

procedure check_pre(b : bank_t);
begin
  if !bank[b].open then
    error "PRE to a closed bank";
  end;
  if bank[b].ras != 0 then
    error "PRE inside tRAS";
  end;
  if bank[b].wr != 0 then
    error "PRE inside write recovery";
  end;
  if bank[b].rtp != 0 then
    error "PRE inside tRTP";
  end;
end;

procedure check_row(pick : row_pick_t);
var
  b : bank_t;
begin
  if pick = NO_ROW then
    return;
  end;
  if rfc != 0 then
    error "command inside tRFC";
  end;
  if pick = PICK_PREA then
    for x : bank_t do
      if bank[x].open then
        check_pre(x);
      end;
    end;
    return;
  end;
  if pick = PICK_REF then
    for x : bank_t do
      if bank[x].open then
        error "REF with a bank open";
      end;
      if bank[x].rp != 0 then
        error "REF inside tRP";
      end;
    end;
    return;
  end;
  b := queue[pick].bank;
  if flags[b].open then
    check_pre(b);
    return;
  end;
  if bank[b].open then
    error "ACT to an open bank";
  end;
  if bank[b].rp != 0 then
    error "ACT inside tRP";
  end;
  if rrd != 0 then
    error "ACT inside tRRD";
  end;
end;

-- Column commands use phase 2, after the row command of the same cycle.
procedure check_col(row : row_pick_t; pick : col_pick_t);
var
  s : fill_t;
  b : bank_t;
begin
  if pick = COL_NONE then
    if block_started() then
      error "block WRITEs not back to back";
    end;
    return;
  end;
  s := col_slot(pick);
  b := queue[s].bank;

  if row = PICK_PREA | row = PICK_REF then
    error "column command behind PREA or REF";
  end;
  if row != NO_ROW then
    if queue[row].bank = b then
      if bank[b].open then
        error "column command behind PRE to its bank";
      else
        error "column command inside tRCD";
      end;
    end;
  end;
  if !bank[b].open then
    error "column command to a closed bank";
  end;
  if bank[b].row != queue[s].row then
    error "column command to another row";
  end;
  if bank[b].rcd != 0 then
    error "column command inside tRCD";
  end;
  if rfc != 0 then
    error "command inside tRFC";
  end;

  if pick = COL_WRITE then
    if rtw != 0 then
      error "WRITE inside tRTW";
    end;
    if queue[s].seq != writes_done then
      error "WRITE out of block order";
    end;
  else
    if block_started() then
      error "block WRITEs not back to back";
    end;
    if wtr != 0 then
      error "READ inside tWTR";
    end;
    if queue[s].seq != reads_done then
      error "READ out of host order";
    end;
    if uncommitted(queue[s].collide) then
      error "READ of uncommitted bytes";
    end;
  end;
end;

-- ============================================================================
-- State update
-- ============================================================================

procedure tick(var timer : timer_t);
begin
  if !isundefined(timer) then
    if timer > 0 then
      timer := timer - 1;
    end;
  end;
end;

procedure register_flags();
begin
  for b : bank_t do
    undefine flags[b];
    flags[b].open := bank[b].open;
    if bank[b].open then
      flags[b].row := bank[b].row;
      flags[b].col_ok := bank[b].rcd <= 1;
      flags[b].pre_ok := bank[b].ras <= 1 & bank[b].wr <= 1 & bank[b].rtp <= 1;
    else
      flags[b].act_ok := bank[b].rp <= 1;
    end;
  end;
  if !RANK_LIVE then
    rank_flags.act_ok := rrd <= 1 & rfc <= 1;
    rank_flags.read_ok := wtr <= 1 & rfc <= 1;
    rank_flags.write_ok := rtw <= 1 & rfc <= 1;
  end;
  for s : slot_t do
    if used(s) then
      queue[s].flagged := true;
      queue[s].owner := owner(s);
    end;
  end;
end;

procedure close_bank(b : bank_t);
begin
  undefine bank[b];
  bank[b].open := false;
  bank[b].rp := T_RP - 1;
end;

procedure remove_entry(slot : slot_t);
begin
  for s : slot_t do
    if s >= slot & s + 1 < queue_fill then
      queue[s] := queue[s + 1];
    end;
  end;
  queue_fill := queue_fill - 1;
  undefine queue[queue_fill];
end;

-- A read of a written block collides with nothing any more. Dropping the
-- block number merges it with the same read entered without one.
procedure forget_written(slot : slot_t);
begin
  if queue[slot].collide != NO_BLOCK then
    if writes_done > queue[slot].collide then
      queue[slot].collide := NO_BLOCK;
    end;
  end;
end;

procedure advance(row : row_pick_t; col : col_pick_t);
var
  b   : bank_t;
  s   : fill_t;
  pre : boolean;
begin
  if row < NO_ROW then
    pre := flags[queue[row].bank].open;
  end;
  register_flags();

  -- Host wait. It clears only with every entry free, so that a host taking a
  -- beat now and then does not hand the bank back between a block's PRE and
  -- ACT. The beat on offer is seen in this cycle, one cycle ahead of the
  -- registered refusal of the RTL.
  if staged = 0 then
    host_wait := false;
  elsif !staging_free() & returned > 0 then
    host_wait := true;
  end;

  -- timers
  for x : bank_t do
    tick(bank[x].rcd);
    tick(bank[x].ras);
    tick(bank[x].wr);
    tick(bank[x].rtp);
    tick(bank[x].rp);
    row_touched[x] := false;
    col_touched[x] := false;
  end;
  tick(rrd);
  tick(wtr);
  tick(rtw);
  tick(rfc);

  -- row command
  if row = PICK_PREA then
    for x : bank_t do
      if bank[x].open then
        close_bank(x);
      end;
      row_touched[x] := true;
    end;
  elsif row = PICK_REF then
    rfc := T_RFC - 1;
    refresh := REFRESH_DONE;
    for x : bank_t do
      row_touched[x] := true;
    end;
  elsif row != NO_ROW then
    b := queue[row].bank;
    row_touched[b] := true;
    if pre then
      close_bank(b);
    else
      undefine bank[b];
      bank[b].open := true;
      bank[b].row := queue[row].row;
      bank[b].rcd := T_RCD - 1;
      bank[b].ras := T_RAS - 1;
      bank[b].wr := 0;
      bank[b].rtp := 0;
      rrd := T_RRD - 1;
    end;
  end;

  -- column command
  if col != COL_NONE then
    s := col_slot(col);
    b := queue[s].bank;
    col_touched[b] := true;
    if col = COL_WRITE then
      bank[b].wr := T_WR - 1;
      wtr := T_WTR - 1;
      queue[s].bursts := queue[s].bursts - 1;
      if queue[s].bursts = 0 then
        writes_done := writes_done + 1;
        remove_entry(s);
        for x : slot_t do
          if used(x) then
            if !queue[x].write then
              forget_written(x);
            end;
          end;
        end;
      end;
    else
      bank[b].rtp := T_RTP - 1;
      rtw := T_RTW - 1;
      if READ_STAGING > 0 then
        staged := staged + 1;
      end;
      reads_done := reads_done + 1;
      remove_entry(s);
    end;
  end;

  if reads_done = READS then
    undefine host_wait;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- The first block is placed at bank 0, row 0 and the second at its row or
-- at row 0 of bank 1. Consecutive 2 KB blocks never lie in two rows of one
-- bank, and the rows of bank 1 are symmetric.
ruleset second : bank_t do
startstate "reset"
begin
  block[0].bank := 0;
  block[0].row := 0;
  block[1].bank := second;
  block[1].row := 0;
  for b : bank_t do
    undefine bank[b];
    bank[b].open := false;
    bank[b].rp := 0;
    undefine flags[b];
    flags[b].open := false;
    flags[b].act_ok := true;
    row_touched[b] := false;
    col_touched[b] := false;
  end;
  rrd := 0;
  wtr := 0;
  rtw := 0;
  rfc := 0;
  undefine rank_flags;
  if !RANK_LIVE then
    rank_flags.act_ok := true;
    rank_flags.read_ok := true;
    rank_flags.write_ok := true;
  end;

  undefine queue;
  queue_fill := 0;
  writes_in := 0;
  writes_taken := 0;
  writes_done := 0;
  reads_in := 0;
  reads_done := 0;
  refresh := REFRESH_IDLE;
  staged := 0;
  returned := 0;
  host_wait := false;
  host_stopped := false;
end;
end;

-- ============================================================================
-- Requests
-- ============================================================================

rule "block command enters the queue"
  writes_in < WRITES & queue_fill < QUEUE_DEPTH
==>
begin
  queue[queue_fill].write := true;
  queue[queue_fill].seq := writes_in;
  queue[queue_fill].bank := block[writes_in].bank;
  queue[queue_fill].row := block[writes_in].row;
  queue[queue_fill].bursts := BLOCK_BURSTS;
  queue[queue_fill].flagged := false;
  queue_fill := queue_fill + 1;
  writes_in := writes_in + 1;
end;

-- A colliding read addresses the last burst of a block.
ruleset b : bank_t; r : row_t; collide : target_t do
  rule "read enters the queue"
    reads_in < READS & queue_fill < QUEUE_DEPTH
    & (WRITE_RESERVE -> queue_fill + 1 < QUEUE_DEPTH)
    & (collide != NO_BLOCK -> b = block[collide].bank & r = block[collide].row & !uncommitted(collide))
  ==>
  begin
    queue[queue_fill].write := false;
    queue[queue_fill].seq := reads_in;
    queue[queue_fill].bank := b;
    queue[queue_fill].row := r;
    queue[queue_fill].collide := collide;
    forget_written(queue_fill);
    queue[queue_fill].flagged := false;
    queue_fill := queue_fill + 1;
    reads_in := reads_in + 1;
  end;
end;

rule "drain stages a block"
  writes_taken < WRITES
==>
begin
  writes_taken := writes_taken + 1;
end;

rule "read data return"
  returned < staged
==>
begin
  returned := returned + 1;
end;

rule "host takes a read beat"
  returned > 0 & !host_stopped
==>
begin
  staged := staged - 1;
  returned := returned - 1;
end;

-- A stop before the staging is full is left out. Until the staging fills,
-- it behaves as a host that has not taken a beat yet.
rule "host stops taking read beats"
  HOST_STOPS & !host_stopped & staging_full()
==>
begin
  host_stopped := true;
end;

rule "refresh falls due"
  refresh = REFRESH_IDLE
==>
begin
  refresh := REFRESH_DUE;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

ruleset row : row_pick_t; col : col_pick_t do
  rule "cycle"
    pair_ok(row, col) & maximal(row, col)
  ==>
  begin
    check_row(row);
    check_col(row, col);
    advance(row, col);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "every request completes"
  HOST_STOPS
  | writes_done = WRITES & reads_done = READS & staged = 0 & refresh = REFRESH_DONE;

-- With the host stopped, reads may wait for good but blocks and refresh
-- must still complete.
liveness "every block completes"
  !HOST_STOPS | writes_done = WRITES & refresh = REFRESH_DONE;
