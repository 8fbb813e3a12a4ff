// ============================================================================
// rast_link_input.sv
// Triangle link input register and ready control
// ============================================================================

module rast_link_input
  import rast_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,
  input  logic           reset_n,
  input  logic           reset_sync_n,

  // Link port
  input  logic           tri_valid,
  output logic           tri_ready,
  input  link_triangle_t tri_triangle,

  // Reservation releases and commit hold
  input  logic           cull_release,
  input  logic           read_release,
  input  logic           commit_hold_next,

  // To setup
  output logic           link_valid,
  output link_triangle_t link_triangle,
  output logic           reservations_clear
);

  logic       tri_ready_q;
  logic       accept;
  logic       link_clk;
  logic [6:0] reserved;
  logic [6:0] reserved_base;

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  // The port is gated by the synchronizer output so that it falls as soon as
  // core_rst_n is asserted, before the pipelined reset reaches this unit.
  assign tri_ready = tri_ready_q & reset_sync_n;
  assign accept    = tri_valid & tri_ready;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  rast_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_triangle <= tri_triangle;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= accept;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer reservations
  // --------------------------------------------------------------------------
  // Every triangle from the link register to its buffer read holds one of the
  // 64 buffer entries, so setup never has to stall. The releases are counted
  // first and accept, which arrives late from the port, only selects.
  assign reserved_base = reserved - {6'd0, cull_release} - {6'd0, read_release};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved    <= 7'd0;
      tri_ready_q <= 1'b0;
    end else begin
      reserved    <= reserved_base + {6'd0, accept};
      tri_ready_q <= !commit_hold_next && (accept ? (reserved_base < 7'd63) : (reserved_base < 7'd64));
    end
  end

  assign reservations_clear = (reserved == 7'd0) && !accept;

endmodule
