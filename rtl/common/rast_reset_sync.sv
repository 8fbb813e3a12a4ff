// ============================================================================
// rast_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module rast_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign reset_n = sync_stage2;

endmodule
