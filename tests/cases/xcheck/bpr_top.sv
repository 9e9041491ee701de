// Stand-in for bpr_top whose d2d_rx_credit flop has no reset, so it stays unknown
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

  assign adm_rsp_admit = '0;
  assign adm_rsp_tag = '0;
  assign d2d_tx_flit = '0;
  assign reg_rdata = '0;
  assign scan_out = '0;

  // Admission port answers each accepted request a cycle later
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      adm_req_ready <= '0;
      adm_rsp_valid <= '0;
    end else begin
      adm_req_ready <= '1;
      adm_rsp_valid <= adm_req_valid & adm_req_ready;
    end
  end

  // Link sends one flit per credit
  always_ff @(posedge clk_d2d) begin
    if (!rst_d2d_n) begin
      d2d_rx_ready <= 1'b0;
      d2d_tx_valid <= 1'b0;
    end else begin
      d2d_rx_ready <= 1'b1;
      d2d_tx_valid <= d2d_tx_credit;
    end
  end

  always_ff @(posedge clk_d2d) begin
    d2d_rx_credit <= d2d_rx_credit ^ d2d_rx_valid;
  end

  // Register port acknowledges each request
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

endmodule
