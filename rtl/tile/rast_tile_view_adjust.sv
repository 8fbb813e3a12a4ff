// ============================================================================
// rast_tile_view_adjust.sv
// Edge values at the first walk block of the view
// ============================================================================

module rast_tile_view_adjust #(
  parameter int INDEX_BITS = 2
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   mode,
  input  logic [2:0]                   slot,
  input  logic [1:0]                   scale,
  input  logic signed [16:0]           centre_offset_x,
  input  logic signed [16:0]           centre_offset_y,
  input  logic                         box_valid,
  input  logic [INDEX_BITS-1:0]        box_index,
  input  logic [8:0]                   box_col_first,
  input  logic [8:0]                   box_row_first,
  input  logic [1:0]                   box_col_reach,
  input  logic [2:0][16:0]             box_a,
  input  logic [2:0][16:0]             box_b,
  input  logic [2:0][32:0]             box_c,
  output logic                         edge_write,
  output logic [INDEX_BITS-1:0]        edge_index,
  output logic [181:0]                 edge_data
);

  // Constant left by the biased Booth rows of two products
  localparam logic [37:0] ROW_BIAS = 38'(-(64'd87381 << 21));

  logic [1:0]               col_offset;
  logic [1:0]               row_skip;
  logic signed [17:0]       x_direct;
  logic [3:1][17:0]         x_bin;
  logic signed [17:0]       x_base;
  logic signed [17:0]       y_direct;
  logic [3:1][17:0]         y_bin;
  logic signed [17:0]       y_base;
  logic [2:0][37:0]         c_biased;

  logic                     point_clock;
  logic                     point_valid;
  logic [INDEX_BITS-1:0]    point_index;
  logic signed [19:0]       point_x;
  logic signed [19:0]       point_y;
  logic [3:0][16:0]         point_steps;
  logic [5:0][8:0]          digit_single;
  logic [5:0][8:0]          digit_double;
  logic [5:0][8:0]          digit_negate;
  logic [5:0][8:0]          point_single;
  logic [5:0][8:0]          point_double;
  logic [5:0][8:0]          point_negate;
  logic [2:0][37:0]         point_c;

  logic                     product_clock;
  logic                     product_valid;
  logic [INDEX_BITS-1:0]    product_index;
  logic [3:0][16:0]         product_steps;
  logic [2:0][37:0]         product_sum;
  logic [2:0][37:0]         product_carry;
  logic [2:0][37:0]         tree_sum;
  logic [2:0][37:0]         tree_carry;

  // ---- First walk block ------------------------------------------------------

  rast_tile_bin_search u_search (
    .first_col_low (box_col_first[3:2]),
    .first_row_low (box_row_first[3:2]),
    .col_reach     (box_col_reach),
    .mode          (mode),
    .slot          (slot),
    .col_offset    (col_offset),
    .row_skip      (row_skip)
  );

  // ---- Sample point of the first block ---------------------------------------

  // The point is ((128 block + 8 - offset) << scale) on each axis. The sums
  // for every possible first bin are formed in parallel with the bin search
  // and picked afterwards to keep the search out of the adder path.
  assign x_direct = $signed({2'b00, box_col_first, 7'b0}) + 18'(centre_offset_x);
  assign y_direct = $signed({2'b00, box_row_first, 7'b0}) + 18'(centre_offset_y);

  for (genvar step = 1; step < 4; step++) begin : g_x_bin
    assign x_bin[step] = $signed({1'b0, {1'b0, box_col_first[8:2]} + 8'(step), 9'b0}) + 18'(centre_offset_x);
    assign y_bin[step] = $signed({1'b0, {1'b0, box_row_first[8:2]} + 8'(step), 9'b0}) + 18'(centre_offset_y);
  end

  always_comb begin
    case (col_offset)
      2'd0:    x_base = x_direct;
      2'd1:    x_base = $signed(x_bin[1]);
      2'd2:    x_base = $signed(x_bin[2]);
      default: x_base = $signed(x_bin[3]);
    endcase
  end

  always_comb begin
    case (row_skip)
      2'd0:    y_base = y_direct;
      2'd1:    y_base = $signed(y_bin[1]);
      2'd2:    y_base = $signed(y_bin[2]);
      default: y_base = $signed(y_bin[3]);
    endcase
  end

  // Booth digits of A (multipliers 0 to 2) and B (3 to 5)
  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_encode
    rast_tile_booth_encode u_a_digits (
      .multiplier (box_a[edge_number]),
      .single     (digit_single[edge_number]),
      .double     (digit_double[edge_number]),
      .negate     (digit_negate[edge_number])
    );

    rast_tile_booth_encode u_b_digits (
      .multiplier (box_b[edge_number]),
      .single     (digit_single[edge_number+3]),
      .double     (digit_double[edge_number+3]),
      .negate     (digit_negate[edge_number+3])
    );
  end

  // Constant term with the Booth bias and the two top-digit carries
  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_bias
    logic [1:0] top_carries;

    assign top_carries = {1'b0, box_a[edge_number][16]} + {1'b0, box_b[edge_number][16]};
    assign c_biased[edge_number] = 38'($signed(box_c[edge_number])) + ROW_BIAS + (38'(top_carries) << 16);
  end

  // Point register
  rast_clock_gate u_point_gate (
    .clk         (core_clk),
    .enable      (box_valid),
    .test_enable (scan_en),
    .gated_clk   (point_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= box_valid;
    end
  end

  always_ff @(posedge point_clock) begin
    point_index  <= box_index;
    point_x      <= 20'(x_base) <<< scale;
    point_y      <= 20'(y_base) <<< scale;
    point_steps  <= {box_b[1], box_b[0], box_a[1], box_a[0]};
    point_single <= digit_single;
    point_double <= digit_double;
    point_negate <= digit_negate;
    point_c      <= c_biased;
  end

  // ---- Products --------------------------------------------------------------

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_product
    logic [8:0][37:0]  a_rows;
    logic [8:0][37:0]  b_rows;
    logic [18:0][37:0] all_rows;

    rast_tile_booth_rows u_a_rows (
      .single       (point_single[edge_number]),
      .double       (point_double[edge_number]),
      .negate       (point_negate[edge_number]),
      .multiplicand (point_x),
      .rows         (a_rows)
    );

    rast_tile_booth_rows u_b_rows (
      .single       (point_single[edge_number+3]),
      .double       (point_double[edge_number+3]),
      .negate       (point_negate[edge_number+3]),
      .multiplicand (point_y),
      .rows         (b_rows)
    );

    assign all_rows = {point_c[edge_number], b_rows, a_rows};

    rast_tile_csa_tree #(
      .ROWS  (19),
      .WIDTH (38)
    ) u_tree (
      .rows  (all_rows),
      .sum   (tree_sum[edge_number]),
      .carry (tree_carry[edge_number])
    );
  end

  // Product register
  rast_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (point_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= point_valid;
    end
  end

  always_ff @(posedge product_clock) begin
    product_index    <= point_index;
    product_steps    <= point_steps;
    product_sum      <= tree_sum;
    product_carry    <= tree_carry;
  end

  // ---- Final add, edge write -------------------------------------------------

  assign edge_write = product_valid;
  assign edge_index = product_index;
  assign edge_data  = {product_sum[2] + product_carry[2],
                       product_sum[1] + product_carry[1],
                       product_sum[0] + product_carry[0],
                       product_steps[3],
                       product_steps[2],
                       product_steps[1],
                       product_steps[0]};

endmodule
