// Lease agent of the slice. A message popped from the ring is handled in the next
// cycle: GRANT adds a block to its pool, REVOKE marks a block for return and RECLAIM
// removes it at once. A return pointer visits one pool per cycle and sends RETURN
// once the pool can spare the block, and a timer sends a REPORT every 32 cycles.
// Ledger changes are queued and done as two-cycle read-modify-writes on the ledger.
// RETURN and REPORT load the tx register only while it is empty, so no decision
// here waits for the ring's ready in the same cycle.
module bpr_lease_agent
  import bpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [1:0]                    slice_number,

  input  logic                          sweep_done,
  input  logic                          sweep_done_next,
  input  logic                          sweep_write,
  input  logic [7:0]                    sweep_addr,

  output logic                          ring_tx_valid,
  output logic [RING_W-1:0]             ring_tx_msg,
  input  logic                          ring_tx_ready,
  input  logic                          ring_rx_valid,
  input  logic [RING_W-1:0]             ring_rx_msg,
  output logic                          ring_rx_ready,

  input  logic [N_POOLS-1:0][BLOCK_W:0] blocks,
  input  logic [N_POOLS-1:0][OCC_W-1:0] used,
  input  logic [N_POOLS-1:0][BLOCK_W:0] blocks_next,
  input  logic [N_POOLS-1:0][OCC_W-1:0] used_next,
  input  logic                          a2_valid,
  input  logic [POOL_W-1:0]             a2_pool,
  input  logic                          a3_valid,
  input  logic [POOL_W-1:0]             a3_pool,
  output logic [N_POOLS-1:0]            grant,
  output logic [N_POOLS-1:0]            decrease,
  output logic                          a3_decrease,

  output logic [N_POOLS-1:0]            revoke_pending,
  output logic [N_POOLS-1:0]            reclaim,
  output logic [CFG_DATA_W-1:0]         error_count,

  input  logic                          ledger_read_request,
  input  logic [7:0]                    ledger_read_word,
  output logic                          ledger_read_issue,
  output logic [CFG_DATA_W-1:0]         ledger_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [1:0] LEDGER_HELD = 2'd0;
  localparam logic [1:0] LEDGER_REVOKING = 2'd1;
  localparam logic [1:0] LEDGER_RECLAIMING = 2'd2;

  logic [N_POOLS-1:0][BLOCK_W-1:0] revoke_block;

  // message register
  logic popped;
  ring_msg_t received;
  logic received_pool_in_range;
  logic received_pending;
  logic received_reclaim;
  logic [BLOCK_W-1:0] received_revoke_block;
  logic received_grant_ok;
  logic received_revoke_ok;
  logic received_reclaim_ok;
  logic received_update;
  logic message_valid;
  msg_type_e message_kind;
  logic [POOL_W-1:0] message_pool;
  logic [BLOCK_W-1:0] message_block;
  logic message_grant_ok;
  logic message_revoke_ok;
  logic message_reclaim_ok;
  logic reclaim_a3;
  logic grant_accepted;
  logic revoke_accepted;
  logic reclaim_accepted;
  logic reclaim_taken;
  logic message_error;
  logic message_update;
  logic message_enqueue;
  logic [7:0] message_entry;

  // revoke state and return pointer
  logic [N_POOLS-1:0] revoke_pending_next;
  logic [N_POOLS-1:0] reclaim_next;
  logic [N_POOLS-1:0][BLOCK_W-1:0] revoke_block_next;
  logic [POOL_W-1:0] return_pool;
  logic [POOL_W-1:0] return_pool_next;
  logic next_pending;
  logic next_reclaim;
  logic [BLOCK_W:0] next_blocks;
  logic [OCC_W-1:0] next_used;
  logic [1:0] next_in_flight;
  logic [OCC_W+1:0] next_needed;
  logic return_ready;
  logic return_lowers;
  logic return_lowers_a3;
  logic [BLOCK_W-1:0] return_block;
  logic ledger_room;
  logic ledger_room_next;
  logic return_start;

  // report timer
  logic [4:0] report_timer;
  logic [POOL_W-1:0] report_pool;
  logic report_pending;
  logic report_waiting;
  logic report_load;
  logic [BLOCK_W:0] report_blocks;
  logic [OCC_W-1:0] report_used;
  logic signed [OCC_W+1:0] report_free;
  logic [VALUE_W-1:0] report_value;

  // transmit register
  logic tx_free;
  ring_msg_t tx_next;
  logic [2:0] station;

  // ledger queue and read-modify-write engine
  logic [QUEUE_DEPTH-1:0][BLOCK_W-1:0] queue_block;
  logic [QUEUE_DEPTH-1:0][7:0] queue_entry;
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [1:0] queue_tail;
  logic [1:0] return_slot;
  logic rmw_read;
  logic rmw_write;
  logic [BLOCK_W-1:0] rmw_block;
  logic [7:0] rmw_entry;
  logic ledger_enable;
  logic ledger_write;
  logic [7:0] ledger_addr;
  logic [31:0] ledger_wdata;
  logic [31:0] ledger_rdata;

  assign station = {1'b0, slice_number} + 3'd1;
  assign popped = ring_rx_valid & ring_rx_ready;
  assign received = ring_msg_t'(ring_rx_msg);

  // Message register. Whether the message will be accepted is judged at the pop
  // from the revoke state as it will be in the handling cycle, so that a RECLAIM
  // reaches A3 early in that cycle.
  assign received_pool_in_range = {1'b0, received.pool} < (POOL_W + 1)'(N_POOLS);

  always_comb begin
    received_pending = 1'b0;
    received_reclaim = 1'b0;
    received_revoke_block = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (received.pool == POOL_W'(p)) begin
        received_pending = revoke_pending_next[p];
        received_reclaim = reclaim_next[p];
        received_revoke_block = revoke_block_next[p];
      end
    end
  end

  assign received_grant_ok = (received.kind == MSG_GRANT) & received_pool_in_range;
  assign received_revoke_ok = (received.kind == MSG_REVOKE) & received_pool_in_range & ~received_pending;
  assign received_reclaim_ok = (received.kind == MSG_RECLAIM) & received_pool_in_range & received_pending & ~received_reclaim & (received_revoke_block == received.block);
  assign received_update = popped & (received_grant_ok | received_revoke_ok | received_reclaim_ok);

  // A RECLAIM that lowers the pool of the admission in A3 is marked as it is popped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_kind <= MSG_NONE;
      message_pool <= '0;
      message_block <= '0;
      message_grant_ok <= 1'b0;
      message_revoke_ok <= 1'b0;
      message_reclaim_ok <= 1'b0;
      reclaim_a3 <= 1'b0;
    end else begin
      message_valid <= popped;
      reclaim_a3 <= popped & received_reclaim_ok & (received.pool == a2_pool);
      if (popped) begin
        message_kind <= received.kind;
        message_pool <= received.pool;
        message_block <= received.block;
        message_grant_ok <= received_grant_ok;
        message_revoke_ok <= received_revoke_ok;
        message_reclaim_ok <= received_reclaim_ok;
      end
    end
  end

  // message handling
  assign grant_accepted = message_valid & message_grant_ok;
  assign revoke_accepted = message_valid & message_revoke_ok;
  assign reclaim_accepted = message_valid & message_reclaim_ok;
  assign message_error = message_valid & ~grant_accepted & ~revoke_accepted & (message_kind != MSG_RECLAIM);
  assign message_update = grant_accepted | revoke_accepted | reclaim_accepted;

  // A RECLAIM of the pool whose RETURN starts in the same cycle is dropped, because
  // that RETURN already gives the block back. Applying both would lower B twice.
  assign reclaim_taken = reclaim_accepted & ~(return_start & (return_pool == message_pool));
  assign message_enqueue = grant_accepted | revoke_accepted | reclaim_taken;

  always_comb begin
    message_entry = {1'b1, LEDGER_HELD, message_pool};
    if (revoke_accepted) begin
      message_entry = {1'b1, LEDGER_REVOKING, message_pool};
    end else if (reclaim_accepted) begin
      message_entry = {1'b1, LEDGER_RECLAIMING, message_pool};
    end
  end

  // revoke state
  always_comb begin
    revoke_pending_next = revoke_pending;
    reclaim_next = reclaim;
    revoke_block_next = revoke_block;
    for (int p = 0; p < N_POOLS; p++) begin
      if (revoke_accepted && (message_pool == POOL_W'(p))) begin
        revoke_pending_next[p] = 1'b1;
        revoke_block_next[p] = message_block;
      end
      if (reclaim_taken && (message_pool == POOL_W'(p))) begin
        reclaim_next[p] = 1'b1;
      end
      if (return_start && (return_pool == POOL_W'(p))) begin
        revoke_pending_next[p] = 1'b0;
        reclaim_next[p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revoke_pending <= '0;
      reclaim <= '0;
      revoke_block <= '0;
    end else begin
      revoke_pending <= revoke_pending_next;
      reclaim <= reclaim_next;
      revoke_block <= revoke_block_next;
    end
  end

  // The space check for RETURN is made a cycle ahead for the pool under the next
  // pointer, from next-state values, because a RETURN lowers the limit that A3 uses
  // in its own cycle. The admissions now in A2 and A3 are those in A3 and A4 then.
  // A reclaimed pool leaves them out, because they were decided against the lowered
  // limit already and its RETURN lowers nothing.
  assign return_pool_next = !sweep_done ? return_pool : (return_pool == POOL_W'(N_POOLS - 1)) ? '0 : return_pool + 1'b1;

  always_comb begin
    next_pending = 1'b0;
    next_reclaim = 1'b0;
    next_blocks = '0;
    next_used = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (return_pool_next == POOL_W'(p)) begin
        next_pending = revoke_pending_next[p];
        next_reclaim = reclaim_next[p];
        next_blocks = blocks_next[p];
        next_used = used_next[p];
      end
    end
  end

  assign next_in_flight = {1'b0, a2_valid & (a2_pool == return_pool_next)} + {1'b0, a3_valid & (a3_pool == return_pool_next)};
  assign next_needed = {2'b0, next_used} + (next_reclaim ? '0 : {{OCC_W{1'b0}}, next_in_flight} + (OCC_W + 2)'(BLOCK_CELLS));

  // Whether the RETURN lowers B, and whether it lowers the pool then in A3, are
  // registered with it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pool <= '0;
      return_ready <= 1'b0;
      return_lowers <= 1'b0;
      return_lowers_a3 <= 1'b0;
    end else begin
      return_pool <= return_pool_next;
      return_ready <= sweep_done_next & next_pending & (next_needed <= {2'b0, next_blocks, 6'b0});
      return_lowers <= ~next_reclaim;
      return_lowers_a3 <= ~next_reclaim & (return_pool_next == a2_pool);
    end
  end

  // RETURN start, the pointer is 0 in the first cycle after the sweep
  always_comb begin
    return_block = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (return_pool == POOL_W'(p)) begin
        return_block = revoke_block[p];
      end
    end
  end

  assign tx_free = ~ring_tx_valid;

  // The room check is registered, and counts a RECLAIM that the RETURN will drop, to
  // keep the RETURN off the message path.
  assign ledger_room_next = (queue_count_next + {2'b0, received_update}) < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ledger_room <= 1'b1;
    end else begin
      ledger_room <= ledger_room_next;
    end
  end

  assign return_start = return_ready & tx_free & ledger_room;

  always_comb begin
    for (int p = 0; p < N_POOLS; p++) begin
      grant[p] = grant_accepted & (message_pool == POOL_W'(p));
      decrease[p] = (reclaim_taken & (message_pool == POOL_W'(p))) | (return_start & return_lowers & (return_pool == POOL_W'(p)));
    end
  end

  // Decrease of the pool in A3, from registered pool matches. A RECLAIM that a RETURN
  // drops may show here, which is harmless because that RETURN lowers the same pool.
  assign a3_decrease = reclaim_a3 | (return_start & return_lowers_a3);

  // report timer runs from the end of the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_timer <= '0;
    end else if (sweep_done) begin
      report_timer <= report_timer + 1'b1;
    end
  end

  // report
  assign report_waiting = report_pending | (sweep_done & (report_timer == '0));
  assign report_load = report_waiting & tx_free & ~return_start;

  always_comb begin
    report_blocks = '0;
    report_used = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (report_pool == POOL_W'(p)) begin
        report_blocks = blocks[p];
        report_used = used[p];
      end
    end
  end

  assign report_free = signed'({2'b0, report_blocks, 6'b0}) - signed'({2'b0, report_used});
  assign report_value = (report_free < 0) ? '0 : VALUE_W'(report_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      report_pool <= '0;
    end else begin
      report_pending <= report_waiting & ~report_load;
      if (report_load) begin
        report_pool <= (report_pool == POOL_W'(N_POOLS - 1)) ? '0 : report_pool + 1'b1;
      end
    end
  end

  // transmit register, message zero when idle
  always_comb begin
    tx_next = '0;
    tx_next.dst = STATION_LEASE;
    tx_next.src = station;
    if (return_start) begin
      tx_next.kind = MSG_RETURN;
      tx_next.pool = return_pool;
      tx_next.block = return_block;
    end else begin
      tx_next.kind = MSG_REPORT;
      tx_next.pool = report_pool;
      tx_next.block = report_blocks[BLOCK_W-1:0];
      tx_next.value = report_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_msg <= '0;
    end else if (return_start || report_load) begin
      ring_tx_valid <= 1'b1;
      ring_tx_msg <= tx_next;
    end else if (ring_tx_ready) begin
      ring_tx_valid <= 1'b0;
      ring_tx_msg <= '0;
    end
  end

  // error counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (message_error) begin
      error_count <= error_count + 1'b1;
    end
  end

  // Ledger queue, the message's update ahead of the RETURN's. An entry holds the
  // upper byte of the ledger half {held, state, pool, 8'b0}.
  assign queue_tail = queue_head + queue_count[1:0];
  assign return_slot = queue_tail + {1'b0, message_enqueue};
  assign rmw_read = sweep_done & (queue_count != '0) & ~rmw_write;
  assign queue_count_next = queue_count + {2'b0, message_enqueue} + {2'b0, return_start} - {2'b0, rmw_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_block <= '0;
      queue_entry <= '0;
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      if (message_enqueue) begin
        queue_block[queue_tail] <= message_block;
        queue_entry[queue_tail] <= message_entry;
      end
      if (return_start) begin
        queue_block[return_slot] <= return_block;
        queue_entry[return_slot] <= '0;
      end
      if (rmw_read) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // read in one cycle, write in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_write <= 1'b0;
      rmw_block <= '0;
      rmw_entry <= '0;
    end else begin
      rmw_write <= rmw_read;
      if (rmw_read) begin
        rmw_block <= queue_block[queue_head];
        rmw_entry <= queue_entry[queue_head];
      end
    end
  end

  // ledger port
  assign ledger_read_issue = ledger_read_request & sweep_done & (queue_count == '0) & ~rmw_write;
  assign ledger_enable = sweep_write | rmw_write | rmw_read | ledger_read_issue;
  assign ledger_write = sweep_write | rmw_write;

  always_comb begin
    ledger_addr = ledger_read_word;
    ledger_wdata = '0;
    if (sweep_write) begin
      ledger_addr = sweep_addr;
    end else if (rmw_write) begin
      ledger_addr = rmw_block[BLOCK_W-1:1];
      if (rmw_block[0]) begin
        ledger_wdata = {rmw_entry, 8'b0, ledger_rdata[15:0]};
      end else begin
        ledger_wdata = {ledger_rdata[31:16], rmw_entry, 8'b0};
      end
    end else if (rmw_read) begin
      ledger_addr = queue_block[queue_head][BLOCK_W-1:1];
    end
  end

  bpr_ram_ledger u_ledger (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (ledger_enable),
    .write       (ledger_write),
    .addr        (ledger_addr),
    .write_data  (ledger_wdata),
    .read_data   (ledger_rdata)
  );

  assign ledger_read_data = ledger_rdata;

  // receive ready, room for two ledger updates and no pop last cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rx_ready <= 1'b0;
    end else begin
      ring_rx_ready <= sweep_done_next & ~popped & (queue_count_next <= 3'(QUEUE_DEPTH - 2));
    end
  end

  // The checks start one edge after the first reset is seen, because no flop holds a known
  // value before it and a property samples the values from before the edge that sets the
  // flag. The start values serve simulation alone and the flags have no load in a netlist.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // invariants
  ledger_room_registered: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    ledger_room == ((queue_count + {2'b0, message_update}) < 3'(QUEUE_DEPTH)))
    else $error("registered ledger room differs from the queue");

  ledger_queue_never_overflows: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) queue_count_next <= 3'(QUEUE_DEPTH))
    else $error("ledger update queue overflow");

  sweep_owns_ledger: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(sweep_write && (rmw_read || rmw_write || ledger_read_issue)))
    else $error("ledger accessed during its sweep");

endmodule
