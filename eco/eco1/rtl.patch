--- a/rtl/fvu_frame_control.sv
+++ b/rtl/fvu_frame_control.sv
@@ -34,7 +34,7 @@
   output logic [11:0]        frame_gaze_x,
   output logic [11:0]        frame_gaze_y,
 
-  // FRAME CONSTANTS, ONE CYCLE LATER
+  // FRAME CONSTANTS: active_end from the frame's start edge, the others one cycle later
   output logic [12:0]        line_end,         // h_total - 1
   output logic [12:0]        window_close,     // h_total - 9
   output logic [12:0]        setup_cycle,      // H_ACTIVE + 14
@@ -159,6 +159,11 @@
   end
 
   // FRAME CONSTANTS
+  // active_end takes the new frame's value at the frame's start edge, because the line-0 probe
+  // reads it in cycle 0 of the frame when TABLE_WINDOW is 0. The others are loaded one cycle
+  // after the frame copy and first act in cycle 1 or later: against the column count, which is
+  // 0 in cycle 0 while the smallest of them is 63; behind the probe pipeline; inset_column and
+  // inset_first_row from the inset's arm on; inset_last_row in the inset's stream from cycle 1.
   always_ff @(posedge clk) begin
     if (reset) begin
       line_end <= 13'd2895;
@@ -179,7 +184,7 @@
       setup_cycle <= 13'(frame_h_active) + 13'd14;
       frame_end <= 13'(frame_v_blank) + 13'(frame_v_active) - 13'd1;
       blank_end <= frame_v_blank - 12'd1;
-      active_end <= frame_v_active - 12'd1;
+      active_end <= (frame_begin ? v_active_used : frame_v_active) - 12'd1;
       window_end <= frame_table_window - 8'd1;
       right_column <= frame_h_active - 12'd1;
       gaze_column <= frame_gaze_x < frame_h_active ? frame_gaze_x : frame_h_active - 12'd1;
