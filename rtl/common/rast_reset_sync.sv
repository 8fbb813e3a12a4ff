// ============================================================================
// rast_reset_sync.sv
// Reset synchronizer for both edges
// ============================================================================

// The flops have no asynchronous clear, so the output changes only on a
// clock edge. They are kept to stop synthesis from merging two synchronizers
// of the same reset into one, and their wires are kept so that the flops are
// named after the stages, which the scan stitcher leaves out.
module rast_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  (* keep *) logic sync_stage1;
  (* keep *) logic sync_stage2;

  (* keep *)
  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
  end

  assign reset_n = sync_stage2;

endmodule
