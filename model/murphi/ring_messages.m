-- Lease protocol on the ring: one lease engine, two slices, two blocks, two pools

const
  SLICES: 2;
  POOLS: 2;
  BLOCKS: 2;
  BLOCK_CELLS: 2;

  -- ring and station sizes
  RING_SLOTS: SLICES + 1;
  LEASE_RX_DEPTH: 1;
  SLICE_RX_DEPTH: 1;
  TX_DEPTH: 1;

  REVOKE_LIMIT: 1;

  -- REPORTs of one slice in flight
  REPORTS: 1;

  -- The station before held messages pushed whatever reached it. Its lease
  -- receive FIFO was sized for one REPORT of each slice and one RETURN for each
  -- block that may be revoking, and the slice FIFOs here never fill.
  OLD_STATION: false;
  LEASE_RX_ENTRIES: OLD_STATION ? SLICES + REVOKE_LIMIT : LEASE_RX_DEPTH;
  SLICE_RX_ENTRIES: OLD_STATION ? 8 : SLICE_RX_DEPTH;
  QUEUE_MAX: OLD_STATION ? 8 : RING_SLOTS + (LEASE_RX_DEPTH > SLICE_RX_DEPTH ? LEASE_RX_DEPTH : SLICE_RX_DEPTH);

  -- fix switches
  ALL_FIXES: 0;
  RECLAIM_RETURNS_AT_ONCE: 1;
  STALE_RECLAIM_ANSWERED: 2;
  LEASE_FREES_ON_TIMEOUT: 3;
  REVOKE_AGAIN_AFTER_RECLAIM: 4;
  PENDING_KEPT_AFTER_RECLAIM: 5;
  RECLAIM_WAITS_FOR_FREE_BLOCK: 6;
  REVOKES_UNPACED: 7;
  FREED_SLOT_TO_ANY_STATION: 8;
  VARIANT: ALL_FIXES;

  STEPPING_B: false;

  -- witnesses, each a trace to a state that must be reached
  SHOW_CROSSING: false;
  SHOW_FULL_RING: false;
  SHOW_HELD_RECLAIM: false;

type
  slice_t: scalarset(SLICES);
  pool_t: scalarset(POOLS);
  block_t: scalarset(BLOCKS);
  blocks_held_t: 0..BLOCKS;
  cells_t: 0..BLOCKS*BLOCK_CELLS;

  kind_t: enum { MSG_REPORT, MSG_GRANT, MSG_REVOKE, MSG_RECLAIM, MSG_RETURN };

  -- slice is the sender of a message to the lease and the receiver of one
  -- from the lease
  message_t: record
    kind: kind_t;
    block: block_t;
    pool: pool_t;
    slice: slice_t;
  end;

  queue_t: record
    count: 0..QUEUE_MAX;
    entry: array [0..QUEUE_MAX-1] of message_t;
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

  -- The lease transmit queue is the transmit register, and one entry more
  -- while the engine waits to load it.
  lease_tx: queue_t;
  slice_tx: array [slice_t] of queue_t;

  -- Messages for a station in the order in which they reach it. The first
  -- ones are in its receive FIFO and the rest are held on the ring.
  to_lease: queue_t;
  to_slice: array [slice_t] of queue_t;

-- queues

procedure push(var q: queue_t; m: message_t);
begin
  q.entry[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE_MAX-2 do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

function message(kind: kind_t; b: block_t; p: pool_t; s: slice_t): message_t;
var m: message_t;
begin
  m.kind := kind;
  m.block := b;
  m.pool := p;
  m.slice := s;
  return m;
end;

function report(p: pool_t; s: slice_t): message_t;
var m: message_t;
begin
  m.kind := MSG_REPORT;
  undefine m.block;
  m.pool := p;
  m.slice := s;
  return m;
end;

-- ring

function held(q: queue_t; entries: 0..QUEUE_MAX): 0..QUEUE_MAX;
begin
  if q.count > entries then
    return q.count - entries;
  end;
  return 0;
end;

function ring_count(): 0..(SLICES+1)*QUEUE_MAX;
var n: 0..(SLICES+1)*QUEUE_MAX;
begin
  n := held(to_lease, LEASE_RX_ENTRIES);
  for s: slice_t do
    n := n + held(to_slice[s], SLICE_RX_ENTRIES);
  end;
  return n;
end;

-- A message reaches its station as soon as it takes a slot, and stays on the
-- ring while the station holds it. A station that takes a message off puts
-- its own next message into the same slot, so one send can carry a chain of
-- messages between the lease and the slices.
procedure send_on_ring(from_lease: boolean; sender: slice_t);
var lease_turn: boolean; s: slice_t; m: message_t; done: boolean;
begin
  lease_turn := from_lease;
  s := sender;
  done := false;
  while !done do
    if lease_turn then
      m := lease_tx.entry[0];
      pop(lease_tx);
      s := m.slice;
      if to_slice[s].count = SLICE_RX_ENTRIES & OLD_STATION then
        error "slice receive FIFO overflows";
      end;
      push(to_slice[s], m);
      done := to_slice[s].count > SLICE_RX_ENTRIES | slice_tx[s].count = 0
              | VARIANT = FREED_SLOT_TO_ANY_STATION;
    else
      m := slice_tx[s].entry[0];
      pop(slice_tx[s]);
      if to_lease.count = LEASE_RX_ENTRIES & OLD_STATION then
        error "lease receive FIFO overflows";
      end;
      push(to_lease, m);
      done := to_lease.count > LEASE_RX_ENTRIES | lease_tx.count = 0
              | VARIANT = FREED_SLOT_TO_ANY_STATION;
    end;
    lease_turn := !lease_turn;
  end;
end;

-- A pop lets the oldest held message into the FIFO, and the station's next
-- message takes the slot it leaves.
procedure take_lease_message();
var slot_freed: boolean;
begin
  slot_freed := to_lease.count > LEASE_RX_ENTRIES;
  pop(to_lease);
  if slot_freed & lease_tx.count > 0 & VARIANT != FREED_SLOT_TO_ANY_STATION then
    send_on_ring(true, lease_tx.entry[0].slice);
  end;
end;

procedure take_slice_message(s: slice_t);
var slot_freed: boolean;
begin
  slot_freed := to_slice[s].count > SLICE_RX_ENTRIES;
  pop(to_slice[s]);
  if slot_freed & slice_tx[s].count > 0 & VARIANT != FREED_SLOT_TO_ANY_STATION then
    send_on_ring(false, s);
  end;
end;

function engine_idle(): boolean;
begin
  return lease_tx.count <= TX_DEPTH;
end;

-- message queries

function to_slice_count(s: slice_t; kind: kind_t; b: block_t): 0..2*QUEUE_MAX;
var n: 0..2*QUEUE_MAX;
begin
  n := 0;
  for i: 0..QUEUE_MAX-1 do
    if i < lease_tx.count then
      if lease_tx.entry[i].kind = kind & lease_tx.entry[i].slice = s
         & lease_tx.entry[i].block = b then
        n := n + 1;
      end;
    end;
    if i < to_slice[s].count then
      if to_slice[s].entry[i].kind = kind & to_slice[s].entry[i].block = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function to_lease_count(s: slice_t; kind: kind_t; b: block_t): 0..2*QUEUE_MAX;
var n: 0..2*QUEUE_MAX;
begin
  n := 0;
  for i: 0..QUEUE_MAX-1 do
    if i < slice_tx[s].count then
      if slice_tx[s].entry[i].kind = kind & slice_tx[s].entry[i].block = b then
        n := n + 1;
      end;
    end;
    if i < to_lease.count then
      if to_lease.entry[i].kind = kind & to_lease.entry[i].slice = s
         & to_lease.entry[i].block = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reports_in_flight(s: slice_t): 0..2*QUEUE_MAX;
var n: 0..2*QUEUE_MAX;
begin
  n := 0;
  for i: 0..QUEUE_MAX-1 do
    if i < slice_tx[s].count & slice_tx[s].entry[i].kind = MSG_REPORT then
      n := n + 1;
    end;
    if i < to_lease.count & to_lease.entry[i].kind = MSG_REPORT & to_lease.entry[i].slice = s then
      n := n + 1;
    end;
  end;
  return n;
end;

function grants_in_flight(b: block_t): 0..SLICES*2*QUEUE_MAX;
var n: 0..SLICES*2*QUEUE_MAX;
begin
  n := 0;
  for s: slice_t do
    n := n + to_slice_count(s, MSG_GRANT, b);
  end;
  return n;
end;

function returns_in_flight(b: block_t): 0..SLICES*2*QUEUE_MAX;
var n: 0..SLICES*2*QUEUE_MAX;
begin
  n := 0;
  for s: slice_t do
    n := n + to_lease_count(s, MSG_RETURN, b);
  end;
  return n;
end;

function messages_waiting(): 0..(2*SLICES+2)*QUEUE_MAX;
var n: 0..(2*SLICES+2)*QUEUE_MAX;
begin
  n := lease_tx.count + to_lease.count;
  for s: slice_t do
    n := n + slice_tx[s].count + to_slice[s].count;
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
    push(slice_tx[s], message(MSG_RETURN, b, p, s));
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
    slice_tx[s].count := 0;
    undefine slice_tx[s].entry;
    to_slice[s].count := 0;
    undefine to_slice[s].entry;
  end;
  lease_tx.count := 0;
  undefine lease_tx.entry;
  to_lease.count := 0;
  undefine to_lease.entry;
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

  -- REPORTs pile up in flight while the lease station holds them, so a slice
  -- may load one whenever its transmit register is empty, up to REPORTS. The
  -- old station keeps one in flight, because the 32-cycle report timer was
  -- far longer than a ring round trip while nothing waited on the ring.
  rule "slice sends REPORT"
    slice_tx[s].count < TX_DEPTH
    & reports_in_flight(s) < (OLD_STATION ? 1 : REPORTS)
  ==>
  begin
    push(slice_tx[s], report(p, s));
  end;

  rule "slice returns revoked block"
    slice_tx[s].count < TX_DEPTH
    & pool_state[s][p].revoke_pending & !pool_state[s][p].reclaim
    & held_cells(s, p) - pool_state[s][p].used >= BLOCK_CELLS
  ==>
  begin
    pool_state[s][p].blocks := pool_state[s][p].blocks - 1;
    return_block(s, p);
  end;

  rule "slice returns reclaimed block"
    slice_tx[s].count < TX_DEPTH
    & pool_state[s][p].revoke_pending & pool_state[s][p].reclaim
    & reclaim_may_return(s, p)
  ==>
  begin
    return_block(s, p);
  end;

end;

-- ring stations

ruleset s: slice_t do

  rule "slice station sends"
    slice_tx[s].count > 0 & ring_count() < RING_SLOTS
  ==>
  begin
    send_on_ring(false, s);
  end;

end;

rule "lease station sends"
  lease_tx.count > 0 & ring_count() < RING_SLOTS
==>
begin
  send_on_ring(true, lease_tx.entry[0].slice);
end;

-- slice receives

ruleset s: slice_t do

  rule "slice takes message"
    to_slice[s].count > 0
  ==>
  var m: message_t;
  begin
    m := to_slice[s].entry[0];
    take_slice_message(s);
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
          -- the RETURN for this block is already on its way
          if VARIANT = STALE_RECLAIM_ANSWERED then
            push(slice_tx[s], message(MSG_RETURN, m.block, m.pool, s));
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

-- The engine takes a message only while it is idle, which is while it does
-- not wait to load its transmit register.
ruleset b: block_t do

  rule "lease grants on REPORT"
    engine_idle() & to_lease.count > 0 & to_lease.entry[0].kind = MSG_REPORT
    & lease_table[b].state = FREE
  ==>
  var m: message_t;
  begin
    m := to_lease.entry[0];
    take_lease_message();
    lease_table[b].state := LEASED;
    lease_table[b].slice := m.slice;
    lease_table[b].pool := m.pool;
    push(lease_tx, message(MSG_GRANT, b, m.pool, m.slice));
  end;

  rule "lease revokes on REPORT"
    engine_idle() & to_lease.count > 0 & to_lease.entry[0].kind = MSG_REPORT
    & lease_table[b].state = LEASED & lease_table[b].slice = to_lease.entry[0].slice
    & lease_table[b].pool = to_lease.entry[0].pool
    & !revoke_slot[to_lease.entry[0].slice][to_lease.entry[0].pool].revoke_out
    & (revoking_total() < REVOKE_LIMIT | VARIANT = REVOKES_UNPACED)
  ==>
  var m: message_t;
  begin
    m := to_lease.entry[0];
    take_lease_message();
    lease_table[b].state := REVOKING;
    alias slot: revoke_slot[m.slice][m.pool] do
      slot.revoke_out := true;
      slot.reclaimed := false;
      slot.revoke_block := b;
    end;
    push(lease_tx, message(MSG_REVOKE, b, m.pool, m.slice));
  end;

end;

rule "lease keeps quota on REPORT"
  engine_idle() & to_lease.count > 0 & to_lease.entry[0].kind = MSG_REPORT
==>
begin
  take_lease_message();
end;

rule "lease takes RETURN"
  engine_idle() & to_lease.count > 0 & to_lease.entry[0].kind != MSG_REPORT
==>
var m: message_t;
begin
  m := to_lease.entry[0];
  take_lease_message();
  if m.kind != MSG_RETURN then
    error "lease gets a lease-to-slice message";
  end;
  alias entry: lease_table[m.block]; slot: revoke_slot[m.slice][m.pool] do
    if entry.state != REVOKING | entry.slice != m.slice | entry.pool != m.pool then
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

ruleset s: slice_t; p: pool_t do

  -- The reclaim timer may expire at any point after the REVOKE. The scan
  -- loads a RECLAIM only into an empty transmit register.
  rule "lease reclaims after timeout"
    engine_idle() & lease_tx.count < TX_DEPTH
    & revoke_slot[s][p].revoke_out & !revoke_slot[s][p].reclaimed
  ==>
  var b: block_t;
  begin
    b := revoke_slot[s][p].revoke_block;
    push(lease_tx, message(MSG_RECLAIM, b, p, s));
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

-- A message taken off at the lease station frees a slot for the lease, so the
-- engine cannot wait while its receive FIFO is full and the ring cannot stall.
invariant "lease never waits with a full receive FIFO"
  lease_tx.count > TX_DEPTH -> to_lease.count < LEASE_RX_ENTRIES;

liveness "every revoke completes"
  forall b: block_t do lease_table[b].state != REVOKING end;

-- The cells can always move, so a message that is stuck for good does not
-- show as a deadlock.
liveness "every message is delivered"
  messages_waiting() = 0;

cover "RETURN and RECLAIM cross"
  exists s: slice_t do exists b: block_t do
    to_slice_count(s, MSG_RECLAIM, b) > 0 & to_lease_count(s, MSG_RETURN, b) > 0
  end end;

cover "slice meets a stale RECLAIM"
  exists s: slice_t do
    to_slice[s].count > 0 & to_slice[s].entry[0].kind = MSG_RECLAIM
    & !ledger[s][to_slice[s].entry[0].block].held
  end;

cover "message held for the full lease FIFO"
  OLD_STATION | to_lease.count > LEASE_RX_ENTRIES;

cover "message held for a full slice FIFO"
  OLD_STATION
  | exists s: slice_t do to_slice[s].count > SLICE_RX_ENTRIES end;

cover "lease waits to load its transmit register"
  lease_tx.count > TX_DEPTH;

cover "every slot holds a message"
  OLD_STATION | ring_count() = RING_SLOTS;

-- Only two revokes open give the lease enough messages to fill the ring.
cover "every slot holds a message for the lease"
  OLD_STATION | REVOKE_LIMIT < 2 | held(to_lease, LEASE_RX_ENTRIES) = RING_SLOTS;

invariant "crossing witness"
  !SHOW_CROSSING
  | !(exists s: slice_t do exists b: block_t do
        to_slice_count(s, MSG_RECLAIM, b) > 0 & lease_table[b].state = FREE
      end end);

invariant "full ring witness"
  !SHOW_FULL_RING | held(to_lease, LEASE_RX_ENTRIES) < RING_SLOTS;

invariant "held RECLAIM witness"
  !SHOW_HELD_RECLAIM
  | !(exists s: slice_t do
        exists i: 0..QUEUE_MAX-1 do
          i >= SLICE_RX_ENTRIES & i < to_slice[s].count & to_slice[s].entry[i].kind = MSG_RECLAIM
        end
      end);
