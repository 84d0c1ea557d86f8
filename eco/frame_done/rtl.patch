--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -63,7 +63,7 @@
     localparam logic [7:0] ADDRESS_DEFECT_THRESH = 8'h16;
     localparam logic [3:0] ADDRESS_WINDOWS = 4'h2;
     localparam logic [7:0] IDENTIFIER = 8'h7E;
-    localparam logic [7:0] REVISION = 8'h02;
+    localparam logic [7:0] REVISION = 8'h03;
 
     // Request synchroniser
     logic request_seen;
@@ -221,14 +221,15 @@
         end
     end
 
-    // Sticky status; an event in the clear cycle keeps its bit
-    logic [4:0] status;
+    // Sticky status; an event in the clear cycle keeps its bit. Bit 5,
+    // FRAME_DONE, records each frame's finish, when the frame figures update.
+    logic [5:0] status;
 
     always_ff @(posedge clk) begin
         if (reset) begin
             status <= '0;
         end else begin
-            status <= (status & ~(write_status ? core_write_data[4:0] : 5'd0)) | status_events;
+            status <= (status & ~(write_status ? core_write_data[5:0] : 6'd0)) | {frame_done, status_events};
         end
     end
 
@@ -322,7 +323,7 @@
         case (core_address)
             ADDRESS_ID: read_value = {IDENTIFIER, revision};
             ADDRESS_CTRL: read_value = {15'd0, commit};
-            ADDRESS_STATUS: read_value = {7'd0, frame_active, 3'd0, status};
+            ADDRESS_STATUS: read_value = {7'd0, frame_active, 2'd0, status};
             ADDRESS_ROW_CYCLES: read_value = {5'd0, row_cycles};
             ADDRESS_RELEASE_MARGIN: read_value = release_margin;
             ADDRESS_STALL: read_value = {5'd0, stall[0]};
--- a/rtl/spare_group.sv
+++ b/rtl/spare_group.sv
@@ -1,5 +1,8 @@
 // Spare cells for a metal-only fix: every input on the group's own ties, every output open
-module spare_group (
+// The group that gave cells to release 2.2's frame-done bit no longer has them.
+module spare_group #(
+    parameter bit FRAME_DONE_CELLS_USED = 1'b0
+) (
     input  logic clk
 );
 
@@ -18,12 +21,6 @@
     // Flip-flops
     // They run on the free clock of their region, so a fix that uses one gets a
     // register that the tree has already balanced.
-    DFFHQNx1_ASAP7_75t_L u_flop_0 (
-        .CLK (clk),
-        .D   (tie_low),
-        .QN  ()
-    );
-
     DFFHQNx1_ASAP7_75t_L u_flop_1 (
         .CLK (clk),
         .D   (tie_low),
@@ -31,28 +28,11 @@
     );
 
     // Gates
-    INVx1_ASAP7_75t_L u_inv_0 (
-        .A (tie_low),
-        .Y ()
-    );
-
     INVx1_ASAP7_75t_L u_inv_1 (
         .A (tie_low),
         .Y ()
     );
 
-    NAND2x1_ASAP7_75t_L u_nand_0 (
-        .A (tie_high),
-        .B (tie_high),
-        .Y ()
-    );
-
-    NAND2x1_ASAP7_75t_L u_nand_1 (
-        .A (tie_high),
-        .B (tie_high),
-        .Y ()
-    );
-
     NOR2x1_ASAP7_75t_L u_nor_0 (
         .A (tie_low),
         .B (tie_low),
@@ -73,31 +53,58 @@
         .Y  ()
     );
 
-    OAI22x1_ASAP7_75t_L u_oai22 (
-        .A1 (tie_low),
-        .A2 (tie_low),
-        .B1 (tie_low),
-        .B2 (tie_low),
-        .Y  ()
-    );
-
     XOR2x1_ASAP7_75t_L u_xor (
         .A (tie_low),
         .B (tie_low),
         .Y ()
     );
 
-    AO22x1_ASAP7_75t_L u_ao22 (
-        .A1 (tie_high),
-        .A2 (tie_high),
-        .B1 (tie_high),
-        .B2 (tie_high),
-        .Y  ()
-    );
-
     BUFx2_ASAP7_75t_L u_buf (
         .A (tie_low),
         .Y ()
     );
 
+    // Cells that the frame-done bit takes from its group: the flip-flop that
+    // holds the bit, and the gates of its next state and read term
+    if (!FRAME_DONE_CELLS_USED) begin : g_frame_done_cells
+        DFFHQNx1_ASAP7_75t_L u_flop_0 (
+            .CLK (clk),
+            .D   (tie_low),
+            .QN  ()
+        );
+
+        OAI22x1_ASAP7_75t_L u_oai22 (
+            .A1 (tie_low),
+            .A2 (tie_low),
+            .B1 (tie_low),
+            .B2 (tie_low),
+            .Y  ()
+        );
+
+        NAND2x1_ASAP7_75t_L u_nand_0 (
+            .A (tie_high),
+            .B (tie_high),
+            .Y ()
+        );
+
+        NAND2x1_ASAP7_75t_L u_nand_1 (
+            .A (tie_high),
+            .B (tie_high),
+            .Y ()
+        );
+
+        INVx1_ASAP7_75t_L u_inv_0 (
+            .A (tie_low),
+            .Y ()
+        );
+
+        AO22x1_ASAP7_75t_L u_ao22 (
+            .A1 (tie_high),
+            .A2 (tie_high),
+            .B1 (tie_high),
+            .B2 (tie_high),
+            .Y  ()
+        );
+    end
+
 endmodule
--- a/rtl/venosa_hdr.sv
+++ b/rtl/venosa_hdr.sv
@@ -271,11 +271,16 @@
     // Spare cells
     // The floorplan places the clk_core groups on a grid over the logic rows and
     // in the pin channels, and the clk_reg groups beside the register port.
+    // The frame-done bit of STATUS took six cells of core group 18, the group
+    // nearest the status and read-data registers.
     localparam int SPARE_CORE_GROUPS = 57;
     localparam int SPARE_REG_GROUPS = 2;
+    localparam int FRAME_DONE_GROUP = 18;
 
     for (genvar group = 0; group < SPARE_CORE_GROUPS; group++) begin : g_spare_core
-        spare_group u_spare (
+        spare_group #(
+            .FRAME_DONE_CELLS_USED (group == FRAME_DONE_GROUP)
+        ) u_spare (
             .clk (clk_core)
         );
     end
