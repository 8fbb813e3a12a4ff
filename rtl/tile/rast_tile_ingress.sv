// ============================================================================
// rast_tile_ingress.sv
// Broadcast register, view box and place write
// ============================================================================

module rast_tile_ingress #(
  parameter int INDEX_BITS = 2
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         bc_valid,
  input  logic [246:0]                 bc_data,
  input  logic [1:0]                   scale,
  input  logic signed [12:0]           pixel_offset_x,
  input  logic signed [12:0]           pixel_offset_y,
  input  logic [INDEX_BITS-1:0]        alloc_index,
  output logic                         arrival,
  output logic                         place_write,
  output logic [INDEX_BITS-1:0]        place_index,
  output logic [47:0]                  place_data,
  output logic                         box_valid,
  output logic [INDEX_BITS-1:0]        box_index,
  output logic [8:0]                   box_col_first,
  output logic [8:0]                   box_row_first,
  output logic [1:0]                   box_col_reach,
  output logic [2:0][16:0]             box_a,
  output logic [2:0][16:0]             box_b,
  output logic [2:0][32:0]             box_c
);

  localparam logic [35:0] EMPTY_BOX = {9'd0, 9'd511, 9'd0, 9'd511};

  logic         in_clock;
  logic [246:0] in_data;
  logic         box_clock;
  logic [8:0]   col_first;
  logic [8:0]   col_last;
  logic [8:0]   row_first;
  logic [8:0]   row_last;
  logic         col_empty;
  logic         row_empty;
  logic [35:0]  view_blocks;
  logic [6:0]   bin_span;

  // ---- Ingress register ------------------------------------------------------

  // Captured before any logic
  rast_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= bc_valid;
    end
  end

  always_ff @(posedge in_clock) begin
    in_data <= bc_data;
  end

  // ---- View box --------------------------------------------------------------

  rast_tile_view_axis u_cols (
    .block_first  (in_data[209:201]),
    .block_last   (in_data[218:210]),
    .scale        (scale),
    .pixel_offset (pixel_offset_x),
    .view_first   (col_first),
    .view_last    (col_last),
    .empty        (col_empty)
  );

  rast_tile_view_axis u_rows (
    .block_first  (in_data[227:219]),
    .block_last   (in_data[236:228]),
    .scale        (scale),
    .pixel_offset (pixel_offset_y),
    .view_first   (row_first),
    .view_last    (row_last),
    .empty        (row_empty)
  );

  // An empty view box is stored with its first block past its last one
  assign view_blocks = (col_empty || row_empty) ? EMPTY_BOX : {row_last, row_first, col_last, col_first};

  // ---- Place write -----------------------------------------------------------

  assign place_write = arrival;
  assign place_index = alloc_index;
  assign place_data  = {scale, in_data[246:237], view_blocks};

  // ---- Box register ----------------------------------------------------------

  assign bin_span = view_blocks[17:11] - view_blocks[8:2];

  rast_clock_gate u_box_gate (
    .clk         (core_clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (box_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      box_valid <= 1'b0;
    end else begin
      box_valid <= arrival;
    end
  end

  always_ff @(posedge box_clock) begin
    box_index     <= alloc_index;
    box_col_first <= view_blocks[8:0];
    box_row_first <= view_blocks[26:18];
    box_col_reach <= (bin_span > 7'd3) ? 2'd3 : bin_span[1:0];
    box_a[0]      <= in_data[16:0];
    box_b[0]      <= in_data[33:17];
    box_c[0]      <= in_data[66:34];
    box_a[1]      <= in_data[83:67];
    box_b[1]      <= in_data[100:84];
    box_c[1]      <= in_data[133:101];
    box_a[2]      <= in_data[150:134];
    box_b[2]      <= in_data[167:151];
    box_c[2]      <= in_data[200:168];
  end

endmodule
