// Register broadcast stage and read return stage of one channel
module bpr_cfg_stage
  import bpr_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  req_in_valid,
  input  logic                  req_in_write,
  input  logic [CFG_ADDR_W-1:0] req_in_addr,
  input  logic [CFG_DATA_W-1:0] req_in_wdata,
  output logic                  req_out_valid,
  output logic                  req_out_write,
  output logic [CFG_ADDR_W-1:0] req_out_addr,
  output logic [CFG_DATA_W-1:0] req_out_wdata,

  input  logic                  rsp_in_valid,
  input  logic [CFG_DATA_W-1:0] rsp_in_rdata,
  input  logic                  part_rsp_valid,
  input  logic [CFG_DATA_W-1:0] part_rsp_rdata,
  output logic                  rsp_out_valid,
  output logic [CFG_DATA_W-1:0] rsp_out_rdata
);

  // Unaddressed partitions hold their response at zero, so the return
  // chain merges with a plain OR.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      req_out_valid <= 1'b0;
      req_out_write <= 1'b0;
      req_out_addr <= '0;
      req_out_wdata <= '0;
      rsp_out_valid <= 1'b0;
      rsp_out_rdata <= '0;
    end else begin
      req_out_valid <= req_in_valid;
      req_out_write <= req_in_write;
      req_out_addr <= req_in_addr;
      req_out_wdata <= req_in_wdata;
      rsp_out_valid <= rsp_in_valid | part_rsp_valid;
      rsp_out_rdata <= rsp_in_rdata | part_rsp_rdata;
    end
  end

endmodule
