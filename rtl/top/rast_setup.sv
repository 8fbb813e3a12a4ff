// ============================================================================
// rast_setup.sv
// Triangle setup, stages S1 to S4
// ============================================================================

module rast_setup
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,
  input  setup_config_t          setup_config,

  // From the link register
  input  logic                   link_valid,
  input  link_triangle_t         link_triangle,

  // To the triangle buffer
  output logic                   cull_release,
  output logic                   entry_valid,
  output logic [ENTRY_WIDTH-1:0] entry
);

  // ==========================================================================
  // S1: edge steps, canonical box, Booth digits of y
  // ==========================================================================
  logic [2:0][15:0] vertex_x;
  logic [2:0][15:0] vertex_y;
  logic [2:0][16:0] step_a;
  logic [2:0][16:0] step_b;

  assign vertex_x[0] = link_triangle.x0;
  assign vertex_x[1] = link_triangle.x1;
  assign vertex_x[2] = link_triangle.x2;
  assign vertex_y[0] = link_triangle.y0;
  assign vertex_y[1] = link_triangle.y1;
  assign vertex_y[2] = link_triangle.y2;

  // A = y_k - y_k+1, B = x_k+1 - x_k
  for (genvar k = 0; k < 3; k++) begin : g_steps
    assign step_a[k] = {1'b0, vertex_y[k]} - {1'b0, vertex_y[(k+1)%3]};
    assign step_b[k] = {1'b0, vertex_x[(k+1)%3]} - {1'b0, vertex_x[k]};
  end

  // Order of three coordinates, as selects for the smallest and largest
  function automatic logic [5:0] order(input logic [15:0] c0, input logic [15:0] c1, input logic [15:0] c2);
    logic       less01;
    logic       less02;
    logic       less12;
    logic [2:0] smallest;
    logic [2:0] largest;
    less01      = c0 < c1;
    less02      = c0 < c2;
    less12      = c1 < c2;
    smallest[0] = less01 && less02;
    smallest[1] = !less01 && less12;
    smallest[2] = !smallest[0] && !smallest[1];
    largest[0]  = !less01 && !less02;
    largest[1]  = less01 && !less12;
    largest[2]  = !largest[0] && !largest[1];
    return {largest, smallest};
  endfunction

  // Canonical block box of the half-open extent [min, max). The first and
  // last block of every vertex are formed beside the comparisons and then
  // selected. A triangle with max = min on an axis has zero area.
  logic [2:0]      x_smallest;
  logic [2:0]      x_largest;
  logic [2:0]      y_smallest;
  logic [2:0]      y_largest;
  logic [2:0][8:0] x_last_block;
  logic [2:0][8:0] y_last_block;
  logic [8:0]      col_first;
  logic [8:0]      col_last;
  logic [8:0]      row_first;
  logic [8:0]      row_last;

  assign {x_largest, x_smallest} = order(vertex_x[0], vertex_x[1], vertex_x[2]);
  assign {y_largest, y_smallest} = order(vertex_y[0], vertex_y[1], vertex_y[2]);

  for (genvar k = 0; k < 3; k++) begin : g_block
    logic [15:0] x_below;
    logic [15:0] y_below;
    assign x_below         = vertex_x[k] - 16'd1;
    assign y_below         = vertex_y[k] - 16'd1;
    assign x_last_block[k] = x_below[15:7];
    assign y_last_block[k] = y_below[15:7];
  end

  function automatic logic [8:0] pick(input logic [2:0] select, input logic [2:0][8:0] value);
    return ({9{select[0]}} & value[0]) | ({9{select[1]}} & value[1]) | ({9{select[2]}} & value[2]);
  endfunction

  assign col_first = pick(x_smallest, {vertex_x[2][15:7], vertex_x[1][15:7], vertex_x[0][15:7]});
  assign col_last  = pick(x_largest, x_last_block);
  assign row_first = pick(y_smallest, {vertex_y[2][15:7], vertex_y[1][15:7], vertex_y[0][15:7]});
  assign row_last  = pick(y_largest, y_last_block);

  // S1 register
  logic             s1_valid;
  logic             s1_clk;
  logic [2:0][15:0] s1_x;
  booth_t [2:0]     s1_y;
  logic [2:0][16:0] s1_a;
  logic [2:0][16:0] s1_b;
  logic [8:0]       s1_block_col_first;
  logic [8:0]       s1_block_col_last;
  logic [8:0]       s1_block_row_first;
  logic [8:0]       s1_block_row_last;
  logic [9:0]       s1_tag;
  logic [3:0]       s1_view_mask;

  rast_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (link_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_x               <= vertex_x;
    s1_y[0]            <= booth_encode(vertex_y[0]);
    s1_y[1]            <= booth_encode(vertex_y[1]);
    s1_y[2]            <= booth_encode(vertex_y[2]);
    s1_a               <= step_a;
    s1_b               <= step_b;
    s1_block_col_first <= col_first;
    s1_block_col_last  <= col_last;
    s1_block_row_first <= row_first;
    s1_block_row_last  <= row_last;
    s1_tag             <= link_triangle.tag;
    s1_view_mask       <= link_triangle.view_mask;
  end

  // ==========================================================================
  // S2: top-left edges, edge constants, view boxes
  // ==========================================================================
  // Top-left edges. A non-degenerate edge is top-left in exactly one
  // orientation, and a degenerate one makes the area zero, so the bias for
  // a flipped edge follows from this one.
  logic [2:0] top_left;

  for (genvar k = 0; k < 3; k++) begin : g_top_left
    logic a_zero;
    logic b_zero;
    assign a_zero      = (s1_a[k] == 17'd0);
    assign b_zero      = (s1_b[k] == 17'd0);
    assign top_left[k] = (!s1_a[k][16] && !a_zero) || (a_zero && !s1_b[k][16] && !b_zero);
  end

  // C_k = x_k y_k+1 - x_k+1 y_k less the fill-rule bias, left as two rows
  // modulo 2^34
  logic [2:0][33:0] c_sum;
  logic [2:0][33:0] c_carry;

  for (genvar k = 0; k < 3; k++) begin : g_edge_constant
    rast_edge_constant u_edge_constant (
      .x_first         (s1_x[k]),
      .y_second_digits (s1_y[(k+1)%3]),
      .x_second        (s1_x[(k+1)%3]),
      .y_first_digits  (s1_y[k]),
      .bias            (!top_left[k]),
      .constant_sum    (c_sum[k]),
      .constant_carry  (c_carry[k])
    );
  end

  // View boxes
  logic [3:0]      view_nonempty;
  logic [3:0][6:0] view_col_first;
  logic [3:0][6:0] view_col_last;
  logic [3:0][6:0] view_row_first;
  logic [3:0][6:0] view_row_last;

  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    rast_view_box u_view_box (
      .block_col_first (s1_block_col_first),
      .block_col_last  (s1_block_col_last),
      .block_row_first (s1_block_row_first),
      .block_row_last  (s1_block_row_last),
      .scale           (setup_config.scale[v]),
      .first_x         (setup_config.first_x[v]),
      .last_x          (setup_config.last_x[v]),
      .first_y         (setup_config.first_y[v]),
      .last_y          (setup_config.last_y[v]),
      .nonempty        (view_nonempty[v]),
      .bin_col_first   (view_col_first[v]),
      .bin_col_last    (view_col_last[v]),
      .bin_row_first   (view_row_first[v]),
      .bin_row_last    (view_row_last[v])
    );
  end

  // S2 register
  logic             s2_valid;
  logic             s2_clk;
  logic [2:0][33:0] s2_c_sum;
  logic [2:0][33:0] s2_c_carry;
  logic [2:0][16:0] s2_a;
  logic [2:0][16:0] s2_b;
  logic [35:0]      s2_box;
  logic [3:0]       s2_view_nonempty;
  logic [3:0][6:0]  s2_view_col_first;
  logic [3:0][6:0]  s2_view_col_last;
  logic [3:0][6:0]  s2_view_row_first;
  logic [3:0][6:0]  s2_view_row_last;
  logic [2:0]       s2_top_left;
  logic [9:0]       s2_tag;
  logic [3:0]       s2_view_mask;

  rast_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_c_sum          <= c_sum;
    s2_c_carry        <= c_carry;
    s2_a              <= s1_a;
    s2_b              <= s1_b;
    s2_box            <= {s1_block_row_last, s1_block_row_first, s1_block_col_last, s1_block_col_first};
    s2_view_nonempty  <= view_nonempty;
    s2_view_col_first <= view_col_first;
    s2_view_col_last  <= view_col_last;
    s2_view_row_first <= view_row_first;
    s2_view_row_last  <= view_row_last;
    s2_top_left       <= top_left;
    s2_tag            <= s1_tag;
    s2_view_mask      <= s1_view_mask;
  end

  // ==========================================================================
  // S3: edge constants, area, tile targeting
  // ==========================================================================
  // Each biased C_k fits in 33 bits, so the low 33 bits of its two rows give
  // it exactly. The six rows give area2 modulo 2^34 once the three biases
  // are added back in the free low bits of the carry rows.
  logic [2:0][32:0] edge_c;
  logic [2:0][16:0] negative_a;
  logic [2:0][16:0] negative_b;

  for (genvar k = 0; k < 3; k++) begin : g_edge_c
    assign edge_c[k]     = s2_c_sum[k][32:0] + s2_c_carry[k][32:0];
    assign negative_a[k] = 17'd0 - s2_a[k];
    assign negative_b[k] = 17'd0 - s2_b[k];
  end

  // area2 = C_0 + C_1 + C_2, of which only the sign and a zero test are kept
  carry_save_t area_level1_low;
  carry_save_t area_level1_high;
  carry_save_t area_level2;
  carry_save_t area_level3;
  logic [2:0]  bias;
  logic [33:0] area;
  logic        area_negative;
  logic        area_zero;

  assign bias             = ~s2_top_left;
  assign area_level1_low  = compress(s2_c_sum[0], s2_c_carry[0], s2_c_sum[1]);
  assign area_level1_high = compress(s2_c_carry[1], s2_c_sum[2], s2_c_carry[2]);
  assign area_level2      = compress(area_level1_low.sum, area_level1_low.carry | {33'd0, bias[0]}, area_level1_high.sum);
  assign area_level3      = compress(area_level2.sum, area_level2.carry | {33'd0, bias[1]}, area_level1_high.carry | {33'd0, bias[2]});
  assign area             = area_level3.sum + area_level3.carry;
  assign area_negative    = area[33];

  // Zero test on the two rows, without the carry chain
  assign area_zero = ((area_level3.sum ^ area_level3.carry) == ((area_level3.sum | area_level3.carry) << 1));

  // Bin span of each view, saturated at 3
  logic [3:0][1:0] view_col_span;
  logic [3:0][1:0] view_row_reach;
  logic [3:0]      view_row_span;

  for (genvar v = 0; v < VIEWS; v++) begin : g_span
    logic [6:0] col_span;
    logic [6:0] row_span;
    assign col_span          = s2_view_col_last[v] - s2_view_col_first[v];
    assign row_span          = s2_view_row_last[v] - s2_view_row_first[v];
    assign view_col_span[v]  = (col_span > 7'd3) ? 2'd3 : col_span[1:0];
    assign view_row_reach[v] = (row_span > 7'd3) ? 2'd3 : row_span[1:0];
    assign view_row_span[v]  = row_span != 7'd0;
  end

  // Effective view mask and tile targeting
  logic [1:0] view_count_code;
  logic [3:0] views_enabled;
  logic [3:0] view_mask_effective;
  logic [7:0] tile_mask;

  assign view_count_code = setup_config.views;

  always_comb begin
    case (view_count_code)
      2'd0:    views_enabled = 4'b0001;
      2'd1:    views_enabled = 4'b0011;
      2'd2:    views_enabled = 4'b0111;
      default: views_enabled = 4'b1111;
    endcase
  end

  assign view_mask_effective = s2_view_mask & views_enabled;

  // A bin range [first, first + span] holds a bin of residue r modulo m when
  // (r - first) mod m <= span. With two views the residue is that of bx + by,
  // whose range is the sum of the two spans.
  for (genvar t = 0; t < TILES; t++) begin : g_target
    localparam logic [1:0] COL4      = 2'(t % 4);
    localparam logic       ROW2      = 1'((t / 4) % 2);
    localparam int         VIEW_TWO  = t / 4;
    localparam int         VIEW_FOUR = t / 2;
    localparam logic       COL2      = 1'(t % 2);
    localparam logic [1:0] SUM4      = 2'(t % 4);
    logic       hit_one;
    logic       hit_two;
    logic       hit_four;
    logic [1:0] sum_first;
    logic [2:0] sum_span;

    assign sum_first = s2_view_col_first[VIEW_TWO][1:0] + s2_view_row_first[VIEW_TWO][1:0];
    assign sum_span  = {1'b0, view_col_span[VIEW_TWO]} + {1'b0, view_row_reach[VIEW_TWO]};

    assign hit_one  = view_mask_effective[0]
                   && s2_view_nonempty[0]
                   && ((COL4 - s2_view_col_first[0][1:0]) <= view_col_span[0])
                   && ((ROW2 == s2_view_row_first[0][0]) || view_row_span[0]);
    assign hit_two  = view_mask_effective[VIEW_TWO]
                   && s2_view_nonempty[VIEW_TWO]
                   && ((sum_span > 3'd2) || ({1'b0, SUM4 - sum_first} <= sum_span));
    assign hit_four = view_mask_effective[VIEW_FOUR]
                   && s2_view_nonempty[VIEW_FOUR]
                   && ((COL2 == (s2_view_col_first[VIEW_FOUR][0] ^ s2_view_row_first[VIEW_FOUR][0]))
                       || (view_col_span[VIEW_FOUR] != 2'd0)
                       || view_row_span[VIEW_FOUR]);

    always_comb begin
      case (view_count_code)
        2'd0:    tile_mask[t] = hit_one;
        2'd1:    tile_mask[t] = hit_two;
        default: tile_mask[t] = hit_four;
      endcase
    end
  end

  // S3 register
  logic             s3_valid;
  logic             s3_clk;
  logic [2:0][16:0] s3_a;
  logic [2:0][16:0] s3_b;
  logic [2:0][16:0] s3_negative_a;
  logic [2:0][16:0] s3_negative_b;
  logic [2:0][32:0] s3_c;
  logic             s3_area_negative;
  logic             s3_area_zero;
  logic [35:0]      s3_box;
  logic [9:0]       s3_tag;
  logic [7:0]       s3_tile_mask;

  rast_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_a              <= s2_a;
    s3_b              <= s2_b;
    s3_negative_a     <= negative_a;
    s3_negative_b     <= negative_b;
    s3_c              <= edge_c;
    s3_area_negative  <= area_negative;
    s3_area_zero      <= area_zero;
    s3_box            <= s2_box;
    s3_tag            <= s2_tag;
    s3_tile_mask      <= tile_mask;
  end

  // ==========================================================================
  // S4: culling and orientation
  // ==========================================================================
  logic culled;
  logic cull_back;
  logic cull_front;

  assign cull_back  = setup_config.cull[0] && s3_area_negative;
  assign cull_front = setup_config.cull[1] && !s3_area_negative;
  assign culled     = s3_area_zero || cull_back || cull_front || (s3_tile_mask == 8'd0);

  assign cull_release = s3_valid && culled;

  // Negative area flips every edge so that inside is E >= 0. The biased
  // constant Z = C - b of an edge then becomes -C - (1 - b), which is ~Z.
  logic [2:0][16:0] final_a;
  logic [2:0][16:0] final_b;
  logic [2:0][32:0] final_c;

  for (genvar k = 0; k < 3; k++) begin : g_final
    assign final_a[k] = s3_area_negative ? s3_negative_a[k] : s3_a[k];
    assign final_b[k] = s3_area_negative ? s3_negative_b[k] : s3_b[k];
    assign final_c[k] = s3_c[k] ^ {33{s3_area_negative}};
  end

  // S4 register, written into the triangle buffer
  logic s4_clk;

  rast_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    entry <= {1'b0, s3_tile_mask, s3_tag, s3_box,
              final_c[2], final_b[2], final_a[2],
              final_c[1], final_b[1], final_a[1],
              final_c[0], final_b[0], final_a[0]};
  end

  // ==========================================================================
  // Stage valids
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid    <= 1'b0;
      s2_valid    <= 1'b0;
      s3_valid    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      s1_valid    <= link_valid;
      s2_valid    <= s1_valid;
      s3_valid    <= s2_valid;
      entry_valid <= s3_valid && !culled;
    end
  end

endmodule
