--- a/tests/model_selftest.sv
+++ b/tests/model_selftest.sv
@@ -115,7 +115,7 @@
 
   function automatic void check_best(portia_model model, string name, int camera, int frame, int lane,
                                      longint score, int rows, bit mesh_written,
-                                     longint shift_u, longint shift_v, longint scale);
+                                     longint shift_u, longint shift_v, longint scale, bit bypass = 1'b0);
     record_t record = next_record(model, name, camera, RECORD_BEST);
     check_field({name, " lane"}, record, BEST_LANE_LSB, BEST_LANE_WIDTH, lane);
     check_field({name, " mesh_written"}, record, BEST_MESH_WRITTEN_LSB, BEST_MESH_WRITTEN_WIDTH, mesh_written);
@@ -127,7 +127,8 @@
     check_field({name, " scale"}, record, BEST_SCALE_LSB, BEST_SCALE_WIDTH, scale);
     check_field({name, " dropped"}, record, BEST_DROPPED_LSB, BEST_DROPPED_WIDTH, 0);
     check_field({name, " frame"}, record, BEST_FRAME_LSB, BEST_FRAME_WIDTH, frame);
-    check(name, record.data[15:10] == '0, 1);
+    check_field({name, " bypass"}, record, BEST_BYPASS_LSB, BEST_BYPASS_WIDTH, bypass);
+    check(name, record.data[15:11] == '0, 1);
     check(name, record.data[255:156] == '0, 1);
   endfunction
 
@@ -363,7 +364,8 @@
     send_registers(model, 1, REG_SCALE, '{32'hFFFF_1234, 32'h0003_0021, 32'h1, 32'h2, 32'h3});
     check("scale limit", model.shadow[1][REG_SCALE], 32'h2000_1234);
     check("grid limit low", model.shadow[1][REG_GRID], 32'h0003_0120);
-    check("no register at 4", model.shadow[1][4], 0);
+    check("control at 4", model.shadow[1][REG_CONTROL], 1);
+    check("no register at 5", model.shadow[1][5], 0);
     send_registers(model, 1, REG_GRID, '{32'hFFFC_80FF});
     check("grid limit high", model.shadow[1][REG_GRID], 32'h0000_8080);
     send_registers(model, 1, REG_CANDIDATE + 3, '{32'h7, 32'h0123_4567, 32'h1, 32'h2, 32'h3, 32'h4, 32'h5});
@@ -388,10 +390,10 @@
     model.beat(pixels(5, 6), pixel_user(1, 0, 0), 1);
     check("end ignored without tlast", model.records.size(), 0);
     send_flat_line(model, 1, 1, 1, 0, 5, 6);
-    check_best(model, "frame ended by start", 1, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET);
+    check_best(model, "frame ended by start", 1, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET, 1);
     check("active reloaded", model.active[1][REG_SHIFT_U], 32'h003F_FFFF);
     send_flat_line(model, 1, 1, 0, 1, 5, 6);
-    check_best(model, "second frame", 1, 1, 0, 0, 0, 0, 0, 0, SCALE_RESET);
+    check_best(model, "second frame", 1, 1, 0, 0, 0, 0, 0, 0, SCALE_RESET, 1);
 
     // mesh packets: skipped nodes, short packets and abandoned packets
     model.set_mesh_node(1, 1, 0, '0);
@@ -419,6 +421,7 @@
     model.beat(32'h0000_0099, config_user(1, 0), 1);
     check("decoder waits after reset", model.shadow[1][REG_SHIFT_V], 0);
     check("registers reset", model.shadow[1][REG_SCALE], SCALE_RESET);
+    check("control reset", model.shadow[1][REG_CONTROL], 0);
     check("mesh kept", model.mesh[1][1][0], 64'h2222_2222_2222_2222);
     send_flat_line(model, 1, 1, 1, 1, 5, 6);
     check_best(model, "frame after reset", 1, 0, 0, 0, 0, 0, 0, 0, SCALE_RESET);
@@ -426,6 +429,44 @@
     check_empty(model, "control");
   endtask
 
+  // one-line block rows over an R ramp, with unit gain as the reference and then the camera's own mesh
+  task automatic test_bypass();
+    portia_model model = new(2);
+    longint sums[7] = '{32000, 16000, 0, 262128, 0, 524224, 0};
+
+    for (int row = 0; row < MESH_ROWS; row++)
+      for (int column = 0; column < MESH_COLUMNS; column++)
+        model.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096));
+    send_registers(model, 0, REG_SHIFT_U, '{32'h0, 32'h0, 32'h0000_0800, 32'h0000_0120, 32'h8000_0003});
+    send_registers(model, 0, REG_CANDIDATE, '{32'h0, 32'h0, 32'h0000_0800, 32'h0,
+                                              32'h0000_8000, 32'h0, 32'h0000_0800});
+    check("bypass written", model.shadow[0][REG_CONTROL], 1);
+
+    send_flat_line(model, 0, 512, 1, 1, 2000, 1000);
+    check_beat(model, "bypass beat 0", 2000, 1000, 4'b0100, 0);
+    repeat (510)
+      void'(model.pix_out.pop_front());
+    check_beat(model, "bypass beat 511", 2000, 1000, 4'b1000, 1);
+    for (int column = 0; column < 32; column++)
+      check_block(model, $sformatf("bypass column %0d", column), 0, 0, column, 0,
+                  sums[0], sums[1], sums[2], sums[3], sums[4], sums[5], sums[6]);
+    check_best(model, "bypass best", 0, 0, 1, 5193, 1, 0, 32'h8000, 0, 32'h0000_0800, 1);
+
+    // corrected again, with the camera's own mesh as the reference
+    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFE});
+    check("bypass cleared", model.shadow[0][REG_CONTROL], 0);
+    check("bypass kept until start", model.active[0][REG_CONTROL], 1);
+    send_flat_line(model, 0, 512, 1, 1, 2000, 1000);
+    repeat (8)
+      void'(model.pix_out.pop_front());
+    check_beat(model, "corrected beat 8", 2063, 1000, 4'b0000, 0);
+    model.pix_out.delete();
+    repeat (32)
+      void'(model.records.pop_front());
+    check_best(model, "corrected best", 0, 1, 1, 5229, 1, 0, 32'h8000, 0, 32'h0000_0800, 0);
+    check_empty(model, "bypass");
+  endtask
+
   initial begin
     test_arithmetic();
     test_records();
@@ -434,6 +475,7 @@
     test_block_row();
     test_search();
     test_control();
+    test_bypass();
 
     if (failures != 0)
       $fatal(1, "model self-test: %0d of %0d checks failed", failures, checks);
--- a/tests/mutant_search_miter.sv
+++ b/tests/mutant_search_miter.sv
@@ -21,6 +21,7 @@
   input  logic [3:0][13:0]                   active_step_u,
   input  logic [3:0][13:0]                   active_step_v,
   input  logic [3:0][16:0]                   active_grid,
+  input  logic [3:0]                         active_bypass,
   input  logic [3:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_u,
   input  logic [3:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_v,
   input  logic [3:0][SEARCH_LANES-1:0][13:0] active_candidate_step_u,
@@ -56,6 +57,7 @@
     logic [2:0]  best_lane;
     logic        best_mesh_written;
     logic        best_row_skipped;
+    logic        best_bypass;
     logic [4:0]  best_rows;
     logic [33:0] best_score;
     logic [21:0] best_shift_u;
@@ -118,6 +120,7 @@
     .best_lane           (original.best_lane),
     .best_mesh_written   (original.best_mesh_written),
     .best_row_skipped    (original.best_row_skipped),
+    .best_bypass         (original.best_bypass),
     .best_rows           (original.best_rows),
     .best_score          (original.best_score),
     .best_shift_u        (original.best_shift_u),
@@ -140,6 +143,7 @@
     .best_lane           (mutant.best_lane),
     .best_mesh_written   (mutant.best_mesh_written),
     .best_row_skipped    (mutant.best_row_skipped),
+    .best_bypass         (mutant.best_bypass),
     .best_rows           (mutant.best_rows),
     .best_score          (mutant.best_score),
     .best_shift_u        (mutant.best_shift_u),
--- a/tests/cases/mutant_110_changes_output.json
+++ b/tests/cases/mutant_110_changes_output.json
@@ -1,6 +1,6 @@
 {
   "mutant": "110 of the draw with seed 2",
-  "change": "rtl/portia_search.sv:565: u_search.select_final inverted as the condition of 'if (select_final) begin', in the logic of u_search.best_row_skipped",
+  "change": "rtl/portia_search.sv:570: u_search.select_final inverted as the condition of 'if (select_final) begin', in the logic of u_search.best_row_skipped",
   "edits": [
     {
       "file": "rtl/portia_search.sv",
@@ -8,8 +8,8 @@
       "copy": "portia_search_mutant",
       "replace": [
         [
-          "      best_row_skipped <= row_skipped[select_camera];\n      best_rows <= rows[select_camera];\n      best_frame <= end_number[select_camera];\n    end\n",
-          "      best_rows <= rows[select_camera];\n      best_frame <= end_number[select_camera];\n    end\n    if (!select_final) begin\n      best_row_skipped <= row_skipped[select_camera];\n    end\n"
+          "      best_row_skipped <= row_skipped[select_camera];\n      best_bypass <= copy_bypass[select_camera];\n      best_rows <= rows[select_camera];\n      best_frame <= end_number[select_camera];\n    end\n",
+          "      best_bypass <= copy_bypass[select_camera];\n      best_rows <= rows[select_camera];\n      best_frame <= end_number[select_camera];\n    end\n    if (!select_final) begin\n      best_row_skipped <= row_skipped[select_camera];\n    end\n"
         ]
       ]
     }
