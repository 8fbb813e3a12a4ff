// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Behavioural kit clock gate for own simulations
// ============================================================================
// Same function as the kit's cell model: ENA or SE is latched while CLK is
// low and ANDed with CLK. The latency test compiles this file instead of the
// kit's whole sequential cell library. Sign-off builds its own model of the
// cell from the Liberty view and does not read this file.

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
