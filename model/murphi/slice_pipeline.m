-- Slice pool counters and the A3/A4 decision loop, one rule firing per clk_core cycle

const
  POOLS: 2;
  BLOCKS: 2;
  BLOCK_CELLS: 2;

  -- fix switches
  ALL_FIXES: 0;
  RETURN_IGNORES_PIPELINE: 1;
  DECREASE_SEEN_LATE: 2;
  RECLAIM_RETURNS_AT_ONCE: 3;
  RECLAIM_WAITS_FOR_FREE_BLOCK: 4;
  RECLAIM_BESIDE_RETURN: 5;
  SELECT_IGNORES_POOL: 6;
  RECLAIMED_RETURN_COUNTS_PIPELINE: 7;
  VARIANT: ALL_FIXES;

  STEPPING_B: false;

  -- While pool 0 is reclaimed, a cell of pool 0 enters A3 in every cycle and
  -- pool 0 releases cells only while it is over its lowered limit.
  CELL_STREAM: false;

type
  pool_t: 0..POOLS-1;
  block_t: scalarset(BLOCKS);
  blocks_held_t: 0..BLOCKS;
  cells_t: 0..BLOCKS*BLOCK_CELLS;
  wide_t: -4*BLOCKS*BLOCK_CELLS..4*BLOCKS*BLOCK_CELLS;

  -- POOLS stands for no cell or no release in that cycle
  pool_input_t: 0..POOLS;

  message_kind_t: enum { NO_MESSAGE, MSG_GRANT, MSG_REVOKE, MSG_RECLAIM };

  pool_state_t: record
    blocks: blocks_held_t;
    used: cells_t;
    revoke_pending: boolean;
    reclaim: boolean;
    revoke_block: block_t;
  end;

  ledger_entry_t: record
    held: boolean;
    pool: pool_t;
  end;

  a3_stage_t: record
    valid: boolean;
    pool: pool_t;
  end;

  a4_stage_t: record
    valid: boolean;
    pool: pool_t;
    same_pool_ahead: boolean;
    fits_after_admit: boolean;
    fits_after_drop: boolean;
    expected_fit: boolean;
  end;

  release_stage_t: record
    valid: boolean;
    pool: pool_t;
  end;

  message_stage_t: record
    kind: message_kind_t;
    block: block_t;
    pool: pool_t;
  end;

var
  pool_state: array [pool_t] of pool_state_t;
  ledger: array [block_t] of ledger_entry_t;
  a3: a3_stage_t;
  a4: a4_stage_t;
  last_admit: boolean;
  release_stage: release_stage_t;
  message_stage: message_stage_t;
  return_pointer: pool_t;

-- helpers

function penalty(p: pool_t): 0..1;
begin
  -- A RECLAIM has already taken the block out of the limit, so stepping B
  -- applies its one-block penalty only to a plain revoke.
  if STEPPING_B & pool_state[p].revoke_pending & !pool_state[p].reclaim then
    return 1;
  end;
  return 0;
end;

function cells_in_pipeline(p: pool_t): 0..2;
var k: 0..2;
begin
  k := 0;
  if a3.valid & a3.pool = p then
    k := k + 1;
  end;
  if a4.valid & a4.pool = p then
    k := k + 1;
  end;
  return k;
end;

function ledger_blocks(p: pool_t): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if ledger[b].held & ledger[b].pool = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function message_allowed(kind: message_kind_t; b: block_t; p: pool_t): boolean;
begin
  -- ring_rx_ready stays low for the cycle after a pop
  if message_stage.kind != NO_MESSAGE then
    return kind = NO_MESSAGE;
  end;
  switch kind
  case NO_MESSAGE:
    return true;
  case MSG_GRANT:
    return !ledger[b].held;
  case MSG_REVOKE:
    return ledger[b].held & ledger[b].pool = p & !pool_state[p].revoke_pending;
  case MSG_RECLAIM:
    return !ledger[b].held
           | (pool_state[p].revoke_pending & pool_state[p].revoke_block = b
              & !pool_state[p].reclaim);
  end;
end;

-- reset

startstate "sweep done"
begin
  for p: pool_t do
    pool_state[p].blocks := 0;
    pool_state[p].used := 0;
    pool_state[p].revoke_pending := false;
    pool_state[p].reclaim := false;
    undefine pool_state[p].revoke_block;
  end;
  for b: block_t do
    ledger[b].held := false;
    undefine ledger[b].pool;
  end;
  a3.valid := false;
  undefine a3.pool;
  a4.valid := false;
  undefine a4.pool;
  undefine a4.same_pool_ahead;
  undefine a4.fits_after_admit;
  undefine a4.fits_after_drop;
  undefine a4.expected_fit;
  last_admit := false;
  release_stage.valid := false;
  undefine release_stage.pool;
  message_stage.kind := NO_MESSAGE;
  undefine message_stage.block;
  undefine message_stage.pool;
  return_pointer := 0;
end;

-- one clock cycle

ruleset new_cell: pool_input_t; queue_allows: boolean; new_release: pool_input_t;
        kind: message_kind_t; message_block: block_t; message_pool: pool_t;
        tx_free: boolean do

  -- Inputs that the cycle cannot see are pinned to one value so that
  -- equal successors are not generated twice.
  rule "clock"
    message_allowed(kind, message_block, message_pool)
    & (kind = NO_MESSAGE -> message_pool = 0)
    & (!a4.valid -> queue_allows)
    & (!pool_state[return_pointer].revoke_pending -> tx_free)
    & (new_release < POOLS
       -> pool_state[new_release].used
          > ((release_stage.valid & release_stage.pool = new_release) ? 1 : 0))
    & (CELL_STREAM & pool_state[0].reclaim
       -> new_cell = 0
          & (new_release = 0
             -> pool_state[0].used - ((release_stage.valid & release_stage.pool = 0) ? 1 : 0)
                > BLOCK_CELLS * pool_state[0].blocks))
  ==>
  var
    admit: boolean;
    admit_pool: pool_t;
    fits: boolean;
    decrease: array [pool_t] of 0..2;
    increase: array [pool_t] of 0..1;
    set_penalty: array [pool_t] of boolean;
    clear_revoke: array [pool_t] of boolean;
    set_reclaim: array [pool_t] of boolean;
    return_starts: boolean;
    free: wide_t;
    limit: wide_t;
    limit_blocks: wide_t;
    blocks_next: wide_t;
    used_next: wide_t;
    p: pool_t;
  begin
    for q: pool_t do
      decrease[q] := 0;
      increase[q] := 0;
      set_penalty[q] := false;
      clear_revoke[q] := false;
      set_reclaim[q] := false;
    end;

    -- A4 decision
    admit := false;
    if a4.valid then
      if last_admit & (a4.same_pool_ahead | VARIANT = SELECT_IGNORES_POOL) then
        fits := a4.fits_after_admit;
      else
        fits := a4.fits_after_drop;
      end;
      assert fits = a4.expected_fit "decision misses one of its predecessors";
      admit := fits & queue_allows;
      admit_pool := a4.pool;
      if admit then
        alias ps: pool_state[a4.pool] do
          assert ps.used < BLOCK_CELLS * (ps.blocks - penalty(a4.pool))
            "cell admitted beyond the pool limit";
        end;
      end;
    end;

    -- return start for the pointed pool
    p := return_pointer;
    return_starts := false;
    alias ps: pool_state[p] do
      if ps.revoke_pending & tx_free then
        if !ps.reclaim then
          -- Only the base decides the cell in A4 against the limit from before
          -- the RETURN.
          free := BLOCK_CELLS * ps.blocks - ps.used;
          if !STEPPING_B & VARIANT != RETURN_IGNORES_PIPELINE then
            free := free - cells_in_pipeline(p);
          end;
          if free >= BLOCK_CELLS then
            return_starts := true;
            decrease[p] := decrease[p] + 1;
          end;
        elsif VARIANT = RECLAIM_RETURNS_AT_ONCE then
          return_starts := true;
        elsif VARIANT = RECLAIM_WAITS_FOR_FREE_BLOCK then
          return_starts := BLOCK_CELLS * ps.blocks - ps.used - cells_in_pipeline(p)
                             >= BLOCK_CELLS;
        elsif VARIANT = RECLAIMED_RETURN_COUNTS_PIPELINE then
          return_starts := ps.used + cells_in_pipeline(p) <= BLOCK_CELLS * ps.blocks;
        else
          return_starts := ps.used <= BLOCK_CELLS * ps.blocks;
        end;
      end;
      if return_starts then
        clear_revoke[p] := true;
      end;
    end;

    -- message popped last cycle
    alias m: message_stage do
      switch m.kind
      case NO_MESSAGE:
      case MSG_GRANT:
        if pool_state[m.pool].blocks = BLOCKS then
          error "GRANT beyond the die's blocks";
        end;
        increase[m.pool] := 1;
      case MSG_REVOKE:
        if pool_state[m.pool].revoke_pending then
          error "second REVOKE for one pool";
        end;
        set_penalty[m.pool] := STEPPING_B;
      case MSG_RECLAIM:
        alias ps: pool_state[m.pool] do
          -- The block whose RETURN starts in this cycle is already leaving, so
          -- its RECLAIM is ignored like one that arrives after the RETURN.
          if ps.revoke_pending & ps.revoke_block = m.block & !ps.reclaim
             & (VARIANT = RECLAIM_BESIDE_RETURN | !(return_starts & p = m.pool)) then
            decrease[m.pool] := decrease[m.pool] + 1;
            set_reclaim[m.pool] := true;
          end;
        end;
      end;
    end;

    -- stepping B lowers B only under a lowered limit
    for q: pool_t do
      assert !STEPPING_B | decrease[q] = 0 | penalty(q) = 1
        "limit decrease of a pool that is not lowered";
    end;

    -- A3 precompute for the cell decided next cycle
    if a3.valid then
      alias ps: pool_state[a3.pool] do
        limit_blocks := ps.blocks - penalty(a3.pool);
        if VARIANT != DECREASE_SEEN_LATE then
          -- Under stepping B a RECLAIM or RETURN ends the lowering as it lowers
          -- B, so the limit in force stays where the REVOKE put it.
          if !STEPPING_B then
            limit_blocks := limit_blocks - decrease[a3.pool];
          end;
          if set_penalty[a3.pool] then
            limit_blocks := limit_blocks - 1;
          end;
        end;
        limit := BLOCK_CELLS * limit_blocks;
        a4.fits_after_drop := limit - ps.used >= 1;
        a4.fits_after_admit := limit - ps.used - 1 >= 1;

        -- reference for the select: the one-cycle formula of the first-written loop
        a4.expected_fit := limit - ps.used - ((admit & admit_pool = a3.pool) ? 1 : 0) >= 1;
      end;
      a4.same_pool_ahead := a4.valid & a4.pool = a3.pool;
      a4.valid := true;
      a4.pool := a3.pool;
    else
      a4.valid := false;
      undefine a4.pool;
      undefine a4.same_pool_ahead;
      undefine a4.fits_after_admit;
      undefine a4.fits_after_drop;
      undefine a4.expected_fit;
    end;

    -- pool counters at the clock edge
    for q: pool_t do
      alias ps: pool_state[q] do
        used_next := ps.used;
        if admit & admit_pool = q then
          used_next := used_next + 1;
        end;
        if release_stage.valid & release_stage.pool = q & used_next > 0 then
          used_next := used_next - 1;
        end;
        ps.used := used_next;

        blocks_next := ps.blocks + increase[q] - decrease[q];
        if blocks_next < 0 then
          error "blocks held underflows";
        end;
        ps.blocks := blocks_next;
      end;
    end;

    -- ledger and revoke state at the clock edge
    alias m: message_stage do
      if m.kind = MSG_GRANT then
        ledger[m.block].held := true;
        ledger[m.block].pool := m.pool;
      elsif m.kind = MSG_REVOKE then
        pool_state[m.pool].revoke_pending := true;
        pool_state[m.pool].revoke_block := m.block;
      end;
    end;
    for q: pool_t do
      if set_reclaim[q] then
        pool_state[q].reclaim := true;
      end;
      if clear_revoke[q] then
        ledger[pool_state[q].revoke_block].held := false;
        undefine ledger[pool_state[q].revoke_block].pool;
        pool_state[q].revoke_pending := false;
        pool_state[q].reclaim := false;
        undefine pool_state[q].revoke_block;
      end;
    end;
    last_admit := admit;
    if return_pointer = POOLS - 1 then
      return_pointer := 0;
    else
      return_pointer := return_pointer + 1;
    end;

    -- inputs of this cycle
    if new_cell < POOLS then
      a3.valid := true;
      a3.pool := new_cell;
    else
      a3.valid := false;
      undefine a3.pool;
    end;
    if new_release < POOLS then
      release_stage.valid := true;
      release_stage.pool := new_release;
    else
      release_stage.valid := false;
      undefine release_stage.pool;
    end;
    message_stage.kind := kind;
    if kind = NO_MESSAGE then
      undefine message_stage.block;
      undefine message_stage.pool;
    else
      message_stage.block := message_block;
      message_stage.pool := message_pool;
    end;
  end;

end;

-- properties

invariant "used cells within the limit"
  forall p: pool_t do
    pool_state[p].reclaim
      ? pool_state[p].used <= BLOCK_CELLS * (pool_state[p].blocks + 1)
      : pool_state[p].used <= BLOCK_CELLS * pool_state[p].blocks
  end;

invariant "blocks held match the ledger"
  forall p: pool_t do
    pool_state[p].blocks + (pool_state[p].reclaim ? 1 : 0) = ledger_blocks(p)
  end;

invariant "revoke pending clears with its block"
  forall p: pool_t do
    pool_state[p].revoke_pending
      -> (ledger[pool_state[p].revoke_block].held
          & ledger[pool_state[p].revoke_block].pool = p)
  end;

liveness "reclaimed pool returns under a stream of its cells"
  !(CELL_STREAM & pool_state[0].reclaim);

liveness "every revoke completes"
  forall p: pool_t do !pool_state[p].revoke_pending end;

cover "RETURN waits for cells in A3 and A4"
  exists p: pool_t do
    pool_state[p].revoke_pending & !pool_state[p].reclaim
    & BLOCK_CELLS * pool_state[p].blocks - pool_state[p].used >= BLOCK_CELLS
    & BLOCK_CELLS * pool_state[p].blocks - pool_state[p].used - cells_in_pipeline(p)
        < BLOCK_CELLS
  end;

cover "reclaimed pool over its limit"
  exists p: pool_t do
    pool_state[p].reclaim & pool_state[p].used > BLOCK_CELLS * pool_state[p].blocks
  end;
