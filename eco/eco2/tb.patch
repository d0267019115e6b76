--- a/tb/nyons_fvu_tb.sv
+++ b/tb/nyons_fvu_tb.sv
@@ -285,6 +285,8 @@
     int gap_percent;
     int hold_line = -1;
     longint hold_release = -1;
+    longint first_beat = -1;
+    longint last_beat = -1;
   endclass
 
   // RASTER AND PIXEL CHECKER
@@ -441,11 +443,12 @@
     if (planned.size() > 0) p = planned.pop_front();
     m = new(s, f.gx, f.gy, DIRECTIONS);
     for (int i = 0; i < 256; i++) m.entries[i] = f.entries[i];
+    // A layer whose sof beat was not taken keeps the plan's stream, so its pixels are still compared.
     for (int layer = 0; layer < 3; layer++) begin
       if (!found[layer]) begin
         fail($sformatf("frame %0d: no sof beat of layer %0d was taken before line 0", f.index, layer));
-        f.content[layer] = 0;
-        f.lines[layer] = 0;
+        f.content[layer] = p != null ? p.content[layer] : 0;
+        f.lines[layer] = p != null ? p.lines[layer] : 0;
       end
       if (!images.exists(f.content[layer])) void'(new_content(1));
       m.image[layer] = images.exists(f.content[layer]) ? images[f.content[layer]] : images[next_content - 1];
@@ -1012,12 +1015,18 @@
         stream_data[layer] = beat_data(j.content, job_line[layer], job_beat[layer]);
         if (stream_ready[layer] === 1'b1) begin
           beats_taken[layer]++;
-          if (stream_sof[layer]) sof_log.push_back('{at: n + 1, layer: layer, content: j.content, lines: j.lines});
+          if (stream_sof[layer]) begin
+            j.first_beat = n + 1;
+            sof_log.push_back('{at: n + 1, layer: layer, content: j.content, lines: j.lines});
+          end
           job_beat[layer]++;
           if (job_beat[layer] == beats_per_line(layer)) begin
             job_beat[layer] = 0;
             job_line[layer]++;
-            if (job_line[layer] == j.lines) job_now[layer] = null;
+            if (job_line[layer] == j.lines) begin
+              j.last_beat = n + 1;
+              job_now[layer] = null;
+            end
           end
           if (j.gap_percent >= 100) gap_left[layer] = j.gap_percent / 100;
           else if (j.gap_percent > 0 && random_range(0, 99) < j.gap_percent) gap_left[layer] = random_range(1, 3);
@@ -2268,6 +2277,7 @@
     if (short_pixels == 0) fail("bench: no pixel was left unchecked by the truncated frames");
     test_stale_line();
     test_row_return();
+    test_inset_tail();
   endtask
 
   task automatic expect_underrun(logic [2:0] bits, string what);
@@ -2349,6 +2359,92 @@
     expect_underrun(3'b001, "quarter row taken back after its buffer line was reused");
   endtask
 
+  // INSET TAIL ACROSS A FRAME START
+  // Two pairs of frames A and B, each pair back to back with B's settings and gaze written during
+  // A. All three streams send whole frames at one beat a cycle, and the inset and half layers are
+  // at full weight. A's inset lines after its last shown row must be taken and dropped before B's
+  // line-0 probe, so that B's inset sof beat waits at its port for the probe.
+  task automatic test_inset_tail();
+    radial_table t = table_uniform(4096, 16384);
+    logic [31:0] full_weight = 32'hFFFF_0001;
+    int resets_before;
+
+    // gaze inside both frames
+    // A ends on inset row 384 and B starts on row 383. The half layer drops and fills 1,439 lines
+    // between A's last probe and B's line 0, 519,479 cycles at one beat a cycle, which sets B's
+    // blank of 1,040 lines. A's blank of 158 lines covers its own 682 half lines after the probe.
+    run_inset_tail("gaze inside both frames", make_registers(64, 44, 1536, 158, 1, 16, 'h40, full_weight, full_weight),
+                   18, 43, make_registers(64, 44, 436, 1040, 180, 16, 'h40, full_weight, full_weight), 18, 1, t);
+
+    // Reset with the DMA flushed, so that the next pair starts on empty streams instead of waiting
+    // out B's half tail of about 240,000 cycles.
+    dma_flush_request = '{1, 1, 1};
+    wait_cycles(4);
+    resets_before = resets_done;
+    reset_trigger = '{kind: 1, layer: 0, delay: 0, length: 16};
+    while (resets_done == resets_before || reset_hold > 0) @(stepped);
+    wait_until(axi_reset_rise + 12);
+    load_table(t);
+
+    // gaze below both frames
+    run_inset_tail("gaze below both frames", make_registers(64, 11, 1536, 88, 1, 16, 'h40, full_weight, full_weight),
+                   18, 391, make_registers(64, 49, 1536, 331, 252, 16, 'h40, full_weight, full_weight), 18, 384, t);
+  endtask
+
+  task automatic run_inset_tail(string what, registers_t first_regs, int first_x, int first_y, registers_t second_regs,
+                                int second_x, int second_y, radial_table t);
+    frame_plan first;
+    frame_plan second;
+    frame_record second_frame;
+    dma_job tail;
+    int base;
+
+    // idle streams, clear events
+    while (!dma_idle()) @(stepped);
+    write_reg(ADDR_EVENTS, 32'h730);
+    predicted_range = '{0, 0};
+
+    // queue both frames, start A
+    first = queue_frame(first_regs, first_x, first_y, t, 0, 1, 720, 1440, 768);
+    second = queue_frame(second_regs, second_x, second_y, t, 0, 1, 720, 1440, 768);
+    tail = first.job[INSET];
+    program_registers(first_regs);
+    load_table(t, 0);
+    send_gaze(first_x, first_y);
+    base = frames_started;
+    enable_display();
+
+    // frame B's settings and gaze during A
+    wait_frame_start(base + 1);
+    wait_cycles(16);
+    program_registers(second_regs);
+    send_gaze(second_x, second_y);
+    wait_frame_start(base + 2);
+    second_frame = current_frame;
+    wait_cycles(16);
+    write_reg(ADDR_CONTROL, 0);
+
+    // A's inset tail before B's probe
+    wait_until(second_frame.probe);
+    if (tail.last_beat < 0 || tail.last_beat >= second_frame.probe)
+      fail($sformatf("%s: %0d inset lines of frame A still to come at frame B's line-0 probe (edge %0d)", what,
+                     job_now[INSET] == tail ? tail.lines - job_line[INSET] : tail.lines, second_frame.probe));
+
+    // B's inset sof beat at the probe
+    // A held sof beat goes in 17 cycles after the probe.
+    wait_until(second_frame.probe + 32);
+    if (second.job[INSET].first_beat < 0)
+      fail($sformatf("%s: frame B's inset sof beat not taken within 32 cycles of its line-0 probe (edge %0d)", what,
+                     second_frame.probe));
+
+    // no underrun in either frame
+    while (raster_mode != IDLE) @(stepped);
+    wait_cycles(40);
+    expect_underrun(3'b000, what);
+    $display("%s: frame A's inset tail done at edge %0d, frame B's probe at %0d, its inset sof beat taken at %0d", what,
+             tail.last_beat, second_frame.probe, second.job[INSET].first_beat);
+  endtask
+
   // RESETS
   task automatic bring_up(registers_t regs, radial_table t, int frames);
     program_registers(regs);
