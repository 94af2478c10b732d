module mutant_mesh_miter
  import portia_pkg::*;
(
  input  logic                         clk,
  input  logic                         original_clk,
  input  logic                         mutant_clk,
  input  logic                         rst,
  input  logic                         look_ahead,

  input  logic                         read_request,
  input  logic [1:0]                   read_camera,
  input  logic [MESH_CLASSES-1:0][7:0] read_address,
  input  logic                         write_request,
  input  logic [1:0]                   write_camera,
  input  logic [1:0]                   write_class,
  input  logic [7:0]                   write_address,
  input  logic [63:0]                  write_data,
  input  logic                         search_read_request,
  input  logic [1:0]                   search_read_camera,
  input  logic [4:0]                   search_read_row,
  input  logic [4:0]                   search_read_column,

  output logic                         original_enable,
  output logic                         mutant_enable,
  output logic                         mismatch
);

  // outputs read by the correction lanes and the search unit
  typedef struct packed {
    logic                          search_read_grant;
    logic                          search_read_valid;
    logic [MESH_CLASSES-1:0][63:0] search_read_data;
    logic [MESH_CLASSES-1:0][63:0] node_cache;
  } store_outputs_t;

  store_outputs_t original;
  store_outputs_t mutant;
  logic           original_busy;
  logic           mutant_busy;
  logic           scan_enable;

  assign scan_enable = 1'b0;

  // root gate enables of portia_lsc, one for each copy
  assign original_enable = rst | look_ahead | original_busy;
  assign mutant_enable = rst | look_ahead | mutant_busy;

  portia_mesh_store u_original (
    .*,
    .clk               (original_clk),
    .search_read_grant (original.search_read_grant),
    .search_read_valid (original.search_read_valid),
    .search_read_data  (original.search_read_data),
    .node_cache        (original.node_cache),
    .busy              (original_busy)
  );

  portia_mesh_store_mutant #(
    .MUTATE (1'b1)
  ) u_mutant (
    .*,
    .clk               (mutant_clk),
    .search_read_grant (mutant.search_read_grant),
    .search_read_valid (mutant.search_read_valid),
    .search_read_data  (mutant.search_read_data),
    .node_cache        (mutant.node_cache),
    .busy              (mutant_busy)
  );

  assign mismatch = original != mutant;

endmodule
