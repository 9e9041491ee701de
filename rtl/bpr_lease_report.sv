// Periodic free-space report of this die to its peers over the gateway
module bpr_lease_report
  import bpr_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          sweep_active,
  input  logic [2:0]                                    die_id,
  input  logic [N_SLICES-1:0][N_POOLS-1:0][VALUE_W-1:0] reported_free,
  input  logic                                          reported_write,
  input  logic [1:0]                                    reported_slice,
  input  logic [POOL_W-1:0]                             reported_pool,
  input  logic [VALUE_W-1:0]                            reported_value,
  input  logic [9:0]                                    free_count,

  output logic                                          gw_tx_valid,
  output logic [FLIT_W-1:0]                             gw_tx_flit,
  input  logic                                          gw_tx_ready
);

  localparam int PEER_W = 18;
  localparam int OWN_W = 22;

  logic [5:0]                       timer;
  logic [POOL_W-1:0]                report_pool;
  logic                             load;
  logic [N_SLICES-1:0][VALUE_W-1:0] slice_free;
  logic [OWN_W-2:0]                 slices_free_q;
  logic [OWN_W-1:0]                 own_free;
  logic [PEER_W-1:0]                level;

  // one report every 64 cycles, skipped while the register is still full
  assign load = !sweep_active && timer == 6'd0 && !gw_tx_valid;

  // The slices' levels of the report pool are summed a cycle ahead, with a
  // level written in that cycle passed on directly. The pool does not step
  // in the cycle before a load, since loads are 64 cycles apart.
  always_comb begin
    for (int s = 0; s < N_SLICES; s++) begin
      slice_free[s] = '0;
      for (int p = 0; p < N_POOLS; p++) begin
        slice_free[s] |= reported_free[s][p] & {VALUE_W{report_pool == POOL_W'(p)}};
      end
      if (reported_write && reported_slice == 2'(s) && reported_pool == report_pool) begin
        slice_free[s] = reported_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slices_free_q <= '0;
    end else begin
      slices_free_q <= (OWN_W - 1)'(slice_free[0])
                     + (OWN_W - 1)'(slice_free[1])
                     + (OWN_W - 1)'(slice_free[2])
                     + (OWN_W - 1)'(slice_free[3]);
    end
  end

  assign own_free = OWN_W'({free_count, 6'b0}) + OWN_W'(slices_free_q);
  assign level = own_free[OWN_W-1:PEER_W] != '0 ? '1 : own_free[PEER_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      report_pool <= '0;
      gw_tx_valid <= 1'b0;
      gw_tx_flit <= '0;
    end else begin
      if (!sweep_active) begin
        timer <= timer + 6'd1;
      end

      if (load) begin
        gw_tx_valid <= 1'b1;
        gw_tx_flit <= {FLIT_REPORT, die_id, report_pool, 34'b0, level};
      end else if (gw_tx_ready) begin
        gw_tx_valid <= 1'b0;
      end

      if (load) begin
        if (report_pool == POOL_W'(N_POOLS - 1)) begin
          report_pool <= '0;
        end else begin
          report_pool <= report_pool + POOL_W'(1);
        end
      end
    end
  end

endmodule
