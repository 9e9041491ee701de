// Four-state check that no control output of bpr_top is unknown once the resets have acted
module bpr_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bpr_pkg::*;

  localparam int RESET_EDGES = 8;
  localparam int SWEEP_CYCLES = 300;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int TRANSFERS = 4;

  logic                      clk_core = 1'b0;
  logic                      clk_d2d = 1'b0;
  logic                      clk_reg = 1'b0;
  logic                      rst_core_n;
  logic                      rst_d2d_n;
  logic                      rst_reg_n;

  logic [N_SLICES-1:0]       adm_req_valid = '0;
  logic [N_SLICES-1:0]       adm_req_ready;
  logic [N_SLICES*ADM_W-1:0] adm_req_data = '0;
  logic [N_SLICES-1:0]       adm_rsp_valid;
  logic [N_SLICES-1:0]       adm_rsp_admit;
  logic [N_SLICES*TAG_W-1:0] adm_rsp_tag;
  logic [N_SLICES-1:0]       rel_valid = '0;
  logic [N_SLICES*REL_W-1:0] rel_data = '0;

  logic                      d2d_tx_valid;
  logic [FLIT_W-1:0]         d2d_tx_flit;
  logic                      d2d_tx_credit = 1'b0;
  logic                      d2d_tx_ready = 1'b0;
  logic                      d2d_rx_valid = 1'b0;
  logic [FLIT_W-1:0]         d2d_rx_flit = '0;
  logic                      d2d_rx_credit;
  logic                      d2d_rx_ready;

  logic                      reg_req = 1'b0;
  logic                      reg_write = 1'b0;
  logic [CFG_ADDR_W-1:0]     reg_addr = '0;
  logic [CFG_DATA_W-1:0]     reg_wdata = '0;
  logic                      reg_ack;
  logic [CFG_DATA_W-1:0]     reg_rdata;

  logic [N_SCAN-1:0]         scan_out;

  bpr_top u_top (
    .clk_core      (clk_core),
    .clk_d2d       (clk_d2d),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_d2d_n     (rst_d2d_n),
    .rst_reg_n     (rst_reg_n),
    .adm_req_valid (adm_req_valid),
    .adm_req_ready (adm_req_ready),
    .adm_req_data  (adm_req_data),
    .adm_rsp_valid (adm_rsp_valid),
    .adm_rsp_admit (adm_rsp_admit),
    .adm_rsp_tag   (adm_rsp_tag),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .d2d_tx_valid  (d2d_tx_valid),
    .d2d_tx_flit   (d2d_tx_flit),
    .d2d_tx_credit (d2d_tx_credit),
    .d2d_tx_ready  (d2d_tx_ready),
    .d2d_rx_valid  (d2d_rx_valid),
    .d2d_rx_flit   (d2d_rx_flit),
    .d2d_rx_credit (d2d_rx_credit),
    .d2d_rx_ready  (d2d_rx_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.5555 clk_core = ~clk_core;
  always #0.5 clk_d2d = ~clk_d2d;
  always #5.0 clk_reg = ~clk_reg;

  // Sampling
  // Each domain's outputs are checked at every rising edge of its clock from the
  // time the resets have been asserted for RESET_EDGES edges of the slowest clock.
  logic armed = 1'b0;
  int   samples = 0;
  int   unknowns = 0;

  // A one-bit output is widened with known zeros, so only its own bit can be unknown.
  task automatic sample(input string name, input logic [N_SLICES-1:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("xcheck: %s is unknown (%b) at %t", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (armed) begin
      sample("adm_req_ready", adm_req_ready);
      sample("adm_rsp_valid", adm_rsp_valid);
    end
  end

  always @(posedge clk_d2d) begin
    if (armed) begin
      sample("d2d_tx_valid", d2d_tx_valid);
      sample("d2d_rx_credit", d2d_rx_credit);
      sample("d2d_rx_ready", d2d_rx_ready);
    end
  end

  always @(posedge clk_reg) begin
    if (armed) begin
      sample("reg_ack", reg_ack);
    end
  end

  // Traffic counts
  int responses = 0;
  int tx_flits = 0;

  always @(posedge clk_core) begin
    if (armed && !$isunknown(adm_rsp_valid)) begin
      responses += $countones(adm_rsp_valid);
    end
  end

  always @(posedge clk_d2d) begin
    if (armed && d2d_tx_valid === 1'b1) begin
      tx_flits++;
    end
  end

  // Transfers
  task automatic admit(input int slice, input int index);
    int waited;
    @(negedge clk_core);
    adm_req_valid[slice] = 1'b1;
    adm_req_data[slice*ADM_W +: ADM_W] = {26'(index + 16 * slice), 5'(index), 9'(index * 4 + slice)};
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "xcheck: slice %0d never accepted an admission", slice);
      end
    end while (adm_req_ready[slice] !== 1'b1);
    @(negedge clk_core);
    adm_req_valid[slice] = 1'b0;
  endtask

  task automatic release_cells(input int slice, input int index);
    @(negedge clk_core);
    rel_valid[slice] = 1'b1;
    rel_data[slice*REL_W +: REL_W] = {2'd0, 5'(index), 9'(index * 4 + slice)};
    @(negedge clk_core);
    rel_valid[slice] = 1'b0;
  endtask

  task automatic access(input logic write, input logic [CFG_ADDR_W-1:0] addr, input logic [CFG_DATA_W-1:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "xcheck: no acknowledge for address %h", addr);
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
    end
  endtask

  task automatic link_traffic();
    int waited;
    waited = 0;
    while (d2d_rx_ready !== 1'b1) begin
      @(posedge clk_d2d);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        $fatal(1, "xcheck: the link never came up");
      end
    end
    for (int credit = 0; credit < 8; credit++) begin
      @(negedge clk_d2d);
      d2d_tx_credit = 1'b1;
      @(negedge clk_d2d);
      d2d_tx_credit = 1'b0;
    end

    // Free-space reports of die 5 for pools 1 and 2
    for (int pool = 1; pool <= 2; pool++) begin
      @(negedge clk_d2d);
      d2d_rx_valid = 1'b1;
      d2d_rx_flit = '0;
      d2d_rx_flit[63:60] = 4'h1;
      d2d_rx_flit[59:57] = 3'd5;
      d2d_rx_flit[56:52] = 5'(pool);
      d2d_rx_flit[17:0] = 18'(100 * pool);
      @(negedge clk_d2d);
      d2d_rx_valid = 1'b0;
    end
  endtask

  // The design's own assertions stay off until the resets have acted, because the core
  // reset pipeline flops have no reset and are unknown for their first two edges.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $assertoff;
    rst_core_n = 1'b0;
    rst_d2d_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk_reg);
    $asserton;
    armed = 1'b1;
    repeat (2) @(posedge clk_reg);

    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_d2d_n = 1'b1;
    rst_reg_n = 1'b1;
    d2d_tx_ready = 1'b1;
    repeat (SWEEP_CYCLES) @(posedge clk_core);

    fork
      for (int slice = 0; slice < N_SLICES; slice++) begin
        for (int index = 0; index < TRANSFERS; index++) begin
          admit(slice, index);
          release_cells(slice, index);
        end
      end
      begin
        access(1'b1, 16'h5000, 32'd3);
        access(1'b0, 16'h5000, 32'd0);
        access(1'b0, 16'h0C00, 32'd0);
        access(1'b0, 16'h4800, 32'd0);
      end
      link_traffic();
    join

    // Let responses and link reports drain, then two more lease report periods
    repeat (200) @(posedge clk_core);

    if (responses != N_SLICES * TRANSFERS) begin
      $error("xcheck: %0d admission responses for %0d requests", responses, N_SLICES * TRANSFERS);
    end
    if (tx_flits == 0) begin
      $error("xcheck: the link sent no flit");
    end
    if (unknowns != 0) begin
      $error("xcheck: %0d of %0d samples unknown", unknowns, samples);
    end else begin
      $display("xcheck: PASS, %0d samples, none unknown, %0d responses, %0d link flits sent",
               samples, responses, tx_flits);
    end
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "xcheck: the run did not finish");
  end

endmodule
