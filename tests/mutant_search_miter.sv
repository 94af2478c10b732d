module mutant_search_miter
  import portia_pkg::*;
(
  input  logic                               clk,
  input  logic                               search_clk,
  input  logic                               mesh_clk,
  input  logic                               rst,
  input  logic                               look_ahead,

  input  logic                               read_request,
  input  logic [1:0]                         read_camera,
  input  logic [MESH_CLASSES-1:0][7:0]       read_address,
  input  logic                               write_request,
  input  logic [1:0]                         write_camera,
  input  logic [1:0]                         write_class,
  input  logic [7:0]                         write_address,
  input  logic [63:0]                        write_data,

  input  logic [3:0][20:0]                   active_shift_u,
  input  logic [3:0][20:0]                   active_shift_v,
  input  logic [3:0][13:0]                   active_step_u,
  input  logic [3:0][13:0]                   active_step_v,
  input  logic [3:0][16:0]                   active_grid,
  input  logic [3:0]                         active_bypass,
  input  logic [3:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_u,
  input  logic [3:0][SEARCH_LANES-1:0][21:0] active_candidate_shift_v,
  input  logic [3:0][SEARCH_LANES-1:0][13:0] active_candidate_step_u,
  input  logic [3:0][SEARCH_LANES-1:0][13:0] active_candidate_step_v,
  input  logic                               frame_load,
  input  logic [1:0]                         frame_load_camera,

  input  logic [1:0]                         event_camera,
  input  logic                               event_row_end,
  input  logic                               event_row_lost,
  input  logic [4:0]                         event_row,
  input  logic                               event_frame_end,
  input  logic                               event_frame_start,
  input  logic [3:0][15:0]                   frame_number,
  input  logic                               sums_valid,
  input  logic [25:0]                        sums_red,
  input  logic [26:0]                        sums_green,
  input  logic [25:0]                        sums_blue,
  input  logic                               best_taken,

  output logic                               search_enable,
  output logic                               mesh_enable,
  output logic                               mismatch
);

  // every output of the search unit, in port order
  typedef struct packed {
    logic        search_read_request;
    logic [1:0]  search_read_camera;
    logic [4:0]  search_read_row;
    logic [4:0]  search_read_column;
    logic        busy;
    logic        best_valid;
    logic [1:0]  best_camera;
    logic [2:0]  best_lane;
    logic        best_mesh_written;
    logic        best_row_skipped;
    logic        best_bypass;
    logic [4:0]  best_rows;
    logic [33:0] best_score;
    logic [21:0] best_shift_u;
    logic [21:0] best_shift_v;
    logic [13:0] best_step_u;
    logic [13:0] best_step_v;
    logic [15:0] best_frame;
    logic        best_lost;
    logic [3:0]  best_owed;
    logic [3:0]  frame_loaded;
  } search_outputs_t;

  search_outputs_t original;
  search_outputs_t mutant;

  // the input unit drives the mesh writes of both units
  logic       scan_enable;
  logic       mesh_write;
  logic [1:0] mesh_write_camera;

  assign scan_enable = 1'b0;
  assign mesh_write = write_request;
  assign mesh_write_camera = write_camera;

  // mesh store, answering the original search unit
  logic                          search_read_request;
  logic [1:0]                    search_read_camera;
  logic [4:0]                    search_read_row;
  logic [4:0]                    search_read_column;
  logic                          search_read_grant;
  logic                          search_read_valid;
  logic [MESH_CLASSES-1:0][63:0] search_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MESH_CLASSES-1:0][63:0] node_cache;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          mesh_busy;

  assign search_read_request = original.search_read_request;
  assign search_read_camera = original.search_read_camera;
  assign search_read_row = original.search_read_row;
  assign search_read_column = original.search_read_column;

  portia_mesh_store u_mesh_store (
    .*,
    .clk  (mesh_clk),
    .busy (mesh_busy)
  );

  // root gate enables of portia_lsc, which the proof applies to the registers clocked by search_clk and mesh_clk
  assign search_enable = rst | look_ahead | original.busy;
  assign mesh_enable = rst | look_ahead | mesh_busy;

  portia_search u_original (
    .*,
    .clk                 (search_clk),
    .search_read_request (original.search_read_request),
    .search_read_camera  (original.search_read_camera),
    .search_read_row     (original.search_read_row),
    .search_read_column  (original.search_read_column),
    .busy                (original.busy),
    .best_valid          (original.best_valid),
    .best_camera         (original.best_camera),
    .best_lane           (original.best_lane),
    .best_mesh_written   (original.best_mesh_written),
    .best_row_skipped    (original.best_row_skipped),
    .best_bypass         (original.best_bypass),
    .best_rows           (original.best_rows),
    .best_score          (original.best_score),
    .best_shift_u        (original.best_shift_u),
    .best_shift_v        (original.best_shift_v),
    .best_step_u         (original.best_step_u),
    .best_step_v         (original.best_step_v),
    .best_frame          (original.best_frame),
    .best_lost           (original.best_lost),
    .best_owed           (original.best_owed),
    .frame_loaded        (original.frame_loaded)
  );

  portia_search_mutant u_mutant (
    .*,
    .clk                 (search_clk),
    .search_read_request (mutant.search_read_request),
    .search_read_camera  (mutant.search_read_camera),
    .search_read_row     (mutant.search_read_row),
    .search_read_column  (mutant.search_read_column),
    .busy                (mutant.busy),
    .best_valid          (mutant.best_valid),
    .best_camera         (mutant.best_camera),
    .best_lane           (mutant.best_lane),
    .best_mesh_written   (mutant.best_mesh_written),
    .best_row_skipped    (mutant.best_row_skipped),
    .best_bypass         (mutant.best_bypass),
    .best_rows           (mutant.best_rows),
    .best_score          (mutant.best_score),
    .best_shift_u        (mutant.best_shift_u),
    .best_shift_v        (mutant.best_shift_v),
    .best_step_u         (mutant.best_step_u),
    .best_step_v         (mutant.best_step_v),
    .best_frame          (mutant.best_frame),
    .best_lost           (mutant.best_lost),
    .best_owed           (mutant.best_owed),
    .frame_loaded        (mutant.frame_loaded)
  );

  assign mismatch = original != mutant;

endmodule
