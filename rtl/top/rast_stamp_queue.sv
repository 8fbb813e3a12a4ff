// ============================================================================
// rast_stamp_queue.sv
// Per-tile stamp queue with read stage east
// ============================================================================

module rast_stamp_queue
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,

  // From the tile
  input  logic                   st_valid,
  input  logic [STAMP_WIDTH-1:0] st_stamp,
  output logic                   st_credit,

  // To the stream output
  output logic                   stream_valid,
  output logic [STAMP_WIDTH-1:0] stream_stamp,
  input  logic                   slot_return
);

  // A read takes one of the slots of the stream FIFO and its output
  // register. The slot comes back one cycle after its stamp leaves the port,
  // which closes a loop of five cycles, so five slots hold one stamp a cycle.
  localparam int         OUTPUT_SLOTS = STREAM_FIFO_DEPTH + 1;
  localparam logic [2:0] SLOTS_RESET  = 3'(OUTPUT_SLOTS);

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  used;
  logic [2:0]  slots_free;
  logic        read_enable;
  logic        read_valid;
  logic [63:0] read_data;

  // --------------------------------------------------------------------------
  // Queue control
  // --------------------------------------------------------------------------
  // The tile holds one credit per entry, so a write never finds the queue
  // full.
  assign read_enable = (used != 8'd0) && ((slots_free != 3'd0) || slot_return);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      used          <= 8'd0;
      slots_free    <= SLOTS_RESET;
      read_valid    <= 1'b0;
      stream_valid  <= 1'b0;
      st_credit     <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, st_valid};
      read_pointer  <= read_pointer + {6'd0, read_enable};
      used          <= used + {7'd0, st_valid} - {7'd0, read_enable};
      slots_free    <= slots_free - {2'd0, read_enable} + {2'd0, slot_return};
      read_valid    <= read_enable;
      stream_valid  <= read_valid;
      st_credit     <= read_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Queue macro
  // --------------------------------------------------------------------------
  rast_sram_128x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (st_valid),
    .write_address (write_pointer),
    .write_data    ({{(64-STAMP_WIDTH){1'b0}}, st_stamp})
  );

  // --------------------------------------------------------------------------
  // Read stage on the run east
  // --------------------------------------------------------------------------
  logic stream_clk;

  rast_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_stamp <= read_data[STAMP_WIDTH-1:0];
  end

endmodule
