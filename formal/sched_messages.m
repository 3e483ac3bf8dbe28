-- ============================================================================
-- sched_messages.m
-- DRAM scheduler messages, hold and ordering rules
-- ============================================================================

const
  BLOCKS        : 2;
  BLOCK_BEATS   : 2;
  BEATS         : 4;
  QUEUE_DEPTH   : 3;
  STAGE_DEPTH   : 2;
  READ_STAGE    : 2;
  HOST_READS    : 3;

  -- rule switches, each one cleared by one expected-fail run
  HOLD_AT_PICK  : true;
  RANGE_AT_PICK : true;
  WRITE_RESERVE : true;
  READ_ORDER    : true;
  WRITE_ORDER   : true;
  SHORT_BLOCKS  : true;
  LEFTOVERS     : true;

type
  beat_t    : 0..BEATS-1;
  addr_t    : 0..BEATS;
  block_t   : 0..BLOCKS-1;
  blocks_t  : 0..BLOCKS;
  length_t  : 1..BLOCK_BEATS;
  left_t    : 0..BLOCK_BEATS;
  slot_t    : 0..QUEUE_DEPTH-1;
  fill_t    : 0..QUEUE_DEPTH;
  stage_t   : 0..STAGE_DEPTH-1;
  stages_t  : 0..STAGE_DEPTH;
  ret_t     : 0..READ_STAGE-1;
  rets_t    : 0..READ_STAGE;
  read_t    : 0..HOST_READS-1;
  reads_t   : 0..HOST_READS;
  version_t : 0..1;

  -- staged beat, with addr kept for the checks only
  data_t : record
    addr    : beat_t;
    version : version_t;
    last    : boolean;
  end;

  entry_t : record
    write : boolean;
    block : block_t;
    next  : beat_t;
    last  : beat_t;
    read  : read_t;
  end;

  host_state_t : enum { H_IDLE, H_WAIT, H_QUEUED, H_ISSUED, H_DONE };

  host_read_t : record
    state  : host_state_t;
    addr   : beat_t;
    oldest : version_t;
  end;

  refresh_t : enum { REFRESH_IDLE, REFRESH_DUE, REFRESH_DONE };

var
  -- drain
  drain_block   : blocks_t;
  drain_left    : left_t;
  write_addr    : addr_t;
  write_part    : boolean;
  taken         : array [beat_t] of boolean;
  block_valid   : boolean;
  block_id      : block_t;
  block_length  : length_t;

  -- write staging
  stage         : array [stage_t] of data_t;
  stage_fill    : stages_t;

  -- scheduler
  queue         : array [slot_t] of entry_t;
  queue_fill    : fill_t;
  committed     : addr_t;
  refresh       : refresh_t;

  -- DRAM
  dram          : array [beat_t] of version_t;
  dram_block    : boolean;
  dram_block_id : block_t;
  reads_issued  : reads_t;

  -- read staging and host
  ret           : array [ret_t] of data_t;
  ret_fill      : rets_t;
  host          : array [read_t] of host_read_t;
  host_sent     : reads_t;
  host_queued   : reads_t;
  host_done     : reads_t;

-- ============================================================================
-- Helpers
-- ============================================================================

-- WRITE_ADDR rounded up to a beat
function write_end() : addr_t;
begin
  if write_part then
    return write_addr + 1;
  end;
  return write_addr;
end;

function uncommitted(addr : beat_t) : boolean;
begin
  return committed <= addr & addr < write_end();
end;

function block_start(block : block_t) : beat_t;
begin
  return block * BLOCK_BEATS;
end;

function started(slot : slot_t) : boolean;
begin
  return queue[slot].write & queue[slot].next != block_start(queue[slot].block);
end;

function block_in_progress() : boolean;
begin
  for s : slot_t do
    if s < queue_fill then
      if started(s) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Hold terms of the oldest read at the pick: a queued block at or after its
-- next WRITE, the block command on offer, and [COMMITTED, WRITE_ADDR).
function held_at_pick(addr : beat_t) : boolean;
begin
  for s : slot_t do
    if s < queue_fill then
      if queue[s].write & addr / BLOCK_BEATS = queue[s].block & addr >= queue[s].next then
        return true;
      end;
    end;
  end;
  if block_valid then
    if addr / BLOCK_BEATS = block_id then
      return true;
    end;
  end;
  return RANGE_AT_PICK & uncommitted(addr);
end;

function first_of_kind(slot : slot_t) : boolean;
begin
  for s : slot_t do
    if s < slot then
      if queue[s].write = queue[slot].write then
        return false;
      end;
    end;
  end;
  return true;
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

procedure pop_stage();
begin
  for s : stage_t do
    if s + 1 < stage_fill then
      stage[s] := stage[s + 1];
    end;
  end;
  stage_fill := stage_fill - 1;
  undefine stage[stage_fill];
end;

procedure pop_ret();
begin
  for s : ret_t do
    if s + 1 < ret_fill then
      ret[s] := ret[s + 1];
    end;
  end;
  ret_fill := ret_fill - 1;
  undefine ret[ret_fill];
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  drain_block := 0;
  drain_left := 0;
  write_addr := 0;
  write_part := false;
  block_valid := false;
  undefine block_id;
  undefine block_length;
  for b : beat_t do
    taken[b] := false;
    dram[b] := 0;
  end;

  undefine stage;
  stage_fill := 0;

  undefine queue;
  queue_fill := 0;
  committed := 0;
  refresh := REFRESH_IDLE;

  dram_block := false;
  undefine dram_block_id;
  reads_issued := 0;

  undefine ret;
  ret_fill := 0;
  for r : read_t do
    host[r].state := H_IDLE;
    undefine host[r].addr;
    undefine host[r].oldest;
  end;
  host_sent := 0;
  host_queued := 0;
  host_done := 0;
end;

-- ============================================================================
-- Drain
-- ============================================================================

-- A length of one beat is a short block closed by a flush.
ruleset length : length_t do
  rule "drain commits a block"
    drain_block < BLOCKS & drain_left = 0 & !block_valid
    & (SHORT_BLOCKS | length = BLOCK_BEATS)
  ==>
  begin
    block_valid := true;
    block_id := drain_block;
    block_length := length;
    drain_left := length;
    drain_block := drain_block + 1;
  end;
end;

-- The drain holds bytes of a row that straddles the end of the last block
-- command, so WRITE_ADDR lies inside the next block's first beat.
rule "drain keeps a leftover"
  LEFTOVERS & drain_block < BLOCKS & drain_left = 0 & !block_valid & !write_part
==>
begin
  write_part := true;
  taken[write_addr] := true;
end;

-- Beats may reach the staging FIFO before the block command is accepted.
rule "drain stages a beat"
  drain_left > 0 & stage_fill < STAGE_DEPTH
==>
begin
  stage[stage_fill].addr := write_addr;
  stage[stage_fill].version := 1;
  stage[stage_fill].last := drain_left = 1;
  stage_fill := stage_fill + 1;
  taken[write_addr] := true;

  write_part := false;
  drain_left := drain_left - 1;
  if drain_left = 0 then
    write_addr := (write_addr / BLOCK_BEATS + 1) * BLOCK_BEATS;
  else
    write_addr := write_addr + 1;
  end;
end;

rule "block command enters the queue"
  block_valid & queue_fill < QUEUE_DEPTH
==>
begin
  queue[queue_fill].write := true;
  queue[queue_fill].block := block_id;
  queue[queue_fill].next := block_start(block_id);
  queue[queue_fill].last := block_start(block_id) + block_length - 1;
  queue_fill := queue_fill + 1;

  block_valid := false;
  undefine block_id;
  undefine block_length;
end;

-- ============================================================================
-- Host and readback
-- ============================================================================

ruleset addr : beat_t do
  rule "host requests a beat"
    host_sent < HOST_READS
  ==>
  begin
    host[host_sent].state := H_WAIT;
    host[host_sent].addr := addr;
    if taken[addr] then
      host[host_sent].oldest := 1;
    else
      host[host_sent].oldest := 0;
    end;
    host_sent := host_sent + 1;
  end;
end;

-- A held beat waits here and keeps every later beat waiting.
rule "read enters the queue"
  host_queued < host_sent
  & !uncommitted(host[host_queued].addr)
  & (WRITE_RESERVE -> queue_fill + 1 < QUEUE_DEPTH)
  & queue_fill < QUEUE_DEPTH
==>
begin
  queue[queue_fill].write := false;
  queue[queue_fill].next := host[host_queued].addr;
  queue[queue_fill].read := host_queued;
  queue_fill := queue_fill + 1;

  host[host_queued].state := H_QUEUED;
  host_queued := host_queued + 1;
end;

rule "host takes a beat"
  ret_fill > 0
==>
begin
  if host_done = HOST_READS then
    error "read beat with no request outstanding";
  end;
  if host[host_done].state != H_ISSUED then
    error "read beat with no request outstanding";
  end;
  if ret[0].addr != host[host_done].addr then
    error "read beat returned out of order";
  end;
  if ret[0].version < host[host_done].oldest then
    error "read returned data older than its request";
  end;

  host[host_done].state := H_DONE;
  undefine host[host_done].addr;
  undefine host[host_done].oldest;
  host_done := host_done + 1;
  pop_ret();
end;

-- ============================================================================
-- Scheduler
-- ============================================================================

ruleset slot : slot_t do
  rule "WRITE"
    slot < queue_fill & queue[slot].write
    & (WRITE_ORDER -> first_of_kind(slot))
    & (block_in_progress() -> started(slot))
    & (refresh = REFRESH_DUE -> started(slot))
    & stage_fill > 0
  ==>
  var
    block : block_t;
    beat  : beat_t;
    last  : boolean;
  begin
    block := queue[slot].block;
    beat := queue[slot].next;
    last := beat = queue[slot].last;

    -- DRAM side
    if stage[0].addr != beat then
      error "WRITE data out of order";
    end;
    if stage[0].last != last then
      error "WRITE block length differs from the staged beats";
    end;
    if dram_block then
      if dram_block_id != block then
        error "WRITE inside another block";
      end;
    end;
    dram[beat] := stage[0].version;
    pop_stage();
    if last then
      dram_block := false;
      undefine dram_block_id;
    else
      dram_block := true;
      dram_block_id := block;
    end;

    -- committed address
    if last then
      committed := (block + 1) * BLOCK_BEATS;
      remove_entry(slot);
    else
      committed := beat + 1;
      queue[slot].next := beat + 1;
    end;
  end;

  rule "READ"
    slot < queue_fill & !queue[slot].write
    & (READ_ORDER -> first_of_kind(slot))
    & !block_in_progress()
    & refresh != REFRESH_DUE
    & ret_fill < READ_STAGE
    & (HOLD_AT_PICK -> !held_at_pick(queue[slot].next))
  ==>
  var
    beat : beat_t;
  begin
    beat := queue[slot].next;

    -- DRAM side
    if dram_block then
      error "READ inside a block";
    end;
    if uncommitted(beat) then
      error "READ of uncommitted bytes";
    end;
    if queue[slot].read != reads_issued then
      error "READ out of host order";
    end;
    reads_issued := reads_issued + 1;

    ret[ret_fill].addr := beat;
    ret[ret_fill].version := dram[beat];
    ret[ret_fill].last := true;
    ret_fill := ret_fill + 1;

    host[queue[slot].read].state := H_ISSUED;
    remove_entry(slot);
  end;
end;

-- ============================================================================
-- Refresh
-- ============================================================================

rule "refresh falls due"
  refresh = REFRESH_IDLE
==>
begin
  refresh := REFRESH_DUE;
end;

rule "REF"
  refresh = REFRESH_DUE & !block_in_progress()
==>
begin
  if dram_block then
    error "REF inside a block";
  end;
  refresh := REFRESH_DONE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "COMMITTED never passes WRITE_ADDR"
  committed <= write_addr;

liveness "every request completes"
  drain_block = BLOCKS & drain_left = 0 & !block_valid
  & queue_fill = 0 & stage_fill = 0 & ret_fill = 0
  & host_done = HOST_READS & refresh != REFRESH_DUE;
