--- a/tests/model_selftest.sv
+++ b/tests/model_selftest.sv
@@ -451,7 +451,7 @@
     for (int row = 0; row < MESH_ROWS; row++)
       for (int column = 0; column < MESH_COLUMNS; column++)
         model.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096));
-    send_registers(model, 0, REG_SHIFT_U, '{32'h0, 32'h0, 32'h0000_0800, 32'h0000_0120, 32'h8000_0003});
+    send_registers(model, 0, REG_SHIFT_U, '{32'h0, 32'h0, 32'h0000_0800, 32'h0000_0120, 32'h8000_0005});
     send_registers(model, 0, REG_CANDIDATE, '{32'h0, 32'h0, 32'h0000_0800, 32'h0,
                                               32'h0000_8000, 32'h0, 32'h0000_0800});
     check("bypass written", model.shadow[0][REG_CONTROL], 1);
@@ -467,7 +467,7 @@
     check_best(model, "bypass best", 0, 0, 1, 5193, 1, 0, 32'h8000, 0, 32'h0000_0800, 1);
 
     // corrected again, with the camera's own mesh as the reference
-    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFE});
+    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFC});
     check("bypass cleared", model.shadow[0][REG_CONTROL], 0);
     check("bypass kept until start", model.active[0][REG_CONTROL], 1);
     send_flat_line(model, 0, 512, 1, 1, 2000, 1000);
@@ -543,6 +543,89 @@
     check_empty(model, "short frames");
   endtask
 
+  // STATS_OFF, against a reference model that takes the same stream with the bit clear: a row of a frame that
+  // started with the bit set leaves no record, and everything else is as in the reference
+  task automatic test_stats_off();
+    portia_model model = new(2);
+    portia_model reference = new(2);
+    record_t record;
+
+    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFE});
+    check("stats_off written", model.shadow[0][REG_CONTROL], 2);
+    send_registers(model, 0, REG_CONTROL, '{32'h0000_0007});
+    check("both control bits written", model.shadow[0][REG_CONTROL], 3);
+    send_flat_line(model, 0, 1, 1, 1, 5, 6);
+    check("stats_off active", model.active[0][REG_CONTROL], 3);
+    model.pix_reset();
+    check("stats_off shadow reset", model.shadow[0][REG_CONTROL], 0);
+    check("stats_off active reset", model.active[0][REG_CONTROL], 0);
+    model.pix_out.delete();
+    model.records.delete();
+
+    for (int row = 0; row < MESH_ROWS; row++)
+      for (int column = 0; column < MESH_COLUMNS; column++) begin
+        model.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096 + 64 * row));
+        reference.set_mesh_node(0, row, column, node(4096 + 256 * column, 4096, 4096, 4096 + 64 * row));
+      end
+    send_registers(model, 0, REG_GRID, '{32'h0000_0120});
+    send_registers(reference, 0, REG_GRID, '{32'h0000_0120});
+
+    // frame 0 suppressed in both rows, the second ended after a write that clears the bit for frame 1
+    send_registers(model, 0, REG_CONTROL, '{32'h0000_0002});
+    send_flat_line(model, 0, 512, 1, 0, 2000, 1000);
+    send_flat_line(reference, 0, 512, 1, 0, 2000, 1000);
+    check("suppressed row records", model.records.size(), 0);
+    check("rows suppressed", model.rows_suppressed, 1);
+    send_registers(model, 0, REG_CONTROL, '{32'h0000_0000});
+    send_flat_line(model, 0, 512, 0, 1, 3000, 1500);
+    send_flat_line(reference, 0, 512, 0, 1, 3000, 1500);
+    check("suppressed frame records", model.records.size(), 1);
+    check("rows suppressed in frame 0", model.rows_suppressed, 2);
+    check("reference records", reference.records.size(), 65);
+    repeat (64)
+      void'(reference.records.pop_front());
+    record = next_record(model, "suppressed frame best", 0, RECORD_BEST);
+    check("suppressed frame best as the reference's", portia_model::same_record(record, reference.records.pop_front()), 1);
+    check_field("suppressed frame rows", record, BEST_ROWS_LSB, BEST_ROWS_WIDTH, 2);
+    for (int index = 0; index < 1024; index++)
+      check("suppressed frame pixels", model.pix_out[index] === reference.pix_out[index], 1);
+    model.pix_out.delete();
+    reference.pix_out.delete();
+
+    // frame 1 sent, with a write behind its first beat that waits for frame 2
+    model.beat(pixels(2000, 1000), pixel_user(0, 1, 0), 0);
+    send_registers(model, 0, REG_CONTROL, '{32'h0000_0003});
+    for (int index = 1; index < 512; index++)
+      model.beat(pixels(2000, 1000), pixel_user(0, 0, index == 511), index == 511);
+    send_flat_line(reference, 0, 512, 1, 1, 2000, 1000);
+    check("sent frame records", model.records.size(), 33);
+    for (int index = 0; index < 33; index++)
+      check($sformatf("sent frame record %0d as the reference's", index),
+            portia_model::same_record(model.records.pop_front(), reference.records.pop_front()), 1);
+
+    // frame 2 of one single beat, bypassed and suppressed, its row ended by the line that starts and ends it
+    send_registers(reference, 0, REG_CONTROL, '{32'h0000_0001});
+    model.pix_out.delete();
+    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1);
+    reference.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1);
+    check_beat(model, "bypassed single beat", 1000, 3000, 4'b1100, 1);
+    check("single-beat frame records", model.records.size(), 1);
+    check("reference single-beat frame records", reference.records.size(), 33);
+    repeat (32)
+      void'(reference.records.pop_front());
+    record = next_record(model, "single-beat frame best", 0, RECORD_BEST);
+    check("single-beat frame best as the reference's", portia_model::same_record(record, reference.records.pop_front()), 1);
+    check_field("single-beat frame bypass", record, BEST_BYPASS_LSB, BEST_BYPASS_WIDTH, 1);
+    check_field("single-beat frame frame", record, BEST_FRAME_LSB, BEST_FRAME_WIDTH, 2);
+
+    // and cleared again for frame 3
+    send_registers(model, 0, REG_CONTROL, '{32'hFFFF_FFFD});
+    model.beat(pixels(1000, 3000), pixel_user(0, 1, 1), 1);
+    check("single-beat frame sent", model.records.size(), 33);
+    check("rows suppressed at the end", model.rows_suppressed, 3);
+    check_block(model, "single-beat frame column 0", 0, 0, 0, 3, 1000, 3000, 0, 2730, 0, 909, 0);
+  endtask
+
   initial begin
     test_arithmetic();
     test_records();
@@ -553,6 +636,7 @@
     test_control();
     test_bypass();
     test_short_frames();
+    test_stats_off();
 
     if (failures != 0)
       $fatal(1, "model self-test: %0d of %0d checks failed", failures, checks);
