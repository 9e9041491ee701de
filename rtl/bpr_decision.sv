// Pool counters and the admit decision. A4 selects the pool from registered copies
// of the counters as the decision must see them, forms the free space, scales it by
// the queue's shift, compares it with the occupancy and updates the counters, all in
// one cycle. The copies hold the limit less the decreases decided last cycle and the
// used count without last cycle's releases.
module bpr_decision
  import bpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          a3_valid,
  input  logic [POOL_W-1:0]             a3_pool,
  input  logic [OCC_W-1:0]              a3_occupancy_if_admitted,
  input  logic [OCC_W-1:0]              a3_occupancy_if_dropped,
  input  logic [SHIFT_W-1:0]            a3_shift,
  output logic                          admit,
  output logic                          admitted,

  input  logic                          release_valid,
  input  logic [POOL_W-1:0]             release_pool,
  input  logic [2:0]                    release_count,

  input  logic [N_POOLS-1:0]            grant,
  input  logic [N_POOLS-1:0]            decrease,
  output logic [N_POOLS-1:0][BLOCK_W:0] blocks,
  output logic [N_POOLS-1:0][OCC_W-1:0] used
);

  logic [N_POOLS-1:0][BLOCK_W:0] blocks_seen;
  logic [N_POOLS-1:0][OCC_W-1:0] used_seen;
  logic [N_POOLS-1:0][OCC_W-1:0] used_next;

  logic a4_valid;
  logic [POOL_W-1:0] a4_pool;
  logic [OCC_W-1:0] a4_occupancy_if_admitted;
  logic [OCC_W-1:0] a4_occupancy_if_dropped;
  logic [SHIFT_W-1:0] a4_shift;

  logic [OCC_W-1:0] occupancy;
  logic [SHIFT_W-1:0] shift;
  logic pool_in_range;
  logic [BLOCK_W:0] selected_blocks;
  logic [OCC_W-1:0] selected_used;
  logic [OCC_W-1:0] selected_limit;
  logic signed [OCC_W+1:0] free;

  function automatic logic below_threshold(
    input logic signed [OCC_W+1:0] free_cells,
    input logic [OCC_W-1:0]        occupancy_cells,
    input logic [SHIFT_W-1:0]      shift_amount
  );
    logic [OCC_W+6:0] threshold;
    if (shift_amount[SHIFT_W-1]) begin
      threshold = {7'b0, free_cells[OCC_W-1:0]} >> (~shift_amount + 1'b1);
    end else begin
      threshold = {7'b0, free_cells[OCC_W-1:0]} << shift_amount;
    end
    below_threshold = (free_cells > 0) && ({7'b0, occupancy_cells} < threshold);
  endfunction

  // A3 capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_valid <= 1'b0;
      a4_pool <= '0;
      a4_occupancy_if_admitted <= '0;
      a4_occupancy_if_dropped <= '0;
      a4_shift <= '0;
    end else begin
      a4_valid <= a3_valid;
      a4_pool <= a3_pool;
      a4_occupancy_if_admitted <= a3_occupancy_if_admitted;
      a4_occupancy_if_dropped <= a3_occupancy_if_dropped;
      a4_shift <= a3_shift;
    end
  end

  // A4 record of the queue
  assign occupancy = admitted ? a4_occupancy_if_admitted : a4_occupancy_if_dropped;
  assign shift = a4_shift;

  // A4 pool select
  assign pool_in_range = {1'b0, a4_pool} < (POOL_W + 1)'(N_POOLS);

  always_comb begin
    selected_blocks = '0;
    selected_used = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (a4_pool == POOL_W'(p)) begin
        selected_blocks = blocks_seen[p];
        selected_used = used_seen[p];
      end
    end
  end

  // A4 free space, shift and compare
  assign selected_limit = {selected_blocks, 6'b0};
  assign free = signed'({2'b0, selected_limit}) - signed'({2'b0, selected_used});
  assign admit = a4_valid & pool_in_range & below_threshold(free, occupancy, shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit;
    end
  end

  // counters, the admission before last cycle's releases
  always_comb begin
    for (int p = 0; p < N_POOLS; p++) begin
      logic signed [OCC_W+1:0] sum;
      sum = signed'({2'b0, used[p]});
      if (admit && (a4_pool == POOL_W'(p))) begin
        sum = sum + 18'sd1;
      end
      if (release_valid && (release_pool == POOL_W'(p))) begin
        sum = sum - signed'({{(OCC_W - 1){1'b0}}, release_count});
      end
      used_next[p] = (sum < 0) ? '0 : sum[OCC_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
      used <= '0;
      blocks_seen <= '0;
      used_seen <= '0;
    end else begin
      for (int p = 0; p < N_POOLS; p++) begin
        blocks[p] <= blocks[p] + (BLOCK_W + 1)'(grant[p]) - (BLOCK_W + 1)'(decrease[p]);
        used[p] <= used_next[p];
        blocks_seen[p] <= blocks[p] - (BLOCK_W + 1)'(decrease[p]);
        used_seen[p] <= used[p] + OCC_W'(admit && (a4_pool == POOL_W'(p)));
      end
    end
  end

  // invariants
  for (genvar p = 0; p < N_POOLS; p++) begin : g_check
    blocks_stay_in_range: assert property (@(posedge clk) disable iff (!rst_n)
      !(decrease[p] && !grant[p] && (blocks[p] == '0)) && !(grant[p] && !decrease[p] && (blocks[p] == (BLOCK_W + 1)'(N_BLOCKS))))
      else $error("blocks held of pool %0d leave 0..%0d", p, N_BLOCKS);
  end

endmodule
