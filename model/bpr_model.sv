// Reference model of Runner-BPR, cycle exact at the ports of bpr_top.

package bpr_model_pkg;

  // Items of bpr_pkg that the model uses, named here so that the model modules
  // import one package and new names in bpr_pkg can never clash with the model's.
  localparam int N_POOLS = bpr_pkg::N_POOLS;
  localparam int POOL_W = bpr_pkg::POOL_W;
  localparam int QUEUE_W = bpr_pkg::QUEUE_W;
  localparam int N_QUEUES = bpr_pkg::N_QUEUES;
  localparam int TAG_W = bpr_pkg::TAG_W;
  localparam int N_BLOCKS = bpr_pkg::N_BLOCKS;
  localparam int BLOCK_W = bpr_pkg::BLOCK_W;
  localparam int N_SLICES = bpr_pkg::N_SLICES;
  localparam int N_BANKS = bpr_pkg::N_BANKS;
  localparam int ADM_W = bpr_pkg::ADM_W;
  localparam int REL_W = bpr_pkg::REL_W;
  localparam int CFG_ADDR_W = bpr_pkg::CFG_ADDR_W;
  localparam int CFG_DATA_W = bpr_pkg::CFG_DATA_W;
  localparam int FLIT_W = bpr_pkg::FLIT_W;
  localparam int N_SCAN = bpr_pkg::N_SCAN;
  localparam int RING_W = bpr_pkg::RING_W;
  localparam int VALUE_W = bpr_pkg::VALUE_W;
  localparam logic [3:0] CFG_TARGET_LEASE = bpr_pkg::CFG_TARGET_LEASE;
  localparam logic [3:0] CFG_TARGET_TOP = bpr_pkg::CFG_TARGET_TOP;
  localparam logic [3:0] FLIT_REPORT = bpr_pkg::FLIT_REPORT;
  typedef bpr_pkg::msg_type_e msg_type_e;
  typedef bpr_pkg::ring_msg_t ring_msg_t;
  typedef bpr_pkg::record_t record_t;
  localparam msg_type_e MSG_REPORT = bpr_pkg::MSG_REPORT;
  localparam msg_type_e MSG_GRANT = bpr_pkg::MSG_GRANT;
  localparam msg_type_e MSG_REVOKE = bpr_pkg::MSG_REVOKE;
  localparam msg_type_e MSG_RECLAIM = bpr_pkg::MSG_RECLAIM;
  localparam msg_type_e MSG_RETURN = bpr_pkg::MSG_RETURN;

  function automatic int bank_of(input logic [QUEUE_W-1:0] queue_number);
    return int'(bpr_pkg::bank_of(queue_number));
  endfunction

  // Timing choices that the specification leaves open. The model follows these
  // values, so a difference from the RTL is aligned here and nowhere else.

  // A register request seen in cycle c first competes for a memory port of the
  // slice in c+1, and for one of the lease partition in c itself.
  localparam bit REG_PORT_NEXT_CYCLE = 1;
  localparam bit LEASE_PORT_NEXT_CYCLE = 0;
  // The starvation guard rises once a record op has waited this many cycles.
  localparam int GUARD_WAIT = 16;
  // Sweep windows in cycles from the first cycle out of reset. Record register
  // ops and the other memories take register reads from the end of the sweep,
  // estimate reads once the banks' sweep writes are done.
  localparam int SWEEP_CYCLES = 256;
  localparam int RECORD_SWEEP_CYCLES = 256;
  localparam int ESTIMATE_SWEEP_CYCLES = 64;
  // A memory read in cycle x gives cfg_rsp_valid in x + MEM_READ_RSP_DELAY.
  localparam int MEM_READ_RSP_DELAY = 2;
  // A release never merges into an entry that drains in the same cycle; it takes a
  // new entry. Set to 1 to add it to the draining op instead.
  localparam bit MERGE_INTO_DRAINING = 0;
  // A release may reuse an entry that leaves the buffer in the same cycle.
  localparam bit REUSE_LEAVING_ENTRY = 1;
  // A RECLAIM handled in the cycle in which a RETURN of the same pool starts is
  // ignored, because that RETURN already answers it.
  localparam bit RECLAIM_YIELDS_TO_RETURN = 1;
  // Response tag, admit flag and d2d flit read 0 while their valid is 0.
  localparam bit ZERO_WHEN_IDLE = 1;
  // The lease partition counts dropped d2d flits in its error count.
  localparam bit COUNT_DROPPED_FLITS = 1;
  // A skipped d2d report keeps its pool for the next period.
  localparam bit D2D_SKIP_KEEPS_POOL = 1;
  // A write of a lease threshold is seen by the engine from the next cycle on.
  localparam bit THRESHOLD_NEXT_CYCLE = 1;
  // Targets 5 to 15 answer in the register port this many cycles after issue.
  localparam int LOCAL_RSP_DELAY = 1;
  // The core side of the register port drops the response of an access that was
  // in flight while it saw the clk_reg reset, and issues nothing during it.
  localparam bit DISCARD_AFTER_REG_RESET = 1;
  // While link_up, synchronized into clk_core, is 0 the core side empties the RX
  // FIFO by moving its read pointer to the synchronized write pointer.
  localparam bit FLUSH_RX_WHILE_LINK_DOWN = 1;

  localparam int BUFFER_ENTRIES = 8;
  localparam int READY_ENTRIES = 6;
  localparam int LEDGER_QUEUE = 4;
  localparam int LEDGER_WORDS = 256;
  localparam int FIFO_DEPTH = 64;
  localparam int CREDIT_HOLDOFF = 16;

  typedef enum logic [2:0] {
    IDLE_OP,
    ADMIT_OP,
    RELEASE_OP,
    READ_OP,
    WRITE_OP
  } op_kind_e;

  typedef struct packed {
    op_kind_e           kind;
    logic [QUEUE_W-1:0] queue_number;
    logic [POOL_W-1:0]  pool;
    logic [TAG_W-1:0]   tag;
    logic [15:0]        count;
    logic               word;
    logic [31:0]        wdata;
    logic [31:0]        rdata;
    logic               admit;
  } op_t;

  typedef struct packed {
    logic               valid;
    logic [QUEUE_W-1:0] queue_number;
    logic [15:0]        count;
    logic [31:0]        arrival;
  } entry_t;

  typedef struct packed {
    logic [BLOCK_W-1:0] block;
    logic [15:0]        half;
  } ledger_update_t;

  function automatic logic [15:0] clamp16(input longint value);
    if (value < 0) return 16'd0;
    if (value > 65535) return 16'hffff;
    return value[15:0];
  endfunction

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  function automatic ring_msg_t make_msg(input msg_type_e kind, input int dst, input int src,
                                         input int pool, input int block, input longint value);
    ring_msg_t msg;
    msg.kind = kind;
    msg.dst = 3'(dst);
    msg.src = 3'(src);
    msg.pool = POOL_W'(pool);
    msg.block = BLOCK_W'(block);
    msg.value = VALUE_W'(value);
    return msg;
  endfunction

endpackage


// Slice partition: admission decision, record pipelines, release buffer, lease agent
// and slice registers. Record ops are kept per bank in five stages and take effect
// at their A4 in the order in which they entered A1, which is what the forwarding
// network of the RTL guarantees.
module bpr_model_slice
  import bpr_model_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [1:0]            slice_id,
  input  logic                  adm_req_valid,
  output logic                  adm_req_ready,
  input  logic [ADM_W-1:0]      adm_req_data,
  output logic                  adm_rsp_valid,
  output logic                  adm_rsp_admit,
  output logic [TAG_W-1:0]      adm_rsp_tag,
  input  logic                  rel_valid,
  input  logic [REL_W-1:0]      rel_data,
  output logic                  ring_tx_valid,
  output logic [RING_W-1:0]     ring_tx_msg,
  input  logic                  ring_tx_ready,
  input  logic                  ring_rx_valid,
  input  logic [RING_W-1:0]     ring_rx_msg,
  output logic                  ring_rx_ready,
  input  logic                  cfg_req_valid,
  input  logic                  cfg_req_write,
  input  logic [CFG_ADDR_W-1:0] cfg_req_addr,
  input  logic [CFG_DATA_W-1:0] cfg_req_wdata,
  output logic                  cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0] cfg_rsp_rdata
);

  // records and statistics
  record_t     records [N_QUEUES];
  int          sweep_count;
  logic [31:0] admitted_total;
  logic [31:0] dropped_total;
  logic [31:0] error_total;

  // pool state, and the previous cycle's view used by the decision
  logic [9:0]  blocks [N_POOLS];
  logic [15:0] used [N_POOLS];
  logic        revoke_pending [N_POOLS];
  logic        reclaim [N_POOLS];
  logic [8:0]  revoke_block [N_POOLS];
  logic [9:0]  blocks_last [N_POOLS];
  int          decrease_last [N_POOLS];
  logic [15:0] used_last [N_POOLS];
  logic        admit_last;
  logic [4:0]  admit_pool_last;

  // bank pipelines and release buffer
  op_t         pipe [N_BANKS][1:5];
  entry_t      buffer [BUFFER_ENTRIES];
  logic [31:0] arrival;
  logic        release_held;
  logic [REL_W-1:0] release_word;

  // register op waiting for a bank
  logic        record_op_waiting;
  logic        record_op_eligible;
  op_t         record_op;
  int          record_op_wait;

  // ledger register read
  logic        ledger_read_waiting;
  logic        ledger_read_eligible;
  logic [7:0]  ledger_read_word;
  logic        read_line_valid [MEM_READ_RSP_DELAY];
  logic [31:0] read_line_data [MEM_READ_RSP_DELAY];

  // lease agent
  logic [31:0]    ledger [LEDGER_WORDS];
  ledger_update_t ledger_queue [LEDGER_QUEUE];
  int             ledger_count;
  logic           rmw_writing;
  ledger_update_t rmw_update;
  logic           message_held;
  ring_msg_t      message;
  int             return_pointer;
  int             report_pointer;
  logic [4:0]     report_timer;
  logic           report_waiting;
  logic           tx_valid;
  ring_msg_t      tx_msg;

  bit trace;
  initial trace = $test$plusargs("model_trace");

  function automatic logic [31:0] record_word(input record_t record, input logic word);
    if (word) return {record.shift, record.drop};
    return {record.peak, record.occupancy};
  endfunction

  function automatic int oldest_entry(input int bank, input bit taken [BUFFER_ENTRIES]);
    int oldest = -1;
    for (int i = 0; i < BUFFER_ENTRIES; i++)
      if (buffer[i].valid && !taken[i] && bank_of(buffer[i].queue_number) == bank)
        if (oldest < 0 || buffer[i].arrival < buffer[oldest].arrival) oldest = i;
    return oldest;
  endfunction

  function automatic int buffer_count();
    int count = 0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) count += int'(buffer[i].valid);
    return count;
  endfunction

  // Limit and used count as the decision in A4 sees them: last cycle's values,
  // with last cycle's decision and limit decreases, and without last cycle's
  // releases and grants.
  function automatic logic admit_decision(input int pool, input logic [15:0] occupancy,
                                          input logic [3:0] shift);
    longint free;
    longint threshold;
    int shift_value;
    if (pool >= N_POOLS) return 1'b0;
    free = 64 * (longint'(blocks_last[pool]) - longint'(decrease_last[pool])) - longint'(used_last[pool]);
    if (admit_last && int'(admit_pool_last) == pool) free -= 1;
    if (free < 1) return 1'b0;
    shift_value = int'($signed(shift));
    if (shift_value >= 0) threshold = free << shift_value;
    else threshold = free >> (-shift_value);
    return longint'(occupancy) < threshold;
  endfunction

  function automatic logic [31:0] direct_read(input logic [11:0] address);
    int pool;
    if (address[11:8] == 4'h8 && int'(address[7:0]) < 2 * N_POOLS) begin
      pool = int'(address[7:1]);
      if (!address[0]) return 32'(blocks[pool]);
      return {revoke_pending[pool], reclaim[pool], 14'b0, used[pool]};
    end
    case (address)
      12'hc00: return {16'(N_POOLS), 14'b0, slice_id};
      12'hc01: return 32'(buffer_count());
      12'hc02: return admitted_total;
      12'hc03: return dropped_total;
      12'hc04: return error_total;
      default: return 32'd0;
    endcase
  endfunction

  task automatic reset_state();
    op_t none;
    none = '0;
    for (int q = 0; q < N_QUEUES; q++) records[q] = '0;
    for (int w = 0; w < LEDGER_WORDS; w++) ledger[w] = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      blocks[p] = '0;
      used[p] = '0;
      revoke_pending[p] = 1'b0;
      reclaim[p] = 1'b0;
      revoke_block[p] = '0;
      blocks_last[p] = '0;
      decrease_last[p] = 0;
      used_last[p] = '0;
    end
    for (int b = 0; b < N_BANKS; b++)
      for (int s = 1; s <= 5; s++) pipe[b][s] = none;
    for (int i = 0; i < BUFFER_ENTRIES; i++) buffer[i] = '0;
    for (int i = 0; i < MEM_READ_RSP_DELAY; i++) begin
      read_line_valid[i] = 1'b0;
      read_line_data[i] = '0;
    end
    for (int i = 0; i < LEDGER_QUEUE; i++) ledger_queue[i] = '0;
    sweep_count = 0;
    admitted_total = '0;
    dropped_total = '0;
    error_total = '0;
    admit_last = 1'b0;
    admit_pool_last = '0;
    arrival = '0;
    release_held = 1'b0;
    release_word = '0;
    record_op_waiting = 1'b0;
    record_op_eligible = 1'b0;
    record_op = none;
    record_op_wait = 0;
    ledger_read_waiting = 1'b0;
    ledger_read_eligible = 1'b0;
    ledger_read_word = '0;
    ledger_count = 0;
    rmw_writing = 1'b0;
    rmw_update = '0;
    message_held = 1'b0;
    message = '0;
    return_pointer = 0;
    report_pointer = 0;
    report_timer = '0;
    report_waiting = 1'b0;
    tx_valid = 1'b0;
    tx_msg = '0;
    adm_req_ready <= 1'b0;
    adm_rsp_valid <= 1'b0;
    adm_rsp_admit <= 1'b0;
    adm_rsp_tag <= '0;
    ring_tx_valid <= 1'b0;
    ring_tx_msg <= '0;
    ring_rx_ready <= 1'b0;
    cfg_rsp_valid <= 1'b0;
    cfg_rsp_rdata <= '0;
  endtask

  task automatic step();
    bit          sweep_done;
    bit          accept;
    bit          guard;
    bit          taken [BUFFER_ENTRIES];
    bit          leaving [BUFFER_ENTRIES];
    int          leaving_bank [BUFFER_ENTRIES];
    int          increase [N_POOLS];
    int          decrease [N_POOLS];
    int          released [N_POOLS];
    int          in_flight [N_POOLS];
    bit          record_op_entered;
    bit          rsp_valid;
    bit          rsp_admit;
    logic [TAG_W-1:0] rsp_tag;
    bit          cfg_valid;
    logic [31:0] cfg_data;
    bit          admit_now;
    logic [4:0]  admit_pool_now;
    bit          ledger_push_message;
    ledger_update_t message_update;
    bit          reclaim_candidate;
    bit          return_start;
    bit          return_lowers;
    int          return_pool;
    bit          report_load;
    bit          tx_can_load;
    bit          popped;
    int          count;
    op_t         none;
    none = '0;

    sweep_done = sweep_count >= SWEEP_CYCLES;
    accept = adm_req_valid && adm_req_ready;
    guard = record_op_waiting && record_op_wait >= GUARD_WAIT;
    rsp_valid = 1'b0;
    rsp_admit = 1'b0;
    rsp_tag = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    admit_now = 1'b0;
    admit_pool_now = '0;
    record_op_entered = 1'b0;
    for (int i = 0; i < BUFFER_ENTRIES; i++) begin
      taken[i] = 1'b0;
      leaving[i] = 1'b0;
      leaving_bank[i] = 0;
    end
    for (int p = 0; p < N_POOLS; p++) begin
      increase[p] = 0;
      decrease[p] = 0;
      released[p] = 0;
      in_flight[p] = 0;
    end

    // register requests
    if (cfg_req_valid && cfg_req_addr[15:12] == {2'b00, slice_id}) begin
      if (cfg_req_addr[11:10] == 2'b00) begin
        record_op_waiting = 1'b1;
        record_op_eligible = !REG_PORT_NEXT_CYCLE;
        record_op_wait = 0;
        record_op = none;
        record_op.kind = cfg_req_write ? WRITE_OP : READ_OP;
        record_op.queue_number = cfg_req_addr[9:1];
        record_op.word = cfg_req_addr[0];
        record_op.wdata = cfg_req_wdata;
      end else if (cfg_req_addr[11:8] == 4'h4 && !cfg_req_write) begin
        ledger_read_waiting = 1'b1;
        ledger_read_eligible = !REG_PORT_NEXT_CYCLE;
        ledger_read_word = cfg_req_addr[7:0];
      end else begin
        cfg_valid = 1'b1;
        cfg_data = cfg_req_write ? 32'd0 : direct_read(cfg_req_addr[11:0]);
      end
    end

    // A2 takes the buffered release of its queue
    for (int b = 0; b < N_BANKS; b++)
      if (pipe[b][2].kind == ADMIT_OP) begin
        pipe[b][2].count = '0;
        for (int i = 0; i < BUFFER_ENTRIES; i++)
          if (buffer[i].valid && buffer[i].queue_number == pipe[b][2].queue_number) begin
            taken[i] = 1'b1;
            pipe[b][2].count = buffer[i].count;
          end
      end

    // A1 slots: admission, then a guarded register op, then a drain, then a register op
    for (int b = 0; b < N_BANKS; b++) begin
      int oldest;
      bit op_here;
      oldest = oldest_entry(b, taken);
      op_here = record_op_waiting && record_op_eligible && bank_of(record_op.queue_number) == b
                && sweep_count >= RECORD_SWEEP_CYCLES;
      if (pipe[b][1].kind == IDLE_OP) begin
        if (op_here && (guard ? buffer_count() < BUFFER_ENTRIES : oldest < 0)) begin
          pipe[b][1] = record_op;
          record_op_entered = 1'b1;
        end else if (oldest >= 0) begin
          pipe[b][1] = none;
          pipe[b][1].kind = RELEASE_OP;
          pipe[b][1].queue_number = buffer[oldest].queue_number;
          pipe[b][1].count = buffer[oldest].count;
          leaving[oldest] = 1'b1;
          leaving_bank[oldest] = b;
        end
      end
    end

    // admissions of each pool in A3 and A4, for the RETURN check
    for (int b = 0; b < N_BANKS; b++)
      for (int s = 3; s <= 4; s++)
        if (pipe[b][s].kind == ADMIT_OP && int'(pipe[b][s].pool) < N_POOLS)
          in_flight[int'(pipe[b][s].pool)] += 1;

    // A4: decisions and record updates
    for (int b = 0; b < N_BANKS; b++) begin
      record_t record;
      logic [15:0] occupancy;
      if (pipe[b][4].kind == IDLE_OP) continue;
      record = records[pipe[b][4].queue_number];
      case (pipe[b][4].kind)
        ADMIT_OP: begin
          occupancy = record.occupancy > pipe[b][4].count ? record.occupancy - pipe[b][4].count : 16'd0;
          pipe[b][4].admit = admit_decision(int'(pipe[b][4].pool), occupancy, record.shift);
          if (pipe[b][4].admit) begin
            if (occupancy != 16'hffff) occupancy += 1;
            if (occupancy > record.peak) record.peak = occupancy;
            admitted_total += 1;
          end else begin
            if (record.drop != '1) record.drop += 1;
            dropped_total += 1;
          end
          record.occupancy = occupancy;
          admit_now = pipe[b][4].admit;
          admit_pool_now = pipe[b][4].pool;
          rsp_valid = 1'b1;
          rsp_admit = pipe[b][4].admit;
          rsp_tag = pipe[b][4].tag;
        end
        RELEASE_OP: begin
          record.occupancy = record.occupancy > pipe[b][4].count ? record.occupancy - pipe[b][4].count : 16'd0;
        end
        READ_OP: begin
          pipe[b][4].rdata = record_word(record, pipe[b][4].word);
        end
        WRITE_OP: begin
          if (pipe[b][4].word) begin
            record.shift = pipe[b][4].wdata[31:28];
            record.drop = pipe[b][4].wdata[27:0];
          end else begin
            record.peak = pipe[b][4].wdata[31:16];
            record.occupancy = pipe[b][4].wdata[15:0];
          end
        end
        default: ;
      endcase
      records[pipe[b][4].queue_number] = record;
    end

    // A5: record register responses
    for (int b = 0; b < N_BANKS; b++)
      if (pipe[b][5].kind == READ_OP || pipe[b][5].kind == WRITE_OP) begin
        cfg_valid = 1'b1;
        cfg_data = pipe[b][5].kind == READ_OP ? pipe[b][5].rdata : 32'd0;
      end

    // release register
    if (release_held) begin
      logic [8:0] queue_number;
      logic [4:0] pool;
      logic [15:0] amount;
      int target;
      queue_number = release_word[8:0];
      pool = release_word[13:9];
      amount = 16'(release_word[15:14]) + 16'd1;
      if (int'(pool) < N_POOLS) released[int'(pool)] += int'(amount);
      target = -1;
      for (int i = 0; i < BUFFER_ENTRIES; i++)
        if (buffer[i].valid && buffer[i].queue_number == queue_number && !taken[i]) target = i;
      if (target >= 0 && leaving[target]) begin
        if (MERGE_INTO_DRAINING) begin
          pipe[leaving_bank[target]][1].count = clamp16(longint'(pipe[leaving_bank[target]][1].count) + longint'(amount));
          target = -2;
        end else begin
          target = -1;
        end
      end
      if (target >= 0) begin
        buffer[target].count = clamp16(longint'(buffer[target].count) + longint'(amount));
      end else if (target == -1) begin
        int slot;
        slot = -1;
        for (int i = BUFFER_ENTRIES - 1; i >= 0; i--)
          if (!buffer[i].valid || (REUSE_LEAVING_ENTRY && (taken[i] || leaving[i]))) slot = i;
        if (slot < 0) begin
          $error("bpr_model: slice %0d lost a release of queue %0d, buffer full", slice_id, queue_number);
        end else begin
          buffer[slot].valid = 1'b1;
          buffer[slot].queue_number = queue_number;
          buffer[slot].count = amount;
          buffer[slot].arrival = arrival;
          arrival += 1;
          taken[slot] = 1'b0;
          leaving[slot] = 1'b0;
        end
      end
    end
    for (int i = 0; i < BUFFER_ENTRIES; i++)
      if (taken[i] || leaving[i]) buffer[i].valid = 1'b0;

    // lease agent: message popped last cycle
    ledger_push_message = 1'b0;
    reclaim_candidate = 1'b0;
    message_update = '0;
    if (message_held) begin
      int pool;
      pool = int'(message.pool);
      message_update.block = message.block;
      case (message.kind)
        MSG_GRANT:
          if (pool < N_POOLS) begin
            ledger_push_message = 1'b1;
            message_update.half = {1'b1, 2'd0, message.pool, 8'b0};
          end
        MSG_REVOKE:
          if (pool < N_POOLS && !revoke_pending[pool]) begin
            ledger_push_message = 1'b1;
            message_update.half = {1'b1, 2'd1, message.pool, 8'b0};
          end
        MSG_RECLAIM:
          if (pool < N_POOLS && revoke_pending[pool] && revoke_block[pool] == message.block
              && !reclaim[pool]) begin
            reclaim_candidate = 1'b1;
            ledger_push_message = 1'b1;
            message_update.half = {1'b1, 2'd2, message.pool, 8'b0};
          end
        default: ;
      endcase
    end

    // RETURN start for the pool under the return pointer. The tx register takes
    // a message only in a cycle in which it is empty.
    tx_can_load = !tx_valid;
    return_start = 1'b0;
    return_pool = return_pointer;
    return_lowers = !reclaim[return_pool];
    if (sweep_done && revoke_pending[return_pool] && tx_can_load
        && ledger_count + int'(ledger_push_message) < LEDGER_QUEUE) begin
      longint limit;
      limit = 64 * longint'(blocks[return_pool]);
      if (!reclaim[return_pool])
        return_start = limit - longint'(used[return_pool]) - longint'(in_flight[return_pool]) >= 64;
      else
        return_start = longint'(used[return_pool]) <= limit;
    end
    if (return_start && reclaim_candidate && RECLAIM_YIELDS_TO_RETURN
        && int'(message.pool) == return_pool) begin
      reclaim_candidate = 1'b0;
      ledger_push_message = 1'b0;
    end

    // message effects
    if (message_held) begin
      int pool;
      pool = int'(message.pool);
      case (message.kind)
        MSG_GRANT:
          if (pool < N_POOLS) increase[pool] += 1;
          else error_total += 1;
        MSG_REVOKE:
          if (pool < N_POOLS && !revoke_pending[pool]) begin
            revoke_pending[pool] = 1'b1;
            revoke_block[pool] = message.block;
          end else begin
            error_total += 1;
          end
        MSG_RECLAIM:
          if (reclaim_candidate) begin
            decrease[pool] += 1;
            reclaim[pool] = 1'b1;
          end
        default: error_total += 1;
      endcase
    end

    // RETURN and REPORT into the tx register
    report_load = 1'b0;
    if (sweep_done && (report_waiting || report_timer == 0) && tx_can_load && !return_start)
      report_load = 1'b1;
    if (return_start) begin
      if (return_lowers) decrease[return_pool] += 1;
      tx_valid = 1'b1;
      tx_msg = make_msg(MSG_RETURN, 0, int'(slice_id) + 1, return_pool,
                        int'(revoke_block[return_pool]), 0);
      if (trace)
        $display("%t model slice%0d RETURN pool %0d block %0d", $time, slice_id, return_pool,
                 revoke_block[return_pool]);
    end else if (report_load) begin
      longint free;
      free = 64 * longint'(blocks[report_pointer]) - longint'(used[report_pointer]);
      if (free < 0) free = 0;
      if (free > (1 << VALUE_W) - 1) free = (1 << VALUE_W) - 1;
      tx_valid = 1'b1;
      tx_msg = make_msg(MSG_REPORT, 0, int'(slice_id) + 1, report_pointer,
                        int'(blocks[report_pointer][8:0]), free);
      report_pointer = (report_pointer + 1) % N_POOLS;
    end else if (tx_valid && ring_tx_ready) begin
      tx_valid = 1'b0;
    end
    if (sweep_done) begin
      report_waiting = (report_waiting || report_timer == 0) && !report_load;
      report_timer += 1;
      return_pointer = (return_pointer + 1) % N_POOLS;
    end

    // ledger register read, then the RMW engine and its queue
    for (int i = MEM_READ_RSP_DELAY - 1; i > 0; i--) begin
      read_line_valid[i] = read_line_valid[i-1];
      read_line_data[i] = read_line_data[i-1];
    end
    read_line_valid[0] = 1'b0;
    if (ledger_read_waiting && ledger_read_eligible && sweep_done && ledger_count == 0 && !rmw_writing) begin
      read_line_valid[0] = 1'b1;
      read_line_data[0] = ledger[ledger_read_word];
      ledger_read_waiting = 1'b0;
    end
    if (read_line_valid[MEM_READ_RSP_DELAY - 1]) begin
      cfg_valid = 1'b1;
      cfg_data = read_line_data[MEM_READ_RSP_DELAY - 1];
    end
    if (rmw_writing) begin
      if (rmw_update.block[0]) ledger[rmw_update.block[8:1]][31:16] = rmw_update.half;
      else ledger[rmw_update.block[8:1]][15:0] = rmw_update.half;
      rmw_writing = 1'b0;
    end else if (ledger_count > 0) begin
      rmw_update = ledger_queue[0];
      for (int i = 0; i < LEDGER_QUEUE - 1; i++) ledger_queue[i] = ledger_queue[i+1];
      ledger_count -= 1;
      rmw_writing = 1'b1;
    end
    if (ledger_push_message) begin
      if (ledger_count >= LEDGER_QUEUE) $error("bpr_model: slice %0d ledger queue overflow", slice_id);
      else begin
        ledger_queue[ledger_count] = message_update;
        ledger_count += 1;
      end
    end
    if (return_start) begin
      if (ledger_count >= LEDGER_QUEUE) $error("bpr_model: slice %0d ledger queue overflow", slice_id);
      else begin
        ledger_queue[ledger_count].block = revoke_block[return_pool];
        ledger_queue[ledger_count].half = '0;
        ledger_count += 1;
      end
      revoke_pending[return_pool] = 1'b0;
      reclaim[return_pool] = 1'b0;
    end

    // ring receive
    popped = ring_rx_valid && ring_rx_ready;
    message_held = popped;
    if (popped) message = ring_rx_msg;

    // releases sampled this cycle
    release_held = rel_valid && sweep_done;
    release_word = rel_data;

    // pool counters, and this cycle's view for the next decision
    for (int p = 0; p < N_POOLS; p++) begin
      used_last[p] = used[p];
      blocks_last[p] = blocks[p];
      decrease_last[p] = decrease[p];
      used[p] = clamp16(longint'(used[p]) + ((admit_now && int'(admit_pool_now) == p) ? 1 : 0)
                        - longint'(released[p]));
      blocks[p] = 10'(int'(blocks[p]) + increase[p] - decrease[p]);
    end
    admit_last = admit_now;
    admit_pool_last = admit_pool_now;

    // register op wait and guard
    if (record_op_entered) begin
      record_op_waiting = 1'b0;
      record_op_wait = 0;
    end else if (record_op_waiting && record_op_eligible && sweep_done && record_op_wait < GUARD_WAIT) begin
      record_op_wait += 1;
    end
    record_op_eligible = record_op_waiting;
    ledger_read_eligible = ledger_read_waiting;

    // pipelines advance, the accepted admission enters A1
    for (int b = 0; b < N_BANKS; b++) begin
      for (int s = 5; s > 1; s--) pipe[b][s] = pipe[b][s-1];
      pipe[b][1] = none;
    end
    if (accept) begin
      op_t admission;
      admission = none;
      admission.kind = ADMIT_OP;
      admission.queue_number = adm_req_data[8:0];
      admission.pool = adm_req_data[13:9];
      admission.tag = adm_req_data[39:14];
      pipe[bank_of(admission.queue_number)][1] = admission;
    end

    if (sweep_count < SWEEP_CYCLES) sweep_count += 1;
    sweep_done = sweep_count >= SWEEP_CYCLES;
    guard = record_op_waiting && record_op_wait >= GUARD_WAIT;
    count = buffer_count();

    adm_req_ready <= sweep_done && count < READY_ENTRIES && !guard;
    adm_rsp_valid <= rsp_valid;
    if (rsp_valid || ZERO_WHEN_IDLE) begin
      adm_rsp_admit <= rsp_admit;
      adm_rsp_tag <= rsp_tag;
    end
    ring_tx_valid <= tx_valid;
    ring_tx_msg <= tx_msg;
    ring_rx_ready <= sweep_done && !popped && LEDGER_QUEUE - ledger_count >= 2;
    cfg_rsp_valid <= cfg_valid;
    cfg_rsp_rdata <= cfg_data;
  endtask

  // Nothing is modelled before the first reset, when the design's flops hold
  // whatever they started with.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_state();
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      step();
    end
  end

endmodule


// Lease partition: one ring message at a time over the lease table, the reclaim
// scan, the peer estimate store and the periodic d2d report.
module bpr_model_lease
  import bpr_model_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic [2:0]            die_id,
  output logic                  ring_tx_valid,
  output logic [RING_W-1:0]     ring_tx_msg,
  input  logic                  ring_tx_ready,
  input  logic                  ring_rx_valid,
  input  logic [RING_W-1:0]     ring_rx_msg,
  output logic                  ring_rx_ready,
  input  logic                  cfg_req_valid,
  input  logic                  cfg_req_write,
  input  logic [CFG_ADDR_W-1:0] cfg_req_addr,
  input  logic [CFG_DATA_W-1:0] cfg_req_wdata,
  output logic                  cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0] cfg_rsp_rdata,
  output logic                  gw_tx_valid,
  output logic [FLIT_W-1:0]     gw_tx_flit,
  input  logic                  gw_tx_ready,
  input  logic                  gw_rx_valid,
  input  logic [FLIT_W-1:0]     gw_rx_flit,
  output logic                  gw_rx_ready
);

  localparam int STATE_LEASED = 1;
  localparam int STATE_REVOKING = 2;
  localparam int STAGE_IDLE = 0;
  localparam int STAGE_WAIT = 4;
  localparam int REVOKING_LIMIT = 6;

  // table, estimate banks and block accounting
  logic [63:0] lease_table [N_BLOCKS];
  logic [27:0] estimates [4][64];
  logic        block_free [N_BLOCKS];
  int          free_count;
  int          held_count [N_SLICES];
  int          revoking_count;
  int          sweep_count;
  longint      now;
  logic [31:0] error_total;

  // thresholds, and die_id as registered on entry
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] free_low;
  logic [31:0] reserve;
  logic [31:0] timeout;
  logic [2:0]  die_q;

  // per (slice, pool)
  logic [18:0] reported_free [N_SLICES][N_POOLS];
  logic        head_valid [N_SLICES][N_POOLS];
  logic [8:0]  head_block [N_SLICES][N_POOLS];
  logic        revoke_out [N_SLICES][N_POOLS];
  logic [8:0]  revoke_block [N_SLICES][N_POOLS];
  logic        reclaimed [N_SLICES][N_POOLS];
  longint      revoke_start [N_SLICES][N_POOLS];

  // engine and tx register
  int          stage;
  ring_msg_t   message;
  logic [63:0] entry_read;
  longint      peer_sum;
  ring_msg_t   send_msg;
  logic        tx_valid;
  ring_msg_t   tx_msg;
  logic        loaded_last;
  int          scan_pointer;

  // d2d side
  logic        hold_valid;
  logic [63:0] hold_flit;
  logic        flit_valid;
  logic [63:0] flit;
  logic [5:0]  d2d_timer;
  int          d2d_pointer;

  // register reads through memory ports
  logic        table_read_waiting;
  logic        table_read_eligible;
  logic [8:0]  table_read_block;
  logic        estimate_read_waiting;
  logic        estimate_read_eligible;
  logic [7:0]  estimate_read_index;
  logic        read_line_valid [MEM_READ_RSP_DELAY];
  logic [31:0] read_line_data [MEM_READ_RSP_DELAY];

  bit trace;
  initial trace = $test$plusargs("model_trace");

  function automatic longint own_free(input int pool);
    longint sum;
    sum = 64 * longint'(free_count);
    for (int s = 0; s < N_SLICES; s++) sum += longint'(reported_free[s][pool]);
    return sum;
  endfunction

  function automatic longint peer_free(input logic [4:0] pool, input bit upper);
    longint sum;
    sum = 0;
    for (int bank = 0; bank < 4; bank++) begin
      logic [27:0] word;
      word = estimates[bank][{upper, pool}];
      if (word[27] && {upper, 2'(bank)} != die_q) sum += longint'(word[17:0]);
    end
    return sum;
  endfunction

  function automatic logic [31:0] direct_read(input logic [11:0] address);
    case (address)
      12'h800: return 32'(low);
      12'h801: return 32'(high);
      12'h802: return 32'(free_low);
      12'h803: return 32'(reserve);
      12'h804: return 32'(timeout);
      12'h810: return 32'(free_count);
      12'h811: return error_total;
      default: ;
    endcase
    if (int'(address) >= 'h812 && int'(address) < 'h812 + N_SLICES) return 32'(held_count[int'(address) - 'h812]);
    return 32'd0;
  endfunction

  function automatic void write_threshold(input logic [11:0] address, input logic [31:0] data);
    case (address)
      12'h800: low = data;
      12'h801: high = data;
      12'h802: free_low = data;
      12'h803: reserve = data;
      12'h804: timeout = data;
      default: ;
    endcase
  endfunction

  task automatic reset_state();
    for (int b = 0; b < N_BLOCKS; b++) begin
      lease_table[b] = '0;
      block_free[b] = 1'b1;
    end
    for (int bank = 0; bank < 4; bank++)
      for (int a = 0; a < 64; a++) estimates[bank][a] = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      held_count[s] = 0;
      for (int p = 0; p < N_POOLS; p++) begin
        reported_free[s][p] = '0;
        head_valid[s][p] = 1'b0;
        head_block[s][p] = '0;
        revoke_out[s][p] = 1'b0;
        revoke_block[s][p] = '0;
        reclaimed[s][p] = 1'b0;
        revoke_start[s][p] = 0;
      end
    end
    for (int i = 0; i < MEM_READ_RSP_DELAY; i++) begin
      read_line_valid[i] = 1'b0;
      read_line_data[i] = '0;
    end
    free_count = N_BLOCKS;
    revoking_count = 0;
    sweep_count = 0;
    now = 0;
    error_total = '0;
    low = 32'd64;
    high = 32'd256;
    free_low = 32'd32;
    reserve = 32'd64;
    timeout = 32'd2048;
    die_q = '0;
    stage = STAGE_IDLE;
    message = '0;
    entry_read = '0;
    peer_sum = 0;
    send_msg = '0;
    tx_valid = 1'b0;
    tx_msg = '0;
    loaded_last = 1'b0;
    scan_pointer = 0;
    hold_valid = 1'b0;
    hold_flit = '0;
    flit_valid = 1'b0;
    flit = '0;
    d2d_timer = '0;
    d2d_pointer = 0;
    table_read_waiting = 1'b0;
    table_read_eligible = 1'b0;
    table_read_block = '0;
    estimate_read_waiting = 1'b0;
    estimate_read_eligible = 1'b0;
    estimate_read_index = '0;
    ring_tx_valid <= 1'b0;
    ring_tx_msg <= '0;
    ring_rx_ready <= 1'b0;
    cfg_rsp_valid <= 1'b0;
    cfg_rsp_rdata <= '0;
    gw_tx_valid <= 1'b0;
    gw_tx_flit <= '0;
    gw_rx_ready <= 1'b0;
  endtask

  task automatic step();
    bit          sweep_done;
    bit          tx_can_load;
    bit          load;
    ring_msg_t   load_msg;
    bit [1:0]    table_busy;
    bit          banks_busy;
    bit          threshold_write;
    logic [11:0] threshold_address;
    logic [31:0] threshold_data;
    bit          hold_write;
    int          hold_bank;
    bit          popped;
    bit          gw_popped;
    bit          flit_empty;
    bit          cfg_valid;
    logic [31:0] cfg_data;
    int          next_stage;
    int          slice;
    int          pool;

    sweep_done = sweep_count >= SWEEP_CYCLES;
    tx_can_load = !tx_valid || ring_tx_ready;
    load = 1'b0;
    load_msg = '0;
    cfg_valid = 1'b0;
    cfg_data = '0;
    threshold_write = 1'b0;
    threshold_address = '0;
    threshold_data = '0;
    slice = int'(message.src) - 1;
    pool = int'(message.pool);

    // register requests
    if (cfg_req_valid && cfg_req_addr[15:12] == CFG_TARGET_LEASE) begin
      if (cfg_req_addr[11:9] == 3'b000 && !cfg_req_write) begin
        table_read_waiting = 1'b1;
        table_read_eligible = !LEASE_PORT_NEXT_CYCLE;
        table_read_block = cfg_req_addr[8:0];
      end else if (cfg_req_addr[11:8] == 4'h4 && !cfg_req_write) begin
        estimate_read_waiting = 1'b1;
        estimate_read_eligible = !LEASE_PORT_NEXT_CYCLE;
        estimate_read_index = cfg_req_addr[7:0];
      end else begin
        cfg_valid = 1'b1;
        cfg_data = cfg_req_write ? 32'd0 : direct_read(cfg_req_addr[11:0]);
        threshold_write = cfg_req_write;
        threshold_address = cfg_req_addr[11:0];
        threshold_data = cfg_req_wdata;
      end
    end
    if (threshold_write && !THRESHOLD_NEXT_CYCLE) write_threshold(threshold_address, threshold_data);

    // periodic d2d report, skipped while the register is still full
    flit_empty = !flit_valid;
    if (flit_valid && gw_tx_ready) flit_valid = 1'b0;
    if (sweep_done && d2d_timer == 0) begin
      if (flit_empty) begin
        longint value;
        value = own_free(d2d_pointer);
        if (value > (1 << 18) - 1) value = (1 << 18) - 1;
        flit_valid = 1'b1;
        flit = '0;
        flit[63:60] = FLIT_REPORT;
        flit[59:57] = die_q;
        flit[56:52] = 5'(d2d_pointer);
        flit[17:0] = 18'(value);
        d2d_pointer = (d2d_pointer + 1) % N_POOLS;
      end else if (!D2D_SKIP_KEEPS_POOL) begin
        d2d_pointer = (d2d_pointer + 1) % N_POOLS;
      end
    end
    if (sweep_done) d2d_timer += 1;

    // Memory port use of the engine in this cycle. The table is read in one
    // macro for a RETURN or a REPORT of an existing pair, even where the head
    // is not valid, and written in the decide cycle in the macro of its block.
    table_busy = '0;
    if (stage == 1 && message.kind == MSG_RETURN)
      table_busy[message.block[8]] = 1'b1;
    if (stage == 1 && message.kind == MSG_REPORT && slice >= 0 && slice < N_SLICES && pool < N_POOLS)
      table_busy[head_block[slice][pool][8]] = 1'b1;
    banks_busy = (stage == 1 || stage == 2) && message.kind == MSG_REPORT;

    // engine
    next_stage = stage;
    case (stage)
      1: begin
        if (message.kind == MSG_REPORT) begin
          if (slice >= 0 && slice < N_SLICES && pool < N_POOLS) begin
            entry_read = lease_table[head_block[slice][pool]];
            reported_free[slice][pool] = message.value;
          end
          peer_sum = peer_free(message.pool, 1'b0);
        end else if (message.kind == MSG_RETURN) begin
          entry_read = lease_table[message.block];
        end
        next_stage = 2;
      end
      2: begin
        if (message.kind == MSG_REPORT) peer_sum += peer_free(message.pool, 1'b1);
        next_stage = 3;
      end
      3: begin
        bit send;
        send = 1'b0;
        next_stage = STAGE_IDLE;
        if (message.kind == MSG_REPORT) begin
          if (slice >= 0 && slice < N_SLICES && pool < N_POOLS) begin
            longint estimate;
            longint value;
            int block;
            value = longint'(message.value);
            estimate = own_free(pool) + peer_sum;
            if (value < longint'(low) && free_count > 0 && held_count[slice] < 256
                && estimate >= longint'(reserve)) begin
              block = 0;
              while (!block_free[block]) block++;
              block_free[block] = 1'b0;
              free_count -= 1;
              held_count[slice] += 1;
              lease_table[block] = {45'b0, head_block[slice][pool], head_valid[slice][pool],
                                    5'(pool), 2'(slice), 2'(STATE_LEASED)};
              head_valid[slice][pool] = 1'b1;
              head_block[slice][pool] = 9'(block);
              send = 1'b1;
              send_msg = make_msg(MSG_GRANT, slice + 1, 0, pool, block, 0);
              table_busy[block / 256] = 1'b1;
            end else if (value >= longint'(high) && message.block >= 2 && longint'(free_count) < longint'(free_low)
                         && !revoke_out[slice][pool] && head_valid[slice][pool]
                         && revoking_count < REVOKING_LIMIT) begin
              block = int'(head_block[slice][pool]);
              head_valid[slice][pool] = entry_read[9];
              head_block[slice][pool] = entry_read[18:10];
              lease_table[block] = {55'b0, 5'(pool), 2'(slice), 2'(STATE_REVOKING)};
              revoke_out[slice][pool] = 1'b1;
              revoke_block[slice][pool] = 9'(block);
              reclaimed[slice][pool] = 1'b0;
              revoke_start[slice][pool] = now;
              revoking_count += 1;
              send = 1'b1;
              send_msg = make_msg(MSG_REVOKE, slice + 1, 0, pool, block, 0);
              table_busy[block / 256] = 1'b1;
            end
          end
        end else if (message.kind == MSG_RETURN) begin
          if (slice >= 0 && slice < N_SLICES && entry_read[1:0] == 2'(STATE_REVOKING)
              && entry_read[3:2] == 2'(slice) && entry_read[8:4] == message.pool) begin
            lease_table[message.block] = '0;
            block_free[message.block] = 1'b1;
            free_count += 1;
            held_count[slice] -= 1;
            revoking_count -= 1;
            if (pool < N_POOLS && revoke_block[slice][pool] == message.block) begin
              revoke_out[slice][pool] = 1'b0;
              reclaimed[slice][pool] = 1'b0;
            end
            table_busy[message.block[8]] = 1'b1;
          end else begin
            error_total += 1;
          end
        end else begin
          error_total += 1;
        end
        if (send) begin
          if (tx_can_load) begin
            load = 1'b1;
            load_msg = send_msg;
          end else begin
            next_stage = STAGE_WAIT;
          end
        end
      end
      STAGE_WAIT: begin
        if (tx_can_load) begin
          load = 1'b1;
          load_msg = send_msg;
          next_stage = STAGE_IDLE;
        end
      end
      default: ;
    endcase

    // reclaim scan in idle cycles
    if (stage == STAGE_IDLE && sweep_done) begin
      int scan_slice;
      int scan_pool;
      scan_slice = scan_pointer / N_POOLS;
      scan_pool = scan_pointer % N_POOLS;
      if (revoke_out[scan_slice][scan_pool] && !reclaimed[scan_slice][scan_pool]
          && timeout < 32'h10000 && now - revoke_start[scan_slice][scan_pool] >= longint'(timeout)) begin
        if (tx_can_load && !loaded_last) begin
          load = 1'b1;
          load_msg = make_msg(MSG_RECLAIM, scan_slice + 1, 0, scan_pool,
                              int'(revoke_block[scan_slice][scan_pool]), 0);
          reclaimed[scan_slice][scan_pool] = 1'b1;
          scan_pointer = (scan_pointer + 1) % (N_SLICES * N_POOLS);
        end
      end else begin
        scan_pointer = (scan_pointer + 1) % (N_SLICES * N_POOLS);
      end
    end

    if (load) begin
      tx_valid = 1'b1;
      tx_msg = load_msg;
      if (trace) $display("%t model lease sends kind %0d to %0d pool %0d block %0d", $time,
                          load_msg.kind, load_msg.dst, load_msg.pool, load_msg.block);
    end else if (tx_valid && ring_tx_ready) begin
      tx_valid = 1'b0;
    end
    loaded_last = load;

    // message popped this cycle
    popped = ring_rx_valid && ring_rx_ready;
    if (popped) begin
      message = ring_rx_msg;
      next_stage = 1;
    end
    stage = next_stage;

    // peer estimate input
    hold_write = hold_valid && !banks_busy;
    hold_bank = -1;
    if (hold_write) begin
      logic [2:0] die;
      die = hold_flit[59:57];
      if (hold_flit[63:60] == FLIT_REPORT && die != die_q) begin
        estimates[die[1:0]][{die[2], hold_flit[56:52]}] = {1'b1, 9'b0, hold_flit[17:0]};
        hold_bank = int'(die[1:0]);
      end else if (COUNT_DROPPED_FLITS) begin
        error_total += 1;
      end
      hold_valid = 1'b0;
    end
    gw_popped = gw_rx_valid && gw_rx_ready;
    if (gw_popped) begin
      hold_valid = 1'b1;
      hold_flit = gw_rx_flit;
    end

    // register reads through the table and bank ports
    for (int i = MEM_READ_RSP_DELAY - 1; i > 0; i--) begin
      read_line_valid[i] = read_line_valid[i-1];
      read_line_data[i] = read_line_data[i-1];
    end
    read_line_valid[0] = 1'b0;
    if (table_read_waiting && table_read_eligible && sweep_done && !table_busy[table_read_block[8]]) begin
      read_line_valid[0] = 1'b1;
      read_line_data[0] = lease_table[table_read_block][31:0];
      table_read_waiting = 1'b0;
    end
    if (estimate_read_waiting && estimate_read_eligible && sweep_count >= ESTIMATE_SWEEP_CYCLES && !banks_busy
        && hold_bank != int'(estimate_read_index[6:5])) begin
      read_line_valid[0] = 1'b1;
      read_line_data[0] = 32'(estimates[estimate_read_index[6:5]][{estimate_read_index[7], estimate_read_index[4:0]}]);
      estimate_read_waiting = 1'b0;
    end
    if (read_line_valid[MEM_READ_RSP_DELAY - 1]) begin
      cfg_valid = 1'b1;
      cfg_data = read_line_data[MEM_READ_RSP_DELAY - 1];
    end
    table_read_eligible = table_read_waiting;
    estimate_read_eligible = estimate_read_waiting;

    if (threshold_write && THRESHOLD_NEXT_CYCLE) write_threshold(threshold_address, threshold_data);
    die_q = die_id;
    now += 1;
    if (sweep_count < SWEEP_CYCLES) sweep_count += 1;
    sweep_done = sweep_count >= SWEEP_CYCLES;

    ring_tx_valid <= tx_valid;
    ring_tx_msg <= tx_msg;
    ring_rx_ready <= sweep_done && stage == STAGE_IDLE;
    cfg_rsp_valid <= cfg_valid;
    cfg_rsp_rdata <= cfg_data;
    gw_tx_valid <= flit_valid;
    gw_tx_flit <= flit;
    gw_rx_ready <= sweep_done && !hold_valid;
  endtask

  // Nothing is modelled before the first reset, when the design's flops hold
  // whatever they started with.
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_state();
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      step();
    end
  end

endmodule


// Two-flop reset synchronizer with asynchronous assertion and the test bypass.
module bpr_model_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stages;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) stages <= 2'b00;
    else stages <= {stages[0], 1'b1};
  end

  assign rst_sync_n = test_mode ? rst_n : stages[1];

endmodule


module bpr_model
  import bpr_model_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_d2d,
  input  logic                    clk_reg,
  input  logic                    rst_core_n,
  input  logic                    rst_d2d_n,
  input  logic                    rst_reg_n,
  input  logic [N_SLICES-1:0]     adm_req_valid,
  output logic [N_SLICES-1:0]     adm_req_ready,
  input  logic [N_SLICES*ADM_W-1:0] adm_req_data,
  output logic [N_SLICES-1:0]     adm_rsp_valid,
  output logic [N_SLICES-1:0]     adm_rsp_admit,
  output logic [N_SLICES*TAG_W-1:0] adm_rsp_tag,
  input  logic [N_SLICES-1:0]     rel_valid,
  input  logic [N_SLICES*REL_W-1:0] rel_data,
  output logic                    d2d_tx_valid,
  output logic [FLIT_W-1:0]       d2d_tx_flit,
  input  logic                    d2d_tx_credit,
  input  logic                    d2d_tx_ready,
  input  logic                    d2d_rx_valid,
  input  logic [FLIT_W-1:0]       d2d_rx_flit,
  output logic                    d2d_rx_credit,
  output logic                    d2d_rx_ready,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [CFG_ADDR_W-1:0]   reg_addr,
  input  logic [CFG_DATA_W-1:0]   reg_wdata,
  output logic                    reg_ack,
  output logic [CFG_DATA_W-1:0]   reg_rdata,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [N_SCAN-1:0]       scan_in,
  output logic [N_SCAN-1:0]       scan_out
);

  localparam int N_STATIONS = N_SLICES + 1;
  localparam int BROADCAST_STAGES = 5;
  // Station whose output slot feeds each station: lease, slice 1, slice 3,
  // slice 2, slice 0 and back to the lease.
  localparam int FEEDER [N_STATIONS] = '{1, 3, 0, 4, 2};
  localparam int RX_DEPTH [N_STATIONS] = '{4, 4, 4, 4, 4};
  localparam int TX_DEPTH = 2;

  assign scan_out = '0;

  // reset synchronizers and the core reset pipeline
  logic rst_core_sync_n;
  logic rst_d2d_sync_n;
  logic rst_reg_sync_n;
  logic [1:0] core_reset_pipe;
  logic rst_core_pipe_n;

  bpr_model_reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_core_n), .test_mode(test_mode), .rst_sync_n(rst_core_sync_n));
  logic rst_d2d_first_n;
  logic rst_reg_first_n;

  bpr_model_reset_sync u_d2d_reset (.clk(clk_d2d), .rst_n(rst_d2d_n), .test_mode(test_mode), .rst_sync_n(rst_d2d_first_n));
  bpr_model_reset_sync u_reg_reset (.clk(clk_reg), .rst_n(rst_reg_n), .test_mode(test_mode), .rst_sync_n(rst_reg_first_n));

  // one stage after each synchronizer, as in the core
  always @(posedge clk_d2d) rst_d2d_sync_n <= rst_d2d_first_n;
  always @(posedge clk_reg) rst_reg_sync_n <= rst_reg_first_n;

  always @(posedge clk_core) core_reset_pipe <= {core_reset_pipe[0], rst_core_sync_n};
  assign rst_core_pipe_n = core_reset_pipe[1];

  // partition interfaces
  logic                  part_tx_valid [N_STATIONS];
  logic [RING_W-1:0]     part_tx_msg [N_STATIONS];
  logic                  part_rx_ready [N_STATIONS];
  logic                  station_tx_ready [N_STATIONS];
  logic                  station_rx_valid [N_STATIONS];
  logic [RING_W-1:0]     station_rx_msg [N_STATIONS];

  logic                  cfg_valid [BROADCAST_STAGES];
  logic                  cfg_write [BROADCAST_STAGES];
  logic [CFG_ADDR_W-1:0] cfg_addr [BROADCAST_STAGES];
  logic [CFG_DATA_W-1:0] cfg_wdata [BROADCAST_STAGES];
  logic                  part_rsp_valid [N_STATIONS];
  logic [CFG_DATA_W-1:0] part_rsp_rdata [N_STATIONS];

  logic [2:0]            die_id;
  logic                  gw_tx_valid;
  logic [FLIT_W-1:0]     gw_tx_flit;
  logic                  gw_tx_ready;
  logic                  gw_rx_valid;
  logic [FLIT_W-1:0]     gw_rx_flit;
  logic                  gw_rx_ready;

  // Slice i is station i+1 and takes the broadcast from stage 3-i.
  for (genvar i = 0; i < N_SLICES; i++) begin : g_slice
    bpr_model_slice u_slice (
      .clk_core      (clk_core),
      .rst_core_n    (rst_core_pipe_n),
      .slice_id      (2'(i)),
      .adm_req_valid (adm_req_valid[i]),
      .adm_req_ready (adm_req_ready[i]),
      .adm_req_data  (adm_req_data[ADM_W*i +: ADM_W]),
      .adm_rsp_valid (adm_rsp_valid[i]),
      .adm_rsp_admit (adm_rsp_admit[i]),
      .adm_rsp_tag   (adm_rsp_tag[TAG_W*i +: TAG_W]),
      .rel_valid     (rel_valid[i]),
      .rel_data      (rel_data[REL_W*i +: REL_W]),
      .ring_tx_valid (part_tx_valid[i+1]),
      .ring_tx_msg   (part_tx_msg[i+1]),
      .ring_tx_ready (station_tx_ready[i+1]),
      .ring_rx_valid (station_rx_valid[i+1]),
      .ring_rx_msg   (station_rx_msg[i+1]),
      .ring_rx_ready (part_rx_ready[i+1]),
      .cfg_req_valid (cfg_valid[3-i]),
      .cfg_req_write (cfg_write[3-i]),
      .cfg_req_addr  (cfg_addr[3-i]),
      .cfg_req_wdata (cfg_wdata[3-i]),
      .cfg_rsp_valid (part_rsp_valid[i+1]),
      .cfg_rsp_rdata (part_rsp_rdata[i+1])
    );
  end

  bpr_model_lease u_lease (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_pipe_n),
    .die_id        (die_id),
    .ring_tx_valid (part_tx_valid[0]),
    .ring_tx_msg   (part_tx_msg[0]),
    .ring_tx_ready (station_tx_ready[0]),
    .ring_rx_valid (station_rx_valid[0]),
    .ring_rx_msg   (station_rx_msg[0]),
    .ring_rx_ready (part_rx_ready[0]),
    .cfg_req_valid (cfg_valid[4]),
    .cfg_req_write (cfg_write[4]),
    .cfg_req_addr  (cfg_addr[4]),
    .cfg_req_wdata (cfg_wdata[4]),
    .cfg_rsp_valid (part_rsp_valid[0]),
    .cfg_rsp_rdata (part_rsp_rdata[0]),
    .gw_tx_valid   (gw_tx_valid),
    .gw_tx_flit    (gw_tx_flit),
    .gw_tx_ready   (gw_tx_ready),
    .gw_rx_valid   (gw_rx_valid),
    .gw_rx_flit    (gw_rx_flit),
    .gw_rx_ready   (gw_rx_ready)
  );

  // register port, clk_reg side
  logic                  req_q;
  logic                  write_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [CFG_DATA_W-1:0] wdata_q;
  logic [1:0]            done_sync;
  logic                  ack_q;
  logic [CFG_DATA_W-1:0] rdata_q;
  logic                  done_core;
  logic [CFG_DATA_W-1:0] rdata_core;

  always @(posedge clk_reg) begin
    if (!rst_reg_sync_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      done_sync <= '0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
      done_sync <= {done_sync[0], done_core};
      ack_q <= done_sync[1];
      if (done_sync[1] && !ack_q) rdata_q <= rdata_core;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // register port, clk_core side, broadcast and return chains, top registers
  logic [1:0]            req_sync;
  logic                  busy;
  logic                  issue_valid;
  logic                  issue_write;
  logic [CFG_ADDR_W-1:0] issue_addr;
  logic [CFG_DATA_W-1:0] issue_wdata;
  logic                  local_valid [LOCAL_RSP_DELAY];
  logic [CFG_DATA_W-1:0] local_data [LOCAL_RSP_DELAY];
  logic                  return_valid [N_STATIONS];
  logic [CFG_DATA_W-1:0] return_data [N_STATIONS];
  logic [1:0]            link_up_sync;
  logic                  link_up_q;
  logic [1:0]            reg_reset_in_core;
  logic                  discard;

  always @(posedge clk_core) begin
    if (!rst_core_pipe_n) begin
      // the done flag and its data are kept through a core reset, and the
      // flag still falls with the request
      if (!req_sync[1]) done_core <= 1'b0;
      busy <= 1'b0;
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
      issue_addr <= '0;
      issue_wdata <= '0;
      die_id <= '0;
      link_up_sync <= '0;
      reg_reset_in_core <= '0;
      discard <= 1'b0;
      for (int i = 0; i < BROADCAST_STAGES; i++) begin
        cfg_valid[i] <= 1'b0;
        cfg_write[i] <= 1'b0;
        cfg_addr[i] <= '0;
        cfg_wdata[i] <= '0;
      end
      for (int i = 0; i < LOCAL_RSP_DELAY; i++) begin
        local_valid[i] <= 1'b0;
        local_data[i] <= '0;
      end
      for (int i = 0; i < N_STATIONS; i++) begin
        return_valid[i] <= 1'b0;
        return_data[i] <= '0;
      end
    end else begin
      bit issue;
      bit response;
      bit reg_side_up;
      logic [CFG_DATA_W-1:0] response_data;
      logic [CFG_DATA_W-1:0] local_read;

      link_up_sync <= {link_up_sync[0], link_up_q};
      reg_reset_in_core <= {reg_reset_in_core[0], rst_reg_sync_n};

      reg_side_up = reg_reset_in_core[1] || !DISCARD_AFTER_REG_RESET;
      issue = req_sync[1] && !busy && !done_core && reg_side_up;
      issue_valid <= issue;
      if (issue) begin
        issue_write <= write_q;
        issue_addr <= addr_q;
        issue_wdata <= wdata_q;
      end

      // broadcast from the east bay towards the lease partition
      cfg_valid[0] <= issue_valid;
      cfg_write[0] <= issue_write;
      cfg_addr[0] <= issue_addr;
      cfg_wdata[0] <= issue_wdata;
      for (int i = 1; i < BROADCAST_STAGES; i++) begin
        cfg_valid[i] <= cfg_valid[i-1];
        cfg_write[i] <= cfg_write[i-1];
        cfg_addr[i] <= cfg_addr[i-1];
        cfg_wdata[i] <= cfg_wdata[i-1];
      end

      // targets answered at the top
      local_read = '0;
      if (issue_addr[15:12] == CFG_TARGET_TOP && !issue_write) begin
        if (issue_addr[11:0] == 12'h000) local_read = 32'(die_id);
        if (issue_addr[11:0] == 12'h001) local_read = 32'(link_up_sync[1]);
      end
      if (issue_valid && issue_write && issue_addr == {CFG_TARGET_TOP, 12'h000}) die_id <= issue_wdata[2:0];
      local_valid[0] <= issue_valid && issue_addr[15:12] >= CFG_TARGET_TOP;
      local_data[0] <= (issue_valid && issue_addr[15:12] >= CFG_TARGET_TOP) ? local_read : '0;
      for (int i = 1; i < LOCAL_RSP_DELAY; i++) begin
        local_valid[i] <= local_valid[i-1];
        local_data[i] <= local_data[i-1];
      end

      // return chain from the lease partition towards the register bay
      return_valid[4] <= part_rsp_valid[0];
      return_data[4] <= part_rsp_rdata[0];
      for (int i = 3; i >= 0; i--) begin
        return_valid[i] <= return_valid[i+1] | part_rsp_valid[4-i];
        return_data[i] <= return_data[i+1] | part_rsp_rdata[4-i];
      end

      response = return_valid[0] || local_valid[LOCAL_RSP_DELAY-1];
      response_data = return_data[0] | local_data[LOCAL_RSP_DELAY-1];
      if (issue) busy <= 1'b1;
      if (busy && !reg_side_up) discard <= 1'b1;
      if (response && (discard || !reg_side_up)) begin
        busy <= 1'b0;
        discard <= 1'b0;
      end else if (response) begin
        if (busy) begin
          rdata_core <= response_data;
          done_core <= 1'b1;
        end
        busy <= 1'b0;
      end else if (!req_sync[1] && done_core) begin
        done_core <= 1'b0;
      end
    end
  end

  // the request's synchronizer runs through a core reset
  always @(posedge clk_core)
    req_sync <= {req_sync[0], req_q};

  // ring stations
  logic                  slot_valid [N_STATIONS];
  logic [RING_W-1:0]     slot_msg [N_STATIONS];
  logic [RING_W-1:0]     tx_fifo [N_STATIONS][TX_DEPTH];
  int                    tx_count [N_STATIONS];
  logic [RING_W-1:0]     rx_fifo [N_STATIONS][16];
  int                    rx_count [N_STATIONS];
  int                    phase [N_STATIONS];
  int                    held_order [N_STATIONS][N_STATIONS];
  int                    held_count [N_STATIONS];
  int                    held_total [N_STATIONS];
  bit                    stations_reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_core_pipe_n) begin
      stations_reset_seen = 1'b1;
      for (int st = 0; st < N_STATIONS; st++) begin
        slot_valid[st] = 1'b0;
        slot_msg[st] = '0;
        tx_count[st] = 0;
        rx_count[st] = 0;
        phase[st] = 0;
        held_count[st] = 0;
        held_total[st] = 0;
        for (int i = 0; i < TX_DEPTH; i++) tx_fifo[st][i] = '0;
        for (int i = 0; i < 16; i++) rx_fifo[st][i] = '0;
        station_tx_ready[st] <= 1'b0;
        station_rx_valid[st] <= 1'b0;
        station_rx_msg[st] <= '0;
      end
    end else if (stations_reset_seen) begin
      logic              incoming_valid [N_STATIONS];
      logic [RING_W-1:0] incoming_msg [N_STATIONS];
      for (int st = 0; st < N_STATIONS; st++) begin
        incoming_valid[st] = slot_valid[FEEDER[st]];
        incoming_msg[st] = slot_msg[FEEDER[st]];
      end
      for (int st = 0; st < N_STATIONS; st++) begin
        bit take;
        bit pop_rx;
        bit push_tx;
        ring_msg_t msg;
        bit addressed;
        bit room;
        bit is_held;
        msg = incoming_msg[st];
        addressed = incoming_valid[st] && int'(msg.dst) == st;
        pop_rx = rx_count[st] > 0 && part_rx_ready[st];
        push_tx = part_tx_valid[st] && station_tx_ready[st];

        // A message for a full receive FIFO stays on the ring and is back after
        // one round of N_STATIONS cycles, in the same phase. Held messages are
        // taken oldest first, and a new one waits behind them.
        room = rx_count[st] < RX_DEPTH[st];
        is_held = 1'b0;
        for (int i = 0; i < held_count[st]; i++)
          if (held_order[st][i] == phase[st]) is_held = 1'b1;
        if (is_held && !addressed)
          $error("bpr_model: station %0d lost its held message of phase %0d", st, phase[st]);
        take = addressed && room && (held_count[st] == 0 || held_order[st][0] == phase[st]);
        if (take && held_count[st] > 0) begin
          for (int i = 0; i < N_STATIONS - 1; i++) held_order[st][i] = held_order[st][i+1];
          held_count[st] -= 1;
        end
        if (addressed && !take && !is_held) begin
          held_order[st][held_count[st]] = phase[st];
          held_count[st] += 1;
          held_total[st] += 1;
        end
        phase[st] = (phase[st] + 1) % N_STATIONS;

        if (pop_rx) begin
          for (int i = 0; i < 15; i++) rx_fifo[st][i] = rx_fifo[st][i+1];
          rx_count[st] -= 1;
        end
        if (take) begin
          rx_fifo[st][rx_count[st]] = msg;
          rx_count[st] += 1;
        end

        if ((!incoming_valid[st] || take) && tx_count[st] > 0) begin
          slot_valid[st] = 1'b1;
          slot_msg[st] = tx_fifo[st][0];
          for (int i = 0; i < TX_DEPTH - 1; i++) tx_fifo[st][i] = tx_fifo[st][i+1];
          tx_count[st] -= 1;
        end else begin
          slot_valid[st] = incoming_valid[st] && !take;
          slot_msg[st] = incoming_msg[st];
        end
        if (push_tx) begin
          tx_fifo[st][tx_count[st]] = part_tx_msg[st];
          tx_count[st] += 1;
        end

        station_tx_ready[st] <= tx_count[st] < TX_DEPTH;
        station_rx_valid[st] <= rx_count[st] > 0;
        station_rx_msg[st] <= rx_fifo[st][0];
      end
    end
  end

  // gateway, clk_core side
  logic [FLIT_W-1:0] tx_memory [FIFO_DEPTH];
  logic [FLIT_W-1:0] rx_memory [FIFO_DEPTH];
  logic [1:0]        d2d_reset_in_core;
  logic              gateway_core_active;
  logic [6:0]        tx_write_pointer;
  logic [6:0]        tx_write_gray;
  logic [6:0]        tx_read_gray_sync [2];
  logic [6:0]        rx_read_pointer;
  logic [6:0]        rx_read_gray;
  logic [6:0]        rx_write_gray_sync [2];
  logic              rx_out_valid;
  logic [FLIT_W-1:0] rx_out_flit;

  // gateway, clk_d2d side
  logic [1:0]        core_reset_in_d2d;
  logic              gateway_d2d_active;
  logic [6:0]        tx_read_pointer;
  logic [6:0]        tx_read_gray;
  logic [6:0]        tx_write_gray_sync [2];
  logic [6:0]        rx_write_pointer;
  logic [6:0]        rx_write_gray;
  logic [6:0]        rx_read_gray_sync [2];
  logic [6:0]        rx_read_seen;
  int                credits;
  int                owed;
  int                holdoff;
  logic              rx_ready_q;
  logic              tx_valid_q;
  logic [FLIT_W-1:0] tx_flit_q;
  logic              credit_q;
  logic              tx_head_valid;
  logic [FLIT_W-1:0] tx_head_flit;
  logic              rx_valid_in;
  logic [FLIT_W-1:0] rx_flit_in;
  logic              tx_credit_in;
  logic              tx_ready_in;

  assign gateway_core_active = rst_core_pipe_n && d2d_reset_in_core[1];
  assign gateway_d2d_active = rst_d2d_sync_n && core_reset_in_d2d[1];

  assign gw_tx_ready = gateway_core_active
                       && 7'(tx_write_pointer - from_gray(tx_read_gray_sync[1])) != 7'(FIFO_DEPTH);
  assign gw_rx_valid = rx_out_valid;
  assign gw_rx_flit = rx_out_flit;

  always @(posedge clk_core) begin
    if (!rst_core_pipe_n) d2d_reset_in_core <= '0;
    else d2d_reset_in_core <= {d2d_reset_in_core[0], rst_d2d_sync_n};

    if (!gateway_core_active) begin
      tx_write_pointer <= '0;
      tx_write_gray <= '0;
      tx_read_gray_sync[0] <= '0;
      tx_read_gray_sync[1] <= '0;
      rx_read_pointer <= '0;
      rx_read_gray <= '0;
      rx_write_gray_sync[0] <= '0;
      rx_write_gray_sync[1] <= '0;
      rx_out_valid <= 1'b0;
      rx_out_flit <= '0;
    end else begin
      logic [6:0] write_next;
      logic [6:0] read_next;
      bit read;
      bit pop;

      write_next = tx_write_pointer;
      if (gw_tx_valid && gw_tx_ready) begin
        tx_memory[tx_write_pointer[5:0]] <= gw_tx_flit;
        write_next = tx_write_pointer + 7'd1;
      end
      tx_write_pointer <= write_next;
      tx_write_gray <= to_gray(write_next);
      tx_read_gray_sync[0] <= tx_read_gray;
      tx_read_gray_sync[1] <= tx_read_gray_sync[0];

      // one flit shown ahead from the RX FIFO
      pop = rx_out_valid && gw_rx_ready;
      read = rx_read_pointer != from_gray(rx_write_gray_sync[1]) && (!rx_out_valid || pop);
      read_next = rx_read_pointer + 7'(read);
      if (read) rx_out_flit <= rx_memory[rx_read_pointer[5:0]];
      rx_out_valid <= read || (rx_out_valid && !pop);
      if (FLUSH_RX_WHILE_LINK_DOWN && !link_up_sync[1]) begin
        read_next = from_gray(rx_write_gray_sync[1]);
        rx_out_valid <= 1'b0;
      end
      rx_read_pointer <= read_next;
      rx_read_gray <= to_gray(read_next);
      rx_write_gray_sync[0] <= rx_write_gray;
      rx_write_gray_sync[1] <= rx_write_gray_sync[0];
    end
  end

  always @(posedge clk_d2d) begin
    if (!rst_d2d_sync_n) core_reset_in_d2d <= '0;
    else core_reset_in_d2d <= {core_reset_in_d2d[0], rst_core_pipe_n};

    if (!gateway_d2d_active) begin
      tx_read_pointer <= '0;
      tx_read_gray <= '0;
      tx_write_gray_sync[0] <= '0;
      tx_write_gray_sync[1] <= '0;
      rx_write_pointer <= '0;
      rx_write_gray <= '0;
      rx_read_gray_sync[0] <= '0;
      rx_read_gray_sync[1] <= '0;
      rx_read_seen <= '0;
      credits <= 0;
      owed <= 0;
      holdoff <= 0;
      rx_ready_q <= 1'b0;
      tx_valid_q <= 1'b0;
      tx_flit_q <= '0;
      credit_q <= 1'b0;
      link_up_q <= 1'b0;
      tx_head_valid <= 1'b0;
      rx_valid_in <= 1'b0;
      tx_credit_in <= 1'b0;
      tx_ready_in <= 1'b0;
    end else begin
      bit link_up;
      bit send;
      bit fetch;
      bit write;
      bit pulse;
      logic [6:0] read_next;
      logic [6:0] write_next;
      logic [6:0] read_seen;
      int freed;
      int holdoff_next;

      // link inputs, registered at the pins
      rx_valid_in <= d2d_rx_valid;
      rx_flit_in <= d2d_rx_flit;
      tx_credit_in <= d2d_tx_credit;
      tx_ready_in <= d2d_tx_ready;

      link_up = rx_ready_q && tx_ready_in;
      link_up_q <= link_up;

      // sender, with the TX FIFO head fetched one cycle ahead into the
      // macro's output register
      send = link_up && credits > 0 && tx_head_valid;
      fetch = tx_read_pointer != from_gray(tx_write_gray_sync[1]) && (!tx_head_valid || send);
      read_next = tx_read_pointer + 7'(fetch);
      if (fetch) tx_head_flit <= tx_memory[tx_read_pointer[5:0]];
      tx_head_valid <= fetch || (tx_head_valid && !send);
      tx_valid_q <= send;
      if (send) tx_flit_q <= tx_head_flit;
      else if (ZERO_WHEN_IDLE) tx_flit_q <= '0;
      tx_read_pointer <= read_next;
      tx_read_gray <= to_gray(read_next);
      tx_write_gray_sync[0] <= tx_write_gray;
      tx_write_gray_sync[1] <= tx_write_gray_sync[0];
      credits <= link_up ? credits + int'(tx_credit_in) - int'(send) : 0;

      // receiver
      write = rx_valid_in && link_up;
      write_next = rx_write_pointer;
      if (write) begin
        if (7'(rx_write_pointer - from_gray(rx_read_gray_sync[1])) == 7'(FIFO_DEPTH))
          $error("bpr_model: d2d receive FIFO overflow");
        rx_memory[rx_write_pointer[5:0]] <= rx_flit_in;
        write_next = rx_write_pointer + 7'd1;
      end
      rx_write_pointer <= write_next;
      rx_write_gray <= to_gray(write_next);
      rx_read_gray_sync[0] <= rx_read_gray;
      rx_read_gray_sync[1] <= rx_read_gray_sync[0];

      // credits owed for entries the core side has freed
      read_seen = from_gray(rx_read_gray_sync[1]);
      freed = int'(7'(read_seen - rx_read_seen));
      rx_read_seen <= read_seen;
      pulse = link_up && owed > 0;
      credit_q <= pulse;
      owed <= link_up ? owed - int'(pulse) + freed : FIFO_DEPTH;

      // ready rises one link round trip after both resets end
      holdoff_next = holdoff < CREDIT_HOLDOFF ? holdoff + 1 : holdoff;
      holdoff <= holdoff_next;
      rx_ready_q <= holdoff_next >= CREDIT_HOLDOFF;
    end
  end

  assign d2d_tx_valid = tx_valid_q;
  assign d2d_tx_flit = tx_flit_q;
  assign d2d_rx_credit = credit_q;
  assign d2d_rx_ready = rx_ready_q;

endmodule
