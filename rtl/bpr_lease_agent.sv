// Lease agent of the slice. A message popped from the ring is handled in the next
// cycle: GRANT adds a block to its pool, REVOKE marks one block of the pool for
// return and RECLAIM removes it at once. A return pointer visits one pool per cycle
// and sends RETURN once the pool can spare the block, and a timer sends one REPORT
// every 32 cycles. Ledger changes queue up and are done as read-modify-writes on the
// single-port ledger, two cycles each.
module bpr_lease_agent
  import bpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [1:0]                    slice_id,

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
  input  logic                          a3_valid,
  input  logic [POOL_W-1:0]             a3_pool,
  input  logic                          a4_valid,
  input  logic [POOL_W-1:0]             a4_pool,
  output logic [N_POOLS-1:0]            grant,
  output logic [N_POOLS-1:0]            decrease,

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
  logic message_valid;
  ring_msg_t received;
  msg_type_e message_kind;
  logic [POOL_W-1:0] message_pool;
  logic [BLOCK_W-1:0] message_block;
  logic message_pool_in_range;
  logic message_pending;
  logic message_reclaim;
  logic [BLOCK_W-1:0] message_revoke_block;
  logic grant_accepted;
  logic revoke_accepted;
  logic reclaim_accepted;
  logic message_error;
  logic message_enqueue;
  logic [15:0] message_entry;

  // return pointer
  logic [POOL_W-1:0] return_pool;
  logic return_pending;
  logic return_reclaim;
  logic [BLOCK_W-1:0] return_block;
  logic [BLOCK_W:0] return_blocks;
  logic [OCC_W-1:0] return_used;
  logic [1:0] return_in_flight;
  logic [OCC_W+1:0] return_needed;
  logic return_fits;
  logic ledger_room;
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
  logic [QUEUE_DEPTH-1:0][15:0] queue_entry;
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [1:0] queue_tail;
  logic [1:0] return_slot;
  logic rmw_read;
  logic rmw_write;
  logic [BLOCK_W-1:0] rmw_block;
  logic [15:0] rmw_entry;
  logic ledger_enable;
  logic ledger_write;
  logic [7:0] ledger_addr;
  logic [31:0] ledger_wdata;
  logic [31:0] ledger_rdata;

  assign station = {1'b0, slice_id} + 3'd1;
  assign popped = ring_rx_valid & ring_rx_ready;
  assign received = ring_msg_t'(ring_rx_msg);

  // message register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_kind <= MSG_NONE;
      message_pool <= '0;
      message_block <= '0;
    end else begin
      message_valid <= popped;
      if (popped) begin
        message_kind <= received.kind;
        message_pool <= received.pool;
        message_block <= received.block;
      end
    end
  end

  // message handling
  assign message_pool_in_range = {1'b0, message_pool} < (POOL_W + 1)'(N_POOLS);

  always_comb begin
    message_pending = 1'b0;
    message_reclaim = 1'b0;
    message_revoke_block = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (message_pool == POOL_W'(p)) begin
        message_pending = revoke_pending[p];
        message_reclaim = reclaim[p];
        message_revoke_block = revoke_block[p];
      end
    end
  end

  assign grant_accepted = message_valid & (message_kind == MSG_GRANT) & message_pool_in_range;
  assign revoke_accepted = message_valid & (message_kind == MSG_REVOKE) & message_pool_in_range & ~message_pending;
  assign reclaim_accepted = message_valid & (message_kind == MSG_RECLAIM) & message_pool_in_range & message_pending & ~message_reclaim & (message_revoke_block == message_block);
  assign message_error = message_valid & ~grant_accepted & ~revoke_accepted & (message_kind != MSG_RECLAIM);
  assign message_enqueue = grant_accepted | revoke_accepted | reclaim_accepted;

  always_comb begin
    message_entry = {1'b1, LEDGER_HELD, message_pool, 8'b0};
    if (revoke_accepted) begin
      message_entry = {1'b1, LEDGER_REVOKING, message_pool, 8'b0};
    end else if (reclaim_accepted) begin
      message_entry = {1'b1, LEDGER_RECLAIMING, message_pool, 8'b0};
    end
  end

  // return check for the pool under the pointer
  always_comb begin
    return_pending = 1'b0;
    return_reclaim = 1'b0;
    return_block = '0;
    return_blocks = '0;
    return_used = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (return_pool == POOL_W'(p)) begin
        return_pending = revoke_pending[p];
        return_reclaim = reclaim[p];
        return_block = revoke_block[p];
        return_blocks = blocks[p];
        return_used = used[p];
      end
    end
  end

  assign return_in_flight = {1'b0, a3_valid & (a3_pool == return_pool)} + {1'b0, a4_valid & (a4_pool == return_pool)};
  assign return_needed = {2'b0, return_used} + {{OCC_W{1'b0}}, return_in_flight} + (return_reclaim ? '0 : (OCC_W + 2)'(BLOCK_CELLS));
  assign return_fits = return_needed <= {2'b0, return_blocks, 6'b0};
  assign tx_free = ~ring_tx_valid | ring_tx_ready;
  assign ledger_room = (queue_count + {2'b0, message_enqueue}) < 3'(QUEUE_DEPTH);

  // A RECLAIM accepted for this pool in the same cycle already removes the block,
  // so the RETURN waits for the reclaim branch one pointer round later.
  assign return_start = sweep_done & return_pending & return_fits & tx_free & ledger_room & ~(reclaim_accepted & (message_pool == return_pool));

  always_comb begin
    for (int p = 0; p < N_POOLS; p++) begin
      grant[p] = grant_accepted & (message_pool == POOL_W'(p));
      decrease[p] = (reclaim_accepted & (message_pool == POOL_W'(p))) | (return_start & ~return_reclaim & (return_pool == POOL_W'(p)));
    end
  end

  // revoke state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revoke_pending <= '0;
      reclaim <= '0;
      revoke_block <= '0;
    end else begin
      for (int p = 0; p < N_POOLS; p++) begin
        if (revoke_accepted && (message_pool == POOL_W'(p))) begin
          revoke_pending[p] <= 1'b1;
          revoke_block[p] <= message_block;
        end
        if (reclaim_accepted && (message_pool == POOL_W'(p))) begin
          reclaim[p] <= 1'b1;
        end
        if (return_start && (return_pool == POOL_W'(p))) begin
          revoke_pending[p] <= 1'b0;
          reclaim[p] <= 1'b0;
        end
      end
    end
  end

  // return pointer and report timer run from the end of the sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pool <= '0;
      report_timer <= '0;
    end else if (sweep_done) begin
      return_pool <= (return_pool == POOL_W'(N_POOLS - 1)) ? '0 : return_pool + 1'b1;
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

  // ledger queue, message update ahead of the RETURN update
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
        ledger_wdata = {rmw_entry, ledger_rdata[15:0]};
      end else begin
        ledger_wdata = {ledger_rdata[31:16], rmw_entry};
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

  // invariants
  ledger_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) queue_count_next <= 3'(QUEUE_DEPTH))
    else $error("ledger update queue overflow");

  sweep_owns_ledger: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_write && (rmw_read || rmw_write || ledger_read_issue)))
    else $error("ledger accessed during its sweep");

endmodule
