// ============================================================================
// rast_tile_block_offset.sv
// Block step multiple as two carry-save rows
// ============================================================================

// A delta of -3 to 3 block steps is split into a high part (0, +-2, -4) and
// a low part (0, +-1). At most one part is negated, and its +1 is placed in
// the low bit of the other part, which is always zero there.
module rast_tile_block_offset (
  input  logic signed [16:0] step,
  input  logic [1:0]         scale,
  input  logic signed [2:0]  delta,
  output logic [27:0]        high_row,
  output logic [27:0]        low_row
);

  logic signed [27:0] single;
  logic [27:0]        high_value;
  logic [27:0]        low_value;
  logic               high_double;
  logic               high_quad;
  logic               high_negate;
  logic               low_use;
  logic               low_negate;

  assign single = 28'(step) <<< (4'd3 + 4'(scale));

  always_comb begin
    high_double = 1'b0;
    high_quad   = 1'b0;
    high_negate = 1'b0;
    low_use     = 1'b0;
    low_negate  = 1'b0;
    case (delta)
      3'sd1: begin
        low_use = 1'b1;
      end
      3'sd2: begin
        high_double = 1'b1;
      end
      3'sd3: begin
        high_double = 1'b1;
        low_use     = 1'b1;
      end
      -3'sd1: begin
        low_use    = 1'b1;
        low_negate = 1'b1;
      end
      -3'sd2: begin
        high_double = 1'b1;
        high_negate = 1'b1;
      end
      -3'sd3: begin
        high_quad   = 1'b1;
        high_negate = 1'b1;
        low_use     = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign high_value = high_double ? (single <<< 1) : (high_quad ? (single <<< 2) : 28'd0);
  assign low_value  = low_use ? single : 28'd0;
  assign high_row   = (high_negate ? ~high_value : high_value) | 28'(low_negate);
  assign low_row    = (low_negate ? ~low_value : low_value) | 28'(high_negate);

endmodule
