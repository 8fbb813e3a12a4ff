// ============================================================================
// rast_dispatch.sv
// Credit check and broadcast root register
// ============================================================================

module rast_dispatch
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,

  // From the triangle buffer
  input  logic                   entry_valid,
  input  logic [ENTRY_WIDTH-1:0] entry,
  output logic                   entry_ready,

  // Broadcast to the tiles
  output logic [TILES-1:0]       bc_valid,
  output logic [BC_WIDTH-1:0]    bc_data,
  input  logic [TILES-1:0]       bc_credit,

  // Idle terms
  output logic                   dispatch_empty,
  output logic                   credits_full
);

  localparam int                   CREDIT_BITS = (RF_ENTRIES < 4) ? 2 : (RF_ENTRIES < 8) ? 3 : 4;
  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX  = CREDIT_BITS'(RF_ENTRIES);

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------
  logic                   dispatch_valid;
  logic [ENTRY_WIDTH-2:0] dispatch_entry;
  logic [TILES-1:0]       tile_mask;
  logic                   dispatch_load;
  logic                   dispatch_clk;
  logic                   issue;

  assign tile_mask     = dispatch_entry[ENTRY_WIDTH-2 -: TILES];
  assign entry_ready   = !dispatch_valid || issue;
  assign dispatch_load = entry_valid && entry_ready;

  rast_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_entry <= entry[ENTRY_WIDTH-2:0];
  end

  // --------------------------------------------------------------------------
  // Tile credits
  // --------------------------------------------------------------------------
  logic [TILES-1:0][CREDIT_BITS-1:0] credit;
  logic [TILES-1:0]                  credit_ok;
  logic [TILES-1:0]                  credit_at_max;

  for (genvar t = 0; t < TILES; t++) begin : g_credit
    assign credit_ok[t]     = !tile_mask[t] || (credit[t] != '0);
    assign credit_at_max[t] = (credit[t] == CREDIT_MAX);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[t] <= CREDIT_MAX;
      end else begin
        credit[t] <= credit[t] - CREDIT_BITS'(issue && tile_mask[t]) + CREDIT_BITS'(bc_credit[t]);
      end
    end
  end

  assign issue        = dispatch_valid && (&credit_ok);
  assign credits_full = &credit_at_max;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= dispatch_load || (dispatch_valid && !issue);
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast root register
  // --------------------------------------------------------------------------
  logic broadcast_clk;

  rast_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    bc_data <= dispatch_entry[BC_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= issue ? tile_mask : '0;
    end
  end

  assign dispatch_empty = !dispatch_valid && (bc_valid == '0);

endmodule
