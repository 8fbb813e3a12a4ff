// ============================================================================
// rast_tile_step_unpack.sv
// Pixel steps of all three edges from stored steps
// ============================================================================

module rast_tile_step_unpack (
  input  logic signed [16:0]      a0,
  input  logic signed [16:0]      a1,
  input  logic signed [16:0]      b0,
  input  logic signed [16:0]      b1,
  input  logic [1:0]              scale,
  output logic [2:0][18:0]        a_pixel,
  output logic [2:0][18:0]        b_pixel
);

  logic signed [16:0] a2;
  logic signed [16:0] b2;

  // Edge 2 steps
  assign a2 = 17'(-(18'(a0) + 18'(a1)));
  assign b2 = 17'(-(18'(b0) + 18'(b1)));

  // One view pixel in canonical units over 16
  assign a_pixel[0] = 19'(a0) <<< scale;
  assign a_pixel[1] = 19'(a1) <<< scale;
  assign a_pixel[2] = 19'(a2) <<< scale;
  assign b_pixel[0] = 19'(b0) <<< scale;
  assign b_pixel[1] = 19'(b1) <<< scale;
  assign b_pixel[2] = 19'(b2) <<< scale;

endmodule
