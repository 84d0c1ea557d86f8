--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -19,6 +19,8 @@
     input  logic [4:0]        status_events,
     input  logic              frame_active,
     input  logic              frame_done,
+    input  logic              frame_done_bit,
+    output logic              frame_done_next_n,
     input  logic [11:0]       frame_rows,
     input  logic [15:0]       frame_defects,
 
@@ -63,7 +65,7 @@
     localparam logic [7:0] ADDRESS_DEFECT_THRESH = 8'h16;
     localparam logic [3:0] ADDRESS_WINDOWS = 4'h2;
     localparam logic [7:0] IDENTIFIER = 8'h7E;
-    localparam logic [7:0] REVISION = 8'h02;
+    localparam logic [7:0] REVISION = 8'h03;
 
     // Request synchroniser
     logic request_seen;
@@ -232,6 +234,14 @@
         end
     end
 
+    // Frame done, sticky and cleared by a write of 1 like the bits above
+    // The metal fix holds the bit in a spare flip-flop whose only output is
+    // inverted, so the flip-flop takes the complement of the next state.
+    logic frame_done_clear;
+
+    assign frame_done_clear = write_status & core_write_data[5];
+    assign frame_done_next_n = reset | ~((frame_done_bit & ~frame_done_clear) | frame_done);
+
     // Line figures; a measurement in the clear cycle is kept
     logic [10:0] row_cycles;
     logic [15:0] release_margin;
@@ -322,7 +332,7 @@
         case (core_address)
             ADDRESS_ID: read_value = {IDENTIFIER, revision};
             ADDRESS_CTRL: read_value = {15'd0, commit};
-            ADDRESS_STATUS: read_value = {7'd0, frame_active, 3'd0, status};
+            ADDRESS_STATUS: read_value = {7'd0, frame_active, 2'd0, frame_done_bit, status};
             ADDRESS_ROW_CYCLES: read_value = {5'd0, row_cycles};
             ADDRESS_RELEASE_MARGIN: read_value = release_margin;
             ADDRESS_STALL: read_value = {5'd0, stall[0]};
--- a/rtl/spare_group.sv
+++ b/rtl/spare_group.sv
@@ -1,6 +1,10 @@
 // Spare cells for a metal-only fix: every input on the group's own ties, every output open
-module spare_group (
-    input  logic clk
+module spare_group #(
+    parameter bit FLOP_0_USED = 1'b0
+) (
+    input  logic clk,
+    input  logic flop_0_d,
+    output logic flop_0_qn
 );
 
     // Ties
@@ -18,10 +22,11 @@
     // Flip-flops
     // They run on the free clock of their region, so a fix that uses one gets a
     // register that the tree has already balanced.
+    // A metal fix that uses the first flip-flop takes its D from the fix's logic.
     DFFHQNx1_ASAP7_75t_L u_flop_0 (
         .CLK (clk),
-        .D   (tie_low),
-        .QN  ()
+        .D   (FLOP_0_USED ? flop_0_d : tie_low),
+        .QN  (flop_0_qn)
     );
 
     DFFHQNx1_ASAP7_75t_L u_flop_1 (
--- a/rtl/venosa_hdr.sv
+++ b/rtl/venosa_hdr.sv
@@ -70,6 +70,8 @@
     logic [4:0]  status_events;
     logic        frame_active;
     logic        frame_done;
+    logic        frame_done_bit;
+    logic        frame_done_next_n;
 
     pixel_framer u_framer (
         .clk               (clk_core),
@@ -243,6 +245,8 @@
         .status_events         (status_events),
         .frame_active          (frame_active),
         .frame_done            (frame_done),
+        .frame_done_bit        (frame_done_bit),
+        .frame_done_next_n     (frame_done_next_n),
         .frame_rows            (frame_rows),
         .frame_defects         (frame_defects),
         .stat_valid            (stat_valid),
@@ -271,18 +275,31 @@
     // Spare cells
     // The floorplan places the clk_core groups on a grid over the logic rows and
     // in the pin channels, and the clk_reg groups beside the register port.
+    // The frame-done bit of STATUS is the first flip-flop of core group 18, the
+    // group nearest the status and read-data registers that the metal fix uses.
     localparam int SPARE_CORE_GROUPS = 57;
     localparam int SPARE_REG_GROUPS = 2;
+    localparam int FRAME_DONE_GROUP = 18;
+
+    logic [SPARE_CORE_GROUPS-1:0] spare_core_flop_qn;
+
+    assign frame_done_bit = spare_core_flop_qn[FRAME_DONE_GROUP];
 
     for (genvar group = 0; group < SPARE_CORE_GROUPS; group++) begin : g_spare_core
-        spare_group u_spare (
-            .clk (clk_core)
+        spare_group #(
+            .FLOP_0_USED (group == FRAME_DONE_GROUP)
+        ) u_spare (
+            .clk       (clk_core),
+            .flop_0_d  (frame_done_next_n),
+            .flop_0_qn (spare_core_flop_qn[group])
         );
     end
 
     for (genvar group = 0; group < SPARE_REG_GROUPS; group++) begin : g_spare_reg
         spare_group u_spare (
-            .clk (clk_reg)
+            .clk       (clk_reg),
+            .flop_0_d  (1'b0),
+            .flop_0_qn ()
         );
     end
 
