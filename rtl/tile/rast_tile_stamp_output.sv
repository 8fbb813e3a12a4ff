// ============================================================================
// rast_tile_stamp_output.sv
// Stamp output register and queue credits
// ============================================================================

module rast_tile_stamp_output (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  layer,
  input  logic        stamp_valid,
  input  logic [15:0] stamp_mask,
  input  logic [9:0]  stamp_x,
  input  logic [9:0]  stamp_y,
  input  logic [9:0]  stamp_tag,
  output logic        stall,
  input  logic        st_credit,
  output logic        st_valid,
  output logic [15:0] st_mask,
  output logic [9:0]  st_x,
  output logic [9:0]  st_y,
  output logic [9:0]  st_tag,
  output logic [1:0]  st_layer
);

  localparam logic [7:0] QUEUE_ENTRIES = 8'd128;

  logic       credit_return;
  logic       covered;
  logic       send;
  logic [7:0] credits;
  logic [7:0] credits_next;
  logic       credits_empty;
  logic       out_clock;

  // Empty stamps leave without a credit
  assign covered = stamp_mask != 16'h0000;
  assign stall   = stamp_valid && covered && credits_empty;
  assign send    = stamp_valid && covered && !credits_empty;

  assign credits_next = credits - 8'(send) + 8'(credit_return);

  // Queue credits are registered at the port like every other input
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_return <= 1'b0;
      credits       <= QUEUE_ENTRIES;
      credits_empty <= 1'b0;
      st_valid      <= 1'b0;
    end else begin
      credit_return <= st_credit;
      credits       <= credits_next;
      credits_empty <= credits_next == 8'd0;
      st_valid      <= send;
    end
  end

  // The top's reset synchronizers have no asynchronous clear, so the tile
  // can run from its power-up state for a few cycles before reset arrives.
  // The checks start at the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  // The queue returns no more credits than it holds stamps
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
                   credits <= QUEUE_ENTRIES);

  // Output register
  rast_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    st_mask  <= stamp_mask;
    st_x     <= stamp_x;
    st_y     <= stamp_y;
    st_tag   <= stamp_tag;
    st_layer <= layer;
  end

endmodule
