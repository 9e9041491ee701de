// Slice registers. Pool and status registers answer in the cycle after the request.
// A record access waits for a free A1 slot in its bank and answers after its A5, and
// a ledger read waits for an idle ledger port. One request is outstanding at a time.
module bpr_slice_regs
  import bpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    slice_number,
  input  logic                          sweep_done,

  input  logic                          cfg_req_valid,
  input  logic                          cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]         cfg_req_addr,
  input  logic [CFG_DATA_W-1:0]         cfg_req_wdata,
  output logic                          cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0]         cfg_rsp_rdata,

  input  logic [N_POOLS-1:0][BLOCK_W:0] blocks,
  input  logic [N_POOLS-1:0][OCC_W-1:0] used,
  input  logic [N_POOLS-1:0]            revoke_pending,
  input  logic [N_POOLS-1:0]            reclaim,
  input  logic [3:0]                    entries_in_use,
  input  logic [CFG_DATA_W-1:0]         error_count,
  input  logic                          decision_valid,
  input  logic                          admit,

  output logic                          record_pending,
  output logic [BANK_ADDR_W-1:0]        record_addr,
  output logic [1:0]                    record_bank,
  output logic                          record_write,
  output logic                          record_word,
  output logic [CFG_DATA_W-1:0]         record_wdata,
  output logic                          guard,
  output logic                          guard_next,
  input  logic                          record_enter,
  input  logic [N_BANKS-1:0]            a5_register,
  input  record_t [N_BANKS-1:0]         a5_record,

  output logic                          ledger_read_request,
  output logic [7:0]                    ledger_read_word,
  input  logic                          ledger_read_issue,
  input  logic [CFG_DATA_W-1:0]         ledger_read_data
);

  localparam int GUARD_WAIT = 16;

  logic [11:0] offset;
  logic addressed;
  logic is_record;
  logic is_ledger;
  logic [POOL_W-1:0] pool_index;
  logic is_pool;
  logic record_request;
  logic ledger_request;
  logic direct_request;
  logic pool_read;
  logic status_read;
  logic [CFG_DATA_W-1:0] pool_data;
  logic [CFG_DATA_W-1:0] status_data;
  logic [CFG_DATA_W-1:0] response_data;

  logic [4:0] wait_count;
  logic [4:0] wait_next;
  logic record_pending_next;
  logic ledger_data_phase;
  logic record_done;
  record_t done_record;
  logic [CFG_DATA_W-1:0] record_data;

  logic [CFG_DATA_W-1:0] admitted_cells;
  logic [CFG_DATA_W-1:0] dropped_cells;

  // decode
  assign offset = cfg_req_addr[11:0];
  assign addressed = cfg_req_valid & (cfg_req_addr[15:12] == {2'b00, slice_number});
  assign is_record = offset[11:10] == 2'b00;
  assign is_ledger = offset[11:8] == 4'h4;
  assign pool_index = offset[5:1];
  assign is_pool = (offset[11:6] == 6'b100000) & ({1'b0, pool_index} < (POOL_W + 1)'(N_POOLS));
  assign record_request = addressed & is_record;
  assign ledger_request = addressed & is_ledger & ~cfg_req_write;
  assign direct_request = addressed & ~record_request & ~ledger_request;

  // Direct reads. The data are picked by the low address bits alone while the rest of
  // the address is decoded beside them, because the request arrives late in its cycle.
  assign pool_read = direct_request & is_pool & ~cfg_req_write;
  assign status_read = direct_request & (offset[11:3] == 9'h180) & ~cfg_req_write;

  always_comb begin
    pool_data = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (pool_index == POOL_W'(p)) begin
        if (offset[0]) begin
          pool_data = {revoke_pending[p], reclaim[p], 14'b0, used[p]};
        end else begin
          pool_data = {{(CFG_DATA_W - BLOCK_W - 1){1'b0}}, blocks[p]};
        end
      end
    end
  end

  always_comb begin
    case (offset[2:0])
      3'd0: status_data = {16'(N_POOLS), 14'b0, slice_number};
      3'd1: status_data = {28'b0, entries_in_use};
      3'd2: status_data = admitted_cells;
      3'd3: status_data = dropped_cells;
      3'd4: status_data = error_count;
      default: status_data = '0;
    endcase
  end

  // record access, waiting for a slot
  assign record_pending_next = record_request | (record_pending & ~record_enter);

  always_comb begin
    wait_next = wait_count;
    if (record_request) begin
      wait_next = '0;
    end else if (record_pending && sweep_done && !record_enter && (wait_count < 5'(GUARD_WAIT))) begin
      wait_next = wait_count + 1'b1;
    end
  end

  assign guard = record_pending & (wait_count >= 5'(GUARD_WAIT));
  assign guard_next = record_pending_next & (wait_next >= 5'(GUARD_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      record_addr <= '0;
      record_bank <= '0;
      record_write <= 1'b0;
      record_word <= 1'b0;
      record_wdata <= '0;
      wait_count <= '0;
    end else begin
      record_pending <= record_pending_next;
      wait_count <= wait_next;
      if (record_request) begin
        record_addr <= offset[9:3];
        record_bank <= bank_of(offset[9:1]);
        record_write <= cfg_req_write;
        record_word <= offset[0];
        record_wdata <= cfg_req_wdata;
      end
    end
  end

  always_comb begin
    done_record = '0;
    for (int b = 0; b < N_BANKS; b++) begin
      if (a5_register[b]) begin
        done_record = a5_record[b];
      end
    end
  end

  assign record_done = |a5_register;
  assign record_data = record_word ? {done_record.shift, done_record.drop} : {done_record.peak, done_record.occupancy};

  // ledger read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ledger_read_request <= 1'b0;
      ledger_read_word <= '0;
      ledger_data_phase <= 1'b0;
    end else begin
      ledger_read_request <= ledger_request | (ledger_read_request & ~ledger_read_issue);
      if (ledger_request) begin
        ledger_read_word <= offset[7:0];
      end
      ledger_data_phase <= ledger_read_issue;
    end
  end

  // Response, data zero when idle. At most one source is active in a cycle.
  assign response_data = ({CFG_DATA_W{pool_read}} & pool_data)
                       | ({CFG_DATA_W{status_read}} & status_data)
                       | ({CFG_DATA_W{record_done & ~record_write}} & record_data)
                       | ({CFG_DATA_W{ledger_data_phase}} & ledger_read_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= direct_request | record_done | ledger_data_phase;
      cfg_rsp_rdata <= response_data;
    end
  end

  // admission counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted_cells <= '0;
      dropped_cells <= '0;
    end else if (decision_valid) begin
      if (admit) begin
        admitted_cells <= admitted_cells + 1'b1;
      end else begin
        dropped_cells <= dropped_cells + 1'b1;
      end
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
  one_request_at_a_time: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    !(addressed && (record_pending || ledger_read_request || ledger_data_phase || record_done)))
    else $error("slice register request while another is outstanding");

  one_response_per_cycle: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    $onehot0({direct_request, record_done, ledger_data_phase}))
    else $error("two register responses in one cycle");

endmodule
