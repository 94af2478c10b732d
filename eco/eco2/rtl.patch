diff -ruN a/rtl/portia_config.sv b/rtl/portia_config.sv
--- a/rtl/portia_config.sv
+++ b/rtl/portia_config.sv
@@ -24,6 +24,7 @@
   output logic [CAMERAS-1:0][16:0] frame_grid,
   output logic [CAMERAS-1:0]       shadow_bypass,
   output logic [CAMERAS-1:0]       frame_bypass,
+  output logic [CAMERAS-1:0]       frame_stats_off,
 
   output logic [CAMERAS-1:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_u,
   output logic [CAMERAS-1:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_v,
@@ -162,6 +163,23 @@
       frame_bypass[load_camera] <= shadow_bypass[load_camera];
   end
 
+  // statistics switch, added in release 1.4
+  logic [CAMERAS-1:0] shadow_stats_off;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      shadow_stats_off <= '0;
+    else if (write_valid && write_address == REGISTER_CONTROL)
+      shadow_stats_off[write_camera] <= write_data[1];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      frame_stats_off <= '0;
+    else if (load_valid)
+      frame_stats_off[load_camera] <= shadow_stats_off[load_camera];
+  end
+
   // active copy, taken at the camera's start of frame
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/portia_lsc.sv b/rtl/portia_lsc.sv
--- a/rtl/portia_lsc.sv
+++ b/rtl/portia_lsc.sv
@@ -131,6 +131,7 @@
   logic [CAMERAS-1:0][16:0] frame_grid;
   logic [CAMERAS-1:0]       shadow_bypass;
   logic [CAMERAS-1:0]       frame_bypass;
+  logic [CAMERAS-1:0]       frame_stats_off;
 
   logic                         beat_valid;
   logic                         beat_in_frame;
@@ -244,6 +245,7 @@
     .frame_grid               (frame_grid),
     .shadow_bypass            (shadow_bypass),
     .frame_bypass             (frame_bypass),
+    .frame_stats_off          (frame_stats_off),
     .active_candidate_shift_u (active_candidate_shift_u),
     .active_candidate_shift_v (active_candidate_shift_v),
     .active_candidate_step_u  (active_candidate_step_u),
@@ -353,6 +355,14 @@
     bypass <= {bypass[6:3], beat_bypass};
   end
 
+  // the statistics switch of the beat's frame travels beside the side band; the line's start of frame has
+  // loaded the active copy by stage 2
+  logic [LATENCY:3] stats_off;
+
+  always_ff @(posedge correct_clk) begin
+    stats_off <= {stats_off[LATENCY-1:3], frame_stats_off[beat_camera]};
+  end
+
   // correction lanes and the fields that both lanes use
   logic [1:0][13:0] corrected;
   logic [6:3][7:0]  fraction_v;
@@ -435,6 +445,7 @@
     .stat_frame_start   (output_side_band.frame_start),
     .stat_frame_number  (frame_count[output_side_band.camera]),
     .stat_frame_end     (output_side_band.frame_end),
+    .stat_stats_off     (stats_off[LATENCY]),
     .busy               (stats_busy),
     .event_camera       (event_camera),
     .event_row_end      (event_row_end),
diff -ruN a/rtl/portia_stats.sv b/rtl/portia_stats.sv
--- a/rtl/portia_stats.sv
+++ b/rtl/portia_stats.sv
@@ -18,6 +18,7 @@
   input  logic        stat_block_last,
   input  logic        stat_row_end,
   input  logic        stat_frame_start,
+  input  logic        stat_stats_off,
   input  logic [15:0] stat_frame_number,
   input  logic        stat_frame_end,
 
@@ -112,6 +113,13 @@
     end
   end
 
+  // statistics switch of each beat's frame, beside the side band
+  logic [STAGES-1:0] beat_stats_off;
+
+  always_ff @(posedge clk) begin
+    beat_stats_off <= {beat_stats_off[STAGES-2:0], stat_stats_off};
+  end
+
   // divisor normalisation
   logic [13:0] divisor;
   logic [3:0]  divisor_msb;
@@ -228,6 +236,7 @@
   logic             row_start;
   logic             row_lost;
   logic             stream_active;
+  logic             row_off;
 
   // a start of frame on this beat clears the mask before the beat is counted
   assign mask_before = last.frame_start ? 32'd0 : column_mask[last.camera];
@@ -239,6 +248,7 @@
   // a row that ends while the previous one still streams out is dropped whole and counted
   assign row_start = row_end && !stream_active;
   assign row_lost = row_end && stream_active;
+  assign row_off = beat_stats_off[STAGES-1];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -349,6 +359,7 @@
   logic [15:0] stream_frame;
   logic [31:0] stream_mask;
   logic [4:0]  stream_column;
+  logic        stream_off;
   logic        best_active;
   logic [2:0]  issue_slot;
   logic [1:0]  issue_word;
@@ -402,6 +413,7 @@
       stream_row <= last.row;
       stream_frame <= row_frame;
       stream_mask <= mask_after;
+      stream_off <= row_off;
     end
   end
 
@@ -452,6 +464,7 @@
   logic        start_dropped;
   logic        record_abort;
   logic        word_written;
+  logic        suppress;
   logic [9:0]  count_sum;
   logic [7:0]  count_now;
 
@@ -482,15 +495,17 @@
     word = capture_best ? best_record[64*capture_word +: 64] : block_word;
   end
 
-  // drops are decided at the first word, once the previous record is in the fifo
+  // drops are decided at the first word, once the previous record is in the fifo; a block record of a frame
+  // with the statistics switch off is neither written nor counted
   assign capture_first = capture_valid && capture_word == 2'd0;
-  assign start_written = capture_first && wr_room && !noc_reset;
-  assign start_dropped = capture_first && !(wr_room && !noc_reset);
+  assign suppress = !capture_best && stream_off;
+  assign start_written = capture_first && wr_room && !noc_reset && !suppress;
+  assign start_dropped = capture_first && !(wr_room && !noc_reset) && !suppress;
   assign record_abort = capture_valid && capture_word != 2'd0 && !record_dropped && noc_reset;
   assign word_written = capture_first ? start_written : (capture_valid && !record_dropped && !noc_reset);
 
   // a record cut by the noc reset gives back the count that it carried
-  assign count_sum = 10'(dropped_count) + 10'(start_dropped) + 10'(best_lost) + (row_lost ? 10'd32 : 10'd0)
+  assign count_sum = 10'(dropped_count) + 10'(start_dropped) + 10'(best_lost) + (row_lost && !row_off ? 10'd32 : 10'd0)
                    + (record_abort ? 10'(record_carried) + 10'd1 : 10'd0);
   assign count_now = (count_sum > 10'd255) ? 8'd255 : count_sum[7:0];
 
