// Lease engine. We take one ring message at a time and handle it in three
// cycles: read the table and the estimate banks, gather what they return, then
// decide and write. A REPORT can end in a GRANT or a REVOKE, and a RETURN puts
// a revoked block back on the free map. In idle cycles a scan pointer walks the
// (slice, pool) pairs and turns overdue revokes into RECLAIM messages.
module bpr_lease_engine
  import bpr_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           sweep_active,
  input  logic                                           sweep_last,

  output logic                                           ring_tx_valid,
  output logic [RING_W-1:0]                              ring_tx_msg,
  input  logic                                           ring_tx_ready,
  input  logic                                           ring_rx_valid,
  input  logic [RING_W-1:0]                              ring_rx_msg,
  output logic                                           ring_rx_ready,

  output logic [1:0]                                     table_enable,
  output logic                                           table_write,
  output logic [7:0]                                     table_addr,
  output logic [63:0]                                    table_write_data,
  input  logic [1:0][63:0]                               table_read_data,

  output logic                                           estimate_read,
  output logic [5:0]                                     estimate_addr,
  input  logic [3:0][27:0]                               estimate_read_data,

  input  logic [BLOCK_W-1:0]                             lowest_free,
  output logic                                           map_update,
  output logic                                           map_set,
  output logic [BLOCK_W-1:0]                             map_block,

  input  logic [2:0]                                     die_id,
  input  logic [31:0]                                    low_level,
  input  logic [31:0]                                    high_level,
  input  logic [31:0]                                    free_low,
  input  logic [31:0]                                    reserve,
  input  logic [31:0]                                    timeout,

  output logic [9:0]                                     free_count,
  output logic [N_SLICES-1:0][8:0]                       held_count,
  output logic [N_SLICES-1:0][N_POOLS-1:0][VALUE_W-1:0]  reported_free,
  output logic                                           reported_write,
  output logic [1:0]                                     reported_slice,
  output logic [POOL_W-1:0]                              reported_pool,
  output logic [VALUE_W-1:0]                             reported_value,
  output logic                                           engine_error
);

  localparam int PEER_W = 18;
  localparam int OWN_W = 22;
  localparam int GAP_W = 21;
  localparam int N_PAIRS = N_SLICES * N_POOLS;
  localparam int REVOKING_LIMIT = 6;

  // Phase of an outstanding revoke. The low 15 bits of now pass 0 once in
  // every 32,768 cycles, and bit 15 of now flips at each pass. After the second
  // pass since the revoke, bit 15 of now equals that of the revoke's start
  // again, so at a pass a young revoke advances when the two differ, and a
  // revoke in its second phase advances to the third when they are equal.
  localparam logic [1:0] PHASE_YOUNG = 2'b00;
  localparam logic [1:0] PHASE_SECOND = 2'b01;
  localparam logic [1:0] PHASE_THIRD = 2'b11;
  localparam logic [1:0] PHASE_RECLAIMED = 2'b10;

  localparam logic [1:0] ENTRY_LEASED = 2'd1;
  localparam logic [1:0] ENTRY_REVOKING = 2'd2;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_GATHER,
    ENGINE_DECIDE,
    ENGINE_WAIT
  } engine_state_e;

  // Low 19 bits of a table word
  typedef struct packed {
    logic [BLOCK_W-1:0] prev_block;
    logic               prev_valid;
    logic [POOL_W-1:0]  pool;
    logic [1:0]         slice;
    logic [1:0]         state;
  } entry_t;

  function automatic logic [PEER_W-1:0] peer_value(
    input logic              valid,
    input logic [PEER_W-1:0] value,
    input logic [2:0]        die,
    input logic [2:0]        own_die
  );
    peer_value = (valid && die != own_die) ? value : '0;
  endfunction

  engine_state_e state;
  engine_state_e state_next;

  // per (slice, pool) state
  logic [N_SLICES-1:0][N_POOLS-1:0]                head_valid;
  logic [N_SLICES-1:0][N_POOLS-1:0][BLOCK_W-1:0]   head_block;
  logic [N_SLICES-1:0][N_POOLS-1:0]                revoke_out;
  logic [N_SLICES-1:0][N_POOLS-1:0][BLOCK_W-1:0]   revoke_block;
  logic [N_SLICES-1:0][N_POOLS-1:0][1:0]           revoke_phase;
  logic [N_SLICES-1:0][N_POOLS-1:0][15:0]          revoke_start;

  logic [15:0] now;
  logic        half_next;

  // message being handled
  ring_msg_t          rx_msg;
  logic               pop;
  logic               msg_report;
  logic               msg_return;
  logic               msg_src_ok;
  logic               msg_pair_ok;
  logic [1:0]         msg_slice;
  logic [POOL_W-1:0]  msg_pool;
  logic [BLOCK_W-1:0] msg_block;
  logic [VALUE_W-1:0] msg_value;
  logic [N_SLICES-1:0][N_POOLS-1:0] pair_select;
  logic [N_POOLS-1:0]               pool_select;

  // pair state of the message, taken in the read cycle
  logic               sel_head_valid;
  logic [BLOCK_W-1:0] sel_head_block;
  logic               sel_revoke_out;
  logic [BLOCK_W-1:0] sel_revoke_block;
  logic               head_valid_q;
  logic [BLOCK_W-1:0] head_block_q;
  logic               revoke_out_q;
  logic               revoke_match_q;
  logic [8:0]         sel_held_count;

  // estimate
  logic [N_SLICES-1:0][VALUE_W-1:0] slice_free;
  logic [OWN_W-1:0]         own_free;
  logic [OWN_W-1:0]         own_q;
  logic [3:0][PEER_W-1:0]   peer_low;
  logic [3:0][PEER_W-1:0]   peer_high;
  logic [OWN_W-1:0]         partial_q;
  logic [33:0]              gap;
  logic                     covered;
  logic                     out_of_reach;
  logic [GAP_W:0]           high_margin;
  logic                     estimate_ok;

  logic               read_macro;
  logic               read_macro_q;
  entry_t             entry_q;
  logic [BLOCK_W-1:0] grant_block_q;

  logic               decide;
  logic               grant_ready;
  logic               grant;
  logic               revoke_ready;
  logic               revoke;
  logic               return_ok;
  logic               return_clear;
  logic               send;
  logic [2:0]         revoking_count;

  logic               read_request;
  logic [BLOCK_W-1:0] read_block;
  logic               write_request;
  logic [BLOCK_W-1:0] other_block;
  logic [BLOCK_W-1:0] write_block;
  logic [BLOCK_W-1:0] access_block;
  entry_t             write_entry;

  // pair update, one cycle after the decision
  logic               apply_head;
  logic               apply_revoke;
  logic               apply_clear;
  logic               grant_q;
  logic [15:0]        decide_time_q;
  logic               new_head_valid;
  logic [BLOCK_W-1:0] new_head_block;

  // reclaim scan
  logic [1:0]         scan_slice;
  logic [POOL_W-1:0]  scan_pool;
  logic [N_PAIRS-1:0] scan_select;
  logic               sel_scan_revoke_out;
  logic [1:0]         sel_scan_revoke_phase;
  logic [BLOCK_W-1:0] sel_scan_revoke_block;
  logic [15:0]        sel_scan_revoke_start;
  logic               scan_on_update;
  logic               scan_revoke_out;
  logic [1:0]         scan_revoke_phase;
  logic [BLOCK_W-1:0] scan_revoke_block;
  logic [15:0]        scan_revoke_start;
  logic [15:0]        elapsed;
  logic               wrapped;
  logic               overdue;
  logic               scan_active;
  logic               reclaim_load;
  logic               scan_step;

  // tx register
  logic               tx_free;
  logic               tx_loaded_q;
  logic               decide_load;
  logic               wait_load;
  logic               tx_load;
  logic               send_grant;
  ring_msg_t          engine_msg;
  ring_msg_t          reclaim_msg;
  ring_msg_t          tx_next;

  // message capture, with the pair and pool decoded on the way in
  assign rx_msg = ring_msg_t'(ring_rx_msg);
  assign pop = ring_rx_valid & ring_rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_report <= 1'b0;
      msg_return <= 1'b0;
      msg_src_ok <= 1'b0;
      msg_pair_ok <= 1'b0;
      msg_slice <= '0;
      msg_pool <= '0;
      msg_block <= '0;
      msg_value <= '0;
      pair_select <= '0;
      pool_select <= '0;
    end else if (pop) begin
      msg_report <= rx_msg.kind == MSG_REPORT;
      msg_return <= rx_msg.kind == MSG_RETURN;
      msg_src_ok <= rx_msg.src >= 3'd1 && rx_msg.src <= 3'd4;
      msg_pair_ok <= rx_msg.src >= 3'd1 && rx_msg.src <= 3'd4 && rx_msg.pool < POOL_W'(N_POOLS);
      msg_slice <= 2'(rx_msg.src - 3'd1);
      msg_pool <= rx_msg.pool;
      msg_block <= rx_msg.block;
      msg_value <= rx_msg.value;
      for (int p = 0; p < N_POOLS; p++) begin
        pool_select[p] <= rx_msg.pool == POOL_W'(p);
        for (int s = 0; s < N_SLICES; s++) begin
          pair_select[s][p] <= rx_msg.src == 3'(s + 1) && rx_msg.pool == POOL_W'(p);
        end
      end
    end
  end

  // pair state of the message
  always_comb begin
    sel_head_valid = 1'b0;
    sel_head_block = '0;
    sel_revoke_out = 1'b0;
    sel_revoke_block = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      for (int p = 0; p < N_POOLS; p++) begin
        sel_head_valid |= head_valid[s][p] & pair_select[s][p];
        sel_head_block |= head_block[s][p] & {BLOCK_W{pair_select[s][p]}};
        sel_revoke_out |= revoke_out[s][p] & pair_select[s][p];
        sel_revoke_block |= revoke_block[s][p] & {BLOCK_W{pair_select[s][p]}};
      end
    end
  end

  assign sel_held_count = held_count[msg_slice];

  // Own free level of the message pool, summed in the read cycle. The slice
  // that sent the REPORT counts with the value written at the end of it.
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      slice_free[s] = '0;
      for (int p = 0; p < N_POOLS; p++) begin
        slice_free[s] |= reported_free[s][p] & {VALUE_W{pool_select[p]}};
      end
      if (reported_write && msg_slice == 2'(s)) begin
        slice_free[s] = msg_value;
      end
    end
  end

  assign own_free = OWN_W'({free_count, 6'b0})
                  + OWN_W'(slice_free[0])
                  + OWN_W'(slice_free[1])
                  + OWN_W'(slice_free[2])
                  + OWN_W'(slice_free[3]);

  // peers 0 to 3 arrive in the gather cycle, peers 4 to 7 in the decide cycle
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      peer_low[d] = peer_value(estimate_read_data[d][27], estimate_read_data[d][PEER_W-1:0], {1'b0, 2'(d)}, die_id);
      peer_high[d] = peer_value(estimate_read_data[d][27], estimate_read_data[d][PEER_W-1:0], {1'b1, 2'(d)}, die_id);
    end
  end

  // engine state
  always_comb begin
    state_next = state;
    case (state)
      ENGINE_IDLE: begin
        if (pop) begin
          state_next = ENGINE_READ;
        end
      end
      ENGINE_READ: begin
        state_next = ENGINE_GATHER;
      end
      ENGINE_GATHER: begin
        state_next = ENGINE_DECIDE;
      end
      ENGINE_DECIDE: begin
        if (send && !tx_free) begin
          state_next = ENGINE_WAIT;
        end else begin
          state_next = ENGINE_IDLE;
        end
      end
      ENGINE_WAIT: begin
        if (tx_free) begin
          state_next = ENGINE_IDLE;
        end
      end
      default: begin
        state_next = ENGINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      ring_rx_ready <= 1'b0;
      now <= '0;
    end else begin
      state <= state_next;
      ring_rx_ready <= (!sweep_active || sweep_last) && state_next == ENGINE_IDLE;
      now <= now + 16'd1;
    end
  end

  assign half_next = now[14:0] == '1;

  // Gather. The pair state, the counts and the lowest free block stay as they
  // are from the read cycle to the decision, because only the decision and
  // the pair update in the cycle after it change them, and the next message
  // is popped in that cycle at the earliest. Registers written by the port
  // are read in the decide cycle itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_macro_q <= 1'b0;
      own_q <= '0;
      head_valid_q <= 1'b0;
      head_block_q <= '0;
      revoke_out_q <= 1'b0;
      revoke_match_q <= 1'b0;
      entry_q <= '0;
      partial_q <= '0;
      grant_block_q <= '0;
    end else begin
      if (state == ENGINE_READ) begin
        read_macro_q <= read_macro;
        own_q <= own_free;
        head_valid_q <= sel_head_valid;
        head_block_q <= sel_head_block;
        revoke_out_q <= sel_revoke_out;
        revoke_match_q <= sel_revoke_block == msg_block;
      end
      if (state == ENGINE_GATHER) begin
        entry_q <= entry_t'(table_read_data[read_macro_q][18:0]);
        partial_q <= own_q
                   + OWN_W'(peer_low[0])
                   + OWN_W'(peer_low[1])
                   + OWN_W'(peer_low[2])
                   + OWN_W'(peer_low[3]);
        grant_block_q <= lowest_free;
      end
    end
  end

  // The gap is RESERVE less the partial estimate less one, and it is formed
  // from registers while the banks are read. The high peers then cover it
  // when their sum minus the gap minus one is not negative, one short adder
  // behind the bank data. They can never cover a gap of 2^21 or more.
  assign gap = 34'(reserve) - 34'(partial_q) - 34'd1;
  assign covered = gap[33];
  assign out_of_reach = !gap[33] && gap[32:GAP_W] != '0;

  assign high_margin = (GAP_W + 1)'(peer_high[0])
                     + (GAP_W + 1)'(peer_high[1])
                     + (GAP_W + 1)'(peer_high[2])
                     + (GAP_W + 1)'(peer_high[3])
                     + ~(GAP_W + 1)'(gap[GAP_W-1:0]);
  assign estimate_ok = covered | (!out_of_reach & !high_margin[GAP_W]);

  // decision
  assign decide = state == ENGINE_DECIDE;

  assign grant_ready = decide
                     & msg_report
                     & msg_pair_ok
                     & (32'(msg_value) < low_level)
                     & (free_count != 10'd0)
                     & (sel_held_count < 9'd256);
  assign grant = grant_ready & estimate_ok;

  assign revoke_ready = decide
                      & msg_report
                      & msg_pair_ok
                      & (32'(msg_value) >= high_level)
                      & (msg_block >= 9'd2)
                      & (32'(free_count) < free_low)
                      & !revoke_out_q
                      & head_valid_q
                      & (revoking_count < 3'(REVOKING_LIMIT));
  assign revoke = revoke_ready & !grant;

  assign return_ok = decide
                   & msg_return
                   & msg_pair_ok
                   & entry_q.state == ENTRY_REVOKING
                   & entry_q.slice == msg_slice
                   & entry_q.pool == msg_pool;
  assign return_clear = return_ok & revoke_match_q;

  assign send = grant | revoke;
  assign engine_error = decide & !(msg_report & msg_src_ok) & !return_ok;

  // table port
  assign read_request = state == ENGINE_READ && ((msg_report && msg_pair_ok) || msg_return);
  assign read_block = msg_return ? msg_block : sel_head_block;
  assign read_macro = read_block[8];

  assign write_request = grant | revoke | return_ok;
  assign other_block = msg_report ? head_block_q : msg_block;
  assign write_block = grant ? grant_block_q : other_block;

  assign access_block = state == ENGINE_READ ? read_block : write_block;

  always_comb begin
    write_entry = '0;
    if (grant) begin
      write_entry.prev_block = head_block_q;
      write_entry.prev_valid = head_valid_q;
      write_entry.pool = msg_pool;
      write_entry.slice = msg_slice;
      write_entry.state = ENTRY_LEASED;
    end else if (revoke) begin
      write_entry.pool = msg_pool;
      write_entry.slice = msg_slice;
      write_entry.state = ENTRY_REVOKING;
    end
  end

  assign table_enable[0] = (read_request | write_request) & !access_block[8];
  assign table_enable[1] = (read_request | write_request) & access_block[8];
  assign table_write = write_request;
  assign table_addr = access_block[7:0];
  assign table_write_data = 64'(write_entry);

  // estimate banks: {0, pool} in the read cycle, {1, pool} in the gather cycle
  assign estimate_read = msg_report && (state == ENGINE_READ || state == ENGINE_GATHER);
  assign estimate_addr = {state == ENGINE_GATHER, msg_pool};

  // free map, applied one cycle later inside the map
  assign map_update = grant | return_ok;
  assign map_set = return_ok;
  assign map_block = grant ? grant_block_q : msg_block;

  // block counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 10'(N_BLOCKS);
      held_count <= '0;
    end else begin
      if (grant) begin
        free_count <= free_count - 10'd1;
        held_count[msg_slice] <= sel_held_count + 9'd1;
      end else if (return_ok) begin
        free_count <= free_count + 10'd1;
        held_count[msg_slice] <= sel_held_count - 9'd1;
      end
    end
  end

  // A REVOKE waits while six blocks are revoking. Their RETURNs and the
  // slices' REPORTs then fit the lease station's receive FIFO, which the ring
  // cannot hold back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      revoking_count <= '0;
    end else if (revoke) begin
      revoking_count <= revoking_count + 3'd1;
    end else if (return_ok) begin
      revoking_count <= revoking_count - 3'd1;
    end
  end

  // reported free levels, written in the read cycle of a REPORT
  assign reported_write = state == ENGINE_READ && msg_report && msg_pair_ok;
  assign reported_slice = msg_slice;
  assign reported_pool = msg_pool;
  assign reported_value = msg_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reported_free <= '0;
    end else begin
      for (int s = 0; s < N_SLICES; s++) begin
        for (int p = 0; p < N_POOLS; p++) begin
          if (reported_write && pair_select[s][p]) begin
            reported_free[s][p] <= msg_value;
          end
        end
      end
    end
  end

  // The pair registers take the decision in the cycle after it, so that the
  // late estimate drives a few flops instead of all 80 pairs. Only the reclaim
  // scan can look at a pair in that cycle, and it is bypassed below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_head <= 1'b0;
      apply_revoke <= 1'b0;
      apply_clear <= 1'b0;
      grant_q <= 1'b0;
      decide_time_q <= '0;
    end else begin
      apply_head <= grant | revoke;
      apply_revoke <= revoke;
      apply_clear <= return_clear;
      if (decide) begin
        grant_q <= grant;
        decide_time_q <= now;
      end
    end
  end

  assign new_head_valid = grant_q | entry_q.prev_valid;
  assign new_head_block = grant_q ? grant_block_q : entry_q.prev_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_block <= '0;
      revoke_out <= '0;
      revoke_block <= '0;
      revoke_phase <= '0;
      revoke_start <= '0;
    end else begin
      for (int s = 0; s < N_SLICES; s++) begin
        for (int p = 0; p < N_POOLS; p++) begin
          if (apply_head && pair_select[s][p]) begin
            head_valid[s][p] <= new_head_valid;
            head_block[s][p] <= new_head_block;
          end

          if (apply_revoke && pair_select[s][p]) begin
            revoke_out[s][p] <= 1'b1;
            revoke_block[s][p] <= head_block_q;
            revoke_start[s][p] <= decide_time_q;
          end

          if ((apply_revoke || apply_clear) && pair_select[s][p]) begin
            revoke_phase[s][p] <= PHASE_YOUNG;
          end else if (reclaim_load && scan_select[s * N_POOLS + p]) begin
            revoke_phase[s][p] <= PHASE_RECLAIMED;
          end else if (half_next && !revoke_phase[s][p][1] && (revoke_phase[s][p][0] ^ now[15] ^ revoke_start[s][p][15])) begin
            // young to second, or second to third
            revoke_phase[s][p] <= {revoke_phase[s][p][0], 1'b1};
          end

          if (apply_clear && pair_select[s][p]) begin
            revoke_out[s][p] <= 1'b0;
          end
        end
      end
    end
  end

  // reclaim scan, with the pointer kept both one-hot and as slice and pool
  always_comb begin
    sel_scan_revoke_out = 1'b0;
    sel_scan_revoke_phase = '0;
    sel_scan_revoke_block = '0;
    sel_scan_revoke_start = '0;
    for (int s = 0; s < N_SLICES; s++) begin
      for (int p = 0; p < N_POOLS; p++) begin
        sel_scan_revoke_out |= revoke_out[s][p] & scan_select[s * N_POOLS + p];
        sel_scan_revoke_phase |= revoke_phase[s][p] & {2{scan_select[s * N_POOLS + p]}};
        sel_scan_revoke_block |= revoke_block[s][p] & {BLOCK_W{scan_select[s * N_POOLS + p]}};
        sel_scan_revoke_start |= revoke_start[s][p] & {16{scan_select[s * N_POOLS + p]}};
      end
    end
  end

  // a pair update still on its way wins over the registers
  assign scan_on_update = msg_pair_ok && scan_slice == msg_slice && scan_pool == msg_pool;

  always_comb begin
    scan_revoke_out = sel_scan_revoke_out;
    scan_revoke_phase = sel_scan_revoke_phase;
    scan_revoke_block = sel_scan_revoke_block;
    scan_revoke_start = sel_scan_revoke_start;
    if (scan_on_update && apply_revoke) begin
      scan_revoke_out = 1'b1;
      scan_revoke_phase = PHASE_YOUNG;
      scan_revoke_block = head_block_q;
      scan_revoke_start = decide_time_q;
    end else if (scan_on_update && apply_clear) begin
      scan_revoke_out = 1'b0;
      scan_revoke_phase = PHASE_YOUNG;
    end
  end

  // The age is kept in 16 bits. In the second phase an age below 32,768 has
  // wrapped, and in the third any age has, so a revoke then stays overdue under
  // every TIMEOUT below 65,536 however late the scan comes back to it.
  assign elapsed = now - scan_revoke_start;
  assign wrapped = scan_revoke_phase == PHASE_THIRD || (scan_revoke_phase == PHASE_SECOND && !elapsed[15]);
  assign overdue = scan_revoke_out & (scan_revoke_phase != PHASE_RECLAIMED)
                   & ((32'(elapsed) >= timeout) | (wrapped & (timeout[31:16] == '0)));
  assign scan_active = state == ENGINE_IDLE && !sweep_active;
  assign reclaim_load = scan_active & overdue & tx_free & !tx_loaded_q;
  assign scan_step = scan_active & (!overdue | reclaim_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_slice <= '0;
      scan_pool <= '0;
      scan_select <= N_PAIRS'(1);
    end else if (scan_step) begin
      scan_select <= {scan_select[N_PAIRS-2:0], scan_select[N_PAIRS-1]};
      if (scan_pool == POOL_W'(N_POOLS - 1)) begin
        scan_pool <= '0;
        scan_slice <= scan_slice + 2'd1;
      end else begin
        scan_pool <= scan_pool + POOL_W'(1);
      end
    end
  end

  // outgoing messages
  assign send_grant = decide ? grant : grant_q;

  always_comb begin
    engine_msg.kind = send_grant ? MSG_GRANT : MSG_REVOKE;
    engine_msg.dst = {1'b0, msg_slice} + 3'd1;
    engine_msg.src = STATION_LEASE;
    engine_msg.pool = msg_pool;
    engine_msg.block = send_grant ? grant_block_q : head_block_q;
    engine_msg.value = '0;

    reclaim_msg.kind = MSG_RECLAIM;
    reclaim_msg.dst = {1'b0, scan_slice} + 3'd1;
    reclaim_msg.src = STATION_LEASE;
    reclaim_msg.pool = scan_pool;
    reclaim_msg.block = scan_revoke_block;
    reclaim_msg.value = '0;
  end

  assign tx_free = !ring_tx_valid | ring_tx_ready;
  assign decide_load = decide & send & tx_free;
  assign wait_load = state == ENGINE_WAIT && tx_free;
  assign tx_load = decide_load | wait_load | reclaim_load;
  assign tx_next = (decide || state == ENGINE_WAIT) ? engine_msg : reclaim_msg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tx_valid <= 1'b0;
      ring_tx_msg <= '0;
      tx_loaded_q <= 1'b0;
    end else begin
      ring_tx_valid <= tx_load | (ring_tx_valid & !ring_tx_ready);
      if (tx_load) begin
        ring_tx_msg <= tx_next;
      end
      tx_loaded_q <= tx_load;
    end
  end

endmodule
