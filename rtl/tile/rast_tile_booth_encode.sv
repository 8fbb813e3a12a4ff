// ============================================================================
// rast_tile_booth_encode.sv
// Radix-4 Booth digits of a 17-bit multiplier
// ============================================================================

module rast_tile_booth_encode (
  input  logic signed [16:0] multiplier,
  output logic [8:0]         single,
  output logic [8:0]         double,
  output logic [8:0]         negate
);

  logic [18:0] window;

  assign window = {multiplier[16], multiplier, 1'b0};

  for (genvar digit = 0; digit < 9; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = window[2*digit+2];
    assign middle = window[2*digit+1];
    assign low    = window[2*digit];

    assign single[digit] = middle ^ low;
    assign double[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negate[digit] = high;
  end

endmodule
