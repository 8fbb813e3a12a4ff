// ============================================================================
// rast_tile_rf_read.sv
// Register-file read port with registered address
// ============================================================================

module rast_tile_rf_read #(
  parameter int ENTRIES    = 4,
  parameter int INDEX_BITS = 2,
  parameter int WIDTH      = 8
) (
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            load,
  input  logic [INDEX_BITS-1:0]           index,
  input  logic [ENTRIES-1:0][WIDTH-1:0]   fields,
  output logic [WIDTH-1:0]                data
);

  logic [ENTRIES-1:0] select;

  // One-hot address register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      select <= '0;
    end else if (load) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        select[entry] <= index == INDEX_BITS'(entry);
      end
    end
  end

  // AND-OR selection
  always_comb begin
    data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      data = data | (fields[entry] & {WIDTH{select[entry]}});
    end
  end

endmodule
