// Admission port register and the admission's stages A1 to A5
module bpr_admit_input
  import bpr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               adm_req_valid,
  output logic               adm_req_ready,
  input  logic [ADM_W-1:0]   adm_req_data,
  input  logic               ready_next,

  output logic               a1_valid,
  output logic [BANK_ADDR_W-1:0] a1_addr,
  output logic [1:0]         a1_bank,
  output logic               a2_valid,
  output logic [QUEUE_W-1:0] a2_queue,
  output logic [POOL_W-1:0]  a2_pool,
  output logic               a3_valid,
  output logic [POOL_W-1:0]  a3_pool,
  output logic [1:0]         a3_bank,
  output logic               a4_valid,

  output logic               adm_rsp_valid,
  output logic [TAG_W-1:0]   adm_rsp_tag
);

  adm_req_t request;
  logic accepted;

  logic [QUEUE_W-1:0] a1_queue;

  logic [POOL_W-1:0] a1_pool;
  logic [TAG_W-1:0] a1_tag;
  logic [1:0] a2_bank;
  logic [TAG_W-1:0] a2_tag;
  logic [TAG_W-1:0] a3_tag;
  logic [TAG_W-1:0] a4_tag;

  assign request = adm_req_t'(adm_req_data);
  assign accepted = adm_req_valid & adm_req_ready;
  assign a1_addr = a1_queue[QUEUE_W-1:2];

  // ready is registered from next-state values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_req_ready <= 1'b0;
    end else begin
      adm_req_ready <= ready_next;
    end
  end

  // A1 port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_queue <= '0;
      a1_bank <= '0;
      a1_pool <= '0;
      a1_tag <= '0;
    end else begin
      a1_valid <= accepted;
      if (accepted) begin
        a1_queue <= request.queue;
        a1_bank <= bank_of(request.queue);
        a1_pool <= request.pool;
        a1_tag <= request.tag;
      end
    end
  end

  // A2 to A4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a2_queue <= '0;
      a2_bank <= '0;
      a2_pool <= '0;
      a2_tag <= '0;
      a3_valid <= 1'b0;
      a3_bank <= '0;
      a3_pool <= '0;
      a3_tag <= '0;
      a4_valid <= 1'b0;
      a4_tag <= '0;
    end else begin
      a2_valid <= a1_valid;
      a2_queue <= a1_queue;
      a2_bank <= a1_bank;
      a2_pool <= a1_pool;
      a2_tag <= a1_tag;
      a3_valid <= a2_valid;
      a3_bank <= a2_bank;
      a3_pool <= a2_pool;
      a3_tag <= a2_tag;
      a4_valid <= a3_valid;
      a4_tag <= a3_tag;
    end
  end

  // A5 response, tag zero when idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_rsp_valid <= 1'b0;
      adm_rsp_tag <= '0;
    end else begin
      adm_rsp_valid <= a4_valid;
      adm_rsp_tag <= a4_valid ? a4_tag : '0;
    end
  end

endmodule
