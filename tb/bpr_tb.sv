`timescale 1ns/1ps

// Self-checking top-level testbench of Runner-BPR
module bpr_tb;
  import bpr_pkg::*;

  localparam int SLICES = N_SLICES;
  localparam int LATENCY = 5;
  localparam int LINK_CREDITS = 64;
  localparam int OCC_MAX = 65535;
  localparam int DROP_MAX = (1 << DROP_W) - 1;
  localparam int HELD_ORDER_SIZE = 4096;
  localparam int REG_TIMEOUT = 600;
  localparam int SWEEP_CYCLES = 256;
  localparam int REPORT_ROUND = N_POOLS * 32;
  localparam int WINDOW_CYCLES = 1500;
  // Above any pool's own level, which is at most 64 x 512 cells, and below the
  // 7 x (2^18 - 1) that seven peers can report for one pool.
  localparam int IDLE_RESERVE = 1000000;
  // well above any drop count the runs reach
  localparam int WRITTEN_DROPS = 1000000;
  localparam real WATCHDOG_NS = 60000.0;

  // register map
  localparam int LEASE_BASE = 'h4000;
  localparam int TOP_BASE = 'h5000;
  localparam int LEASE_LOW = LEASE_BASE + 'h800;
  localparam int LEASE_HIGH = LEASE_BASE + 'h801;
  localparam int LEASE_FREE_LOW = LEASE_BASE + 'h802;
  localparam int LEASE_RESERVE = LEASE_BASE + 'h803;
  localparam int LEASE_TIMEOUT = LEASE_BASE + 'h804;
  localparam int LEASE_FREE_COUNT = LEASE_BASE + 'h810;
  localparam int LEASE_ERRORS = LEASE_BASE + 'h811;
  localparam int LEASE_HELD = LEASE_BASE + 'h812;
  localparam int SLICE_STATUS = 'hC00;
  localparam int SLICE_BUFFERED = 'hC01;
  localparam int SLICE_ADMITTED = 'hC02;
  localparam int SLICE_DROPPED = 'hC03;
  localparam int SLICE_ERRORS = 'hC04;
  localparam int LEDGER_BASE = 'h400;

  // traffic patterns
  localparam int REQUEST_IDLE = 0;
  localparam int REQUEST_UNIFORM = 1;
  localparam int REQUEST_CLASS = 2;
  localparam int REQUEST_LIST = 3;
  localparam int RELEASE_IDLE = 0;
  localparam int RELEASE_OLDEST = 1;
  localparam int RELEASE_LIST = 2;
  localparam int RELEASE_ALL = 3;
  localparam int PEER_IDLE = 0;
  localparam int PEER_PERIODIC = 1;
  localparam int CONSUME_FAST = 0;
  localparam int CONSUME_STALL = 1;
  localparam int CONSUME_SLOW = 2;

  // run control
  string test_name = "workload";
  string chain [$];
  string running_test = "";
  int unsigned run_seed = 1;
  int unsigned seed = 1;
  real core_period = 1.111;
  real d2d_period = 1.0;
  real reg_period = 10.0;
  bit judge = 1'b0;
  bit run_over = 1'b0;
  int error_count = 0;
  int mismatch_count = 0;
  int fail_countdown = 40;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Clocks, with unrelated phases. Each test of a chain stops them and
  // starts them again from its own origin, so that it meets the same phases
  // between the three domains as when it runs alone.
  logic clk_core = 1'b0;
  logic clk_d2d = 1'b0;
  logic clk_reg = 1'b0;
  bit clocks_on = 1'b1;
  real test_origin = 0.0;
  real watchdog_ns = WATCHDOG_NS;

  initial forever begin
    real high_ns;
    wait (clocks_on);
    #0.311;
    high_ns = $floor(core_period * 500.0 + 0.5) / 1000.0;
    while (clocks_on) begin
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
      #(core_period - high_ns);
    end
  end

  initial forever begin
    wait (clocks_on);
    #0.173;
    while (clocks_on) begin
      clk_d2d = 1'b1;
      #(d2d_period / 2.0);
      clk_d2d = 1'b0;
      #(d2d_period / 2.0);
    end
  end

  initial forever begin
    wait (clocks_on);
    #2.917;
    while (clocks_on) begin
      clk_reg = 1'b1;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // stimulus
  logic rst_core_n = 1'b1;
  logic rst_d2d_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic [SLICES-1:0] adm_req_valid = '0;
  logic [SLICES*ADM_W-1:0] adm_req_data = '0;
  logic [SLICES-1:0] rel_valid = '0;
  logic [SLICES*REL_W-1:0] rel_data = '0;
  logic d2d_tx_credit = 1'b0;
  logic d2d_tx_ready = 1'b0;
  logic d2d_rx_valid = 1'b0;
  logic [FLIT_W-1:0] d2d_rx_flit = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [CFG_ADDR_W-1:0] reg_addr = '0;
  logic [CFG_DATA_W-1:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [N_SCAN-1:0] scan_in = '0;

  // design outputs
  wire [SLICES-1:0] dut_adm_req_ready;
  wire [SLICES-1:0] dut_adm_rsp_valid;
  wire [SLICES-1:0] dut_adm_rsp_admit;
  wire [SLICES*TAG_W-1:0] dut_adm_rsp_tag;
  wire dut_d2d_tx_valid;
  wire [FLIT_W-1:0] dut_d2d_tx_flit;
  wire dut_d2d_rx_credit;
  wire dut_d2d_rx_ready;
  wire dut_reg_ack;
  wire [CFG_DATA_W-1:0] dut_reg_rdata;
  wire [N_SCAN-1:0] dut_scan_out;

  // model outputs
  wire [SLICES-1:0] model_adm_req_ready;
  wire [SLICES-1:0] model_adm_rsp_valid;
  wire [SLICES-1:0] model_adm_rsp_admit;
  wire [SLICES*TAG_W-1:0] model_adm_rsp_tag;
  wire model_d2d_tx_valid;
  wire [FLIT_W-1:0] model_d2d_tx_flit;
  wire model_d2d_rx_credit;
  wire model_d2d_rx_ready;
  wire model_reg_ack;
  wire [CFG_DATA_W-1:0] model_reg_rdata;
  wire [N_SCAN-1:0] model_scan_out;

  bpr_top dut (
    .clk_core      (clk_core),
    .clk_d2d       (clk_d2d),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_d2d_n     (rst_d2d_n),
    .rst_reg_n     (rst_reg_n),
    .adm_req_valid (adm_req_valid),
    .adm_req_ready (dut_adm_req_ready),
    .adm_req_data  (adm_req_data),
    .adm_rsp_valid (dut_adm_rsp_valid),
    .adm_rsp_admit (dut_adm_rsp_admit),
    .adm_rsp_tag   (dut_adm_rsp_tag),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .d2d_tx_valid  (dut_d2d_tx_valid),
    .d2d_tx_flit   (dut_d2d_tx_flit),
    .d2d_tx_credit (d2d_tx_credit),
    .d2d_tx_ready  (d2d_tx_ready),
    .d2d_rx_valid  (d2d_rx_valid),
    .d2d_rx_flit   (d2d_rx_flit),
    .d2d_rx_credit (dut_d2d_rx_credit),
    .d2d_rx_ready  (dut_d2d_rx_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (dut_reg_ack),
    .reg_rdata     (dut_reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (dut_scan_out)
  );

  bpr_model model (
    .clk_core      (clk_core),
    .clk_d2d       (clk_d2d),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_d2d_n     (rst_d2d_n),
    .rst_reg_n     (rst_reg_n),
    .adm_req_valid (adm_req_valid),
    .adm_req_ready (model_adm_req_ready),
    .adm_req_data  (adm_req_data),
    .adm_rsp_valid (model_adm_rsp_valid),
    .adm_rsp_admit (model_adm_rsp_admit),
    .adm_rsp_tag   (model_adm_rsp_tag),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .d2d_tx_valid  (model_d2d_tx_valid),
    .d2d_tx_flit   (model_d2d_tx_flit),
    .d2d_tx_credit (d2d_tx_credit),
    .d2d_tx_ready  (d2d_tx_ready),
    .d2d_rx_valid  (d2d_rx_valid),
    .d2d_rx_flit   (d2d_rx_flit),
    .d2d_rx_credit (model_d2d_rx_credit),
    .d2d_rx_ready  (model_d2d_rx_ready),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (model_reg_ack),
    .reg_rdata     (model_reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out)
  );

  // -------------------------------------------------------------------------
  // Output sampling and comparison

  // Outputs are sampled and inputs are changed in the middle of each cycle
  // of their own clock, so that nothing races with the edge that samples them.
  logic [SLICES-1:0] seen_ready;
  logic [SLICES-1:0] seen_rsp_valid;
  logic [SLICES-1:0] seen_rsp_admit;
  logic [SLICES*TAG_W-1:0] seen_rsp_tag;
  logic seen_tx_valid;
  logic [FLIT_W-1:0] seen_tx_flit;
  logic seen_rx_credit;
  logic seen_rx_ready;
  logic seen_reg_ack;
  logic [CFG_DATA_W-1:0] seen_reg_rdata;

  // cycles of the current test, and of the whole run
  longint core_cycle;
  longint d2d_cycle;
  longint reg_cycle;
  longint run_cycles = 0;

  // inputs for the next cycle, computed at the rising edge
  logic [SLICES-1:0] next_adm_valid;
  logic [SLICES*ADM_W-1:0] next_adm_data;
  logic [SLICES-1:0] next_release_valid;
  logic [SLICES*REL_W-1:0] next_release_data;
  logic next_tx_ready;
  logic next_tx_credit;
  logic next_rx_valid;
  logic [FLIT_W-1:0] next_rx_flit;

  function automatic void init_port_state();
    seen_ready = '0;
    seen_rsp_valid = '0;
    seen_rsp_admit = '0;
    seen_rsp_tag = '0;
    seen_tx_valid = 1'b0;
    seen_tx_flit = '0;
    seen_rx_credit = 1'b0;
    seen_rx_ready = 1'b0;
    seen_reg_ack = 1'b0;
    seen_reg_rdata = '0;
    core_cycle = 0;
    d2d_cycle = 0;
    reg_cycle = 0;
    next_adm_valid = '0;
    next_adm_data = '0;
    next_release_valid = '0;
    next_release_data = '0;
    next_tx_ready = 1'b0;
    next_tx_credit = 1'b0;
    next_rx_valid = 1'b0;
    next_rx_flit = '0;
    adm_req_valid = '0;
    adm_req_data = '0;
    rel_valid = '0;
    rel_data = '0;
    d2d_tx_credit = 1'b0;
    d2d_tx_ready = 1'b0;
    d2d_rx_valid = 1'b0;
    d2d_rx_flit = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endfunction

  // first mismatch of each port
  bit port_reported [string];

  function automatic void compare_port(input string domain, input longint cycle, input string name,
                                       input logic [159:0] dut_value, input logic [159:0] model_value);
    if (dut_value !== model_value) begin
      mismatch_count++;
      if (!port_reported.exists(name)) begin
        port_reported[name] = 1'b1;
        $display("MISMATCH at %0.3f ns (%s cycle %0d): %s dut %0h model %0h",
                 $realtime, domain, cycle, name, dut_value, model_value);
      end
    end
    if ($isunknown(dut_value))
      fail($sformatf("%s is unknown after reset (%0h)", name, dut_value));
  endfunction

  always @(negedge clk_core) begin
    seen_ready = dut_adm_req_ready;
    seen_rsp_valid = dut_adm_rsp_valid;
    seen_rsp_admit = dut_adm_rsp_admit;
    seen_rsp_tag = dut_adm_rsp_tag;
    if (judge) begin
      compare_port("clk_core", core_cycle, "adm_req_ready", 160'(dut_adm_req_ready), 160'(model_adm_req_ready));
      compare_port("clk_core", core_cycle, "adm_rsp_valid", 160'(dut_adm_rsp_valid), 160'(model_adm_rsp_valid));
      compare_port("clk_core", core_cycle, "adm_rsp_admit", 160'(dut_adm_rsp_admit), 160'(model_adm_rsp_admit));
      compare_port("clk_core", core_cycle, "adm_rsp_tag", 160'(dut_adm_rsp_tag), 160'(model_adm_rsp_tag));
    end
    adm_req_valid = next_adm_valid;
    adm_req_data = next_adm_data;
    rel_valid = next_release_valid;
    rel_data = next_release_data;
    if ((error_count > 0 || mismatch_count > 0) && !run_over) begin
      if (fail_countdown == 0)
        end_run();
      fail_countdown--;
    end
  end

  always @(negedge clk_d2d) begin
    seen_tx_valid = dut_d2d_tx_valid;
    seen_tx_flit = dut_d2d_tx_flit;
    seen_rx_credit = dut_d2d_rx_credit;
    seen_rx_ready = dut_d2d_rx_ready;
    if (judge) begin
      compare_port("clk_d2d", d2d_cycle, "d2d_tx_valid", 160'(dut_d2d_tx_valid), 160'(model_d2d_tx_valid));
      compare_port("clk_d2d", d2d_cycle, "d2d_tx_flit", 160'(dut_d2d_tx_flit), 160'(model_d2d_tx_flit));
      compare_port("clk_d2d", d2d_cycle, "d2d_rx_credit", 160'(dut_d2d_rx_credit), 160'(model_d2d_rx_credit));
      compare_port("clk_d2d", d2d_cycle, "d2d_rx_ready", 160'(dut_d2d_rx_ready), 160'(model_d2d_rx_ready));
    end
    d2d_tx_ready = next_tx_ready;
    d2d_tx_credit = next_tx_credit;
    d2d_rx_valid = next_rx_valid;
    d2d_rx_flit = next_rx_flit;
  end

  always @(negedge clk_reg) begin
    seen_reg_ack = dut_reg_ack;
    seen_reg_rdata = dut_reg_rdata;
    if (judge) begin
      compare_port("clk_reg", reg_cycle, "reg_ack", 160'(dut_reg_ack), 160'(model_reg_ack));
      compare_port("clk_reg", reg_cycle, "reg_rdata", 160'(dut_reg_rdata), 160'(model_reg_rdata));
    end
  end

  // -------------------------------------------------------------------------
  // Core domain state

  int core_low_edges;
  int core_high_edges;
  bit core_window;

  // admission generator
  int request_pattern [SLICES];
  int request_load [SLICES];
  int request_class;
  int list_queue [SLICES][N_QUEUES];
  int list_length [SLICES];
  int list_position [SLICES];
  bit list_random [SLICES];
  int bogus_pool_percent;
  int traffic_pools;
  int single_pool [SLICES];
  bit reserved [SLICES][N_QUEUES];

  // request on the port
  bit drive_valid [SLICES];
  logic [ADM_W-1:0] drive_data [SLICES];
  int offered_queue [SLICES];
  int offered_pool [SLICES];
  int offered_tag [SLICES];
  bit offered_directed [SLICES];
  int tag_next [SLICES];
  bit was_accepted [SLICES];

  // directed requests from the test sequence
  bit directed_pending [SLICES];
  int directed_queue [SLICES];
  int directed_pool [SLICES];
  bit directed_done [SLICES];
  bit directed_admit [SLICES];
  bit directed_release_pending [SLICES];
  int directed_release_queue [SLICES];
  int directed_release_pool [SLICES];
  int directed_release_count [SLICES];
  bit directed_release_held [SLICES];
  int directed_release_times [SLICES];
  bit release_after_reset;
  int after_reset_queue [SLICES];

  // accepted admissions waiting for their response
  longint pending_cycle [SLICES][16];
  int pending_tag [SLICES][16];
  int pending_queue [SLICES][16];
  int pending_pool [SLICES][16];
  bit pending_directed [SLICES][16];
  bit pending_volatile [SLICES][16];
  int pending_head [SLICES];
  int pending_count [SLICES];

  // sampled releases, applied in acceptance order
  longint released_cycle [SLICES][16];
  int released_queue [SLICES][16];
  int released_pool [SLICES][16];
  int released_count [SLICES][16];
  int released_head [SLICES];
  int released_entries [SLICES];

  // traffic manager, holding admitted cells until they are released
  int release_pattern [SLICES];
  int release_depth [SLICES];
  int release_multi_percent;
  int release_list [SLICES][64];
  int release_list_length [SLICES];
  int release_list_position [SLICES];
  int held [SLICES][N_QUEUES];
  int held_pool [SLICES][N_QUEUES];
  int skip [SLICES][N_QUEUES];
  int held_order [SLICES][HELD_ORDER_SIZE];
  int held_order_head [SLICES];
  int held_order_entries [SLICES];
  int held_cells [SLICES];
  bit drive_release_valid [SLICES];
  logic [REL_W-1:0] drive_release_data [SLICES];

  // expected records, pool counters and status counters
  int expected_occupancy [SLICES][N_QUEUES];
  int expected_peak [SLICES][N_QUEUES];
  int expected_drops [SLICES][N_QUEUES];
  int expected_shift [SLICES][N_QUEUES];
  int expected_used [SLICES][32];
  int unsigned expected_admitted [SLICES];
  int unsigned expected_dropped [SLICES];

  // statistics
  bit window_open;
  longint window_accepted;
  longint window_releases;
  longint window_cycles;
  int max_latency;
  longint admits_seen;
  int ready_low_cycles [SLICES];

  // admissions held against the model's block counts, in the lease cases
  bit limit_watch_on;

  // coalescing-buffer predictor for the stall pattern
  bit predict_enable [SLICES];
  bit predicted_valid [SLICES];
  bit predicted_ready [SLICES];
  int buffer_queue [SLICES][16];
  int buffer_entries [SLICES];
  int buffer_peak [SLICES];
  bit accepted_history [SLICES][8];
  int accepted_queue_history [SLICES][8];
  bit release_history [SLICES][8];
  int release_queue_history [SLICES][8];

  function automatic int bank_index(input int queue);
    return (queue & 3) ^ ((queue >> 2) & 3) ^ ((queue >> 4) & 3) ^ ((queue >> 6) & 3) ^ ((queue >> 8) & 1);
  endfunction

  function automatic int min_int(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint max_longint(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic void clear_slice_state(input int s);
    pending_head[s] = 0;
    pending_count[s] = 0;
    released_head[s] = 0;
    released_entries[s] = 0;
    held_order_head[s] = 0;
    held_order_entries[s] = 0;
    held_cells[s] = 0;
    expected_admitted[s] = 0;
    expected_dropped[s] = 0;
    predict_enable[s] = 1'b0;
    predicted_valid[s] = 1'b0;
    buffer_entries[s] = 0;
    for (int q = 0; q < N_QUEUES; q++) begin
      held[s][q] = 0;
      held_pool[s][q] = 0;
      skip[s][q] = 0;
      expected_occupancy[s][q] = 0;
      expected_peak[s][q] = 0;
      expected_drops[s][q] = 0;
      expected_shift[s][q] = 0;
    end
    for (int p = 0; p < 32; p++)
      expected_used[s][p] = 0;
    for (int i = 0; i < 8; i++) begin
      accepted_history[s][i] = 1'b0;
      accepted_queue_history[s][i] = 0;
      release_history[s][i] = 1'b0;
      release_queue_history[s][i] = 0;
    end
  endfunction

  function automatic void init_core_state();
    core_low_edges = 0;
    core_high_edges = 0;
    core_window = 1'b1;
    request_class = 0;
    bogus_pool_percent = 0;
    traffic_pools = N_POOLS;
    release_after_reset = 1'b0;
    release_multi_percent = 10;
    window_open = 1'b0;
    window_accepted = 0;
    window_releases = 0;
    window_cycles = 0;
    max_latency = 0;
    admits_seen = 0;
    for (int s = 0; s < SLICES; s++) begin
      request_pattern[s] = REQUEST_IDLE;
      request_load[s] = 0;
      single_pool[s] = -1;
      list_length[s] = 0;
      list_position[s] = 0;
      list_random[s] = 1'b0;
      drive_valid[s] = 1'b0;
      drive_data[s] = '0;
      offered_queue[s] = 0;
      offered_pool[s] = 0;
      offered_tag[s] = 0;
      offered_directed[s] = 1'b0;
      tag_next[s] = 0;
      was_accepted[s] = 1'b0;
      directed_pending[s] = 1'b0;
      directed_queue[s] = 0;
      directed_pool[s] = 0;
      directed_done[s] = 1'b0;
      directed_admit[s] = 1'b0;
      directed_release_pending[s] = 1'b0;
      directed_release_queue[s] = 0;
      directed_release_pool[s] = 0;
      directed_release_count[s] = 1;
      directed_release_held[s] = 1'b0;
      directed_release_times[s] = 1;
      after_reset_queue[s] = 0;
      release_pattern[s] = RELEASE_IDLE;
      release_depth[s] = 0;
      release_list_length[s] = 0;
      release_list_position[s] = 0;
      drive_release_valid[s] = 1'b0;
      drive_release_data[s] = '0;
      ready_low_cycles[s] = 0;
      buffer_peak[s] = 0;
      predicted_ready[s] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        pending_cycle[s][i] = 0;
        pending_tag[s][i] = 0;
        pending_queue[s][i] = 0;
        pending_pool[s][i] = 0;
        pending_directed[s][i] = 1'b0;
        pending_volatile[s][i] = 1'b0;
        released_cycle[s][i] = 0;
        released_queue[s][i] = 0;
        released_pool[s][i] = 0;
        released_count[s][i] = 0;
        buffer_queue[s][i] = 0;
      end
      for (int i = 0; i < 64; i++)
        release_list[s][i] = 0;
      for (int q = 0; q < N_QUEUES; q++) begin
        list_queue[s][q] = 0;
        reserved[s][q] = 1'b0;
      end
      for (int i = 0; i < HELD_ORDER_SIZE; i++)
        held_order[s][i] = 0;
      clear_slice_state(s);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Core domain reset tracking

  function automatic void core_reset_begin();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 16; i++)
        pending_volatile[s][i] = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      predict_enable[s] = 1'b0;
      predicted_valid[s] = 1'b0;
    end
    core_window = 1'b1;
  endfunction

  // The traffic manager forgets every cell admitted before a core reset and
  // never releases it, and the sweep leaves every record and counter at zero.
  function automatic void core_reset_end();
    for (int s = 0; s < SLICES; s++) begin
      clear_slice_state(s);
      if (release_after_reset) begin
        directed_release_pending[s] = 1'b1;
        directed_release_queue[s] = after_reset_queue[s];
        directed_release_pool[s] = after_reset_queue[s] % traffic_pools;
        directed_release_count[s] = 1;
        directed_release_held[s] = 1'b0;
      end
    end
    release_after_reset = 1'b0;
  endfunction

  function automatic void core_reset_step();
    if (!rst_core_n) begin
      if (core_low_edges == 0)
        core_reset_begin();
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_reset_end();
      core_low_edges = 0;
      core_high_edges++;
    end
    if (judge && core_window && rst_core_n && seen_ready != '0) begin
      if (core_high_edges < SWEEP_CYCLES)
        fail($sformatf("adm_req_ready rose %0d cycles after rst_core_n, before the clear sweep could end",
                       core_high_edges));
      core_window = 1'b0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Core domain scoreboard and expected state

  function automatic void pending_push(input int s, input longint cycle);
    int slot;
    if (pending_count[s] >= 16) begin
      fail($sformatf("slice %0d: more than 16 admissions outstanding", s));
      return;
    end
    slot = (pending_head[s] + pending_count[s]) % 16;
    pending_cycle[s][slot] = cycle;
    pending_tag[s][slot] = offered_tag[s];
    pending_queue[s][slot] = offered_queue[s];
    pending_pool[s][slot] = offered_pool[s];
    pending_directed[s][slot] = offered_directed[s];
    pending_volatile[s][slot] = core_window;
    pending_count[s]++;
  endfunction

  function automatic void pending_pop(input int s);
    pending_head[s] = (pending_head[s] + 1) % 16;
    pending_count[s]--;
  endfunction

  function automatic void held_order_push(input int s, input int queue);
    held_order[s][(held_order_head[s] + held_order_entries[s]) % HELD_ORDER_SIZE] = queue;
    held_order_entries[s]++;
  endfunction

  function automatic void held_order_pop(input int s);
    held_order_head[s] = (held_order_head[s] + 1) % HELD_ORDER_SIZE;
    held_order_entries[s]--;
  endfunction

  function automatic void resolve(input int s, input int slot, input bit admit);
    int queue;
    int pool;
    queue = pending_queue[s][slot];
    pool = pending_pool[s][slot];
    if (admit) begin
      admits_seen++;
      if (pool >= N_POOLS)
        fail($sformatf("slice %0d: queue %0d admitted to pool %0d, which does not exist", s, queue, pool));
      expected_occupancy[s][queue] = min_int(expected_occupancy[s][queue] + 1, OCC_MAX);
      expected_peak[s][queue] = max_int(expected_peak[s][queue], expected_occupancy[s][queue]);
      expected_used[s][pool]++;
      expected_admitted[s]++;
      if (limit_watch_on && pool < N_POOLS)
        check_admit_limit(s, pool);
      if (held[s][queue] > 0 && held_pool[s][queue] != pool)
        fail($sformatf("bench: slice %0d queue %0d holds cells of pools %0d and %0d", s, queue,
                       held_pool[s][queue], pool));
      if (held_order_entries[s] < HELD_ORDER_SIZE) begin
        held[s][queue]++;
        held_pool[s][queue] = pool;
        held_order_push(s, queue);
        held_cells[s]++;
      end
    end else begin
      expected_drops[s][queue] = min_int(expected_drops[s][queue] + 1, DROP_MAX);
      expected_dropped[s]++;
    end
    if (pending_directed[s][slot]) begin
      directed_done[s] = 1'b1;
      directed_admit[s] = admit;
    end
  endfunction

  function automatic void check_response(input int s, input longint cycle);
    int slot;
    logic [TAG_W-1:0] tag;
    tag = seen_rsp_tag[TAG_W*s +: TAG_W];
    slot = pending_head[s];
    if (seen_rsp_valid[s]) begin
      if (pending_count[s] == 0) begin
        fail($sformatf("slice %0d: response (tag %0h) without an accepted admission", s, tag));
      end else begin
        if (pending_cycle[s][slot] != cycle - LATENCY)
          fail($sformatf("slice %0d: response %0d cycles after acceptance, expected %0d", s,
                         cycle - pending_cycle[s][slot], LATENCY));
        else if (tag != TAG_W'(pending_tag[s][slot]))
          fail($sformatf("slice %0d: response tag %0h, expected %0h", s, tag, pending_tag[s][slot]));
        if (window_open)
          max_latency = max_int(max_latency, int'(cycle - pending_cycle[s][slot]));
        if (!pending_volatile[s][slot])
          resolve(s, slot, seen_rsp_admit[s]);
        else if (pending_directed[s][slot])
          directed_done[s] = 1'b1;
        pending_pop(s);
      end
    end else if (pending_count[s] > 0 && pending_cycle[s][slot] <= cycle - LATENCY) begin
      if (!pending_volatile[s][slot])
        fail($sformatf("slice %0d: no response %0d cycles after the admission of tag %0h", s, LATENCY,
                       pending_tag[s][slot]));
      if (pending_directed[s][slot])
        directed_done[s] = 1'b1;
      pending_pop(s);
    end
  endfunction

  function automatic void push_release(input int s, input longint cycle, input logic [REL_W-1:0] data);
    int slot;
    slot = (released_head[s] + released_entries[s]) % 16;
    released_cycle[s][slot] = cycle;
    released_queue[s][slot] = int'(data[QUEUE_W-1:0]);
    released_pool[s][slot] = int'(data[QUEUE_W +: POOL_W]);
    released_count[s][slot] = int'(data[REL_W-1 -: 2]) + 1;
    released_entries[s]++;
  endfunction

  // A release sampled in cycle r comes before an admission accepted in cycle
  // r or later, so it is applied once no admission accepted before r waits.
  function automatic void apply_releases(input int s, input longint up_to);
    int slot;
    int queue;
    int pool;
    while (released_entries[s] > 0 && released_cycle[s][released_head[s]] <= up_to) begin
      slot = released_head[s];
      queue = released_queue[s][slot];
      pool = released_pool[s][slot];
      expected_occupancy[s][queue] = max_int(expected_occupancy[s][queue] - released_count[s][slot], 0);
      if (pool < N_POOLS)
        expected_used[s][pool] = max_int(expected_used[s][pool] - released_count[s][slot], 0);
      released_head[s] = (released_head[s] + 1) % 16;
      released_entries[s]--;
    end
  endfunction

  // Coalescing buffer for traffic whose admissions and releases never share
  // a queue. Entries arrive two cycles after their release is sampled, and
  // each bank whose A1 slot is free drains its oldest entry.
  function automatic void predict_step(input int s, input longint cycle);
    bit leaving [16];
    bit drained [4];
    int kept;
    int taken_queue;
    int busy_bank;
    int arriving;
    if (predicted_valid[s] && seen_ready[s] != predicted_ready[s])
      fail($sformatf("slice %0d: adm_req_ready %0b with %0d releases buffered, expected %0b", s,
                     seen_ready[s], buffer_entries[s], predicted_ready[s]));
    taken_queue = accepted_history[s][(cycle - 2) % 8] ? accepted_queue_history[s][(cycle - 2) % 8] : -1;
    busy_bank = accepted_history[s][(cycle - 1) % 8] ? bank_index(accepted_queue_history[s][(cycle - 1) % 8]) : -1;
    for (int b = 0; b < 4; b++)
      drained[b] = (b == busy_bank);
    for (int i = 0; i < buffer_entries[s]; i++) begin
      leaving[i] = (buffer_queue[s][i] == taken_queue);
      if (!leaving[i] && !drained[bank_index(buffer_queue[s][i])]) begin
        leaving[i] = 1'b1;
        drained[bank_index(buffer_queue[s][i])] = 1'b1;
      end
    end
    kept = 0;
    for (int i = 0; i < buffer_entries[s]; i++)
      if (!leaving[i]) begin
        buffer_queue[s][kept] = buffer_queue[s][i];
        kept++;
      end
    arriving = release_history[s][(cycle - 1) % 8] ? release_queue_history[s][(cycle - 1) % 8] : -1;
    if (arriving >= 0) begin
      for (int i = 0; i < kept; i++)
        if (buffer_queue[s][i] == arriving)
          predict_enable[s] = 1'b0;
      if (kept >= 8)
        fail($sformatf("slice %0d: release of queue %0d arrives at a full coalescing buffer", s, arriving));
      else begin
        buffer_queue[s][kept] = arriving;
        kept++;
      end
    end
    buffer_entries[s] = kept;
    buffer_peak[s] = max_int(buffer_peak[s], kept);
    predicted_ready[s] = (kept < 6);
    predicted_valid[s] = 1'b1;
  endfunction

  function automatic void slice_monitor(input int s, input longint cycle);
    logic [REL_W-1:0] release_data;
    bit accepted;
    release_data = rel_data[REL_W*s +: REL_W];
    release_history[s][cycle % 8] = rel_valid[s] && !core_window;
    release_queue_history[s][cycle % 8] = int'(release_data[QUEUE_W-1:0]);
    if (rel_valid[s] && !core_window)
      push_release(s, cycle, release_data);
    if (rel_valid[s] && window_open)
      window_releases++;

    accepted = adm_req_valid[s] && seen_ready[s];
    was_accepted[s] = accepted;
    accepted_history[s][cycle % 8] = accepted;
    accepted_queue_history[s][cycle % 8] = offered_queue[s];
    if (accepted) begin
      pending_push(s, cycle);
      if (window_open)
        window_accepted++;
    end
    if (adm_req_valid[s] && !seen_ready[s])
      ready_low_cycles[s]++;

    apply_releases(s, cycle - LATENCY);
    check_response(s, cycle);
    if (predict_enable[s])
      predict_step(s, cycle);

    if (!rst_core_n && core_low_edges >= 4 && (seen_ready[s] || seen_rsp_valid[s]))
      fail($sformatf("slice %0d: admission port active while rst_core_n is asserted", s));
  endfunction

  // -------------------------------------------------------------------------
  // Core domain request generator and traffic manager

  function automatic int pick_queue(input int s);
    int queue;
    for (int attempt = 0; attempt < 8; attempt++) begin
      case (request_pattern[s])
        REQUEST_UNIFORM: queue = int'($urandom % N_QUEUES);
        REQUEST_CLASS: queue = 8 * int'($urandom % 64) + request_class;
        default: begin
          if (list_length[s] == 0)
            return -1;
          if (list_random[s])
            queue = list_queue[s][$urandom % list_length[s]];
          else begin
            queue = list_queue[s][list_position[s]];
            list_position[s] = (list_position[s] + 1) % list_length[s];
          end
        end
      endcase
      if (!reserved[s][queue])
        return queue;
    end
    return -1;
  endfunction

  function automatic void new_request(input int s);
    int queue;
    int pool;
    bit direct;
    queue = -1;
    pool = 0;
    direct = 1'b0;
    if (directed_pending[s]) begin
      queue = directed_queue[s];
      pool = directed_pool[s];
      direct = 1'b1;
      directed_pending[s] = 1'b0;
    end else if (request_pattern[s] != REQUEST_IDLE && int'($urandom % 100) < request_load[s]) begin
      queue = pick_queue(s);
      if (queue >= 0 && int'($urandom % 100) < bogus_pool_percent)
        pool = N_POOLS + int'($urandom % (32 - N_POOLS));
      else if (queue >= 0 && held[s][queue] > 0)
        pool = held_pool[s][queue];
      else if (queue >= 0)
        pool = (single_pool[s] >= 0) ? single_pool[s] : queue % traffic_pools;
    end
    drive_valid[s] = (queue >= 0);
    if (queue >= 0) begin
      tag_next[s] = (tag_next[s] + 1) % (1 << 24);
      offered_tag[s] = (s << 24) | tag_next[s];
      offered_queue[s] = queue;
      offered_pool[s] = pool;
      offered_directed[s] = direct;
      drive_data[s] = {TAG_W'(offered_tag[s]), POOL_W'(pool), QUEUE_W'(queue)};
    end
  endfunction

  // oldest held cell outside the reserved queues
  function automatic int take_oldest_cell(input int s);
    int queue;
    int rotations;
    rotations = 0;
    while (held_order_entries[s] > 0) begin
      queue = held_order[s][held_order_head[s]];
      if (skip[s][queue] > 0) begin
        skip[s][queue]--;
        held_order_pop(s);
      end else if (reserved[s][queue]) begin
        if (rotations >= held_order_entries[s])
          return -1;
        held_order_pop(s);
        held_order_push(s, queue);
        rotations++;
      end else begin
        held_order_pop(s);
        return queue;
      end
    end
    return -1;
  endfunction

  function automatic void issue_release(input int s, input int queue, input int pool, input int count,
                                        input bit from_held);
    if (from_held) begin
      if (held[s][queue] < count)
        fail($sformatf("bench: slice %0d releases %0d cells of queue %0d, which holds %0d", s, count, queue,
                       held[s][queue]));
      held[s][queue] -= count;
      held_cells[s] -= count;
    end
    drive_release_valid[s] = 1'b1;
    drive_release_data[s] = {2'(count - 1), POOL_W'(pool), QUEUE_W'(queue)};
  endfunction

  function automatic void release_step(input int s);
    int queue;
    int count;
    drive_release_valid[s] = 1'b0;
    if (directed_release_pending[s]) begin
      if (directed_release_held[s])
        skip[s][directed_release_queue[s]] += directed_release_count[s];
      issue_release(s, directed_release_queue[s], directed_release_pool[s], directed_release_count[s],
                    directed_release_held[s]);
      directed_release_times[s]--;
      directed_release_pending[s] = directed_release_times[s] > 0;
      return;
    end
    if (core_window)
      return;
    case (release_pattern[s])
      RELEASE_OLDEST, RELEASE_ALL: begin
        if (held_cells[s] > ((release_pattern[s] == RELEASE_ALL) ? 0 : release_depth[s])) begin
          queue = take_oldest_cell(s);
          if (queue >= 0) begin
            count = 1;
            if (release_pattern[s] == RELEASE_ALL)
              count = min_int(4, held[s][queue]);
            else if (int'($urandom % 100) < release_multi_percent)
              count = 1 + int'($urandom % min_int(4, held[s][queue]));
            skip[s][queue] += count - 1;
            issue_release(s, queue, held_pool[s][queue], count, 1'b1);
          end
        end
      end
      RELEASE_LIST: begin
        for (int i = 0; i < release_list_length[s]; i++) begin
          queue = release_list[s][release_list_position[s]];
          release_list_position[s] = (release_list_position[s] + 1) % release_list_length[s];
          if (held[s][queue] > 0 && !reserved[s][queue]) begin
            skip[s][queue]++;
            issue_release(s, queue, held_pool[s][queue], 1, 1'b1);
            break;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void slice_drive(input int s);
    if (!adm_req_valid[s] || was_accepted[s])
      new_request(s);
    else if (!offered_directed[s] && (request_pattern[s] == REQUEST_IDLE || reserved[s][offered_queue[s]]))
      drive_valid[s] = 1'b0;
    release_step(s);
  endfunction

  // Where every process has a random state of its own, this one would carry
  // its state from one test of a chain into the next. Its first state is
  // kept, so that every test starts from it.
  process traffic_process;
  string traffic_random_state;

  always @(posedge clk_core) begin
    longint cycle;
    if (traffic_process == null) begin
      traffic_process = process::self();
      traffic_random_state = traffic_process.get_randstate();
    end
    cycle = core_cycle;
    core_cycle = core_cycle + 1;
    run_cycles = run_cycles + 1;
    core_reset_step();
    if (window_open)
      window_cycles++;
    for (int s = 0; s < SLICES; s++) begin
      if (judge) begin
        slice_monitor(s, cycle);
        slice_drive(s);
      end
      next_adm_valid[s] = drive_valid[s];
      next_adm_data[ADM_W*s +: ADM_W] = drive_data[s];
      next_release_valid[s] = drive_release_valid[s];
      next_release_data[REL_W*s +: REL_W] = drive_release_data[s];
    end
  end

  // -------------------------------------------------------------------------
  // Die-to-die peer, a die that is never reset

  bit peer_ready_en;
  int peer_mode;
  int peer_period;
  int peer_timer;
  int peer_consume;
  logic [FLIT_W-1:0] peer_queue [256];
  int peer_queue_head;
  int peer_queue_count;
  int peer_rx_count;
  int peer_owed;
  int peer_credits;
  int peer_given;
  int peer_sent;
  int dut_credits;
  int dut_flits_since_up;
  int peer_given_since_up;
  int link_ups;
  bit link_previous;
  bit link_before_previous;
  int d2d_low_edges;
  int d2d_high_edges;
  int core_low_d2d_edges;
  int core_high_d2d_edges;
  int report_pool_next;
  int expected_die;
  longint die_changed_cycle;
  int estimate_value [8][32];
  bit estimate_uncertain [8][32];
  longint estimate_cycle [8][32];
  int own_level [32];
  int own_level_reports [32];
  bit force_pending;
  logic [FLIT_W-1:0] force_flit;
  bit rx_ready_previous;
  bit drop_pending;
  bit hold_low;

  function automatic logic [FLIT_W-1:0] report_flit(input int die, input int pool, input int value);
    return {4'h1, 3'(die), 5'(pool), 34'd0, 18'(value)};
  endfunction

  function automatic void peer_push(input logic [FLIT_W-1:0] flit);
    if (peer_queue_count < 256) begin
      peer_queue[(peer_queue_head + peer_queue_count) % 256] = flit;
      peer_queue_count++;
    end
  endfunction

  function automatic void init_peer_state();
    peer_ready_en = 1'b1;
    peer_mode = PEER_IDLE;
    peer_period = 8;
    peer_timer = 0;
    peer_consume = CONSUME_FAST;
    peer_queue_head = 0;
    peer_queue_count = 0;
    peer_rx_count = 0;
    peer_owed = LINK_CREDITS;
    peer_credits = 0;
    peer_given = 0;
    peer_sent = 0;
    dut_credits = 0;
    dut_flits_since_up = 0;
    peer_given_since_up = 0;
    link_ups = 0;
    link_previous = 1'b0;
    link_before_previous = 1'b0;
    d2d_low_edges = 0;
    d2d_high_edges = 0;
    core_low_d2d_edges = 0;
    core_high_d2d_edges = 0;
    report_pool_next = -1;
    expected_die = 0;
    die_changed_cycle = 0;
    force_pending = 1'b0;
    force_flit = '0;
    rx_ready_previous = 1'b0;
    drop_pending = 1'b0;
    hold_low = 1'b0;
    for (int d = 0; d < 8; d++)
      for (int p = 0; p < 32; p++) begin
        estimate_value[d][p] = -1;
        estimate_uncertain[d][p] = 1'b0;
        estimate_cycle[d][p] = 0;
      end
    for (int p = 0; p < 32; p++) begin
      own_level[p] = 0;
      own_level_reports[p] = 0;
    end
    for (int i = 0; i < 256; i++)
      peer_queue[i] = '0;
  endfunction

  // Flits in a gateway FIFO are lost when either of its domains resets, and
  // a core reset also clears the estimate banks.
  function automatic void forget_estimates(input bit core_reset);
    for (int d = 0; d < 8; d++)
      for (int p = 0; p < 32; p++)
        if (core_reset) begin
          estimate_value[d][p] = -1;
          estimate_uncertain[d][p] = 1'b0;
        end else if (estimate_cycle[d][p] + 400 > d2d_cycle) begin
          estimate_uncertain[d][p] = 1'b1;
        end
  endfunction

  function automatic void check_dut_flit(input logic [FLIT_W-1:0] flit);
    int pool;
    pool = int'(flit[56:52]);
    if (flit[63:60] != 4'h1 || flit[51:18] != '0)
      fail($sformatf("d2d flit %h from the design is not a REPORT", flit));
    if (pool >= N_POOLS)
      fail($sformatf("d2d report for pool %0d", pool));
    if (d2d_cycle > die_changed_cycle + 400 && int'(flit[59:57]) != expected_die)
      fail($sformatf("d2d report names die %0d, die_id is %0d", flit[59:57], expected_die));
    if (report_pool_next >= 0 && pool != report_pool_next)
      fail($sformatf("d2d report for pool %0d, expected pool %0d next", pool, report_pool_next));
    report_pool_next = (pool + 1) % N_POOLS;
    own_level[pool] = int'(flit[17:0]);
    own_level_reports[pool]++;
  endfunction

  function automatic void d2d_reset_step();
    if (!rst_d2d_n) begin
      if (d2d_low_edges == 0) begin
        report_pool_next = -1;
        forget_estimates(1'b0);
        drop_pending = 1'b1;
        hold_low = 1'b1;
      end
      d2d_low_edges++;
      d2d_high_edges = 0;
    end else begin
      d2d_low_edges = 0;
      d2d_high_edges++;
    end
    if (!rst_core_n) begin
      if (core_low_d2d_edges == 0) begin
        report_pool_next = -1;
        expected_die = 0;
        die_changed_cycle = d2d_cycle;
        forget_estimates(1'b1);
        drop_pending = 1'b1;
        hold_low = 1'b1;
      end
      core_low_d2d_edges++;
      core_high_d2d_edges = 0;
    end else begin
      core_low_d2d_edges = 0;
      core_high_d2d_edges++;
    end
  endfunction

  function automatic void d2d_checks(input bit link);
    bit active;
    active = seen_tx_valid || seen_rx_credit || seen_rx_ready;
    if (!rst_d2d_n && d2d_low_edges >= 3 && active)
      fail("d2d port active while rst_d2d_n is asserted");
    if (!rst_core_n && core_low_d2d_edges >= 10 && active)
      fail("d2d port active while rst_core_n is asserted");

    // A reset of either domain must drop d2d_rx_ready, which then stays low
    // until 16 cycles after both reset pins are released.
    if (!seen_rx_ready)
      drop_pending = 1'b0;
    if (drop_pending && d2d_high_edges >= 12 && core_high_d2d_edges >= 12) begin
      fail("d2d_rx_ready did not fall for a reset");
      drop_pending = 1'b0;
    end
    if (hold_low && seen_rx_ready && !rx_ready_previous && (d2d_high_edges <= 16 || core_high_d2d_edges <= 16))
      fail($sformatf("d2d_rx_ready rose %0d cycles after the reset pins were released",
                     min_int(d2d_high_edges, core_high_d2d_edges)));
    if (d2d_high_edges > 16 && core_high_d2d_edges > 16)
      hold_low = 1'b0;
    rx_ready_previous = seen_rx_ready;
    if (seen_tx_valid && !link && !link_previous && !link_before_previous)
      fail("d2d_tx_valid while the link has been down for three cycles");
    if (seen_rx_credit && !link && !link_previous && !link_before_previous)
      fail("d2d_rx_credit while the link has been down for three cycles");
  endfunction

  function automatic void d2d_accounting(input bit link);
    int die;
    int pool;
    if (!link) begin
      if (seen_tx_valid)
        report_pool_next = -1;
      dut_credits = 0;
      peer_credits = 0;
      peer_given = 0;
      peer_sent = 0;
      peer_rx_count = 0;
      peer_owed = LINK_CREDITS;
      return;
    end
    if (!link_previous) begin
      link_ups++;
      dut_flits_since_up = 0;
      peer_given_since_up = 0;
    end

    // flits from the design against the credits we gave
    if (seen_tx_valid) begin
      if (dut_credits <= 0)
        fail("d2d flit from the design without a credit");
      else
        dut_credits--;
      if (peer_rx_count >= LINK_CREDITS)
        fail("d2d flit from the design overruns the peer receive FIFO");
      else
        peer_rx_count++;
      check_dut_flit(seen_tx_flit);
      dut_flits_since_up++;
    end
    if (d2d_tx_credit)
      dut_credits++;

    // our flits against the credits the design gave
    if (d2d_rx_valid) begin
      peer_sent++;
      die = int'(d2d_rx_flit[59:57]);
      pool = int'(d2d_rx_flit[56:52]);
      if (d2d_rx_flit[63:60] == 4'h1 && die != expected_die) begin
        estimate_value[die][pool] = int'(d2d_rx_flit[17:0]);
        estimate_uncertain[die][pool] = 1'b0;
        estimate_cycle[die][pool] = d2d_cycle;
      end
    end
    if (seen_rx_credit) begin
      peer_credits++;
      peer_given++;
      peer_given_since_up++;
      if (peer_given > LINK_CREDITS + peer_sent)
        fail($sformatf("design returned %0d credits for %0d flits", peer_given, peer_sent));
    end

    // peer receiver frees entries
    if (peer_rx_count > 0
        && (peer_consume == CONSUME_FAST || (peer_consume == CONSUME_SLOW && d2d_cycle % 8 == 0))) begin
      peer_rx_count--;
      peer_owed++;
    end
  endfunction

  // first random state, as for the traffic
  process peer_process;
  string peer_random_state;

  always @(posedge clk_d2d) begin
    bit link;
    int die;
    if (peer_process == null) begin
      peer_process = process::self();
      peer_random_state = peer_process.get_randstate();
    end
    d2d_cycle = d2d_cycle + 1;
    d2d_reset_step();
    link = d2d_tx_ready && seen_rx_ready;
    if (judge) begin
      d2d_checks(link);
      d2d_accounting(link);
    end

    // periodic peer reports for pools in use
    if (peer_mode == PEER_PERIODIC) begin
      peer_timer++;
      if (peer_timer >= peer_period) begin
        peer_timer = 0;
        die = int'($urandom % 8);
        if (die == expected_die)
          die = (die + 1) % 8;
        peer_push(report_flit(die, int'($urandom % N_POOLS), int'($urandom % 4096)));
      end
    end

    next_rx_valid = 1'b0;
    next_tx_credit = 1'b0;
    if (force_pending && rst_d2d_n && d2d_high_edges == 1) begin
      next_rx_valid = 1'b1;
      next_rx_flit = force_flit;
      force_pending = 1'b0;
    end else if (judge && link && peer_credits > 0 && peer_queue_count > 0) begin
      next_rx_valid = 1'b1;
      next_rx_flit = peer_queue[peer_queue_head];
      peer_queue_head = (peer_queue_head + 1) % 256;
      peer_queue_count--;
      peer_credits--;
    end
    if (judge && link && peer_owed > 0) begin
      next_tx_credit = 1'b1;
      peer_owed--;
    end
    next_tx_ready = peer_ready_en;
    link_before_previous = link_previous;
    link_previous = link;
  end

  // -------------------------------------------------------------------------
  // Register port handshake checks and master

  int reg_low_edges;
  int reg_high_edges;
  logic ack_previous;
  logic [CFG_DATA_W-1:0] rdata_previous;
  int req_high_edges;
  int req_low_edges;

  // acknowledges against requests, while the core reset sweep runs
  bit ack_watch_on;
  int ack_watch_offset;
  int requests_seen;
  int acks_seen;
  logic request_sampled;
  logic ack_sampled;
  real request_fall_time;

  function automatic void init_reg_state();
    reg_low_edges = 0;
    reg_high_edges = 0;
    ack_previous = 1'b0;
    rdata_previous = '0;
    req_high_edges = 0;
    req_low_edges = 0;
    ack_watch_on = 1'b0;
    ack_watch_offset = 0;
    requests_seen = 0;
    acks_seen = 0;
    request_sampled = 1'b0;
    ack_sampled = 1'b0;
    request_fall_time = -1.0;
  endfunction

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end
    if (judge) begin
      if (!rst_reg_n && reg_low_edges >= 2 && seen_reg_ack)
        fail("reg_ack high while rst_reg_n is asserted");
      // Each direction passes a two-flop synchronizer and a register, so
      // reg_ack can follow a change of reg_req no sooner than three cycles.
      if (rst_reg_n && reg_high_edges > 1) begin
        if (seen_reg_ack && !ack_previous && req_high_edges < 3)
          fail($sformatf("reg_ack rose %0d cycles after reg_req", req_high_edges));
        if (!seen_reg_ack && ack_previous && req_low_edges < 3)
          fail($sformatf("reg_ack fell %0d cycles after reg_req", req_low_edges));
        if (seen_reg_ack && ack_previous && seen_reg_rdata !== rdata_previous)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_previous = seen_reg_ack;
    rdata_previous = seen_reg_rdata;
    req_high_edges = (reg_req && rst_reg_n) ? req_high_edges + 1 : 0;
    req_low_edges = (!reg_req && rst_reg_n) ? req_low_edges + 1 : 0;
  end

  // An acknowledge first seen at one rising edge was raised at the edge
  // before, which sampled reg_req as request_sampled holds it.
  always @(posedge clk_reg) begin
    if (ack_watch_on && rst_reg_n) begin
      if (seen_reg_ack && !ack_sampled) begin
        acks_seen++;
        if (!request_sampled)
          fail($sformatf("core reset at offset %0d: reg_ack rose while reg_req was low", ack_watch_offset));
        else if (acks_seen > requests_seen)
          fail($sformatf("core reset at offset %0d: acknowledge %0d for %0d requests", ack_watch_offset,
                         acks_seen, requests_seen));
      end
      if (reg_req && !request_sampled)
        requests_seen++;
      if (!reg_req && request_sampled && request_fall_time < 0.0)
        request_fall_time = $realtime;
    end
    request_sampled = reg_req;
    ack_sampled = seen_reg_ack;
  end

  // The register master works on falling edges. A reset of the register
  // domain aborts the access in progress, which is then repeated from the
  // first cycle after the reset ends.
  task automatic reg_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    bit done;
    done = 1'b0;
    rdata = '0;
    while (!done) begin
      @(negedge clk_reg);
      if (!rst_reg_n)
        continue;
      reg_write = write;
      reg_addr = CFG_ADDR_W'(address);
      reg_wdata = wdata;
      reg_req = 1'b1;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (!rst_reg_n || dut_reg_ack || waited > REG_TIMEOUT)
          break;
        waited++;
      end
      rdata = dut_reg_rdata;
      reg_req = 1'b0;
      if (!rst_reg_n) begin
        wait (rst_reg_n);
        continue;
      end
      done = 1'b1;
      if (!dut_reg_ack) begin
        fail($sformatf("register access to 0x%04h not acknowledged", address));
        continue;
      end
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (!rst_reg_n || !dut_reg_ack)
          break;
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("reg_ack for 0x%04h stays high after the request ended", address));
          break;
        end
      end
    end
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_write_word(input int address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_reg(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // -------------------------------------------------------------------------
  // Test sequence helpers

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic d2d_wait(input int cycles);
    repeat (cycles) @(negedge clk_d2d);
  endtask

  task automatic reg_wait(input int cycles);
    repeat (cycles) @(negedge clk_reg);
  endtask

  function automatic int record_address(input int s, input int queue, input int word);
    return (s << 12) | (queue << 1) | word;
  endfunction

  function automatic int pool_address(input int s, input int pool, input int word);
    return (s << 12) | 'h800 | (2 * pool + word);
  endfunction

  function automatic longint threshold(input int free, input int shift);
    if (shift >= 0)
      return longint'(free) << shift;
    return longint'(free) >>> (-shift);
  endfunction

  function automatic real fraction();
    return 0.2 + 0.6 * real'($urandom % 1000) / 1000.0;
  endfunction

  task automatic wait_sweep();
    int waited;
    waited = 0;
    while (core_window && waited < SWEEP_CYCLES + 300) begin
      @(negedge clk_core);
      waited++;
    end
    if (core_window)
      fail("adm_req_ready did not rise after the clear sweep");
  endtask

  task automatic power_up();
    #80.0;
    judge = 1'b1;
    @(posedge clk_reg);
    #(reg_period * fraction());
    rst_reg_n = 1'b1;
    @(posedge clk_d2d);
    #(d2d_period * fraction());
    rst_d2d_n = 1'b1;
    @(posedge clk_core);
    #(core_period * fraction());
    rst_core_n = 1'b1;
    wait_sweep();
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(core_period * fraction());
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period * fraction());
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_d2d_reset(input int cycles);
    @(posedge clk_d2d);
    #(d2d_period * fraction());
    rst_d2d_n = 1'b0;
    repeat (cycles) @(posedge clk_d2d);
    #(d2d_period * fraction());
    rst_d2d_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input int cycles);
    @(posedge clk_reg);
    #(reg_period * fraction());
    rst_reg_n = 1'b0;
    repeat (cycles) @(posedge clk_reg);
    #(reg_period * fraction());
    rst_reg_n = 1'b1;
  endtask

  task automatic set_die(input int die);
    die_changed_cycle = d2d_cycle;
    reg_write_word(TOP_BASE, die);
    @(negedge clk_d2d);
    expected_die = die;
    die_changed_cycle = d2d_cycle;
  endtask

  task automatic set_traffic(input int requests, input int load, input int releases, input int depth);
    @(negedge clk_core);
    for (int s = 0; s < SLICES; s++) begin
      request_pattern[s] = requests;
      request_load[s] = load;
      release_pattern[s] = releases;
      release_depth[s] = depth;
    end
  endtask

  task automatic quiesce();
    int waited;
    bit busy;
    @(negedge clk_core);
    for (int s = 0; s < SLICES; s++) begin
      request_pattern[s] = REQUEST_IDLE;
      release_pattern[s] = RELEASE_IDLE;
    end
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      busy = (adm_req_valid != '0);
      for (int s = 0; s < SLICES; s++)
        busy = busy || pending_count[s] > 0 || released_entries[s] > 0 || directed_pending[s]
               || directed_release_pending[s];
    end while (busy && waited < 3000);
    if (busy)
      fail("traffic did not drain");
    core_wait(24);
  endtask

  task automatic reserve(input int s, input int queue);
    @(negedge clk_core);
    reserved[s][queue] = 1'b1;
  endtask

  task automatic admit_direct(input int s, input int queue, input int pool, output bit admitted);
    int waited;
    @(negedge clk_core);
    directed_queue[s] = queue;
    directed_pool[s] = pool;
    directed_done[s] = 1'b0;
    directed_pending[s] = 1'b1;
    waited = 0;
    while (!directed_done[s] && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    if (!directed_done[s])
      fail($sformatf("slice %0d: admission to queue %0d never answered", s, queue));
    admitted = directed_admit[s];
  endtask

  // Two admissions in consecutive cycles on a quiet slice, so that the second
  // is decided right behind the first.
  task automatic admit_pair(input int s, input int first_queue, input int second_queue, input int pool);
    int waited;
    @(negedge clk_core);
    directed_queue[s] = first_queue;
    directed_pool[s] = pool;
    directed_pending[s] = 1'b1;
    while (directed_pending[s])
      @(negedge clk_core);
    directed_queue[s] = second_queue;
    directed_pending[s] = 1'b1;
    waited = 0;
    while ((directed_pending[s] || pending_count[s] > 0) && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (directed_pending[s] || pending_count[s] > 0)
      fail($sformatf("slice %0d: admissions to queues %0d and %0d never answered", s, first_queue, second_queue));
  endtask

  // The same release is sent in the given number of consecutive cycles.
  task automatic release_direct(input int s, input int queue, input int pool, input int count, input bit from_held,
                                input int times = 1);
    @(negedge clk_core);
    directed_release_queue[s] = queue;
    directed_release_pool[s] = pool;
    directed_release_count[s] = count;
    directed_release_held[s] = from_held;
    directed_release_times[s] = times;
    directed_release_pending[s] = 1'b1;
    while (directed_release_pending[s])
      @(negedge clk_core);
  endtask

  // Record writes are made only to quiet queues, so their effect is known.
  task automatic write_record(input int s, input int queue, input int occupancy, input int peak, input int shift,
                              input int drop);
    reg_write_word(record_address(s, queue, 0), {16'(peak), 16'(occupancy)});
    reg_write_word(record_address(s, queue, 1), {4'(shift), 28'(drop)});
    @(negedge clk_core);
    expected_occupancy[s][queue] = occupancy;
    expected_peak[s][queue] = peak;
    expected_shift[s][queue] = shift;
    expected_drops[s][queue] = drop;
  endtask

  task automatic check_record(input int s, input int queue, input bit both_words);
    logic [31:0] data;
    reg_read(record_address(s, queue, 0), data);
    if (data[15:0] != 16'(expected_occupancy[s][queue]) || data[31:16] != 16'(expected_peak[s][queue]))
      fail($sformatf("slice %0d queue %0d: occupancy %0d peak %0d, expected %0d and %0d", s, queue,
                     data[15:0], data[31:16], expected_occupancy[s][queue], expected_peak[s][queue]));
    if (both_words) begin
      reg_read(record_address(s, queue, 1), data);
      if (data[31:28] != 4'(expected_shift[s][queue]) || data[27:0] != 28'(expected_drops[s][queue]))
        fail($sformatf("slice %0d queue %0d: shift %0d drops %0d, expected %0d and %0d", s, queue,
                       $signed(data[31:28]), data[27:0], expected_shift[s][queue], expected_drops[s][queue]));
    end
  endtask

  task automatic check_used(input int s, input int pool, output int blocks, output logic [31:0] used_word);
    logic [31:0] data;
    reg_read(pool_address(s, pool, 0), data);
    blocks = int'(data);
    reg_read(pool_address(s, pool, 1), used_word);
    if (int'(used_word[15:0]) != expected_used[s][pool])
      fail($sformatf("slice %0d pool %0d: %0d cells in use, expected %0d", s, pool, used_word[15:0],
                     expected_used[s][pool]));
  endtask

  task automatic check_used_count(input int s, input int pool);
    logic [31:0] data;
    reg_read(pool_address(s, pool, 1), data);
    if (int'(data[15:0]) != expected_used[s][pool])
      fail($sformatf("slice %0d pool %0d: %0d cells in use, expected %0d", s, pool, data[15:0],
                     expected_used[s][pool]));
  endtask

  task automatic check_counters(input int s);
    expect_reg((s << 12) | SLICE_BUFFERED, 0, $sformatf("slice %0d buffered releases", s));
    expect_reg((s << 12) | SLICE_ADMITTED, expected_admitted[s], $sformatf("slice %0d admitted cells", s));
    expect_reg((s << 12) | SLICE_DROPPED, expected_dropped[s], $sformatf("slice %0d dropped cells", s));
  endtask

  // busiest queues of a slice
  task automatic check_busiest(input int s, input int count);
    bit picked [N_QUEUES];
    int best;
    for (int q = 0; q < N_QUEUES; q++)
      picked[q] = 1'b0;
    for (int i = 0; i < count; i++) begin
      best = -1;
      for (int q = 0; q < N_QUEUES; q++)
        if (!picked[q] && (best < 0 || held[s][q] > held[s][best]))
          best = q;
      picked[best] = 1'b1;
      check_record(s, best, 1'b1);
    end
  endtask

  function automatic int total_used();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < N_POOLS; p++)
        total += expected_used[s][p];
    return total;
  endfunction

  // -------------------------------------------------------------------------
  // Runs

  task automatic check_estimate(input int die, input int pool);
    logic [31:0] expected;
    if (estimate_uncertain[die][pool])
      fail($sformatf("bench: estimate of die %0d pool %0d is not known after a link reset", die, pool));
    expected = (estimate_value[die][pool] >= 0) ? ((32'd1 << 27) | 32'(estimate_value[die][pool])) : 32'd0;
    expect_reg(LEASE_BASE + 'h400 + die * 32 + pool, expected, $sformatf("estimate of die %0d pool %0d", die, pool));
  endtask

  task automatic check_link_recovered(input string what, input int ups_before);
    if (link_ups <= ups_before)
      fail($sformatf("link did not come up again after %s", what));
    if (peer_given_since_up < LINK_CREDITS)
      fail($sformatf("design returned %0d of %0d credits after %s", peer_given_since_up, LINK_CREDITS, what));
    if (dut_flits_since_up == 0)
      fail($sformatf("no report from the design after %s", what));
  endtask

  task automatic set_lists_by_pool(input int s, input int first_pool, input int pools);
    @(negedge clk_core);
    list_length[s] = 0;
    list_position[s] = 0;
    list_random[s] = 1'b1;
    for (int q = 0; q < N_QUEUES; q++)
      if (q % traffic_pools >= first_pool && q % traffic_pools < first_pool + pools && !reserved[s][q]) begin
        list_queue[s][list_length[s]] = q;
        list_length[s]++;
      end
  endtask

  task automatic lease_snapshot(input int s, input int first_pool, input int pools);
    logic [31:0] free_count;
    logic [31:0] used_word;
    int blocks;
    int allowed;
    quiesce();
    reg_read(LEASE_FREE_COUNT, free_count);
    if (total_used() > BLOCK_CELLS * (N_BLOCKS - int'(free_count)))
      fail($sformatf("%0d cells in use against %0d leased blocks", total_used(), N_BLOCKS - int'(free_count)));
    for (int p = first_pool; p < first_pool + pools; p++) begin
      check_used(s, p, blocks, used_word);
      allowed = BLOCK_CELLS * (blocks + (used_word[30] ? 1 : 0));
      if (int'(used_word[15:0]) > allowed)
        fail($sformatf("slice %0d pool %0d: %0d cells in use over %0d blocks (reclaim %0b)", s, p,
                       used_word[15:0], blocks, used_word[30]));
    end
  endtask

  task automatic run_workload();
    power_up();
    set_die(3);
    peer_mode = PEER_PERIODIC;
    peer_period = 8;
    set_traffic(REQUEST_UNIFORM, 50, RELEASE_OLDEST, 24);
    core_wait(REPORT_ROUND + 64);

    // measured window, uniform queues then one class
    release_multi_percent = 0;
    set_traffic(REQUEST_UNIFORM, 100, RELEASE_OLDEST, 24);
    core_wait(64);
    window_accepted = 0;
    window_releases = 0;
    window_cycles = 0;
    max_latency = 0;
    window_open = 1'b1;
    $display("FIGURE window_start_ns %0.0f", $realtime - test_origin);
    core_wait(WINDOW_CYCLES);
    request_class = 5;
    for (int s = 0; s < SLICES; s++)
      request_pattern[s] = REQUEST_CLASS;
    core_wait(WINDOW_CYCLES);
    window_open = 1'b0;
    $display("FIGURE window_end_ns %0.0f", $realtime - test_origin);
    $display("FIGURE admit_rate_pct %0.2f", 100.0 * real'(window_accepted) / real'(SLICES * window_cycles));
    $display("FIGURE release_rate_pct %0.2f", 100.0 * real'(window_releases) / real'(SLICES * window_cycles));
    $display("FIGURE admit_latency_cycles %0d", max_latency);
    if (admits_seen == 0)
      fail("no cell was admitted");

    // A lost release leaves its pool counter high.
    quiesce();
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
      for (int p = 0; p < N_POOLS; p++)
        check_used_count(s, p);
    end
    check_busiest(0, 3);
    check_busiest(3, 3);
  endtask

  // Admissions and releases to distinct queues of bank 0 fill the buffer.
  // Ready falls at six entries, and no release may be lost.
  int stall_admit_queues [16];
  int stall_release_queues [16];
  int stall_quiet_queues [2];

  function automatic int stall_cells(input int s);
    int cells;
    cells = 0;
    for (int i = 0; i < 16; i++)
      cells += held[s][stall_release_queues[i]];
    return cells;
  endfunction

  task automatic stall_fill();
    int waited;
    bit full;
    @(negedge clk_core);
    for (int s = 0; s < SLICES; s++) begin
      list_length[s] = 16;
      list_position[s] = 0;
      list_random[s] = 1'b0;
      for (int i = 0; i < 16; i++)
        list_queue[s][i] = stall_release_queues[i];
      request_pattern[s] = REQUEST_LIST;
      request_load[s] = 100;
      release_pattern[s] = RELEASE_IDLE;
    end
    waited = 0;
    do begin
      core_wait(16);
      waited += 16;
      full = 1'b1;
      for (int s = 0; s < SLICES; s++)
        full = full && stall_cells(s) >= 96;
    end while (!full && waited < 600);
    for (int s = 0; s < SLICES; s++)
      request_pattern[s] = REQUEST_IDLE;
    core_wait(16);
  endtask

  task automatic stall_start();
    @(negedge clk_core);
    for (int s = 0; s < SLICES; s++) begin
      list_length[s] = 16;
      list_position[s] = 0;
      for (int i = 0; i < 16; i++)
        list_queue[s][i] = stall_admit_queues[i];
      request_pattern[s] = REQUEST_LIST;
      release_list_length[s] = 16;
      release_list_position[s] = 0;
      for (int i = 0; i < 16; i++)
        release_list[s][i] = stall_release_queues[i];
      release_pattern[s] = RELEASE_LIST;
    end
  endtask

  task automatic stall_drain();
    int waited;
    bit left;
    waited = 0;
    do begin
      core_wait(8);
      waited += 8;
      left = 1'b0;
      for (int s = 0; s < SLICES; s++)
        left = left || stall_cells(s) > 0;
    end while (left && waited < 2000);
    core_wait(32);
  endtask

  task automatic run_stall();
    int count;
    power_up();
    core_wait(REPORT_ROUND + 64);
    count = 0;
    for (int q = 0; q < N_QUEUES && count < 34; q++)
      if (bank_index(q) == 0) begin
        if (count < 16)
          stall_admit_queues[count] = q;
        else if (count < 32)
          stall_release_queues[count - 16] = q;
        else
          stall_quiet_queues[count - 32] = q;
        count++;
      end
    for (int s = 0; s < SLICES; s++) begin
      reserve(s, stall_quiet_queues[0]);
      reserve(s, stall_quiet_queues[1]);
    end

    // ready against the predicted buffer fill
    stall_fill();
    for (int s = 0; s < SLICES; s++) begin
      buffer_entries[s] = 0;
      buffer_peak[s] = 0;
      predicted_valid[s] = 1'b0;
      ready_low_cycles[s] = 0;
      predict_enable[s] = 1'b1;
    end
    stall_start();
    stall_drain();
    for (int s = 0; s < SLICES; s++) begin
      if (!predict_enable[s])
        fail($sformatf("slice %0d: stall pattern merged releases, buffer not predicted", s));
      predict_enable[s] = 1'b0;
      if (buffer_peak[s] < 7 || ready_low_cycles[s] == 0)
        fail($sformatf("slice %0d: stall pattern filled only %0d buffer entries", s, buffer_peak[s]));
    end

    // A register access to bank 0 while the buffer is full, one slice at a
    // time. The starved access takes a slot in which nothing drains, so the
    // buffer fills all eight entries and must still lose no release. The
    // entries then drain in the order they were taken, and for 24 cycles each
    // release repeats the queue of the release eight before it. It arrives
    // just as that queue's entry drains and must take a fresh entry, because
    // joining the leaving one would lose its count.
    for (int s = 0; s < SLICES; s++) begin
      stall_fill();
      stall_start();
      core_wait(40);
      fork
        write_record(s, stall_quiet_queues[0], 3 + s, 5 + s, 1, 2 + s);
        begin
          core_wait(16);
          for (int k = 0; k < 8; k++)
            release_list[s][(release_list_position[s] + k) % 16] = release_list[s][(release_list_position[s] + k + 8) % 16];
          core_wait(24);
          for (int i = 0; i < 16; i++)
            release_list[s][i] = stall_release_queues[i];
        end
      join
      check_record(s, stall_quiet_queues[0], 1'b1);
      check_record(s, stall_quiet_queues[1], 1'b1);
      stall_drain();
    end

    quiesce();
    for (int s = 0; s < SLICES; s++)
      expect_reg((s << 12) | SLICE_BUFFERED, 0, $sformatf("slice %0d buffered releases", s));
    for (int i = 0; i < 16; i++) begin
      check_record(0, stall_admit_queues[i], 1'b0);
      check_record(0, stall_release_queues[i], 1'b0);
      check_record(2, stall_release_queues[i], 1'b0);
    end
    check_counters(0);
    check_counters(2);
  endtask

  // The lease table and the slices' ledgers agree on the first blocks. Each
  // leased block is held by its pool in the ledger of its slice, and a free
  // block by no slice.
  task automatic check_ledgers(input int blocks_checked);
    logic [31:0] entry;
    logic [31:0] word;
    logic [15:0] half;
    int leased;
    bit free_checked;
    leased = 0;
    free_checked = 1'b0;
    for (int b = 0; b < blocks_checked; b++) begin
      reg_read(LEASE_BASE + b, entry);
      if (entry[31:19] != '0 || entry[1:0] > 2'd1)
        fail($sformatf("lease table entry %0d reads 0x%08h with every RETURN in", b, entry));
      if (entry[1:0] == 2'd1) begin
        leased++;
        reg_read((int'(entry[3:2]) << 12) | LEDGER_BASE | (b >> 1), word);
        half = (b % 2 == 1) ? word[31:16] : word[15:0];
        if (half != {1'b1, 2'd0, entry[8:4], 8'd0})
          fail($sformatf("block %0d leased to slice %0d pool %0d, its ledger half reads 0x%04h", b, entry[3:2],
                         entry[8:4], half));
      end else if (entry[1:0] == 2'd0 && !free_checked) begin
        free_checked = 1'b1;
        for (int s = 0; s < SLICES; s++) begin
          reg_read((s << 12) | LEDGER_BASE | (b >> 1), word);
          half = (b % 2 == 1) ? word[31:16] : word[15:0];
          if (half != '0)
            fail($sformatf("free block %0d is in the ledger of slice %0d as 0x%04h", b, s, half));
        end
      end
    end
    if (leased == 0)
      fail($sformatf("no block among the first %0d is leased", blocks_checked));
  endtask

  task automatic check_over_limit(input int s, input int pool);
    logic [31:0] blocks;
    reg_read(pool_address(s, pool, 0), blocks);
    if (expected_used[s][pool] <= BLOCK_CELLS * int'(blocks))
      fail($sformatf("slice %0d pool %0d: %0d cells against %0d blocks, the reclaim case was not reached", s, pool,
                     expected_used[s][pool], blocks));
  endtask

  // A full pool holds at least two blocks and more cells than it could keep
  // after giving one back. Its REVOKE then cannot be answered by a RETURN.
  task automatic wait_pool_full(input int s, input int pool, input longint deadline);
    while (!(pool_blocks[s][pool] >= 2 && pool_used[s][pool] > BLOCK_CELLS * (pool_blocks[s][pool] - 1))
           && core_cycle < deadline)
      @(negedge clk_core);
    if (!(pool_blocks[s][pool] >= 2 && pool_used[s][pool] > BLOCK_CELLS * (pool_blocks[s][pool] - 1)))
      fail($sformatf("slice %0d pool %0d: %0d cells in %0d blocks, the pool did not fill", s, pool,
                     pool_used[s][pool], pool_blocks[s][pool]));
  endtask

  task automatic wait_pool_reclaimed(input int s, input int pool, input longint deadline, input int rounds);
    while (!pool_reclaimed[s][pool] && core_cycle < deadline)
      @(negedge clk_core);
    if (!pool_reclaimed[s][pool])
      fail($sformatf("slice %0d pool %0d: no RECLAIM within %0d REPORT rounds of the lowered limits", s, pool,
                     rounds));
  endtask

  // Grant, revoke, return and reclaim churn on two hot pools per slice, with
  // the revoke time-out short enough that RETURN and RECLAIM cross.
  task automatic run_lease();
    localparam int RECLAIM_ROUNDS = 8;
    longint deadline;
    int timeouts [3];
    int blocks;
    int held_total;
    int block_sum;
    logic [31:0] data;
    logic [31:0] used_word;
    timeouts[0] = 2;
    timeouts[1] = 8;
    timeouts[2] = 20;
    power_up();
    reg_write_word(LEASE_HIGH, BLOCK_CELLS);
    reg_write_word(LEASE_FREE_LOW, 1023);
    for (int s = 0; s < SLICES; s++)
      set_lists_by_pool(s, 2 * s, 2);
    for (int phase = 0; phase < 3; phase++) begin
      reg_write_word(LEASE_TIMEOUT, timeouts[phase]);
      set_traffic(REQUEST_LIST, 100, RELEASE_OLDEST, 20);
      for (int step = 0; step < 30; step++) begin
        release_depth[step % SLICES] = 20 + 25 * (step % 10);
        core_wait(60);
      end
      lease_snapshot(phase, 2 * phase, 2);
    end

    // Pool 0 of slice 1 and pool 3 of slice 3 grow and fill, then every pool
    // with two blocks is revoked. Their RETURNs cannot start, the time-out
    // turns the revokes into RECLAIMs, and the pools stay over their lowered
    // limits until cells leave.
    reg_write_word(LEASE_LOW, 'h7FFFF);
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    set_traffic(REQUEST_IDLE, 0, RELEASE_ALL, 0);
    set_lists_by_pool(1, 0, 1);
    set_lists_by_pool(3, 3, 1);
    @(negedge clk_core);
    for (int s = 1; s < SLICES; s += 2) begin
      request_pattern[s] = REQUEST_LIST;
      request_load[s] = 100;
      release_pattern[s] = RELEASE_IDLE;
    end
    // three REPORT rounds of grants
    core_wait(3 * REPORT_ROUND);
    deadline = core_cycle + REPORT_ROUND;
    wait_pool_full(1, 0, deadline);
    wait_pool_full(3, 3, deadline);
    reg_write_word(LEASE_TIMEOUT, 16);
    reg_write_word(LEASE_LOW, 0);
    reg_write_word(LEASE_HIGH, 0);

    // Revokes are paced at six open at a time, and a pool's REVOKE goes out
    // only at its own REPORT. How many rounds pass before both pools find a
    // place depends on where the writes end in the REPORT round, so we wait
    // for their RECLAIMs and not for a fixed count of cycles.
    deadline = core_cycle + RECLAIM_ROUNDS * REPORT_ROUND;
    wait_pool_reclaimed(1, 0, deadline, RECLAIM_ROUNDS);
    wait_pool_reclaimed(3, 3, deadline, RECLAIM_ROUNDS);
    lease_snapshot(1, 0, 1);
    lease_snapshot(3, 3, 1);
    check_over_limit(1, 0);
    check_over_limit(3, 3);

    // no more grants or revokes, then everything goes back
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    set_traffic(REQUEST_IDLE, 0, RELEASE_ALL, 0);
    core_wait(800);
    quiesce();
    reg_read(LEASE_FREE_COUNT, data);
    held_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(LEASE_HELD + s, used_word);
      held_total += int'(used_word);
      expect_reg((s << 12) | SLICE_ERRORS, 0, $sformatf("slice %0d message errors", s));
      if (s == 1 || s == 2) begin
        block_sum = 0;
        for (int p = 0; p < N_POOLS; p++) begin
          if (s == 2) begin
            check_used(s, p, blocks, data);
          end else begin
            reg_read(pool_address(s, p, 0), data);
            blocks = int'(data);
          end
          block_sum += blocks;
        end
        if (block_sum != int'(used_word))
          fail($sformatf("slice %0d pools hold %0d blocks, the lease table %0d", s, block_sum, used_word));
      end
    end
    reg_read(LEASE_FREE_COUNT, data);
    if (held_total + int'(data) != N_BLOCKS)
      fail($sformatf("%0d blocks held and %0d free", held_total, data));
    expect_reg(LEASE_ERRORS, 0, "lease message errors");
    check_ledgers(16);
  endtask

  task automatic run_d2d();
    int link_ups_before;
    int blocks;
    int blocks_six;
    int blocks_seven;
    int waited;
    logic [31:0] used_word;
    peer_ready_en = 1'b0;
    power_up();

    // first grants come without any report from a peer
    set_traffic(REQUEST_UNIFORM, 40, RELEASE_OLDEST, 16);
    core_wait(REPORT_ROUND + 100);
    if (admits_seen == 0)
      fail("no cell admitted after power-up without peer reports");
    expect_reg(TOP_BASE + 1, 0, "link_up while the peer is not ready");
    set_die(2);
    link_ups_before = link_ups;
    peer_ready_en = 1'b1;
    d2d_wait(300);
    check_link_recovered("the peer became ready", link_ups_before);
    expect_reg(TOP_BASE + 1, 1, "link_up");

    // peer reports, and flits that must not be stored
    peer_push(report_flit(1, 0, 1234));
    peer_push(report_flit(3, 5, 77));
    peer_push(report_flit(7, 15, 200000));
    peer_push(report_flit(4, 20, 31337));
    peer_push(report_flit(2, 4, 999));
    peer_push(report_flit(4, 3, 1000));
    peer_push({4'h2, 3'd6, 5'd1, 34'd0, 18'd555});
    d2d_wait(300);
    check_estimate(4, 3);
    check_estimate(4, 9);
    check_estimate(1, 0);
    check_estimate(3, 5);
    check_estimate(7, 15);
    check_estimate(4, 20);
    check_estimate(2, 4);
    check_estimate(6, 1);

    // a burst at the full credit rate, then a peer that stops reading
    for (int i = 0; i < 160; i++)
      peer_push(report_flit(5, 21 + i % 11, int'($urandom % 262144)));
    waited = 0;
    while (peer_queue_count > 0 && waited < 3000) begin
      d2d_wait(10);
      waited += 10;
    end
    if (peer_queue_count > 0)
      fail("design stopped returning credits during a burst");
    peer_consume = CONSUME_STALL;
    d2d_wait(700);
    peer_consume = CONSUME_SLOW;
    d2d_wait(200);
    peer_consume = CONSUME_FAST;
    check_estimate(5, 21);

    // A pool's own level is at most 64 cells for each of the 512 blocks, so
    // with the reserve one above that only the pool that peers report as free
    // may grow. Both pools are filled to their limit, so each report asks for
    // a block.
    peer_mode = PEER_IDLE;
    peer_push(report_flit(1, 6, 120000));
    peer_push(report_flit(3, 6, 120000));
    reg_write_word(LEASE_RESERVE, BLOCK_CELLS * N_BLOCKS + 1);
    quiesce();
    check_used(0, 6, blocks_six, used_word);
    check_used(0, 7, blocks_seven, used_word);
    set_lists_by_pool(0, 6, 2);
    @(negedge clk_core);
    request_pattern[0] = REQUEST_LIST;
    request_load[0] = 100;
    release_pattern[0] = RELEASE_OLDEST;
    release_depth[0] = 2 * BLOCK_CELLS * (blocks_six + blocks_seven) + 100;
    core_wait(2 * REPORT_ROUND + 200);
    quiesce();
    check_used(0, 6, blocks, used_word);
    if (blocks <= blocks_six)
      fail($sformatf("pool 6 stays at %0d blocks although peers report room", blocks));
    check_used(0, 7, blocks, used_word);
    if (blocks != blocks_seven)
      fail($sformatf("pool 7 went from %0d to %0d blocks with the estimate below the reserve", blocks_seven,
                     blocks));

    // the peer drops its ready for a while
    link_ups_before = link_ups;
    @(negedge clk_d2d);
    peer_ready_en = 1'b0;
    d2d_wait(12);
    peer_ready_en = 1'b1;
    d2d_wait(300);
    check_link_recovered("the peer dropped its ready", link_ups_before);
    check_counters(0);
  endtask

  task automatic run_regs();
    int quiet [SLICES];
    int blocks;
    int queue;
    int other;
    int drops_before;
    logic [31:0] used_word;
    logic [31:0] data;
    power_up();
    set_traffic(REQUEST_UNIFORM, 30, RELEASE_OLDEST, 16);
    core_wait(REPORT_ROUND + 64);

    // reset values and read-only registers
    expect_reg(LEASE_LOW, 64, "LOW");
    expect_reg(LEASE_HIGH, 256, "HIGH");
    expect_reg(LEASE_FREE_LOW, 32, "FREE_LOW");
    expect_reg(LEASE_RESERVE, 64, "RESERVE");
    expect_reg(LEASE_TIMEOUT, 2048, "TIMEOUT");
    for (int s = 0; s < SLICES; s++)
      expect_reg((s << 12) | SLICE_STATUS, {16'(N_POOLS), 14'd0, 2'(s)}, $sformatf("slice %0d status", s));
    expect_reg(TOP_BASE, 0, "die_id");
    expect_reg((2 << 12) | 'hC07, 0, "unused slice register");
    expect_reg((3 << 12) | 'h900, 0, "unused slice register");
    expect_reg('h6000, 0, "unused target");
    expect_reg('hF123, 0, "unused target");
    reg_write_word((1 << 12) | SLICE_STATUS, 32'hFFFF_FFFF);
    expect_reg((1 << 12) | SLICE_STATUS, {16'(N_POOLS), 14'd0, 2'd1}, "slice 1 status after a write");
    set_die(6);
    expect_reg(TOP_BASE, 6, "die_id");
    reg_write_word(TOP_BASE, 'hFE);
    expect_reg(TOP_BASE, 6, "die_id is three bits");
    reg_write_word(LEASE_BASE, 3);
    reg_write_word('h6000, 2);
    expect_reg(TOP_BASE, 6, "die_id after writes to offset 0 of other targets");
    reg_write_word(LEASE_LOW, 100);
    expect_reg(LEASE_LOW, 100, "LOW");
    reg_write_word(LEASE_LOW, 64);
    reg_write_word(LEASE_ERRORS, 32'h1234);
    expect_reg(LEASE_ERRORS, 0, "lease error count after a write");
    reg_write_word(LEASE_BASE + 'h900, 32'h55);
    expect_reg(LEASE_BASE + 'h900, 0, "unused lease register");

    // record writes and reads under full traffic
    set_traffic(REQUEST_UNIFORM, 100, RELEASE_OLDEST, 32);
    for (int s = 0; s < SLICES; s++) begin
      quiet[s] = 200;
      while (bank_index(quiet[s]) != s)
        quiet[s]++;
      reserve(s, quiet[s]);
    end
    core_wait(32);
    for (int s = 0; s < SLICES; s++) begin
      write_record(s, quiet[s], 20 + s, 50 + s, 2 - s, 1000 + s);
      check_record(s, quiet[s], 1'b1);
    end

    // Slices 1 and 3 admit only to the bank of their quiet queue, so a read of
    // it must raise their starvation guard. Slice 2 admits only to bank 0 and
    // must not stall.
    @(negedge clk_core);
    for (int s = 1; s < SLICES; s++) begin
      list_length[s] = 0;
      for (int q = 0; q < N_QUEUES; q++)
        if (bank_index(q) == ((s == 2) ? 0 : s) && !reserved[s][q]) begin
          list_queue[s][list_length[s]] = q;
          list_length[s]++;
        end
      list_random[s] = 1'b1;
      request_pattern[s] = REQUEST_LIST;
      release_pattern[s] = RELEASE_IDLE;
    end
    core_wait(16);
    for (int s = 1; s < SLICES; s++)
      ready_low_cycles[s] = 0;
    check_record(1, quiet[1], 1'b0);
    check_record(2, quiet[2], 1'b0);
    check_record(3, quiet[3], 1'b0);
    if (ready_low_cycles[1] == 0)
      fail("slice 1: a starved register read never held adm_req_ready low");
    if (ready_low_cycles[3] == 0)
      fail("slice 3: a starved register read never held adm_req_ready low");
    if (ready_low_cycles[2] != 0)
      fail($sformatf("slice 2: adm_req_ready low for %0d cycles for a read of an idle bank", ready_low_cycles[2]));
    for (int s = 0; s < SLICES; s++)
      reserved[s][quiet[s]] = 1'b0;
    set_traffic(REQUEST_UNIFORM, 100, RELEASE_OLDEST, 32);
    core_wait(500);

    // pool and status registers
    quiesce();
    for (int p = 0; p < N_POOLS; p++) begin
      check_used(3, p, blocks, used_word);
      if (blocks < 1)
        fail($sformatf("slice 3 pool %0d holds no block after the first reports", p));
    end
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
      check_record(s, quiet[s], 1'b1);
    end
    check_busiest(0, 2);

    // A drop count written while its queue is admitted in every other cycle
    // enters the bank between two of those admissions. Each admission names
    // a pool that does not exist and adds a drop, so the count read back must
    // build on the written value. The bench cannot tell where the write fell
    // among the admissions, so the count read back becomes the expected one.
    bogus_pool_percent = 100;
    for (int b = 0; b < 4; b++) begin
      queue = 300;
      while (bank_index(queue) != b || held[0][queue] > 0 || reserved[0][queue])
        queue++;
      other = 300;
      while (bank_index(other) == b || held[0][other] > 0 || reserved[0][other])
        other++;
      drops_before = expected_drops[0][queue];
      @(negedge clk_core);
      list_length[0] = 2;
      list_position[0] = 0;
      list_random[0] = 1'b0;
      list_queue[0][0] = queue;
      list_queue[0][1] = other;
      request_pattern[0] = REQUEST_LIST;
      request_load[0] = 100;
      core_wait(8);
      reg_write_word(record_address(0, queue, 1), {4'(b - 2), 28'(WRITTEN_DROPS)});
      core_wait(8);
      quiesce();
      reg_read(record_address(0, queue, 1), data);
      if (data[31:28] != 4'(b - 2) || int'(data[27:0]) < WRITTEN_DROPS
          || int'(data[27:0]) > WRITTEN_DROPS + expected_drops[0][queue] - drops_before)
        fail($sformatf("slice 0 queue %0d: shift %0d and %0d drops after writing %0d and %0d under admissions",
                       queue, $signed(data[31:28]), data[27:0], b - 2, WRITTEN_DROPS));
      expected_shift[0][queue] = b - 2;
      expected_drops[0][queue] = int'(data[27:0]);
    end

    // One queue admitted in every cycle with a pool that does not exist, so
    // three drops of one record are in the pipeline together.
    for (int b = 0; b < 4; b++) begin
      queue = 400;
      while (bank_index(queue) != b || held[0][queue] > 0 || reserved[0][queue])
        queue++;
      @(negedge clk_core);
      list_length[0] = 1;
      list_position[0] = 0;
      list_random[0] = 1'b0;
      list_queue[0][0] = queue;
      request_pattern[0] = REQUEST_LIST;
      request_load[0] = 100;
      core_wait(12);
      quiesce();
      check_record(0, queue, 1'b1);
    end
    bogus_pool_percent = 0;
    check_counters(0);
  endtask

  task automatic run_limits();
    int idle_pool;
    int blocks;
    int free;
    int occupancy;
    int admitted_count;
    int shift_queue [16];
    int empty_queue;
    int saturate_queue;
    int range_queue;
    int pair_queue;
    int bogus_queue;
    longint limit;
    bit admitted;
    bit expected;
    logic [31:0] used_word;
    logic [31:0] data;
    power_up();
    idle_pool = N_POOLS - 1;
    traffic_pools = N_POOLS - 1;
    empty_queue = 430;
    saturate_queue = 420;
    range_queue = 421;
    pair_queue = 422;
    bogus_queue = 440;
    for (int i = 0; i < 16; i++)
      shift_queue[i] = 400 + i;
    for (int s = 0; s < SLICES; s++) begin
      reserve(s, empty_queue);
      reserve(s, bogus_queue);
    end
    for (int i = 0; i < 16; i++)
      reserve(0, shift_queue[i]);
    reserve(0, saturate_queue);
    reserve(0, range_queue);
    reserve(0, pair_queue);

    // The idle pool needs 512 free cells, so that the largest shift takes the
    // occupancy to its top. Peers report the idle pool as empty and RESERVE
    // is set beyond what any other pool can show, so only the idle pools are
    // granted blocks until slice 0 holds eight of them.
    for (int die = 1; die < 8; die++)
      peer_push(report_flit(die, idle_pool, (1 << 18) - 1));
    reg_write_word(LEASE_RESERVE, IDLE_RESERVE);
    reg_write_word(LEASE_LOW, 'h7FFFF);
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    blocks = 0;
    for (int round = 0; round < 12 && blocks < 8; round++) begin
      core_wait(REPORT_ROUND);
      reg_read(pool_address(0, idle_pool, 0), used_word);
      blocks = int'(used_word);
    end
    if (blocks < 8)
      fail($sformatf("idle pool holds %0d blocks with only its reports above the reserve", blocks));

    // every report is granted until the blocks run out
    reg_write_word(LEASE_RESERVE, 64);
    bogus_pool_percent = 5;
    release_multi_percent = 30;
    set_traffic(REQUEST_UNIFORM, 60, RELEASE_OLDEST, 32);
    core_wait(REPORT_ROUND);

    // pools that do not exist
    admit_direct(0, range_queue, N_POOLS, admitted);
    admit_direct(0, range_queue, 31, admitted);

    // Releases to empty queues, and a release that names no pool. The first
    // goes out twice in a row, so the second meets the first in the pipeline.
    for (int s = 0; s < SLICES; s++) begin
      release_direct(s, empty_queue, idle_pool, 1, 1'b0, 2);
      release_direct(s, empty_queue, 25, 4, 1'b0);
    end
    admitted_count = 0;
    for (int i = 0; i < 3; i++) begin
      admit_direct(1, bogus_queue, bogus_queue % traffic_pools, admitted);
      admitted_count += admitted;
    end
    if (admitted_count > 0)
      release_direct(1, bogus_queue, 20, 1, 1'b1);

    // drop counter at its top
    write_record(0, saturate_queue, OCC_MAX, OCC_MAX, -8, DROP_MAX - 2);
    for (int i = 0; i < 4; i++) begin
      admit_direct(0, saturate_queue, saturate_queue % traffic_pools, admitted);
      if (admitted)
        fail("admission with occupancy 65535 and shift -8 was admitted");
    end
    check_record(0, saturate_queue, 1'b1);

    // Grants go on until the map is empty, so the search for the lowest free
    // block has walked every part of it.
    reg_read(LEASE_FREE_COUNT, data);
    for (int round = 0; round < 12 && data != 0; round++) begin
      core_wait(REPORT_ROUND);
      reg_read(LEASE_FREE_COUNT, data);
    end
    if (data != 0)
      fail($sformatf("%0d blocks still free after every report was granted", data));

    // Stop the lease engine. The upper blocks were granted last, when few
    // were left, so a fault in the search shows there.
    reg_write_word(LEASE_LOW, 0);
    core_wait(300);
    quiesce();
    for (int b = 400; b < 416; b++) begin
      reg_read(LEASE_BASE + b, data);
      if (data[1:0] != 2'd1)
        fail($sformatf("lease table entry %0d reads 0x%08h with no block free", b, data));
    end
    check_used(0, idle_pool, blocks, used_word);
    free = BLOCK_CELLS * blocks - expected_used[0][idle_pool];
    if (free < 512)
      fail($sformatf("idle pool has %0d free cells, too few to take the occupancy to its top", free));

    // every shift value, just below and at its threshold
    for (int i = 0; i < 16; i++) begin
      limit = threshold(free, i - 8);
      occupancy = (limit >= 1) ? int'((limit - 1 > OCC_MAX) ? OCC_MAX : limit - 1) : 0;
      write_record(0, shift_queue[i], occupancy, occupancy, i - 8, 0);
      for (int attempt = 0; attempt < 2; attempt++) begin
        expected = free >= 1 && longint'(occupancy) < threshold(free, i - 8);
        admit_direct(0, shift_queue[i], idle_pool, admitted);
        if (admitted != expected)
          fail($sformatf("shift %0d, occupancy %0d, free %0d: admit %0b, expected %0b", i - 8, occupancy, free,
                         admitted, expected));
        if (admitted) begin
          free--;
          occupancy = min_int(occupancy + 1, OCC_MAX);
        end
      end
    end
    check_record(0, shift_queue[0], 1'b1);
    check_record(0, shift_queue[8], 1'b1);
    check_record(0, shift_queue[15], 1'b1);

    // Two releases of one queue in consecutive cycles. The second arrives while
    // the first leaves the coalescing buffer, and must not be merged into it.
    for (int i = 0; i < 4; i++)
      admit_direct(0, pair_queue, idle_pool, admitted);
    release_direct(0, pair_queue, idle_pool, 1, 1'b1, 2);
    core_wait(16);
    check_record(0, pair_queue, 1'b0);
    check_used_count(0, idle_pool);

    for (int s = 0; s < SLICES; s++)
      check_record(s, empty_queue, 1'b1);
    check_record(0, range_queue, 1'b1);
    check_record(1, bogus_queue, 1'b1);
    check_used(1, bogus_queue % traffic_pools, blocks, used_word);
    for (int s = 1; s < SLICES; s++)
      check_used(s, idle_pool, blocks, used_word);
    check_counters(0);
    check_counters(1);
  endtask

  // A read of HIGH in flight when rst_core_n falls, then a read of RESERVE.
  // Offset 0 lets the reset reach the port on the core edge that would issue
  // the read, and each further offset falls one core cycle later, until the
  // pin falls after the port has sampled the end of the first request.
  localparam int CORE_RESET_OFFSETS = 120;
  localparam logic [31:0] SWEEP_HIGH = 32'h1234;

  task automatic sweep_core_reset_read();
    logic [31:0] first;
    logic [31:0] second;
    real reset_time;
    bit passed_end;
    requests_seen = 0;
    acks_seen = 0;
    ack_watch_on = 1'b1;
    passed_end = 1'b0;
    for (int offset = 0; offset < CORE_RESET_OFFSETS && !passed_end; offset++) begin
      reg_write_word(LEASE_HIGH, SWEEP_HIGH);
      ack_watch_offset = offset;
      request_fall_time = -1.0;
      fork
        begin
          reg_read(LEASE_HIGH, first);
          reg_read(LEASE_RESERVE, second);
        end
        begin
          wait (reg_req);
          @(posedge clk_reg);
          if (offset == 0) begin
            #0.01;
          end else begin
            repeat (offset) @(posedge clk_core);
            #(core_period * 0.3);
          end
          reset_time = $realtime;
          rst_core_n = 1'b0;
          repeat (6) @(posedge clk_core);
          #(core_period * 0.3);
          rst_core_n = 1'b1;
        end
      join
      passed_end = request_fall_time >= 0.0 && reset_time > request_fall_time;

      // before the reset or after it, and the next read its own
      if (first != SWEEP_HIGH && first != 256)
        fail($sformatf("core reset at offset %0d: HIGH read 0x%08h, expected 0x%08h or 0x100", offset, first,
                       SWEEP_HIGH));
      if (second != 64)
        fail($sformatf("core reset at offset %0d: RESERVE read 0x%08h after the reset, expected 0x40", offset,
                       second));
    end
    if (!passed_end)
      fail($sformatf("core reset sweep: the reset never fell after the read in %0d offsets", CORE_RESET_OFFSETS));

    // a late acknowledge
    reg_wait(8);
    if (acks_seen != requests_seen)
      fail($sformatf("core reset sweep: %0d acknowledges for %0d requests", acks_seen, requests_seen));
    ack_watch_on = 1'b0;
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] used_word;
    bit admitted;
    int admitted_count;
    int blocks;
    int link_ups_before;
    power_up();
    set_die(3);
    peer_mode = PEER_PERIODIC;
    peer_period = 8;
    set_traffic(REQUEST_UNIFORM, 80, RELEASE_OLDEST, 24);
    core_wait(REPORT_ROUND + 64);

    // cells of queue 9 admitted before the reset are never released
    reserve(0, 9);
    for (int i = 0; i < 3; i++)
      admit_direct(0, 9, 9 % traffic_pools, admitted);
    set_traffic(REQUEST_UNIFORM, 100, RELEASE_OLDEST, 24);
    core_wait(40);

    // reset in mid-traffic with a register read in flight, then a release
    // and an admission in the first cycle after it
    for (int s = 0; s < SLICES; s++)
      after_reset_queue[s] = 9 + 64 * s;
    release_after_reset = 1'b1;
    link_ups_before = link_ups;
    fork
      begin
        reg_read(TOP_BASE, data);
        if (data != 3 && data != 0)
          fail($sformatf("die_id read across a core reset gave %0d", data));
      end
      begin
        reg_wait(2);
        pulse_core_reset(5);
      end
    join
    core_wait(20);
    release_direct(0, 9, 9 % traffic_pools, 2, 1'b0);
    core_wait(100);
    release_direct(0, 9, 9 % traffic_pools, 1, 1'b0);
    wait_sweep();
    expect_reg(TOP_BASE, 0, "die_id after a core reset");
    set_die(3);
    d2d_wait(600);
    check_link_recovered("rst_core_n", link_ups_before);
    core_wait(REPORT_ROUND + 64);

    admitted_count = 0;
    for (int i = 0; i < 3; i++) begin
      admit_direct(0, 9, 9 % traffic_pools, admitted);
      admitted_count += admitted;
    end
    if (admitted_count == 0)
      fail("queue 9 admitted nothing after the core reset");
    quiesce();
    check_record(0, 9, 1'b1);
    check_used(0, 9 % traffic_pools, blocks, used_word);
    for (int s = 0; s < SLICES; s++)
      check_counters(s);
    check_busiest(2, 2);

    // Register read across a core reset, in mid-traffic. The peer keeps the
    // link down meanwhile, because a report loaded just before a reset can
    // still leave in its first link cycles and would then count as the first
    // report after it.
    set_traffic(REQUEST_UNIFORM, 100, RELEASE_OLDEST, 24);
    peer_ready_en = 1'b0;
    link_ups_before = link_ups;
    sweep_core_reset_read();
    peer_ready_en = 1'b1;
    wait_sweep();
    set_die(3);
    d2d_wait(600);
    check_link_recovered("the core reset sweep", link_ups_before);
    quiesce();
    for (int s = 0; s < SLICES; s++)
      check_counters(s);
  endtask

  task automatic run_reset_d2d();
    int link_ups_before;
    power_up();
    set_die(3);
    peer_mode = PEER_PERIODIC;
    peer_period = 4;
    set_traffic(REQUEST_UNIFORM, 80, RELEASE_OLDEST, 24);
    core_wait(REPORT_ROUND / 2);
    peer_push(report_flit(5, 25, 1111));
    d2d_wait(500);
    check_estimate(5, 25);

    // the peer tries a flit in the first cycle after the reset ends
    force_flit = report_flit(5, 25, 4242);
    force_pending = 1'b1;
    link_ups_before = link_ups;
    pulse_d2d_reset(4);
    d2d_wait(400);
    check_link_recovered("rst_d2d_n", link_ups_before);
    peer_push(report_flit(6, 26, 5555));
    d2d_wait(300);
    check_estimate(5, 25);
    check_estimate(6, 26);

    // a short reset with the peer quiet
    peer_mode = PEER_IDLE;
    link_ups_before = link_ups;
    pulse_d2d_reset(2);
    d2d_wait(400);
    check_link_recovered("a short rst_d2d_n", link_ups_before);

    quiesce();
    for (int s = 0; s < SLICES; s++)
      check_counters(s);
    check_busiest(1, 2);
  endtask

  task automatic run_reset_reg();
    int queue;
    power_up();
    set_die(4);
    peer_mode = PEER_PERIODIC;
    peer_period = 16;
    set_traffic(REQUEST_UNIFORM, 80, RELEASE_OLDEST, 24);
    core_wait(REPORT_ROUND / 2);
    queue = 77;
    reserve(2, queue);
    core_wait(16);
    write_record(2, queue, 7, 9, 1, 42);

    // reset while a read waits for its acknowledge
    fork
      check_record(2, queue, 1'b1);
      begin
        reg_wait(2);
        pulse_reg_reset(3);
      end
    join

    // a request in the first cycle after the reset ends
    fork
      pulse_reg_reset(2);
      begin
        @(negedge clk_reg);
        wait (!rst_reg_n);
        expect_reg(TOP_BASE, 4, "die_id after a register-port reset");
      end
    join

    // A reset that falls 13 ns after the request is raised reaches the core
    // while the read is still on its way through the slices, so its answer
    // must be thrown away and the read repeated.
    fork
      check_record(2, queue, 1'b1);
      begin
        @(negedge clk_reg);
        @(posedge clk_reg);
        #(reg_period * 0.8);
        rst_reg_n = 1'b0;
        repeat (2) @(posedge clk_reg);
        #(reg_period * fraction());
        rst_reg_n = 1'b1;
      end
    join

    quiesce();
    for (int s = 0; s < SLICES; s++)
      check_counters(s);
    check_record(2, queue, 1'b1);
    check_busiest(3, 2);
  endtask

  function automatic int pick(input int a, input int b, input int c, input int d);
    case ($urandom % 4)
      0: return a;
      1: return b;
      2: return c;
      default: return d;
    endcase
  endfunction

  task automatic fill_pool(input int s, input int queue, input int pool, input int cells);
    bit admitted;
    for (int i = 0; i < cells; i++) begin
      admit_direct(s, queue, pool, admitted);
      if (!admitted)
        fail($sformatf("slice %0d: fill of pool %0d dropped a cell with %0d cells in use", s, pool,
                       expected_used[s][pool]));
    end
  endtask

  // The four slices in parallel, each up to the same number of cells in use
  task automatic fill_every_slice(input int queue, input int pool, input int cells_used);
    fork
      fill_pool(0, queue, pool, cells_used - expected_used[0][pool]);
      fill_pool(1, queue, pool, cells_used - expected_used[1][pool]);
      fill_pool(2, queue, pool, cells_used - expected_used[2][pool]);
      fill_pool(3, queue, pool, cells_used - expected_used[3][pool]);
    join
  endtask

  // Cases at exact limits of the slices' decisions and of the lease
  // estimate, each on pools that no other traffic uses.
  task automatic run_boundary();
    int return_pool;
    int return_queue;
    int pair_pool;
    int fill_queue;
    int first_queue;
    int second_queue;
    int estimate_pool;
    int estimate_queue;
    int blocks;
    int free;
    int reports;
    int waited;
    int low_peer;
    int high_peer;
    int estimate;
    bit admitted;
    logic [31:0] used_word;
    return_pool = 0;
    return_queue = 0;
    pair_pool = 9;
    fill_queue = 9;
    first_queue = 29;
    second_queue = 49;
    estimate_pool = 10;
    estimate_queue = 10;
    high_peer = 200000;
    power_up();

    // A reserve above the whole own level stops every grant from the pool
    // reported after this write on. The lease partition must count zero for
    // every slice that has not reported a pool yet.
    reg_write_word(LEASE_RESERVE, BLOCK_CELLS * N_BLOCKS + 1);
    core_wait(REPORT_ROUND + 64);
    for (int s = 0; s < SLICES; s++) begin
      check_used(s, N_POOLS - 1, blocks, used_word);
      if (blocks != 0)
        fail($sformatf("slice %0d pool %0d holds %0d blocks with the reserve above every estimate", s,
                       N_POOLS - 1, blocks));
    end
    reg_write_word(LEASE_RESERVE, 64);
    core_wait(REPORT_ROUND + 64);

    // Pool 1 of slice 0 and the last pool of slice 3 take every queue that
    // the cases below leave free, and gain a block with each of their reports.
    for (int s = 0; s < SLICES; s++)
      reserve(s, return_queue);
    reserve(0, fill_queue);
    reserve(0, first_queue);
    reserve(0, second_queue);
    reserve(0, estimate_queue);
    @(negedge clk_core);
    single_pool[0] = 1;
    single_pool[3] = N_POOLS - 1;
    for (int s = 0; s < SLICES; s += 3) begin
      request_pattern[s] = REQUEST_UNIFORM;
      request_load[s] = 100;
      release_pattern[s] = RELEASE_IDLE;
    end

    // A revoked pool with exactly 64 free cells and none of its admissions
    // under way returns the block at once. Each slice fills one pool to 64
    // cells over two blocks. LOW stays at zero while the revokes are out, so
    // that no grant follows a RETURN before the block counts are read.
    fill_every_slice(return_queue, return_pool, 1);
    core_wait(REPORT_ROUND + 64);
    for (int s = 0; s < SLICES; s++) begin
      check_used(s, return_pool, blocks, used_word);
      if (blocks != 2)
        fail($sformatf("slice %0d pool %0d holds %0d blocks, expected a second one for its first cell", s,
                       return_pool, blocks));
    end
    fill_every_slice(return_queue, return_pool, BLOCK_CELLS);
    reg_write_word(LEASE_LOW, 0);
    reg_write_word(LEASE_FREE_LOW, 1023);
    reg_write_word(LEASE_HIGH, BLOCK_CELLS);
    core_wait(REPORT_ROUND + 200);
    reg_write_word(LEASE_HIGH, 256);
    reg_write_word(LEASE_FREE_LOW, 32);
    for (int s = 0; s < SLICES; s++) begin
      check_used(s, return_pool, blocks, used_word);
      if (blocks != 1)
        fail($sformatf("slice %0d pool %0d holds %0d blocks after a revoke with 64 cells free", s, return_pool,
                       blocks));
      admit_direct(s, return_queue, return_pool, admitted);
      if (admitted)
        fail($sformatf("slice %0d pool %0d admitted a cell after returning its free block", s, return_pool));
    end
    reg_write_word(LEASE_LOW, 64);

    // pool 1 of slice 0 past 2,048 cells, the last pool of slice 3 past 32 blocks
    waited = 0;
    while (expected_used[0][1] < 2048 + BLOCK_CELLS && waited < 48) begin
      core_wait(REPORT_ROUND);
      waited++;
    end
    core_wait(2 * REPORT_ROUND);
    if (expected_used[0][1] < 2048)
      fail($sformatf("slice 0 pool 1 reached only %0d cells in use", expected_used[0][1]));
    quiesce();
    check_used(3, N_POOLS - 1, blocks, used_word);
    if (blocks < 32)
      fail($sformatf("slice 3 pool %0d reached only %0d blocks", N_POOLS - 1, blocks));

    // From here on no pool is granted a block unless the test sets the
    // reserve for it.
    reg_write_word(LEASE_RESERVE, 'hFFFFFF);

    // Free space of exactly one cell. The second of two admissions in
    // consecutive cycles is decided with the first one counted.
    write_record(0, fill_queue, 0, 0, 7, 0);
    check_used(0, pair_pool, blocks, used_word);
    free = BLOCK_CELLS * blocks - expected_used[0][pair_pool];
    fill_pool(0, fill_queue, pair_pool, free - 2);
    admit_pair(0, first_queue, second_queue, pair_pool);
    if (expected_occupancy[0][first_queue] != 1 || expected_occupancy[0][second_queue] != 1)
      fail($sformatf("slice 0: back-to-back admissions with 2 and 1 cells free gave occupancies %0d and %0d",
                     expected_occupancy[0][first_queue], expected_occupancy[0][second_queue]));
    admit_direct(0, second_queue, pair_pool, admitted);
    if (admitted)
      fail($sformatf("slice 0 pool %0d admitted a cell with none free", pair_pool));

    // The other slices hold no cell of the pool, and a release of one cell
    // must leave their count at zero.
    for (int s = 1; s < SLICES; s++)
      release_direct(s, fill_queue, pair_pool, 1, 1'b0);
    core_wait(16);
    for (int s = 1; s < SLICES; s++)
      check_used_count(s, pair_pool);

    // The estimate at the reserve. Dies 4 to 7 lift the estimate of one pool
    // far above all others, die 1 sets bit 8 of the partial sum, and only
    // slice 0 reports the pool below LOW. The own level is taken from the
    // design's next d2d report of the pool, once every slice has reported it.
    admit_direct(0, estimate_queue, estimate_pool, admitted);
    core_wait(REPORT_ROUND + 64);
    reports = own_level_reports[estimate_pool];
    waited = 0;
    while (own_level_reports[estimate_pool] == reports && waited < 2 * REPORT_ROUND) begin
      @(negedge clk_core);
      waited++;
    end
    if (own_level_reports[estimate_pool] == reports)
      fail($sformatf("no d2d report for pool %0d", estimate_pool));
    low_peer = (own_level[estimate_pool] & 'h100) != 0 ? 'h200 : 'h100;
    peer_push(report_flit(1, estimate_pool, low_peer));
    for (int die = 4; die < 8; die++)
      peer_push(report_flit(die, estimate_pool, high_peer));
    d2d_wait(200);
    check_estimate(1, estimate_pool);
    check_estimate(7, estimate_pool);
    estimate = own_level[estimate_pool] + low_peer + 4 * high_peer;
    reg_write_word(LEASE_RESERVE, estimate + 1);
    core_wait(REPORT_ROUND + 64);
    check_used(0, estimate_pool, blocks, used_word);
    if (blocks != 1)
      fail($sformatf("pool %0d granted with its estimate one below the reserve", estimate_pool));
    reg_write_word(LEASE_RESERVE, estimate);
    core_wait(REPORT_ROUND + 64);
    check_used(0, estimate_pool, blocks, used_word);
    if (blocks != 2)
      fail($sformatf("pool %0d not granted with its estimate at the reserve", estimate_pool));

    reg_write_word(LEASE_RESERVE, 64);
    core_wait(REPORT_ROUND);
    quiesce();
    check_counters(0);
    for (int p = 0; p < N_POOLS; p++)
      check_used_count(0, p);
    expect_reg(LEASE_ERRORS, 0, "lease message errors");
  endtask

  // Return burst. Every pool of every slice holds two blocks and 65 cells when
  // HIGH drops to zero, so each REPORT opens a revoke that the pool cannot
  // answer with 63 cells free. One released cell per pool then lets the
  // RETURNs of all four slices start within a few tens of cycles, while the
  // lease engine takes one message every four.
  localparam int BURST_CELLS = BLOCK_CELLS + 1;
  localparam int BURST_WINDOW = 24;
  localparam int BURST_ARRIVALS = 256;

  // The lease receive FIFO and the RETURNs reaching it are taken from the
  // reference model, for figures only, because a netlist run has no such
  // names inside the design.
  bit burst_watch = 1'b0;
  int burst_fifo_peak = 0;
  int burst_returns = 0;
  longint burst_arrival [BURST_ARRIVALS];

  // whether the slot that reaches the lease station next is one that it holds
  function automatic bit lease_slot_held();
    for (int i = 0; i < model.held_count[0]; i++)
      if (model.held_order[0][i] == model.phase[0])
        return 1'b1;
    return 1'b0;
  endfunction

  always @(negedge clk_core) begin
    ring_msg_t arriving;
    if (burst_watch) begin
      burst_fifo_peak = max_int(burst_fifo_peak, model.rx_count[0]);
      arriving = model.slot_msg[1];
      // A RETURN that the lease station holds comes round again, and only its
      // first arrival counts.
      if (model.slot_valid[1] && arriving.dst == STATION_LEASE && arriving.kind == MSG_RETURN
          && !lease_slot_held()) begin
        if (burst_returns < BURST_ARRIVALS)
          burst_arrival[burst_returns] = core_cycle;
        burst_returns++;
      end
    end
  end

  // Admissions on consecutive cycles, one cell of each pool in turn, with the
  // cells of a pool spread over its own queues so that no queue nears its
  // threshold
  task automatic burst_fill(input int s, input int first_cell, input int cells);
    int queues;
    int waited;
    queues = N_QUEUES / N_POOLS;
    @(negedge clk_core);
    for (int cell_index = first_cell; cell_index < first_cell + cells; cell_index++)
      for (int p = 0; p < N_POOLS; p++) begin
        while (directed_pending[s])
          @(negedge clk_core);
        directed_queue[s] = p + N_POOLS * (cell_index % queues);
        directed_pool[s] = p;
        directed_pending[s] = 1'b1;
      end
    waited = 0;
    while ((directed_pending[s] || pending_count[s] > 0) && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  task automatic burst_fill_every_slice(input int first_cell, input int cells);
    fork
      burst_fill(0, first_cell, cells);
      burst_fill(1, first_cell, cells);
      burst_fill(2, first_cell, cells);
      burst_fill(3, first_cell, cells);
    join
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < N_POOLS; p++)
        if (expected_used[s][p] != first_cell + cells)
          fail($sformatf("burst set-up: slice %0d pool %0d holds %0d cells, expected %0d", s, p,
                         expected_used[s][p], first_cell + cells));
  endtask

  task automatic run_return_burst();
    logic [31:0] data;
    logic [31:0] free_count;
    logic [31:0] errors;
    int blocks [SLICES][N_POOLS];
    logic [31:0] status [SLICES][N_POOLS];
    int lease_held [SLICES];
    int slice_errors [SLICES];
    int slice_sum;
    int held_sum;
    int revokes_open;
    int window_peak;
    int in_window;
    power_up();

    // two blocks in every pool: the first grant on an empty pool, the second
    // once one cell is in
    core_wait(REPORT_ROUND + 64);
    burst_fill_every_slice(0, 1);
    core_wait(REPORT_ROUND + 64);
    reg_write_word(LEASE_LOW, 0);
    expect_reg(LEASE_FREE_COUNT, N_BLOCKS - 2 * SLICES * N_POOLS, "burst set-up: free blocks");
    for (int s = 0; s < SLICES; s++)
      expect_reg(LEASE_HELD + s, 2 * N_POOLS, $sformatf("burst set-up: blocks of slice %0d", s));

    // 65 cells on 128 of quota, one short of a returnable block
    burst_fill_every_slice(1, BURST_CELLS - 1);

    // A revoke for every pool. TIMEOUT is beyond the 16-bit age, so none
    // becomes a RECLAIM before the burst.
    reg_write_word(LEASE_TIMEOUT, 'h10000);
    reg_write_word(LEASE_FREE_LOW, 1023);
    reg_write_word(LEASE_HIGH, 0);
    core_wait(REPORT_ROUND + 64);
    revokes_open = 0;
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < N_POOLS; p++) begin
        reg_read(pool_address(s, p, 1), data);
        if (data[31])
          revokes_open++;
        if (data[30])
          fail($sformatf("burst set-up: slice %0d pool %0d reclaimed with TIMEOUT at 0x10000", s, p));
      end
    $display("FIGURE burst_revokes_open %0d", revokes_open);
    if (revokes_open == 0)
      fail("burst set-up: no revoke is open, the burst case was not reached");

    // one cell of pool p from every slice in the p-th cycle
    @(negedge clk_core);
    burst_fifo_peak = 0;
    burst_returns = 0;
    burst_watch = 1'b1;
    $display("FIGURE burst_start_ns %0.0f", $realtime - test_origin);
    for (int p = 0; p < N_POOLS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        directed_release_queue[s] = p;
        directed_release_pool[s] = p;
        directed_release_count[s] = 1;
        directed_release_held[s] = 1'b1;
        directed_release_times[s] = 1;
        directed_release_pending[s] = 1'b1;
      end
      @(negedge clk_core);
    end
    core_wait(8 * SLICES * N_POOLS);
    burst_watch = 1'b0;

    window_peak = 0;
    for (int i = 0; i < min_int(burst_returns, BURST_ARRIVALS); i++) begin
      in_window = 0;
      for (int j = i; j < min_int(burst_returns, BURST_ARRIVALS); j++)
        if (burst_arrival[j] - burst_arrival[i] < BURST_WINDOW)
          in_window++;
      window_peak = max_int(window_peak, in_window);
    end
    $display("FIGURE burst_returns %0d", burst_returns);
    if (burst_returns > 0)
      $display("FIGURE burst_return_cycles %0d",
               burst_arrival[min_int(burst_returns, BURST_ARRIVALS) - 1] - burst_arrival[0] + 1);
    $display("FIGURE burst_returns_in_%0d_cycles %0d", BURST_WINDOW, window_peak);
    $display("FIGURE lease_rx_fifo_peak %0d", burst_fifo_peak);

    // No new revokes from here on. Any revoke still open is reclaimed, and a
    // RECLAIM whose RETURN was lost finds no revoke pending in the slice and
    // is ignored.
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    reg_write_word(LEASE_TIMEOUT, 64);
    core_wait(8 * SLICES * N_POOLS);
    quiesce();

    // collect first, since the run ends shortly after the first failed check
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < N_POOLS; p++) begin
        reg_read(pool_address(s, p, 0), data);
        blocks[s][p] = int'(data);
        reg_read(pool_address(s, p, 1), status[s][p]);
      end
      reg_read(LEASE_HELD + s, data);
      lease_held[s] = int'(data);
      reg_read((s << 12) | SLICE_ERRORS, data);
      slice_errors[s] = int'(data);
    end
    reg_read(LEASE_FREE_COUNT, free_count);
    reg_read(LEASE_ERRORS, errors);

    // A block lost with its RETURN is still counted by the lease for its
    // slice, and no pool of that slice holds it.
    held_sum = 0;
    for (int s = 0; s < SLICES; s++) begin
      slice_sum = 0;
      for (int p = 0; p < N_POOLS; p++)
        slice_sum += blocks[s][p];
      held_sum += slice_sum;
      if (lease_held[s] != slice_sum)
        fail($sformatf("lease counts %0d blocks for slice %0d, its pools hold %0d", lease_held[s], s, slice_sum));
    end
    $display("FIGURE burst_blocks_lost %0d", N_BLOCKS - held_sum - int'(free_count));
    if (held_sum + int'(free_count) != N_BLOCKS)
      fail($sformatf("%0d blocks held by the pools and %0d free, %0d left revoking", held_sum, free_count,
                     N_BLOCKS - held_sum - int'(free_count)));
    if (errors != 0)
      fail($sformatf("lease message errors: register 0x%04h reads %0d", LEASE_ERRORS, errors));
    for (int s = 0; s < SLICES; s++)
      if (slice_errors[s] != 0)
        fail($sformatf("slice %0d message errors: %0d", s, slice_errors[s]));
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < N_POOLS; p++) begin
        if (status[s][p][31:30] != 2'b00)
          fail($sformatf("slice %0d pool %0d: revoke still pending (status 0x%08h)", s, p, status[s][p]));
        if (int'(status[s][p][15:0]) != expected_used[s][p])
          fail($sformatf("slice %0d pool %0d: %0d cells in use, expected %0d", s, p, status[s][p][15:0],
                         expected_used[s][p]));
      end
  endtask

  // -------------------------------------------------------------------------
  // Lease engine cases: revoke places, ring stations and revoked pools

  // The pools, the ring stations, the revoke places and the pointers of the
  // slices and of the reclaim scan are read from the reference model, which
  // runs in lockstep with the design. A netlist run has no such names inside
  // the design. The design is judged by the port comparison and by register
  // reads at the end of each case.
  localparam int STATIONS = SLICES + 1;
  localparam int SENT_DEPTH = 32;
  localparam int RECENT = 4;

  // pools as the model holds them, sampled at every falling edge
  int pool_blocks [SLICES][N_POOLS];
  int pool_used [SLICES][N_POOLS];
  bit pool_pending [SLICES][N_POOLS];
  bit pool_reclaimed [SLICES][N_POOLS];
  int blocks_recent [SLICES][N_POOLS][RECENT];
  int ledger_peak [SLICES];

  // One revoked pool per slice. A pool that is reclaimed and within its
  // lowered limit counts as ready to return until its RETURN starts.
  int watched_pool [SLICES];
  bit watched_pending [SLICES];
  bit watched_reclaimed [SLICES];
  int watched_reclaims [SLICES];
  int watched_returns [SLICES];
  longint ready_since [SLICES];
  longint ready_longest [SLICES];

  // pools that the waits below look at
  bit pool_listed [SLICES][N_POOLS];

  // messages on the ring
  bit ring_watch_on;
  ring_msg_t sent_message [STATIONS][SENT_DEPTH];
  longint sent_cycle [STATIONS][SENT_DEPTH];
  int sent_head [STATIONS];
  int sent_count [STATIONS];
  int station_rx_peak [STATIONS];
  int station_held_peak [STATIONS];
  int station_held_start [STATIONS];
  longint hold_since [STATIONS][STATIONS];
  longint hold_longest [STATIONS];
  int burst_held_peak;
  int reports_sent [SLICES][N_POOLS];
  longint first_grant [SLICES][N_POOLS];
  longint first_report [SLICES][N_POOLS];
  int returns_sent;
  int returns_taken;
  int return_latency_max;
  int revokes_sent;
  int reclaims_sent;
  longint first_reclaim_load;
  int places_peak;
  int places_low;

  // decision and reclaim cycles of the revoke hold's six, in the lease
  bit hold_watch_on;
  longint hold_revoked [3][2];
  longint hold_reclaimed [3][2];

  function automatic void init_watch_state();
    limit_watch_on = 1'b0;
    ring_watch_on = 1'b0;
    hold_watch_on = 1'b0;
    burst_held_peak = 0;
    returns_sent = 0;
    returns_taken = 0;
    return_latency_max = 0;
    revokes_sent = 0;
    reclaims_sent = 0;
    first_reclaim_load = -1;
    places_peak = 0;
    places_low = N_BLOCKS;
    for (int s = 0; s < SLICES; s++) begin
      watched_pool[s] = -1;
      watched_pending[s] = 1'b0;
      watched_reclaimed[s] = 1'b0;
      watched_reclaims[s] = 0;
      watched_returns[s] = 0;
      ready_since[s] = -1;
      ready_longest[s] = 0;
      ledger_peak[s] = 0;
      for (int p = 0; p < N_POOLS; p++) begin
        pool_blocks[s][p] = 0;
        pool_used[s][p] = 0;
        pool_pending[s][p] = 1'b0;
        pool_reclaimed[s][p] = 1'b0;
        reports_sent[s][p] = 0;
        first_grant[s][p] = -1;
        first_report[s][p] = -1;
        for (int i = 0; i < RECENT; i++)
          blocks_recent[s][p][i] = 0;
      end
    end
    for (int st = 0; st < STATIONS; st++) begin
      sent_head[st] = 0;
      sent_count[st] = 0;
      station_rx_peak[st] = 0;
      station_held_peak[st] = 0;
      station_held_start[st] = 0;
      hold_longest[st] = 0;
      for (int k = 0; k < STATIONS; k++)
        hold_since[st][k] = -1;
    end
  endfunction

  function automatic void watch_pool_step(input int s);
    int pool;
    bit ready;
    pool = watched_pool[s];
    if (pool < 0)
      return;
    if (pool_reclaimed[s][pool] && !watched_reclaimed[s])
      watched_reclaims[s]++;
    if (!pool_pending[s][pool] && watched_pending[s])
      watched_returns[s]++;
    watched_reclaimed[s] = pool_reclaimed[s][pool];
    watched_pending[s] = pool_pending[s][pool];
    ready = pool_pending[s][pool] && pool_reclaimed[s][pool]
            && pool_used[s][pool] <= BLOCK_CELLS * pool_blocks[s][pool];
    if (!ready) begin
      ready_since[s] = -1;
    end else begin
      if (ready_since[s] < 0)
        ready_since[s] = core_cycle;
      ready_longest[s] = (core_cycle - ready_since[s] + 1 > ready_longest[s]) ? core_cycle - ready_since[s] + 1
                                                                              : ready_longest[s];
    end
  endfunction

  for (genvar gs = 0; gs < SLICES; gs++) begin : g_pool_model
    always @(negedge clk_core) begin
      for (int p = 0; p < N_POOLS; p++) begin
        pool_blocks[gs][p] = int'(model.g_slice[gs].u_slice.blocks[p]);
        pool_used[gs][p] = int'(model.g_slice[gs].u_slice.used[p]);
        pool_pending[gs][p] = model.g_slice[gs].u_slice.revoke_pending[p];
        pool_reclaimed[gs][p] = model.g_slice[gs].u_slice.reclaim[p];
        blocks_recent[gs][p][int'(core_cycle % RECENT)] = pool_blocks[gs][p];
      end
      if (judge) begin
        ledger_peak[gs] = max_int(ledger_peak[gs], model.g_slice[gs].u_slice.ledger_count);
        watch_pool_step(gs);
      end
    end
  end

  // An admission is decided against a limit of at most the largest block
  // count of the last cycles, and the releases that the bench has sent since
  // its acceptance may already have left the pool.
  function automatic void check_admit_limit(input int s, input int pool);
    int blocks;
    int waiting;
    int slot;
    blocks = 0;
    for (int i = 0; i < RECENT; i++)
      blocks = max_int(blocks, blocks_recent[s][pool][i]);
    waiting = 0;
    for (int i = 0; i < released_entries[s]; i++) begin
      slot = (released_head[s] + i) % 16;
      if (released_pool[s][slot] == pool)
        waiting += released_count[s][slot];
    end
    if (expected_used[s][pool] - waiting > BLOCK_CELLS * blocks)
      fail($sformatf("slice %0d pool %0d: an admission took %0d cells in use past %0d blocks", s, pool,
                     expected_used[s][pool] - waiting, blocks));
  endfunction

  function automatic string message_text(input ring_msg_t message);
    return $sformatf("%s pool %0d block %0d", message.kind.name(), message.pool, message.block);
  endfunction

  // Each slice's messages must reach the lease in the order they were sent.
  function automatic void lease_takes(input ring_msg_t message);
    int src;
    int latency;
    src = int'(message.src);
    if (src < 1 || src >= STATIONS || sent_count[src] == 0) begin
      fail($sformatf("lease took %s from station %0d, which no slice sent", message_text(message), src));
      return;
    end
    if (sent_message[src][sent_head[src]] != message) begin
      fail($sformatf("lease took %s from slice %0d while %s was sent before it", message_text(message), src - 1,
                     message_text(sent_message[src][sent_head[src]])));
      return;
    end
    if (message.kind == MSG_RETURN) begin
      returns_taken++;
      latency = int'(core_cycle - sent_cycle[src][sent_head[src]]);
      return_latency_max = max_int(return_latency_max, latency);
    end
    sent_head[src] = (sent_head[src] + 1) % SENT_DEPTH;
    sent_count[src]--;
  endfunction

  function automatic void ring_holds(input int st);
    bit held_now [STATIONS];
    station_rx_peak[st] = max_int(station_rx_peak[st], model.rx_count[st]);
    station_held_peak[st] = max_int(station_held_peak[st], model.held_count[st]);
    for (int k = 0; k < STATIONS; k++)
      held_now[k] = 1'b0;
    for (int i = 0; i < model.held_count[st] && i < STATIONS; i++)
      held_now[model.held_order[st][i]] = 1'b1;
    for (int k = 0; k < STATIONS; k++)
      if (held_now[k] && hold_since[st][k] < 0) begin
        hold_since[st][k] = core_cycle;
      end else if (!held_now[k] && hold_since[st][k] >= 0) begin
        hold_longest[st] = (core_cycle - hold_since[st][k] > hold_longest[st]) ? core_cycle - hold_since[st][k]
                                                                               : hold_longest[st];
        hold_since[st][k] = -1;
      end
  endfunction

  always @(negedge clk_core) begin
    ring_msg_t message;
    int slot;
    int s;
    if (judge && ring_watch_on) begin
      for (int st = 0; st < STATIONS; st++)
        ring_holds(st);
      burst_held_peak = max_int(burst_held_peak, model.held_count[0]);
      places_peak = max_int(places_peak, model.u_lease.revoking_count);
      places_low = min_int(places_low, model.u_lease.revoking_count);

      // slices send
      for (int st = 1; st < STATIONS; st++)
        if (model.part_tx_valid[st] && model.station_tx_ready[st]) begin
          message = model.part_tx_msg[st];
          s = st - 1;
          if (sent_count[st] >= SENT_DEPTH) begin
            fail($sformatf("slice %0d has more than %0d messages on their way to the lease", s, SENT_DEPTH));
          end else begin
            slot = (sent_head[st] + sent_count[st]) % SENT_DEPTH;
            sent_message[st][slot] = message;
            sent_cycle[st][slot] = core_cycle;
            sent_count[st]++;
          end
          if (message.kind == MSG_RETURN)
            returns_sent++;
          if (message.kind == MSG_REPORT && int'(message.pool) < N_POOLS) begin
            reports_sent[s][message.pool]++;
            if (first_report[s][message.pool] < 0)
              first_report[s][message.pool] = core_cycle;
          end
        end

      // the lease takes and sends
      if (model.station_rx_valid[0] && model.part_rx_ready[0])
        lease_takes(model.station_rx_msg[0]);
      if (model.part_tx_valid[0] && model.station_tx_ready[0]) begin
        message = model.part_tx_msg[0];
        if (message.kind == MSG_REVOKE)
          revokes_sent++;
        if (message.kind == MSG_RECLAIM) begin
          reclaims_sent++;
          if (first_reclaim_load < 0)
            first_reclaim_load = core_cycle;
        end
      end

      // slices take
      for (int st = 1; st < STATIONS; st++)
        if (model.station_rx_valid[st] && model.part_rx_ready[st]) begin
          message = model.station_rx_msg[st];
          if (message.kind == MSG_GRANT && int'(message.pool) < N_POOLS && first_grant[st - 1][message.pool] < 0)
            first_grant[st - 1][message.pool] = core_cycle;
        end
    end
  end

  function automatic void clear_ring_figures();
    for (int st = 0; st < STATIONS; st++) begin
      station_rx_peak[st] = 0;
      station_held_peak[st] = 0;
      station_held_start[st] = model.held_total[st];
      hold_longest[st] = 0;
    end
    burst_held_peak = 0;
    return_latency_max = 0;
    places_peak = 0;
    places_low = N_BLOCKS;
    for (int s = 0; s < SLICES; s++)
      ledger_peak[s] = 0;
  endfunction

  // Schedule of the slices, whose REPORT timers and return pointers run in
  // phase. At a falling edge the model holds the values for the next rising
  // edge, which is the step core_cycle + 1.
  function automatic longint report_step(input int pool, input longint from);
    longint due;
    int first_pool;
    first_pool = int'(model.g_slice[0].u_slice.report_pointer);
    if (model.g_slice[0].u_slice.report_waiting)
      first_pool = (first_pool + 1) % N_POOLS;
    due = core_cycle + 1 + longint'((32 - int'(model.g_slice[0].u_slice.report_timer)) % 32)
          + 32 * longint'((pool - first_pool + N_POOLS) % N_POOLS);
    while (due < from)
      due += REPORT_ROUND;
    return due;
  endfunction

  function automatic longint visit_step(input int pool, input longint from);
    longint visit;
    visit = core_cycle + 1 + longint'((pool - model.g_slice[0].u_slice.return_pointer + N_POOLS) % N_POOLS);
    while (visit < from)
      visit += N_POOLS;
    return visit;
  endfunction

  task automatic wait_step(input longint step);
    if (core_cycle > step)
      fail($sformatf("bench: step %0d has passed, now %0d", step, core_cycle));
    while (core_cycle < step)
      @(negedge clk_core);
  endtask

  // Cells of one pool in consecutive cycles, the k-th to queue first_queue + k
  task automatic fill_cells(input int s, input int pool, input int first_queue, input int cells);
    int waited;
    @(negedge clk_core);
    for (int k = 0; k < cells; k++) begin
      while (directed_pending[s])
        @(negedge clk_core);
      directed_queue[s] = first_queue + k;
      directed_pool[s] = pool;
      directed_pending[s] = 1'b1;
    end
    waited = 0;
    while ((directed_pending[s] || pending_count[s] > 0) && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
  endtask

  // one fill per slice, side by side, from fill_plan_*
  int fill_plan_pool [SLICES];
  int fill_plan_queue [SLICES];
  int fill_plan_cells [SLICES];

  task automatic fill_planned();
    fork
      fill_cells(0, fill_plan_pool[0], fill_plan_queue[0], fill_plan_cells[0]);
      fill_cells(1, fill_plan_pool[1], fill_plan_queue[1], fill_plan_cells[1]);
      fill_cells(2, fill_plan_pool[2], fill_plan_queue[2], fill_plan_cells[2]);
      fill_cells(3, fill_plan_pool[3], fill_plan_queue[3], fill_plan_cells[3]);
    join
    for (int s = 0; s < SLICES; s++)
      fill_plan_cells[s] = 0;
  endtask

  task automatic release_one_at(input int s, input int queue, input int pool, input longint step);
    wait_step(step);
    directed_release_queue[s] = queue;
    directed_release_pool[s] = pool;
    directed_release_count[s] = 1;
    directed_release_held[s] = 1'b1;
    directed_release_times[s] = 1;
    directed_release_pending[s] = 1'b1;
  endtask

  // The blocks of every pool against the lease's count for each slice, the
  // free blocks, and the error counts. A lost RETURN leaves its block counted
  // for the slice by the lease and held by no pool.
  task automatic check_blocks(input string what);
    logic [31:0] data;
    int held_total;
    int pool_sum;

    // a GRANT or RETURN decided just before lands first
    core_wait(100);
    held_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      pool_sum = 0;
      for (int p = 0; p < N_POOLS; p++) begin
        reg_read(pool_address(s, p, 0), data);
        pool_sum += int'(data[9:0]);
      end
      reg_read(LEASE_HELD + s, data);
      held_total += int'(data);
      if (int'(data) != pool_sum)
        fail($sformatf("%s: lease counts %0d blocks for slice %0d, its pools hold %0d", what, data, s, pool_sum));
      expect_reg((s << 12) | SLICE_ERRORS, 0, $sformatf("%s: slice %0d message errors", what, s));
    end
    reg_read(LEASE_FREE_COUNT, data);
    if (held_total + int'(data) != N_BLOCKS)
      fail($sformatf("%s: %0d blocks held and %0d free, %0d lost", what, held_total, data,
                     N_BLOCKS - held_total - int'(data)));
    expect_reg(LEASE_ERRORS, 0, $sformatf("%s: lease message errors", what));
    if (model.u_lease.revoking_count != 0)
      fail($sformatf("%s: %0d blocks still revoking", what, model.u_lease.revoking_count));
  endtask

  // Waits until every listed pool holds at least the given blocks in the model
  task automatic wait_all_blocks(input int blocks, input int rounds, input string what);
    bit done;
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < N_POOLS; p++)
          if (pool_listed[s][p] && pool_blocks[s][p] < blocks)
            done = 1'b0;
    end while (!done && waited < rounds * REPORT_ROUND);
    if (!done)
      fail($sformatf("%s: pools still below %0d blocks after %0d report rounds", what, blocks, rounds));
  endtask

  function automatic void list_pools(input bit every);
    for (int s = 0; s < SLICES; s++)
      for (int p = 0; p < N_POOLS; p++)
        pool_listed[s][p] = every;
  endfunction

  task automatic wait_all_pending(input int rounds, input string what);
    bit done;
    int waited;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int p = 0; p < N_POOLS; p++)
          if (pool_listed[s][p] && !pool_pending[s][p])
            done = 1'b0;
    end while (!done && waited < rounds * REPORT_ROUND);
    if (!done)
      fail($sformatf("%s: revokes not all pending after %0d report rounds", what, rounds));
  endtask

  // Revoke places held. Pools 14 and 15 of slices 0 to 2 are full when they
  // are revoked, so the six take every revoke place. Pool 4 of every slice
  // then reports two blocks and room, and is passed over until cells leave
  // the six. With TIMEOUT at 65,535 each revoke becomes a RECLAIM only once
  // its 16-bit age reaches the top value. A RECLAIM alone does not free a
  // place, since the reclaimed pools stand over their lowered limits.
  localparam int HOLD_POOL = 14;
  localparam int WAITING_POOL = 4;
  localparam int HOLD_TIMEOUT = 65535;
  // The scan steps only while the engine is idle, and each slice's REPORTs
  // keep it busy four cycles in 32, so a round of the 80 pairs takes about
  // 160 cycles here. A RECLAIM may come two rounds after its revoke is due.
  localparam int RECLAIM_BOUND = 4 * SLICES * N_POOLS;

  always @(negedge clk_core) begin
    if (judge && hold_watch_on)
      for (int s = 0; s < 3; s++)
        for (int k = 0; k < 2; k++) begin
          if (model.u_lease.revoke_out[s][HOLD_POOL + k] && hold_revoked[s][k] < 0)
            hold_revoked[s][k] = core_cycle;
          if (model.u_lease.reclaimed[s][HOLD_POOL + k] && hold_reclaimed[s][k] < 0)
            hold_reclaimed[s][k] = core_cycle;
        end
  end

  task automatic hold_round(input string what, input string figure, input bit reclaimed);
    int revokes_before;
    int reports_before [SLICES];
    logic [31:0] data;
    revokes_before = revokes_sent;
    for (int s = 0; s < SLICES; s++)
      reports_before[s] = reports_sent[s][WAITING_POOL];
    places_low = N_BLOCKS;
    places_peak = 0;
    core_wait(REPORT_ROUND + 64);
    $display("FIGURE hold_revokes_%s %0d", figure, revokes_sent - revokes_before);
    if (revokes_sent != revokes_before)
      fail($sformatf("%s: %0d REVOKEs sent while six blocks were revoking", what, revokes_sent - revokes_before));
    if (places_low != 6 || places_peak != 6)
      fail($sformatf("%s: %0d to %0d blocks revoking, expected six", what, places_low, places_peak));
    for (int s = 0; s < SLICES; s++) begin
      if (reports_sent[s][WAITING_POOL] == reports_before[s])
        fail($sformatf("%s: pool %0d of slice %0d did not report", what, WAITING_POOL, s));
      reg_read(pool_address(s, WAITING_POOL, 1), data);
      if (data[31])
        fail($sformatf("%s: pool %0d of slice %0d has a revoke pending", what, WAITING_POOL, s));
    end
    for (int s = 0; s < 3; s++)
      for (int p = HOLD_POOL; p < HOLD_POOL + 2; p++) begin
        reg_read(pool_address(s, p, 1), data);
        if (!data[31] || int'(data[15:0]) != 2 * BLOCK_CELLS)
          fail($sformatf("%s: slice %0d pool %0d reads 0x%08h, expected a revoke pending and %0d cells", what, s,
                         p, data, 2 * BLOCK_CELLS));
        if (data[30] != reclaimed)
          fail($sformatf("%s: slice %0d pool %0d reads 0x%08h, expected reclaim_p at %0d", what, s, p, data,
                         reclaimed));
      end
  endtask

  task automatic run_revoke_hold();
    int reports;
    int waited;
    longint returned;
    longint due;
    longint age;
    bit done;
    ring_watch_on = 1'b1;
    watchdog_ns = WATCHDOG_NS + HOLD_TIMEOUT * core_period;
    power_up();
    reg_write_word(LEASE_TIMEOUT, HOLD_TIMEOUT);
    reg_write_word(LEASE_FREE_LOW, 1023);

    // two blocks for the six and for the waiting pools
    list_pools(1'b0);
    for (int s = 0; s < SLICES; s++) begin
      pool_listed[s][WAITING_POOL] = 1'b1;
      if (s < 3) begin
        pool_listed[s][HOLD_POOL] = 1'b1;
        pool_listed[s][HOLD_POOL + 1] = 1'b1;
      end
    end
    wait_all_blocks(1, 3, "revoke hold set-up");
    for (int p = 0; p < N_POOLS; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        fill_plan_pool[s] = p;
        fill_plan_queue[s] = 300 + p;
        fill_plan_cells[s] = pool_listed[s][p] ? 1 : 0;
      end
      if (pool_listed[0][p] || pool_listed[3][p])
        fill_planned();
    end
    wait_all_blocks(2, 3, "revoke hold set-up");

    // No more grants. The six fill up, on queues 0 to 253.
    reg_write_word(LEASE_LOW, 0);
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLICES; s++) begin
        fill_plan_pool[s] = HOLD_POOL + k;
        fill_plan_queue[s] = 127 * k;
        fill_plan_cells[s] = (s < 3) ? 2 * BLOCK_CELLS - 1 : 0;
      end
      fill_planned();
    end
    for (int s = 0; s < 3; s++)
      for (int p = HOLD_POOL; p < HOLD_POOL + 2; p++)
        if (expected_used[s][p] != 2 * BLOCK_CELLS)
          fail($sformatf("revoke hold set-up: slice %0d pool %0d holds %0d cells", s, p, expected_used[s][p]));

    // HIGH drops right after a REPORT of the waiting pools, so that the six
    // report first.
    reports = reports_sent[0][WAITING_POOL];
    waited = 0;
    while (reports_sent[0][WAITING_POOL] == reports && waited < REPORT_ROUND + 64) begin
      @(negedge clk_core);
      waited++;
    end
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 2; k++) begin
        hold_revoked[s][k] = -1;
        hold_reclaimed[s][k] = -1;
      end
    hold_watch_on = 1'b1;
    reg_write_word(LEASE_HIGH, 0);
    for (int s = 0; s < SLICES; s++)
      pool_listed[s][WAITING_POOL] = 1'b0;
    wait_all_pending(2, "revoke hold");

    hold_round("six full pools revoked", "revoked", 1'b0);

    // each revoke times out by itself
    due = 0;
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 2; k++)
        due = max_longint(due, hold_revoked[s][k] + HOLD_TIMEOUT + RECLAIM_BOUND);
    do begin
      @(negedge clk_core);
      done = 1'b1;
      for (int s = 0; s < 3; s++)
        for (int k = 0; k < 2; k++)
          done = done && hold_reclaimed[s][k] >= 0 && pool_reclaimed[s][HOLD_POOL + k];
    end while (!done && core_cycle < due + 100);
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < 2; k++) begin
        age = hold_reclaimed[s][k] - hold_revoked[s][k];
        if (hold_reclaimed[s][k] < 0)
          fail($sformatf("revoke hold: slice %0d pool %0d not reclaimed %0d cycles after its revoke", s,
                         HOLD_POOL + k, core_cycle - hold_revoked[s][k]));
        else if (age < HOLD_TIMEOUT || age > HOLD_TIMEOUT + RECLAIM_BOUND)
          fail($sformatf("revoke hold: slice %0d pool %0d reclaimed %0d cycles after its revoke, expected %0d to %0d",
                         s, HOLD_POOL + k, age, HOLD_TIMEOUT, HOLD_TIMEOUT + RECLAIM_BOUND));
      end
    if (!done)
      fail("revoke hold: the six were not reclaimed");
    hold_watch_on = 1'b0;
    hold_round("six pools reclaimed over their lowered limits", "reclaimed", 1'b1);

    // Cells leave, the six return, and the waiting pools are revoked at their
    // next REPORT and return at once.
    @(negedge clk_core);
    for (int s = 0; s < 3; s++)
      release_pattern[s] = RELEASE_ALL;
    waited = 0;
    while (model.u_lease.revoking_count > 0 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    returned = core_cycle;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        done = done && pool_blocks[s][WAITING_POOL] == 1 && !pool_pending[s][WAITING_POOL];
    end while (!done && waited < REPORT_ROUND + 200);
    if (!done)
      fail("revoke hold: the waiting pools were not revoked once the six had returned");
    $display("FIGURE hold_resume_cycles %0d", core_cycle - returned);

    reg_write_word(LEASE_HIGH, 'h7FFFF);
    quiesce();
    check_blocks("revoke hold");
    for (int s = 0; s < 3; s++)
      for (int p = HOLD_POOL; p < HOLD_POOL + 2; p++)
        check_used_count(s, p);
  endtask

  // Incast. Every slice streams cells of pool INCAST_POOL, one offered in
  // every cycle. The pool is revoked while it is one cell short of a
  // returnable block and stays full under its stream while the die hands out
  // every free block. It is then reclaimed and stands at its lowered limit.
  // Every other pool holds spare blocks, so the engine has to revoke to grant
  // to pool WANT_POOL, which holds none and reports below LOW on every slice.
  // Peers report every pool but the incast one far above RESERVE, which sets
  // who may be granted (WANT_POOL only once the streams run).
  localparam int INCAST_POOL = 3;
  localparam int WANT_POOL = 9;
  localparam int INCAST_CYCLES = 3000;
  // A pool ready to return waits at most N_POOLS - 1 cycles for the return
  // pointer. At that visit and at the next the transmit register can be
  // taken, by a REPORT and by the RETURN of the pool visited just before.
  localparam int RETURN_BOUND = 3 * N_POOLS;

  function automatic void peers_report(input int pool, input int value);
    for (int die = 4; die < 8; die++)
      peer_push(report_flit(die, pool, value));
  endfunction

  task automatic run_incast();
    longint start;
    longint want_wait;
    longint want_report_wait;
    int places_end;
    int incast_revoking;
    int revokes_before;
    int waited;
    bit done;
    ring_watch_on = 1'b1;
    limit_watch_on = 1'b1;
    power_up();
    reg_write_word(LEASE_RESERVE, IDLE_RESERVE);
    for (int p = 0; p < N_POOLS; p++)
      if (p != WANT_POOL)
        peers_report(p, (1 << 18) - 1);
    reg_write_word(LEASE_LOW, 'h7FFFF);
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    reg_write_word(LEASE_FREE_LOW, 1023);
    reg_write_word(LEASE_TIMEOUT, 'h10000);

    // Two blocks for the incast pools, and none after. Grants to the other
    // pools go on.
    list_pools(1'b0);
    for (int s = 0; s < SLICES; s++)
      pool_listed[s][INCAST_POOL] = 1'b1;
    wait_all_blocks(1, 3, "incast set-up");
    for (int s = 0; s < SLICES; s++) begin
      fill_plan_pool[s] = INCAST_POOL;
      fill_plan_queue[s] = 0;
      fill_plan_cells[s] = 1;
    end
    fill_planned();
    wait_all_blocks(2, 2, "incast set-up");
    peers_report(INCAST_POOL, 0);
    d2d_wait(150);
    check_estimate(4, INCAST_POOL);
    check_estimate(7, INCAST_POOL);

    // One cell short of a returnable block, then revoked at the next REPORT.
    // The other pools are granted first as long as blocks are free.
    for (int s = 0; s < SLICES; s++) begin
      fill_plan_pool[s] = INCAST_POOL;
      fill_plan_queue[s] = 1;
      fill_plan_cells[s] = BLOCK_CELLS * pool_blocks[s][INCAST_POOL] - 63 - expected_used[s][INCAST_POOL];
    end
    fill_planned();
    for (int s = 0; s < SLICES; s++)
      if (expected_used[s][INCAST_POOL] != BLOCK_CELLS * pool_blocks[s][INCAST_POOL] - 63)
        fail($sformatf("incast set-up: slice %0d pool %0d holds %0d cells", s, INCAST_POOL,
                       expected_used[s][INCAST_POOL]));
    reg_write_word(LEASE_HIGH, 32);
    wait_all_pending(2, "incast set-up");
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    if (model.u_lease.revoking_count != SLICES)
      fail($sformatf("incast set-up: %0d blocks revoking, expected %0d", model.u_lease.revoking_count, SLICES));

    // the streams, while the die hands out its last blocks
    @(negedge clk_core);
    for (int s = 0; s < SLICES; s++) begin
      single_pool[s] = INCAST_POOL;
      request_pattern[s] = REQUEST_UNIFORM;
      request_load[s] = 100;
      release_pattern[s] = RELEASE_IDLE;
    end
    waited = 0;
    while (model.u_lease.free_count > 0 && waited < 12 * REPORT_ROUND) begin
      @(negedge clk_core);
      waited++;
    end
    expect_reg(LEASE_FREE_COUNT, 0, "incast: free blocks after every report was granted");

    // From here on WANT_POOL qualifies and the spare blocks of every other
    // pool may be revoked. The incast pools are reclaimed, and their
    // releases then bring them down to their lowered limits.
    peers_report(WANT_POOL, (1 << 18) - 1);
    d2d_wait(150);
    check_estimate(4, WANT_POOL);
    for (int s = 0; s < SLICES; s++) begin
      watched_pool[s] = INCAST_POOL;
      watched_pending[s] = pool_pending[s][INCAST_POOL];
      watched_reclaimed[s] = pool_reclaimed[s][INCAST_POOL];
      for (int p = 0; p < N_POOLS; p++) begin
        first_grant[s][p] = -1;
        first_report[s][p] = -1;
      end
    end
    clear_ring_figures();
    revokes_before = revokes_sent;
    start = core_cycle;
    reg_write_word(LEASE_TIMEOUT, BLOCK_CELLS);
    reg_write_word(LEASE_LOW, BLOCK_CELLS);
    reg_write_word(LEASE_HIGH, 32);
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int s = 0; s < SLICES; s++)
        done = done && watched_reclaims[s] > 0;
    end while (!done && waited < 400);
    release_multi_percent = 0;
    for (int s = 0; s < SLICES; s++) begin
      release_depth[s] = BLOCK_CELLS * pool_blocks[s][INCAST_POOL];
      release_pattern[s] = RELEASE_OLDEST;
    end
    wait_step(start + INCAST_CYCLES);
    places_end = model.u_lease.revoking_count;
    incast_revoking = 0;
    for (int s = 0; s < SLICES; s++)
      incast_revoking += int'(pool_pending[s][INCAST_POOL]);

    // figures, then the checks
    want_wait = 0;
    want_report_wait = 0;
    for (int s = 0; s < SLICES; s++)
      if (first_grant[s][WANT_POOL] >= 0) begin
        want_wait = max_longint(want_wait, first_grant[s][WANT_POOL] - start);
        if (first_report[s][WANT_POOL] >= 0)
          want_report_wait = max_longint(want_report_wait, first_grant[s][WANT_POOL] - first_report[s][WANT_POOL]);
      end
    $display("FIGURE incast_places_peak %0d", places_peak);
    $display("FIGURE incast_places_end %0d", places_end);
    $display("FIGURE incast_pools_revoking_end %0d", incast_revoking);
    $display("FIGURE incast_revokes %0d", revokes_sent - revokes_before);
    $display("FIGURE incast_want_wait_cycles %0d", want_wait);
    $display("FIGURE incast_want_report_wait_cycles %0d", want_report_wait);
    for (int s = 0; s < SLICES; s++) begin
      $display("FIGURE incast_ready_cycles_slice%0d %0d", s, ready_longest[s]);
      $display("FIGURE incast_returns_slice%0d %0d", s, watched_returns[s]);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (watched_reclaims[s] == 0)
        fail($sformatf("incast: slice %0d pool %0d was not reclaimed, the case was not reached", s, INCAST_POOL));
      else if (ready_longest[s] > RETURN_BOUND)
        fail($sformatf("incast: slice %0d pool %0d stood reclaimed within its lowered limit for %0d cycles %s",
                       s, INCAST_POOL, ready_longest[s], "without starting its RETURN"));
      if (watched_returns[s] == 0)
        fail($sformatf("incast: slice %0d pool %0d kept its revoked block while its stream ran", s, INCAST_POOL));
      if (first_grant[s][WANT_POOL] < 0)
        fail($sformatf("incast: pool %0d of slice %0d was granted no block while the streams ran", WANT_POOL, s));
    end

    // The streams stop and every cell leaves, with no more grants or revokes.
    @(negedge clk_core);
    for (int s = 0; s < SLICES; s++) begin
      watched_pool[s] = -1;
      single_pool[s] = -1;
      request_pattern[s] = REQUEST_IDLE;
      release_pattern[s] = RELEASE_ALL;
    end
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    reg_write_word(LEASE_LOW, 0);
    core_wait(600);
    quiesce();
    limit_watch_on = 1'b0;
    check_blocks("incast");
    for (int s = 0; s < SLICES; s++)
      check_used_count(s, INCAST_POOL);
  endtask

  // Lease station peak. Sets of six pools hold two blocks and 65 cells, one
  // short of a returnable block, and are revoked at their REPORTs. One
  // released cell per pool then starts the six RETURNs within three cycles,
  // from all four slices, at a chosen offset from the four REPORTs that fall
  // due together. A set holds pool a on two slices, a + 1 on the other two
  // and a + 2 on the first two again. With LOW and HIGH at 32 a set that has
  // returned (one block, 64 cells) is granted its second block at the next
  // REPORT, gets one cell more and is revoked at the REPORT after, so it
  // bursts every second round. Sets 0 and 2 burst in odd rounds, 1 and 3 in
  // even ones, and the 32 offsets take 16 rounds.
  localparam int PEAK_SETS = 4;
  localparam int PEAK_ROUNDS = 16;
  localparam int PEAK_SET_POOL [PEAK_SETS] = '{0, 1, 10, 11};
  localparam int PEAK_SET_FIRST_SLICE [PEAK_SETS] = '{0, 0, 2, 2};
  // REVOKEs of a set are handled within 40 cycles of its last REPORT, and its
  // burst must leave two revoke places free 20 cycles before the next set's
  // first REPORTs.
  localparam int PEAK_LEAD = 40;
  localparam int PEAK_TAIL = 20;
  localparam int PEAK_QUEUES = 80;

  int peak_queue [SLICES][N_POOLS];
  bit peak_covered [32];
  int peak_held [32];
  int peak_bursts;

  function automatic void peak_member(input int k, input int j, output int s, output int pool, output int lag);
    int first;
    first = PEAK_SET_FIRST_SLICE[k];
    lag = j / 2;
    pool = PEAK_SET_POOL[k] + lag;
    s = (lag == 1) ? (first + 2) % SLICES + j % 2 : first + j % 2;
  endfunction

  // 64 cells in each pool of a set
  task automatic peak_fill(input int k);
    int s;
    int pool;
    int lag;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < SLICES; i++)
        fill_plan_cells[i] = 0;
      for (int j = 4 * half; j < 4 * half + 4 && j < 6; j++) begin
        peak_member(k, j, s, pool, lag);
        fill_plan_pool[s] = pool;
        fill_plan_queue[s] = peak_queue[s][pool];
        fill_plan_cells[s] = BLOCK_CELLS;
      end
      fill_planned();
    end
    for (int j = 0; j < 6; j++) begin
      peak_member(k, j, s, pool, lag);
      if (expected_used[s][pool] != BLOCK_CELLS)
        fail($sformatf("ring peak set-up: slice %0d pool %0d holds %0d cells", s, pool, expected_used[s][pool]));
    end
  endtask

  task automatic peak_grow_slice(input int k, input int s);
    int slice;
    int pool;
    int lag;
    bit admitted;
    for (int j = 0; j < 6; j++) begin
      peak_member(k, j, slice, pool, lag);
      if (slice == s) begin
        admit_direct(s, peak_queue[s][pool] + BLOCK_CELLS, pool, admitted);
        if (!admitted)
          fail($sformatf("ring peak: slice %0d pool %0d dropped its 65th cell", s, pool));
      end
    end
  endtask

  // after the grant of the second block, one cell more
  task automatic peak_grow(input int k);
    int s;
    int pool;
    int lag;
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int j = 0; j < 6; j++) begin
        peak_member(k, j, s, pool, lag);
        done = done && pool_blocks[s][pool] == 2;
      end
    end while (!done && waited < 100);
    for (int j = 0; j < 6; j++) begin
      peak_member(k, j, s, pool, lag);
      if (pool_blocks[s][pool] != 2)
        fail($sformatf("ring peak: slice %0d pool %0d holds %0d blocks, expected its second back", s, pool,
                       pool_blocks[s][pool]));
    end
    fork
      peak_grow_slice(k, 0);
      peak_grow_slice(k, 1);
      peak_grow_slice(k, 2);
      peak_grow_slice(k, 3);
    join
  endtask

  function automatic int peak_offset(input longint step, input longint due);
    return int'(((step - due) % 32 + 32) % 32);
  endfunction

  task automatic peak_burst(input int k, input longint last_due, input longint deadline);
    int s;
    int pool;
    int lag;
    int waited;
    int taken_before;
    int offset;
    longint visit;
    longint chosen;
    longint first;
    bit done;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int j = 0; j < 6; j++) begin
        peak_member(k, j, s, pool, lag);
        done = done && pool_pending[s][pool];
      end
    end while (!done && waited < 100);
    if (!done) begin
      fail($sformatf("ring peak: set %0d is not revoked in round %0d", k, peak_bursts));
      return;
    end

    // the first visit of pool a at an offset not covered yet, or else the first
    visit = visit_step(PEAK_SET_POOL[k], max_longint(last_due + PEAK_LEAD, core_cycle + 12));
    first = -1;
    chosen = -1;
    while (visit + 2 <= deadline) begin
      if (first < 0)
        first = visit;
      if (chosen < 0 && !peak_covered[peak_offset(visit, last_due)])
        chosen = visit;
      visit += N_POOLS;
    end
    if (chosen < 0)
      chosen = first;
    if (chosen < 0) begin
      fail($sformatf("ring peak: no visit of pool %0d before step %0d", PEAK_SET_POOL[k], deadline));
      return;
    end
    offset = peak_offset(chosen, last_due);

    // one cell of each pool, eight cycles or more before its visit
    taken_before = returns_taken;
    burst_held_peak = 0;
    for (int j = 0; j < 6; j++) begin
      peak_member(k, j, s, pool, lag);
      release_one_at(s, peak_queue[s][pool] + BLOCK_CELLS, pool, chosen + lag - 10);
    end
    waited = 0;
    while (returns_taken < taken_before + 6 && waited < 300) begin
      @(negedge clk_core);
      waited++;
    end
    if (returns_taken < taken_before + 6)
      fail($sformatf("ring peak: %0d of six RETURNs taken at offset %0d", returns_taken - taken_before, offset));
    peak_covered[offset] = 1'b1;
    peak_held[offset] = max_int(peak_held[offset], burst_held_peak);
    peak_bursts++;
  endtask

  task automatic run_ring_peak();
    longint round_start;
    longint last_due;
    longint deadline;
    int s;
    int pool;
    int lag;
    int next_queue [SLICES];
    int covered;
    int worst;
    int next;
    bit grant_round;
    ring_watch_on = 1'b1;
    peak_bursts = 0;
    for (int i = 0; i < 32; i++) begin
      peak_covered[i] = 1'b0;
      peak_held[i] = 0;
    end
    power_up();
    reg_write_word(LEASE_LOW, 32);
    reg_write_word(LEASE_HIGH, 32);
    reg_write_word(LEASE_FREE_LOW, 1023);
    reg_write_word(LEASE_TIMEOUT, 'h10000);
    list_pools(1'b1);
    wait_all_blocks(1, 3, "ring peak set-up");

    // Queues, 65 for each pool of a set. Sets 0 and 2 fill before round 0
    // and sets 1 and 3 after their REPORTs of round 0, so that they are
    // granted one round later and burst in even rounds.
    for (int i = 0; i < SLICES; i++)
      next_queue[i] = 0;
    for (int k = 0; k < PEAK_SETS; k++)
      for (int j = 0; j < 6; j++) begin
        peak_member(k, j, s, pool, lag);
        peak_queue[s][pool] = PEAK_QUEUES * next_queue[s];
        next_queue[s]++;
      end
    round_start = report_step(0, core_cycle + 300);
    wait_step(round_start - 290);
    peak_fill(0);
    peak_fill(2);
    clear_ring_figures();

    for (int round = 0; round <= PEAK_ROUNDS; round++)
      for (int k = 0; k < PEAK_SETS; k++) begin
        grant_round = (k % 2 == 0) ? round % 2 == 0 : round % 2 == 1;
        if (grant_round && round == PEAK_ROUNDS)
          continue;
        last_due = round_start + REPORT_ROUND * round + 32 * (PEAK_SET_POOL[k] + 2);
        while (core_cycle < last_due + 20)
          @(negedge clk_core);
        if (k % 2 == 1 && round == 0) begin
          peak_fill(k);
        end else if (grant_round) begin
          peak_grow(k);
        end else begin
          // Bursts go 0, 2, then 1, 3 in the next round, and so on.
          next = (k == 0) ? 2 : (k == 1) ? 3 : (k == 2) ? 1 : 0;
          deadline = round_start + REPORT_ROUND * (round + ((k >= 2) ? 1 : 0)) + 32 * PEAK_SET_POOL[next]
                     - PEAK_TAIL;
          peak_burst(k, last_due, deadline);
        end
      end

    covered = 0;
    worst = 0;
    for (int i = 0; i < 32; i++) begin
      covered += int'(peak_covered[i]);
      if (peak_held[i] > peak_held[worst])
        worst = i;
    end
    $display("FIGURE ring_peak_bursts %0d", peak_bursts);
    $display("FIGURE ring_peak_offsets %0d", covered);
    $display("FIGURE ring_peak_worst_offset %0d", worst);
    $display("FIGURE lease_rx_fifo_peak %0d", station_rx_peak[0]);
    $display("FIGURE lease_held_peak %0d", station_held_peak[0]);
    $display("FIGURE lease_held_total %0d", model.held_total[0] - station_held_start[0]);
    $display("FIGURE lease_hold_longest_cycles %0d", hold_longest[0]);
    $display("FIGURE return_to_lease_cycles_max %0d", return_latency_max);
    if (covered != 32)
      fail($sformatf("ring peak: bursts at %0d of the 32 offsets", covered));
    if (returns_taken != 6 * peak_bursts || returns_sent != returns_taken)
      fail($sformatf("ring peak: %0d RETURNs sent and %0d taken for %0d bursts", returns_sent, returns_taken,
                     peak_bursts));

    reg_write_word(LEASE_HIGH, 'h7FFFF);
    reg_write_word(LEASE_LOW, 0);
    core_wait(200);
    quiesce();
    check_blocks("ring peak");
  endtask

  // Reclaim burst at one slice. Six pools of one slice hold two blocks and 65
  // cells and are revoked with no time-out. TIMEOUT then drops to 1, and the
  // reclaim scan sends the six RECLAIMs two cycles apart. One released cell
  // per pool starts the six RETURNs two cycles apart as well, three cycles
  // behind the RECLAIMs, so that each RECLAIM is handled before its pool's
  // RETURN and the ledger queue takes both updates. The slice and the pools
  // are chosen from two laps of the scan, so that the RECLAIMs fall in an
  // idle stretch of the engine and the RETURNs at visits of the return
  // pointer.
  localparam int SCAN_PAIRS = SLICES * N_POOLS;

  function automatic int lease_hops(input int s);
    case (s)
      1: return 1;
      3: return 2;
      2: return 3;
      default: return 4;
    endcase
  endfunction

  longint scan_passed [2][SCAN_PAIRS];
  longint scan_lap;

  // The first pass of the scan over the pair of the pool from the given step
  // on at which a RETURN three cycles after the RECLAIM's arrival meets a
  // visit of the return pointer, or -1
  function automatic longint reclaim_pass(input int s, input int pool, input longint from);
    longint pass;
    longint return_step;
    for (longint m = 0; m < 64; m++) begin
      pass = scan_passed[0][s * N_POOLS + pool] + m * scan_lap;
      return_step = pass + 5 + lease_hops(s);
      if (pass >= from && visit_step(pool, return_step) == return_step)
        return pass;
    end
    return -1;
  endfunction

  task automatic run_reclaim_burst();
    longint reclaim_step;
    longint return_step;
    int chosen_slice;
    int first_pool;
    int previous;
    int pair;
    int pool;
    int waited;
    bit done;
    bit admitted;
    logic [31:0] data;
    ring_watch_on = 1'b1;
    power_up();
    reg_write_word(LEASE_LOW, 32);
    reg_write_word(LEASE_HIGH, 32);
    reg_write_word(LEASE_FREE_LOW, 1023);
    reg_write_word(LEASE_TIMEOUT, 'h10000);
    list_pools(1'b1);
    wait_all_blocks(1, 3, "reclaim burst set-up");

    // two laps of the scan, which steps in every cycle in which the engine is idle
    for (int i = 0; i < SCAN_PAIRS; i++) begin
      scan_passed[0][i] = -1;
      scan_passed[1][i] = -1;
    end
    previous = model.u_lease.scan_pointer;
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      if (model.u_lease.scan_pointer != previous) begin
        if (scan_passed[0][previous] < 0)
          scan_passed[0][previous] = core_cycle;
        else if (scan_passed[1][previous] < 0)
          scan_passed[1][previous] = core_cycle;
      end
      previous = model.u_lease.scan_pointer;
      done = 1'b1;
      for (int i = 0; i < SCAN_PAIRS; i++)
        done = done && scan_passed[1][i] >= 0;
    end while (!done && waited < 2000);
    scan_lap = scan_passed[1][0] - scan_passed[0][0];
    for (int i = 0; i < SCAN_PAIRS; i++)
      if (scan_passed[1][i] - scan_passed[0][i] != scan_lap)
        fail($sformatf("reclaim burst: the scan passes pair %0d after %0d cycles and pair 0 after %0d", i,
                       scan_passed[1][i] - scan_passed[0][i], scan_lap));

    // A slice and six pools whose pairs the scan passes in consecutive
    // cycles, and a lap at which each RETURN falls three cycles after its
    // RECLAIM reaches the slice
    chosen_slice = -1;
    first_pool = 0;
    reclaim_step = -1;
    for (int s = 0; s < SLICES && chosen_slice < 0; s++)
      for (int p = 0; p + 10 < N_POOLS && chosen_slice < 0; p++) begin
        pair = s * N_POOLS + p;
        if (scan_passed[0][pair + 10] - scan_passed[0][pair] == 10 && reclaim_pass(s, p, core_cycle) >= 0) begin
          chosen_slice = s;
          first_pool = p;
        end
      end
    if (chosen_slice < 0) begin
      fail("reclaim burst: no slice and pools fit the scan");
      return;
    end
    $display("FIGURE reclaim_burst_slice %0d", chosen_slice);
    $display("FIGURE reclaim_burst_first_pool %0d", first_pool);

    // the six pools of the slice to 64 cells, on queues 65 i to 65 i + 63
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < SLICES; s++)
        fill_plan_cells[s] = 0;
      fill_plan_pool[chosen_slice] = first_pool + 2 * i;
      fill_plan_queue[chosen_slice] = 65 * i;
      fill_plan_cells[chosen_slice] = BLOCK_CELLS;
      fill_planned();
    end
    list_pools(1'b0);
    for (int i = 0; i < 6; i++)
      pool_listed[chosen_slice][first_pool + 2 * i] = 1'b1;

    // Granted their second block, each gets its 65th cell at once, before
    // its next REPORT.
    waited = 0;
    do begin
      @(negedge clk_core);
      waited++;
      done = 1'b1;
      for (int i = 0; i < 6; i++) begin
        pool = first_pool + 2 * i;
        if (pool_blocks[chosen_slice][pool] == 2 && expected_used[chosen_slice][pool] == BLOCK_CELLS) begin
          admit_direct(chosen_slice, 65 * i + BLOCK_CELLS, pool, admitted);
          if (!admitted)
            fail($sformatf("reclaim burst set-up: pool %0d dropped its 65th cell", pool));
        end
        done = done && expected_used[chosen_slice][pool] == BLOCK_CELLS + 1;
      end
    end while (!done && waited < 2 * REPORT_ROUND);
    wait_all_pending(2, "reclaim burst set-up");

    reclaim_step = reclaim_pass(chosen_slice, first_pool, core_cycle + 200);
    return_step = reclaim_step + 5 + lease_hops(chosen_slice);
    if (reclaim_step < 0) begin
      fail("reclaim burst: no later pass of the scan fits the return pointer");
      return;
    end

    // TIMEOUT of 1 from about 60 cycles before the lap, and the releases
    clear_ring_figures();
    first_reclaim_load = -1;
    fork
      begin
        wait_step(reclaim_step - 80);
        reg_write_word(LEASE_TIMEOUT, 1);
      end
      for (int i = 0; i < 6; i++)
        release_one_at(chosen_slice, 65 * i + BLOCK_CELLS, first_pool + 2 * i, return_step + 2 * i - 6);
    join
    waited = 0;
    while (model.u_lease.revoking_count > 0 && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end

    $display("FIGURE reclaim_burst_reclaim_offset %0d", first_reclaim_load - reclaim_step);
    $display("FIGURE slice_rx_fifo_peak %0d", station_rx_peak[chosen_slice + 1]);
    $display("FIGURE slice_held_peak %0d", station_held_peak[chosen_slice + 1]);
    $display("FIGURE slice_held_total %0d", model.held_total[chosen_slice + 1] - station_held_start[chosen_slice + 1]);
    $display("FIGURE slice_hold_longest_cycles %0d", hold_longest[chosen_slice + 1]);
    $display("FIGURE slice_ledger_peak %0d", ledger_peak[chosen_slice]);
    if (reclaims_sent < 6)
      fail($sformatf("reclaim burst: %0d RECLAIMs sent, expected six", reclaims_sent));
    if (model.u_lease.revoking_count > 0)
      fail($sformatf("reclaim burst: %0d revokes still open", model.u_lease.revoking_count));
    for (int i = 0; i < 6; i++) begin
      reg_read(pool_address(chosen_slice, first_pool + 2 * i, 1), data);
      if (data[31:30] != 2'b00)
        fail($sformatf("reclaim burst: slice %0d pool %0d still has its revoke (0x%08h)", chosen_slice,
                       first_pool + 2 * i, data));
    end
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    reg_write_word(LEASE_LOW, 0);
    quiesce();
    check_blocks("reclaim burst");
  endtask

  // Random phases of traffic, lease settings, record accesses and link events.
  task automatic run_mixed();
    int quiet_slice;
    int quiet_queue;
    int choice;
    int ups;
    int held_total;
    logic [31:0] data;
    power_up();
    set_die(int'($urandom % 8));
    peer_mode = PEER_PERIODIC;
    peer_period = pick(4, 8, 16, 32);
    reg_write_word(LEASE_TIMEOUT, pick(4, 16, 64, 2048));
    reg_write_word(LEASE_HIGH, pick(64, 128, 256, 256));
    reg_write_word(LEASE_FREE_LOW, pick(32, 300, 1023, 1023));
    set_traffic(REQUEST_UNIFORM, 60, RELEASE_OLDEST, 24);
    core_wait(REPORT_ROUND);

    for (int phase = 0; phase < 8; phase++) begin
      @(negedge clk_core);
      bogus_pool_percent = pick(0, 0, 2, 5);
      release_multi_percent = pick(0, 10, 30, 50);
      request_class = int'($urandom % 8);
      for (int s = 0; s < SLICES; s++) begin
        choice = int'($urandom % 4);
        request_pattern[s] = (choice == 0) ? REQUEST_CLASS : REQUEST_UNIFORM;
        request_load[s] = pick(50, 80, 100, 100);
        release_pattern[s] = RELEASE_OLDEST;
        release_depth[s] = pick(8, 32, 100, 200);
      end
      // one slice on the queues of a single pool
      if ($urandom % 4 == 1) begin
        choice = int'($urandom % SLICES);
        set_lists_by_pool(choice, int'($urandom % traffic_pools), 1);
        request_pattern[choice] = REQUEST_LIST;
      end
      peer_consume = pick(CONSUME_FAST, CONSUME_FAST, CONSUME_SLOW, CONSUME_STALL);
      core_wait(300);

      // a record written and read back under traffic
      quiet_slice = int'($urandom % SLICES);
      quiet_queue = int'($urandom % N_QUEUES);
      if (!reserved[quiet_slice][quiet_queue] && held[quiet_slice][quiet_queue] == 0) begin
        reserve(quiet_slice, quiet_queue);
        core_wait(32);
        write_record(quiet_slice, quiet_queue, int'($urandom % 64), 64 + int'($urandom % 64),
                     int'($urandom % 16) - 8, int'($urandom % 5000));
        check_record(quiet_slice, quiet_queue, 1'b1);
        reserved[quiet_slice][quiet_queue] = 1'b0;
      end

      // now and then the link or the register port is reset
      choice = int'($urandom % 6);
      if (choice == 0) begin
        ups = link_ups;
        pulse_d2d_reset(2 + int'($urandom % 4));
        d2d_wait(300);
        check_link_recovered("rst_d2d_n", ups);
      end else if (choice == 1) begin
        pulse_reg_reset(1 + int'($urandom % 3));
      end else if (choice == 2) begin
        ups = link_ups;
        @(negedge clk_d2d);
        peer_ready_en = 1'b0;
        d2d_wait(4 + int'($urandom % 20));
        peer_ready_en = 1'b1;
        d2d_wait(300);
        check_link_recovered("the peer dropped its ready", ups);
      end
      peer_consume = CONSUME_FAST;
      core_wait(300);
    end

    quiesce();
    reg_read(LEASE_FREE_COUNT, data);
    if (total_used() > BLOCK_CELLS * (N_BLOCKS - int'(data)))
      fail($sformatf("%0d cells in use against %0d leased blocks", total_used(), N_BLOCKS - int'(data)));
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
      check_busiest(s, 2);
      expect_reg((s << 12) | SLICE_ERRORS, 0, $sformatf("slice %0d message errors", s));
    end
    for (int p = 0; p < N_POOLS; p++)
      check_used_count(int'(seed % SLICES), p);

    // stop the lease engine and give every cell back
    reg_write_word(LEASE_LOW, 0);
    reg_write_word(LEASE_HIGH, 'h7FFFF);
    reg_write_word(LEASE_TIMEOUT, 4);
    set_traffic(REQUEST_IDLE, 0, RELEASE_ALL, 0);
    core_wait(600);
    quiesce();
    held_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      reg_read(LEASE_HELD + s, data);
      held_total += int'(data);
    end
    reg_read(LEASE_FREE_COUNT, data);
    if (held_total + int'(data) != N_BLOCKS)
      fail($sformatf("%0d blocks held and %0d free", held_total, data));
    expect_reg(LEASE_ERRORS, 0, "lease message errors");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "stall": run_stall();
      "lease": run_lease();
      "d2d": run_d2d();
      "regs": run_regs();
      "limits": run_limits();
      "reset_core": run_reset_core();
      "reset_d2d": run_reset_d2d();
      "reset_reg": run_reset_reg();
      "mixed": run_mixed();
      "boundary": run_boundary();
      "return_burst": run_return_burst();
      "incast": run_incast();
      "revoke_hold": run_revoke_hold();
      "ring_peak": run_ring_peak();
      "reclaim_burst": run_reclaim_burst();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests of a chain, such as "+test=stall,regs,limits". A test may carry
  // its own seed ("mixed:23"), and the others take +seed.
  function automatic void split_chain(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        chain.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // A later test of a chain stops the clocks and leaves the design as it
  // stands. Its own prologue then resets the design at the same time after
  // the new origin as in a run of its own, and the bench starts afresh with
  // the test's seed.
  task automatic start_test(input string entry, input bit after_another);
    string seed_text;
    if (after_another) begin
      judge = 1'b0;
      clocks_on = 1'b0;
      #(2.0 * reg_period);
      // The reseed below must follow these, for simulators in which all
      // processes share one random state.
      traffic_process.set_randstate(traffic_random_state);
      peer_process.set_randstate(peer_random_state);
    end

    // name and seed
    running_test = entry;
    seed = run_seed;
    for (int i = 0; i < entry.len(); i++)
      if (entry[i] == ":") begin
        running_test = entry.substr(0, i - 1);
        seed_text = entry.substr(i + 1, entry.len() - 1);
        seed = seed_text.atoi();
        if ($sformatf("%0d", seed) != seed_text)
          fail($sformatf("test %s: seed %s is not a number", running_test, seed_text));
      end

    void'($urandom(seed));
    init_port_state();
    init_core_state();
    init_peer_state();
    init_reg_state();
    init_watch_state();

    test_origin = $realtime;
    watchdog_ns = WATCHDOG_NS;
    clocks_on = 1'b1;
    $display("TEST %s with seed %0d from %0.3f ns", running_test, seed, $realtime);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;

    split_chain(test_name);
    foreach (chain[i]) begin
      start_test(chain[i], i > 0);
      #0.05;
      rst_core_n = 1'b0;
      rst_d2d_n = 1'b0;
      rst_reg_n = 1'b0;
      run_test(running_test);
      if (error_count > 0 || mismatch_count > 0)
        break;
      $display("TEST %s passed after %0d core cycles", running_test, core_cycle);
    end
    end_run();
  end

  // each test of a chain has its own limit, counted from its origin
  initial begin
    real deadline;
    do begin
      deadline = test_origin + watchdog_ns;
      #(deadline - $realtime);
    end while ($realtime < test_origin + watchdog_ns - 0.001);
    fail($sformatf("watchdog: test %s did not finish", running_test));
    end_run();
  end

  task automatic end_run();
    if (run_over)
      return;
    run_over = 1'b1;
    $display("FIGURE cycles %0d", run_cycles);
    if (error_count == 0 && mismatch_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check errors, %0d port mismatches in test %s", error_count, mismatch_count,
               running_test);
    $finish;
  endtask

endmodule
