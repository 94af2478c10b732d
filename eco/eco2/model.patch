--- a/model/portia_model_pkg.sv
+++ b/model/portia_model_pkg.sv
@@ -121,6 +121,7 @@
     best_outcome_t best_outcomes[$];
 
     int lanes;
+    longint rows_suppressed = 0;
 
     // configuration of each camera
     logic [31:0] shadow[CAMERAS][256];
@@ -390,6 +391,10 @@
       return active[camera][REG_CONTROL][0];
     endfunction
 
+    function bit stats_off(int camera);
+      return active[camera][REG_CONTROL][1];
+    endfunction
+
     // lane -1 selects the camera's own mesh settings, 0 and up a search candidate
     function void settings(int camera, int lane, output longint shift_u, output longint shift_v,
                            output longint scale_u, output longint scale_v);
@@ -417,7 +422,7 @@
       end
 
       if (address == REG_CONTROL)
-        return {31'd0, word[0]};
+        return {30'd0, word[1:0]};
 
       if (address == REG_SCALE || (address >= REG_CANDIDATE && (address & 3) == 2))
         return {16'(clamp(longint'(word[31:16]), 0, 'h2000)), 16'(clamp(longint'(word[15:0]), 0, 'h2000))};
@@ -662,9 +667,14 @@
       in_frame[camera] = 0;
     endfunction
 
+    // the row takes STATS_OFF of the frame whose line ends it, and a suppressed row leaves no record to expect or
+    // to count as lost
     function void finish_row(int camera, int block_row);
-      for (int block_column = 0; block_column < GRID_COLUMNS; block_column++)
-        records.push_back(block_record(camera, block_row, block_column));
+      if (stats_off(camera))
+        rows_suppressed++;
+      else
+        for (int block_column = 0; block_column < GRID_COLUMNS; block_column++)
+          records.push_back(block_record(camera, block_row, block_column));
       score_row(camera, block_row);
       clear_row(camera);
     endfunction
