// ============================================================================
// rast_tile_stamp_cover.sv
// Coverage mask of one 4x4 stamp
// ============================================================================

// The reference value is taken at pixel (1, 1) of the stamp, so every pixel
// lies at -1, 0, 1 or 2 steps from it on each axis and needs no odd multiple.
module rast_tile_stamp_cover (
  input  logic [2:0][27:0] reference,
  input  logic [2:0]       interior,
  input  logic [2:0][18:0] a_pixel,
  input  logic [2:0][18:0] b_pixel,
  output logic [15:0]      mask
);

  logic [2:0][15:0] edge_mask;

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_edge
    logic [27:0]      a_wide;
    logic [27:0]      b_wide;
    logic [3:0][27:0] a_term;
    logic [3:0][27:0] b_term;

    assign a_wide = 28'($signed(a_pixel[edge_number]));
    assign b_wide = 28'($signed(b_pixel[edge_number]));

    // Steps -1 (ones' complement, the +1 comes later), 0, 1 and 2
    assign a_term[0] = ~a_wide;
    assign a_term[1] = 28'd0;
    assign a_term[2] = a_wide;
    assign a_term[3] = a_wide << 1;
    assign b_term[0] = ~b_wide;
    assign b_term[1] = 28'd0;
    assign b_term[2] = b_wide;
    assign b_term[3] = b_wide << 1;

    for (genvar row = 0; row < 4; row++) begin : g_row
      for (genvar col = 0; col < 4; col++) begin : g_col
        localparam logic [27:0] CORRECTION = 28'(col == 0) + 28'(row == 0);

        logic negative;

        assign negative = $signed(reference[edge_number] + a_term[col] + b_term[row] + CORRECTION) < 28'sd0;
        assign edge_mask[edge_number][4*row+col] = interior[edge_number] || !negative;
      end
    end
  end

  assign mask = edge_mask[0] & edge_mask[1] & edge_mask[2];

endmodule
