-- Lease protocol on the ring: one lease engine, two slices, two blocks, two pools

const
  SLICES: 2;
  POOLS: 2;
  BLOCKS: 2;
  BLOCK_CELLS: 2;
  DOWN_DEPTH: 8;
  UP_DEPTH: 3;

  -- The messages to the lease fit one REPORT of each slice and one RETURN for
  -- each block that may be revoking at once.
  REVOKE_LIMIT: 1;
  LEASE_RX_DEPTH: SLICES + REVOKE_LIMIT;

  -- fix switches
  ALL_FIXES: 0;
  RECLAIM_RETURNS_AT_ONCE: 1;
  STALE_RECLAIM_ANSWERED: 2;
  LEASE_FREES_ON_TIMEOUT: 3;
  REVOKE_AGAIN_AFTER_RECLAIM: 4;
  PENDING_KEPT_AFTER_RECLAIM: 5;
  RECLAIM_WAITS_FOR_FREE_BLOCK: 6;
  REVOKES_UNPACED: 7;
  VARIANT: ALL_FIXES;

  STEPPING_B: false;
  SHOW_CROSSING: false;

type
  slice_t: scalarset(SLICES);
  pool_t: scalarset(POOLS);
  block_t: scalarset(BLOCKS);
  blocks_held_t: 0..BLOCKS;
  cells_t: 0..BLOCKS*BLOCK_CELLS;

  kind_t: enum { MSG_REPORT, MSG_GRANT, MSG_REVOKE, MSG_RECLAIM, MSG_RETURN };

  message_t: record
    kind: kind_t;
    block: block_t;
    pool: pool_t;
  end;

  down_channel_t: record
    count: 0..DOWN_DEPTH;
    entry: array [0..DOWN_DEPTH-1] of message_t;
  end;

  up_channel_t: record
    count: 0..UP_DEPTH;
    entry: array [0..UP_DEPTH-1] of message_t;
  end;

  table_state_t: enum { FREE, LEASED, REVOKING };

  table_entry_t: record
    state: table_state_t;
    slice: slice_t;
    pool: pool_t;
  end;

  revoke_slot_t: record
    revoke_out: boolean;
    reclaimed: boolean;
    revoke_block: block_t;
  end;

  pool_state_t: record
    blocks: blocks_held_t;
    used: cells_t;
    revoke_pending: boolean;
    reclaim: boolean;
    revoke_block: block_t;
  end;

  ledger_state_t: enum { LEDGER_HELD, LEDGER_REVOKING, LEDGER_RECLAIMING };

  ledger_entry_t: record
    held: boolean;
    state: ledger_state_t;
    pool: pool_t;
  end;

var
  lease_table: array [block_t] of table_entry_t;
  revoke_slot: array [slice_t] of array [pool_t] of revoke_slot_t;
  pool_state: array [slice_t] of array [pool_t] of pool_state_t;
  ledger: array [slice_t] of array [block_t] of ledger_entry_t;
  down: array [slice_t] of down_channel_t;
  up: array [slice_t] of up_channel_t;

-- channels

function up_total(): 0..SLICES*UP_DEPTH;
var n: 0..SLICES*UP_DEPTH;
begin
  n := 0;
  for s: slice_t do
    n := n + up[s].count;
  end;
  return n;
end;

procedure send_down(s: slice_t; kind: kind_t; b: block_t; p: pool_t);
begin
  if down[s].count = DOWN_DEPTH then
    error "lease to slice channel overflows";
  end;
  down[s].entry[down[s].count].kind := kind;
  down[s].entry[down[s].count].block := b;
  down[s].entry[down[s].count].pool := p;
  down[s].count := down[s].count + 1;
end;

procedure send_up(s: slice_t; kind: kind_t; b: block_t; p: pool_t);
begin
  if up[s].count = UP_DEPTH then
    error "slice to lease channel overflows";
  end;
  if up_total() = LEASE_RX_DEPTH then
    error "lease receive FIFO overflows";
  end;
  up[s].entry[up[s].count].kind := kind;
  up[s].entry[up[s].count].block := b;
  up[s].entry[up[s].count].pool := p;
  up[s].count := up[s].count + 1;
end;

procedure send_report(s: slice_t; p: pool_t);
begin
  if up[s].count = UP_DEPTH then
    error "slice to lease channel overflows";
  end;
  if up_total() = LEASE_RX_DEPTH then
    error "lease receive FIFO overflows";
  end;
  up[s].entry[up[s].count].kind := MSG_REPORT;
  undefine up[s].entry[up[s].count].block;
  up[s].entry[up[s].count].pool := p;
  up[s].count := up[s].count + 1;
end;

procedure pop_down(s: slice_t);
begin
  for i: 0..DOWN_DEPTH-2 do
    if i + 1 < down[s].count then
      down[s].entry[i] := down[s].entry[i + 1];
    end;
  end;
  down[s].count := down[s].count - 1;
  undefine down[s].entry[down[s].count];
end;

procedure pop_up(s: slice_t);
begin
  for i: 0..UP_DEPTH-2 do
    if i + 1 < up[s].count then
      up[s].entry[i] := up[s].entry[i + 1];
    end;
  end;
  up[s].count := up[s].count - 1;
  undefine up[s].entry[up[s].count];
end;

-- message queries

function down_has(s: slice_t; kind: kind_t; b: block_t): boolean;
begin
  for i: 0..DOWN_DEPTH-1 do
    if i < down[s].count & down[s].entry[i].kind = kind & down[s].entry[i].block = b then
      return true;
    end;
  end;
  return false;
end;

function up_count(s: slice_t; kind: kind_t; b: block_t): 0..UP_DEPTH;
var n: 0..UP_DEPTH;
begin
  n := 0;
  for i: 0..UP_DEPTH-1 do
    if i < up[s].count & up[s].entry[i].kind = kind & up[s].entry[i].block = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function report_in_flight(s: slice_t): boolean;
begin
  for i: 0..UP_DEPTH-1 do
    if i < up[s].count & up[s].entry[i].kind = MSG_REPORT then
      return true;
    end;
  end;
  return false;
end;

function grants_in_flight(b: block_t): 0..SLICES*DOWN_DEPTH;
var n: 0..SLICES*DOWN_DEPTH;
begin
  n := 0;
  for s: slice_t do
    for i: 0..DOWN_DEPTH-1 do
      if i < down[s].count & down[s].entry[i].kind = MSG_GRANT & down[s].entry[i].block = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function returns_in_flight(b: block_t): 0..SLICES*UP_DEPTH;
var n: 0..SLICES*UP_DEPTH;
begin
  n := 0;
  for s: slice_t do
    n := n + up_count(s, MSG_RETURN, b);
  end;
  return n;
end;

function holders(b: block_t): 0..SLICES;
var n: 0..SLICES;
begin
  n := 0;
  for s: slice_t do
    if ledger[s][b].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function die_cells(): 0..SLICES*POOLS*BLOCKS*BLOCK_CELLS;
var n: 0..SLICES*POOLS*BLOCKS*BLOCK_CELLS;
begin
  n := 0;
  for s: slice_t do
    for p: pool_t do
      n := n + pool_state[s][p].used;
    end;
  end;
  return n;
end;

function revoking_blocks(s: slice_t; p: pool_t): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if lease_table[b].state = REVOKING & lease_table[b].slice = s & lease_table[b].pool = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function revoking_total(): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if lease_table[b].state = REVOKING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- slice pool arithmetic

function held_cells(s: slice_t; p: pool_t): 0..BLOCKS*BLOCK_CELLS;
begin
  return BLOCK_CELLS * pool_state[s][p].blocks;
end;

function limit_cells(s: slice_t; p: pool_t): 0..BLOCKS*BLOCK_CELLS;
var penalty: 0..1;
begin
  alias ps: pool_state[s][p] do
    penalty := 0;
    -- A RECLAIM has already taken the block out of the limit, so stepping B
    -- applies its one-block penalty only to a plain revoke.
    if STEPPING_B & ps.revoke_pending & !ps.reclaim then
      penalty := 1;
    end;
    return BLOCK_CELLS * (ps.blocks - penalty);
  end;
end;

function free_cells(s: slice_t; p: pool_t): -BLOCKS*BLOCK_CELLS..BLOCKS*BLOCK_CELLS;
begin
  return limit_cells(s, p) - pool_state[s][p].used;
end;

function reclaim_may_return(s: slice_t; p: pool_t): boolean;
begin
  if VARIANT = RECLAIM_WAITS_FOR_FREE_BLOCK then
    return held_cells(s, p) - pool_state[s][p].used >= BLOCK_CELLS;
  end;
  return pool_state[s][p].used <= held_cells(s, p);
end;

procedure return_block(s: slice_t; p: pool_t);
var b: block_t;
begin
  alias ps: pool_state[s][p] do
    b := ps.revoke_block;
    send_up(s, MSG_RETURN, b, p);
    ledger[s][b].held := false;
    undefine ledger[s][b].state;
    undefine ledger[s][b].pool;
    if VARIANT != PENDING_KEPT_AFTER_RECLAIM | !ps.reclaim then
      ps.revoke_pending := false;
      undefine ps.revoke_block;
    end;
    ps.reclaim := false;
  end;
end;

-- reset

startstate "reset"
begin
  for b: block_t do
    lease_table[b].state := FREE;
    undefine lease_table[b].slice;
    undefine lease_table[b].pool;
  end;
  for s: slice_t do
    for p: pool_t do
      revoke_slot[s][p].revoke_out := false;
      revoke_slot[s][p].reclaimed := false;
      undefine revoke_slot[s][p].revoke_block;
      pool_state[s][p].blocks := 0;
      pool_state[s][p].used := 0;
      pool_state[s][p].revoke_pending := false;
      pool_state[s][p].reclaim := false;
      undefine pool_state[s][p].revoke_block;
    end;
    for b: block_t do
      ledger[s][b].held := false;
      undefine ledger[s][b].state;
      undefine ledger[s][b].pool;
    end;
    down[s].count := 0;
    undefine down[s].entry;
    up[s].count := 0;
    undefine up[s].entry;
  end;
end;

-- cell traffic

ruleset s: slice_t; p: pool_t do

  rule "admit cell"
    free_cells(s, p) > 0
  ==>
  begin
    pool_state[s][p].used := pool_state[s][p].used + 1;
  end;

  rule "release cell"
    pool_state[s][p].used > 0
  ==>
  begin
    pool_state[s][p].used := pool_state[s][p].used - 1;
  end;

end;

-- slice sends

ruleset s: slice_t; p: pool_t do

  -- One REPORT in flight per slice stands for the 32-cycle report timer,
  -- which is far longer than a ring round trip.
  rule "slice sends REPORT"
    !report_in_flight(s)
  ==>
  begin
    send_report(s, p);
  end;

  rule "slice returns revoked block"
    pool_state[s][p].revoke_pending & !pool_state[s][p].reclaim
    & held_cells(s, p) - pool_state[s][p].used >= BLOCK_CELLS
  ==>
  begin
    pool_state[s][p].blocks := pool_state[s][p].blocks - 1;
    return_block(s, p);
  end;

  rule "slice returns reclaimed block"
    pool_state[s][p].revoke_pending & pool_state[s][p].reclaim
    & reclaim_may_return(s, p)
  ==>
  begin
    return_block(s, p);
  end;

end;

-- slice receives

ruleset s: slice_t do

  rule "slice takes message"
    down[s].count > 0
  ==>
  var m: message_t;
  begin
    m := down[s].entry[0];
    pop_down(s);
    alias ps: pool_state[s][m.pool]; entry: ledger[s][m.block] do

      switch m.kind

      case MSG_GRANT:
        if entry.held then
          error "slice gets GRANT for a block it holds";
        end;
        ps.blocks := ps.blocks + 1;
        entry.held := true;
        entry.state := LEDGER_HELD;
        entry.pool := m.pool;

      case MSG_REVOKE:
        if !entry.held | entry.pool != m.pool | entry.state != LEDGER_HELD | ps.revoke_pending then
          error "slice gets unexpected REVOKE";
        end;
        ps.revoke_pending := true;
        ps.revoke_block := m.block;
        entry.state := LEDGER_REVOKING;

      case MSG_RECLAIM:
        if !entry.held then
          -- the RETURN for this block is already on the ring
          if VARIANT = STALE_RECLAIM_ANSWERED then
            send_up(s, MSG_RETURN, m.block, m.pool);
          end;
        elsif entry.pool != m.pool | entry.state != LEDGER_REVOKING
              | !ps.revoke_pending | ps.revoke_block != m.block | ps.reclaim then
          error "slice gets unexpected RECLAIM";
        else
          ps.blocks := ps.blocks - 1;
          ps.reclaim := true;
          entry.state := LEDGER_RECLAIMING;
          if VARIANT = RECLAIM_RETURNS_AT_ONCE then
            return_block(s, m.pool);
          end;
        end;

      else
        error "slice gets a slice-to-lease message";
      end;

    end;
  end;

end;

-- lease engine

ruleset s: slice_t; b: block_t do

  rule "lease grants on REPORT"
    up[s].count > 0 & up[s].entry[0].kind = MSG_REPORT & lease_table[b].state = FREE
  ==>
  var p: pool_t;
  begin
    p := up[s].entry[0].pool;
    pop_up(s);
    lease_table[b].state := LEASED;
    lease_table[b].slice := s;
    lease_table[b].pool := p;
    send_down(s, MSG_GRANT, b, p);
  end;

  rule "lease revokes on REPORT"
    up[s].count > 0 & up[s].entry[0].kind = MSG_REPORT
    & lease_table[b].state = LEASED & lease_table[b].slice = s
    & lease_table[b].pool = up[s].entry[0].pool
    & !revoke_slot[s][up[s].entry[0].pool].revoke_out
    & (revoking_total() < REVOKE_LIMIT | VARIANT = REVOKES_UNPACED)
  ==>
  var p: pool_t;
  begin
    p := up[s].entry[0].pool;
    pop_up(s);
    lease_table[b].state := REVOKING;
    revoke_slot[s][p].revoke_out := true;
    revoke_slot[s][p].reclaimed := false;
    revoke_slot[s][p].revoke_block := b;
    send_down(s, MSG_REVOKE, b, p);
  end;

end;

ruleset s: slice_t do

  rule "lease keeps quota on REPORT"
    up[s].count > 0 & up[s].entry[0].kind = MSG_REPORT
  ==>
  begin
    pop_up(s);
  end;

  rule "lease takes RETURN"
    up[s].count > 0 & up[s].entry[0].kind != MSG_REPORT
  ==>
  var m: message_t;
  begin
    m := up[s].entry[0];
    pop_up(s);
    if m.kind != MSG_RETURN then
      error "lease gets a lease-to-slice message";
    end;
    alias entry: lease_table[m.block]; slot: revoke_slot[s][m.pool] do
      if entry.state != REVOKING | entry.slice != s | entry.pool != m.pool then
        error "lease gets unexpected RETURN";
      end;
      entry.state := FREE;
      undefine entry.slice;
      undefine entry.pool;
      if slot.revoke_out & slot.revoke_block = m.block then
        slot.revoke_out := false;
        slot.reclaimed := false;
        undefine slot.revoke_block;
      end;
    end;
  end;

end;

ruleset s: slice_t; p: pool_t do

  -- The reclaim timer may expire at any point after the REVOKE.
  rule "lease reclaims after timeout"
    revoke_slot[s][p].revoke_out & !revoke_slot[s][p].reclaimed
  ==>
  var b: block_t;
  begin
    b := revoke_slot[s][p].revoke_block;
    send_down(s, MSG_RECLAIM, b, p);
    revoke_slot[s][p].reclaimed := true;
    if VARIANT = LEASE_FREES_ON_TIMEOUT then
      lease_table[b].state := FREE;
      undefine lease_table[b].slice;
      undefine lease_table[b].pool;
    end;
    if VARIANT = LEASE_FREES_ON_TIMEOUT | VARIANT = REVOKE_AGAIN_AFTER_RECLAIM then
      revoke_slot[s][p].revoke_out := false;
      revoke_slot[s][p].reclaimed := false;
      undefine revoke_slot[s][p].revoke_block;
    end;
  end;

end;

-- properties

invariant "cells within die quota"
  die_cells() <= BLOCKS * BLOCK_CELLS;

invariant "one revoke outstanding per pool"
  forall s: slice_t do forall p: pool_t do
    revoking_blocks(s, p) <= 1
  end end;

invariant "revoke pending clears with its block"
  forall s: slice_t do forall p: pool_t do
    pool_state[s][p].revoke_pending
      = (exists b: block_t do
           ledger[s][b].held & ledger[s][b].pool = p & ledger[s][b].state != LEDGER_HELD
         end)
  end end;

invariant "no block freed twice"
  forall b: block_t do
    returns_in_flight(b) <= 1
    & (lease_table[b].state = FREE -> returns_in_flight(b) = 0)
  end;

invariant "block in exactly one place"
  forall b: block_t do
    (lease_table[b].state = FREE ? 1 : 0) + holders(b)
      + grants_in_flight(b) + returns_in_flight(b) = 1
  end;

liveness "every revoke completes"
  forall b: block_t do lease_table[b].state != REVOKING end;

cover "RETURN and RECLAIM cross"
  exists s: slice_t do exists b: block_t do
    down_has(s, MSG_RECLAIM, b) & up_count(s, MSG_RETURN, b) > 0
  end end;

cover "slice meets a stale RECLAIM"
  exists s: slice_t do
    down[s].count > 0 & down[s].entry[0].kind = MSG_RECLAIM
    & !ledger[s][down[s].entry[0].block].held
  end;

invariant "crossing witness"
  !SHOW_CROSSING
  | !(exists s: slice_t do exists b: block_t do
        down_has(s, MSG_RECLAIM, b) & lease_table[b].state = FREE
      end end);
