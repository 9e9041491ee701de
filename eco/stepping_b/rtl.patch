# Stepping B: diff -u of these files at commit a36d85b against their edited copies, applied with patch -p1 from the repository root.
--- a/rtl/bpr_decision.sv
+++ b/rtl/bpr_decision.sv
@@ -4,7 +4,8 @@
 // A4 picks one of the two registered results with the decision of the cycle before,
 // so the loop through the pool counter is a single 2:1 select. A limit decrease
 // decided in A3's own cycle arrives late, so A3 computes the free space both with
-// and without it and lets the decrease pick after the subtract.
+// and without it and lets the decrease pick after the subtract. A pool whose revoke
+// is pending and not reclaimed takes the result with one block less in the same way.
 module bpr_decision
   import bpr_pkg::*;
 (
@@ -27,6 +28,7 @@
   input  logic [N_POOLS-1:0]            grant,
   input  logic [N_POOLS-1:0]            decrease,
   input  logic                          a3_decrease,
+  input  logic [N_POOLS-1:0]            lowered_next,
   output logic [N_POOLS-1:0][BLOCK_W:0] blocks,
   output logic [N_POOLS-1:0][OCC_W-1:0] used,
   output logic [N_POOLS-1:0][BLOCK_W:0] blocks_next,
@@ -35,10 +37,13 @@
 
   logic [BLOCK_W:0] preselected_blocks;
   logic [OCC_W-1:0] preselected_used;
+  logic preselected_lowered;
   logic pool_in_range;
   logic [BLOCK_W:0] selected_blocks;
   logic [OCC_W-1:0] selected_used;
+  logic selected_lowered;
   logic [OCC_W-1:0] selected_limit;
+  logic one_block_less;
   logic same_pool_ahead;
   logic [OCC_W:0] used_if_admitted;
   logic signed [OCC_W+1:0] free_if_admitted_full;
@@ -75,10 +80,12 @@
   always_comb begin
     preselected_blocks = '0;
     preselected_used = '0;
+    preselected_lowered = 1'b0;
     for (int p = 0; p < N_POOLS; p++) begin
       if (a2_pool == POOL_W'(p)) begin
         preselected_blocks = blocks_next[p];
         preselected_used = used_next[p];
+        preselected_lowered = lowered_next[p];
       end
     end
   end
@@ -88,10 +95,12 @@
     if (!rst_n) begin
       selected_blocks <= '0;
       selected_used <= '0;
+      selected_lowered <= 1'b0;
       same_pool_ahead <= 1'b0;
     end else begin
       selected_blocks <= preselected_blocks;
       selected_used <= preselected_used;
+      selected_lowered <= preselected_lowered;
       same_pool_ahead <= a3_valid & (a3_pool == a2_pool);
     end
   end
@@ -106,8 +115,9 @@
   assign free_if_admitted_less = signed'({2'b0, selected_limit}) - signed'({1'b0, used_if_admitted}) - (OCC_W + 2)'(BLOCK_CELLS);
   assign free_if_dropped_full = signed'({2'b0, selected_limit}) - signed'({2'b0, selected_used});
   assign free_if_dropped_less = signed'({2'b0, selected_limit}) - signed'({2'b0, selected_used}) - (OCC_W + 2)'(BLOCK_CELLS);
-  assign free_if_admitted = a3_decrease ? free_if_admitted_less : free_if_admitted_full;
-  assign free_if_dropped = a3_decrease ? free_if_dropped_less : free_if_dropped_full;
+  assign one_block_less = a3_decrease | selected_lowered;
+  assign free_if_admitted = one_block_less ? free_if_admitted_less : free_if_admitted_full;
+  assign free_if_dropped = one_block_less ? free_if_dropped_less : free_if_dropped_full;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -178,9 +188,17 @@
   end
 
   // invariants
-  a3_decrease_is_its_pools: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
-    a3_decrease == |(decrease & (N_POOLS'(1) << a3_pool)))
-    else $error("A3 decrease differs from the decrease of pool %0d", a3_pool);
+  a3_decrease_is_its_revoke: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
+    a3_decrease == (|(lowered_next & (N_POOLS'(1) << a3_pool)) & ~selected_lowered))
+    else $error("A3 decrease differs from the revoke of pool %0d", a3_pool);
+
+  a3_lowered_once: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
+    !(a3_decrease && selected_lowered))
+    else $error("pool %0d lowered twice in A3", a3_pool);
+
+  a3_decrease_is_lowered: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
+    |(decrease & (N_POOLS'(1) << a3_pool)) |-> selected_lowered)
+    else $error("decrease of pool %0d in A3 while it is not lowered", a3_pool);
 
   for (genvar p = 0; p < N_POOLS; p++) begin : g_check
     blocks_stay_in_range: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
--- a/rtl/bpr_lease_agent.sv
+++ b/rtl/bpr_lease_agent.sv
@@ -4,7 +4,8 @@
 // once the pool can spare the block, and a timer sends a REPORT every 32 cycles.
 // Ledger changes are queued and done as two-cycle read-modify-writes on the ledger.
 // RETURN and REPORT load the tx register only while it is empty, so no decision
-// here waits for the ring's ready in the same cycle.
+// here waits for the ring's ready in the same cycle. A pending revoke that is not
+// reclaimed lowers its pool's limit by one block until the block leaves the pool.
 module bpr_lease_agent
   import bpr_pkg::*;
 (
@@ -29,13 +30,11 @@
   input  logic [N_POOLS-1:0][OCC_W-1:0] used,
   input  logic [N_POOLS-1:0][BLOCK_W:0] blocks_next,
   input  logic [N_POOLS-1:0][OCC_W-1:0] used_next,
-  input  logic                          a2_valid,
   input  logic [POOL_W-1:0]             a2_pool,
-  input  logic                          a3_valid,
-  input  logic [POOL_W-1:0]             a3_pool,
   output logic [N_POOLS-1:0]            grant,
   output logic [N_POOLS-1:0]            decrease,
   output logic                          a3_decrease,
+  output logic [N_POOLS-1:0]            lowered_next,
 
   output logic [N_POOLS-1:0]            revoke_pending,
   output logic [N_POOLS-1:0]            reclaim,
@@ -72,7 +71,7 @@
   logic message_grant_ok;
   logic message_revoke_ok;
   logic message_reclaim_ok;
-  logic reclaim_a3;
+  logic revoke_a3;
   logic grant_accepted;
   logic revoke_accepted;
   logic reclaim_accepted;
@@ -92,11 +91,9 @@
   logic next_reclaim;
   logic [BLOCK_W:0] next_blocks;
   logic [OCC_W-1:0] next_used;
-  logic [1:0] next_in_flight;
-  logic [OCC_W+1:0] next_needed;
+  logic signed [OCC_W+1:0] next_room;
   logic return_ready;
   logic return_lowers;
-  logic return_lowers_a3;
   logic [BLOCK_W-1:0] return_block;
   logic ledger_room;
   logic ledger_room_next;
@@ -141,7 +138,7 @@
   assign received = ring_msg_t'(ring_rx_msg);
 
   // Message register. Whether the message will be accepted is judged at the pop
-  // from the revoke state as it will be in the handling cycle, so that a RECLAIM
+  // from the revoke state as it will be in the handling cycle, so that a REVOKE
   // reaches A3 early in that cycle.
   assign received_pool_in_range = {1'b0, received.pool} < (POOL_W + 1)'(N_POOLS);
 
@@ -163,7 +160,7 @@
   assign received_reclaim_ok = (received.kind == MSG_RECLAIM) & received_pool_in_range & received_pending & ~received_reclaim & (received_revoke_block == received.block);
   assign received_update = popped & (received_grant_ok | received_revoke_ok | received_reclaim_ok);
 
-  // A RECLAIM that lowers the pool of the admission in A3 is marked as it is popped.
+  // A REVOKE that lowers the pool of the admission in A3 is marked as it is popped.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       message_valid <= 1'b0;
@@ -173,10 +170,10 @@
       message_grant_ok <= 1'b0;
       message_revoke_ok <= 1'b0;
       message_reclaim_ok <= 1'b0;
-      reclaim_a3 <= 1'b0;
+      revoke_a3 <= 1'b0;
     end else begin
       message_valid <= popped;
-      reclaim_a3 <= popped & received_reclaim_ok & (received.pool == a2_pool);
+      revoke_a3 <= popped & received_revoke_ok & (received.pool == a2_pool);
       if (popped) begin
         message_kind <= received.kind;
         message_pool <= received.pool;
@@ -241,11 +238,12 @@
     end
   end
 
+  assign lowered_next = revoke_pending_next & ~reclaim_next;
+
   // The space check for RETURN is made a cycle ahead for the pool under the next
-  // pointer, from next-state values, because a RETURN lowers the limit that A3 uses
-  // in its own cycle. The admissions now in A2 and A3 are those in A3 and A4 then.
-  // A reclaimed pool leaves them out, because they were decided against the lowered
-  // limit already and its RETURN lowers nothing.
+  // pointer, from next-state values. It leaves out the admissions in A3 and A4,
+  // because every decision from the cycle after the REVOKE is handled already uses
+  // the lowered limit, and the RETURN keeps that limit.
   assign return_pool_next = !sweep_done ? return_pool : (return_pool == POOL_W'(N_POOLS - 1)) ? '0 : return_pool + 1'b1;
 
   always_comb begin
@@ -263,22 +261,20 @@
     end
   end
 
-  assign next_in_flight = {1'b0, a2_valid & (a2_pool == return_pool_next)} + {1'b0, a3_valid & (a3_pool == return_pool_next)};
-  assign next_needed = {2'b0, next_used} + (next_reclaim ? '0 : {{OCC_W{1'b0}}, next_in_flight} + (OCC_W + 2)'(BLOCK_CELLS));
+  // The block's 64 cells come off the limit side, so that the late used count meets
+  // only the compare.
+  assign next_room = signed'({2'b0, next_blocks, 6'b0}) - (next_reclaim ? '0 : (OCC_W + 2)'(BLOCK_CELLS));
 
-  // Whether the RETURN lowers B, and whether it lowers the pool then in A3, are
-  // registered with it.
+  // Whether the RETURN lowers B is registered with it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       return_pool <= '0;
       return_ready <= 1'b0;
       return_lowers <= 1'b0;
-      return_lowers_a3 <= 1'b0;
     end else begin
       return_pool <= return_pool_next;
-      return_ready <= sweep_done_next & next_pending & (next_needed <= {2'b0, next_blocks, 6'b0});
+      return_ready <= sweep_done_next & next_pending & (signed'({2'b0, next_used}) <= next_room);
       return_lowers <= ~next_reclaim;
-      return_lowers_a3 <= ~next_reclaim & (return_pool_next == a2_pool);
     end
   end
 
@@ -315,9 +311,9 @@
     end
   end
 
-  // Decrease of the pool in A3, from registered pool matches. A RECLAIM that a RETURN
-  // drops may show here, which is harmless because that RETURN lowers the same pool.
-  assign a3_decrease = reclaim_a3 | (return_start & return_lowers_a3);
+  // Decrease of the pool in A3. A RECLAIM or a RETURN lowers B and ends the revoke's
+  // lowering in the same cycle, so the limit in force moves only with a REVOKE.
+  assign a3_decrease = revoke_a3;
 
   // report timer runs from the end of the sweep
   always_ff @(posedge clk) begin
--- a/rtl/bpr_slice.sv
+++ b/rtl/bpr_slice.sv
@@ -76,6 +76,7 @@
   logic [N_POOLS-1:0] grant;
   logic [N_POOLS-1:0] decrease;
   logic a3_decrease;
+  logic [N_POOLS-1:0] lowered_next;
   logic [N_POOLS-1:0] revoke_pending;
   logic [N_POOLS-1:0] reclaim;
   logic [CFG_DATA_W-1:0] error_count;
@@ -269,6 +270,7 @@
     .grant                    (grant),
     .decrease                 (decrease),
     .a3_decrease              (a3_decrease),
+    .lowered_next             (lowered_next),
     .blocks                   (blocks),
     .used                     (used),
     .blocks_next              (blocks_next),
@@ -296,13 +298,11 @@
     .used                (used),
     .blocks_next         (blocks_next),
     .used_next           (used_next),
-    .a2_valid            (a2_valid),
     .a2_pool             (a2_pool),
-    .a3_valid            (a3_valid),
-    .a3_pool             (a3_pool),
     .grant               (grant),
     .decrease            (decrease),
     .a3_decrease         (a3_decrease),
+    .lowered_next        (lowered_next),
     .revoke_pending      (revoke_pending),
     .reclaim             (reclaim),
     .error_count         (error_count),
--- a/rtl/bpr_slice_regs.sv
+++ b/rtl/bpr_slice_regs.sv
@@ -94,7 +94,7 @@
         if (offset[0]) begin
           pool_data = {revoke_pending[p], reclaim[p], 14'b0, used[p]};
         end else begin
-          pool_data = {{(CFG_DATA_W - BLOCK_W - 1){1'b0}}, blocks[p]};
+          pool_data = {revoke_pending[p], reclaim[p], {(CFG_DATA_W - BLOCK_W - 3){1'b0}}, blocks[p]};
         end
       end
     end
