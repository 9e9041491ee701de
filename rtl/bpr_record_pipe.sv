// Operation pipeline of one record bank. Each operation reads its record in A1 and
// writes it back in A5. A2 and A3 merge the results of earlier operations on the
// same address, so no operation ever uses stale bank data. A2 takes the result of
// the operation then in A4 and releases the count from it. The release from the
// operation then in A3 is made in A2 too, for both outcomes of its admission, so
// A3 only selects, and the decision of the admission in A4 picks one outcome as the
// A4 register is loaded. The drop count is kept out of that one-cycle forward: an
// operation carries a base and a pending drop, which the A4 to A5 step adds up.
module bpr_record_pipe
  import bpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   sweep_write,
  input  logic [BANK_ADDR_W-1:0] sweep_addr,

  input  logic                   a1_valid,
  input  record_op_e             a1_op,
  input  logic [BANK_ADDR_W-1:0] a1_addr,
  input  logic [OCC_W-1:0]       a1_count,

  input  logic [OCC_W-1:0]       take_count,

  input  logic                   admit,

  input  logic                   register_word,
  input  logic [CFG_DATA_W-1:0]  register_wdata,

  output logic [OCC_W-1:0]       a3_occupancy_if_admitted,
  output logic [OCC_W-1:0]       a3_occupancy_if_dropped,
  output logic [SHIFT_W-1:0]     a3_shift,

  output logic                   a5_register,
  output record_t                a5_record
);

  logic [REC_W-1:0] read_data;
  logic write_enable;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic [REC_W-1:0] write_data;

  logic a2_valid;
  record_op_e a2_op;
  logic [BANK_ADDR_W-1:0] a2_addr;
  logic [OCC_W-1:0] a2_count;
  logic [OCC_W-1:0] a2_release;
  record_t a2_record;
  record_t a2_merged;
  record_t a4_result;

  logic a3_valid;
  record_op_e a3_op;
  logic [BANK_ADDR_W-1:0] a3_addr;
  record_t a3_record;
  logic [OCC_W-1:0] a3_left;
  logic [OCC_W-1:0] a3_plus;
  logic a3_after_a4;
  logic a3_after_a5;
  logic [OCC_W-1:0] a3_left_kept;
  logic [OCC_W-1:0] a3_left_added;
  logic [OCC_W-1:0] a3_plus_kept;
  logic [OCC_W-1:0] a3_plus_added;
  logic [OCC_W-1:0] a3_plus_selected;
  record_t a3_if_admitted;
  record_t a3_if_dropped;
  logic [OCC_W-1:0] a3_left_if_admitted;
  logic [OCC_W-1:0] a3_left_if_dropped;
  logic [OCC_W-1:0] a3_plus_if_admitted;
  logic [OCC_W-1:0] a3_plus_if_dropped;
  logic [DROP_W-1:0] a3_drop_base;
  logic a3_drop_pending;
  record_t a3_selected;
  logic a3_sets_drop;

  logic a4_valid;
  record_op_e a4_op;
  logic [BANK_ADDR_W-1:0] a4_addr;
  record_t a4_record;
  logic [OCC_W-1:0] a4_occupancy_plus;
  logic a4_drop_pending;
  logic a4_sets_drop;
  logic [DROP_W-1:0] a4_drop_kept;
  logic [DROP_W-1:0] a4_drop_plus;
  record_t a4_result_admitted;
  record_t a4_result_dropped;

  logic a5_valid;
  record_op_e a5_op;
  logic [BANK_ADDR_W-1:0] a5_addr;

  logic written_valid;
  logic [BANK_ADDR_W-1:0] written_addr;
  record_t written_record;

  function automatic logic [OCC_W-1:0] cells_left(input logic [OCC_W-1:0] occupancy, input logic [OCC_W-1:0] count);
    cells_left = (occupancy > count) ? occupancy - count : '0;
  endfunction

  // The occupancy after a release and one admit, in one subtract beside the release's
  // own so that the two do not add up in the forward path.
  function automatic logic [OCC_W-1:0] cells_plus(input logic [OCC_W-1:0] occupancy, input logic [OCC_W-1:0] count);
    logic [OCC_W:0] sum;
    sum = {1'b0, occupancy} - {1'b0, count} + 1'b1;
    if (occupancy <= count) begin
      cells_plus = 1;
    end else if (sum[OCC_W]) begin
      cells_plus = '1;
    end else begin
      cells_plus = sum[OCC_W-1:0];
    end
  endfunction

  function automatic logic [DROP_W-1:0] drops_added(input logic [DROP_W-1:0] base, input logic [1:0] amount);
    logic [DROP_W:0] sum;
    sum = {1'b0, base} + (DROP_W + 1)'(amount);
    drops_added = sum[DROP_W] ? '1 : sum[DROP_W-1:0];
  endfunction

  // bank
  bpr_ram_record u_bank (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (a1_valid),
    .read_addr    (a1_addr),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  // Reads are not written back. The sweep owns the write port while it runs.
  assign write_enable = sweep_write | (a5_valid & (a5_op != OP_READ));
  assign write_addr = sweep_write ? sweep_addr : a5_addr;
  assign write_data = sweep_write ? '0 : a5_record;

  // A2 merge, newest first
  always_comb begin
    if (a5_valid && (a5_addr == a2_addr)) begin
      a2_record = a5_record;
    end else if (written_valid && (written_addr == a2_addr)) begin
      a2_record = written_record;
    end else begin
      a2_record = record_t'(read_data);
    end
  end

  // A2 takes the result of the operation in A4, which is in A5 when this one is in
  // A3, and releases its count from the merged record.
  assign a2_release = (a2_op == OP_ADMIT) ? take_count : a2_count;
  assign a4_result = admit ? a4_result_admitted : a4_result_dropped;
  assign a2_merged = (a4_valid && (a4_addr == a2_addr)) ? a4_result : a2_record;

  // A3 merge with the operation in A4, whose releases A2 made as it was loaded
  always_comb begin
    a3_if_admitted = a3_record;
    a3_if_dropped = a3_record;
    a3_left_if_admitted = a3_left;
    a3_left_if_dropped = a3_left;
    a3_plus_if_admitted = a3_plus;
    a3_plus_if_dropped = a3_plus;
    if (a3_after_a4) begin
      a3_if_admitted = a4_result_admitted;
      a3_if_dropped = a4_result_dropped;
      a3_left_if_admitted = (a4_op == OP_ADMIT) ? a3_left_added : a3_left_kept;
      a3_left_if_dropped = a3_left_kept;
      a3_plus_if_admitted = (a4_op == OP_ADMIT) ? a3_plus_added : a3_plus_kept;
      a3_plus_if_dropped = a3_plus_kept;
    end
  end

  assign a3_occupancy_if_admitted = a3_left_if_admitted;
  assign a3_occupancy_if_dropped = a3_left_if_dropped;
  assign a3_shift = a3_if_dropped.shift;

  // A3 drop count. Behind an operation in A4 that does not write the count, the base
  // is the count as that operation found it, which is already in A5 when its own
  // predecessor was the same record. The drop of the admission in A4 stays pending.
  always_comb begin
    a3_drop_base = a3_record.drop;
    if (a3_after_a4 && (a4_sets_drop || !a3_after_a5)) begin
      a3_drop_base = a4_record.drop;
    end
  end

  assign a3_drop_pending = a3_after_a4 & (a4_op == OP_ADMIT) & ~admit;

  // A4 input, picked by the decision of the admission in A4, with a register write
  // applied
  assign a3_sets_drop = (a3_op == OP_WRITE) & register_word;
  assign a3_plus_selected = admit ? a3_plus_if_admitted : a3_plus_if_dropped;

  always_comb begin
    a3_selected = admit ? a3_if_admitted : a3_if_dropped;
    a3_selected.occupancy = admit ? a3_left_if_admitted : a3_left_if_dropped;
    a3_selected.drop = a3_drop_base;
    if (a3_op == OP_WRITE) begin
      if (register_word) begin
        a3_selected.shift = register_wdata[31:28];
        a3_selected.drop = register_wdata[27:0];
      end else begin
        a3_selected.peak = register_wdata[31:16];
        a3_selected.occupancy = register_wdata[15:0];
      end
    end
  end

  // A4 apply
  assign a4_drop_kept = drops_added(a4_record.drop, {1'b0, a4_drop_pending});
  assign a4_drop_plus = drops_added(a4_record.drop, {a4_drop_pending, ~a4_drop_pending});

  always_comb begin
    a4_result_admitted = a4_record;
    a4_result_admitted.drop = a4_drop_kept;
    a4_result_dropped = a4_result_admitted;
    if (a4_op == OP_ADMIT) begin
      a4_result_admitted.occupancy = a4_occupancy_plus;
      if (a4_occupancy_plus > a4_record.peak) begin
        a4_result_admitted.peak = a4_occupancy_plus;
      end
      a4_result_dropped.drop = a4_drop_plus;
    end
  end

  // stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a2_op <= OP_ADMIT;
      a2_addr <= '0;
      a2_count <= '0;
      a3_valid <= 1'b0;
      a3_op <= OP_ADMIT;
      a3_addr <= '0;
      a3_record <= '0;
      a3_left <= '0;
      a3_plus <= '0;
      a3_left_kept <= '0;
      a3_left_added <= '0;
      a3_plus_kept <= '0;
      a3_plus_added <= '0;
      a3_after_a4 <= 1'b0;
      a3_after_a5 <= 1'b0;
      a4_valid <= 1'b0;
      a4_op <= OP_ADMIT;
      a4_addr <= '0;
      a4_record <= '0;
      a4_occupancy_plus <= '0;
      a4_drop_pending <= 1'b0;
      a4_sets_drop <= 1'b0;
      a5_valid <= 1'b0;
      a5_op <= OP_ADMIT;
      a5_addr <= '0;
      a5_record <= '0;
      written_valid <= 1'b0;
      written_addr <= '0;
      written_record <= '0;
    end else begin
      a2_valid <= a1_valid;
      a2_op <= a1_op;
      a2_addr <= a1_addr;
      a2_count <= a1_count;
      a3_valid <= a2_valid;
      a3_op <= a2_op;
      a3_addr <= a2_addr;
      a3_record <= a2_merged;
      a3_left <= cells_left(a2_merged.occupancy, a2_release);
      a3_plus <= cells_plus(a2_merged.occupancy, a2_release);
      a3_left_kept <= cells_left(a3_selected.occupancy, a2_release);
      a3_left_added <= cells_left(a3_plus_selected, a2_release);
      a3_plus_kept <= cells_plus(a3_selected.occupancy, a2_release);
      a3_plus_added <= cells_plus(a3_plus_selected, a2_release);
      a3_after_a4 <= a3_valid & (a3_addr == a2_addr);
      a3_after_a5 <= a4_valid & (a4_addr == a2_addr);
      a4_valid <= a3_valid;
      a4_op <= a3_op;
      a4_addr <= a3_addr;
      a4_record <= a3_selected;
      a4_occupancy_plus <= a3_plus_selected;
      a4_drop_pending <= a3_drop_pending & ~a3_sets_drop;
      a4_sets_drop <= a3_sets_drop;
      a5_valid <= a4_valid;
      a5_op <= a4_op;
      a5_addr <= a4_addr;
      a5_record <= a4_result;
      written_valid <= a5_valid;
      written_addr <= a5_addr;
      written_record <= a5_record;
    end
  end

  assign a5_register = a5_valid & ((a5_op == OP_READ) | (a5_op == OP_WRITE));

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
  sweep_owns_write_port: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(sweep_write && a5_valid))
    else $error("record bank written by the sweep and an operation in one cycle");

endmodule
