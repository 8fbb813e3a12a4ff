// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Behavioural kit clock gate for own simulations
// ============================================================================
// The kit's own model is built from user primitives that Verilator does not
// take. Sign-off supplies its own model, so this file is only for the
// project's tests outside the sign-off bench.

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
