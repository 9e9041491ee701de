// Free-space estimates of the peer dies. We keep one 64x28 bank per die[1:0],
// addressed by {die[2], pool}. A received flit waits in the holding register
// until a cycle in which the engine leaves the banks alone, then it is written
// or dropped.
module bpr_estimate_store
  import bpr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sweep_active,
  input  logic             sweep_last,
  input  logic [7:0]       sweep_count,
  input  logic [2:0]       die_id,

  input  logic             gw_rx_valid,
  input  logic [FLIT_W-1:0] gw_rx_flit,
  output logic             gw_rx_ready,

  input  logic             engine_read,
  input  logic [5:0]       engine_addr,
  output logic [3:0][27:0] read_data,

  input  logic [3:0]       register_read,
  input  logic [5:0]       register_addr,
  output logic [3:0]       bank_busy,

  output logic             flit_dropped
);

  localparam int PEER_W = 18;

  logic              pop;
  logic              hold_valid;
  logic              hold_valid_next;
  logic              hold_report;
  logic [2:0]        hold_die;
  logic [POOL_W-1:0] hold_pool;
  logic [PEER_W-1:0] hold_value;
  logic              hold_leave;
  logic              hold_write;
  logic              sweep_clear;

  // holding register
  assign pop = gw_rx_valid & gw_rx_ready;
  assign hold_leave = hold_valid & !engine_read;
  assign hold_write = hold_leave & hold_report & (hold_die != die_id);
  assign flit_dropped = hold_leave & !hold_write;
  assign hold_valid_next = pop | (hold_valid & !hold_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_report <= 1'b0;
      hold_die <= '0;
      hold_pool <= '0;
      hold_value <= '0;
      gw_rx_ready <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      if (pop) begin
        hold_report <= gw_rx_flit[63:60] == FLIT_REPORT;
        hold_die <= gw_rx_flit[59:57];
        hold_pool <= gw_rx_flit[56:52];
        hold_value <= gw_rx_flit[PEER_W-1:0];
      end
      gw_rx_ready <= (!sweep_active || sweep_last) && !hold_valid_next;
    end
  end

  // banks are cleared in the first 64 cycles of the sweep
  assign sweep_clear = sweep_active && sweep_count[7:6] == 2'd0;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        bank_write;
    logic        enable;
    logic        write;
    logic [5:0]  addr;
    logic [27:0] write_data;

    assign bank_write = hold_write && hold_die[1:0] == 2'(k);
    assign bank_busy[k] = sweep_clear | engine_read | bank_write;
    assign enable = bank_busy[k] | register_read[k];
    assign write = sweep_clear | bank_write;
    assign write_data = sweep_clear ? '0 : {1'b1, 9'b0, hold_value};

    always_comb begin
      if (sweep_clear) begin
        addr = sweep_count[5:0];
      end else if (engine_read) begin
        addr = engine_addr;
      end else if (bank_write) begin
        addr = {hold_die[2], hold_pool};
      end else begin
        addr = register_addr;
      end
    end

    bpr_ram_estimate u_ram (
      .clk         (clk),
      .test_enable (scan_en),
      .enable      (enable),
      .write       (write),
      .addr        (addr),
      .write_data  (write_data),
      .read_data   (read_data[k])
    );
  end

endmodule
