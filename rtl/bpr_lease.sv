// Lease partition. The engine grants, revokes and reclaims quota blocks over
// the table and the free map, and checks every grant against the die-wide
// free-space estimate built from the slices' reports and the peer dies' flits.
// After each core reset a 256-cycle sweep clears the table and the estimate
// banks before any message or flit is taken.
module bpr_lease
  import bpr_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      scan_en,
  input  logic [LEASE_CHAINS-1:0]   scan_in,
  output logic [LEASE_CHAINS-1:0]   scan_out,

  output logic                      ring_tx_valid,
  output logic [RING_W-1:0]         ring_tx_msg,
  input  logic                      ring_tx_ready,
  input  logic                      ring_rx_valid,
  input  logic [RING_W-1:0]         ring_rx_msg,
  output logic                      ring_rx_ready,

  input  logic                      cfg_req_valid,
  input  logic                      cfg_req_write,
  input  logic [CFG_ADDR_W-1:0]     cfg_req_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_req_wdata,
  output logic                      cfg_rsp_valid,
  output logic [CFG_DATA_W-1:0]     cfg_rsp_rdata,

  output logic                      gw_tx_valid,
  output logic [FLIT_W-1:0]         gw_tx_flit,
  input  logic                      gw_tx_ready,
  input  logic                      gw_rx_valid,
  input  logic [FLIT_W-1:0]         gw_rx_flit,
  output logic                      gw_rx_ready,

  input  logic [2:0]                die_id
);

  logic        sweep_active;
  logic        sweep_last;
  logic [7:0]  sweep_count;
  logic [2:0]  die_q;

  logic [1:0]        engine_table_enable;
  logic              engine_table_write;
  logic [7:0]        engine_table_addr;
  logic [63:0]       engine_table_write_data;
  logic [1:0][63:0]  table_read_data;
  logic [1:0]        table_busy;
  logic [1:0]        register_table_read;
  logic [7:0]        register_table_addr;

  logic              engine_estimate_read;
  logic [5:0]        engine_estimate_addr;
  logic [3:0][27:0]  estimate_read_data;
  logic [3:0]        estimate_busy;
  logic [3:0]        register_estimate_read;
  logic [5:0]        register_estimate_addr;

  logic [BLOCK_W-1:0] lowest_free;
  logic               map_update;
  logic               map_set;
  logic [BLOCK_W-1:0] map_block;

  logic [31:0] low_level;
  logic [31:0] high_level;
  logic [31:0] free_low;
  logic [31:0] reserve;
  logic [31:0] timeout;

  logic [9:0]                                     free_count;
  logic [N_SLICES-1:0][8:0]                       held_count;
  logic [N_SLICES-1:0][N_POOLS-1:0][VALUE_W-1:0]  reported_free;
  logic                                           reported_write;
  logic [1:0]                                     reported_slice;
  logic [POOL_W-1:0]                              reported_pool;
  logic [VALUE_W-1:0]                             reported_value;
  logic                                           engine_error;
  logic                                           flit_dropped;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // The die number comes from a top register at the far end of the strip, so
  // it is registered here and nothing else reads the port.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      die_q <= '0;
    end else begin
      die_q <= die_id;
    end
  end

  // clear sweep, the first 256 cycles after reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      sweep_active <= 1'b1;
      sweep_count <= '0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'd255) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep_last = sweep_active && sweep_count == 8'd255;

  bpr_lease_engine u_engine (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .sweep_active       (sweep_active),
    .sweep_last         (sweep_last),
    .ring_tx_valid      (ring_tx_valid),
    .ring_tx_msg        (ring_tx_msg),
    .ring_tx_ready      (ring_tx_ready),
    .ring_rx_valid      (ring_rx_valid),
    .ring_rx_msg        (ring_rx_msg),
    .ring_rx_ready      (ring_rx_ready),
    .table_enable       (engine_table_enable),
    .table_write        (engine_table_write),
    .table_addr         (engine_table_addr),
    .table_write_data   (engine_table_write_data),
    .table_read_data    (table_read_data),
    .estimate_read      (engine_estimate_read),
    .estimate_addr      (engine_estimate_addr),
    .estimate_read_data (estimate_read_data),
    .lowest_free        (lowest_free),
    .map_update         (map_update),
    .map_set            (map_set),
    .map_block          (map_block),
    .die_id             (die_q),
    .low_level          (low_level),
    .high_level         (high_level),
    .free_low           (free_low),
    .reserve            (reserve),
    .timeout            (timeout),
    .free_count         (free_count),
    .held_count         (held_count),
    .reported_free      (reported_free),
    .reported_write     (reported_write),
    .reported_slice     (reported_slice),
    .reported_pool      (reported_pool),
    .reported_value     (reported_value),
    .engine_error       (engine_error)
  );

  bpr_free_map u_free_map (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .update       (map_update),
    .update_set   (map_set),
    .update_block (map_block),
    .lowest_free  (lowest_free)
  );

  bpr_lease_table u_table (
    .clk               (clk_core),
    .scan_en           (scan_en),
    .sweep_active      (sweep_active),
    .sweep_count       (sweep_count),
    .engine_enable     (engine_table_enable),
    .engine_write      (engine_table_write),
    .engine_addr       (engine_table_addr),
    .engine_write_data (engine_table_write_data),
    .register_read     (register_table_read),
    .register_addr     (register_table_addr),
    .port_busy         (table_busy),
    .read_data         (table_read_data)
  );

  bpr_estimate_store u_estimate (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .sweep_active  (sweep_active),
    .sweep_last    (sweep_last),
    .sweep_count   (sweep_count),
    .die_id        (die_q),
    .gw_rx_valid   (gw_rx_valid),
    .gw_rx_flit    (gw_rx_flit),
    .gw_rx_ready   (gw_rx_ready),
    .engine_read   (engine_estimate_read),
    .engine_addr   (engine_estimate_addr),
    .read_data     (estimate_read_data),
    .register_read (register_estimate_read),
    .register_addr (register_estimate_addr),
    .bank_busy     (estimate_busy),
    .flit_dropped  (flit_dropped)
  );

  bpr_lease_report u_report (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .sweep_active   (sweep_active),
    .die_id         (die_q),
    .reported_free  (reported_free),
    .reported_write (reported_write),
    .reported_slice (reported_slice),
    .reported_pool  (reported_pool),
    .reported_value (reported_value),
    .free_count     (free_count),
    .gw_tx_valid    (gw_tx_valid),
    .gw_tx_flit     (gw_tx_flit),
    .gw_tx_ready    (gw_tx_ready)
  );

  bpr_lease_regs u_regs (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp_rdata      (cfg_rsp_rdata),
    .low_level          (low_level),
    .high_level         (high_level),
    .free_low           (free_low),
    .reserve            (reserve),
    .timeout            (timeout),
    .free_count         (free_count),
    .held_count         (held_count),
    .engine_error       (engine_error),
    .flit_dropped       (flit_dropped),
    .table_busy         (table_busy),
    .table_read_data    (table_read_data),
    .table_read         (register_table_read),
    .table_addr         (register_table_addr),
    .estimate_busy      (estimate_busy),
    .estimate_read_data (estimate_read_data),
    .estimate_read      (register_estimate_read),
    .estimate_addr      (register_estimate_addr)
  );

endmodule
