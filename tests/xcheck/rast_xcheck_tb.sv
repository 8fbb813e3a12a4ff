// =============================================================================
// rast_xcheck_tb.sv
// Four-state check of the top's control outputs
// =============================================================================
`timescale 1ns/1ps

module rast_xcheck_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD_NS   = 0.909;
  localparam real CORE_HIGH_NS     = 0.455;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real DRIVE_NS         = 0.1;
  localparam int  TRIANGLES        = 8;
  localparam int  READY_LIMIT      = 200;
  localparam int  DRAIN_CYCLES     = 400;
  localparam string CASE_FILE      = "tests/cases/smoke/triangles.hex";

  localparam logic [11:0] ADDR_CONTROL  = 12'h000;
  localparam logic [11:0] ADDR_VIEW0    = 12'h008;
  localparam logic [11:0] ADDR_STATUS   = 12'h01C;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h040;
  localparam logic [1:0]  NONSEQ        = 2'b10;
  localparam logic [2:0]  WORD          = 3'b010;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         tri_valid    = 1'b0;
  logic         tri_ready;
  logic [111:0] tri_word     = '0;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [7:0]   stamp_valid;
  logic [7:0]   stamp_ready  = 8'h00;
  logic [127:0] stamp_mask;
  logic [79:0]  stamp_x;
  logic [79:0]  stamp_y;
  logic [79:0]  stamp_tag;
  logic [15:0]  stamp_layer;
  logic         scan_en      = 1'b0;
  logic [9:0]   scan_in      = '0;
  logic [9:0]   scan_out;

  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH_NS);
      core_clk = 1'b0;
      #(CORE_PERIOD_NS - CORE_HIGH_NS);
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .stamp_valid   (stamp_valid),
    .stamp_ready   (stamp_ready),
    .stamp_mask    (stamp_mask),
    .stamp_x       (stamp_x),
    .stamp_y       (stamp_y),
    .stamp_tag     (stamp_tag),
    .stamp_layer   (stamp_layer),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rast_ahb_master #(.PERIOD_NS(FABRIC_PERIOD_NS)) u_ahb (
    .fabric_clk    (fabric_clk),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // ===========================================================================
  // Unknown outputs
  // ===========================================================================
  // Outputs are sampled in the middle of each cycle of their own clock, once
  // both resets have been held long enough to reach every register.
  bit checking = 0;
  int unknowns = 0;

  task automatic unknown(input string name, input string value);
    unknowns = unknowns + 1;
    if (unknowns <= 20)
      $display("XCHECK %0.3f ns: %s is %s", $realtime, name, value);
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(tri_ready))
        unknown("tri_ready", $sformatf("%b", tri_ready));
      if ($isunknown(stamp_valid))
        unknown("stamp_valid", $sformatf("%b", stamp_valid));
      if (!scan_en && $isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
      for (int i = 0; i < 8; i++) begin
        if (stamp_valid[i] === 1'b1 && $isunknown({stamp_mask[16*i +: 16], stamp_x[10*i +: 10],
                                                  stamp_y[10*i +: 10], stamp_tag[10*i +: 10],
                                                  stamp_layer[2*i +: 2]}))
          unknown($sformatf("stamp %0d data while valid", i),
                  $sformatf("%b %b %b %b %b", stamp_layer[2*i +: 2], stamp_tag[10*i +: 10],
                            stamp_y[10*i +: 10], stamp_x[10*i +: 10], stamp_mask[16*i +: 16]));
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // ===========================================================================
  // Traffic counters
  // ===========================================================================
  int accepted = 0;
  int stamps   = 0;

  always @(posedge core_clk) begin
    if (checking && tri_valid === 1'b1 && tri_ready === 1'b1)
      accepted = accepted + 1;
    for (int i = 0; i < 8; i++)
      if (checking && stamp_valid[i] === 1'b1 && stamp_ready[i] === 1'b1)
        stamps = stamps + 1;
  end

  // Streams stall at random so that queues and prefetch FIFOs fill and drain
  always @(posedge core_clk) begin
    #(DRIVE_NS);
    stamp_ready = $urandom();
  end

  // ===========================================================================
  // Helpers
  // ===========================================================================
  logic [111:0] triangles [0:TRIANGLES];
  int           okay   = 0;
  int           errors = 0;

  task automatic fail(input string message);
    $display("XCHECK FAIL %s", message);
    $fatal(1, "%s", message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error);
    logic [31:0] trace;
    int          cycles;

    u_ahb.transfer(1'b1, addr, write, WORD, NONSEQ, wdata, rdata, trace, cycles);
    error = trace[0];
    if (error)
      errors = errors + 1;
    else
      okay = okay + 1;
  endtask

  task automatic wait_ready();
    int waited;

    waited = 0;
    while (tri_ready !== 1'b1 && waited < READY_LIMIT) begin
      core_cycles(1);
      waited = waited + 1;
    end
    if (tri_ready !== 1'b1)
      fail($sformatf("tri_ready not high %0d cycles after reset", READY_LIMIT));
  endtask

  task automatic send(input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      tri_word  = triangles[1 + k % TRIANGLES];
      tri_valid = 1'b1;
      #(CORE_PERIOD_NS - DRIVE_NS - 0.05);
      while (tri_ready !== 1'b1) begin
        core_cycles(1);
        #(CORE_PERIOD_NS - DRIVE_NS - 0.05);
      end
      core_cycles(1);
    end
    tri_valid = 1'b0;
    tri_word  = '0;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin : main
    logic [31:0] rdata;
    bit          error;

    $readmemh(CASE_FILE, triangles);
    if ($isunknown(triangles[TRIANGLES]))
      fail($sformatf("%s holds fewer than %0d triangles", CASE_FILE, TRIANGLES));

    // both resets from time zero, every register left to come up unknown
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
`ifdef XCHECK_INJECT
    // A register without reset, made by holding the link's reservation count
    // unknown through the reset
    force dut.u_link_input.reserved = 'x;
`endif
    repeat (4)
      @(posedge fabric_clk);
    core_cycles(8);
    checking = 1;

    // fabric released first, with an access in its first cycle
    @(posedge fabric_clk);
    #(0.2);
    fabric_rst_n = 1'b1;
    access(ADDR_VIEW0, 1'b1, 32'h0040_0080, rdata, error);
    access(ADDR_VIEW0, 1'b0, 32'h0, rdata, error);
    access(ADDR_UNMAPPED, 1'b0, 32'h0, rdata, error);
    access(ADDR_CONTROL, 1'b0, 32'h0, rdata, error);

    // core released mid-cycle, then traffic under the reset configuration
    #(0.37);
    core_rst_n = 1'b1;
`ifdef XCHECK_INJECT
    wait (dut.core_reset_n === 1'b1);
    release dut.u_link_input.reserved;
`endif
    core_cycles(1);
    wait_ready();
    send(0, TRIANGLES);
    core_cycles(40);

    // core reset alone in mid-traffic
    fork
      send(0, TRIANGLES);
      begin
        core_cycles(12);
        #(0.3);
        core_rst_n = 1'b0;
        core_cycles(5);
        #(0.2);
        core_rst_n = 1'b1;
      end
    join
    wait_ready();
    send(3, TRIANGLES);

    // fabric reset alone during traffic, status read in its first cycle after
    fork
      send(0, TRIANGLES);
      begin
        @(posedge fabric_clk);
        #(0.2);
        fabric_rst_n = 1'b0;
        repeat (3)
          @(posedge fabric_clk);
        #(0.2);
        fabric_rst_n = 1'b1;
        access(ADDR_STATUS, 1'b0, 32'h0, rdata, error);
      end
    join
    core_cycles(DRAIN_CYCLES);

    // verdict
    $display("XCHECK triangles accepted %0d, stamps taken %0d, AHB okay %0d, AHB error %0d",
             accepted, stamps, okay, errors);
    if (unknowns > 0)
      fail($sformatf("%0d unknown samples of control outputs after reset", unknowns));
    if (accepted < 3 * TRIANGLES || stamps == 0 || okay < 3 || errors == 0)
      fail("too little traffic to judge the outputs");
    $display("XCHECK PASS");
    $finish;
  end

  initial begin : watchdog
    #(20000.0);
    fail("watchdog");
  end

endmodule
