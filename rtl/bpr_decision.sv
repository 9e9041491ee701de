// Pool counters and the admit decision. The pool's counters are picked from their
// next-state values in A2, so A3 starts from registers. A3 evaluates the threshold
// compare twice: as if the admission then in A4 is admitted, and as if it is dropped.
// A4 picks one of the two registered results with the decision of the cycle before,
// so the loop through the pool counter is a single 2:1 select. A limit decrease
// decided in A3's own cycle arrives late, so A3 computes the free space both with
// and without it and lets the decrease pick after the subtract.
module bpr_decision
  import bpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [POOL_W-1:0]             a2_pool,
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
  input  logic                          a3_decrease,
  output logic [N_POOLS-1:0][BLOCK_W:0] blocks,
  output logic [N_POOLS-1:0][OCC_W-1:0] used,
  output logic [N_POOLS-1:0][BLOCK_W:0] blocks_next,
  output logic [N_POOLS-1:0][OCC_W-1:0] used_next
);

  logic [BLOCK_W:0] preselected_blocks;
  logic [OCC_W-1:0] preselected_used;
  logic pool_in_range;
  logic [BLOCK_W:0] selected_blocks;
  logic [OCC_W-1:0] selected_used;
  logic [OCC_W-1:0] selected_limit;
  logic same_pool_ahead;
  logic [OCC_W:0] used_if_admitted;
  logic signed [OCC_W+1:0] free_if_admitted_full;
  logic signed [OCC_W+1:0] free_if_admitted_less;
  logic signed [OCC_W+1:0] free_if_dropped_full;
  logic signed [OCC_W+1:0] free_if_dropped_less;
  logic signed [OCC_W+1:0] free_if_admitted;
  logic signed [OCC_W+1:0] free_if_dropped;

  logic [POOL_W-1:0] a4_pool;
  logic a4_admit_if_admitted;
  logic a4_admit_if_dropped;

  // occupancy < free << s is taken as (occupancy >> s) < free, and occupancy < free >> k
  // as ((occupancy << k) | (2^k - 1)) < free, both exact for whole numbers. The shift
  // then works on the occupancy, which is ready before the free space.
  function automatic logic below_threshold(
    input logic signed [OCC_W+1:0] free_cells,
    input logic [OCC_W-1:0]        occupancy_cells,
    input logic [SHIFT_W-1:0]      shift_amount
  );
    logic [SHIFT_W-1:0] right_amount;
    logic [OCC_W+7:0] scaled;
    right_amount = ~shift_amount + 1'b1;
    if (shift_amount[SHIFT_W-1]) begin
      scaled = ({8'b0, occupancy_cells} << right_amount) | ~({(OCC_W + 8){1'b1}} << right_amount);
    end else begin
      scaled = {8'b0, occupancy_cells} >> shift_amount;
    end
    below_threshold = (free_cells > 0) && (scaled < {6'b0, free_cells});
  endfunction

  // A2 pool select, the counters as they will be in A3
  always_comb begin
    preselected_blocks = '0;
    preselected_used = '0;
    for (int p = 0; p < N_POOLS; p++) begin
      if (a2_pool == POOL_W'(p)) begin
        preselected_blocks = blocks_next[p];
        preselected_used = used_next[p];
      end
    end
  end

  // The admission now in A3 moves to A4 with this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_blocks <= '0;
      selected_used <= '0;
      same_pool_ahead <= 1'b0;
    end else begin
      selected_blocks <= preselected_blocks;
      selected_used <= preselected_used;
      same_pool_ahead <= a3_valid & (a3_pool == a2_pool);
    end
  end

  // A3 selected limit, ahead of the subtract and the compare
  assign pool_in_range = {1'b0, a3_pool} < (POOL_W + 1)'(N_POOLS);
  assign selected_limit = {selected_blocks, 6'b0};

  // A3 free space for both outcomes of the admission in A4
  assign used_if_admitted = {1'b0, selected_used} + (OCC_W + 1)'(same_pool_ahead);
  assign free_if_admitted_full = signed'({2'b0, selected_limit}) - signed'({1'b0, used_if_admitted});
  assign free_if_admitted_less = signed'({2'b0, selected_limit}) - signed'({1'b0, used_if_admitted}) - (OCC_W + 2)'(BLOCK_CELLS);
  assign free_if_dropped_full = signed'({2'b0, selected_limit}) - signed'({2'b0, selected_used});
  assign free_if_dropped_less = signed'({2'b0, selected_limit}) - signed'({2'b0, selected_used}) - (OCC_W + 2)'(BLOCK_CELLS);
  assign free_if_admitted = a3_decrease ? free_if_admitted_less : free_if_admitted_full;
  assign free_if_dropped = a3_decrease ? free_if_dropped_less : free_if_dropped_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_pool <= '0;
      a4_admit_if_admitted <= 1'b0;
      a4_admit_if_dropped <= 1'b0;
    end else begin
      a4_pool <= a3_pool;
      a4_admit_if_admitted <= a3_valid & pool_in_range & below_threshold(free_if_admitted, a3_occupancy_if_admitted, a3_shift);
      a4_admit_if_dropped <= a3_valid & pool_in_range & below_threshold(free_if_dropped, a3_occupancy_if_dropped, a3_shift);
    end
  end

  // A4 select
  assign admit = admitted ? a4_admit_if_admitted : a4_admit_if_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= 1'b0;
    end else begin
      admitted <= admit;
    end
  end

  // Counters. A release and the admission of one cycle are summed before the
  // clamp at zero, so the admission counts first.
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
      blocks_next[p] = blocks[p] + (BLOCK_W + 1)'(grant[p]) - (BLOCK_W + 1)'(decrease[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
      used <= '0;
    end else begin
      blocks <= blocks_next;
      used <= used_next;
    end
  end

  // The checks start one edge after the first reset is seen, because no flop holds a known
  // value before it and a property samples the values from before the edge that sets the
  // flag. The start values serve simulation alone and the flags have no load in a netlist.
  logic reset_seen;
  logic checks_on;

  initial begin
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // invariants
  a3_decrease_is_its_pools: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
    a3_decrease == |(decrease & (N_POOLS'(1) << a3_pool)))
    else $error("A3 decrease differs from the decrease of pool %0d", a3_pool);

  for (genvar p = 0; p < N_POOLS; p++) begin : g_check
    blocks_stay_in_range: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
      !(decrease[p] && !grant[p] && (blocks[p] == '0)) && !(grant[p] && !decrease[p] && (blocks[p] == (BLOCK_W + 1)'(N_BLOCKS))))
      else $error("blocks held of pool %0d leave 0..%0d", p, N_BLOCKS);
  end

endmodule
