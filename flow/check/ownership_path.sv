// ============================================================================
// ownership_path.sv
// Commit, setup and eight tile walkers on one broadcast
// ============================================================================

// Every tile takes every entry, so that the walker's test is seen for the
// triangles that setup does not send as well. The walker reads the box and
// scale of the place write as rast_tile's walker fields do.
module rast_ownership_path
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   commit_request,
  input  config_t                holding_config,
  output logic                   commit_ack,
  output setup_config_t          setup_config,
  input  logic                   link_valid,
  input  link_triangle_t         link_triangle,
  output logic [TILES-1:0]       setup_tile_mask,
  output logic [9:0]             setup_tag,
  output logic [TILES-1:0][1:0]  tile_mode,
  output logic [TILES-1:0][2:0]  tile_slot,
  output logic [TILES-1:0][1:0]  tile_layer,
  output logic [TILES-1:0][1:0]  tile_scale,
  output logic [TILES-1:0][12:0] tile_offset_x,
  output logic [TILES-1:0][12:0] tile_offset_y,
  output logic [TILES-1:0][9:0]  tile_tag,
  output logic [TILES-1:0][35:0] tile_box,
  output logic [TILES-1:0]       tile_has_block
);

  logic [TILES-1:0][1:0]  cfg_mode;
  logic [TILES-1:0][2:0]  cfg_slot;
  logic [TILES-1:0][1:0]  cfg_layer;
  logic [TILES-1:0][15:0] cfg_offset_x;
  logic [TILES-1:0][15:0] cfg_offset_y;
  logic [TILES-1:0][1:0]  cfg_scale;
  logic [ENTRY_WIDTH-1:0] entry;

  // ---- Configuration ---------------------------------------------------------

  rast_commit u_commit (
    .clk              (clk),
    .scan_en          (1'b0),
    .reset_n          (reset_n),
    .commit_request   (commit_request),
    .holding_config   (holding_config),
    .commit_ack       (commit_ack),
    .core_idle        (1'b1),
    .commit_hold_next (),
    .setup_config     (setup_config),
    .cfg_mode         (cfg_mode),
    .cfg_slot         (cfg_slot),
    .cfg_layer        (cfg_layer),
    .cfg_offset_x     (cfg_offset_x),
    .cfg_offset_y     (cfg_offset_y),
    .cfg_scale        (cfg_scale)
  );

  // ---- Setup -----------------------------------------------------------------

  rast_setup u_setup (
    .clk           (clk),
    .scan_en       (1'b0),
    .reset_n       (reset_n),
    .setup_config  (setup_config),
    .link_valid    (link_valid),
    .link_triangle (link_triangle),
    .cull_release  (),
    .entry_valid   (),
    .entry         (entry)
  );

  assign setup_tile_mask = entry[ENTRY_WIDTH-2 -: TILES];
  assign setup_tag       = entry[BC_WIDTH-1 -: 10];

  // ---- Tiles -----------------------------------------------------------------

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        [1:0]  mode;
    logic        [2:0]  slot;
    logic        [1:0]  scale;
    logic signed [12:0] pixel_offset_x;
    logic signed [12:0] pixel_offset_y;
    logic        [47:0] place_data;

    rast_tile_config u_config (
      .core_clk        (clk),
      .cfg_mode        (cfg_mode[t]),
      .cfg_slot        (cfg_slot[t]),
      .cfg_layer       (cfg_layer[t]),
      .cfg_offset_x    (cfg_offset_x[t]),
      .cfg_offset_y    (cfg_offset_y[t]),
      .cfg_scale       (cfg_scale[t]),
      .mode            (mode),
      .slot            (slot),
      .layer           (tile_layer[t]),
      .scale           (scale),
      .pixel_offset_x  (pixel_offset_x),
      .pixel_offset_y  (pixel_offset_y),
      .centre_offset_x (),
      .centre_offset_y ()
    );

    rast_tile_ingress u_ingress (
      .core_clk       (clk),
      .core_rst_n     (reset_n),
      .scan_en        (1'b0),
      .bc_valid       (1'b1),
      .bc_data        (entry[BC_WIDTH-1:0]),
      .scale          (scale),
      .pixel_offset_x (pixel_offset_x),
      .pixel_offset_y (pixel_offset_y),
      .alloc_index    (2'd0),
      .arrival        (),
      .place_write    (),
      .place_index    (),
      .place_data     (place_data),
      .box_valid      (),
      .box_index      (),
      .box_col_first  (),
      .box_row_first  (),
      .box_col_reach  (),
      .box_a          (),
      .box_b          (),
      .box_c          ()
    );

    rast_tile_walker u_walker (
      .core_clk      (clk),
      .core_rst_n    (reset_n),
      .scan_en       (1'b0),
      .mode          (mode),
      .slot          (slot),
      .edge_write    (1'b0),
      .read_load     (),
      .read_index    (),
      .read_data     ({place_data[47:46], place_data[35:0], 170'd0}),
      .block_taken   (1'b1),
      .block_load    (),
      .block_valid   (),
      .block_token   (),
      .block_last    (),
      .block_index   (),
      .block_col     (),
      .block_row     (),
      .block_sum     (),
      .block_carry   (),
      .block_inside  (),
      .block_outside ()
    );

    // The walker registers block_token as the inverse of this test on a load
    assign tile_has_block[t] = u_walker.load_has_block;
    assign tile_mode[t]      = mode;
    assign tile_slot[t]      = slot;
    assign tile_scale[t]     = scale;
    assign tile_offset_x[t]  = pixel_offset_x;
    assign tile_offset_y[t]  = pixel_offset_y;
    assign tile_tag[t]       = place_data[45:36];
    assign tile_box[t]       = place_data[35:0];
  end

endmodule
