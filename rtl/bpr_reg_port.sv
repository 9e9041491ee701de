// Register port. The clk_reg side samples the four-phase handshake pins and
// answers with an acknowledge. The clk_core side issues one request at a time
// into the broadcast chain, answers the top's own targets itself and waits
// for the return chain otherwise. Address and write data cross as held data,
// qualified by the synchronized request.
module bpr_reg_port
  import bpr_pkg::*;
(
  input  logic                  clk_reg,
  input  logic                  rst_reg_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [CFG_ADDR_W-1:0] reg_addr,
  input  logic [CFG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [CFG_DATA_W-1:0] reg_rdata,

  output logic                  cfg_req_valid,
  output logic                  cfg_req_write,
  output logic [CFG_ADDR_W-1:0] cfg_req_addr,
  output logic [CFG_DATA_W-1:0] cfg_req_wdata,
  input  logic                  cfg_rsp_valid,
  input  logic [CFG_DATA_W-1:0] cfg_rsp_rdata,

  input  logic                  link_up,
  output logic [2:0]            die_id
);

  localparam logic [11:0] TOP_DIE_ID = 12'h000;
  localparam logic [11:0] TOP_LINK = 12'h001;

  logic                  req_q;
  logic                  write_q;
  logic [CFG_ADDR_W-1:0] addr_q;
  logic [CFG_DATA_W-1:0] wdata_q;
  logic                  ack_q;
  logic [CFG_DATA_W-1:0] rdata_q;
  logic                  done_sync;

  logic                  req_sync;
  logic                  reg_up_sync;
  logic                  issue;
  logic                  busy_q;
  logic                  stale_q;
  logic                  done_q;
  logic [CFG_DATA_W-1:0] rdata_core_q;
  logic                  response_valid;
  logic [CFG_DATA_W-1:0] response_rdata;
  logic                  accept;

  logic [3:0]            target;
  logic [11:0]           offset;
  logic                  local_hit;
  logic                  top_hit;
  logic                  local_valid_q;
  logic [CFG_DATA_W-1:0] local_rdata_q;
  logic [CFG_DATA_W-1:0] top_rdata;

  // clk_reg side
  always_ff @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      req_q <= reg_req;
      write_q <= reg_write;
      addr_q <= reg_addr;
      wdata_q <= reg_wdata;
      ack_q <= done_sync;
      if (done_sync && !ack_q) begin
        rdata_q <= rdata_core_q;
      end
    end
  end

  bpr_sync u_done_sync (
    .clk      (clk_reg),
    .rst_n    (rst_reg_n),
    .async_in (done_q),
    .sync_out (done_sync)
  );

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // clk_reg reset into clk_core
  bpr_sync u_reg_up_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_reg_n),
    .sync_out (reg_up_sync)
  );

  // The request's synchronizer keeps running through a core reset, because
  // done_q below must see the request fall while the core is in reset.
  bpr_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (req_q),
    .sync_out (req_sync)
  );

  // issue register
  assign issue = req_sync & reg_up_sync & !busy_q & !done_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_req_valid <= 1'b0;
      cfg_req_write <= 1'b0;
      cfg_req_addr <= '0;
      cfg_req_wdata <= '0;
    end else begin
      cfg_req_valid <= issue;
      if (issue) begin
        cfg_req_write <= write_q;
        cfg_req_addr <= addr_q;
        cfg_req_wdata <= wdata_q;
      end
    end
  end

  // top registers and unused targets
  assign target = cfg_req_addr[15:12];
  assign offset = cfg_req_addr[11:0];
  assign local_hit = cfg_req_valid & (target >= CFG_TARGET_TOP);
  assign top_hit = cfg_req_valid & (target == CFG_TARGET_TOP);

  always_comb begin
    top_rdata = '0;
    if (top_hit && !cfg_req_write && offset == TOP_DIE_ID) begin
      top_rdata[2:0] = die_id;
    end
    if (top_hit && !cfg_req_write && offset == TOP_LINK) begin
      top_rdata[0] = link_up;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      die_id <= '0;
      local_valid_q <= 1'b0;
      local_rdata_q <= '0;
    end else begin
      local_valid_q <= local_hit;
      local_rdata_q <= top_rdata;
      if (top_hit && cfg_req_write && offset == TOP_DIE_ID) begin
        die_id <= cfg_req_wdata[2:0];
      end
    end
  end

  // completion
  assign response_valid = cfg_rsp_valid | local_valid_q;
  assign response_rdata = cfg_rsp_rdata | local_rdata_q;

  // A request still in flight when clk_reg is reset is finished but not
  // acknowledged, so a new request after that reset never sees the old data.
  assign accept = response_valid & busy_q & !stale_q & reg_up_sync;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy_q <= 1'b0;
      stale_q <= 1'b0;
    end else begin
      if (issue) begin
        busy_q <= 1'b1;
      end else if (response_valid) begin
        busy_q <= 1'b0;
      end

      if (response_valid) begin
        stale_q <= 1'b0;
      end else if (busy_q && !reg_up_sync) begin
        stale_q <= 1'b1;
      end
    end
  end

  // A core reset leaves done_q and its data alone. The clk_reg side may
  // already be acknowledging that access, so it must neither lose its data
  // nor be issued again. An access not yet answered is issued again after the
  // reset, and done_q falls with the request as usual, in reset or not.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && accept) begin
      done_q <= 1'b1;
      rdata_core_q <= response_rdata;
    end else if (!req_sync) begin
      done_q <= 1'b0;
    end
  end

endmodule
