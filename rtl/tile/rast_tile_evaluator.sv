// ============================================================================
// rast_tile_evaluator.sv
// Stamp sequencing and coverage, one stamp per cycle
// ============================================================================

// Edge values arrive at block pixel (1, 1) and are covered there as stamp 0
// while the value of the next stamp is formed, so the stamp adder runs one
// stamp ahead of the coverage logic.
module rast_tile_evaluator (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              accept_valid,
  input  logic [2:0][27:0]  accept_centre,
  input  logic [2:0]        accept_inside,
  input  logic [8:0]        accept_col,
  input  logic [8:0]        accept_row,
  output logic              accept_ready,
  input  logic [69:0]       step_data,
  input  logic [9:0]        tag_data,
  input  logic              stall,
  output logic              busy,
  output logic              stamp_valid,
  output logic [15:0]       stamp_mask,
  output logic [9:0]        stamp_x,
  output logic [9:0]        stamp_y,
  output logic [9:0]        stamp_tag
);

  // ---- Block register --------------------------------------------------------

  logic             block_clock;
  logic             block_valid;
  logic [2:0][27:0] block_centre;
  logic [2:0]       block_inside;
  logic [8:0]       block_col;
  logic [8:0]       block_row;
  logic [9:0]       block_tag;
  logic [2:0][18:0] read_a;
  logic [2:0][18:0] read_b;
  logic [2:0][18:0] a_pixel;
  logic [2:0][18:0] b_pixel;
  logic [1:0]       stamp;
  logic             stamp_second;
  logic             stamp_third;
  logic             fire;
  logic             block_done;
  logic             block_enter;

  // Block flow
  assign fire         = block_valid && !stall;
  assign block_done   = fire && (stamp == 2'd3);
  assign accept_ready = !block_valid || block_done;
  assign block_enter  = accept_ready && accept_valid;

  rast_tile_step_unpack u_unpack (
    .a0      (step_data[16:0]),
    .a1      (step_data[33:17]),
    .b0      (step_data[50:34]),
    .b1      (step_data[67:51]),
    .scale   (step_data[69:68]),
    .a_pixel (read_a),
    .b_pixel (read_b)
  );

  rast_clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (block_enter),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_valid  <= 1'b0;
      stamp        <= 2'd0;
      stamp_second <= 1'b0;
      stamp_third  <= 1'b0;
    end else begin
      if (accept_ready) begin
        block_valid <= accept_valid;
      end
      if (fire) begin
        stamp        <= stamp + 2'd1;
        stamp_second <= stamp == 2'd0;
        stamp_third  <= stamp == 2'd1;
      end
    end
  end

  always_ff @(posedge block_clock) begin
    block_centre <= accept_centre;
    block_inside <= accept_inside;
    block_col    <= accept_col;
    block_row    <= accept_row;
    block_tag    <= tag_data;
    a_pixel      <= read_a;
    b_pixel      <= read_b;
  end

  // ---- Stamp values ----------------------------------------------------------

  // Stamps go (0,0), (1,0), (0,1), (1,1), four pixels apart. The value
  // register holds the current stamp's value and takes the next one as the
  // stamp is covered.
  logic             value_clock;
  logic [2:0][27:0] stamp_value;
  logic [2:0][27:0] next_value;

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_next
    logic [27:0] base;
    logic [27:0] offset;

    assign base   = stamp_third ? stamp_value[edge_number] : block_centre[edge_number];
    assign offset = stamp_second ? (28'($signed(b_pixel[edge_number])) << 2) : (28'($signed(a_pixel[edge_number])) << 2);
    assign next_value[edge_number] = base + offset;
  end

  rast_clock_gate u_value_gate (
    .clk         (core_clk),
    .enable      (block_enter || (fire && (stamp != 2'd3))),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    stamp_value <= block_enter ? accept_centre : next_value;
  end

  // ---- Coverage --------------------------------------------------------------

  logic [15:0]      mask;
  logic             stamp_clock;

  rast_tile_stamp_cover u_cover (
    .reference (stamp_value),
    .interior  (block_inside),
    .a_pixel   (a_pixel),
    .b_pixel   (b_pixel),
    .mask      (mask)
  );

  rast_clock_gate u_stamp_gate (
    .clk         (core_clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (stamp_clock)
  );

  // Stamp register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stamp_valid <= 1'b0;
    end else if (!stall) begin
      stamp_valid <= block_valid;
    end
  end

  always_ff @(posedge stamp_clock) begin
    stamp_mask <= mask;
    stamp_x    <= {block_col, stamp[0]};
    stamp_y    <= {block_row, stamp[1]};
    stamp_tag  <= block_tag;
  end

  assign busy = block_valid || stamp_valid;

endmodule
