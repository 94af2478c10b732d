diff -ruN a/rtl/portia_config.sv b/rtl/portia_config.sv
--- a/rtl/portia_config.sv	2026-12-26 06:49:04.973351933 +0000
+++ b/rtl/portia_config.sv	2026-12-26 06:49:04.978225445 +0000
@@ -22,6 +22,8 @@
   output logic [CAMERAS-1:0][13:0] frame_step_u,
   output logic [CAMERAS-1:0][13:0] frame_step_v,
   output logic [CAMERAS-1:0][16:0] frame_grid,
+  output logic [CAMERAS-1:0]       shadow_bypass,
+  output logic [CAMERAS-1:0]       frame_bypass,
 
   output logic [CAMERAS-1:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_u,
   output logic [CAMERAS-1:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_v,
@@ -145,6 +147,21 @@
     end
   end
 
+  // control register, added in release 1.2
+  always_ff @(posedge clk) begin
+    if (rst)
+      shadow_bypass <= '0;
+    else if (write_valid && write_address == REGISTER_CONTROL)
+      shadow_bypass[write_camera] <= write_data[0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      frame_bypass <= '0;
+    else if (load_valid)
+      frame_bypass[load_camera] <= shadow_bypass[load_camera];
+  end
+
   // active copy, taken at the camera's start of frame
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/portia_input.sv b/rtl/portia_input.sv
--- a/rtl/portia_input.sv	2026-12-26 06:49:04.973503096 +0000
+++ b/rtl/portia_input.sv	2026-12-26 06:49:04.978366449 +0000
@@ -29,10 +29,13 @@
   input  logic [CAMERAS-1:0][13:0] frame_step_u,
   input  logic [CAMERAS-1:0][13:0] frame_step_v,
   input  logic [CAMERAS-1:0][16:0] frame_grid,
+  input  logic [CAMERAS-1:0]       shadow_bypass,
+  input  logic [CAMERAS-1:0]       frame_bypass,
 
   output logic                         beat_valid,
   output logic                         beat_in_frame,
   output logic [1:0]                   beat_camera,
+  output logic                         beat_bypass,
   output logic [3:0]                   beat_user,
   output logic                         beat_last,
   output logic [1:0][13:0]             beat_pixel,
@@ -252,6 +255,7 @@
     if (pixel_beat & first) begin
       beat_camera <= start_camera;
       beat_in_frame <= start_in_frame;
+      beat_bypass <= input_user[2] ? shadow_bypass[start_camera] : frame_bypass[start_camera];
       beat_step <= start_step_u;
       line_set_row <= start_v[20:16];
       beat_fraction_v <= start_v[15:8];
diff -ruN a/rtl/portia_lsc.sv b/rtl/portia_lsc.sv
--- a/rtl/portia_lsc.sv	2026-12-26 06:49:04.973566405 +0000
+++ b/rtl/portia_lsc.sv	2026-12-26 06:49:04.978515578 +0000
@@ -129,10 +129,13 @@
   logic [CAMERAS-1:0][13:0] frame_step_u;
   logic [CAMERAS-1:0][13:0] frame_step_v;
   logic [CAMERAS-1:0][16:0] frame_grid;
+  logic [CAMERAS-1:0]       shadow_bypass;
+  logic [CAMERAS-1:0]       frame_bypass;
 
   logic                         beat_valid;
   logic                         beat_in_frame;
   logic [1:0]                   beat_camera;
+  logic                         beat_bypass;
   logic [3:0]                   beat_user;
   logic                         beat_last;
   logic [1:0][13:0]             beat_pixel;
@@ -183,9 +186,12 @@
     .frame_step_u       (frame_step_u),
     .frame_step_v       (frame_step_v),
     .frame_grid         (frame_grid),
+    .shadow_bypass      (shadow_bypass),
+    .frame_bypass       (frame_bypass),
     .beat_valid         (beat_valid),
     .beat_in_frame      (beat_in_frame),
     .beat_camera        (beat_camera),
+    .beat_bypass        (beat_bypass),
     .beat_user          (beat_user),
     .beat_last          (beat_last),
     .beat_pixel         (beat_pixel),
@@ -236,6 +242,8 @@
     .frame_step_u             (frame_step_u),
     .frame_step_v             (frame_step_v),
     .frame_grid               (frame_grid),
+    .shadow_bypass            (shadow_bypass),
+    .frame_bypass             (frame_bypass),
     .active_candidate_shift_u (active_candidate_shift_u),
     .active_candidate_shift_v (active_candidate_shift_v),
     .active_candidate_step_u  (active_candidate_step_u),
@@ -338,6 +346,13 @@
       frame_count[output_side_band.camera] <= frame_count[output_side_band.camera] + 16'd1;
   end
 
+  // the bypass travels with the beat to the gain of stage 8
+  logic [7:3] bypass;
+
+  always_ff @(posedge correct_clk) begin
+    bypass <= {bypass[6:3], beat_bypass};
+  end
+
   // correction lanes and the fields that both lanes use
   logic [1:0][13:0] corrected;
   logic [6:3][7:0]  fraction_v;
@@ -359,7 +374,7 @@
       .column_phase (beat_column_phase),
       .node_cache   (node_cache),
       .fraction_v   (fraction_v[6]),
-      .in_frame     (side_band[7].in_frame),
+      .in_frame     (side_band[7].in_frame & ~bypass[7]),
       .corrected    (corrected[lane])
     );
   end
@@ -386,6 +401,7 @@
   logic [2:0]  best_lane;
   logic        best_mesh_written;
   logic        best_row_skipped;
+  logic        best_bypass;
   logic [4:0]  best_rows;
   logic [33:0] best_score;
   logic [21:0] best_shift_u;
@@ -435,6 +451,7 @@
     .best_lane          (best_lane),
     .best_mesh_written  (best_mesh_written),
     .best_row_skipped   (best_row_skipped),
+    .best_bypass        (best_bypass),
     .best_rows          (best_rows),
     .best_score         (best_score),
     .best_shift_u       (best_shift_u),
@@ -459,6 +476,7 @@
     .active_step_u            (frame_step_u),
     .active_step_v            (frame_step_v),
     .active_grid              (frame_grid),
+    .active_bypass            (frame_bypass),
     .active_candidate_shift_u (active_candidate_shift_u),
     .active_candidate_shift_v (active_candidate_shift_v),
     .active_candidate_step_u  (active_candidate_step_u),
@@ -489,6 +507,7 @@
     .best_lane                (best_lane),
     .best_mesh_written        (best_mesh_written),
     .best_row_skipped         (best_row_skipped),
+    .best_bypass              (best_bypass),
     .best_rows                (best_rows),
     .best_score               (best_score),
     .best_shift_u             (best_shift_u),
diff -ruN a/rtl/portia_pkg.sv b/rtl/portia_pkg.sv
--- a/rtl/portia_pkg.sv	2026-12-26 06:49:04.973684987 +0000
+++ b/rtl/portia_pkg.sv	2026-12-26 06:49:04.978768402 +0000
@@ -47,6 +47,7 @@
   localparam logic [7:0] REGISTER_SHIFT_V = 8'h01;
   localparam logic [7:0] REGISTER_SCALE = 8'h02;
   localparam logic [7:0] REGISTER_GRID = 8'h03;
+  localparam logic [7:0] REGISTER_CONTROL = 8'h04;
   localparam logic [7:0] REGISTER_CANDIDATE = 8'h10;
   localparam logic [31:0] SCALE_RESET = 32'h02D80222;
   localparam logic [31:0] GRID_RESET = 32'h00005A78;
diff -ruN a/rtl/portia_search.sv b/rtl/portia_search.sv
--- a/rtl/portia_search.sv	2026-12-26 06:49:04.973720042 +0000
+++ b/rtl/portia_search.sv	2026-12-26 06:49:04.978850716 +0000
@@ -10,6 +10,7 @@
   input  logic [3:0][13:0]                      active_step_u,
   input  logic [3:0][13:0]                      active_step_v,
   input  logic [3:0][16:0]                      active_grid,
+  input  logic [3:0]                            active_bypass,
   input  logic [3:0][SEARCH_LANES-1:0][21:0]    active_candidate_shift_u,
   input  logic [3:0][SEARCH_LANES-1:0][21:0]    active_candidate_shift_v,
   input  logic [3:0][SEARCH_LANES-1:0][13:0]    active_candidate_step_u,
@@ -48,6 +49,7 @@
   output logic [2:0]                            best_lane,
   output logic                                  best_mesh_written,
   output logic                                  best_row_skipped,
+  output logic                                  best_bypass,
   output logic [4:0]                            best_rows,
   output logic [33:0]                           best_score,
   output logic [21:0]                           best_shift_u,
@@ -75,6 +77,7 @@
   logic [3:0][SEARCH_LANES-1:0][21:0] copy_candidate_shift_v;
   logic [3:0][SEARCH_LANES-1:0][13:0] copy_candidate_step_u;
   logic [3:0][SEARCH_LANES-1:0][13:0] copy_candidate_step_v;
+  logic [3:0]                         copy_bypass;
 
   logic [3:0]       start_pending;
   logic [3:0]       end_pending;
@@ -101,6 +104,7 @@
         copy_candidate_shift_v[camera] <= active_candidate_shift_v[camera];
         copy_candidate_step_u[camera] <= active_candidate_step_u[camera];
         copy_candidate_step_v[camera] <= active_candidate_step_v[camera];
+        copy_bypass[camera] <= active_bypass[camera];
       end
     end
   end
@@ -419,6 +423,7 @@
     .position         (position),
     .start_vertical   (start_vertical),
     .start_horizontal (unit_start_horizontal[0]),
+    .unit_gain        (copy_bypass[pass_camera]),
     .ready            (unit_ready[0]),
     .node_row         (unit_row[0]),
     .node_column      (unit_column[0]),
@@ -570,6 +575,7 @@
       best_step_v <= chosen_step_v;
       best_mesh_written <= mesh_written[select_camera];
       best_row_skipped <= row_skipped[select_camera];
+      best_bypass <= copy_bypass[select_camera];
       best_rows <= rows[select_camera];
       best_frame <= end_number[select_camera];
     end
diff -ruN a/rtl/portia_search_gain.sv b/rtl/portia_search_gain.sv
--- a/rtl/portia_search_gain.sv	2026-12-26 06:49:04.973773502 +0000
+++ b/rtl/portia_search_gain.sv	2026-12-26 06:49:04.978959489 +0000
@@ -12,6 +12,7 @@
   input  logic [11:0]     position,
   input  logic            start_vertical,
   input  logic            start_horizontal,
+  input  logic            unit_gain,
 
   output logic            ready,
   output logic [4:0]      node_row,
@@ -251,8 +252,8 @@
   end
 
   always_ff @(posedge clk) begin
-    exponent_6 <= exponent;
-    mantissa_6 <= mantissa;
+    exponent_6 <= unit_gain ? 4'(GAIN_FRACTION) : exponent;
+    mantissa_6 <= unit_gain ? 8'd0 : mantissa;
     log_value <= {exponent_6, LOGARITHM[mantissa_6]};
     log_channel <= channel[5];
   end
diff -ruN a/rtl/portia_search_lane.sv b/rtl/portia_search_lane.sv
--- a/rtl/portia_search_lane.sv	2026-12-26 06:49:04.973832172 +0000
+++ b/rtl/portia_search_lane.sv	2026-12-26 06:49:04.979078923 +0000
@@ -43,6 +43,7 @@
     .position         (position),
     .start_vertical   (start_vertical),
     .start_horizontal (start_horizontal),
+    .unit_gain        (1'b0),
     .ready            (ready),
     .node_row         (node_row),
     .node_column      (node_column),
diff -ruN a/rtl/portia_stats.sv b/rtl/portia_stats.sv
--- a/rtl/portia_stats.sv	2026-12-26 06:49:04.973956925 +0000
+++ b/rtl/portia_stats.sv	2026-12-26 06:49:04.979329211 +0000
@@ -44,6 +44,7 @@
   input  logic [2:0]  best_lane,
   input  logic        best_mesh_written,
   input  logic        best_row_skipped,
+  input  logic        best_bypass,
   input  logic [4:0]  best_rows,
   input  logic [33:0] best_score,
   input  logic [21:0] best_shift_u,
@@ -472,7 +473,7 @@
   end
 
   assign best_record = {100'd0, best_frame, record_carried, 2'd0, best_step_v, 2'd0, best_step_u, best_shift_v, best_shift_u,
-                        6'd0, best_score, 6'd0, best_rows, best_row_skipped, best_mesh_written, best_lane};
+                        6'd0, best_score, 5'd0, best_bypass, best_rows, best_row_skipped, best_mesh_written, best_lane};
 
   always_comb begin
     block_word = capture_read ? read_word[capture_word] : 64'd0;
