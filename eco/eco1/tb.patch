--- a/tb/nyons_fvu_tb.sv
+++ b/tb/nyons_fvu_tb.sv
@@ -1995,6 +1995,50 @@
       run_frames(regs_list, gx_list, gy_list, tables);
     end
     check_clean_events("stepped table");
+    test_zero_window_line_count();
+  endtask
+
+  // All frames but the fourth have TABLE_WINDOW 0, so their line-0 probe runs in cycle 0. The
+  // second frame has one line after a frame of twelve, and the fifth twelve after a frame of one.
+  // The second is sent 15 half lines where it needs 6. The third frame's half rows have only 1,420
+  // cycles to spare, so they are late unless the second frame dropped its extra lines itself.
+  task automatic test_zero_window_line_count();
+    radial_table t = table_uniform(4096, 16384);
+    logic [31:0] feather_half = 32'hFFFF_0001;
+    registers_t twelve_lines = make_registers(64, 12, 377, 9, 0, 16, 'h40, 32'h0800_0020, feather_half);
+    registers_t extra_lines = make_registers(64, 1, 377, 13, 0, 16, 'h40, 32'h0800_0020, feather_half);
+    registers_t one_line = make_registers(64, 1, 377, 9, 0, 16, 'h40, 32'h0800_0020, feather_half);
+    registers_t windowed = make_registers(64, 1, 300, 12, 1, 16, 'h40, 32'h0800_0020, feather_half);
+    registers_t regs[5] = '{twelve_lines, extra_lines, one_line, windowed, twelve_lines};
+    int half_lines[5] = '{-1, 15, -1, -1, -1};
+    load_table(t, 0);
+    send_gaze(100, 720);
+    write_reg(ADDR_EVENTS, 32'h730);
+    predicted_range = '{0, 0};
+
+    // display off between frames, then back to back
+    for (int restart = 1; restart >= 0; restart--) begin
+      int base = frames_started;
+      string order = restart ? "TABLE_WINDOW 0, display off between frames" : "TABLE_WINDOW 0, frames back to back";
+      foreach (regs[k]) void'(queue_frame(regs[k], 100, 720, t, 0, 1, -1, half_lines[k], -1));
+      program_registers(regs[0]);
+      enable_display();
+      foreach (regs[k]) begin
+        wait_frame_start(base + k + 1);
+        wait_cycles(16);
+        if (k > 0 && !restart) expect_underrun(3'b000, $sformatf("%s, frame %0d", order, base + k - 1));
+        if (restart || k == $size(regs) - 1) begin
+          write_reg(ADDR_CONTROL, 0);
+          while (raster_mode != IDLE) @(stepped);
+          wait_cycles(40);
+          expect_underrun(3'b000, $sformatf("%s, frame %0d", order, base + k));
+        end
+        if (k < $size(regs) - 1) begin
+          program_registers(regs[k + 1]);
+          if (restart) enable_display();
+        end
+      end
+    end
   endtask
 
   // GAZE AT THE CENTRE, CORNERS AND EDGES
