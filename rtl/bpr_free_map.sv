// Free block bitmap with the lowest free block kept in a register
module bpr_free_map
  import bpr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               update,
  input  logic               update_set,
  input  logic [BLOCK_W-1:0] update_block,
  output logic [BLOCK_W-1:0] lowest_free
);

  logic [N_BLOCKS-1:0] free_bits;

  logic               pending;
  logic               pending_set;
  logic [BLOCK_W-1:0] pending_block;

  logic [N_BLOCKS-1:0]              level_any;
  logic [N_BLOCKS-1:0][BLOCK_W-1:0] level_index;

  // The engine decides a grant late in its cycle, so we write the bit one
  // cycle after the decision. The next decision is at least four cycles later
  // and its search result already includes the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_set <= 1'b0;
      pending_block <= '0;
    end else begin
      pending <= update;
      pending_set <= update_set;
      pending_block <= update_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_bits <= '1;
    end else if (pending) begin
      free_bits[pending_block] <= pending_set;
    end
  end

  // lowest free block, a binary tree of nine levels
  always_comb begin
    for (int i = 0; i < N_BLOCKS; i++) begin
      level_any[i] = free_bits[i];
      level_index[i] = BLOCK_W'(i);
    end
    for (int width = N_BLOCKS / 2; width >= 1; width = width / 2) begin
      for (int j = 0; j < width; j++) begin
        level_index[j] = level_any[2 * j] ? level_index[2 * j] : level_index[2 * j + 1];
        level_any[j] = level_any[2 * j] | level_any[2 * j + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest_free <= '0;
    end else begin
      lowest_free <= level_index[0];
    end
  end

endmodule
