// =============================================================================
// rast_scan_tb.sv
// Shift simulation through every scan chain of a netlist
// =============================================================================
`timescale 1ns/1ps

`include "tb/rast_scan_en_check.sv"

module rast_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;

  // ===========================================================================
  // Shift clock and ports
  // ===========================================================================
  // Shift mode holds scan_en high, the resets inactive and every other input
  // low. Both clocks run from the one shift clock.
  logic shift_clk = 1'b0;
  logic scan_en   = 1'b1;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = !shift_clk;

  rast_scan_en_check #(
    .SHIFT_PERIOD_NS (SHIFT_PERIOD_NS)
  ) u_scan_en_check (
    .core_clk   (shift_clk),
    .fabric_clk (shift_clk),
    .scan_en    (scan_en)
  );

`ifdef SCAN_TOP
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;
  logic [7:0]   stamp_valid;
  logic [127:0] stamp_mask;
  logic [79:0]  stamp_x;
  logic [79:0]  stamp_y;
  logic [79:0]  stamp_tag;
  logic [15:0]  stamp_layer;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tri_ready;

  rast_top dut (
    .core_clk      (shift_clk),
    .fabric_clk    (shift_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .tri_valid     (1'b0),
    .tri_ready     (tri_ready),
    .tri_x0        (16'h0),
    .tri_y0        (16'h0),
    .tri_x1        (16'h0),
    .tri_y1        (16'h0),
    .tri_x2        (16'h0),
    .tri_y2        (16'h0),
    .tri_tag       (10'h0),
    .tri_view_mask (4'h0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .stamp_valid   (stamp_valid),
    .stamp_ready   (8'h00),
    .stamp_mask    (stamp_mask),
    .stamp_x       (stamp_x),
    .stamp_y       (stamp_y),
    .stamp_tag     (stamp_tag),
    .stamp_layer   (stamp_layer),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  logic [0:0]  scan_in = '0;
  logic [0:0]  scan_out;
  logic        bc_credit;
  logic        bc_idle;
  logic        st_valid;
  logic [15:0] st_mask;
  logic [9:0]  st_x;
  logic [9:0]  st_y;
  logic [9:0]  st_tag;
  logic [1:0]  st_layer;

  rast_tile dut (
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .bc_valid     (1'b0),
    .bc_data      (247'h0),
    .bc_credit    (bc_credit),
    .bc_idle      (bc_idle),
    .cfg_mode     (2'd0),
    .cfg_slot     (3'd0),
    .cfg_layer    (2'd0),
    .cfg_offset_x (16'h0),
    .cfg_offset_y (16'h0),
    .cfg_scale    (2'd0),
    .st_valid     (st_valid),
    .st_mask      (st_mask),
    .st_x         (st_x),
    .st_y         (st_y),
    .st_tag       (st_tag),
    .st_layer     (st_layer),
    .st_credit    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );
`endif

  // Every scan flop's QN, compiled in, and its chain and index, read at run
  // time from the map (+map=FILE) that the chain report gives
  `include "scan_probes.svh"

  logic [31:0] chain_map [FLOPS];
  int          length [CHAINS];
  int          longest;

  task automatic read_map();
    string path;

    if (!$value$plusargs("map=%s", path))
      $fatal(1, "no chain map given (+map=FILE)");
    for (int n = 0; n < FLOPS; n++)
      chain_map[n] = '1;
    $readmemh(path, chain_map);
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    for (int n = 0; n < FLOPS; n++) begin
      if (chain_map[n][31:24] >= 8'(CHAINS))
        $fatal(1, "%s: probe %0d has no chain", path, n);
      if (int'(chain_map[n][23:0]) + 1 > length[chain_map[n][31:24]])
        length[chain_map[n][31:24]] = int'(chain_map[n][23:0]) + 1;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0)
        $fatal(1, "%s: chain %0d is empty", path, c);
      if (length[c] > longest)
        longest = length[c];
    end
  endtask

  // ===========================================================================
  // Shifting
  // ===========================================================================
  // scan_in is driven and scan_out sampled at the falling edge, so a bit
  // driven in cycle t leaves a chain of length L in cycle t + L.
  int failures = 0;
  bit drive [CHAINS];
  bit sampled [CHAINS];

  task automatic shift();
    @(negedge shift_clk);
    for (int c = 0; c < CHAINS; c++) begin
      sampled[c] = scan_out[c];
      scan_in[c] = drive[c];
    end
  endtask

  // Every stage passes its scan input to QN inverted
  function automatic bit inversion(input int stages);
    return 1'(stages % 2);
  endfunction

  function automatic string polarity_name(input bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  // ===========================================================================
  // Flush
  // ===========================================================================
  // A random stream must come out of each chain after exactly its length in
  // cycles, inverted once per stage. The streams are kept in flat arrays
  // (chain c from c * cycles), because an array of queues loses bits in the
  // simulator (Verilator 5.046).
  task automatic flush();
    int cycles;
    bit in_bits [];
    bit out_bits [];

    cycles   = 2 * longest + 64;
    in_bits  = new[CHAINS * cycles];
    out_bits = new[CHAINS * cycles];
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        drive[c]                = 1'($urandom());
        in_bits[c * cycles + t] = drive[c];
      end
      shift();
      for (int c = 0; c < CHAINS; c++)
        out_bits[c * cycles + t] = sampled[c];
    end

    for (int c = 0; c < CHAINS; c++) begin
      int mismatches;
      int measured;
      bit polarity;

      mismatches = 0;
      for (int t = length[c] + 1; t < cycles; t++)
        if (out_bits[c * cycles + t] != (in_bits[c * cycles + t - length[c]] ^ inversion(length[c])))
          mismatches++;

      // On a mismatch, find the delay and polarity that the chain does have
      measured = -1;
      polarity = 0;
      if (mismatches > 0) begin
        for (int delay = 1; delay < cycles - 64 && measured < 0; delay++) begin
          for (int p = 0; p < 2 && measured < 0; p++) begin
            bit same;
            same = 1;
            for (int t = delay + 1; t < cycles && same; t++)
              same = out_bits[c * cycles + t] == (in_bits[c * cycles + t - delay] ^ 1'(p));
            if (same) begin
              measured = delay;
              polarity = 1'(p);
            end
          end
        end
      end

      if (mismatches == 0) begin
        $display("SCAN chain %0d flush: %0d stages, %s, as reported", c, length[c],
                 polarity_name(inversion(length[c])));
      end else begin
        failures++;
        if (measured < 0)
          $display("SCAN chain %0d flush: %0d of %0d bits wrong, no delay up to %0d matches",
                   c, mismatches, cycles - length[c] - 1, cycles - 64);
        else
          $display("SCAN chain %0d flush: %0d stages %s measured, %0d stages %s reported",
                   c, measured, polarity_name(polarity), length[c],
                   polarity_name(inversion(length[c])));
      end
    end
  endtask

  // ===========================================================================
  // Order
  // ===========================================================================
  // Pass j loads bit j of each flop's position in its chain, so that every
  // flop must hold its own position code after all passes. A load takes as
  // many cycles as the longest chain, and a shorter chain takes its bits in
  // the last ones.
  task automatic order();
    int code_bits;
    int wrong [CHAINS];

    code_bits = longest > 1 ? $clog2(longest) : 1;
    for (int c = 0; c < CHAINS; c++)
      wrong[c] = 0;

    for (int j = 0; j < code_bits; j++) begin
      for (int t = 0; t < longest; t++) begin
        for (int c = 0; c < CHAINS; c++) begin
          int position;
          position = longest - 1 - t;
          drive[c] = position < length[c] ? 1'((position >> j) ^ inversion(position + 1)) : 1'b0;
        end
        shift();
      end

      // let the last bit in, then read every flop between edges
      @(posedge shift_clk);
      #(SHIFT_PERIOD_NS / 4.0);
      for (int n = 0; n < FLOPS; n++) begin
        int c;
        int k;
        c = int'(chain_map[n][31:24]);
        k = int'(chain_map[n][23:0]);
        if (probe[n] != 1'(k >> j)) begin
          wrong[c]++;
          if (wrong[c] <= 5)
            $display("SCAN chain %0d index %0d (probe %0d) holds %0b in pass %0d, %0b expected",
                     c, k, n, probe[n], j, 1'(k >> j));
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0) begin
        $display("SCAN chain %0d order: %0d flops in report order over %0d passes", c, length[c],
                 code_bits);
      end else begin
        failures++;
        $display("SCAN chain %0d order: %0d reads out of report order", c, wrong[c]);
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  initial begin
    read_map();
    repeat (4)
      @(posedge shift_clk);
    flush();
    order();
    if (failures > 0) begin
      $display("SCAN FAIL %0d of %0d checks", failures, 2 * CHAINS);
      $fatal(1, "scan chains differ from their report");
    end
    $display("SCAN PASS %0d chains, longest %0d", CHAINS, longest);
    $finish;
  end

endmodule
