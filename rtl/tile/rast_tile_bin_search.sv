// ============================================================================
// rast_tile_bin_search.sv
// First own bin of a view box
// ============================================================================

// Gives the first bin row holding an own bin (row_skip: the box's first bin
// row or the next one) and the first own bin column in that row as an
// offset from the box's first bin column. Whether that bin lies inside the
// box is left to the caller.
module rast_tile_bin_search (
  input  logic [1:0] first_col_low,
  input  logic       first_row_odd,
  input  logic       wide,
  input  logic [1:0] mode,
  input  logic [2:0] slot,
  output logic [1:0] col_offset,
  output logic       row_skip
);

  logic row_parity;

  // Checkerboard ownership needs the next row only in a one-column box
  always_comb begin
    case (mode)
      2'd0:    row_skip = first_row_odd != slot[2];
      2'd1:    row_skip = first_row_odd != slot[1];
      default: row_skip = !wide && ((first_row_odd ^ first_col_low[0]) != slot[0]);
    endcase
  end

  assign row_parity = first_row_odd ^ row_skip;

  always_comb begin
    case (mode)
      2'd0:    col_offset = slot[1:0] - first_col_low;
      2'd1:    col_offset = {1'b0, slot[0] ^ first_col_low[0]};
      default: col_offset = {1'b0, slot[0] ^ row_parity ^ first_col_low[0]};
    endcase
  end

endmodule
