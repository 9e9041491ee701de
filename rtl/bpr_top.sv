// Runner-BPR top: four slices, the lease partition, the ring stations and
// register stages in the channels, the register port at the east edge and
// the die-to-die gateway at the west edge. Every output port comes straight
// from a flop here or in a partition.
module bpr_top
  import bpr_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_d2d,
  input  logic                      clk_reg,
  input  logic                      rst_core_n,
  input  logic                      rst_d2d_n,
  input  logic                      rst_reg_n,

  input  logic [N_SLICES-1:0]       adm_req_valid,
  output logic [N_SLICES-1:0]       adm_req_ready,
  input  logic [N_SLICES*ADM_W-1:0] adm_req_data,
  output logic [N_SLICES-1:0]       adm_rsp_valid,
  output logic [N_SLICES-1:0]       adm_rsp_admit,
  output logic [N_SLICES*TAG_W-1:0] adm_rsp_tag,
  input  logic [N_SLICES-1:0]       rel_valid,
  input  logic [N_SLICES*REL_W-1:0] rel_data,

  output logic                      d2d_tx_valid,
  output logic [FLIT_W-1:0]         d2d_tx_flit,
  input  logic                      d2d_tx_credit,
  input  logic                      d2d_tx_ready,
  input  logic                      d2d_rx_valid,
  input  logic [FLIT_W-1:0]         d2d_rx_flit,
  output logic                      d2d_rx_credit,
  output logic                      d2d_rx_ready,

  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [CFG_ADDR_W-1:0]     reg_addr,
  input  logic [CFG_DATA_W-1:0]     reg_wdata,
  output logic                      reg_ack,
  output logic [CFG_DATA_W-1:0]     reg_rdata,

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [N_SCAN-1:0]         scan_in,
  output logic [N_SCAN-1:0]         scan_out
);

  localparam int LEASE_SCAN = N_SLICES * SLICE_CHAINS;
  localparam int TOP_SCAN = LEASE_SCAN + LEASE_CHAINS;
  localparam int SLICE_RX_DEPTH = 4;
  localparam int LEASE_RX_DEPTH = 4;

  typedef struct packed {
    logic                  valid;
    logic                  write;
    logic [CFG_ADDR_W-1:0] addr;
    logic [CFG_DATA_W-1:0] wdata;
  } cfg_req_t;

  typedef struct packed {
    logic                  valid;
    logic [CFG_DATA_W-1:0] rdata;
  } cfg_rsp_t;

  typedef struct packed {
    logic              valid;
    logic [RING_W-1:0] msg;
  } ring_slot_t;

  logic                rst_core_sync_n;
  logic                rst_core_stage_q;
  logic [N_SLICES-1:0] rst_slice_n;
  logic                rst_lease_n;
  logic [N_SLICES-1:0] rst_slice_channel_n;
  logic                rst_lease_channel_n;
  logic                rst_port_n;
  logic                rst_gateway_n;
  logic                rst_d2d_sync_n;
  logic                rst_d2d_stage_q;
  logic                rst_reg_sync_n;
  logic                rst_reg_stage_q;

  cfg_req_t cfg_issue;
  cfg_req_t cfg_stage_req [5];
  cfg_rsp_t cfg_stage_rsp [6];
  cfg_rsp_t lease_rsp;
  cfg_rsp_t slice_rsp [N_SLICES];

  ring_slot_t lease_slot;
  ring_slot_t slice_slot [N_SLICES];

  logic                  slice_ring_tx_valid [N_SLICES];
  logic [RING_W-1:0]     slice_ring_tx_msg [N_SLICES];
  logic                  slice_ring_tx_ready [N_SLICES];
  logic                  slice_ring_rx_valid [N_SLICES];
  logic [RING_W-1:0]     slice_ring_rx_msg [N_SLICES];
  logic                  slice_ring_rx_ready [N_SLICES];
  logic                  lease_ring_tx_valid;
  logic [RING_W-1:0]     lease_ring_tx_msg;
  logic                  lease_ring_tx_ready;
  logic                  lease_ring_rx_valid;
  logic [RING_W-1:0]     lease_ring_rx_msg;
  logic                  lease_ring_rx_ready;

  logic                  gw_tx_valid;
  logic [FLIT_W-1:0]     gw_tx_flit;
  logic                  gw_tx_ready;
  logic                  gw_rx_valid;
  logic [FLIT_W-1:0]     gw_rx_flit;
  logic                  gw_rx_ready;
  logic                  link_up_core;
  logic [2:0]            die_id;

  // reset synchronizers
  bpr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  bpr_reset_sync u_d2d_reset_sync (
    .clk       (clk_d2d),
    .rst_in_n  (rst_d2d_n),
    .test_mode (test_mode),
    .rst_out_n (rst_d2d_sync_n)
  );

  bpr_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // Core reset pipeline. These flops have no reset of their own and shift in
  // the synchronized value. The second stage is copied for each partition, for
  // the station and broadcast stage beside each partition, for the register
  // port and for the gateway, so that every copy can be placed near its loads.
  always_ff @(posedge clk_core) begin
    rst_core_stage_q <= rst_core_sync_n;
    rst_slice_n <= {N_SLICES{rst_core_stage_q}};
    rst_lease_n <= rst_core_stage_q;
    rst_slice_channel_n <= {N_SLICES{rst_core_stage_q}};
    rst_lease_channel_n <= rst_core_stage_q;
    rst_port_n <= rst_core_stage_q;
    rst_gateway_n <= rst_core_stage_q;
  end

  // Link and register port reset stages. As in the core, one plain flop after the
  // synchronizer is the only load of its output, so the reset's asynchronous
  // assertion reaches no other flop of the domain.
  always_ff @(posedge clk_d2d) begin
    rst_d2d_stage_q <= rst_d2d_sync_n;
  end

  always_ff @(posedge clk_reg) begin
    rst_reg_stage_q <= rst_reg_sync_n;
  end

  // register port
  bpr_reg_port u_reg_port (
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_stage_q),
    .clk_core      (clk_core),
    .rst_core_n    (rst_port_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_req_valid (cfg_issue.valid),
    .cfg_req_write (cfg_issue.write),
    .cfg_req_addr  (cfg_issue.addr),
    .cfg_req_wdata (cfg_issue.wdata),
    .cfg_rsp_valid (cfg_stage_rsp[0].valid),
    .cfg_rsp_rdata (cfg_stage_rsp[0].rdata),
    .link_up       (link_up_core),
    .die_id        (die_id)
  );

  // Broadcast and return stages, one per channel from east to west. Stage k
  // feeds slice 3-k, and stage 4 feeds the lease partition.
  assign cfg_stage_rsp[5] = '0;

  for (genvar k = 0; k < 5; k++) begin : gen_cfg
    cfg_req_t req_in;
    cfg_rsp_t part_rsp;
    logic     stage_rst_n;

    if (k == 0) begin : gen_from_port
      assign req_in = cfg_issue;
    end else begin : gen_from_stage
      assign req_in = cfg_stage_req[k-1];
    end

    if (k == 4) begin : gen_lease_rsp
      assign part_rsp = lease_rsp;
      assign stage_rst_n = rst_lease_channel_n;
    end else begin : gen_slice_rsp
      assign part_rsp = slice_rsp[3-k];
      assign stage_rst_n = rst_slice_channel_n[3-k];
    end

    bpr_cfg_stage u_cfg_stage (
      .clk_core       (clk_core),
      .rst_core_n     (stage_rst_n),
      .req_in_valid   (req_in.valid),
      .req_in_write   (req_in.write),
      .req_in_addr    (req_in.addr),
      .req_in_wdata   (req_in.wdata),
      .req_out_valid  (cfg_stage_req[k].valid),
      .req_out_write  (cfg_stage_req[k].write),
      .req_out_addr   (cfg_stage_req[k].addr),
      .req_out_wdata  (cfg_stage_req[k].wdata),
      .rsp_in_valid   (cfg_stage_rsp[k+1].valid),
      .rsp_in_rdata   (cfg_stage_rsp[k+1].rdata),
      .part_rsp_valid (part_rsp.valid),
      .part_rsp_rdata (part_rsp.rdata),
      .rsp_out_valid  (cfg_stage_rsp[k].valid),
      .rsp_out_rdata  (cfg_stage_rsp[k].rdata)
    );
  end

  // Ring stations. The order lease, slice 1, slice 3, slice 2, slice 0 keeps
  // every hop within two partitions.
  bpr_ring_station #(
    .STATION_ID (STATION_LEASE),
    .RX_DEPTH   (LEASE_RX_DEPTH)
  ) u_station_lease (
    .clk_core       (clk_core),
    .rst_core_n     (rst_lease_channel_n),
    .slot_in_valid  (slice_slot[0].valid),
    .slot_in_msg    (slice_slot[0].msg),
    .slot_out_valid (lease_slot.valid),
    .slot_out_msg   (lease_slot.msg),
    .ring_tx_valid  (lease_ring_tx_valid),
    .ring_tx_msg    (lease_ring_tx_msg),
    .ring_tx_ready  (lease_ring_tx_ready),
    .ring_rx_valid  (lease_ring_rx_valid),
    .ring_rx_msg    (lease_ring_rx_msg),
    .ring_rx_ready  (lease_ring_rx_ready)
  );

  bpr_ring_station #(
    .STATION_ID (3'd2),
    .RX_DEPTH   (SLICE_RX_DEPTH)
  ) u_station_slice1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_slice_channel_n[1]),
    .slot_in_valid  (lease_slot.valid),
    .slot_in_msg    (lease_slot.msg),
    .slot_out_valid (slice_slot[1].valid),
    .slot_out_msg   (slice_slot[1].msg),
    .ring_tx_valid  (slice_ring_tx_valid[1]),
    .ring_tx_msg    (slice_ring_tx_msg[1]),
    .ring_tx_ready  (slice_ring_tx_ready[1]),
    .ring_rx_valid  (slice_ring_rx_valid[1]),
    .ring_rx_msg    (slice_ring_rx_msg[1]),
    .ring_rx_ready  (slice_ring_rx_ready[1])
  );

  bpr_ring_station #(
    .STATION_ID (3'd4),
    .RX_DEPTH   (SLICE_RX_DEPTH)
  ) u_station_slice3 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_slice_channel_n[3]),
    .slot_in_valid  (slice_slot[1].valid),
    .slot_in_msg    (slice_slot[1].msg),
    .slot_out_valid (slice_slot[3].valid),
    .slot_out_msg   (slice_slot[3].msg),
    .ring_tx_valid  (slice_ring_tx_valid[3]),
    .ring_tx_msg    (slice_ring_tx_msg[3]),
    .ring_tx_ready  (slice_ring_tx_ready[3]),
    .ring_rx_valid  (slice_ring_rx_valid[3]),
    .ring_rx_msg    (slice_ring_rx_msg[3]),
    .ring_rx_ready  (slice_ring_rx_ready[3])
  );

  bpr_ring_station #(
    .STATION_ID (3'd3),
    .RX_DEPTH   (SLICE_RX_DEPTH)
  ) u_station_slice2 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_slice_channel_n[2]),
    .slot_in_valid  (slice_slot[3].valid),
    .slot_in_msg    (slice_slot[3].msg),
    .slot_out_valid (slice_slot[2].valid),
    .slot_out_msg   (slice_slot[2].msg),
    .ring_tx_valid  (slice_ring_tx_valid[2]),
    .ring_tx_msg    (slice_ring_tx_msg[2]),
    .ring_tx_ready  (slice_ring_tx_ready[2]),
    .ring_rx_valid  (slice_ring_rx_valid[2]),
    .ring_rx_msg    (slice_ring_rx_msg[2]),
    .ring_rx_ready  (slice_ring_rx_ready[2])
  );

  bpr_ring_station #(
    .STATION_ID (3'd1),
    .RX_DEPTH   (SLICE_RX_DEPTH)
  ) u_station_slice0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_slice_channel_n[0]),
    .slot_in_valid  (slice_slot[2].valid),
    .slot_in_msg    (slice_slot[2].msg),
    .slot_out_valid (slice_slot[0].valid),
    .slot_out_msg   (slice_slot[0].msg),
    .ring_tx_valid  (slice_ring_tx_valid[0]),
    .ring_tx_msg    (slice_ring_tx_msg[0]),
    .ring_tx_ready  (slice_ring_tx_ready[0]),
    .ring_rx_valid  (slice_ring_rx_valid[0]),
    .ring_rx_msg    (slice_ring_rx_msg[0]),
    .ring_rx_ready  (slice_ring_rx_ready[0])
  );

  // slices
  bpr_slice u_slice0 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_slice_n[0]),
    .slice_id      (2'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: SLICE_CHAINS]),
    .scan_out      (scan_out[0 +: SLICE_CHAINS]),
    .adm_req_valid (adm_req_valid[0]),
    .adm_req_ready (adm_req_ready[0]),
    .adm_req_data  (adm_req_data[0 +: ADM_W]),
    .adm_rsp_valid (adm_rsp_valid[0]),
    .adm_rsp_admit (adm_rsp_admit[0]),
    .adm_rsp_tag   (adm_rsp_tag[0 +: TAG_W]),
    .rel_valid     (rel_valid[0]),
    .rel_data      (rel_data[0 +: REL_W]),
    .ring_tx_valid (slice_ring_tx_valid[0]),
    .ring_tx_msg   (slice_ring_tx_msg[0]),
    .ring_tx_ready (slice_ring_tx_ready[0]),
    .ring_rx_valid (slice_ring_rx_valid[0]),
    .ring_rx_msg   (slice_ring_rx_msg[0]),
    .ring_rx_ready (slice_ring_rx_ready[0]),
    .cfg_req_valid (cfg_stage_req[3].valid),
    .cfg_req_write (cfg_stage_req[3].write),
    .cfg_req_addr  (cfg_stage_req[3].addr),
    .cfg_req_wdata (cfg_stage_req[3].wdata),
    .cfg_rsp_valid (slice_rsp[0].valid),
    .cfg_rsp_rdata (slice_rsp[0].rdata)
  );

  bpr_slice u_slice1 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_slice_n[1]),
    .slice_id      (2'd1),
    .scan_en       (scan_en),
    .scan_in       (scan_in[SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[SLICE_CHAINS +: SLICE_CHAINS]),
    .adm_req_valid (adm_req_valid[1]),
    .adm_req_ready (adm_req_ready[1]),
    .adm_req_data  (adm_req_data[ADM_W +: ADM_W]),
    .adm_rsp_valid (adm_rsp_valid[1]),
    .adm_rsp_admit (adm_rsp_admit[1]),
    .adm_rsp_tag   (adm_rsp_tag[TAG_W +: TAG_W]),
    .rel_valid     (rel_valid[1]),
    .rel_data      (rel_data[REL_W +: REL_W]),
    .ring_tx_valid (slice_ring_tx_valid[1]),
    .ring_tx_msg   (slice_ring_tx_msg[1]),
    .ring_tx_ready (slice_ring_tx_ready[1]),
    .ring_rx_valid (slice_ring_rx_valid[1]),
    .ring_rx_msg   (slice_ring_rx_msg[1]),
    .ring_rx_ready (slice_ring_rx_ready[1]),
    .cfg_req_valid (cfg_stage_req[2].valid),
    .cfg_req_write (cfg_stage_req[2].write),
    .cfg_req_addr  (cfg_stage_req[2].addr),
    .cfg_req_wdata (cfg_stage_req[2].wdata),
    .cfg_rsp_valid (slice_rsp[1].valid),
    .cfg_rsp_rdata (slice_rsp[1].rdata)
  );

  bpr_slice u_slice2 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_slice_n[2]),
    .slice_id      (2'd2),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .adm_req_valid (adm_req_valid[2]),
    .adm_req_ready (adm_req_ready[2]),
    .adm_req_data  (adm_req_data[2*ADM_W +: ADM_W]),
    .adm_rsp_valid (adm_rsp_valid[2]),
    .adm_rsp_admit (adm_rsp_admit[2]),
    .adm_rsp_tag   (adm_rsp_tag[2*TAG_W +: TAG_W]),
    .rel_valid     (rel_valid[2]),
    .rel_data      (rel_data[2*REL_W +: REL_W]),
    .ring_tx_valid (slice_ring_tx_valid[2]),
    .ring_tx_msg   (slice_ring_tx_msg[2]),
    .ring_tx_ready (slice_ring_tx_ready[2]),
    .ring_rx_valid (slice_ring_rx_valid[2]),
    .ring_rx_msg   (slice_ring_rx_msg[2]),
    .ring_rx_ready (slice_ring_rx_ready[2]),
    .cfg_req_valid (cfg_stage_req[1].valid),
    .cfg_req_write (cfg_stage_req[1].write),
    .cfg_req_addr  (cfg_stage_req[1].addr),
    .cfg_req_wdata (cfg_stage_req[1].wdata),
    .cfg_rsp_valid (slice_rsp[2].valid),
    .cfg_rsp_rdata (slice_rsp[2].rdata)
  );

  bpr_slice u_slice3 (
    .clk_core      (clk_core),
    .rst_core_n    (rst_slice_n[3]),
    .slice_id      (2'd3),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .adm_req_valid (adm_req_valid[3]),
    .adm_req_ready (adm_req_ready[3]),
    .adm_req_data  (adm_req_data[3*ADM_W +: ADM_W]),
    .adm_rsp_valid (adm_rsp_valid[3]),
    .adm_rsp_admit (adm_rsp_admit[3]),
    .adm_rsp_tag   (adm_rsp_tag[3*TAG_W +: TAG_W]),
    .rel_valid     (rel_valid[3]),
    .rel_data      (rel_data[3*REL_W +: REL_W]),
    .ring_tx_valid (slice_ring_tx_valid[3]),
    .ring_tx_msg   (slice_ring_tx_msg[3]),
    .ring_tx_ready (slice_ring_tx_ready[3]),
    .ring_rx_valid (slice_ring_rx_valid[3]),
    .ring_rx_msg   (slice_ring_rx_msg[3]),
    .ring_rx_ready (slice_ring_rx_ready[3]),
    .cfg_req_valid (cfg_stage_req[0].valid),
    .cfg_req_write (cfg_stage_req[0].write),
    .cfg_req_addr  (cfg_stage_req[0].addr),
    .cfg_req_wdata (cfg_stage_req[0].wdata),
    .cfg_rsp_valid (slice_rsp[3].valid),
    .cfg_rsp_rdata (slice_rsp[3].rdata)
  );

  // lease partition
  bpr_lease u_lease (
    .clk_core      (clk_core),
    .rst_core_n    (rst_lease_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LEASE_SCAN +: LEASE_CHAINS]),
    .scan_out      (scan_out[LEASE_SCAN +: LEASE_CHAINS]),
    .ring_tx_valid (lease_ring_tx_valid),
    .ring_tx_msg   (lease_ring_tx_msg),
    .ring_tx_ready (lease_ring_tx_ready),
    .ring_rx_valid (lease_ring_rx_valid),
    .ring_rx_msg   (lease_ring_rx_msg),
    .ring_rx_ready (lease_ring_rx_ready),
    .cfg_req_valid (cfg_stage_req[4].valid),
    .cfg_req_write (cfg_stage_req[4].write),
    .cfg_req_addr  (cfg_stage_req[4].addr),
    .cfg_req_wdata (cfg_stage_req[4].wdata),
    .cfg_rsp_valid (lease_rsp.valid),
    .cfg_rsp_rdata (lease_rsp.rdata),
    .gw_tx_valid   (gw_tx_valid),
    .gw_tx_flit    (gw_tx_flit),
    .gw_tx_ready   (gw_tx_ready),
    .gw_rx_valid   (gw_rx_valid),
    .gw_rx_flit    (gw_rx_flit),
    .gw_rx_ready   (gw_rx_ready),
    .die_id        (die_id)
  );

  // die-to-die gateway
  bpr_gateway u_gateway (
    .clk_core      (clk_core),
    .rst_core_n    (rst_gateway_n),
    .clk_d2d       (clk_d2d),
    .rst_d2d_n     (rst_d2d_stage_q),
    .scan_en       (scan_en),
    .gw_tx_valid   (gw_tx_valid),
    .gw_tx_flit    (gw_tx_flit),
    .gw_tx_ready   (gw_tx_ready),
    .gw_rx_valid   (gw_rx_valid),
    .gw_rx_flit    (gw_rx_flit),
    .gw_rx_ready   (gw_rx_ready),
    .link_up_core  (link_up_core),
    .d2d_tx_valid  (d2d_tx_valid),
    .d2d_tx_flit   (d2d_tx_flit),
    .d2d_tx_credit (d2d_tx_credit),
    .d2d_tx_ready  (d2d_tx_ready),
    .d2d_rx_valid  (d2d_rx_valid),
    .d2d_rx_flit   (d2d_rx_flit),
    .d2d_rx_credit (d2d_rx_credit),
    .d2d_rx_ready  (d2d_rx_ready)
  );

  // The top's own chains are stitched by the flow, which rewires these bits.
  assign scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
