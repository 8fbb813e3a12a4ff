// ============================================================================
// rast_latency_tb.sv
// First-stamp latency and credit loop at the queue port
// ============================================================================
// This test reaches inside the design, so it stands outside the sign-off
// bench. Cycle 0 is the rising edge that accepts the triangle.

`timescale 1ns/1ps

module rast_latency_tb;

  localparam real CORE_PERIOD   = 0.909;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int  LATENCY_LIMIT = 24;
  localparam int  TIMEOUT       = 2000;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         tri_valid = 1'b0;
  logic         tri_ready;
  logic [15:0]  tri_x0;
  logic [15:0]  tri_y0;
  logic [15:0]  tri_x1;
  logic [15:0]  tri_y1;
  logic [15:0]  tri_x2;
  logic [15:0]  tri_y2;
  logic [9:0]   tri_tag;
  logic [3:0]   tri_view_mask;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   stamp_valid;
  logic [127:0] stamp_mask;
  logic [79:0]  stamp_x;
  logic [79:0]  stamp_y;
  logic [79:0]  stamp_tag;
  logic [15:0]  stamp_layer;
  logic [9:0]   scan_out;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  rast_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_x0        (tri_x0),
    .tri_y0        (tri_y0),
    .tri_x1        (tri_x1),
    .tri_y1        (tri_y1),
    .tri_x2        (tri_x2),
    .tri_y2        (tri_y2),
    .tri_tag       (tri_tag),
    .tri_view_mask (tri_view_mask),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .stamp_valid   (stamp_valid),
    .stamp_ready   (8'hff),
    .stamp_mask    (stamp_mask),
    .stamp_x       (stamp_x),
    .stamp_y       (stamp_y),
    .stamp_tag     (stamp_tag),
    .stamp_layer   (stamp_layer),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // Probes
  logic [7:0] queue_write;
  logic [7:0] credit_taken;
  logic [7:0] credit_back;

  for (genvar t = 0; t < 8; t++) begin : g_probe
    assign queue_write[t]  = dut.g_tile[t].st_valid;
    assign credit_taken[t] = dut.u_dispatch.issue && dut.u_dispatch.tile_mask[t];
    assign credit_back[t]  = dut.bc_credit[t];
  end

  // Cycle count
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  int accept_cycle = -1;
  int write_cycle  = -1;
  int taken_cycle  = -1;
  int back_cycle   = -1;
  int write_tile   = -1;

  always @(posedge core_clk) begin
    if (tri_valid && tri_ready && accept_cycle < 0)
      accept_cycle <= cycle;
    if (accept_cycle >= 0 && write_cycle < 0 && queue_write != 8'd0) begin
      write_cycle <= cycle;
      for (int t = 7; t >= 0; t--)
        if (queue_write[t])
          write_tile <= t;
    end
    if (taken_cycle < 0 && credit_taken[0])
      taken_cycle <= cycle;
    if (taken_cycle >= 0 && back_cycle < 0 && credit_back[0])
      back_cycle <= cycle;
  end

  initial begin
    int latency;
    int loop;

    // One benchmark triangle on block (420, 99) of tiles 0 and 4
    tri_x0        = 16'd53760;
    tri_y0        = 16'd12672;
    tri_x1        = 16'd53696;
    tri_y1        = 16'd12544;
    tri_x2        = 16'd53632;
    tri_y2        = 16'd12608;
    tri_tag       = 10'd5;
    tri_view_mask = 4'b0011;

    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    while (!tri_ready) begin
      @(posedge core_clk);
      #0.1;
      if (cycle > TIMEOUT) begin
        $display("LATENCY FAIL tri_ready never rose");
        $fatal(1);
      end
    end
    repeat (20) @(posedge core_clk);
    #0.1;
    tri_valid = 1'b1;
    @(posedge core_clk);
    #0.1;
    tri_valid = 1'b0;

    while (write_cycle < 0 || back_cycle < 0) begin
      @(posedge core_clk);
      if (cycle > TIMEOUT) begin
        $display("LATENCY FAIL no stamp queued or no credit returned");
        $fatal(1);
      end
    end

    latency = write_cycle - accept_cycle;
    loop    = back_cycle - taken_cycle;
    $display("LATENCY first_stamp_cycles %0d (tile %0d)", latency, write_tile);
    $display("LATENCY credit_loop_cycles %0d", loop);
    if (write_tile != 0 && write_tile != 4) begin
      $display("LATENCY FAIL first stamp queued by tile %0d, expected tile 0 or 4", write_tile);
      $fatal(1);
    end
    if (latency > LATENCY_LIMIT) begin
      $display("LATENCY FAIL first stamp after %0d cycles, limit %0d", latency, LATENCY_LIMIT);
      $fatal(1);
    end
    if (loop > 4 * dut.u_dispatch.CREDIT_MAX) begin
      $display("LATENCY FAIL credit loop of %0d cycles exceeds %0d entries x 4 cycles", loop,
               dut.u_dispatch.CREDIT_MAX);
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  end

endmodule
