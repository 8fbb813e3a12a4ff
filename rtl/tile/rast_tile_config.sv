// ============================================================================
// rast_tile_config.sv
// View configuration registers and derived offsets
// ============================================================================

// The configuration only changes while the tile is idle, so these registers
// take no reset and settle two cycles after a change.
module rast_tile_config (
  input  logic               core_clk,
  input  logic [1:0]         cfg_mode,
  input  logic [2:0]         cfg_slot,
  input  logic [1:0]         cfg_layer,
  input  logic [15:0]        cfg_offset_x,
  input  logic [15:0]        cfg_offset_y,
  input  logic [1:0]         cfg_scale,
  output logic [1:0]         mode,
  output logic [2:0]         slot,
  output logic [1:0]         layer,
  output logic [1:0]         scale,
  output logic signed [12:0] pixel_offset_x,
  output logic signed [12:0] pixel_offset_y,
  output logic signed [16:0] centre_offset_x,
  output logic signed [16:0] centre_offset_y
);

  logic signed [15:0] offset_x;
  logic signed [15:0] offset_y;

  // Port copies
  always_ff @(posedge core_clk) begin
    mode     <= cfg_mode;
    slot     <= cfg_slot;
    layer    <= cfg_layer;
    scale    <= cfg_scale;
    offset_x <= cfg_offset_x;
    offset_y <= cfg_offset_y;
  end

  // floor((offset + 7) / 16) moves a canonical block edge to a view pixel.
  // 8 - offset moves a view pixel centre back to the canonical grid.
  always_ff @(posedge core_clk) begin
    pixel_offset_x  <= 13'((17'(offset_x) + 17'sd7) >>> 4);
    pixel_offset_y  <= 13'((17'(offset_y) + 17'sd7) >>> 4);
    centre_offset_x <= 17'sd8 - 17'(offset_x);
    centre_offset_y <= 17'sd8 - 17'(offset_y);
  end

endmodule
