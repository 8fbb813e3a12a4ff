// ============================================================================
// rast_triangle_buffer.sv
// Set-up triangle buffer in four 64x64 SRAMs
// ============================================================================

module rast_triangle_buffer
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // From setup S4
  input  logic                   write_valid,
  input  logic [ENTRY_WIDTH-1:0] write_entry,

  // To dispatch
  output logic                   read_valid,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  input  logic                   read_ready,
  output logic                   read_release
);

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] used;
  logic       read_enable;

  // --------------------------------------------------------------------------
  // Read control
  // --------------------------------------------------------------------------
  // The macro output holds while read_enable is low, so it serves as the
  // stage between the read and the dispatch register. An entry is free again
  // once its read has been issued.
  assign read_enable  = (used != 7'd0) && (!read_valid || read_ready);
  assign read_release = read_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      used          <= 7'd0;
      read_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, write_valid};
      read_pointer  <= read_pointer + {5'd0, read_enable};
      used          <= used + {6'd0, write_valid} - {6'd0, read_enable};
      read_valid    <= read_enable || (read_valid && !read_ready);
    end
  end

  // --------------------------------------------------------------------------
  // Macros, slice s in macro s
  // --------------------------------------------------------------------------
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    rast_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer),
      .read_data     (read_entry[64*slice +: 64]),
      .write_enable  (write_valid),
      .write_address (write_pointer),
      .write_data    (write_entry[64*slice +: 64])
    );
  end

endmodule
