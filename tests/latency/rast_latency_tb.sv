// =============================================================================
// rast_latency_tb.sv
// First-stamp latency and credit loop of the block
// =============================================================================
`timescale 1ns/1ps

module rast_latency_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD_NS   = 0.909;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real DRIVE_NS         = 0.1;
  localparam real GUARD_NS         = 0.05;
  localparam int  LATENCY_LIMIT    = 24;
  localparam int  TRIANGLES        = 8;
  localparam int  CYCLE_LIMIT      = 200;
  localparam string CASE_DIRECTORY = "tests/cases/workload";

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  logic         core_clk      = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic         tri_valid     = 1'b0;
  logic         tri_ready;
  logic [111:0] tri_word      = '0;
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

  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      #(0.455);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS - 0.455);
    end
  end

  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  rast_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_x0        (tri_word[15:0]),
    .tri_y0        (tri_word[31:16]),
    .tri_x1        (tri_word[47:32]),
    .tri_y1        (tri_word[63:48]),
    .tri_x2        (tri_word[79:64]),
    .tri_y2        (tri_word[95:80]),
    .tri_tag       (tri_word[105:96]),
    .tri_view_mask (tri_word[109:106]),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .stamp_valid   (stamp_valid),
    .stamp_ready   (8'hFF),
    .stamp_mask    (stamp_mask),
    .stamp_x       (stamp_x),
    .stamp_y       (stamp_y),
    .stamp_tag     (stamp_tag),
    .stamp_layer   (stamp_layer),
    .scan_en       (1'b0),
    .scan_in       (10'h000),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Probes
  // ===========================================================================

  // write enable of each stamp queue macro and each tile's entry credits
  logic [7:0] queue_write;
  int         credit [8];

  for (genvar t = 0; t < 8; t++) begin : g_probe
    assign queue_write[t] = dut.g_tile[t].u_stamp_queue.u_sram.u_macro.wen_in;
    assign credit[t]      = int'(dut.u_dispatch.credit[t]);
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================

  int cycle = 0;

  function automatic void fail(input string message);
    $display("LATENCY FAIL %s", message);
    $fatal(1, "%s", message);
  endfunction

  // one cycle, from drive point to drive point, sampled before the edge
  task automatic step(output logic ready, output logic [7:0] write, output int credits [8]);
    #(CORE_PERIOD_NS - DRIVE_NS - GUARD_NS);
    ready = tri_ready;
    write = queue_write;
    for (int t = 0; t < 8; t++)
      credits[t] = credit[t];
    @(posedge core_clk);
    cycle = cycle + 1;
    #(DRIVE_NS);
  endtask

  // ===========================================================================
  // Measurement
  // ===========================================================================

  // Benchmark triangles are sent one at a time on an idle block, under the
  // reset configuration (two views, full scale, no offset). Cycle 0 is the
  // cycle of the link transfer. A credit is counted from the dispatch
  // decision, the cycle before the counter shows it taken, to the first cycle
  // in which the counter shows it back.
  initial begin : main
    logic [111:0] triangles [TRIANGLES];
    logic [111:0] word;
    logic         ready;
    logic [7:0]   write;
    int           credits [8];
    int           full [8];
    int           taken [8];
    int           fd;
    int           status;
    int           handover;
    int           first_stamp;
    int           worst_latency;
    int           worst_loop;
    int           loops;
    int           quiet;
    string        path;

    // two-view triangles of the workload case
    path = {CASE_DIRECTORY, "/triangles.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    status = $fscanf(fd, "%h", word);
    for (int k = 0; k < TRIANGLES; k++) begin
      status = $fscanf(fd, "%h", word);
      if (status != 1)
        fail($sformatf("%s: short file", path));
      triangles[k] = word;
    end
    $fclose(fd);

    // reset
    repeat (8)
      @(posedge fabric_clk);
    #(0.2);
    fabric_rst_n = 1'b1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    repeat (40)
      @(posedge core_clk);
    #(DRIVE_NS);
    if (!tri_ready)
      fail("tri_ready low 40 cycles after reset");
    for (int t = 0; t < 8; t++) begin
      full[t] = credit[t];
      if (full[t] != rast_pkg::RF_ENTRIES)
        fail($sformatf("tile %0d holds %0d credits after reset, %0d expected", t, full[t],
                       rast_pkg::RF_ENTRIES));
    end

    worst_latency = 0;
    worst_loop    = 0;
    loops         = 0;
    for (int k = 0; k < TRIANGLES; k++) begin
      tri_word  = triangles[k];
      tri_valid = 1'b1;
      handover    = -1;
      first_stamp = -1;
      quiet       = 0;
      for (int t = 0; t < 8; t++)
        taken[t] = -1;

      // run until every credit is back and the block has been quiet a while
      for (int n = 0; n < CYCLE_LIMIT && quiet < 40; n++) begin
        step(ready, write, credits);
        if (handover < 0 && ready) begin
          handover  = cycle - 1;
          tri_valid = 1'b0;
        end
        if (handover >= 0 && first_stamp < 0 && write != 8'h00)
          first_stamp = cycle - 1;
        quiet = quiet + 1;
        for (int t = 0; t < 8; t++) begin
          if (credits[t] != full[t])
            quiet = 0;
          if (taken[t] < 0 && credits[t] < full[t])
            taken[t] = cycle - 2;
          if (taken[t] >= 0 && credits[t] == full[t]) begin
            $display("triangle %0d tile %0d: credit taken in cycle %0d, back in cycle %0d",
                     k, t, taken[t] - handover, cycle - 1 - handover);
            if (cycle - 1 - taken[t] > worst_loop)
              worst_loop = cycle - 1 - taken[t];
            loops    = loops + 1;
            taken[t] = -1;
          end
        end
      end

      if (handover < 0)
        fail($sformatf("triangle %0d never taken", k));
      if (first_stamp < 0)
        fail($sformatf("triangle %0d: no stamp written within %0d cycles", k, CYCLE_LIMIT));
      for (int t = 0; t < 8; t++)
        if (taken[t] >= 0)
          fail($sformatf("triangle %0d: credit of tile %0d not back within %0d cycles", k, t,
                         CYCLE_LIMIT));
      $display("triangle %0d: first stamp written in cycle %0d", k, first_stamp - handover);
      if (first_stamp - handover > worst_latency)
        worst_latency = first_stamp - handover;
    end

    if (loops == 0)
      fail("no credit loop seen");
    $display("LATENCY first_stamp_cycles %0d", worst_latency);
    $display("LATENCY credit_loop_cycles %0d", worst_loop);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("first stamp after %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
    if (worst_loop > 4 * rast_pkg::RF_ENTRIES)
      fail($sformatf("credit loop of %0d cycles, throughput needs at most %0d with %0d entries",
                     worst_loop, 4 * rast_pkg::RF_ENTRIES, rast_pkg::RF_ENTRIES));
    $display("LATENCY PASS");
    $finish;
  end

  initial begin : watchdog
    #(50000.0);
    fail("watchdog");
  end

endmodule
