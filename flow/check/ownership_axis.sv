// ============================================================================
// ownership_axis.sv
// View box of one axis in setup and tile
// ============================================================================

// Setup's view box takes the first and last pixel offsets that the commit
// derives from the view offset, and the tile's axis takes the pixel offset.
// Columns and rows of setup's box carry two separate cases.
module rast_ownership_axis (
  input  logic [8:0]         col_first,
  input  logic [8:0]         col_last,
  input  logic [8:0]         row_first,
  input  logic [8:0]         row_last,
  input  logic [1:0]         scale,
  input  logic [12:0]        col_first_offset,
  input  logic [12:0]        col_last_offset,
  input  logic [12:0]        row_first_offset,
  input  logic [12:0]        row_last_offset,
  output logic               setup_nonempty,
  output logic [6:0]         setup_col_first,
  output logic [6:0]         setup_col_last,
  output logic [6:0]         setup_row_first,
  output logic [6:0]         setup_row_last,
  output logic [8:0]         tile_col_first,
  output logic [8:0]         tile_col_last,
  output logic               tile_col_empty,
  output logic [8:0]         tile_row_first,
  output logic [8:0]         tile_row_last,
  output logic               tile_row_empty
);

  rast_view_box u_setup (
    .block_col_first (col_first),
    .block_col_last  (col_last),
    .block_row_first (row_first),
    .block_row_last  (row_last),
    .scale           (scale),
    .first_x         (col_first_offset),
    .last_x          (col_last_offset),
    .first_y         (row_first_offset),
    .last_y          (row_last_offset),
    .nonempty        (setup_nonempty),
    .bin_col_first   (setup_col_first),
    .bin_col_last    (setup_col_last),
    .bin_row_first   (setup_row_first),
    .bin_row_last    (setup_row_last)
  );

  rast_tile_view_axis u_tile_cols (
    .block_first  (col_first),
    .block_last   (col_last),
    .scale        (scale),
    .pixel_offset (col_first_offset),
    .view_first   (tile_col_first),
    .view_last    (tile_col_last),
    .empty        (tile_col_empty)
  );

  rast_tile_view_axis u_tile_rows (
    .block_first  (row_first),
    .block_last   (row_last),
    .scale        (scale),
    .pixel_offset (row_first_offset),
    .view_first   (tile_row_first),
    .view_last    (tile_row_last),
    .empty        (tile_row_empty)
  );

endmodule
