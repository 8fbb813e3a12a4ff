// ============================================================================
// rast_edge_constant.sv
// Biased edge constant in carry-save form
// ============================================================================

module rast_edge_constant
  import rast_pkg::*;
(
  input  logic [15:0] x_first,
  input  booth_t      y_second_digits,
  input  logic [15:0] x_second,
  input  booth_t      y_first_digits,
  input  logic        bias,
  output logic [33:0] constant_sum,
  output logic [33:0] constant_carry
);

  // Both products are reduced in one tree, modulo 2^34. The subtracted
  // product takes its Booth digits with the sign flipped.
  //
  // Each row is coded as {~negative, magnitude ^ negative}, which is its
  // value plus 2^17, so sign extension is replaced by a constant. The +1 of
  // a negated row goes into a free low bit of the next row. The constant row
  // holds -2^17 for each of the 18 rows and the +1 of the last subtracted
  // row, whose digit is never positive. The fill-rule bias of -1 takes the
  // constant one lower.
  localparam logic [33:0] ROW_CONSTANT        = 34'h2_AAAD_0000;
  localparam logic [33:0] ROW_CONSTANT_BIASED = 34'h2_AAAC_FFFF;

  function automatic logic [17:0] booth_row(
    input logic [15:0] multiplicand,
    input logic        one,
    input logic        two,
    input logic        negative
  );
    logic [16:0] magnitude;
    magnitude = ({17{one}} & {1'b0, multiplicand}) | ({17{two}} & {multiplicand, 1'b0});
    return {!negative, magnitude ^ {17{negative}}};
  endfunction

  logic [8:0]  add_negative;
  logic [8:0]  subtract_negative;
  logic [33:0] rows   [19];
  logic [33:0] level1 [13];
  logic [33:0] level2 [9];
  logic [33:0] level3 [6];
  logic [33:0] level4 [4];
  logic [33:0] level5 [3];

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------
  assign add_negative      = y_second_digits.negative;
  assign subtract_negative = ~y_first_digits.negative;

  for (genvar digit = 0; digit < 9; digit++) begin : g_row
    logic [33:0] add_row;
    logic [33:0] subtract_row;

    assign add_row      = {16'd0, booth_row(x_first, y_second_digits.one[digit], y_second_digits.two[digit], add_negative[digit])} << (2 * digit);
    assign subtract_row = {16'd0, booth_row(x_second, y_first_digits.one[digit], y_first_digits.two[digit], subtract_negative[digit])} << (2 * digit);

    if (digit == 0) begin : g_first
      assign rows[digit]     = add_row;
      assign rows[9 + digit] = subtract_row;
    end else begin : g_next
      assign rows[digit]     = add_row | ({33'd0, add_negative[digit-1]} << (2 * digit - 2));
      assign rows[9 + digit] = subtract_row | ({33'd0, subtract_negative[digit-1]} << (2 * digit - 2));
    end
  end

  assign rows[18] = bias ? ROW_CONSTANT_BIASED : ROW_CONSTANT;

  // --------------------------------------------------------------------------
  // Reduction tree, 19 rows to 2
  // --------------------------------------------------------------------------
  for (genvar group = 0; group < 6; group++) begin : g_level1
    carry_save_t reduced;
    assign reduced           = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    assign level1[2*group]   = reduced.sum;
    assign level1[2*group+1] = reduced.carry;
  end
  assign level1[12] = rows[18];

  for (genvar group = 0; group < 4; group++) begin : g_level2
    carry_save_t reduced;
    assign reduced           = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group]   = reduced.sum;
    assign level2[2*group+1] = reduced.carry;
  end
  assign level2[8] = level1[12];

  for (genvar group = 0; group < 3; group++) begin : g_level3
    carry_save_t reduced;
    assign reduced           = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    assign level3[2*group]   = reduced.sum;
    assign level3[2*group+1] = reduced.carry;
  end

  for (genvar group = 0; group < 2; group++) begin : g_level4
    carry_save_t reduced;
    assign reduced           = compress(level3[3*group], level3[3*group+1], level3[3*group+2]);
    assign level4[2*group]   = reduced.sum;
    assign level4[2*group+1] = reduced.carry;
  end

  carry_save_t reduced5;
  assign reduced5  = compress(level4[0], level4[1], level4[2]);
  assign level5[0] = reduced5.sum;
  assign level5[1] = reduced5.carry;
  assign level5[2] = level4[3];

  carry_save_t reduced6;
  assign reduced6       = compress(level5[0], level5[1], level5[2]);
  assign constant_sum   = reduced6.sum;
  assign constant_carry = reduced6.carry;

endmodule
