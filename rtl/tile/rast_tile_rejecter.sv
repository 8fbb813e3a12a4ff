// ============================================================================
// rast_tile_rejecter.sv
// Trivial-reject test of 8x8 blocks
// ============================================================================

// The first stage reduces the corner value and the value at block pixel
// (1, 1) to carry-save form, and the second resolves them. A failing block is
// dropped without costing the evaluator a cycle. The hold register takes one
// accepted block while the evaluator is busy. A block leaves the second stage
// only when the hold register is empty or emptying, so the late reject result
// never gates the flow upstream.
module rast_tile_rejecter #(
  parameter int INDEX_BITS = 2
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         block_load,
  input  logic                         block_valid,
  input  logic                         block_token,
  input  logic                         block_last,
  input  logic [INDEX_BITS-1:0]        block_index,
  input  logic [8:0]                   block_col,
  input  logic [8:0]                   block_row,
  input  logic [2:0][27:0]             block_sum,
  input  logic [2:0][27:0]             block_carry,
  input  logic [2:0]                   block_inside,
  input  logic [2:0]                   block_outside,
  output logic                         block_taken,
  input  logic [69:0]                  step_data,
  input  logic                         accept_ready,
  output logic                         accept_valid,
  output logic [2:0][27:0]             accept_centre,
  output logic [2:0]                   accept_inside,
  output logic [8:0]                   accept_col,
  output logic [8:0]                   accept_row,
  output logic [INDEX_BITS-1:0]        accept_next_index,
  output logic [1:0]                   free_count
);

  // ---- Steps of the walker's triangle ----------------------------------------

  logic [2:0][18:0] read_a;
  logic [2:0][18:0] read_b;
  logic             step_clock;
  logic [2:0][18:0] a_pixel;
  logic [2:0][18:0] b_pixel;

  rast_tile_step_unpack u_unpack (
    .a0      (step_data[16:0]),
    .a1      (step_data[33:17]),
    .b0      (step_data[50:34]),
    .b1      (step_data[67:51]),
    .scale   (step_data[69:68]),
    .a_pixel (read_a),
    .b_pixel (read_b)
  );

  rast_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    a_pixel <= read_a;
    b_pixel <= read_b;
  end

  // ---- Stage one: carry-save reduction ---------------------------------------

  logic [2:0][27:0] corner_sum;
  logic [2:0][27:0] corner_carry;
  logic [2:0][27:0] centre_sum;
  logic [2:0][27:0] centre_carry;

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_reduce
    logic              a_rising;
    logic              b_rising;
    logic [27:0]       a_wide;
    logic [27:0]       b_wide;
    logic [5:0][27:0]  corner_rows;
    logic [3:0][27:0]  centre_rows;

    // The largest value in the block lies seven pixels along every rising axis
    assign a_rising = !a_pixel[edge_number][18];
    assign b_rising = !b_pixel[edge_number][18];
    assign a_wide   = 28'($signed(a_pixel[edge_number]));
    assign b_wide   = 28'($signed(b_pixel[edge_number]));

    assign corner_rows[0] = block_sum[edge_number];
    assign corner_rows[1] = block_carry[edge_number];
    assign corner_rows[2] = a_rising ? ((a_wide << 3) | 28'd1) : 28'd0;
    assign corner_rows[3] = a_rising ? ~a_wide : 28'd0;
    assign corner_rows[4] = b_rising ? ((b_wide << 3) | 28'd1) : 28'd0;
    assign corner_rows[5] = b_rising ? ~b_wide : 28'd0;

    // Value at block pixel (1, 1)
    assign centre_rows[0] = block_sum[edge_number];
    assign centre_rows[1] = block_carry[edge_number];
    assign centre_rows[2] = a_wide;
    assign centre_rows[3] = b_wide;

    rast_tile_csa_tree #(
      .ROWS  (6),
      .WIDTH (28)
    ) u_corner (
      .rows  (corner_rows),
      .sum   (corner_sum[edge_number]),
      .carry (corner_carry[edge_number])
    );

    rast_tile_csa_tree #(
      .ROWS  (4),
      .WIDTH (28)
    ) u_centre (
      .rows  (centre_rows),
      .sum   (centre_sum[edge_number]),
      .carry (centre_carry[edge_number])
    );
  end

  // ---- Test register ---------------------------------------------------------

  logic                    test_clock;
  logic                    test_valid;
  logic                    test_token;
  logic                    test_last;
  logic [INDEX_BITS-1:0]   test_index;
  logic [8:0]              test_col;
  logic [8:0]              test_row;
  logic [2:0]              test_inside;
  logic [2:0]              test_outside;
  logic [2:0][27:0]        test_corner_sum;
  logic [2:0][27:0]        test_corner_carry;
  logic [2:0][27:0]        test_centre_sum;
  logic [2:0][27:0]        test_centre_carry;
  logic                    test_taken;

  rast_clock_gate u_test_gate (
    .clk         (core_clk),
    .enable      (block_taken),
    .test_enable (scan_en),
    .gated_clk   (test_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= block_taken || (test_valid && !test_taken);
    end
  end

  always_ff @(posedge test_clock) begin
    test_token        <= block_token;
    test_last         <= block_last;
    test_index        <= block_index;
    test_col          <= block_col;
    test_row          <= block_row;
    test_inside       <= block_inside;
    test_outside      <= block_outside;
    test_corner_sum   <= corner_sum;
    test_corner_carry <= corner_carry;
    test_centre_sum   <= centre_sum;
    test_centre_carry <= centre_carry;
  end

  // ---- Stage two: corner signs and block centre ------------------------------

  logic [2:0]       edge_fails;
  logic             rejected;
  logic [2:0][27:0] centre;

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_resolve
    logic corner_negative;

    assign corner_negative = $signed(test_corner_sum[edge_number] + test_corner_carry[edge_number]) < 28'sd0;
    assign edge_fails[edge_number] = test_outside[edge_number] || (!test_inside[edge_number] && corner_negative);
    assign centre[edge_number] = test_centre_sum[edge_number] + test_centre_carry[edge_number];
  end

  // Any failing edge rejects
  assign rejected = test_token || (edge_fails != 3'b000);

  // ---- Hold register ---------------------------------------------------------

  logic                    hold_clock;
  logic                    hold_valid;
  logic                    hold_last;
  logic [INDEX_BITS-1:0]   hold_index;
  logic [8:0]              hold_col;
  logic [8:0]              hold_row;
  logic [2:0]              hold_inside;
  logic [2:0][27:0]        hold_centre;
  logic                    hold_load;
  logic                    hold_valid_next;
  logic [INDEX_BITS-1:0]   hold_index_next;
  logic [INDEX_BITS-1:0]   test_index_next;
  logic                    accept_last;

  // Flow
  assign test_taken  = test_valid && (!hold_valid || accept_ready);
  assign block_taken = block_valid && (!test_valid || test_taken);

  assign hold_load       = test_valid && (hold_valid ? accept_ready : !accept_ready);
  assign hold_valid_next = hold_load ? !rejected : (hold_valid && !accept_ready);

  rast_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge hold_clock) begin
    hold_last   <= test_last;
    hold_index  <= test_index;
    hold_col    <= test_col;
    hold_row    <= test_row;
    hold_inside <= test_inside;
    hold_centre <= centre;
  end

  // ---- Offer to the evaluator ------------------------------------------------

  assign accept_valid  = hold_valid || (test_valid && !rejected);
  assign accept_last   = hold_valid ? hold_last : test_last;
  assign accept_col    = hold_valid ? hold_col : test_col;
  assign accept_row    = hold_valid ? hold_row : test_row;
  assign accept_inside = hold_valid ? hold_inside : test_inside;
  assign accept_centre = hold_valid ? hold_centre : centre;

  // The evaluator's step and tag reads are addressed one cycle ahead, with
  // the entry of whichever block it can take next.
  assign hold_index_next   = hold_load ? test_index : hold_index;
  assign test_index_next   = block_taken ? block_index : test_index;
  assign accept_next_index = hold_valid_next ? hold_index_next : test_index_next;

  // ---- Entries done with ------------------------------------------------------

  // An entry is finished when its last block enters the evaluator, which has
  // then read its steps and tag, or when its last block is dropped. A dropped
  // block only leaves while the hold register is empty or emptying, so
  // entries finish in order.
  assign free_count = 2'(accept_ready && accept_valid && accept_last)
                    + 2'(test_taken && rejected && test_last);

endmodule
