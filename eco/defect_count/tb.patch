diff --git a/design.json b/design.json
index 35b969f..ed8980e 100644
--- a/design.json
+++ b/design.json
@@ -44,17 +44,18 @@
     "data": ["tb/vectors"],
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+12",
-      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
-      "+test=crossing_core",
-      "+test=crossing_reg",
-      "+test=registers +verilator+rand+reset+2 +verilator+seed+14",
-      "+test=protocol_rows",
-      "+test=protocol_marks",
-      "+test=edges",
-      "+test=directed"
+      "+test=workload +vectors=tb/vectors",
+      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11 +vectors=tb/vectors",
+      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+12 +vectors=tb/vectors",
+      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13 +vectors=tb/vectors",
+      "+test=crossing_core +vectors=tb/vectors",
+      "+test=crossing_reg +vectors=tb/vectors",
+      "+test=registers +verilator+rand+reset+2 +verilator+seed+14 +vectors=tb/vectors",
+      "+test=protocol_rows +vectors=tb/vectors",
+      "+test=protocol_marks +vectors=tb/vectors",
+      "+test=edges +vectors=tb/vectors",
+      "+test=directed +vectors=tb/vectors",
+      "+test=defect_count +verilator+rand+reset+2 +verilator+seed+15 +vectors=tb/vectors"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/runs.txt b/tb/runs.txt
index c377418..dcfe6d2 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=protocol_marks
 +test=edges
 +test=directed
++test=defect_count +verilator+rand+reset+2 +verilator+seed+15
diff --git a/tb/venosa_hdr_tb.sv b/tb/venosa_hdr_tb.sv
index 02e625e..9153f12 100644
--- a/tb/venosa_hdr_tb.sv
+++ b/tb/venosa_hdr_tb.sv
@@ -4,11 +4,11 @@ module venosa_hdr_tb;
     timeunit 1ns;
     timeprecision 1fs;
 
-    localparam int POOL_WORDS = 16384;
+    localparam int POOL_WORDS = 32768;
     localparam int COMMAND_DEPTH = 4096;
     localparam int BEAT_DEPTH = 4096;
     localparam int EXPECT_DEPTH = 4096;
-    localparam int DATA_DEPTH = 65536;
+    localparam int DATA_DEPTH = 131072;
     localparam int LINE_CYCLES = 1408;
     localparam int SHORT_OFFSET = 704;
     localparam int ACK_LIMIT = 12;
@@ -31,6 +31,9 @@ module venosa_hdr_tb;
     localparam logic [7:0] OP_LATENCY = 8'h0B;
     localparam logic [7:0] OP_LATENCY_REPORT = 8'h0C;
     localparam logic [7:0] OP_POLL = 8'h0D;
+    localparam logic [7:0] OP_WAIT_OFFSET = 8'h0E;
+    localparam logic [7:0] OP_READ_EITHER = 8'h0F;
+    localparam logic [7:0] OP_EITHER_REPORT = 8'h10;
 
     localparam int RESET_CORE = 1;
     localparam int RESET_REG = 2;
@@ -99,6 +102,7 @@ module venosa_hdr_tb;
     logic [31:0] expect_data [DATA_DEPTH];
 
     string test_name;
+    string vector_folder;
     real period_ns;
     bit failed;
     longint unsigned cycle;
@@ -141,6 +145,11 @@ module venosa_hdr_tb;
     // Reset crossing outcomes by reset kind and access, as abandoned, before, residual, after
     int crossing_outcomes [4][2][4];
 
+    // Reads that meet an update, by the value they returned
+    int either_before;
+    int either_after;
+    string either_order;
+
     // Register port observation
     int reg_low_cycles;
     int core_low_reg_cycles;
@@ -488,16 +497,28 @@ module venosa_hdr_tb;
     endtask
 
     task automatic reg_read_check(input logic [7:0] address, input logic [15:0] expected,
-                                  input logic [15:0] mask, input logic [15:0] alternative);
+                                  input logic [15:0] mask, input logic [15:0] alternative,
+                                  input bit either = 1'b0);
         logic [15:0] rdata;
         bit aborted;
         reg_access(1'b0, address, '0, rdata, aborted);
         if (aborted) begin
+            if (either) begin
+                fail($sformatf("register %h: read at an update cut by a reset", address));
+            end
             return;
         end
         if ((rdata & mask) !== expected && (rdata & mask) !== alternative) begin
             fail($sformatf("register %h read %h, expected %h under mask %h%s", address, rdata, expected, mask,
                            alternative != expected ? $sformatf(" or %h", alternative) : ""));
+        end else if (either) begin
+            if ((rdata & mask) === expected) begin
+                either_before++;
+                either_order = {either_order, "b"};
+            end else begin
+                either_after++;
+                either_order = {either_order, "a"};
+            end
         end
     endtask
 
@@ -674,6 +695,28 @@ module venosa_hdr_tb;
                 OP_READ: begin
                     reg_read_check(command[55:48], command[47:32], command[31:16], command[15:0]);
                 end
+                OP_READ_EITHER: begin
+                    if (command[47:32] == command[15:0]) begin
+                        fail($sformatf("read at an update of register %h: both values %h", command[55:48],
+                                       command[47:32]));
+                    end
+                    reg_read_check(command[55:48], command[47:32], command[31:16], command[15:0], 1'b1);
+                end
+                OP_WAIT_OFFSET: begin
+                    if (!program_running || cycle > program_origin + longint'(command[31:0])) begin
+                        fail($sformatf("program offset %0d passed before its timed read", command[31:0]));
+                    end
+                    while (program_running && cycle < program_origin + longint'(command[31:0])) begin
+                        @(negedge clk_core);
+                    end
+                end
+                OP_EITHER_REPORT: begin
+                    $display("reads at an update: %0d returned the value before it, %0d the value after, in order %s",
+                             either_before, either_after, either_order);
+                    if (either_before == 0 || either_after == 0) begin
+                        fail("reads at an update: the sweep did not reach both sides of the update");
+                    end
+                end
                 OP_FIGURE: begin
                     print_figure(command[55:48], int'(command[47:40]), int'(command[31:16]), int'(command[15:0]));
                 end
@@ -811,7 +854,7 @@ module venosa_hdr_tb;
 `endif
 
     function automatic string vector_file(input string kind);
-        return $sformatf("tb/vectors/%s.%s.hex", test_name, kind);
+        return $sformatf("%s/%s.%s.hex", vector_folder, test_name, kind);
     endfunction
 
     initial begin
@@ -852,6 +895,9 @@ module venosa_hdr_tb;
         core_high_reg_cycles = 0;
         ack_previous = 1'b0;
         req_sampled = 1'b0;
+        either_before = 0;
+        either_after = 0;
+        either_order = "";
         foreach (short_start[r]) short_start[r] = 0;
         foreach (crossing_outcomes[i, j, k]) crossing_outcomes[i][j][k] = 0;
         for (int m = 0; m < 4; m++) begin
@@ -867,6 +913,9 @@ module venosa_hdr_tb;
         if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
             fail("no +period_ns given");
         end
+        if (!$value$plusargs("vectors=%s", vector_folder)) begin
+            vector_folder = "tb/vectors";
+        end
 
         // Vectors, with end markers checked
         foreach (commands[i]) commands[i] = '1;
@@ -874,7 +923,7 @@ module venosa_hdr_tb;
         foreach (expects[i]) expects[i] = '1;
         pixels[0] = '1;
         pixels[POOL_WORDS - 1] = '1;
-        $readmemh("tb/vectors/pixels.hex", pixels);
+        $readmemh({vector_folder, "/pixels.hex"}, pixels);
         $readmemh(vector_file("cmd"), commands);
         $readmemh(vector_file("beats"), beats);
         $readmemh(vector_file("expect"), expects);
