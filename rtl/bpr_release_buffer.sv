// Release register and the coalescing buffer. A release adds its count to the entry
// of its queue, or takes the lowest free entry, one cycle after it is sampled. Each
// cycle every bank whose A1 slot is free drains its oldest entry, and the admission
// in A2 takes the entry of its own queue with it.
module bpr_release_buffer
  import bpr_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    sweep_done,

  input  logic                                    rel_valid,
  input  logic [REL_W-1:0]                        rel_data,

  output logic                                    release_valid,
  output logic [POOL_W-1:0]                       release_pool,
  output logic [2:0]                              release_count,

  input  logic                                    lookup_valid,
  input  logic [QUEUE_W-1:0]                      lookup_queue,
  output logic [OCC_W-1:0]                        take_count,

  output logic [N_BANKS-1:0]                      drain_ready,
  output logic [N_BANKS-1:0][BANK_ADDR_W-1:0]     drain_addr,
  output logic [N_BANKS-1:0][OCC_W-1:0]           drain_count,
  input  logic [N_BANKS-1:0]                      drain_enable,

  output logic [$clog2(ENTRIES+1)-1:0]            entries_in_use,
  output logic [$clog2(ENTRIES+1)-1:0]            entries_next
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);

  rel_t release_fields;
  logic [QUEUE_W-1:0] release_queue;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][QUEUE_W-1:0] queue;
  logic [ENTRIES-1:0][1:0] bank;
  logic [ENTRIES-1:0][OCC_W-1:0] count;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] oldest;
  logic [ENTRIES-1:0] drained;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] usable;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0][OCC_W:0] merged_sum;

  assign release_fields = rel_t'(rel_data);

  // release register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_queue <= '0;
      release_pool <= '0;
      release_count <= '0;
    end else begin
      release_valid <= rel_valid & sweep_done;
      release_queue <= release_fields.queue;
      release_pool <= release_fields.pool;
      release_count <= {1'b0, release_fields.count_m1} + 3'd1;
    end
  end

  // A2 lookup
  always_comb begin
    take_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = lookup_valid & valid[i] & (queue[i] == lookup_queue);
      if (taken[i]) begin
        take_count = take_count | count[i];
      end
    end
  end

  // oldest entry of each bank
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = valid[i] & ~taken[i];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if ((j != i) && candidate[j] && (bank[j] == bank[i]) && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    drain_ready = '0;
    drain_addr = '0;
    drain_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (oldest[i]) begin
        drain_ready[bank[i]] = 1'b1;
        drain_addr[bank[i]] = queue[i][QUEUE_W-1:2];
        drain_count[bank[i]] = count[i];
      end
    end
  end

  // A release never joins an entry that leaves in the same cycle, so its count is
  // never lost. It takes a fresh entry instead, which may be the one just freed.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      drained[i] = oldest[i] & drain_enable[bank[i]];
      leaving[i] = taken[i] | drained[i];
      merge[i] = release_valid & valid[i] & ~leaving[i] & (queue[i] == release_queue);
      usable[i] = ~valid[i] | leaving[i];
      merged_sum[i] = {1'b0, count[i]} + {{(OCC_W - 2){1'b0}}, release_count};
    end
  end

  always_comb begin
    allocate = '0;
    if (release_valid && !(|merge)) begin
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (usable[i]) begin
          allocate = '0;
          allocate[i] = 1'b1;
        end
      end
    end
    valid_next = (valid & ~leaving) | allocate;
  end

  // entry update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      queue <= '0;
      bank <= '0;
      count <= '0;
      older <= '0;
    end else begin
      valid <= valid_next;
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[i]) begin
          queue[i] <= release_queue;
          bank[i] <= bank_of(release_queue);
          count[i] <= {{(OCC_W - 3){1'b0}}, release_count};
          for (int j = 0; j < ENTRIES; j++) begin
            if (j != i) begin
              older[i][j] <= 1'b0;
              older[j][i] <= 1'b1;
            end
          end
        end else if (merge[i]) begin
          count[i] <= merged_sum[i][OCC_W] ? '1 : merged_sum[i][OCC_W-1:0];
        end
      end
    end
  end

  // occupancy
  always_comb begin
    entries_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entries_next = entries_next + COUNT_W'(valid_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_in_use <= '0;
    end else begin
      entries_in_use <= entries_next;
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
  never_overflows: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) !(release_valid && !(|merge) && !(|usable)))
    else $error("release buffer full, release lost");

  one_entry_per_queue: assert property (@(posedge clk) disable iff (!checks_on || !rst_n) $onehot0(merge))
    else $error("two buffer entries hold one queue");

endmodule
