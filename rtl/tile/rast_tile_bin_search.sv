// ============================================================================
// rast_tile_bin_search.sv
// First own bin of a view box
// ============================================================================

// Gives the first bin row holding an own bin, as a skip of zero to three rows
// from the box's first bin row, and the first own bin column in that row as
// an offset from the box's first bin column. Whether that bin lies inside
// the box is left to the caller.
module rast_tile_bin_search (
  input  logic [1:0] first_col_low,
  input  logic [1:0] first_row_low,
  input  logic [1:0] col_reach,
  input  logic [1:0] mode,
  input  logic [2:0] slot,
  output logic [1:0] col_offset,
  output logic [1:0] row_skip
);

  logic       row_parity;
  logic [1:0] diagonal;
  logic       diagonal_out;

  // Own column of the first row with diagonal ownership. Each further row
  // moves it one bin left, so a narrow box meets it after a few rows.
  assign diagonal     = slot[1:0] - first_col_low - first_row_low;
  assign diagonal_out = diagonal > col_reach;

  // Checkerboard ownership needs the next row only in a one-column box
  always_comb begin
    case (mode)
      2'd0:    row_skip = {1'b0, first_row_low[0] != slot[2]};
      2'd1:    row_skip = diagonal_out ? (diagonal - col_reach) : 2'd0;
      default: row_skip = {1'b0, (col_reach == 2'd0) && ((first_row_low[0] ^ first_col_low[0]) != slot[0])};
    endcase
  end

  assign row_parity = first_row_low[0] ^ row_skip[0];

  always_comb begin
    case (mode)
      2'd0:    col_offset = slot[1:0] - first_col_low;
      2'd1:    col_offset = diagonal_out ? col_reach : diagonal;
      default: col_offset = {1'b0, slot[0] ^ row_parity ^ first_col_low[0]};
    endcase
  end

endmodule
