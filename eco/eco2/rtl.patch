--- a/rtl/fvu_frame_control.sv
+++ b/rtl/fvu_frame_control.sv
@@ -34,7 +34,9 @@
   output logic [11:0]        frame_gaze_x,
   output logic [11:0]        frame_gaze_y,
 
-  // FRAME CONSTANTS: active_end from the frame's start edge, the others one cycle later
+  // FRAME CONSTANTS: active_end from the frame's start edge, inset_last_row from the inset's
+  // arm, the others one cycle later
+  input  logic               inset_arm,
   output logic [12:0]        line_end,         // h_total - 1
   output logic [12:0]        window_close,     // h_total - 9
   output logic [12:0]        setup_cycle,      // H_ACTIVE + 14
@@ -160,10 +162,14 @@
 
   // FRAME CONSTANTS
   // active_end takes the new frame's value at the frame's start edge, because the line-0 probe
-  // reads it in cycle 0 of the frame when TABLE_WINDOW is 0. The others are loaded one cycle
-  // after the frame copy and first act in cycle 1 or later: against the column count, which is
-  // 0 in cycle 0 while the smallest of them is 63; behind the probe pipeline; inset_column and
-  // inset_first_row from the inset's arm on; inset_last_row in the inset's stream from cycle 1.
+  // reads it in cycle 0 of the frame when TABLE_WINDOW is 0. inset_last_row takes it at the
+  // inset's arm, with the inset's fill row, since until then the inset's stream still judges
+  // the previous frame's lines against that frame's rows. The others are loaded one cycle after
+  // the frame copy and first act in cycle 1 or later: against the column count, which is 0 in
+  // cycle 0 while the smallest of them is 63; behind the probe pipeline; or, for inset_column
+  // and inset_first_row, from the inset's arm on. The previous frame's pixels read the frame
+  // copy's settings up to 12 cycles after their strobe, and the copy changes at least 16 cycles
+  // (the smallest horizontal blank) after the frame's last strobe.
   always_ff @(posedge clk) begin
     if (reset) begin
       line_end <= 13'd2895;
@@ -179,6 +185,9 @@
       inset_first_row <= 13'sd384;
       inset_last_row <= 13'sd3263;
     end else begin
+      if (inset_arm) begin
+        inset_last_row <= 13'(frame_v_active) + 13'sd383 - 13'(frame_gaze_y);
+      end
       line_end <= 13'(frame_h_active) + 13'(frame_h_blank) - 13'd1;
       window_close <= 13'(frame_h_active) + 13'(frame_h_blank) - 13'd9;
       setup_cycle <= 13'(frame_h_active) + 13'd14;
@@ -190,7 +199,6 @@
       gaze_column <= frame_gaze_x < frame_h_active ? frame_gaze_x : frame_h_active - 12'd1;
       inset_column <= 13'sd384 - 13'(frame_gaze_x);
       inset_first_row <= 13'sd384 - 13'(frame_gaze_y);
-      inset_last_row <= 13'(frame_v_active) + 13'sd383 - 13'(frame_gaze_y);
     end
   end
 
--- a/rtl/nyons_fvu.sv
+++ b/rtl/nyons_fvu.sv
@@ -197,6 +197,7 @@
   logic signed [12:0] inset_column;
   logic signed [12:0] inset_first_row;
   logic signed [12:0] inset_last_row;
+  logic               inset_arm;
   logic               table_write;
   logic [7:0]         table_address;
   logic [31:0]        table_data;
@@ -241,6 +242,7 @@
     .gaze_column         (gaze_column),
     .inset_column        (inset_column),
     .inset_first_row     (inset_first_row),
+    .inset_arm           (inset_arm),
     .inset_last_row      (inset_last_row),
     .table_write_toggle  (table_write_toggle),
     .table_write_index   (table_write_index),
@@ -617,7 +619,6 @@
   );
 
   // INSET
-  logic         inset_arm;
   logic         inset_underrun;
   logic [1:0]   inset_ce;
   logic [1:0]   inset_we;
