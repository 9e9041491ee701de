// Small FIFO that shifts toward entry 0, so the head comes straight from flops
module bpr_shift_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] used_next
);

  logic [DEPTH-1:0] used_q;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [DEPTH-1:0] used_after_pop;
  logic [DEPTH-1:0] push_slot;
  logic [WIDTH-1:0] entry_above [DEPTH];

  // occupancy is a thermometer code
  assign used_after_pop = pop ? (used_q >> 1) : used_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        push_slot[i] = push & !used_after_pop[i];
      end else begin
        push_slot[i] = push & !used_after_pop[i] & used_after_pop[i-1];
      end
    end
  end

  assign used_next = used_after_pop | push_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_next;
    end
  end

  // the last entry has nothing above it and keeps its stale data
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    if (i < DEPTH - 1) begin : gen_above
      assign entry_above[i] = entry_q[i+1];
    end else begin : gen_top
      assign entry_above[i] = entry_q[i];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else if (push_slot[i]) begin
        entry_q[i] <= push_data;
      end else if (pop) begin
        entry_q[i] <= entry_above[i];
      end
    end
  end

  assign head_valid = used_q[0];
  assign head_data = entry_q[0];

  // The checks start one cycle after the first reset has been seen, because
  // no flop holds a known value before it, and a simulator may judge the
  // disable condition after the flags of that edge have moved. The start
  // values serve simulation alone, and neither flop has a load in a netlist.
  logic reset_seen_q;
  logic checks_on_q;

  initial begin
    reset_seen_q = 1'b0;
    checks_on_q = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
    checks_on_q <= reset_seen_q;
  end

  // overflow and underflow
  assert property (@(posedge clk) disable iff (!checks_on_q || !rst_n) !(push && used_q[DEPTH-1] && !pop));
  assert property (@(posedge clk) disable iff (!checks_on_q || !rst_n) !(pop && !used_q[0]));

endmodule
