// ============================================================================
// rast_tile_view_axis.sv
// View block range of one axis of the box
// ============================================================================

module rast_tile_view_axis (
  input  logic [8:0]         block_first,
  input  logic [8:0]         block_last,
  input  logic [1:0]         scale,
  input  logic signed [12:0] pixel_offset,
  output logic [8:0]         view_first,
  output logic [8:0]         view_last,
  output logic               empty
);

  logic [11:0]        scaled_first;
  logic [11:0]        scaled_last;
  logic signed [13:0] pixel_first;
  logic signed [13:0] pixel_last;

  // Canonical block edges in view pixels, before the offset
  always_comb begin
    case (scale)
      2'd0: begin
        scaled_first = {block_first, 3'b000};
        scaled_last  = {block_last, 3'b111};
      end
      2'd1: begin
        scaled_first = {1'b0, block_first, 2'b00};
        scaled_last  = {1'b0, block_last, 2'b11};
      end
      default: begin
        scaled_first = {2'b00, block_first, 1'b0};
        scaled_last  = {2'b00, block_last, 1'b1};
      end
    endcase
  end

  assign pixel_first = $signed({2'b00, scaled_first}) + 14'(pixel_offset);
  assign pixel_last  = $signed({2'b00, scaled_last}) + 14'(pixel_offset);

  // Clip to the 4096-pixel view
  assign empty      = (pixel_first > 14'sd4095) || (pixel_last < 14'sd0) || (pixel_last < pixel_first);
  assign view_first = pixel_first[13] ? 9'd0 : pixel_first[11:3];
  assign view_last  = (pixel_last > 14'sd4095) ? 9'd511 : pixel_last[11:3];

endmodule
