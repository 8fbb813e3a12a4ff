// ============================================================================
// rast_tile_booth_rows.sv
// Radix-4 Booth partial products of a 17x20 product
// ============================================================================

// Each row holds its digit's multiple with the sign bit inverted, so the rows
// need no sign extension. A negated digit's +1 sits in the next row's free
// low bits. The caller adds the constant that the inverted sign bits cost and
// the +1 of the top digit, which is the multiplier's sign bit.
module rast_tile_booth_rows (
  input  logic [8:0]              single,
  input  logic [8:0]              double,
  input  logic [8:0]              negate,
  input  logic signed [19:0]      multiplicand,
  output logic [8:0][37:0]        rows
);

  logic signed [20:0] once;
  logic signed [20:0] twice;

  assign once  = 21'(multiplicand);
  assign twice = {multiplicand, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic signed [20:0] magnitude;
    logic [20:0]        value;
    logic [20:0]        biased;

    assign magnitude = single[digit] ? once : (double[digit] ? twice : 21'sd0);
    assign value     = negate[digit] ? ~magnitude : magnitude;
    assign biased    = {~value[20], value[19:0]};

    if (digit == 0) begin : g_first
      assign rows[digit] = 38'(biased);
    end else begin : g_next
      assign rows[digit] = (38'(biased) << (2 * digit)) | (38'(negate[digit-1]) << (2 * digit - 2));
    end
  end

endmodule
