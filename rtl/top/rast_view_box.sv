// ============================================================================
// rast_view_box.sv
// Bin range of one view's box
// ============================================================================

module rast_view_box (
  input  logic [8:0]  block_col_first,
  input  logic [8:0]  block_col_last,
  input  logic [8:0]  block_row_first,
  input  logic [8:0]  block_row_last,
  input  logic [1:0]  scale,
  input  logic [12:0] first_x,
  input  logic [12:0] last_x,
  input  logic [12:0] first_y,
  input  logic [12:0] last_y,
  output logic        nonempty,
  output logic [6:0]  bin_col_first,
  output logic [6:0]  bin_col_last,
  output logic [6:0]  bin_row_first,
  output logic [6:0]  bin_row_last
);

  // --------------------------------------------------------------------------
  // Block edge in view pixels
  // --------------------------------------------------------------------------
  // A scale code of 3 is never stored, so the default arm serves full scale.
  function automatic logic [13:0] block_pixel(input logic [8:0] block, input logic [1:0] code);
    case (code)
      2'd1:    block_pixel = {3'd0, block, 2'd0};
      2'd2:    block_pixel = {4'd0, block, 1'd0};
      default: block_pixel = {2'd0, block, 3'd0};
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Pixel range and clipped bins on one axis
  // --------------------------------------------------------------------------
  // The last pixel is never below the first one for a triangle of non-zero
  // area, so the range is empty only when it lies wholly off the view.
  typedef struct packed {
    logic       nonempty;
    logic [6:0] bin_first;
    logic [6:0] bin_last;
  } axis_t;

  function automatic axis_t axis_range(
    input logic [8:0]  first_block,
    input logic [8:0]  last_block,
    input logic [1:0]  code,
    input logic [12:0] first_offset,
    input logic [12:0] last_offset
  );
    logic signed [13:0] pixel_first;
    logic signed [13:0] pixel_last;
    axis_t              result;
    pixel_first     = signed'(block_pixel(first_block, code) + {first_offset[12], first_offset});
    pixel_last      = signed'(block_pixel(last_block, code) + {last_offset[12], last_offset});
    result.nonempty = (pixel_last >= 14'sd0) && (pixel_first <= 14'sd4095);
    if (pixel_first < 14'sd0) begin
      result.bin_first = 7'd0;
    end else begin
      result.bin_first = pixel_first[11:5];
    end
    if (pixel_last > 14'sd4095) begin
      result.bin_last = 7'd127;
    end else begin
      result.bin_last = pixel_last[11:5];
    end
    return result;
  endfunction

  axis_t columns;
  axis_t rows;

  assign columns = axis_range(block_col_first, block_col_last, scale, first_x, last_x);
  assign rows    = axis_range(block_row_first, block_row_last, scale, first_y, last_y);

  assign nonempty      = columns.nonempty && rows.nonempty;
  assign bin_col_first = columns.bin_first;
  assign bin_col_last  = columns.bin_last;
  assign bin_row_first = rows.bin_first;
  assign bin_row_last  = rows.bin_last;

endmodule
