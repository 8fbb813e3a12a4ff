// ============================================================================
// rast_stream_output.sv
// Stream prefetch FIFO and output register
// ============================================================================

module rast_stream_output
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,
  input  logic                   reset_sync_n,

  // From the stamp queue
  input  logic                   stream_valid,
  input  logic [STAMP_WIDTH-1:0] stream_stamp,
  output logic                   slot_return,

  // Stream port
  output logic                   stamp_valid,
  input  logic                   stamp_ready,
  output logic [STAMP_WIDTH-1:0] stamp
);

  logic [STAMP_WIDTH-1:0] fifo [STREAM_FIFO_DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic                   output_valid;
  logic                   transfer;
  logic                   pop;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // stamp_ready steers only the pop and the output register load.
  assign stamp_valid = output_valid & reset_sync_n;
  assign transfer    = stamp_valid & stamp_ready;
  assign pop         = (count != 3'd0) && (!output_valid || transfer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      output_valid  <= 1'b0;
      slot_return   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, stream_valid};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count + {2'd0, stream_valid} - {2'd0, pop};
      output_valid  <= pop || (output_valid && !transfer);
      slot_return   <= transfer;
    end
  end

  // --------------------------------------------------------------------------
  // FIFO entries
  // --------------------------------------------------------------------------
  for (genvar slot = 0; slot < STREAM_FIFO_DEPTH; slot++) begin : g_entry
    logic                   entry_clk;
    logic [STAMP_WIDTH-1:0] entry;

    rast_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stream_valid && (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= stream_stamp;
    end

    assign fifo[slot] = entry;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic output_clk;

  rast_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    stamp <= fifo[read_pointer];
  end

endmodule
