// ============================================================================
// rast_tile_entry_control.sv
// Entry allocation, credit return and idle flag
// ============================================================================

// Entries are allocated in circular order at ingress and finish in the same
// order, so counts are enough. Two entries can finish in one cycle, and the
// credits then leave one per cycle.
module rast_tile_entry_control #(
  parameter int ENTRIES    = 4,
  parameter int INDEX_BITS = 2
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    arrival,
  input  logic [1:0]              free_count,
  input  logic                    busy,
  output logic [INDEX_BITS-1:0]   alloc_index,
  output logic                    bc_credit,
  output logic                    bc_idle
);

  localparam logic [INDEX_BITS:0] ALL_USED = (INDEX_BITS+1)'(ENTRIES);

  logic [INDEX_BITS:0] used;
  logic [INDEX_BITS:0] owed;
  logic [INDEX_BITS:0] owed_total;
  logic                credit_next;

  // Credits owed to the top
  assign owed_total  = owed + (INDEX_BITS+1)'(free_count);
  assign credit_next = owed_total != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alloc_index <= '0;
      used        <= '0;
      owed        <= '0;
      bc_credit   <= 1'b0;
      bc_idle     <= 1'b0;
    end else begin
      if (arrival) begin
        alloc_index <= (alloc_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : alloc_index + 1'b1;
      end
      used      <= used + (INDEX_BITS+1)'(arrival) - (INDEX_BITS+1)'(bc_credit);
      owed      <= owed_total - (INDEX_BITS+1)'(credit_next);
      bc_credit <= credit_next;
      bc_idle   <= !arrival && (used == '0) && !busy;
    end
  end

  // The top's reset synchronizers have no asynchronous clear, so the tile
  // can run from its power-up state for a few cycles before reset arrives.
  // The checks start at the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  // The top sends only against a credit
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
                   !(arrival && (used == ALL_USED)));

endmodule
