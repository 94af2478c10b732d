--- a/model/portia_model_pkg.sv
+++ b/model/portia_model_pkg.sv
@@ -48,6 +48,8 @@
   localparam int BEST_ROW_SKIPPED_WIDTH = 1;
   localparam int BEST_ROWS_LSB = 5;
   localparam int BEST_ROWS_WIDTH = 5;
+  localparam int BEST_BYPASS_LSB = 10;
+  localparam int BEST_BYPASS_WIDTH = 1;
   localparam int BEST_SCORE_LSB = 16;
   localparam int BEST_SCORE_WIDTH = 40;
   localparam int BEST_SHIFT_U_LSB = 56;
@@ -66,6 +68,7 @@
   localparam int REG_SHIFT_V = 'h01;
   localparam int REG_SCALE = 'h02;
   localparam int REG_GRID = 'h03;
+  localparam int REG_CONTROL = 'h04;
   localparam int REG_CANDIDATE = 'h10;
 
   localparam logic [31:0] SCALE_RESET = 32'h02D8_0222;
@@ -93,6 +96,8 @@
   // channel 4 is the green average that only the search uses
   localparam int CHANNEL_GREEN = 4;
 
+  localparam longint UNIT_GAIN = 4096;
+
   class portia_model;
 
     pix_beat_t pix_out[$];
@@ -320,13 +325,14 @@
                          field(data, BLOCK_SUM_RG2_LSB, BLOCK_SUM_RG2_WIDTH),
                          field(data, BLOCK_SUM_BG2_LSB, BLOCK_SUM_BG2_WIDTH));
       if (record.kind == RECORD_BEST)
-        return $sformatf("camera %0d best lane %0d score %0d rows %0d mesh_written %0d row_skipped %0d shift_u %06h shift_v %06h scale %08h frame %0d dropped %0d",
+        return $sformatf("camera %0d best lane %0d score %0d rows %0d mesh_written %0d row_skipped %0d bypass %0d shift_u %06h shift_v %06h scale %08h frame %0d dropped %0d",
                          record.camera,
                          field(data, BEST_LANE_LSB, BEST_LANE_WIDTH),
                          field(data, BEST_SCORE_LSB, BEST_SCORE_WIDTH),
                          field(data, BEST_ROWS_LSB, BEST_ROWS_WIDTH),
                          field(data, BEST_MESH_WRITTEN_LSB, BEST_MESH_WRITTEN_WIDTH),
                          field(data, BEST_ROW_SKIPPED_LSB, BEST_ROW_SKIPPED_WIDTH),
+                         field(data, BEST_BYPASS_LSB, BEST_BYPASS_WIDTH),
                          field(data, BEST_SHIFT_U_LSB, BEST_SHIFT_U_WIDTH),
                          field(data, BEST_SHIFT_V_LSB, BEST_SHIFT_V_WIDTH),
                          field(data, BEST_SCALE_LSB, BEST_SCALE_WIDTH),
@@ -353,6 +359,10 @@
       return int'(active[camera][REG_GRID][17]);
     endfunction
 
+    function bit bypassed(int camera);
+      return active[camera][REG_CONTROL][0];
+    endfunction
+
     // lane -1 selects the camera's own mesh settings, 0 and up a search candidate
     function void settings(int camera, int lane, output longint shift_u, output longint shift_v,
                            output longint scale_u, output longint scale_v);
@@ -364,7 +374,7 @@
     endfunction
 
     function bit register_exists(int address);
-      if (address <= REG_GRID)
+      if (address <= REG_CONTROL)
         return 1;
       return address >= REG_CANDIDATE && address < REG_CANDIDATE + 4 * lanes && (address & 3) != 3;
     endfunction
@@ -379,6 +389,9 @@
         return {14'd0, word[17:16], height, width};
       end
 
+      if (address == REG_CONTROL)
+        return {31'd0, word[0]};
+
       if (address == REG_SCALE || (address >= REG_CANDIDATE && (address & 3) == 2))
         return {16'(clamp(longint'(word[31:16]), 0, 'h2000)), 16'(clamp(longint'(word[15:0]), 0, 'h2000))};
 
@@ -493,8 +506,14 @@
                             2 * line_phase + column_phase(camera), fraction_u, fraction_v);
       gain1 = node_set_gain(cache_top_left, cache_top_right, cache_bottom_left, cache_bottom_right,
                             2 * line_phase + (1 ^ column_phase(camera)), fraction_1, fraction_v);
-      out0 = correct(pixel0, gain0);
-      out1 = correct(pixel1, gain1);
+      // a bypassed frame still reads its nodes, so the node cache stays as in a corrected one
+      if (bypassed(camera)) begin
+        out0 = pixel0;
+        out1 = pixel1;
+      end else begin
+        out0 = correct(pixel0, gain0);
+        out1 = correct(pixel1, gain1);
+      end
 
       accumulate(camera, x, y, out0, out1);
     endfunction
@@ -626,6 +645,7 @@
       data = with_field(data, BEST_LANE_LSB, BEST_LANE_WIDTH, longint'(best));
       data = with_field(data, BEST_MESH_WRITTEN_LSB, BEST_MESH_WRITTEN_WIDTH, longint'(mesh_written[camera]));
       data = with_field(data, BEST_ROWS_LSB, BEST_ROWS_WIDTH, longint'(rows_scored[camera]));
+      data = with_field(data, BEST_BYPASS_LSB, BEST_BYPASS_WIDTH, longint'(bypassed(camera)));
       data = with_field(data, BEST_SCORE_LSB, BEST_SCORE_WIDTH, score[camera][best]);
       data = with_field(data, BEST_SHIFT_U_LSB, BEST_SHIFT_U_WIDTH, longint'(active[camera][base][21:0]));
       data = with_field(data, BEST_SHIFT_V_LSB, BEST_SHIFT_V_WIDTH, longint'(active[camera][base + 1][21:0]));
@@ -672,6 +692,11 @@
       for (int block_column = 0; block_column < GRID_COLUMNS; block_column++) begin
         x = block_column * block_width(camera) + block_width(camera) / 2;
         block_gains(camera, -1, x, y, reference_r, reference_g, reference_b);
+        if (bypassed(camera)) begin
+          reference_r = UNIT_GAIN;
+          reference_g = UNIT_GAIN;
+          reference_b = UNIT_GAIN;
+        end
         for (int lane = 0; lane < lanes; lane++) begin
           block_gains(camera, lane, x, y, candidate_r, candidate_g, candidate_b);
           level_r = log_value(sums[camera][block_column][SUM_R]) + log_value(candidate_r) - log_value(reference_r);
