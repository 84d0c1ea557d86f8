--- a/tb/venosa_hdr_tb.sv
+++ b/tb/venosa_hdr_tb.sv
@@ -152,12 +152,15 @@
     // Reset crossing outcomes by reset kind and access, as abandoned, before, residual, after
     int crossing_outcomes [4][2][4];
 
-    // Reads that meet an update, by the value they returned
+    // Accesses that meet an update, by the value read: b where the access took effect
+    // before the update, a after it. A sweep's timed access is the first after its
+    // timed offset, and may be a write that the read then judges.
     int either_before;
     int either_after;
     string either_order;
     longint unsigned timed_offset;
-    longint unsigned request_cycle;
+    bit timed_pending;
+    longint unsigned timed_request_cycle;
     bit either_delays [64];
 
     // Register port observation
@@ -491,7 +494,10 @@
         reg_addr = address;
         reg_wdata = wdata;
         reg_req = 1'b1;
-        request_cycle = cycle;
+        if (timed_pending) begin
+            timed_request_cycle = cycle;
+            timed_pending = 1'b0;
+        end
 
         waited = 0;
         forever begin
@@ -695,28 +701,42 @@
         end
     endtask
 
-    // The timed reads' requests rise at the first clk_reg edge after their offset, and
-    // between them they must meet every core cycle of a clk_reg period.
+    // The timed accesses' requests rise at the first clk_reg edge after their offset, and
+    // between them they must meet every core cycle of a clk_reg period, as a run of
+    // consecutive delays. Where the clk_reg edges fall late in a core cycle, a sweep
+    // sees delays 1 to N in place of 0 to N-1, which covers the period just as well.
     task automatic report_either_delays();
         int distinct;
         int last;
-        int missing;
+        int run_length;
+        int longest;
+        int needed;
 
         distinct = 0;
         last = -1;
-        missing = -1;
+        run_length = 0;
+        longest = 0;
         for (int delay = 0; delay < 64; delay++) begin
             if (either_delays[delay]) begin
                 distinct++;
                 last = delay;
-            end else if (missing < 0 && real'(delay + 1) * period_ns < REG_PERIOD_NS) begin
-                missing = delay;
+                run_length++;
+                if (run_length > longest) begin
+                    longest = run_length;
+                end
+            end else begin
+                run_length = 0;
             end
         end
-        $display("reads at an update: requests rose 0 to %0d cycles after their timed offsets, at %0d distinct delays",
-                 last, distinct);
-        if (missing >= 0) begin
-            fail($sformatf("reads at an update: no request rose %0d cycles after its timed offset", missing));
+        needed = 0;
+        while (real'(needed + 1) * period_ns <= REG_PERIOD_NS) begin
+            needed++;
+        end
+        $display("accesses at an update: requests rose 0 to %0d cycles after their timed offsets, at %0d distinct delays, %0d of them consecutive",
+                 last, distinct, longest);
+        if (longest < needed) begin
+            fail($sformatf("accesses at an update: %0d consecutive delays, fewer than the %0d core cycles of a clk_reg period",
+                           longest, needed));
         end
     endtask
 
@@ -771,8 +791,8 @@
                                        command[47:32]));
                     end
                     reg_read_check(command[55:48], command[47:32], command[31:16], command[15:0], 1'b1);
-                    if (request_cycle - program_origin - timed_offset < 64) begin
-                        either_delays[request_cycle - program_origin - timed_offset] = 1'b1;
+                    if (timed_request_cycle - program_origin - timed_offset < 64) begin
+                        either_delays[timed_request_cycle - program_origin - timed_offset] = 1'b1;
                     end
                 end
                 OP_WAIT_OFFSET: begin
@@ -783,14 +803,21 @@
                         @(negedge clk_core);
                     end
                     timed_offset = command[31:0];
+                    timed_pending = 1'b1;
                 end
                 OP_EITHER_REPORT: begin
-                    $display("reads at an update: %0d returned the value before it, %0d the value after, in order %s",
+                    $display("accesses at an update: %0d took effect before it, %0d after it, in order %s",
                              either_before, either_after, either_order);
                     if (either_before == 0 || either_after == 0) begin
-                        fail("reads at an update: the sweep did not reach both sides of the update");
+                        fail("accesses at an update: the sweep did not reach both sides of the update");
                     end
                     report_either_delays();
+
+                    // Each sweep is judged on its own
+                    either_before = 0;
+                    either_after = 0;
+                    either_order = "";
+                    foreach (either_delays[d]) either_delays[d] = 1'b0;
                 end
                 OP_FIGURE: begin
                     print_figure(command[55:48], int'(command[47:40]), int'(command[31:16]), int'(command[15:0]));
@@ -972,7 +999,8 @@
         either_after = 0;
         either_order = "";
         timed_offset = 0;
-        request_cycle = 0;
+        timed_pending = 1'b0;
+        timed_request_cycle = 0;
         foreach (either_delays[d]) either_delays[d] = 1'b0;
         foreach (short_start[r]) short_start[r] = 0;
         foreach (crossing_outcomes[i, j, k]) crossing_outcomes[i][j][k] = 0;
