--- a/tb/portia_tb_pkg.sv
+++ b/tb/portia_tb_pkg.sv
@@ -178,6 +178,11 @@
         push_beat(random_word(), data_user, 1'b1);
     endfunction
 
+    // the chosen STATS_OFF and BYPASS bits, with junk in the bits that CONTROL ignores
+    function logic [31:0] control_word(bit stats_off, bit bypass);
+      return {30'(random_word()), stats_off, bypass};
+    endfunction
+
     function void push_registers(int camera, int first, logic [31:0] words[$]);
       push_beat({20'd0, 8'(first), 4'd1}, {3'b101, 2'(camera)}, words.size() == 0);
       foreach (words[index])
--- a/tb/portia_tb.sv
+++ b/tb/portia_tb.sv
@@ -166,12 +166,23 @@
 
   expected_record_t expected_records[$];
   expected_record_t predicted_records[$];
+
+  // a record that a case expects: a lost one must not arrive, a may_lose one may stay away, each that stays away
+  // must be counted, and keys_only compares the key alone where timing moves the rest
+  typedef struct {
+    portia_model_pkg::record_t record;
+    bit lost;
+    bit may_lose;
+    bit keys_only;
+  } case_record_t;
+
   int record_epoch = 0;
   longint records_received = 0;
   longint block_records_received = 0;
   longint best_records_received = 0;
   longint drops_reported = 0;
   longint lost_required = 0;
+  longint drop_balance = 0;
   longint lost_optional = 0;
   longint lost_best = 0;
   bit drops_saturated = 1'b0;
@@ -214,6 +225,7 @@
   arrival_t    arrivals[$];
   longint      start_accepted[int];
   longint      packet_end_cycle = -1;
+  longint      packet_ends[$];
 
   // statistics stream
   logic [255:0] stat_data = '0;
@@ -476,6 +488,7 @@
       if (last) begin
         packet_state = 0;
         packet_end_cycle = pix_cycle;
+        packet_ends.push_back(pix_cycle);
       end
       return;
     end
@@ -1051,6 +1064,7 @@
              exact_best_records, lost_required + lost_optional, lost_optional, drops_reported);
     $display("largest best-candidate score compared whole %0d", largest_exact_score);
     $display("bypass bit compared in %0d best-candidate records, set in %0d", bypass_checked, bypass_set);
+    $display("block rows suppressed by STATS_OFF %0d", model.rows_suppressed);
     $display("best-candidate outcomes at the next start of frame: %0d sent, %0d either, %0d lost (%0d of them behind a later record)",
              outcomes_sent, outcomes_either, outcomes_lost, forbidden_lost);
     $display("pixel beats %0d in and %0d out, %0d taken in reset, %0d pix_rst_n and %0d noc_rst_n pulses",
@@ -1751,7 +1765,7 @@
         beats[index] = 16 * width[index] + 2 * random_range(0, 40);
         lines[index] = chance(80) ? random_range(1, 5) : 0;
         stimulus.plan_camera(index, width[index], random_range(1, 3), 2 * beats[index], lines[index]);
-        stimulus.plan_control[index] = {31'(random_word()), chance(50)};
+        stimulus.plan_control[index] = stimulus.control_word(chance(30), chance(50));
         if (chance(50))
           stimulus.plan_grid[index][7:0] = stimulus.plan_grid[index][7:0] + 1;
         stimulus.push_settings(index);
@@ -1846,7 +1860,7 @@
     write_control(0, 32'h0000_0001);
     stimulus.push_line_part(0, 512, 300, 212, 1'b0, 1'b1, PIXELS_SCENE, 2);
     stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
-    write_control(0, 32'hFFFF_FFFE);
+    write_control(0, 32'hFFFF_FFFC);
     stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
     stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
     write_control(0, 32'h8000_0001);
@@ -1867,7 +1881,7 @@
     stimulus.push_line(2, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
     words.delete();
     words.push_back(stimulus.plan_grid[2]);
-    words.push_back(32'hFFFF_FFFF);
+    words.push_back(32'hFFFF_FFFD);
     words.push_back(random_word());
     stimulus.push_registers(2, 3, words);
     stimulus.push_line(2, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
@@ -1878,14 +1892,14 @@
     stimulus.plan_control[3] = 32'h0000_0000;
     configure(3, 32, 1, 1024, 2);
     stimulus.push_line(1, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
-    write_control(1, 32'hFFFF_FFFE);
+    write_control(1, 32'hFFFF_FFFC);
     stimulus.push_line(3, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
     stimulus.push_line_part(1, 512, 0, 200, 1'b0, 1'b0, PIXELS_SCENE, 1);
-    write_control(1, 32'h0000_0003);
+    write_control(1, 32'h0000_0005);
     write_control(3, 32'h0000_0001);
     stimulus.push_line_part(1, 512, 200, 312, 1'b0, 1'b0, PIXELS_SCENE, 1);
     stimulus.push_line_part(3, 512, 0, 100, 1'b0, 1'b1, PIXELS_SCENE, 1);
-    write_control(1, 32'h7FFF_FFFE);
+    write_control(1, 32'h7FFF_FFFC);
     stimulus.push_line_part(3, 512, 100, 412, 1'b0, 1'b1, PIXELS_SCENE, 1);
     stimulus.push_line(1, 512, 1'b0, 1'b1, PIXELS_SCENE, 2);
     stimulus.push_line(1, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
@@ -1977,6 +1991,327 @@
                              bypass_mesh_written, bypass_row_skipped, bypass_no_rows));
   endtask
 
+  // STATS_OFF: cameras 1 and 3 at the full rate with their block records suppressed, camera 3 also bypassed and
+  // camera 2 bypassed alone
+  task automatic stats_off_workload();
+    int meshes[4] = '{MESH_SMOOTH, MESH_ROUGH, MESH_SMOOTH, MESH_RANDOM};
+    int rows[4] = '{96, 0, 96, 0};
+    case_record_t expected[$];
+    int first_prediction = predicted_records.size();
+    int first_arrival = arrivals.size();
+    longint suppressed = model.rows_suppressed;
+    longint best_before = best_records_received;
+    real pixels_per_cycle;
+
+    stimulus.plan_control = '{32'h0, 32'h2, 32'h1, 32'h3};
+    stream_frames(meshes, pixels_per_cycle);
+    settle_records(100);
+    if (latency_max != LATENCY)
+      report_error($sformatf("latency %0d cycles with STATS_OFF on cameras 1 and 3, not %0d", latency_max, LATENCY));
+
+    case_predictions(first_prediction, expected);
+    void'(check_case("workload with STATS_OFF on cameras 1 and 3", expected, first_arrival));
+    for (int camera = 0; camera < 4; camera++)
+      if (blocks_arrived(first_arrival, camera) != rows[camera])
+        report_error($sformatf("%0d block records of camera %0d arrived in the STATS_OFF workload, not %0d",
+                               blocks_arrived(first_arrival, camera), camera, rows[camera]));
+    if (best_records_received - best_before != 4 || model.rows_suppressed - suppressed != 6)
+      report_error($sformatf("STATS_OFF workload: %0d best-candidate records and %0d rows suppressed, expected 4 and 6",
+                             best_records_received - best_before, model.rows_suppressed - suppressed));
+    $display("STATS_OFF workload: %0.3f pixels per cycle, latency %0d cycles", pixels_per_cycle, latency_max);
+  endtask
+
+  // back-to-back frames of camera 0 with one-line block rows and STATS_OFF set or cleared between them, so that
+  // each frame's last row streams out after the next frame has started with the other setting
+  task automatic stats_off_back_to_back();
+    case_record_t expected[$];
+    int first_prediction;
+    int first_arrival;
+    longint suppressed = model.rows_suppressed;
+
+    stimulus.plan_control[0] = 32'h0;
+    configure(0, 32, 1, 1024, 3);
+    wait_source_idle();
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+
+    // frame 1 sent, with the write for frame 2 inside its last line
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(0, 512, 1'b0, 1'b0, PIXELS_SCENE, 1);
+    stimulus.push_line_part(0, 512, 0, 300, 1'b0, 1'b1, PIXELS_SCENE, 2);
+    write_control(0, stimulus.control_word(1'b1, 1'b0));
+    stimulus.push_line_part(0, 512, 300, 212, 1'b0, 1'b1, PIXELS_SCENE, 2);
+
+    // frame 2 suppressed, cleared between its lines for frame 3
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(0, stimulus.control_word(1'b0, 1'b0));
+    stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    stimulus.push_line(0, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(0, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+
+    // one-line frames: suppressed and bypassed, then sent
+    write_control(0, stimulus.control_word(1'b1, 1'b1));
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    write_control(0, stimulus.control_word(1'b0, 1'b0));
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    settle_records(100);
+
+    case_predictions(first_prediction, expected);
+    void'(check_case("back-to-back frames of camera 0 with STATS_OFF changed", expected, first_arrival));
+    if (blocks_arrived(first_arrival, 0) != 192 || model.rows_suppressed - suppressed != 3)
+      report_error($sformatf("back-to-back frames: %0d block records arrived and %0d rows suppressed, expected 192 and 3",
+                             blocks_arrived(first_arrival, 0), model.rows_suppressed - suppressed));
+  endtask
+
+  // a packet end in the given cycle, counted from the start of frame of the camera's frame
+  function automatic bit packet_end_at(int camera, int frame, int offset);
+    longint start = start_accepted[frame_key(record_epoch, camera, frame)];
+    foreach (packet_ends[index])
+      if (packet_ends[index] == start + offset)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // CONTROL writes of camera 2 whose data beat comes in the cycle right before a start of frame, right behind it,
+  // and inside the frame's first line
+  task automatic stats_off_around_start();
+    case_record_t expected[$];
+    int first_prediction;
+    int first_arrival;
+    int frame;
+    longint suppressed = model.rows_suppressed;
+
+    stimulus.plan_control[2] = 32'h0;
+    configure(2, 32, 1, 1024, 2);
+    wait_source_idle();
+    frame = frames_started[2] & 16'hFFFF;
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+    packet_ends.delete();
+
+    // frame 1 takes the write right ahead of its first beat, and the one behind that beat is for frame 2
+    write_control(2, stimulus.control_word(1'b1, 1'b0));
+    stimulus.push_line_part(2, 512, 0, 1, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(2, stimulus.control_word(1'b0, 1'b0));
+    stimulus.push_line_part(2, 512, 1, 511, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+
+    // frame 2 keeps that setting: a packet's header goes ahead of its first beat and the data word right behind
+    // it, and a write inside the first line also waits for frame 3
+    stimulus.push_beat({20'd0, 8'd4, 4'd1}, 5'b10110, 1'b0);
+    stimulus.push_line_part(2, 512, 0, 1, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_beat(stimulus.control_word(1'b1, 1'b0), 5'b10010, 1'b1);
+    stimulus.push_line_part(2, 512, 1, 199, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    write_control(2, stimulus.control_word(1'b1, 1'b1));
+    stimulus.push_line_part(2, 512, 200, 312, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+
+    // frame 3 suppressed and bypassed, and frame 4 cleared by a write right ahead of it
+    stimulus.push_line(2, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    write_control(2, stimulus.control_word(1'b0, 1'b0));
+    stimulus.push_line(2, 512, 1'b1, 1'b0, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 512, 1'b0, 1'b1, PIXELS_SCENE, 1);
+    settle_records(100);
+
+    if (!packet_end_at(2, frame, -1) || !packet_end_at(2, frame, 2) || !packet_end_at(2, frame + 1, 1)
+        || !packet_end_at(2, frame + 3, -1))
+      report_error("the CONTROL writes of camera 2 did not come right before and right behind its starts of frame");
+    case_predictions(first_prediction, expected);
+    void'(check_case("CONTROL writes of camera 2 around its starts of frame", expected, first_arrival));
+    if (blocks_arrived(first_arrival, 2) != 128 || model.rows_suppressed - suppressed != 4)
+      report_error($sformatf("writes around a start of frame: %0d block records arrived and %0d rows suppressed, expected 128 and 4",
+                             blocks_arrived(first_arrival, 2), model.rows_suppressed - suppressed));
+  endtask
+
+  // four cameras with mixed settings. A row streams out while a camera with the other setting sends short lines in
+  // its frame, which must not move the row's records, and rows of 64-beat lines end while another camera's row
+  // streams out. Such a row is lost and unscored, and counted as 32 dropped records only if its own frame has
+  // STATS_OFF clear.
+  task automatic stats_off_cameras();
+    case_record_t expected[$];
+    int first_prediction;
+    int first_arrival;
+    int lost;
+
+    // short lines of cameras 1 and 2, whose rows do not end, under the rows of cameras 0 and 3
+    stimulus.plan_control = '{32'h0, 32'h2, 32'h1, 32'h3};
+    for (int camera = 0; camera < 4; camera++)
+      configure(camera, 32, (camera == 1 || camera == 2) ? 128 : 1, 1024, 1);
+    wait_source_idle();
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    for (int line = 0; line < 12; line++)
+      stimulus.push_line(1, 16, line == 0, line == 11, PIXELS_SCENE, line, 4);
+    stimulus.push_line(3, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    for (int line = 0; line < 12; line++)
+      stimulus.push_line(2, 16, line == 0, line == 11, PIXELS_SCENE, line, 4);
+    settle_records(100);
+    case_predictions(first_prediction, expected);
+    void'(check_case("rows of cameras 0 and 3 under short lines of cameras 1 and 2", expected, first_arrival));
+    if (blocks_arrived(first_arrival, 0) != 32 || blocks_arrived(first_arrival, 3) != 0)
+      report_error($sformatf("%0d block records of camera 0 and %0d of camera 3 arrived, expected 32 and none",
+                             blocks_arrived(first_arrival, 0), blocks_arrived(first_arrival, 3)));
+
+    // camera 2's row is lost behind camera 1's suppressed row, and camera 3's behind camera 0's
+    for (int camera = 0; camera < 4; camera++)
+      configure(camera, 32, 1, 1024, 1);
+    wait_source_idle();
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+    stimulus.push_line(1, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    stimulus.push_line(2, 64, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    stimulus.push_line(3, 64, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    settle_records(100);
+    case_predictions(first_prediction, expected);
+    foreach (expected[index])
+      if (expected[index].record.camera == 2'd2 && expected[index].record.kind == KIND_BLOCK)
+        expected[index].lost = 1'b1;
+      else if (expected[index].record.camera >= 2'd2)
+        expected[index].record = without_rows(expected[index].record);
+    lost = check_case("rows lost behind another camera's row", expected, first_arrival);
+    if (lost != 32)
+      report_error($sformatf("%0d records were lost behind the rows of cameras 0 and 1, expected 32 of camera 2", lost));
+  endtask
+
+  // a suppressed row and a sent one stream out against a full FIFO, or under noc_rst_n, and the record sent next
+  // counts only the sent row's losses
+  task automatic stats_off_drops(bit noc_reset);
+    case_record_t expected[$];
+    int first_prediction;
+    int first_arrival;
+    int index;
+    int lost;
+    string name = noc_reset ? "rows under noc_rst_n" : "rows against a full FIFO";
+
+    stimulus.plan_control = '{32'h0, 32'h2, 32'h0, 32'h0};
+    configure(0, 32, 1, 1024, 1);
+    configure(1, 32, 1, 1024, 1);
+    configure(3, 32, random_range(2, 128), 1024, 1);
+    wait_pixels_out();
+    drain_records(1000);
+    wait_pix(200);
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+
+    // camera 0's row is sent, and camera 1's suppressed, while the NoC side takes nothing
+    if (noc_reset) begin
+      settle_between_edges();
+      noc_rst_n = 1'b0;
+      noc_resets++;
+      wait_pix(30);
+    end else begin
+      set_stat_ready(0);
+    end
+    stimulus.push_line(0, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    stimulus.push_line(1, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    wait_pixels_out();
+    wait_pix(1500);
+    settle_between_edges();
+    noc_rst_n = 1'b1;
+    set_stat_ready(100);
+    drain_records(1000);
+    wait_pix(200);
+
+    // a frame of camera 3 with no row, whose record counts the losses
+    stimulus.push_short_frame(3, 40);
+    settle_records(100, 1'b0);
+
+    case_predictions(first_prediction, expected);
+    index = case_best(expected, 3, (frames_started[3] - 1) & 16'hFFFF);
+    foreach (expected[entry])
+      if (entry != index) begin
+        expected[entry].lost = noc_reset;
+        expected[entry].may_lose = 1'b1;
+      end
+    lost = check_case(name, expected, first_arrival);
+    if (index < 0 || best_count[3] == 0 || last_best[3].data[155:140] != expected[index].record.data[155:140]
+        || int'(last_best[3].data[139:132]) != lost || lost < (noc_reset ? 34 : 20))
+      report_error($sformatf("%s: the next record sent is not camera 3's with %0d dropped: %s", name, lost,
+                             best_count[3] == 0 ? "no record" : record_text(last_best[3])));
+  endtask
+
+  // pix_rst_n with STATS_OFF in the shadow copy of the camera, and a frame of that camera whose first beat, or the
+  // header of a GRID packet ahead of it, waits on the bus and is taken in the first cycle of s_pix_tready. Both
+  // copies are clear after the reset, so its row is sent.
+  task automatic stats_off_reset(int camera, bit header);
+    case_record_t expected[$];
+    logic [31:0] words[$];
+    int first_prediction;
+    int first_arrival;
+    longint pix_start;
+    longint noc_start;
+
+    write_control(camera, stimulus.control_word(1'b1, 1'b0));
+    wait_source_idle();
+    forget_old_records();
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+
+    settle_between_edges();
+    pix_rst_n = 1'b0;
+    while (s_pix_tready === 1'b1)
+      @(posedge pix_clk);
+    if (header) begin
+      words.push_back(32'h0000_0120);
+      stimulus.push_registers(camera, 3, words);
+      stimulus.push_line(camera, 512, 1'b1, 1'b1, PIXELS_SCENE, 0);
+    end else begin
+      // the reset grid is 90 lines high, so 90 lines of 4 beats end the first row
+      for (int line = 0; line < 90; line++)
+        stimulus.push_line(camera, 4, line == 0, line == 89, PIXELS_SCENE, line);
+    end
+
+    pix_start = pix_cycle;
+    noc_start = noc_cycle;
+    while (pix_cycle - pix_start < 16 || noc_cycle - noc_start < 16)
+      @(posedge pix_clk or posedge noc_clk);
+    settle_between_edges();
+    pix_rst_n = 1'b1;
+    wait_accepted(accepted_beats + 1);
+    if (first_beat_cycle != ready_rise_cycle)
+      report_error($sformatf("the beat waiting through pix_rst_n was taken in cycle %0d, but s_pix_tready rose in cycle %0d",
+                             first_beat_cycle, ready_rise_cycle));
+    settle_records(200, 1'b0);
+
+    case_predictions(first_prediction, expected);
+    void'(check_case($sformatf("camera %0d's first frame after pix_rst_n with STATS_OFF written ahead of it", camera),
+                     expected, first_arrival));
+    if (blocks_arrived(first_arrival, camera) != 32)
+      report_error($sformatf("%0d block records of camera %0d's first frame after pix_rst_n arrived, not 32",
+                             blocks_arrived(first_arrival, camera), camera));
+  endtask
+
+  task automatic run_stats_off();
+    int lines[4] = '{3, 3, 3, 3};
+    int beats[4] = '{512, 512, 512, 512};
+    int pattern[4] = '{PIXELS_SCENE, PIXELS_RANDOM, PIXELS_SCENE, PIXELS_SCENE};
+    longint target;
+
+    stats_off_workload();
+    stats_off_back_to_back();
+    stats_off_around_start();
+    stats_off_cameras();
+    stats_off_drops(1'b0);
+    stats_off_drops(1'b1);
+
+    // pix_rst_n inside a line with STATS_OFF set on three cameras
+    stimulus.plan_control = '{32'h2, 32'h3, 32'h0, 32'h2};
+    for (int camera = 0; camera < 4; camera++)
+      configure(camera, 32, 1, 1024, 3);
+    wait_source_idle();
+    target = accepted_beats + 5 * 512 + random_range(10, 500);
+    stimulus.push_frames(lines, beats, pattern);
+    wait_accepted(target);
+    pulse_resets(1'b1, 1'b0, random_range(16, 30));
+    wait_pixels_out();
+    stats_off_reset(0, 1'b0);
+    stats_off_reset(3, 1'b1);
+    stimulus.plan_control = '{32'h0, 32'h0, 32'h0, 32'h0};
+  endtask
+
   // one register of a camera rewritten for its next frame, with shifts that stay inside the loaded mesh rows
   function automatic void push_change(int camera);
     logic [31:0] words[$];
@@ -1986,7 +2321,7 @@
     case (random_range(0, 4))
       0: begin
         address = 4;
-        words.push_back(random_word());
+        words.push_back(stimulus.control_word(chance(50), chance(50)));
       end
       1: begin
         address = 0;
@@ -2025,9 +2360,9 @@
     drain_records(1000);
     wait_pix(cycles);
     model.search_idle();
-    if (count_drops && drops_reported != lost_required + lost_optional)
+    if (count_drops && drops_reported - lost_required - lost_optional != drop_balance)
       report_error($sformatf("%0d records were lost, but the dropped fields add up to %0d",
-                             lost_required + lost_optional, drops_reported));
+                             lost_required + lost_optional + drop_balance, drops_reported));
   endtask
 
   // the last frame of a burst is the only one reported, and its record counts the others as dropped
@@ -2071,7 +2406,7 @@
       words.push_back({14'd0, 2'(random_word()), 8'(random_range(2, 128)), 8'd32});
       stimulus.push_registers(0, 3, words);
       words.delete();
-      words.push_back({31'(random_word()), !stimulus.plan_control[0][0]});
+      words.push_back(stimulus.control_word(chance(50), !stimulus.plan_control[0][0]));
       stimulus.push_registers(0, 4, words);
       stimulus.push_short_frame(0, 40, first);
     end else begin
@@ -2196,18 +2531,21 @@
 
     row_before_load(0);
 
+    alternating_stats_off(1, 8, 400);
+    alternating_stats_off(0, 9, 1);
+
     short_frames_reset();
     record_held_through_reset(random_range(0, 3));
   endtask
 
-  // a new CONTROL bit and lane-0 candidate, so a record that carries another frame's settings shows
+  // a new lane-0 candidate and CONTROL word, BYPASS flipped, so a record with another frame's settings shows
   function automatic void push_record_settings(int camera);
     logic [31:0] words[$];
     words.push_back({10'(random_word()), 22'(random_range(0, 'h30000))});
     words.push_back({10'(random_word()), 22'(random_range(0, 'h40000))});
     words.push_back({16'(random_range(1, 'h2000)), 16'(random_range(1, 'h2000))});
     stimulus.push_registers(camera, 'h10, words);
-    stimulus.plan_control[camera] = {31'(random_word()), !stimulus.plan_control[camera][0]};
+    stimulus.plan_control[camera] = stimulus.control_word(chance(50), !stimulus.plan_control[camera][0]);
     words.delete();
     words.push_back(stimulus.plan_control[camera]);
     stimulus.push_registers(camera, 4, words);
@@ -2378,19 +2716,20 @@
   endtask
 
   // the model's records of this epoch from first on, for a case to compare whole
-  function automatic void case_predictions(int first, output expected_record_t expected[$]);
-    expected_record_t entry;
+  function automatic void case_predictions(int first, output case_record_t expected[$]);
+    case_record_t entry;
     expected.delete();
     for (int index = first; index < predicted_records.size(); index++)
       if (predicted_records[index].epoch == record_epoch) begin
-        entry = predicted_records[index];
-        entry.optional = 1'b0;
-        entry.forbidden = 1'b0;
+        entry.record = predicted_records[index].record;
+        entry.lost = 1'b0;
+        entry.may_lose = 1'b0;
+        entry.keys_only = 1'b0;
         expected.push_back(entry);
       end
   endfunction
 
-  function automatic int case_best(expected_record_t expected[$], int camera, int frame);
+  function automatic int case_best(case_record_t expected[$], int camera, int frame);
     foreach (expected[index])
       if (expected[index].record.kind == KIND_BEST && expected[index].record.camera == camera
           && expected[index].record.data[155:140] == 16'(frame))
@@ -2398,9 +2737,44 @@
     return -1;
   endfunction
 
-  // every record that arrived from first_arrival on is the expected record of its key, whole, every expected
-  // record not marked forbidden arrived, and the dropped fields of the arrivals count the forbidden ones
-  function automatic void check_case(string name, expected_record_t expected[$], int first_arrival);
+  // best-candidate records of the camera by the spacing of each frame's start from the next one, for a case that
+  // leaves the search no earlier record of the camera
+  function automatic void case_outcomes(ref case_record_t expected[$], input int camera);
+    int frame;
+    longint spacing;
+
+    foreach (expected[index])
+      if (expected[index].record.kind == KIND_BEST && expected[index].record.camera == camera) begin
+        frame = int'(expected[index].record.data[155:140]);
+        if (!start_accepted.exists(frame_key(record_epoch, camera, frame + 1)))
+          continue;
+        spacing = start_accepted[frame_key(record_epoch, camera, frame + 1)]
+                  - start_accepted[frame_key(record_epoch, camera, frame)];
+        if (spacing <= portia_model_pkg::LOAD_LOST_CYCLES)
+          expected[index].lost = 1'b1;
+        else if (spacing < portia_model_pkg::LOAD_SAFE_CYCLES)
+          expected[index].may_lose = 1'b1;
+      end
+  endfunction
+
+  // the model's record of a frame whose only row went unscored: lane 0 with its candidate, score 0, rows 0 and
+  // row_skipped
+  function automatic portia_model_pkg::record_t without_rows(portia_model_pkg::record_t record);
+    logic [767:0] candidates = frame_candidates[frame_key(record_epoch, int'(record.camera), int'(record.data[155:140]))];
+    record.data[2:0] = '0;
+    record.data[4] = 1'b1;
+    record.data[9:5] = '0;
+    record.data[55:16] = '0;
+    record.data[77:56] = candidates[21:0];
+    record.data[99:78] = candidates[53:32];
+    record.data[131:100] = candidates[95:64];
+    return record;
+  endfunction
+
+  // every record that arrived from first_arrival on is the expected record of its key, whole unless keys_only,
+  // every expected record arrived unless lost or may_lose, and the dropped fields of the arrivals count the lost
+  // and missing ones; returns that count
+  function automatic int check_case(string name, case_record_t expected[$], int first_arrival);
     bit arrived[int];
     int match;
     int dropped = 0;
@@ -2412,7 +2786,7 @@
         if (same_key(expected[entry].record, arrivals[index].record))
           match = entry;
       dropped += record_dropped(arrivals[index].record);
-      if (match < 0 || expected[match].forbidden || arrived.exists(match)) begin
+      if (match < 0 || expected[match].lost || arrived.exists(match)) begin
         report_error($sformatf("%s: record that the case does not expect: %s", name,
                                record_text(arrivals[index].record)));
         continue;
@@ -2420,27 +2794,47 @@
       arrived[match] = 1'b1;
       if (arrivals[index].record.kind == KIND_BEST)
         $display("%s: %s", name, record_text(arrivals[index].record));
-      if (without_dropped(arrivals[index].record) !== without_dropped(expected[match].record))
+      if (!expected[match].keys_only
+          && without_dropped(arrivals[index].record) !== without_dropped(expected[match].record))
         report_error($sformatf("%s: record differs\n  got      %s\n  expected %s", name,
                                record_text(arrivals[index].record), record_text(expected[match].record)));
     end
 
     foreach (expected[entry])
-      if (expected[entry].forbidden)
+      if (expected[entry].lost || (expected[entry].may_lose && !arrived.exists(entry)))
         lost++;
       else if (!arrived.exists(entry))
         report_error($sformatf("%s: no record arrived for %s", name, record_text(expected[entry].record)));
     if (dropped != lost)
       report_error($sformatf("%s: the dropped fields add up to %0d, but %0d records of the case were lost",
                              name, dropped, lost));
-    $display("%s: %0d records compared whole, %0d lost and counted", name, arrived.size(), lost);
+    $display("%s: %0d records compared, %0d lost and counted", name, arrived.size(), lost);
+
+    // the scoreboard takes the case's losses now, so that later waits do not look for them
+    foreach (expected[entry])
+      if (!arrived.exists(entry))
+        for (int index = expected_records.size() - 1; index >= 0; index--)
+          if (expected_records[index].epoch == record_epoch
+              && same_key(expected_records[index].record, expected[entry].record)) begin
+            lose_record(expected_records[index]);
+            expected_records.delete(index);
+          end
+    return lost;
+  endfunction
+
+  function automatic int blocks_arrived(int first_arrival, int camera);
+    int count = 0;
+    for (int index = first_arrival; index < arrivals.size(); index++)
+      if (arrivals[index].record.kind == KIND_BLOCK && arrivals[index].record.camera == camera)
+        count++;
+    return count;
   endfunction
 
   // a single-beat frame whose start of frame ends the camera's open frame of lines lines, gap cycles after its
   // last beat and behind a new GRID, lane-0 candidate and CONTROL word. Both frames keep their records, unless
   // the open frame started 16 cycles or less before, when its record is lost and counted.
   task automatic short_frame_ends_open(int camera, int lines, int beats, int height, int gap);
-    expected_record_t expected[$];
+    case_record_t expected[$];
     logic [31:0] words[$];
     int open_frame;
     int first_prediction;
@@ -2480,22 +2874,22 @@
               - start_accepted[frame_key(record_epoch, camera, open_frame)];
     if (spacing > portia_model_pkg::LOAD_LOST_CYCLES && spacing < portia_model_pkg::LOAD_SAFE_CYCLES)
       report_error($sformatf("%s: the starts came %0d cycles apart, where the record may go either way", name, spacing));
-    expected[open_index].forbidden = spacing <= portia_model_pkg::LOAD_LOST_CYCLES;
-    check_case(name, expected, first_arrival);
+    case_outcomes(expected, camera);
+    void'(check_case(name, expected, first_arrival));
   endtask
 
   // the first row of a camera's next frame ends while the previous frame's last row streams out and is scored, so
-  // the search has not loaded the new frame's settings. The row is lost and counted as 32 dropped records, and the
-  // frame's record shows no scored row and row_skipped.
+  // the search has not loaded the new frame's settings. The row is lost and counted as 32 dropped records (none
+  // where the new frame has STATS_OFF set), and the frame's record shows no scored row and row_skipped.
   task automatic row_before_load(int camera);
-    expected_record_t expected[$];
-    logic [767:0] candidates;
+    case_record_t expected[$];
     int frame;
     int first_prediction;
     int first_arrival;
     int index;
     string name;
 
+    stimulus.plan_control[camera][1] = 1'b0;
     configure(camera, 32, 1, 1024, 2);
     wait_source_idle();
     frame = frames_started[camera] & 16'hFFFF;
@@ -2518,16 +2912,58 @@
 
     foreach (expected[entry])
       if (expected[entry].record.kind == KIND_BLOCK && expected[entry].record.data[230:215] == 16'(frame + 1))
-        expected[entry].forbidden = 1'b1;
-    candidates = frame_candidates[frame_key(record_epoch, camera, frame + 1)];
-    expected[index].record.data[2:0] = '0;
-    expected[index].record.data[4] = 1'b1;
-    expected[index].record.data[9:5] = '0;
-    expected[index].record.data[55:16] = '0;
-    expected[index].record.data[77:56] = candidates[21:0];
-    expected[index].record.data[99:78] = candidates[53:32];
-    expected[index].record.data[131:100] = candidates[95:64];
-    check_case(name, expected, first_arrival);
+        expected[entry].lost = 1'b1;
+    expected[index].record = without_rows(expected[index].record);
+    void'(check_case(name, expected, first_arrival));
+  endtask
+
+  // single-beat frames of block height 1 with STATS_OFF alternating, each written right ahead of its frame, so that
+  // each row is sent or suppressed by its own frame's start. Spaced frames leave every row time to stream out.
+  // Back to back, rows after the first are lost behind its stream-out and counted only where sent, and the sums
+  // depend on timing.
+  task automatic alternating_stats_off(int camera, int frames, int spacing);
+    case_record_t expected[$];
+    int first_prediction;
+    int first_arrival;
+    int first;
+    int lost;
+    longint suppressed = model.rows_suppressed;
+    string name;
+
+    configure(camera, 32, 1, 1024, 1);
+    wait_source_idle();
+    first_prediction = predicted_records.size();
+    first_arrival = arrivals.size();
+    for (int frame = 0; frame < frames; frame++) begin
+      first = stimulus.source.size();
+      write_control(camera, stimulus.control_word(frame % 2 == 0, chance(50)));
+      stimulus.push_short_frame(camera, spacing, first);
+    end
+    settle_records(400);
+
+    name = $sformatf("%0d single-beat frames of camera %0d with STATS_OFF alternating, %0d cycles apart", frames,
+                     camera, (spacing < 3) ? 3 : spacing);
+    case_predictions(first_prediction, expected);
+    case_outcomes(expected, camera);
+
+    // the row ends on the start-of-frame beat, before the search has loaded the frame's settings, so it is never
+    // scored
+    foreach (expected[index])
+      if (expected[index].record.kind == KIND_BEST)
+        expected[index].record = without_rows(expected[index].record);
+    if (spacing < 400)
+      foreach (expected[index]) begin
+        expected[index].keys_only = 1'b1;
+        if (expected[index].record.kind == KIND_BLOCK)
+          expected[index].may_lose = 1'b1;
+      end
+    lost = check_case(name, expected, first_arrival);
+    if (model.rows_suppressed - suppressed != (frames + 1) / 2)
+      report_error($sformatf("%s: the model suppressed %0d rows, not %0d", name, model.rows_suppressed - suppressed,
+                             (frames + 1) / 2));
+    if (spacing >= 400 && (lost != 0 || blocks_arrived(first_arrival, camera) != 32 * (frames / 2)))
+      report_error($sformatf("%s: %0d block records arrived and %0d records were lost, expected %0d and none", name,
+                             blocks_arrived(first_arrival, camera), lost, 32 * (frames / 2)));
   endtask
 
   // pix_rst_n with a single-beat frame of the camera waiting on the bus, taken in the first cycle of s_pix_tready,
@@ -2686,8 +3122,38 @@
   endfunction
 
   // run selection
+  task automatic run_test(string test_name, int unsigned seed, int seeds);
+    case (test_name)
+      "workload": run_workload();
+      "node_boundary": run_node_boundary();
+      "search_contention": run_search_contention();
+      "blanking_drain": run_blanking_drain();
+      "reset_alone": run_reset_alone();
+      "config_mid_frame": run_config_mid_frame();
+      "extreme_values": run_extreme_values();
+      "reset_minimum": run_reset_minimum();
+      "backpressure": run_backpressure();
+      "mixed_random":
+        for (int index = 0; index < seeds; index++) begin
+          // each seed's traffic is drawn as in a run of its own
+          if (index > 0) begin
+            wait_pixels_out();
+            drain_records();
+            start_random(seed + index, test_name);
+            void'(random_range(0, 6));
+          end
+          run_mixed_random();
+        end
+      "bypass": run_bypass();
+      "stats_off": run_stats_off();
+      "short_frames": run_short_frames();
+      default: report_error($sformatf("no run named %s", test_name));
+    endcase
+  endtask
+
   initial begin
     string test_name;
+    string next_name;
     int unsigned seed;
     int seeds;
     real watchdog_us;
@@ -2715,31 +3181,19 @@
     idle_noise = test_name != "workload";
 
     start_run();
-    case (test_name)
-      "workload": run_workload();
-      "node_boundary": run_node_boundary();
-      "search_contention": run_search_contention();
-      "blanking_drain": run_blanking_drain();
-      "reset_alone": run_reset_alone();
-      "config_mid_frame": run_config_mid_frame();
-      "extreme_values": run_extreme_values();
-      "reset_minimum": run_reset_minimum();
-      "backpressure": run_backpressure();
-      "mixed_random":
-        for (int index = 0; index < seeds; index++) begin
-          // each seed's traffic is drawn as in a run of its own
-          if (index > 0) begin
-            wait_pixels_out();
-            drain_records();
-            start_random(seed + index, test_name);
-            void'(random_range(0, 6));
-          end
-          run_mixed_random();
-        end
-      "bypass": run_bypass();
-      "short_frames": run_short_frames();
-      default: report_error($sformatf("no run named %s", test_name));
-    endcase
+    run_test(test_name, seed, seeds);
+
+    // a second test in the same simulation keeps the run list within its limit
+    if ($value$plusargs("then=%s", next_name)) begin
+      wait_pixels_out();
+      account_records();
+
+      // records lost around the first test's resets are not counted, and the second test counts from here
+      drop_balance = drops_reported - lost_required - lost_optional;
+      start_random(seed, next_name);
+      run_test(next_name, seed, seeds);
+      test_name = {test_name, " then ", next_name};
+    end
     finish_run();
 
     $display("FIGURE cycles %0d", pix_cycle);
