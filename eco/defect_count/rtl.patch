--- a/rtl/back_end.sv
+++ b/rtl/back_end.sv
@@ -9,6 +9,7 @@
     input  logic                reset,
     input  logic                scan_en,
 
+    input  logic                frame_start,
     input  logic                line_go,
     input  logic [11:0]         line_num,
     input  logic                frame_rows_valid,
@@ -34,6 +35,7 @@
     output logic [10:0]         stat_stall_corrector,
     output logic [10:0]         stat_stall_binner,
     output logic [10:0]         stat_stall_write_back,
+    output logic [15:0]         frame_defects,
 
     output logic [3:0]          win_valid,
     output logic [3:0]          win_sof,
@@ -196,6 +198,9 @@
     logic [9:0]        write_back_count;
     logic [9:0]        corrector_below_word;
     logic              corrector_running;
+    logic              corrected_valid;
+    logic [4:0]        corrected_lanes;
+    logic [4:0]        replaced;
 
     assign request[CORRECTOR_ABOVE] = corrector_request[0];
     assign request[CORRECTOR_CENTRE] = corrector_request[1];
@@ -237,10 +242,50 @@
         .write_back_data    (write_back_data),
         .write_back_granted (granted[WRITE_BACK]),
         .write_back_count   (write_back_count),
+        .corrected_valid    (corrected_valid),
+        .corrected_lanes    (corrected_lanes),
+        .replaced           (replaced),
         .running            (corrector_running),
         .done               (corrector_done)
     );
 
+    // Defect count: replaced pixels a step, then the frame's saturating sum. Both sit on
+    // the free-running clock, because a sum behind the corrector's gate would hold its
+    // last value while the gate is shut and be added again every cycle.
+    logic [4:0]  replaced_real;
+    logic [2:0]  replaced_step;
+    logic [2:0]  replaced_sum;
+    logic [16:0] defects_next;
+
+    assign replaced_real = replaced & corrected_lanes;
+
+    always_comb begin
+        replaced_step = '0;
+        for (int l = 0; l < 5; l++) begin
+            replaced_step = replaced_step + {2'd0, replaced_real[l]};
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (reset | ~corrected_valid) begin
+            replaced_sum <= '0;
+        end else begin
+            replaced_sum <= replaced_step;
+        end
+    end
+
+    assign defects_next = {1'b0, frame_defects} + {14'd0, replaced_sum};
+
+    always_ff @(posedge clk) begin
+        if (reset | frame_start) begin
+            frame_defects <= '0;
+        end else if (defects_next[16]) begin
+            frame_defects <= 16'hFFFF;
+        end else begin
+            frame_defects <= defects_next[15:0];
+        end
+    end
+
     // Binner clock gate, open through the binning line's last beat
     localparam logic [10:0] BINNER_END_PHASE = 11'd1100;
 
@@ -428,4 +473,11 @@
     a_below_row_written: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
         granted[CORRECTOR_BELOW] |-> (row_written > corrector_below_word));
 
+    // Defect count checks
+    a_corrected_gate_open: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
+        corrected_valid |-> corrector_enable);
+
+    a_replaced_sum_lanes: assert property (@(posedge clk) disable iff (reset || !assertions_armed)
+        replaced_sum <= 3'(CORRECTOR_LANES));
+
 endmodule
--- a/rtl/corrector_five_lanes.sv
+++ b/rtl/corrector_five_lanes.sv
@@ -35,6 +35,10 @@
     input  logic                write_back_granted,
     output logic [9:0]          write_back_count,
 
+    output logic                corrected_valid,
+    output logic [4:0]          corrected_lanes,
+    output logic [4:0]          replaced,
+
     output logic                running,
     output logic                done
 );
@@ -198,6 +202,7 @@
     // Seven-column slices, edge rows taken from the centre row
     logic [15:0] slice [3][7];
     logic        slice_valid;
+    logic        slice_last_step;
     logic [4:0]  column;
 
     assign column = {2'b0, offset};
@@ -220,6 +225,10 @@
         end
     end
 
+    always_ff @(posedge clk) begin
+        slice_last_step <= step_now & (step == LAST_STEP);
+    end
+
     // Lanes
     logic [15:0] lane_out [5];
 
@@ -234,11 +243,14 @@
             .neighbours (neighbours),
             .centre     (slice[CENTRE][l+1]),
             .threshold  (threshold),
-            .corrected  (lane_out[l])
+            .corrected  (lane_out[l]),
+            .replaced   (replaced[l])
         );
     end
 
+    // Lane tags, eight cycles behind the slice
     logic [7:0] out_valid;
+    logic [7:0] out_last_step;
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -248,6 +260,14 @@
         end
     end
 
+    always_ff @(posedge clk) begin
+        out_last_step <= {out_last_step[6:0], slice_last_step};
+    end
+
+    // Lanes 1 to 4 of the last step lie past the row's edge
+    assign corrected_valid = out_valid[7];
+    assign corrected_lanes = {{4{~out_last_step[7]}}, 1'b1};
+
     // Packing five pixels a step into words; the last step carries four past the edge
     logic [15:0] pending [7];
     logic [2:0]  pending_count;
@@ -346,5 +366,6 @@
     // Checks
     a_queue_room: assert property (@(posedge clk) disable iff (reset || !assertions_armed) push |-> ((queue_count != 2'd3) | write_back_granted));
     a_pop_valid: assert property (@(posedge clk) disable iff (reset || !assertions_armed) ((pop & ~head_valid) == 3'd0));
+    a_last_step_final: assert property (@(posedge clk) disable iff (reset || !assertions_armed) out_last_step[7] |-> (out_valid == 8'h80) & (state == DRAIN));
 
 endmodule
--- a/rtl/corrector_four_lanes.sv
+++ b/rtl/corrector_four_lanes.sv
@@ -35,6 +35,9 @@
     input  logic                write_back_granted,
     output logic [9:0]          write_back_count,
 
+    output logic                corrected_valid,
+    output logic [3:0]          replaced,
+
     output logic                running,
     output logic                done
 );
@@ -234,7 +237,8 @@
             .neighbours (neighbours),
             .centre     (slice[CENTRE][l+1]),
             .threshold  (threshold),
-            .corrected  (lane_out[l])
+            .corrected  (lane_out[l]),
+            .replaced   (replaced[l])
         );
     end
 
@@ -254,6 +258,8 @@
         out_second_half <= {out_second_half[6:0], slice_second_half};
     end
 
+    assign corrected_valid = out_valid[7];
+
     // Word assembly and write-back queue
     logic [63:0]  low_half;
     logic [127:0] corrected_word;
--- a/rtl/defect_corrector.sv
+++ b/rtl/defect_corrector.sv
@@ -36,6 +36,10 @@
     input  logic                write_back_granted,
     output logic [9:0]          write_back_count,
 
+    output logic                corrected_valid,
+    output logic [4:0]          corrected_lanes,
+    output logic [4:0]          replaced,
+
     output logic                running,
     output logic                done
 );
@@ -68,6 +72,9 @@
             .write_back_data    (write_back_data),
             .write_back_granted (write_back_granted),
             .write_back_count   (write_back_count),
+            .corrected_valid    (corrected_valid),
+            .corrected_lanes    (corrected_lanes),
+            .replaced           (replaced),
             .running            (running),
             .done               (done)
         );
@@ -99,9 +106,15 @@
             .write_back_data    (write_back_data),
             .write_back_granted (write_back_granted),
             .write_back_count   (write_back_count),
+            .corrected_valid    (corrected_valid),
+            .replaced           (replaced[3:0]),
             .running            (running),
             .done               (done)
         );
+
+        // Every step of four lanes covers four real columns
+        assign corrected_lanes = 5'b01111;
+        assign replaced[4] = 1'b0;
     end
 
 endmodule
--- a/rtl/median_lane.sv
+++ b/rtl/median_lane.sv
@@ -1,13 +1,15 @@
 // One corrector lane: median of the eight neighbours, then replace the centre pixel
 // when it lies more than the threshold away from it. We sort with Batcher's network,
 // pruned to the two middle ranks, one compare layer a stage; the median is the floor of
-// their mean. Eight cycles from the neighbours to the corrected pixel.
+// their mean. Eight cycles from the neighbours to the corrected pixel and the flag
+// that tells whether it was replaced.
 module median_lane (
     input  logic         clk,
     input  logic [127:0] neighbours,
     input  logic [15:0]  centre,
     input  logic [15:0]  threshold,
-    output logic [15:0]  corrected
+    output logic [15:0]  corrected,
+    output logic         replaced
 );
 
     logic [15:0] layer1 [8];
@@ -26,6 +28,7 @@
     logic [15:0] centre_compare;
     logic [16:0] median_plus_threshold;
     logic        median_above;
+    logic        outlier;
 
     // Layer 1: pairs
     for (genvar i = 0; i < 4; i++) begin : g_layer1
@@ -102,12 +105,18 @@
     end
 
     // Replace
+    assign outlier = median_above | ({1'b0, centre_compare} > median_plus_threshold);
+
     always_ff @(posedge clk) begin
-        if (median_above | ({1'b0, centre_compare} > median_plus_threshold)) begin
+        if (outlier) begin
             corrected <= median_compare;
         end else begin
             corrected <= centre_compare;
         end
     end
 
+    always_ff @(posedge clk) begin
+        replaced <= outlier;
+    end
+
 endmodule
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -20,6 +20,7 @@
     input  logic              frame_active,
     input  logic              frame_done,
     input  logic [11:0]       frame_rows,
+    input  logic [15:0]       frame_defects,
 
     input  logic              stat_valid,
     input  logic [10:0]       stat_row_cycles,
@@ -52,6 +53,7 @@
     localparam logic [7:0] ADDRESS_RELEASE_MARGIN = 8'h04;
     localparam logic [7:0] ADDRESS_STALL = 8'h05;
     localparam logic [7:0] ADDRESS_FRAME_ROWS = 8'h09;
+    localparam logic [7:0] ADDRESS_DEFECT_COUNT = 8'h0A;
     localparam logic [7:0] ADDRESS_RATIO = 8'h10;
     localparam logic [7:0] ADDRESS_KNEE = 8'h11;
     localparam logic [7:0] ADDRESS_SAT_SLOPE = 8'h12;
@@ -60,7 +62,7 @@
     localparam logic [7:0] ADDRESS_MOT_SLOPE = 8'h15;
     localparam logic [7:0] ADDRESS_DEFECT_THRESH = 8'h16;
     localparam logic [3:0] ADDRESS_WINDOWS = 4'h2;
-    localparam logic [15:0] ID_VALUE = 16'h7E01;
+    localparam logic [15:0] ID_VALUE = 16'h7E02;
 
     // Request synchroniser
     logic request_seen;
@@ -288,6 +290,17 @@
         end
     end
 
+    // Defect count of the last finished frame
+    logic [15:0] defect_count;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            defect_count <= '0;
+        end else if (frame_done) begin
+            defect_count <= frame_defects;
+        end
+    end
+
     // Read mux
     logic [15:0] read_value;
     logic [1:0]  read_window;
@@ -307,6 +320,7 @@
             ADDRESS_STALL + 8'd2: read_value = {5'd0, stall[2]};
             ADDRESS_STALL + 8'd3: read_value = {5'd0, stall[3]};
             ADDRESS_FRAME_ROWS: read_value = {4'd0, last_frame_rows};
+            ADDRESS_DEFECT_COUNT: read_value = defect_count;
             ADDRESS_RATIO: read_value = {5'd0, ratio};
             ADDRESS_KNEE: read_value = {4'd0, knee};
             ADDRESS_SAT_SLOPE: read_value = {4'd0, sat_slope};
--- a/rtl/venosa_hdr.sv
+++ b/rtl/venosa_hdr.sv
@@ -162,6 +162,7 @@
     logic [10:0]       stat_stall_corrector;
     logic [10:0]       stat_stall_binner;
     logic [10:0]       stat_stall_write_back;
+    logic [15:0]       frame_defects;
 
     back_end #(
         .CORRECTOR_LANES (CORRECTOR_LANES)
@@ -169,6 +170,7 @@
         .clk                   (clk_core),
         .reset                 (core_reset),
         .scan_en               (scan_en),
+        .frame_start           (frame_start),
         .line_go               (line_go),
         .line_num              (line_num),
         .frame_rows_valid      (frame_rows_valid),
@@ -192,6 +194,7 @@
         .stat_stall_corrector  (stat_stall_corrector),
         .stat_stall_binner     (stat_stall_binner),
         .stat_stall_write_back (stat_stall_write_back),
+        .frame_defects         (frame_defects),
         .win_valid             (win_valid),
         .win_sof               (win_sof),
         .win_eof               (win_eof),
@@ -241,6 +244,7 @@
         .frame_active          (frame_active),
         .frame_done            (frame_done),
         .frame_rows            (frame_rows),
+        .frame_defects         (frame_defects),
         .stat_valid            (stat_valid),
         .stat_row_cycles       (stat_row_cycles),
         .stat_row_cycles_valid (stat_row_cycles_valid),
