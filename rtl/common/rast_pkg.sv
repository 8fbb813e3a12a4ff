// ============================================================================
// rast_pkg.sv
// Shared sizes, formats and helper functions
// ============================================================================

package rast_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int RF_ENTRIES        = 4;
  localparam int TILES             = 8;
  localparam int VIEWS             = 4;
  localparam int BC_WIDTH          = 247;
  localparam int ENTRY_WIDTH       = 256;
  localparam int STAMP_WIDTH       = 48;
  localparam int STREAM_FIFO_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Link triangle
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0]  view_mask;
    logic [9:0]  tag;
    logic [15:0] y2;
    logic [15:0] x2;
    logic [15:0] y1;
    logic [15:0] x1;
    logic [15:0] y0;
    logic [15:0] x0;
  } link_triangle_t;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0][15:0] offset_y;
    logic [3:0][15:0] offset_x;
    logic [3:0][1:0]  scale;
    logic [1:0]       cull;
    logic [1:0]       views;
  } config_t;

  // Two views, no culling, full scale, zero offsets
  localparam logic [1:0]  VIEWS_RESET  = 2'd1;
  localparam logic [1:0]  CULL_RESET   = 2'd0;
  localparam logic [7:0]  SCALE_RESET  = 8'd0;
  localparam logic [31:0] OFFSET_RESET = 32'd0;

  localparam config_t CONFIG_RESET = {{4{OFFSET_RESET[31:16]}}, {4{OFFSET_RESET[15:0]}}, SCALE_RESET, CULL_RESET, VIEWS_RESET};

  // Configuration as setup uses it. The view box of view v starts at pixel
  // (block << (3 - k)) + first and ends at (block << (3 - k)) + last, where
  // first = ceil((offset - 8) / 16) and last = first + (8 >> k) - 1.
  typedef struct packed {
    logic [3:0][12:0] last_y;
    logic [3:0][12:0] first_y;
    logic [3:0][12:0] last_x;
    logic [3:0][12:0] first_x;
    logic [3:0][1:0]  scale;
    logic [1:0]       cull;
    logic [1:0]       views;
  } setup_config_t;

  // --------------------------------------------------------------------------
  // Radix-4 Booth digits of a 16-bit multiplier
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0] negative;
    logic [8:0] two;
    logic [8:0] one;
  } booth_t;

  function automatic booth_t booth_encode(input logic [15:0] value);
    logic [18:0] padded;
    logic [8:0]  one;
    logic [8:0]  two;
    logic [8:0]  negative;
    padded = {2'b00, value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      one[i]      = padded[2*i+1] ^ padded[2*i];
      two[i]      = (padded[2*i+2] && !padded[2*i+1] && !padded[2*i]) || (!padded[2*i+2] && padded[2*i+1] && padded[2*i]);
      negative[i] = padded[2*i+2];
    end
    return {negative, two, one};
  endfunction

  // --------------------------------------------------------------------------
  // Carry-save compressor
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [33:0] sum;
    logic [33:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(
    input logic [33:0] a,
    input logic [33:0] b,
    input logic [33:0] c
  );
    carry_save_t result;
    result.sum   = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

endpackage
