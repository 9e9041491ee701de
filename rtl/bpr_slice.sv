// Slice partition. Admissions and releases share four record bank pipelines, whose
// A1 slot goes to the admission first, then to the oldest buffered release of the
// bank, then to a register access. A register access that has waited 16 cycles
// closes the admission port and goes ahead of the releases. A clear sweep of the
// banks and the ledger runs for 256 cycles after every reset.
module bpr_slice
  import bpr_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic [1:0]              slice_id,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    adm_req_valid,
  output logic                    adm_req_ready,
  input  logic [ADM_W-1:0]        adm_req_data,
  output logic                    adm_rsp_valid,
  output logic                    adm_rsp_admit,
  output logic [TAG_W-1:0]        adm_rsp_tag,

  input  logic                    rel_valid,
  input  logic [REL_W-1:0]        rel_data,

  output logic                    ring_tx_valid,
  output logic [RING_W-1:0]       ring_tx_msg,
  input  logic                    ring_tx_ready,
  input  logic                    ring_rx_valid,
  input  logic [RING_W-1:0]       ring_rx_msg,
  output logic                    ring_rx_ready,

  input  logic                    cfg_req_valid,
  input  logic                    cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]   cfg_req_addr,
  input  logic [CFG_DATA_W-1:0]   cfg_req_wdata,
  output logic                    cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0]   cfg_rsp_rdata
);

  localparam int BUFFER_ENTRIES = 8;
  localparam int READY_ENTRIES = 6;

  logic [1:0] slice_number;

  // clear sweep
  logic [7:0] sweep_count;
  logic sweep_done;
  logic sweep_done_next;
  logic record_sweep;
  logic ledger_sweep;

  // admission stages
  logic ready_next;
  logic a1_valid;
  logic [BANK_ADDR_W-1:0] a1_addr;
  logic [1:0] a1_bank;
  logic a2_valid;
  logic [QUEUE_W-1:0] a2_queue;
  logic [POOL_W-1:0] a2_pool;
  logic a3_valid;
  logic [POOL_W-1:0] a3_pool;
  logic [1:0] a3_bank;
  logic a4_valid;

  // decision and pool state
  logic admit;
  logic admitted;
  logic [OCC_W-1:0] occupancy_if_admitted;
  logic [OCC_W-1:0] occupancy_if_dropped;
  logic [SHIFT_W-1:0] shift;
  logic [N_POOLS-1:0][BLOCK_W:0] blocks;
  logic [N_POOLS-1:0][OCC_W-1:0] used;
  logic [N_POOLS-1:0][BLOCK_W:0] blocks_next;
  logic [N_POOLS-1:0][OCC_W-1:0] used_next;
  logic [N_POOLS-1:0] grant;
  logic [N_POOLS-1:0] decrease;
  logic a3_decrease;
  logic [N_POOLS-1:0] revoke_pending;
  logic [N_POOLS-1:0] reclaim;
  logic [CFG_DATA_W-1:0] error_count;

  // releases
  logic release_valid;
  logic [POOL_W-1:0] release_pool;
  logic [2:0] release_count;
  logic [OCC_W-1:0] take_count;
  logic [N_BANKS-1:0] drain_ready;
  logic [N_BANKS-1:0][BANK_ADDR_W-1:0] drain_addr;
  logic [N_BANKS-1:0][OCC_W-1:0] drain_count;
  logic [N_BANKS-1:0] drain_enable;
  logic [3:0] entries_in_use;
  logic [3:0] entries_next;

  // register accesses
  logic record_pending;
  logic [BANK_ADDR_W-1:0] record_addr;
  logic [1:0] record_bank;
  logic record_write;
  logic record_word;
  logic [CFG_DATA_W-1:0] record_wdata;
  logic guard;
  logic guard_next;
  logic record_enter;
  logic ledger_read_request;
  logic [7:0] ledger_read_word;
  logic ledger_read_issue;
  logic [CFG_DATA_W-1:0] ledger_read_data;

  // bank slots
  logic [N_BANKS-1:0] admission_slot;
  logic [N_BANKS-1:0] register_wants;
  logic [N_BANKS-1:0] register_forced;
  logic [N_BANKS-1:0] register_slot;
  logic [N_BANKS-1:0] drain_slot;
  logic [N_BANKS-1:0] slot_valid;
  record_op_e [N_BANKS-1:0] slot_op;
  logic [N_BANKS-1:0][BANK_ADDR_W-1:0] slot_addr;
  logic [N_BANKS-1:0][OCC_W-1:0] slot_count;
  logic [N_BANKS-1:0][OCC_W-1:0] bank_occupancy_if_admitted;
  logic [N_BANKS-1:0][OCC_W-1:0] bank_occupancy_if_dropped;
  logic [N_BANKS-1:0][SHIFT_W-1:0] bank_shift;
  logic [N_BANKS-1:0] a5_register;
  record_t [N_BANKS-1:0] a5_record;

  // Chains are stitched in the layout flow.
  assign scan_out = '0;

  // The static slice_id is taken into a flop that loads every cycle and has no reset,
  // so that no path starts at the port and the value is right in the first cycle
  // after a reset.
  always_ff @(posedge clk_core) begin
    slice_number <= slice_id;
  end

  // clear sweep, banks in the first 128 cycles and the ledger in all 256
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_done_next;
      if (!sweep_done) begin
        sweep_count <= sweep_count + 1'b1;
      end
    end
  end

  assign sweep_done_next = sweep_done | (&sweep_count);
  assign record_sweep = rst_core_n & ~sweep_done & ~sweep_count[7];
  assign ledger_sweep = rst_core_n & ~sweep_done;

  // admission port
  assign ready_next = sweep_done_next & (entries_next < 4'(READY_ENTRIES)) & ~guard_next;

  bpr_admit_input u_admit_input (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .adm_req_valid (adm_req_valid),
    .adm_req_ready (adm_req_ready),
    .adm_req_data  (adm_req_data),
    .ready_next    (ready_next),
    .a1_valid      (a1_valid),
    .a1_addr       (a1_addr),
    .a1_bank       (a1_bank),
    .a2_valid      (a2_valid),
    .a2_queue      (a2_queue),
    .a2_pool       (a2_pool),
    .a3_valid      (a3_valid),
    .a3_pool       (a3_pool),
    .a3_bank       (a3_bank),
    .a4_valid      (a4_valid),
    .adm_rsp_valid (adm_rsp_valid),
    .adm_rsp_tag   (adm_rsp_tag)
  );

  // releases
  bpr_release_buffer #(
    .ENTRIES (BUFFER_ENTRIES)
  ) u_release_buffer (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .sweep_done     (sweep_done),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .release_valid  (release_valid),
    .release_pool   (release_pool),
    .release_count  (release_count),
    .lookup_valid   (a2_valid),
    .lookup_queue   (a2_queue),
    .take_count     (take_count),
    .drain_ready    (drain_ready),
    .drain_addr     (drain_addr),
    .drain_count    (drain_count),
    .drain_enable   (drain_enable),
    .entries_in_use (entries_in_use),
    .entries_next   (entries_next)
  );

  // A1 slot of each bank
  always_comb begin
    for (int b = 0; b < N_BANKS; b++) begin
      admission_slot[b] = a1_valid & (a1_bank == 2'(b));
      register_wants[b] = record_pending & sweep_done & (record_bank == 2'(b)) & ~admission_slot[b];
      register_forced[b] = register_wants[b] & guard & (entries_in_use < 4'(BUFFER_ENTRIES));
      register_slot[b] = register_forced[b] | (register_wants[b] & ~guard & ~drain_ready[b]);
      drain_enable[b] = ~admission_slot[b] & ~register_forced[b];
      drain_slot[b] = drain_enable[b] & drain_ready[b];
      slot_valid[b] = admission_slot[b] | register_slot[b] | drain_slot[b];
      slot_op[b] = OP_RELEASE;
      slot_addr[b] = drain_addr[b];
      slot_count[b] = drain_count[b];
      if (admission_slot[b]) begin
        slot_op[b] = OP_ADMIT;
        slot_addr[b] = a1_addr;
        slot_count[b] = '0;
      end else if (register_slot[b]) begin
        slot_op[b] = record_write ? OP_WRITE : OP_READ;
        slot_addr[b] = record_addr;
        slot_count[b] = '0;
      end
    end
  end

  assign record_enter = |register_slot;

  for (genvar b = 0; b < N_BANKS; b++) begin : g_bank
    bpr_record_pipe u_record_pipe (
      .clk                      (clk_core),
      .rst_n                    (rst_core_n),
      .test_enable              (scan_en),
      .sweep_write              (record_sweep),
      .sweep_addr               (sweep_count[BANK_ADDR_W-1:0]),
      .a1_valid                 (slot_valid[b]),
      .a1_op                    (slot_op[b]),
      .a1_addr                  (slot_addr[b]),
      .a1_count                 (slot_count[b]),
      .take_count               (take_count),
      .admit                    (admit),
      .register_word            (record_word),
      .register_wdata           (record_wdata),
      .a3_occupancy_if_admitted (bank_occupancy_if_admitted[b]),
      .a3_occupancy_if_dropped  (bank_occupancy_if_dropped[b]),
      .a3_shift                 (bank_shift[b]),
      .a5_register              (a5_register[b]),
      .a5_record                (a5_record[b])
    );
  end

  // A3 record of the admission
  assign occupancy_if_admitted = bank_occupancy_if_admitted[a3_bank];
  assign occupancy_if_dropped = bank_occupancy_if_dropped[a3_bank];
  assign shift = bank_shift[a3_bank];

  bpr_decision u_decision (
    .clk                      (clk_core),
    .rst_n                    (rst_core_n),
    .a2_pool                  (a2_pool),
    .a3_valid                 (a3_valid),
    .a3_pool                  (a3_pool),
    .a3_occupancy_if_admitted (occupancy_if_admitted),
    .a3_occupancy_if_dropped  (occupancy_if_dropped),
    .a3_shift                 (shift),
    .admit                    (admit),
    .admitted                 (admitted),
    .release_valid            (release_valid),
    .release_pool             (release_pool),
    .release_count            (release_count),
    .grant                    (grant),
    .decrease                 (decrease),
    .a3_decrease              (a3_decrease),
    .blocks                   (blocks),
    .used                     (used),
    .blocks_next              (blocks_next),
    .used_next                (used_next)
  );

  assign adm_rsp_admit = admitted;

  bpr_lease_agent u_lease_agent (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .test_enable         (scan_en),
    .slice_number        (slice_number),
    .sweep_done          (sweep_done),
    .sweep_done_next     (sweep_done_next),
    .sweep_write         (ledger_sweep),
    .sweep_addr          (sweep_count),
    .ring_tx_valid       (ring_tx_valid),
    .ring_tx_msg         (ring_tx_msg),
    .ring_tx_ready       (ring_tx_ready),
    .ring_rx_valid       (ring_rx_valid),
    .ring_rx_msg         (ring_rx_msg),
    .ring_rx_ready       (ring_rx_ready),
    .blocks              (blocks),
    .used                (used),
    .blocks_next         (blocks_next),
    .used_next           (used_next),
    .a2_valid            (a2_valid),
    .a2_pool             (a2_pool),
    .a3_valid            (a3_valid),
    .a3_pool             (a3_pool),
    .grant               (grant),
    .decrease            (decrease),
    .a3_decrease         (a3_decrease),
    .revoke_pending      (revoke_pending),
    .reclaim             (reclaim),
    .error_count         (error_count),
    .ledger_read_request (ledger_read_request),
    .ledger_read_word    (ledger_read_word),
    .ledger_read_issue   (ledger_read_issue),
    .ledger_read_data    (ledger_read_data)
  );

  bpr_slice_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .slice_number        (slice_number),
    .sweep_done          (sweep_done),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_rdata       (cfg_rsp_rdata),
    .blocks              (blocks),
    .used                (used),
    .revoke_pending      (revoke_pending),
    .reclaim             (reclaim),
    .entries_in_use      (entries_in_use),
    .error_count         (error_count),
    .decision_valid      (a4_valid),
    .admit               (admit),
    .record_pending      (record_pending),
    .record_addr         (record_addr),
    .record_bank         (record_bank),
    .record_write        (record_write),
    .record_word         (record_word),
    .record_wdata        (record_wdata),
    .guard               (guard),
    .guard_next          (guard_next),
    .record_enter        (record_enter),
    .a5_register         (a5_register),
    .a5_record           (a5_record),
    .ledger_read_request (ledger_read_request),
    .ledger_read_word    (ledger_read_word),
    .ledger_read_issue   (ledger_read_issue),
    .ledger_read_data    (ledger_read_data)
  );

endmodule
