// ============================================================================
// rast_tile_walker.sv
// Bin walker stepping edge values block by block
// ============================================================================

// Edge values are kept at lattice points one bin apart, offset from the bin
// corners by the first block's clip (lattice_col and lattice_row). Bin and
// row jumps are then pure shifted adds, and every block is its bin's lattice
// value plus at most three block steps per axis. Blocks leave in carry-save
// form, 28 bits wide, with flags for edges far inside or outside the block.
module rast_tile_walker #(
  parameter int ENTRIES    = 4,
  parameter int INDEX_BITS = 2
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 mode,
  input  logic [2:0]                 slot,
  input  logic                       edge_write,
  output logic                       read_load,
  output logic [INDEX_BITS-1:0]      read_index,
  input  logic [207:0]               read_data,
  input  logic                       block_taken,
  output logic                       block_load,
  output logic                       block_valid,
  output logic                       block_token,
  output logic                       block_last,
  output logic [INDEX_BITS-1:0]      block_index,
  output logic [8:0]                 block_col,
  output logic [8:0]                 block_row,
  output logic [2:0][27:0]           block_sum,
  output logic [2:0][27:0]           block_carry,
  output logic [2:0]                 block_inside,
  output logic [2:0]                 block_outside
);

  localparam logic [2:0] STEP_IDLE   = 3'd0;
  localparam logic [2:0] STEP_LOAD   = 3'd1;
  localparam logic [2:0] STEP_NEXT   = 3'd2;
  localparam logic [2:0] STEP_OUT    = 3'd3;
  localparam logic [2:0] STEP_ANCHOR = 3'd4;

  localparam logic [1:0] JUMP_BIN    = 2'd0;
  localparam logic [1:0] JUMP_DOWN   = 2'd1;
  localparam logic [1:0] JUMP_ACROSS = 2'd2;

  localparam logic [1:0] MOVE_SAME = 2'd0;
  localparam logic [1:0] MOVE_BIN  = 2'd1;
  localparam logic [1:0] MOVE_ROW  = 2'd2;
  localparam logic [1:0] MOVE_DONE = 2'd3;

  // ---- Triangle queue --------------------------------------------------------

  logic [2:0]              step;
  logic [1:0]              jump;
  logic                    advance;
  logic                    want_next;
  logic                    take_next;
  logic [INDEX_BITS:0]     pending;
  logic [INDEX_BITS-1:0]   next_index;
  logic [INDEX_BITS-1:0]   index;

  assign advance    = !block_valid || block_taken;
  assign take_next  = (pending != '0) || edge_write;
  assign read_load  = advance && want_next && take_next;
  assign read_index = next_index;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending    <= '0;
      next_index <= '0;
    end else begin
      pending <= pending + (INDEX_BITS+1)'(edge_write) - (INDEX_BITS+1)'(read_load);
      if (read_load) begin
        next_index <= (next_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : next_index + 1'b1;
      end
    end
  end

  // ---- Entry fields on load --------------------------------------------------

  logic signed [16:0]      load_a0;
  logic signed [16:0]      load_a1;
  logic signed [16:0]      load_b0;
  logic signed [16:0]      load_b1;
  logic [2:0][33:0]        load_edge;
  logic [35:0]             load_box;
  logic [1:0]              load_scale;
  logic signed [16:0]      load_a2;
  logic signed [16:0]      load_b2;
  logic [1:0]              load_col_offset;
  logic [1:0]              load_row_skip;
  logic                    load_has_block;
  logic [6:0]              load_bin_col;
  logic [6:0]              load_bin_row;
  logic [8:0]              load_col;
  logic [8:0]              load_row;
  logic                    load_final;

  assign load_a0      = read_data[16:0];
  assign load_a1      = read_data[33:17];
  assign load_b0      = read_data[50:34];
  assign load_b1      = read_data[67:51];
  assign load_edge[0] = read_data[101:68];
  assign load_edge[1] = read_data[135:102];
  assign load_edge[2] = read_data[169:136];
  assign load_box     = read_data[205:170];
  assign load_scale   = read_data[207:206];
  // Edge 2 steps
  assign load_a2      = 17'(-(18'(load_a0) + 18'(load_a1)));
  assign load_b2      = 17'(-(18'(load_b0) + 18'(load_b1)));

  logic [6:0] load_col_span;
  logic [1:0] load_col_reach;

  assign load_col_span  = load_box[17:11] - load_box[8:2];
  assign load_col_reach = (load_col_span > 7'd3) ? 2'd3 : load_col_span[1:0];

  rast_tile_bin_search u_search (
    .first_col_low (load_box[3:2]),
    .first_row_low (load_box[21:20]),
    .col_reach     (load_col_reach),
    .mode          (mode),
    .slot          (slot),
    .col_offset    (load_col_offset),
    .row_skip      (load_row_skip)
  );

  // First block of the walk, and whether it is also the last one. The bin
  // spans are compared with small offsets to keep the adders off this path.
  logic [6:0] load_row_span;
  logic [2:0] load_col_period;
  logic [2:0] load_row_period;
  logic       load_box_valid;
  logic [1:0] load_col_high;
  logic [1:0] load_row_high;

  assign load_row_span   = load_box[35:29] - load_box[26:20];
  assign load_box_valid  = (load_box[8:0] <= load_box[17:9]) && (load_box[26:18] <= load_box[35:27]);
  assign load_col_period = (mode == 2'd2) ? 3'd2 : 3'd4;

  // Rows to the next own row
  always_comb begin
    case (mode)
      2'd0:    load_row_period = 3'd2;
      2'd1:    load_row_period = (load_col_offset != 2'd0) ? 3'd1 : (3'd4 - 3'(load_col_reach));
      default: load_row_period = (load_col_span != 7'd0) ? 3'd1 : 3'd2;
    endcase
  end

  assign load_has_block = load_box_valid
                       && (load_row_span >= 7'(load_row_skip))
                       && (load_col_span >= 7'(load_col_offset));

  // First block position
  assign load_bin_col = load_box[8:2] + 7'(load_col_offset);
  assign load_bin_row = load_box[26:20] + 7'(load_row_skip);
  assign load_col     = (load_col_offset == 2'd0) ? load_box[8:0] : {load_bin_col, 2'b00};
  assign load_row     = (load_row_skip != 2'd0) ? {load_bin_row, 2'b00} : load_box[26:18];

  // Single-block triangle
  assign load_col_high = (load_col_span == 7'(load_col_offset)) ? load_box[10:9] : 2'd3;
  assign load_row_high = (load_row_span == 7'(load_row_skip)) ? load_box[28:27] : 2'd3;
  assign load_final    = (load_col[1:0] == load_col_high)
                      && (load_row[1:0] == load_row_high)
                      && (load_col_span < (7'(load_col_offset) + 7'(load_col_period)))
                      && (load_row_span < (7'(load_row_skip) + 7'(load_row_period)));

  // ---- Triangle registers ----------------------------------------------------

  logic                    triangle_clock;
  logic [2:0][16:0]        a_step;
  logic [2:0][16:0]        b_step;
  logic [1:0]              scale;
  logic [35:0]             box;
  logic [1:0]              col_reach;
  logic [1:0]              lattice_col;
  logic [1:0]              lattice_row;
  logic                    has_block;

  rast_clock_gate u_triangle_gate (
    .clk         (core_clk),
    .enable      (advance && (step == STEP_LOAD)),
    .test_enable (scan_en),
    .gated_clk   (triangle_clock)
  );

  always_ff @(posedge triangle_clock) begin
    a_step      <= {load_a2, load_a1, load_a0};
    b_step      <= {load_b2, load_b1, load_b0};
    scale       <= load_scale;
    box         <= load_box;
    col_reach   <= load_col_reach;
    lattice_col <= load_col[1:0];
    lattice_row <= load_row[1:0];
    has_block   <= load_has_block;
  end

  // ---- Position and next move ------------------------------------------------

  logic [6:0] bin_col_first;
  logic [6:0] bin_col_last;
  logic [6:0] bin_row_first;
  logic [6:0] bin_row_last;
  logic       alternate;
  logic [6:0] bin_col;
  logic [6:0] bin_row;
  logic [1:0] col;
  logic [1:0] row;
  logic [6:0] row_start;

  logic [1:0] col_high;
  logic [1:0] row_high;
  logic [7:0] next_bin_col;
  logic [7:0] next_bin_row;
  logic [6:0] next_row_start;
  logic [1:0] row_lead;
  logic [2:0] row_down;
  logic [1:0] plan_left;
  logic       plan_down;
  logic       plan_double;
  logic       plan_negate;
  logic [1:0] move;
  logic [6:0] move_bin_col;
  logic [6:0] move_bin_row;
  logic [1:0] move_col;
  logic [1:0] move_row;

  assign bin_col_first = box[8:2];
  assign bin_col_last  = box[17:11];
  assign bin_row_first = box[26:20];
  assign bin_row_last  = box[35:29];
  assign alternate     = (mode == 2'd2) && (bin_col_last != bin_col_first);

  assign col_high     = (bin_col == bin_col_last) ? box[10:9] : 2'd3;
  assign row_high     = (bin_row == bin_row_last) ? box[28:27] : 2'd3;
  assign next_bin_col = {1'b0, bin_col} + ((mode == 2'd2) ? 8'd2 : 8'd4);
  assign next_bin_row = {1'b0, bin_row} + 8'(row_down);
  assign row_lead     = row_start[1:0] - bin_col_first[1:0];

  // Checkerboard ownership alternates the first bin between two columns
  logic next_row_odd;

  assign next_row_odd = slot[0] ^ bin_row[0] ^ alternate ^ bin_col_first[0];

  // Diagonal ownership moves the first bin one column left per row. From the
  // box's first column it wraps to the last own column that the box reaches,
  // skipping the rows in between.
  always_comb begin
    case (mode)
      2'd0: begin
        row_down       = 3'd2;
        next_row_start = row_start;
      end
      2'd1: begin
        if (row_lead != 2'd0) begin
          row_down       = 3'd1;
          next_row_start = row_start - 7'd1;
        end else begin
          row_down       = 3'd4 - 3'(col_reach);
          next_row_start = bin_col_first + 7'(col_reach);
        end
      end
      default: begin
        row_down       = alternate ? 3'd1 : 3'd2;
        next_row_start = alternate ? (bin_col_first + {6'd0, next_row_odd}) : row_start;
      end
    endcase
  end

  // Next block in walk order
  always_comb begin
    move_bin_col = bin_col;
    move_bin_row = bin_row;
    move_col     = col;
    move_row     = row;
    if (col != col_high) begin
      move     = MOVE_SAME;
      move_col = col + 2'd1;
    end else if (row != row_high) begin
      move     = MOVE_SAME;
      move_col = (bin_col == bin_col_first) ? box[1:0] : 2'd0;
      move_row = row + 2'd1;
    end else if (next_bin_col <= {1'b0, bin_col_last}) begin
      move         = MOVE_BIN;
      move_bin_col = next_bin_col[6:0];
      move_col     = 2'd0;
      move_row     = (bin_row == bin_row_first) ? box[19:18] : 2'd0;
    end else if (next_bin_row <= {1'b0, bin_row_last}) begin
      move         = MOVE_ROW;
      move_bin_col = next_row_start;
      move_bin_row = next_bin_row[6:0];
      move_col     = (next_row_start == bin_col_first) ? box[1:0] : 2'd0;
      move_row     = 2'd0;
    end else begin
      move = MOVE_DONE;
    end
  end

  // The cycle after a load only finds the next block. It also ends a
  // triangle of one block or none, so that the next load does not wait on
  // the register-file read of this one.
  always_comb begin
    case (step)
      STEP_IDLE: want_next = 1'b1;
      STEP_NEXT: want_next = !has_block || (move == MOVE_DONE);
      STEP_OUT:  want_next = move == MOVE_DONE;
      default:   want_next = 1'b0;
    endcase
  end

  // Next step
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step <= STEP_IDLE;
    end else if (advance) begin
      if (read_load) begin
        step <= STEP_LOAD;
      end else if (want_next) begin
        step <= STEP_IDLE;
      end else if (step == STEP_LOAD) begin
        step <= STEP_NEXT;
      end else if ((step == STEP_NEXT) || (step == STEP_OUT)) begin
        step <= (move == MOVE_SAME) ? STEP_OUT : STEP_ANCHOR;
      end else if ((step == STEP_ANCHOR) && (plan_left != 2'd0)) begin
        step <= STEP_ANCHOR;
      end else begin
        step <= STEP_OUT;
      end
    end
  end

  // Position update
  always_ff @(posedge core_clk) begin
    if (advance) begin
      if (read_load) begin
        index <= next_index;
      end
      if (step == STEP_LOAD) begin
        bin_col   <= load_bin_col;
        bin_row   <= load_bin_row;
        col       <= load_col[1:0];
        row       <= load_row[1:0];
        row_start <= load_bin_col;
      end else if ((step == STEP_NEXT) || (step == STEP_OUT)) begin
        bin_col <= move_bin_col;
        bin_row <= move_bin_row;
        col     <= move_col;
        row     <= move_row;
        if (move == MOVE_ROW) begin
          row_start <= next_row_start;
        end
      end
    end
  end

  // ---- Anchor jumps ----------------------------------------------------------

  logic                    schedule;
  logic                    jump_clock;
  logic [2:0][26:0]        jump_step;
  logic                    jump_carry;
  logic [2:0][26:0]        next_jump_step;
  logic                    next_jump_carry;
  logic [1:0]              next_jump;
  logic [3:0]              shift;

  // A row change is a jump down followed by up to two more jumps, each of one
  // or two bins, held in the plan until their anchor cycles.
  logic [1:0]              row_size;
  logic [1:0]              row_left;
  logic                    row_down_next;
  logic                    row_double;
  logic                    row_negate;

  assign schedule = advance
                 && ((((step == STEP_NEXT) || (step == STEP_OUT)) && ((move == MOVE_BIN) || (move == MOVE_ROW)))
                 || ((step == STEP_ANCHOR) && (plan_left != 2'd0)));

  // Jumps of a row change, sizes as powers of two bins
  always_comb begin
    row_size      = 2'd1;
    row_left      = 2'd0;
    row_down_next = 1'b0;
    row_double    = 1'b0;
    row_negate    = 1'b0;
    if ((mode == 2'd1) && (row_lead != 2'd0)) begin
      row_size   = 2'd0;
      row_left   = 2'd1;
      row_negate = 1'b1;
    end else if (mode == 2'd1) begin
      case (col_reach)
        2'd0: begin
          row_size = 2'd2;
        end
        2'd1: begin
          row_left      = 2'd2;
          row_down_next = 1'b1;
        end
        2'd2: begin
          row_left   = 2'd1;
          row_double = 1'b1;
        end
        default: begin
          row_size   = 2'd0;
          row_left   = 2'd2;
          row_double = 1'b1;
        end
      endcase
    end else if (alternate) begin
      row_size   = 2'd0;
      row_left   = 2'd1;
      row_negate = next_row_start < row_start;
    end
  end

  // Jump of 4P blocks per bin, four per bin row and four per column change
  always_comb begin
    if (step == STEP_ANCHOR) begin
      next_jump       = plan_down ? JUMP_DOWN : JUMP_ACROSS;
      shift           = 4'd5 + 4'(plan_double) + 4'(scale);
      next_jump_carry = plan_negate;
    end else if (move == MOVE_BIN) begin
      next_jump       = JUMP_BIN;
      shift           = ((mode == 2'd2) ? 4'd6 : 4'd7) + 4'(scale);
      next_jump_carry = 1'b0;
    end else begin
      next_jump       = JUMP_DOWN;
      shift           = 4'd5 + 4'(row_size) + 4'(scale);
      next_jump_carry = 1'b0;
    end
  end

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_jump
    logic signed [26:0] amount;

    assign amount = 27'($signed(next_jump == JUMP_DOWN ? b_step[edge_number] : a_step[edge_number])) <<< shift;
    assign next_jump_step[edge_number] = next_jump_carry ? ~amount : amount;
  end

  rast_clock_gate u_jump_gate (
    .clk         (core_clk),
    .enable      (schedule),
    .test_enable (scan_en),
    .gated_clk   (jump_clock)
  );

  // The last jump of a row change is always one bin to the right
  always_ff @(posedge jump_clock) begin
    jump       <= next_jump;
    jump_step  <= next_jump_step;
    jump_carry <= next_jump_carry;
    if (step == STEP_ANCHOR) begin
      plan_left   <= plan_left - 2'd1;
      plan_down   <= 1'b0;
      plan_double <= 1'b0;
      plan_negate <= 1'b0;
    end else begin
      plan_left   <= (move == MOVE_ROW) ? row_left : 2'd0;
      plan_down   <= row_down_next;
      plan_double <= row_double;
      plan_negate <= row_negate;
    end
  end

  // ---- Lattice values --------------------------------------------------------

  logic                    bin_clock;
  logic                    row_clock;
  logic [2:0][33:0]        bin_value;
  logic [2:0][33:0]        row_value;
  logic [2:0][33:0]        jump_result;

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_lattice
    logic [33:0] base;

    assign base = (jump == JUMP_BIN) ? bin_value[edge_number] : row_value[edge_number];
    assign jump_result[edge_number] = base + 34'($signed(jump_step[edge_number])) + 34'(jump_carry);
  end

  rast_clock_gate u_bin_gate (
    .clk         (core_clk),
    .enable      (advance && ((step == STEP_LOAD) || (step == STEP_ANCHOR))),
    .test_enable (scan_en),
    .gated_clk   (bin_clock)
  );

  rast_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (advance && ((step == STEP_LOAD) || ((step == STEP_ANCHOR) && (jump != JUMP_BIN)))),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge bin_clock) begin
    bin_value <= (step == STEP_LOAD) ? load_edge : jump_result;
  end

  always_ff @(posedge row_clock) begin
    row_value <= (step == STEP_LOAD) ? load_edge : jump_result;
  end

  // ---- Block values ----------------------------------------------------------

  logic signed [2:0] col_delta;
  logic signed [2:0] row_delta;
  logic [2:0][27:0]  out_sum;
  logic [2:0][27:0]  out_carry;
  logic [2:0]        out_inside;
  logic [2:0]        out_outside;

  // Offsets from the lattice point
  assign col_delta = 3'({1'b0, col} - {1'b0, lattice_col});
  assign row_delta = 3'({1'b0, row} - {1'b0, lattice_row});

  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_block
    logic [27:0]       a_rows_high;
    logic [27:0]       a_rows_low;
    logic [27:0]       b_rows_high;
    logic [27:0]       b_rows_low;
    logic [4:0][27:0]  rows;
    logic [33:0]       lattice;

    rast_tile_block_offset u_a_offset (
      .step      (a_step[edge_number]),
      .scale     (scale),
      .delta     (col_delta),
      .high_row  (a_rows_high),
      .low_row   (a_rows_low)
    );

    rast_tile_block_offset u_b_offset (
      .step      (b_step[edge_number]),
      .scale     (scale),
      .delta     (row_delta),
      .high_row  (b_rows_high),
      .low_row   (b_rows_low)
    );

    assign lattice = bin_value[edge_number];
    assign rows    = {b_rows_low, b_rows_high, a_rows_low, a_rows_high, lattice[27:0]};

    rast_tile_csa_tree #(
      .ROWS  (5),
      .WIDTH (28)
    ) u_tree (
      .rows  (rows),
      .sum   (out_sum[edge_number]),
      .carry (out_carry[edge_number])
    );

    // The block offset stays below 2^24, so a lattice value beyond 2^26 puts
    // every pixel of the block on one side of the edge.
    assign out_inside[edge_number]  = !lattice[33] && (lattice[32:26] != 7'h00);
    assign out_outside[edge_number] = lattice[33] && (lattice[32:26] != 7'h7f);
  end

  // ---- Block register --------------------------------------------------------

  logic              block_clock;
  logic [2:0]        load_inside;
  logic [2:0]        load_outside;

  // Flags of the first block
  for (genvar edge_number = 0; edge_number < 3; edge_number++) begin : g_load_flags
    assign load_inside[edge_number]  = !load_edge[edge_number][33] && (load_edge[edge_number][32:26] != 7'h00);
    assign load_outside[edge_number] = load_edge[edge_number][33] && (load_edge[edge_number][32:26] != 7'h7f);
  end

  // A load sends the entry's first block
  assign block_load = advance && ((step == STEP_LOAD) || (step == STEP_OUT));

  rast_clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      block_valid <= 1'b0;
    end else if (advance) begin
      block_valid <= (step == STEP_LOAD) || (step == STEP_OUT);
    end
  end

  always_ff @(posedge block_clock) begin
    block_index <= index;
    if (step == STEP_LOAD) begin
      block_token   <= !load_has_block;
      block_last    <= !load_has_block || load_final;
      block_col     <= load_col;
      block_row     <= load_row;
      block_sum     <= {load_edge[2][27:0], load_edge[1][27:0], load_edge[0][27:0]};
      block_carry   <= '0;
      block_inside  <= load_inside;
      block_outside <= load_outside;
    end else begin
      block_token   <= 1'b0;
      block_last    <= move == MOVE_DONE;
      block_col     <= {bin_col, col};
      block_row     <= {bin_row, row};
      block_sum     <= out_sum;
      block_carry   <= out_carry;
      block_inside  <= out_inside;
      block_outside <= out_outside;
    end
  end

endmodule
