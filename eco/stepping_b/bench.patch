# Stepping B: diff -u of tb/bpr_tb.sv against its edited copy, applied with patch -p1 from the repository root after rtl.patch and model.patch.
--- a/tb/bpr_tb.sv
+++ b/tb/bpr_tb.sv
@@ -413,6 +413,34 @@
   bit release_after_reset;
   int after_reset_queue [SLICES];
 
+  // back-to-back cells of one pool, on queues taken in turn from a range
+  int stream_left [SLICES];
+  int stream_queue [SLICES];
+  int stream_first [SLICES];
+  int stream_end [SLICES];
+  int stream_pool [SLICES];
+
+  // Decided cells of a watched slice. The first 128 keep their acceptance
+  // cycle and outcome, and all are counted.
+  bit watch_on [SLICES];
+  int watch_count [SLICES];
+  int watch_admits [SLICES];
+  int watch_gaps [SLICES];
+  longint watch_last [SLICES];
+  longint watch_cycle [SLICES][128];
+  bit watch_admit [SLICES][128];
+
+  // ring messages of one pool of one slice, -1 until seen
+  int ring_watch_slice;
+  int ring_watch_pool;
+  longint ring_revoke_pop;
+  longint ring_reclaim_pop;
+  longint ring_return_start;
+  bit ring_tx_seen;
+
+  // first cycle of the latest clear sweep
+  longint sweep_start;
+
   // accepted admissions waiting for their response
   longint pending_cycle [SLICES][16];
   int pending_tag [SLICES][16];
@@ -544,6 +572,13 @@
     window_cycles = 0;
     max_latency = 0;
     admits_seen = 0;
+    sweep_start = 0;
+    ring_watch_slice = -1;
+    ring_watch_pool = 0;
+    ring_revoke_pop = -1;
+    ring_reclaim_pop = -1;
+    ring_return_start = -1;
+    ring_tx_seen = 1'b0;
     for (int s = 0; s < SLICES; s++) begin
       request_pattern[s] = REQUEST_IDLE;
       request_load[s] = 0;
@@ -571,6 +606,16 @@
       directed_release_held[s] = 1'b0;
       directed_release_times[s] = 1;
       after_reset_queue[s] = 0;
+      stream_left[s] = 0;
+      stream_queue[s] = 0;
+      stream_first[s] = 0;
+      stream_end[s] = N_QUEUES;
+      stream_pool[s] = 0;
+      watch_on[s] = 1'b0;
+      watch_count[s] = 0;
+      watch_admits[s] = 0;
+      watch_gaps[s] = 0;
+      watch_last[s] = 0;
       release_pattern[s] = RELEASE_IDLE;
       release_depth[s] = 0;
       release_list_length[s] = 0;
@@ -646,6 +691,8 @@
         core_reset_end();
       core_low_edges = 0;
       core_high_edges++;
+      if (core_high_edges == 4)
+        sweep_start = core_cycle;
     end
     if (judge && core_window && rst_core_n && seen_ready != '0) begin
       if (core_high_edges < SWEEP_CYCLES)
@@ -694,6 +741,17 @@
     int pool;
     queue = pending_queue[s][slot];
     pool = pending_pool[s][slot];
+    if (watch_on[s]) begin
+      if (watch_count[s] > 0 && pending_cycle[s][slot] != watch_last[s] + 1)
+        watch_gaps[s]++;
+      if (watch_count[s] < 128) begin
+        watch_cycle[s][watch_count[s]] = pending_cycle[s][slot];
+        watch_admit[s][watch_count[s]] = admit;
+      end
+      watch_last[s] = pending_cycle[s][slot];
+      watch_admits[s] += int'(admit);
+      watch_count[s]++;
+    end
     if (admit) begin
       admits_seen++;
       if (pool >= N_POOLS)
@@ -901,6 +959,11 @@
       pool = directed_pool[s];
       direct = 1'b1;
       directed_pending[s] = 1'b0;
+    end else if (stream_left[s] > 0) begin
+      queue = stream_queue[s];
+      pool = stream_pool[s];
+      stream_queue[s] = (stream_queue[s] + 1 == stream_end[s]) ? stream_first[s] : stream_queue[s] + 1;
+      stream_left[s]--;
     end else if (request_pattern[s] != REQUEST_IDLE && int'($urandom % 100) < request_load[s]) begin
       queue = pick_queue(s);
       if (queue >= 0 && int'($urandom % 100) < bogus_pool_percent)
@@ -1666,7 +1729,9 @@
   task automatic check_used(input int s, input int pool, output int blocks, output logic [31:0] used_word);
     logic [31:0] data;
     reg_read(pool_address(s, pool, 0), data);
-    blocks = int'(data);
+    blocks = int'(data[9:0]);
+    if (data[29:10] != '0)
+      fail($sformatf("slice %0d pool %0d: block register reads 0x%08h", s, pool, data));
     reg_read(pool_address(s, pool, 1), used_word);
     if (int'(used_word[15:0]) != expected_used[s][pool])
       fail($sformatf("slice %0d pool %0d: %0d cells in use, expected %0d", s, pool, used_word[15:0],
@@ -1763,8 +1828,13 @@
   endtask
 
   task automatic run_workload();
+    int setting;
     power_up();
     set_die(3);
+    if ($value$plusargs("high=%d", setting))
+      reg_write_word(LEASE_HIGH, setting);
+    if ($value$plusargs("free_low=%d", setting))
+      reg_write_word(LEASE_FREE_LOW, setting);
     peer_mode = PEER_PERIODIC;
     peer_period = 8;
     set_traffic(REQUEST_UNIFORM, 50, RELEASE_OLDEST, 24);
@@ -1990,9 +2060,11 @@
   endtask
 
   task automatic check_over_limit(input int s, input int pool);
-    logic [31:0] blocks;
-    reg_read(pool_address(s, pool, 0), blocks);
-    if (expected_used[s][pool] <= BLOCK_CELLS * int'(blocks))
+    logic [31:0] data;
+    int blocks;
+    reg_read(pool_address(s, pool, 0), data);
+    blocks = int'(data[9:0]);
+    if (expected_used[s][pool] <= BLOCK_CELLS * blocks)
       fail($sformatf("slice %0d pool %0d: %0d cells against %0d blocks, the reclaim case was not reached", s, pool,
                      expected_used[s][pool], blocks));
   endtask
@@ -2070,7 +2142,7 @@
             check_used(s, p, blocks, data);
           end else begin
             reg_read(pool_address(s, p, 0), data);
-            blocks = int'(data);
+            blocks = int'(data[9:0]);
           end
           block_sum += blocks;
         end
@@ -2388,7 +2460,7 @@
     for (int round = 0; round < 12 && blocks < 8; round++) begin
       core_wait(REPORT_ROUND);
       reg_read(pool_address(0, idle_pool, 0), used_word);
-      blocks = int'(used_word);
+      blocks = int'(used_word[9:0]);
     end
     if (blocks < 8)
       fail($sformatf("idle pool holds %0d blocks with only its reports above the reserve", blocks));
@@ -3011,7 +3083,7 @@
     for (int s = 0; s < SLICES; s++) begin
       for (int p = 0; p < N_POOLS; p++) begin
         reg_read(pool_address(s, p, 0), data);
-        blocks[s][p] = int'(data);
+        blocks[s][p] = int'(data[9:0]);
         reg_read(pool_address(s, p, 1), status[s][p]);
       end
       reg_read(LEASE_HELD + s, data);
@@ -4356,6 +4428,677 @@
     expect_reg(LEASE_ERRORS, 0, "lease message errors");
   endtask
 
+  // -------------------------------------------------------------------------
+  // Stepping B: the limit of a pool with a revoke pending
+
+  // A cell accepted in cycle n is decided in n + 4, and a REVOKE popped in
+  // cycle m lowers the limit in force from the decision of m + 2.
+  localparam int DECIDE = LATENCY - 1;
+  localparam int REVOKE_SEEN = 2;
+  // A REPORT that slice 0 loads at the end of cycle t reaches the idle lease in
+  // one hop and is popped in t + 4. The REVOKE is loaded at the end of t + 7,
+  // enters the ring two cycles later and takes four hops back, so slice 0 pops
+  // it in t + 14.
+  localparam int REVOKE_TURN = 14;
+  // enough cells to cover a TIMEOUT write and the RECLAIM that follows it
+  localparam int LONG_STREAM = 1500;
+
+  // The ring runs inside the design, so the cycles in which the watched pool's
+  // messages were handled are taken from the reference model. They only
+  // confirm that a case met the alignment it was set up for.
+  always @(negedge clk_core) begin
+    ring_msg_t message;
+    if (judge && ring_watch_slice >= 0) begin
+      message = model.station_rx_msg[ring_watch_slice + 1];
+      if (model.station_rx_valid[ring_watch_slice + 1] && model.part_rx_ready[ring_watch_slice + 1]
+          && int'(message.pool) == ring_watch_pool) begin
+        if (message.kind == MSG_REVOKE)
+          ring_revoke_pop = core_cycle;
+        if (message.kind == MSG_RECLAIM)
+          ring_reclaim_pop = core_cycle;
+      end
+      message = model.part_tx_msg[ring_watch_slice + 1];
+      if (model.part_tx_valid[ring_watch_slice + 1] && !ring_tx_seen && message.kind == MSG_RETURN
+          && int'(message.pool) == ring_watch_pool)
+        ring_return_start = core_cycle - 1;
+      ring_tx_seen = model.part_tx_valid[ring_watch_slice + 1];
+    end
+  end
+
+  function automatic void ring_watch(input int s, input int pool);
+    ring_watch_slice = s;
+    ring_watch_pool = pool;
+    ring_revoke_pop = -1;
+    ring_reclaim_pop = -1;
+    ring_return_start = -1;
+    ring_tx_seen = 1'b1;
+  endfunction
+
+  function automatic void expect_ring(input longint seen, input longint expected, input string message,
+                                      input string what);
+    if (seen < 0)
+      fail($sformatf("%s: no %s for slice %0d pool %0d, expected in cycle %0d", what, message, ring_watch_slice,
+                     ring_watch_pool, expected));
+    else if (seen != expected)
+      fail($sformatf("%s: %s for slice %0d pool %0d in cycle %0d, expected %0d", what, message, ring_watch_slice,
+                     ring_watch_pool, seen, expected));
+  endfunction
+
+  function automatic longint report_due(input int pool, input longint after);
+    longint due;
+    due = sweep_start + SWEEP_CYCLES + 32 * pool;
+    while (due <= after)
+      due += REPORT_ROUND;
+    return due;
+  endfunction
+
+  // Returns within the given cycle, so that a request set now is accepted in
+  // the next one.
+  task automatic wait_cycle(input longint cycle);
+    if (core_cycle > cycle)
+      fail($sformatf("bench: cycle %0d has passed, now %0d", cycle, core_cycle));
+    while (core_cycle < cycle)
+      @(negedge clk_core);
+  endtask
+
+  // A stream ends early when stream_left is cleared.
+  task automatic stream_cells(input int s, input int pool, input int first_queue, input int cells,
+                              input longint first_cycle = 0, input int last_queue = N_QUEUES - 1);
+    int waited;
+    if (first_cycle > 0)
+      wait_cycle(first_cycle - 1);
+    else
+      @(negedge clk_core);
+    stream_queue[s] = first_queue;
+    stream_first[s] = first_queue;
+    stream_end[s] = last_queue + 1;
+    stream_pool[s] = pool;
+    stream_left[s] = cells;
+    waited = 0;
+    while (stream_left[s] > 0 && waited < cells + 500) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    core_wait(2);
+    while (pending_count[s] > 0 && waited < cells + 500) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (stream_left[s] > 0 || pending_count[s] > 0)
+      fail($sformatf("slice %0d: stream of %0d cells to pool %0d never answered", s, cells, pool));
+  endtask
+
+  task automatic release_at(input int s, input int queue, input int pool, input longint cycle);
+    wait_cycle(cycle - 1);
+    directed_release_queue[s] = queue;
+    directed_release_pool[s] = pool;
+    directed_release_count[s] = 1;
+    directed_release_held[s] = 1'b1;
+    directed_release_times[s] = 1;
+    directed_release_pending[s] = 1'b1;
+  endtask
+
+  function automatic void watch(input int s);
+    watch_count[s] = 0;
+    watch_admits[s] = 0;
+    watch_gaps[s] = 0;
+    watch_on[s] = 1'b1;
+  endfunction
+
+  function automatic string relative_cycle(input longint offset, input string mark);
+    if (offset == 0)
+      return mark;
+    return $sformatf("%s %s %0d", mark, (offset > 0) ? "+" : "-", (offset > 0) ? offset : -offset);
+  endfunction
+
+  // Cells accepted in consecutive cycles from first_cycle, admitted up to the
+  // cycle before first_drop and dropped from it on. Errors give each cell's
+  // cycles relative to the message, which is handled in mark + 1 for a
+  // REVOKE and in mark for a RETURN.
+  function automatic void check_watched(input int s, input longint first_cycle, input int cells,
+                                        input longint first_drop, input longint message_cycle, input string mark,
+                                        input string what);
+    watch_on[s] = 1'b0;
+    if (watch_count[s] != cells)
+      fail($sformatf("%s: %0d of %0d cells decided", what, watch_count[s], cells));
+    for (int i = 0; i < watch_count[s] && i < 128; i++) begin
+      if (watch_cycle[s][i] != first_cycle + longint'(i))
+        fail($sformatf("%s: cell %0d accepted in cycle %0d, expected %0d", what, i, watch_cycle[s][i],
+                       first_cycle + longint'(i)));
+      else if (watch_admit[s][i] != (watch_cycle[s][i] < first_drop))
+        fail($sformatf("%s: cell accepted in %s and decided in %s %s", what,
+                       relative_cycle(watch_cycle[s][i] - message_cycle, mark),
+                       relative_cycle(watch_cycle[s][i] + DECIDE - message_cycle, mark),
+                       watch_admit[s][i] ? "admitted" : "dropped"));
+    end
+  endfunction
+
+  // one accepted in every cycle from first_cycle on, and all dropped
+  function automatic void check_stream_dropped(input int s, input longint first_cycle, input string what);
+    watch_on[s] = 1'b0;
+    if (watch_count[s] == 0)
+      fail($sformatf("%s: no cell of the stream decided", what));
+    else if (watch_cycle[s][0] != first_cycle || watch_gaps[s] != 0)
+      fail($sformatf("%s: stream from cycle %0d with %0d gaps, expected a cell in every cycle from %0d", what,
+                     watch_cycle[s][0], watch_gaps[s], first_cycle));
+    if (watch_admits[s] != 0)
+      fail($sformatf("%s: %0d of %0d cells admitted over the limit in force", what, watch_admits[s],
+                     watch_count[s]));
+  endfunction
+
+  // One read of the block register gives B and the revoke state of the same
+  // cycle. A block count of -1 takes any count.
+  task automatic expect_pool(input int s, input int pool, input int blocks, input bit pending, input bit reclaim,
+                             input string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    reg_read(pool_address(s, pool, 0), data);
+    expected = {pending, reclaim, 20'd0, 10'(blocks)};
+    if (blocks < 0)
+      expected[9:0] = data[9:0];
+    if (data !== expected)
+      fail($sformatf("%s: slice %0d pool %0d block register reads 0x%08h, expected 0x%08h", what, s, pool, data,
+                     expected));
+    reg_read(pool_address(s, pool, 1), data);
+    expected = {pending, reclaim, 14'd0, 16'(expected_used[s][pool])};
+    if (data !== expected)
+      fail($sformatf("%s: slice %0d pool %0d used register reads 0x%08h, expected 0x%08h", what, s, pool, data,
+                     expected));
+  endtask
+
+  // Reads the block register until it shows the expected value. Each read
+  // must end while the slice's stream still runs, so the value is one of the
+  // stream's cycles.
+  task automatic poll_in_stream(input int s, input int pool, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    int reads;
+    data = '0;
+    reads = 0;
+    while (data !== expected && stream_left[s] > 0 && reads < 40) begin
+      reg_read(pool_address(s, pool, 0), data);
+      reads++;
+    end
+    if (data !== expected)
+      fail($sformatf("%s: slice %0d pool %0d block register reads 0x%08h while the stream runs, expected 0x%08h",
+                     what, s, pool, data, expected));
+    else if (stream_left[s] == 0)
+      fail($sformatf("%s: slice %0d pool %0d block register reached 0x%08h only as the stream ended", what, s,
+                     pool, expected));
+  endtask
+
+  task automatic expect_admit(input int s, input int queue, input int pool, input bit expected, input string what);
+    bit admitted;
+    admit_direct(s, queue, pool, admitted);
+    if (admitted != expected)
+      fail($sformatf("%s: slice %0d pool %0d with %0d cells in use %s a cell", what, s, pool,
+                     expected_used[s][pool] - admitted, admitted ? "admitted" : "dropped"));
+  endtask
+
+  // Of the first watched cells, the one accepted in the given cycle is
+  // admitted and the others are dropped.
+  function automatic void check_single_admit(input int s, input int cells, input longint cycle, input string what);
+    int admitted_count;
+    longint admitted_cycle;
+    watch_on[s] = 1'b0;
+    admitted_count = 0;
+    admitted_cycle = 0;
+    if (watch_count[s] < cells)
+      fail($sformatf("%s: %0d of %0d cells decided", what, watch_count[s], cells));
+    for (int i = 0; i < cells && i < watch_count[s] && i < 128; i++)
+      if (watch_admit[s][i]) begin
+        admitted_count++;
+        admitted_cycle = watch_cycle[s][i];
+      end
+    if (admitted_count != 1)
+      fail($sformatf("%s: %0d cells admitted at 63 cells under a limit of 64, expected 1", what, admitted_count));
+    else if (admitted_cycle != cycle)
+      fail($sformatf("%s: the cell accepted in cycle %0d admitted, expected the one of cycle %0d", what,
+                     admitted_cycle, cycle));
+  endfunction
+
+  // First visit of the return pointer to the pool from the given cycle on,
+  // skipping the cycle in which a REPORT may still hold the transmit register
+  function automatic longint return_visit(input int pool, input longint from);
+    longint visit;
+    longint pointer_cycle;
+    visit = from;
+    pointer_cycle = visit - sweep_start - SWEEP_CYCLES;
+    while (pointer_cycle % N_POOLS != longint'(pool) || pointer_cycle % 32 == 1) begin
+      visit++;
+      pointer_cycle++;
+    end
+    return visit;
+  endfunction
+
+  // Every pool holds one block after the first round of reports, and one
+  // more cell leaves it below LOW, so that its next report brings a second.
+  task automatic fill_second_block(input int s, input int pool, input int first_queue, input int cells);
+    int blocks;
+    logic [31:0] used_word;
+    check_used(s, pool, blocks, used_word);
+    if (blocks != 2)
+      fail($sformatf("slice %0d pool %0d holds %0d blocks after a report below LOW", s, pool, blocks));
+    stream_cells(s, pool, first_queue + 1, cells - 1);
+  endtask
+
+  task automatic expect_no_message_errors();
+    for (int s = 0; s < SLICES; s++)
+      expect_reg((s << 12) | SLICE_ERRORS, 0, $sformatf("slice %0d message errors", s));
+    expect_reg(LEASE_ERRORS, 0, "lease message errors");
+  endtask
+
+  // Revoke-pending set and cleared, the limit in force one block lower from
+  // the documented cycle, the block register with the revoke state in one
+  // read, and case P2 of "Lease protocol counterexamples as bench cases" with
+  // a REVOKE
+  task automatic run_revoke();
+    longint due;
+    longint revoke_pop;
+    longint first;
+    longint release_cycle;
+    longint visit;
+    logic [31:0] free_before;
+    logic [31:0] data;
+    power_up();
+    reg_write_word(LEASE_TIMEOUT, 'h10000);
+    core_wait(REPORT_ROUND + 64);
+
+    // Two blocks each, then no more grants. Pool 4 of slice 0 is left 67 cells
+    // free, pool 10 of slice 0 64 and pool 6 of slice 1 58, so each report asks
+    // for a revoke once HIGH is 32.
+    stream_cells(0, 4, 100, 1);
+    stream_cells(0, 10, 200, 1);
+    stream_cells(1, 6, 300, 1);
+    core_wait(REPORT_ROUND + 64);
+    reg_write_word(LEASE_LOW, 0);
+    fill_second_block(0, 4, 100, 61);
+    fill_second_block(0, 10, 200, 64);
+    fill_second_block(1, 6, 300, 70);
+    reg_write_word(LEASE_FREE_LOW, 1023);
+
+    // HIGH is written after a report of pool 10, so that the three revokes come
+    // in the next round, in the order pool 4, 6 and 10. A write that ends too
+    // late for that round fails in wait_cycle.
+    due = report_due(10, core_cycle);
+    wait_cycle(due + 1);
+    reg_write_word(LEASE_HIGH, 32);
+    due = report_due(4, due);
+
+    // Pool 4 at 128 cells of limit and 61 in use. Ten cells arrive back to
+    // back around the REVOKE. The four decided up to m + 1 are admitted, the
+    // last of them with exactly 64 free, and the first decided in m + 2 meets
+    // the limit of 64 and is dropped, as is every one after it.
+    revoke_pop = due + REVOKE_TURN;
+    first = revoke_pop + REVOKE_SEEN - DECIDE - 4;
+    watch(0);
+    stream_cells(0, 4, 161, 10, first);
+    check_watched(0, first, 10, revoke_pop + REVOKE_SEEN - DECIDE, revoke_pop, "m", "limit at the REVOKE");
+
+    // P2 in stepping B: the REVOKE of pool 10 is handled while the cell is in
+    // A3. With 64 cells in use the cell is dropped, and the block then goes
+    // back at the next visit of the return pointer.
+    revoke_pop = report_due(10, due) + REVOKE_TURN;
+    first = revoke_pop + REVOKE_SEEN - DECIDE;
+    watch(0);
+    stream_cells(0, 10, 264, 1, first);
+    check_watched(0, first, 1, first, revoke_pop, "m", "P2 with a REVOKE");
+    expect_pool(0, 4, 2, 1'b1, 1'b0, "limit at the REVOKE");
+    expect_pool(0, 10, 1, 1'b0, 1'b0, "P2 with a REVOKE, after the RETURN");
+
+    // Pool 6 of slice 1 is revoked with 70 cells in use and admits nothing
+    // while it stays over its limit in force of 64. Seven releases take it to
+    // 63, the last one sampled two cycles before a visit of the return
+    // pointer, so the RETURN starts at that visit. Of a stream around it only
+    // the cell then in A3 is admitted, at 63 cells, and the one in A4 is
+    // dropped at 64. The limit in force is 64 on both sides of the RETURN.
+    expect_pool(1, 6, 2, 1'b1, 1'b0, "revoke pending");
+    expect_admit(1, 370, 6, 1'b0, "revoke pending");
+    reg_read(LEASE_FREE_COUNT, free_before);
+    visit = return_visit(6, core_cycle + 60);
+    ring_watch(1, 6);
+    watch(1);
+    fork
+      stream_cells(1, 6, 373, 24, visit - 16);
+      for (int i = 0; i < 7; i++)
+        release_at(1, 300 + i, 6, visit - 8 + longint'(i));
+    join
+    check_single_admit(1, 24, visit - 3, "RETURN at 63 cells");
+    expect_ring(ring_return_start, visit, "RETURN started", "RETURN at 63 cells");
+    expect_pool(1, 6, 1, 1'b0, 1'b0, "after the RETURN");
+    expect_reg(LEASE_FREE_COUNT, free_before + 1, "free blocks after the RETURN");
+    expect_admit(1, 372, 6, 1'b0, "after the RETURN");
+    release_direct(1, 307, 6, 1, 1'b1);
+    expect_admit(1, 498, 6, 1'b1, "after the RETURN");
+
+    // Pool 4 times out. The RECLAIM takes its second block and ends the
+    // lowering, so the limit in force stays at 64 and does not fall to 0.
+    reg_write_word(LEASE_TIMEOUT, 100);
+    data = '0;
+    for (int i = 0; i < 20 && !data[30]; i++)
+      reg_read(pool_address(0, 4, 0), data);
+    expect_pool(0, 4, 1, 1'b1, 1'b1, "after the RECLAIM");
+    reg_read(LEASE_FREE_COUNT, free_before);
+
+    // The same stream and two releases from 65 cells
+    release_cycle = core_cycle + 40;
+    watch(0);
+    fork
+      stream_cells(0, 4, 171, 26, release_cycle - 8);
+      begin
+        release_at(0, 100, 4, release_cycle);
+        release_at(0, 101, 4, release_cycle + 1);
+      end
+    join
+    check_single_admit(0, 26, release_cycle, "reclaimed pool");
+    core_wait(3 * N_POOLS);
+    expect_pool(0, 4, 1, 1'b0, 1'b0, "after the reclaimed RETURN");
+    expect_reg(LEASE_FREE_COUNT, free_before + 1, "free blocks after the reclaimed RETURN");
+    release_direct(0, 102, 4, 1, 1'b1);
+    expect_admit(0, 199, 4, 1'b1, "after the reclaimed RETURN");
+    expect_no_message_errors();
+  endtask
+
+  // Cells of a pool in A4, A3 and A2 while its REVOKE, its RETURN or its
+  // RECLAIM is handled. Each pool of slice 0 starts with two blocks: pool 4
+  // with 63 cells, pools 8 and 16 with 65 and pool 12 with 70.
+  task automatic run_revoke_align();
+    longint due;
+    longint revoke_pop;
+    longint first;
+    longint visit;
+    logic [31:0] free_before;
+    power_up();
+    reg_write_word(LEASE_TIMEOUT, 'h10000);
+    core_wait(REPORT_ROUND + 64);
+
+    // two blocks each, then no more grants
+    stream_cells(0, 4, 100, 1);
+    stream_cells(0, 8, 200, 1);
+    stream_cells(0, 12, 300, 1);
+    stream_cells(0, 16, 0, 1);
+    core_wait(REPORT_ROUND + 64);
+    reg_write_word(LEASE_LOW, 0);
+    fill_second_block(0, 4, 100, 63);
+    fill_second_block(0, 8, 200, 65);
+    fill_second_block(0, 12, 300, 70);
+    fill_second_block(0, 16, 0, 65);
+    reg_write_word(LEASE_FREE_LOW, 1023);
+
+    // The four revokes come in the round after the HIGH write, pool 4 first.
+    due = report_due(16, core_cycle);
+    wait_cycle(due + 1);
+    reg_write_word(LEASE_HIGH, 32);
+    due = report_due(4, due);
+
+    // REVOKE popped in m and handled in m + 1. The cell in A4 is decided
+    // against 128 and admitted at 64 cells, and the cells in A3 and A2 meet 65
+    // cells against 64 and are dropped. The pool then holds its block until a
+    // release takes it back to 64 cells.
+    revoke_pop = due + REVOKE_TURN;
+    first = revoke_pop - 4;
+    ring_watch(0, 4);
+    watch(0);
+    stream_cells(0, 4, 170, 5, first);
+    check_watched(0, first, 5, first + 2, revoke_pop, "m", "REVOKE with cells in A4, A3 and A2");
+    expect_ring(ring_revoke_pop, revoke_pop, "REVOKE popped", "REVOKE with cells in A4, A3 and A2");
+    expect_pool(0, 4, 2, 1'b1, 1'b0, "REVOKE at 65 cells");
+    release_direct(0, 101, 4, 1, 1'b1);
+    wait_cycle(report_due(16, due) + REVOKE_TURN + 8);
+    expect_pool(0, 4, 1, 1'b0, 1'b0, "REVOKE at 65 cells, after a release and the RETURN");
+    expect_pool(0, 8, 2, 1'b1, 1'b0, "revoke pending");
+    expect_pool(0, 16, 2, 1'b1, 1'b0, "revoke pending");
+    expect_pool(0, 12, 2, 1'b1, 1'b0, "revoke pending");
+
+    // RETURN of pool 8 at a visit of the return pointer in c. Five releases
+    // take it from 65 to 60 cells after the visit before, so the RETURN starts
+    // in c. Every cell is decided against 64 and admitted up to 64 cells,
+    // which the cell in A1 finds.
+    ring_watch(0, 8);
+    visit = return_visit(8, core_cycle + 40);
+    watch(0);
+    fork
+      stream_cells(0, 8, 270, 5, visit - 5);
+      for (int i = 0; i < 5; i++)
+        release_at(0, 201 + i, 8, visit - 12 + longint'(i));
+    join
+    check_watched(0, visit - 5, 5, visit - 1, visit, "c", "RETURN at 60 cells with cells in A4, A3 and A2");
+    expect_ring(ring_return_start, visit, "RETURN started", "RETURN at 60 cells with cells in A4, A3 and A2");
+    expect_pool(0, 8, 1, 1'b0, 1'b0, "after the RETURN at 60 cells");
+
+    // The same for pool 16, taken from 65 to 63 cells. The cell in A4 is
+    // admitted at 63, and the cells in A3 and A2 are dropped at 64.
+    ring_watch(0, 16);
+    visit = return_visit(16, core_cycle + 40);
+    watch(0);
+    fork
+      stream_cells(0, 16, 70, 4, visit - 4);
+      for (int i = 0; i < 2; i++)
+        release_at(0, 1 + i, 16, visit - 12 + longint'(i));
+    join
+    check_watched(0, visit - 4, 4, visit - 3, visit, "c", "RETURN at 63 cells with cells in A4, A3 and A2");
+    expect_ring(ring_return_start, visit, "RETURN started", "RETURN at 63 cells with cells in A4, A3 and A2");
+    expect_pool(0, 16, 1, 1'b0, 1'b0, "after the RETURN at 63 cells");
+
+    // RECLAIM of pool 12 under a stream of its own cells, all dropped at 70
+    // cells. The stream starts before TIMEOUT is lowered, so the cells in A4,
+    // A3 and A2 of the handling cycle belong to it. Its queues from 380 up
+    // hold no cells.
+    ring_watch(0, 12);
+    first = core_cycle + 10;
+    watch(0);
+    fork
+      stream_cells(0, 12, 380, LONG_STREAM, first, N_QUEUES - 1);
+      begin
+        wait_cycle(first + 8);
+        reg_write_word(LEASE_TIMEOUT, 100);
+        poll_in_stream(0, 12, {2'b11, 20'd0, 10'd1}, "RECLAIM with cells in A4, A3 and A2");
+        stream_left[0] = 0;
+      end
+    join
+    check_stream_dropped(0, first, "RECLAIM with cells in A4, A3 and A2");
+    if (ring_reclaim_pop < first + 3 || watch_last[0] < ring_reclaim_pop - 1)
+      fail($sformatf("RECLAIM with cells in A4, A3 and A2: popped in cycle %0d, stream from %0d to %0d",
+                     ring_reclaim_pop, first, watch_last[0]));
+
+    // Six releases take it to 64 cells on its last block, and it returns.
+    reg_read(LEASE_FREE_COUNT, free_before);
+    for (int i = 0; i < 6; i++)
+      release_direct(0, 301 + i, 12, 1, 1'b1);
+    core_wait(3 * N_POOLS);
+    expect_pool(0, 12, 1, 1'b0, 1'b0, "after the reclaimed RETURN");
+    expect_reg(LEASE_FREE_COUNT, free_before + 1, "free blocks after the reclaimed RETURN");
+    expect_no_message_errors();
+  endtask
+
+  // Pool 7 holds two blocks and 64 cells and sees a cell of its own in every
+  // cycle from its REVOKE on. Pool 15 is reclaimed over its lowered limit and
+  // brought down to 64 cells on its last block under the same stream. Both
+  // must return while the stream runs, and every cell of the stream is
+  // dropped.
+  task automatic run_revoke_stream();
+    longint due;
+    longint revoke_pop;
+    longint first;
+    longint last_release;
+    logic [31:0] free_before;
+    logic [31:0] data;
+    power_up();
+    reg_write_word(LEASE_TIMEOUT, 'h10000);
+    core_wait(REPORT_ROUND + 64);
+
+    // two blocks each, then no more grants
+    stream_cells(0, 7, 100, 1);
+    stream_cells(0, 15, 20, 1);
+    core_wait(REPORT_ROUND + 64);
+    reg_write_word(LEASE_LOW, 0);
+    fill_second_block(0, 7, 100, 64);
+    fill_second_block(0, 15, 20, 70);
+    reg_write_word(LEASE_FREE_LOW, 1023);
+    due = report_due(15, core_cycle);
+    wait_cycle(due + 1);
+    reg_write_word(LEASE_HIGH, 32);
+    due = report_due(7, due);
+    reg_read(LEASE_FREE_COUNT, free_before);
+
+    // The stream of pool 7 starts with the first decision against its limit
+    // in force. The block goes back at the first visit of the return pointer
+    // after the REVOKE is handled.
+    revoke_pop = due + REVOKE_TURN;
+    first = revoke_pop + REVOKE_SEEN - DECIDE;
+    ring_watch(0, 7);
+    watch(0);
+    fork
+      stream_cells(0, 7, 170, 300, first);
+      begin
+        wait_cycle(revoke_pop + REVOKE_SEEN);
+        poll_in_stream(0, 7, {2'b00, 20'd0, 10'd1}, "RETURN under a stream from the REVOKE");
+      end
+    join
+    check_stream_dropped(0, first, "RETURN under a stream from the REVOKE");
+    expect_ring(ring_revoke_pop, revoke_pop, "REVOKE popped", "RETURN under a stream from the REVOKE");
+    expect_ring(ring_return_start, return_visit(7, revoke_pop + REVOKE_SEEN), "RETURN started",
+                "RETURN under a stream from the REVOKE");
+    expect_reg(LEASE_FREE_COUNT, free_before + 1, "free blocks after the RETURN under a stream");
+
+    // Pool 15 with 70 cells is reclaimed before its stream. Its REVOKE came
+    // during the stream of pool 7.
+    revoke_pop = report_due(15, due) + REVOKE_TURN;
+    while (core_cycle < revoke_pop + 8)
+      @(negedge clk_core);
+    expect_pool(0, 15, 2, 1'b1, 1'b0, "revoke pending");
+    reg_write_word(LEASE_TIMEOUT, 100);
+    data = '0;
+    for (int i = 0; i < 20 && data[31:30] != 2'b11; i++)
+      reg_read(pool_address(0, 15, 0), data);
+    expect_pool(0, 15, 1, 1'b1, 1'b1, "after the RECLAIM");
+    reg_read(LEASE_FREE_COUNT, free_before);
+
+    // Six releases under the stream take it to 64 cells. The RETURN starts at
+    // the first visit of the return pointer that counts the last of them.
+    first = core_cycle + 10;
+    last_release = first + 45;
+    ring_watch(0, 15);
+    watch(0);
+    fork
+      stream_cells(0, 15, 170, 300, first);
+      begin
+        for (int i = 0; i < 6; i++)
+          release_at(0, 21 + i, 15, last_release - 5 + longint'(i));
+        poll_in_stream(0, 15, {2'b00, 20'd0, 10'd1}, "reclaimed RETURN under a stream");
+      end
+    join
+    check_stream_dropped(0, first, "reclaimed RETURN under a stream");
+    expect_ring(ring_return_start, return_visit(15, last_release + 2), "RETURN started",
+                "reclaimed RETURN under a stream");
+    expect_reg(LEASE_FREE_COUNT, free_before + 1, "free blocks after the reclaimed RETURN under a stream");
+    expect_no_message_errors();
+  endtask
+
+  // Each reset alone with revoke-pending bits set in slices 0 and 1, in the
+  // middle of traffic, and an access in the first cycle after it ends
+  task automatic run_reset_revoke();
+    int link_ups_before;
+    logic [31:0] data;
+    power_up();
+    core_wait(REPORT_ROUND + 64);
+
+    // two blocks and 70 cells in each pool, then no more grants
+    stream_cells(0, 4, 100, 1);
+    stream_cells(1, 6, 300, 1);
+    core_wait(REPORT_ROUND + 64);
+    reg_write_word(LEASE_LOW, 0);
+    fill_second_block(0, 4, 100, 70);
+    fill_second_block(1, 6, 300, 70);
+
+    // traffic keeps off the queues of the two pools
+    @(negedge clk_core);
+    for (int q = 0; q < 100; q++) begin
+      reserved[0][100 + q] = 1'b1;
+      reserved[1][300 + q] = 1'b1;
+    end
+    reg_write_word(LEASE_FREE_LOW, 1023);
+    reg_write_word(LEASE_HIGH, 32);
+    core_wait(REPORT_ROUND + 64);
+    expect_pool(0, 4, 2, 1'b1, 1'b0, "revoke pending");
+    expect_pool(1, 6, 2, 1'b1, 1'b0, "revoke pending");
+    reg_write_word(LEASE_HIGH, 'h7FFFF);
+    set_die(3);
+    peer_mode = PEER_PERIODIC;
+    peer_period = 8;
+    set_traffic(REQUEST_UNIFORM, 60, RELEASE_OLDEST, 16);
+    core_wait(200);
+
+    // register port
+    fork
+      pulse_reg_reset(3);
+      begin
+        @(negedge clk_reg);
+        wait (!rst_reg_n);
+        expect_reg(pool_address(0, 4, 1), {2'b10, 14'd0, 16'(expected_used[0][4])},
+                   "pool 4 in the first cycle after a register-port reset");
+      end
+    join
+    expect_admit(0, 180, 4, 1'b0, "after a register-port reset");
+
+    // link
+    force_flit = report_flit(5, 25, 4242);
+    force_pending = 1'b1;
+    link_ups_before = link_ups;
+    fork
+      pulse_d2d_reset(4);
+      begin
+        wait (!rst_d2d_n);
+        wait (rst_d2d_n);
+        expect_admit(1, 380, 6, 1'b0, "in the first cycle after a link reset");
+      end
+    join
+    d2d_wait(400);
+    check_link_recovered("rst_d2d_n", link_ups_before);
+    expect_reg(pool_address(1, 6, 1), {2'b10, 14'd0, 16'(expected_used[1][6])}, "pool 6 after a link reset");
+
+    // Core: slice 0 stops its traffic so that its first admission after the
+    // sweep is the directed one, which meets a pool without blocks.
+    @(negedge clk_core);
+    request_pattern[0] = REQUEST_IDLE;
+    link_ups_before = link_ups;
+    fork
+      begin
+        reg_wait(2);
+        pulse_core_reset(5);
+        watch(0);
+        expect_admit(0, 181, 4, 1'b0, "in the first cycle after a core reset");
+        watch_on[0] = 1'b0;
+        if (watch_count[0] != 1 || watch_cycle[0][0] != sweep_start + SWEEP_CYCLES)
+          fail($sformatf("admission after a core reset accepted %0d cycles after the sweep began",
+                         watch_cycle[0][0] - sweep_start));
+      end
+      begin
+        wait (!rst_core_n);
+        reg_read(pool_address(0, 4, 1), data);
+        if (data != 0)
+          fail($sformatf("pool 4 reads 0x%08h across a core reset", data));
+      end
+    join
+    set_die(3);
+    request_pattern[0] = REQUEST_UNIFORM;
+    d2d_wait(600);
+    check_link_recovered("rst_core_n", link_ups_before);
+    core_wait(REPORT_ROUND + 64);
+
+    // The pending bits went with the reset, so one block admits.
+    expect_admit(0, 182, 4, 1'b1, "after a core reset");
+    expect_admit(1, 381, 6, 1'b1, "after a core reset");
+    quiesce();
+    expect_pool(0, 4, -1, 1'b0, 1'b0, "after a core reset");
+    expect_pool(1, 6, -1, 1'b0, 1'b0, "after a core reset");
+    // Peer flits that name this die around the new write of die_id count as
+    // lease errors, so only the slices' counts are checked here.
+    for (int s = 0; s < SLICES; s++) begin
+      check_counters(s);
+      expect_reg((s << 12) | SLICE_ERRORS, 0, $sformatf("slice %0d message errors", s));
+    end
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
@@ -4369,6 +5112,10 @@
       "reset_reg": run_reset_reg();
       "mixed": run_mixed();
       "boundary": run_boundary();
+      "revoke": run_revoke();
+      "revoke_align": run_revoke_align();
+      "revoke_stream": run_revoke_stream();
+      "reset_revoke": run_reset_revoke();
       "return_burst": run_return_burst();
       "incast": run_incast();
       "revoke_hold": run_revoke_hold();
