// ============================================================================
// rast_tile_rf_storage.sv
// Register-file entries with edge and place write ports
// ============================================================================

// The edge port (W0) writes bits 181:0 and the place port (W1) bits 229:182.
// Each entry half has its own clock gate, so a write never touches the other
// port's fields. A write lands on the clock edge that ends its cycle, so a
// read whose address is registered on that same edge sees the new data.
module rast_tile_rf_storage #(
  parameter int ENTRIES    = 4,
  parameter int INDEX_BITS = 2
) (
  input  logic                            core_clk,
  input  logic                            scan_en,
  input  logic                            edge_write,
  input  logic [INDEX_BITS-1:0]           edge_index,
  input  logic [181:0]                    edge_data,
  input  logic                            place_write,
  input  logic [INDEX_BITS-1:0]           place_index,
  input  logic [47:0]                     place_data,
  output logic [ENTRIES-1:0][229:0]       entries
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         edge_clock;
    logic         place_clock;
    logic [181:0] edge_fields;
    logic [47:0]  place_fields;

    rast_clock_gate u_edge_gate (
      .clk         (core_clk),
      .enable      (edge_write && (edge_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (edge_clock)
    );

    rast_clock_gate u_place_gate (
      .clk         (core_clk),
      .enable      (place_write && (place_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge edge_clock) begin
      edge_fields <= edge_data;
    end

    always_ff @(posedge place_clock) begin
      place_fields <= place_data;
    end

    assign entries[entry] = {place_fields, edge_fields};
  end

endmodule
