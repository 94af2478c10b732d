--- a/tb/portia_tb_pkg.sv
+++ b/tb/portia_tb_pkg.sv
@@ -84,6 +84,7 @@
     logic [21:0] plan_shift_v[4];
     logic [31:0] plan_scale[4];
     logic [31:0] plan_grid[4];
+    logic [31:0] plan_control[4] = '{default: '0};
     logic [21:0] plan_candidate_u[4][8];
     logic [21:0] plan_candidate_v[4][8];
     logic [31:0] plan_candidate_scale[4][8];
@@ -190,7 +191,11 @@
       words.push_back((random_word() & 32'hFFC0_0000) | {10'd0, plan_shift_v[camera]});
       words.push_back(plan_scale[camera]);
       words.push_back(plan_grid[camera]);
-      for (int address = 4; address < 'h10; address++)
+
+      // the junk word that 0x04 carried before CONTROL is still drawn, so every run keeps its traffic
+      void'(random_word());
+      words.push_back(plan_control[camera]);
+      for (int address = 5; address < 'h10; address++)
         words.push_back(random_word());
       for (int lane = 0; lane < LANES; lane++) begin
         words.push_back((random_word() & 32'hFFC0_0000) | {10'd0, plan_candidate_u[camera][lane]});
--- a/tb/portia_tb.sv
+++ b/tb/portia_tb.sv
@@ -142,6 +142,12 @@
   int pixel_resets = 0;
   int noc_resets = 0;
 
+  // first beat taken after a pixel reset, against the cycle in which s_pix_tready rose
+  bit ready_high = 1'b0;
+  longint ready_rise_cycle = -1;
+  bit waiting_first_beat = 1'b0;
+  longint first_beat_cycle = -1;
+
   // workload window
   bit measure_window = 1'b0;
   longint window_first = -1;
@@ -173,6 +179,11 @@
   longint exact_best_records = 0;
   longint largest_exact_score = 0;
   int flush_frames = 0;
+  longint bypass_checked = 0;
+  longint bypass_set = 0;
+  longint bypass_mesh_written = 0;
+  longint bypass_row_skipped = 0;
+  longint bypass_no_rows = 0;
 
   // statistics stream
   logic [255:0] stat_data = '0;
@@ -220,8 +231,16 @@
     if (armed)
       check_pixel_output();
 
+    if (s_pix_tready === 1'b1 && !ready_high)
+      ready_rise_cycle = pix_cycle;
+    ready_high = s_pix_tready === 1'b1;
+
     // a beat taken after pix_rst_n is asserted, before s_pix_tready falls, is lost with the pipeline
     if (s_pix_tvalid && s_pix_tready === 1'b1) begin
+      if (pix_rst_n === 1'b1 && waiting_first_beat) begin
+        first_beat_cycle = pix_cycle;
+        waiting_first_beat = 1'b0;
+      end
       if (pix_rst_n === 1'b1)
         accept_beat(s_pix_tdata, s_pix_tuser, s_pix_tlast);
       else
@@ -348,6 +367,7 @@
       expected_records[index].optional = 1'b1;
     record_epoch++;
     pixel_resets++;
+    waiting_first_beat = 1'b1;
   endfunction
 
   // register and frame tracking
@@ -492,8 +512,8 @@
                        record.camera, data[230:215], data[206:202], data[201:197], data[214:207],
                        data[25:0], data[52:26], data[78:53], data[106:79], data[134:107], data[165:135], data[196:166]);
     if (record.kind == KIND_BEST)
-      return $sformatf("camera %0d best frame %0d lane %0d score %0d rows %0d mesh_written %0d row_skipped %0d shift_u %h shift_v %h scale %h dropped %0d",
-                       record.camera, data[155:140], data[2:0], data[55:16], data[9:5], data[3], data[4],
+      return $sformatf("camera %0d best frame %0d lane %0d score %0d rows %0d mesh_written %0d row_skipped %0d bypass %0d shift_u %h shift_v %h scale %h dropped %0d",
+                       record.camera, data[155:140], data[2:0], data[55:16], data[9:5], data[3], data[4], data[10],
                        data[77:56], data[99:78], data[131:100], data[139:132]);
     return $sformatf("camera %0d kind %0d data %h", record.camera, record.kind, data);
   endfunction
@@ -619,7 +639,19 @@
     row_skipped = actual.data[4];
     check_candidate(expected, entry.epoch, "the model's best-candidate record");
 
-    if (actual.data[15:10] != '0 || actual.data[255:156] != '0) begin
+    // bypass belongs to the frame, so it is exact in every record, relaxed ones included
+    bypass_checked++;
+    if (actual.data[10] !== expected.data[10])
+      report_error($sformatf("best-candidate record bypass differs\n  got      %s\n  expected %s",
+                             record_text(actual), record_text(expected)));
+    if (actual.data[10] === 1'b1) begin
+      bypass_set++;
+      bypass_mesh_written += longint'(mesh_written);
+      bypass_row_skipped += longint'(row_skipped);
+      bypass_no_rows += longint'(actual.data[9:5] == 5'd0);
+    end
+
+    if (actual.data[15:11] != '0 || actual.data[255:156] != '0) begin
       report_error($sformatf("best-candidate record with reserved bits set: %h", actual.data));
       return;
     end
@@ -906,20 +938,16 @@
              records_received, block_records_received, best_records_received, exact_records - exact_best_records,
              exact_best_records, lost_required + lost_optional, lost_optional, drops_reported);
     $display("largest best-candidate score compared whole %0d", largest_exact_score);
+    $display("bypass bit compared in %0d best-candidate records, set in %0d", bypass_checked, bypass_set);
     $display("pixel beats %0d in and %0d out, %0d taken in reset, %0d pix_rst_n and %0d noc_rst_n pulses",
              accepted_beats, output_beats, beats_lost_in_reset, pixel_resets, noc_resets);
   endtask
 
-  // runs
-  task automatic run_workload();
+  // a frame of twelve 512-beat lines from each camera, lines in random order, measured at the output
+  task automatic stream_frames(int meshes[4], output real pixels_per_cycle);
     int lines[4] = '{12, 12, 12, 12};
     int beats[4] = '{512, 512, 512, 512};
     int pattern[4] = '{PIXELS_SCENE, PIXELS_SCENE, PIXELS_SCENE, PIXELS_SCENE};
-    int meshes[4] = '{MESH_SMOOTH, MESH_ROUGH, MESH_SMOOTH, MESH_RANDOM};
-    longint outputs_before;
-    longint handshakes_before;
-    realtime idle_start_ns;
-    real pixels_per_cycle;
 
     load_meshes(meshes);
     for (int camera = 0; camera < 4; camera++)
@@ -927,6 +955,11 @@
     wait_source_idle();
     wait_pix(100);
 
+    window_first = -1;
+    window_last = -1;
+    window_beats = 0;
+    latency_min = 1000;
+    latency_max = -1;
     measure_window = 1'b1;
     stimulus.push_frames(lines, beats, pattern);
     wait_pixels_out();
@@ -940,6 +973,17 @@
       report_error($sformatf("the output carried %0.3f pixels per cycle while streaming, not 2", pixels_per_cycle));
     if (latency_min != latency_max)
       report_error($sformatf("latency varied from %0d to %0d cycles", latency_min, latency_max));
+  endtask
+
+  // runs
+  task automatic run_workload();
+    int meshes[4] = '{MESH_SMOOTH, MESH_ROUGH, MESH_SMOOTH, MESH_RANDOM};
+    longint outputs_before;
+    longint handshakes_before;
+    realtime idle_start_ns;
+    real pixels_per_cycle;
+
+    stream_frames(meshes, pixels_per_cycle);
     if (best_records_received < 4)
       report_error($sformatf("%0d of 4 best-candidate records arrived", best_records_received));
 
@@ -1271,6 +1315,7 @@
           int target = random_range(0, 3);
           stimulus.plan_camera(target, widths[target] == 64 ? 2 * random_range(16, 32) : 32, random_range(1, 3),
                       2 * beats[target], frame_lines);
+          stimulus.plan_control[target] = 32'(chance(50));
           if (chance(50)) begin
             stimulus.push_settings(target);
           end else begin
@@ -1529,6 +1574,7 @@
         beats[index] = 16 * width[index] + 2 * random_range(0, 40);
         lines[index] = chance(80) ? random_range(1, 5) : 0;
         stimulus.plan_camera(index, width[index], random_range(1, 3), 2 * beats[index], lines[index]);
+        stimulus.plan_control[index] = {31'(random_word()), chance(50)};
         if (chance(50))
           stimulus.plan_grid[index][7:0] = stimulus.plan_grid[index][7:0] + 1;
         stimulus.push_settings(index);
@@ -1564,6 +1610,196 @@
     end
   endtask
 
+  task automatic write_control(int camera, logic [31:0] word);
+    logic [31:0] words[$];
+    words.push_back(word);
+    stimulus.push_registers(camera, 4, words);
+  endtask
+
+  // pix_rst_n right behind a line, with a start of frame waiting on the bus through the reset
+  task automatic reset_with_waiting_start(int camera);
+    longint pix_start;
+    longint noc_start;
+
+    settle_between_edges();
+    pix_rst_n = 1'b0;
+    while (s_pix_tready === 1'b1)
+      @(posedge pix_clk);
+    stimulus.push_line(camera, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+
+    pix_start = pix_cycle;
+    noc_start = noc_cycle;
+    while (pix_cycle - pix_start < 16 || noc_cycle - noc_start < 16)
+      @(posedge pix_clk or posedge noc_clk);
+    settle_between_edges();
+    pix_rst_n = 1'b1;
+
+    wait_accepted(accepted_beats + 1);
+    if (first_beat_cycle != ready_rise_cycle)
+      report_error($sformatf("the beat waiting through pix_rst_n was taken in cycle %0d, but s_pix_tready rose in cycle %0d",
+                             first_beat_cycle, ready_rise_cycle));
+  endtask
+
+  task automatic run_bypass();
+    int meshes[4] = '{MESH_SMOOTH, MESH_ROUGH, MESH_SMOOTH, MESH_RANDOM};
+    int lines[4] = '{3, 3, 3, 3};
+    int beats[4] = '{512, 512, 512, 512};
+    int pattern[4] = '{PIXELS_SCENE, PIXELS_RANDOM, PIXELS_SCENE, PIXELS_SCENE};
+    longint target;
+    real pixels_per_cycle;
+    logic [31:0] words[$];
+
+    // camera 2 bypassed and the others corrected, at the full rate
+    stimulus.plan_control[2] = 32'h0000_0001;
+    stream_frames(meshes, pixels_per_cycle);
+    if (latency_max != LATENCY)
+      report_error($sformatf("latency %0d cycles with camera 2 bypassed, not %0d", latency_max, LATENCY));
+    if (best_records_received != 4 || bypass_set != 1)
+      report_error($sformatf("%0d best-candidate records with %0d bypassed, expected 4 with 1",
+                             best_records_received, bypass_set));
+    $display("bypass workload: %0.3f pixels per cycle, latency %0d cycles", pixels_per_cycle, latency_max);
+
+    // back-to-back frames of camera 0 with one-line block rows, so that each frame's last beats are in the
+    // pipeline and its last row is being scored while the next frame comes in
+    stimulus.plan_control[0] = 32'h0000_0000;
+    configure(0, 32, 1, 1024, 3);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(0, 512, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line_part(0, 512, 0, 300, 1'b0, 1'b1, PIXELS_SCENE, 2);
+    write_control(0, 32'h0000_0001);
+    stimulus.push_line_part(0, 512, 300, 212, 1'b0, 1'b1, PIXELS_SCENE, 2);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(0, 32'hFFFF_FFFE);
+    stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(0, 32'h8000_0001);
+    stimulus.push_line(0, 512, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    write_control(0, 32'h0000_0000);
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+
+    // writes right ahead of a start of frame and right behind its first beat, then a packet across 0x03 to 0x05
+    stimulus.plan_control[2] = 32'h0000_0000;
+    configure(2, 32, 1, 1024, 2);
+    write_control(2, 32'h0000_0001);
+    stimulus.push_line_part(2, 512, 0, 1, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(2, 32'h0000_0000);
+    stimulus.push_line_part(2, 512, 1, 511, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    stimulus.push_line(2, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    words.delete();
+    words.push_back(stimulus.plan_grid[2]);
+    words.push_back(32'hFFFF_FFFF);
+    words.push_back(random_word());
+    stimulus.push_registers(2, 3, words);
+    stimulus.push_line(2, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+
+    // writes to cameras in frame, between their lines and inside lines, wait for the next frame
+    stimulus.plan_control[1] = 32'h0000_0001;
+    configure(1, 32, 1, 1024, 3);
+    stimulus.plan_control[3] = 32'h0000_0000;
+    configure(3, 32, 1, 1024, 2);
+    stimulus.push_line(1, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(1, 32'hFFFF_FFFE);
+    stimulus.push_line(3, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line_part(1, 512, 0, 200, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    write_control(1, 32'h0000_0003);
+    write_control(3, 32'h0000_0001);
+    stimulus.push_line_part(1, 512, 200, 312, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line_part(3, 512, 0, 100, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    write_control(1, 32'h7FFF_FFFE);
+    stimulus.push_line_part(3, 512, 100, 412, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    stimulus.push_line(1, 512, 1'b0, 1'b1, PIXELS_SCENE, 2);
+    stimulus.push_line(1, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    stimulus.push_line(3, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+
+    // a bypassed frame whose mesh is written while it is scored, and one with no scored row
+    wait_best_records();
+    stimulus.plan_control[3] = 32'h0000_0001;
+    configure(3, 32, 1, 1024, 3);
+    stimulus.push_line(3, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_mesh(3, MESH_ROUGH, 3, 4, 6);
+    stimulus.push_line(3, 512, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line(3, 512, 1'b0, 1'b1, PIXELS_SCENE, 2);
+    stimulus.plan_control[0] = 32'h0000_0001;
+    configure(0, 32, 2, 1024, 1);
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+
+    // bypassed frames of cameras 1 and 2, and camera 2's second row ends while camera 1's streams out
+    wait_best_records();
+    stimulus.plan_control = '{32'h0, 32'h1, 32'h1, 32'h0};
+    for (int camera = 0; camera < 3; camera++)
+      configure(camera, 32, 1, 1024, 2);
+    stimulus.push_line(1, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(1, 512, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line(2, 64, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.plan_control[1] = 32'h0000_0000;
+    configure(1, 32, 2, 1024, 2);
+    configure(2, 32, 2, 1024, 2);
+    stimulus.push_line(1, 16, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 16, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(1, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    stimulus.push_line(2, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+
+    // block centres whose vertical fraction takes a carry from bit 5 of MESH_SHIFT_V, over random meshes,
+    // corrected and then bypassed
+    wait_best_records();
+    meshes = '{MESH_RANDOM, MESH_RANDOM, MESH_RANDOM, MESH_RANDOM};
+    load_meshes(meshes);
+    for (int pass = 0; pass < 2; pass++) begin
+      for (int camera = 0; camera < 4; camera++) begin
+        stimulus.plan_control[camera] = 32'(pass);
+        stimulus.plan_camera(camera, 32, 2, 1024, 4);
+        stimulus.plan_shift_v[camera][7:0] = 8'h00;
+        stimulus.plan_scale[camera][31:16] = 16'h00F0;
+        stimulus.push_settings(camera);
+      end
+      for (int y = 0; y < 4; y++)
+        for (int camera = 0; camera < 4; camera++)
+          stimulus.push_line(camera, 512, y == 0, y == 3, PIXELS_SCENE, y);
+    end
+
+    // pix_rst_n inside a line of bypassed frames
+    wait_best_records();
+    stimulus.plan_control = '{32'h1, 32'h1, 32'h1, 32'h1};
+    for (int camera = 0; camera < 4; camera++)
+      configure(camera, 32, 1, 1024, 3);
+    wait_source_idle();
+    target = accepted_beats + 5 * 512 + random_range(10, 500);
+    stimulus.push_frames(lines, beats, pattern);
+    wait_accepted(target);
+    pulse_resets(1'b1, 1'b0, random_range(16, 30));
+    wait_source_idle();
+
+    // and right behind a line, with bypassed beats in the pipeline; the reset cleared CONTROL, so the frame
+    // whose start waits through the reset is corrected, as are frames with GRID alone written
+    for (int camera = 0; camera < 4; camera++)
+      configure(camera, 32, 1, 1024, 2);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(1, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    wait_source_idle();
+    reset_with_waiting_start(0);
+    stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    for (int camera = 1; camera < 4; camera++) begin
+      words.delete();
+      words.push_back(stimulus.plan_grid[camera]);
+      stimulus.push_registers(camera, 3, words);
+      stimulus.push_line(camera, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+      stimulus.push_line(camera, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    end
+    stimulus.plan_control = '{32'h0, 32'h0, 32'h0, 32'h0};
+
+    wait_pixels_out();
+    drain_records();
+    if (bypass_mesh_written == 0 || bypass_row_skipped == 0 || bypass_no_rows == 0)
+      report_error($sformatf("bypassed frames with mesh_written %0d, with row_skipped %0d, with no scored row %0d",
+                             bypass_mesh_written, bypass_row_skipped, bypass_no_rows));
+  endtask
+
   // run selection
   initial begin
     string test_name;
@@ -1604,6 +1840,7 @@
       "reset_minimum": run_reset_minimum();
       "backpressure": run_backpressure();
       "mixed_random": run_mixed_random();
+      "bypass": run_bypass();
       default: report_error($sformatf("no run named %s", test_name));
     endcase
     finish_run();
