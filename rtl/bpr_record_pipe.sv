// Operation pipeline of one record bank. Each operation reads its record in A1 and
// writes it back in A5. A2 and A3 merge the results of earlier operations on the
// same address, so no operation ever uses stale bank data. A3 prepares the record
// for both outcomes of the admission then in A4, and that admission's decision
// picks one as the A4 register is loaded.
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
  record_t a2_record;

  logic a3_valid;
  record_op_e a3_op;
  logic [BANK_ADDR_W-1:0] a3_addr;
  logic [OCC_W-1:0] a3_count;
  record_t a3_record;
  record_t a3_base;
  record_t a3_if_admitted;
  record_t a3_if_dropped;
  record_t a3_released_if_admitted;
  record_t a3_released_if_dropped;
  record_t a3_selected;
  logic [OCC_W-1:0] a3_occupancy_plus;

  logic a4_valid;
  record_op_e a4_op;
  logic [BANK_ADDR_W-1:0] a4_addr;
  record_t a4_record;
  logic [OCC_W-1:0] a4_occupancy_plus;
  record_t a4_result_admitted;
  record_t a4_result_dropped;
  logic [DROP_W-1:0] a4_drop_plus;

  logic a5_valid;
  record_op_e a5_op;
  logic [BANK_ADDR_W-1:0] a5_addr;

  logic written_valid;
  logic [BANK_ADDR_W-1:0] written_addr;
  record_t written_record;

  function automatic record_t release_cells(input record_t record, input logic [OCC_W-1:0] count);
    release_cells = record;
    if (record.occupancy > count) begin
      release_cells.occupancy = record.occupancy - count;
    end else begin
      release_cells.occupancy = '0;
    end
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

  // A3 merge, and both outcomes of the admission in A4
  assign a3_base = (a5_valid && (a5_addr == a3_addr)) ? a5_record : a3_record;

  always_comb begin
    if (a4_valid && (a4_addr == a3_addr)) begin
      a3_if_admitted = a4_result_admitted;
      a3_if_dropped = a4_result_dropped;
    end else begin
      a3_if_admitted = a3_base;
      a3_if_dropped = a3_base;
    end
  end

  assign a3_released_if_admitted = release_cells(a3_if_admitted, a3_count);
  assign a3_released_if_dropped = release_cells(a3_if_dropped, a3_count);

  assign a3_occupancy_if_admitted = a3_released_if_admitted.occupancy;
  assign a3_occupancy_if_dropped = a3_released_if_dropped.occupancy;
  assign a3_shift = a3_released_if_dropped.shift;

  // A4 input, with the increment an admit would need
  assign a3_selected = admit ? a3_released_if_admitted : a3_released_if_dropped;
  assign a3_occupancy_plus = (&a3_selected.occupancy) ? a3_selected.occupancy : a3_selected.occupancy + 1'b1;

  // A4 apply
  assign a4_drop_plus = (&a4_record.drop) ? a4_record.drop : a4_record.drop + 1'b1;

  always_comb begin
    a4_result_admitted = a4_record;
    a4_result_dropped = a4_record;
    case (a4_op)
      OP_ADMIT: begin
        a4_result_admitted.occupancy = a4_occupancy_plus;
        if (a4_occupancy_plus > a4_record.peak) begin
          a4_result_admitted.peak = a4_occupancy_plus;
        end
        a4_result_dropped.drop = a4_drop_plus;
      end
      OP_WRITE: begin
        if (register_word) begin
          a4_result_admitted.shift = register_wdata[31:28];
          a4_result_admitted.drop = register_wdata[27:0];
        end else begin
          a4_result_admitted.peak = register_wdata[31:16];
          a4_result_admitted.occupancy = register_wdata[15:0];
        end
        a4_result_dropped = a4_result_admitted;
      end
      default: begin
      end
    endcase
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
      a3_count <= '0;
      a3_record <= '0;
      a4_valid <= 1'b0;
      a4_op <= OP_ADMIT;
      a4_addr <= '0;
      a4_record <= '0;
      a4_occupancy_plus <= '0;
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
      a3_count <= (a2_op == OP_ADMIT) ? take_count : a2_count;
      a3_record <= a2_record;
      a4_valid <= a3_valid;
      a4_op <= a3_op;
      a4_addr <= a3_addr;
      a4_record <= a3_selected;
      a4_occupancy_plus <= a3_occupancy_plus;
      a5_valid <= a4_valid;
      a5_op <= a4_op;
      a5_addr <= a4_addr;
      a5_record <= admit ? a4_result_admitted : a4_result_dropped;
      written_valid <= a5_valid;
      written_addr <= a5_addr;
      written_record <= a5_record;
    end
  end

  assign a5_register = a5_valid & ((a5_op == OP_READ) | (a5_op == OP_WRITE));

  // invariants
  sweep_owns_write_port: assert property (@(posedge clk) disable iff (!rst_n) !(sweep_write && a5_valid))
    else $error("record bank written by the sweep and an operation in one cycle");

endmodule
