# Stepping B: diff -u of these files at commit a36d85b against their edited copies, applied with patch -p1 from the repository root.
--- a/model/bpr_model.sv
+++ b/model/bpr_model.sv
@@ -260,7 +260,8 @@
 
   // Limit and used count as the decision in A4 sees them: last cycle's values,
   // with last cycle's decision and limit decreases, and without last cycle's
-  // releases and grants.
+  // releases and grants. A revoke pending and not reclaimed at the end of last
+  // cycle takes one block off the limit.
   function automatic logic admit_decision(input int pool, input logic [15:0] occupancy,
                                           input logic [3:0] shift);
     longint free;
@@ -268,6 +269,7 @@
     int shift_value;
     if (pool >= N_POOLS) return 1'b0;
     free = 64 * (longint'(blocks_last[pool]) - longint'(decrease_last[pool])) - longint'(used_last[pool]);
+    if (revoke_pending[pool] && !reclaim[pool]) free -= 64;
     if (admit_last && int'(admit_pool_last) == pool) free -= 1;
     if (free < 1) return 1'b0;
     shift_value = int'($signed(shift));
@@ -280,7 +282,7 @@
     int pool;
     if (address[11:8] == 4'h8 && int'(address[7:0]) < 2 * N_POOLS) begin
       pool = int'(address[7:1]);
-      if (!address[0]) return 32'(blocks[pool]);
+      if (!address[0]) return {revoke_pending[pool], reclaim[pool], 20'b0, blocks[pool]};
       return {revoke_pending[pool], reclaim[pool], 14'b0, used[pool]};
     end
     case (address)
@@ -364,7 +366,6 @@
     int          increase [N_POOLS];
     int          decrease [N_POOLS];
     int          released [N_POOLS];
-    int          in_flight [N_POOLS];
     bit          record_op_entered;
     bit          rsp_valid;
     bit          rsp_admit;
@@ -406,7 +407,6 @@
       increase[p] = 0;
       decrease[p] = 0;
       released[p] = 0;
-      in_flight[p] = 0;
     end
 
     // register requests
@@ -463,12 +463,6 @@
       end
     end
 
-    // admissions of each pool in A3 and A4, for the RETURN check
-    for (int b = 0; b < N_BANKS; b++)
-      for (int s = 3; s <= 4; s++)
-        if (pipe[b][s].kind == ADMIT_OP && int'(pipe[b][s].pool) < N_POOLS)
-          in_flight[int'(pipe[b][s].pool)] += 1;
-
     // A4: decisions and record updates
     for (int b = 0; b < N_BANKS; b++) begin
       record_t record;
@@ -596,7 +590,8 @@
     end
 
     // RETURN start for the pool under the return pointer. The tx register takes
-    // a message only in a cycle in which it is empty.
+    // a message only in a cycle in which it is empty. Cells in A3 and A4 are not
+    // counted, because their decisions already use the lowered limit.
     tx_can_load = !tx_valid;
     return_start = 1'b0;
     return_pool = return_pointer;
@@ -606,7 +601,7 @@
       longint limit;
       limit = 64 * longint'(blocks[return_pool]);
       if (!reclaim[return_pool])
-        return_start = limit - longint'(used[return_pool]) - longint'(in_flight[return_pool]) >= 64;
+        return_start = limit - longint'(used[return_pool]) >= 64;
       else
         return_start = longint'(used[return_pool]) <= limit;
     end
