// =============================================================================
// rast_scan_en_check.sv
// Usage rule of scan_en against both clocks
// =============================================================================
`timescale 1ns/1ps

module rast_scan_en_check #(
  parameter real SHIFT_PERIOD_NS = 10.0
) (
  input logic core_clk,
  input logic fabric_clk,
  input logic scan_en
);

  // Clock generators round their phases to the picosecond
  localparam real TOLERANCE_NS = 0.001;

  realtime core_rise     = 0.0;
  realtime fabric_rise   = 0.0;
  realtime core_period   = 0.0;
  realtime fabric_period = 0.0;
  bit      core_seen     = 0;
  bit      fabric_seen   = 0;
  realtime change_time   = 0.0;
  bit      changed       = 0;

  function automatic void broken(input string message);
    $error("scan_en rule: %s", message);
    $fatal(1, "scan_en changed outside scan shift timing");
  endfunction

  // ===========================================================================
  // Edges
  // ===========================================================================
  // An edge in the same time step as a change is the edge that launched it.
  function automatic void check_edge(input string clock);
    if (changed && $realtime > change_time && $realtime - change_time < SHIFT_PERIOD_NS - TOLERANCE_NS)
      broken($sformatf("%s rose %0.3f ns after scan_en changed, %0.3f ns needed", clock,
                       $realtime - change_time, SHIFT_PERIOD_NS));
  endfunction

  always @(posedge core_clk) begin
    if (core_seen)
      core_period = $realtime - core_rise;
    core_rise = $realtime;
    core_seen = 1;
    check_edge("core_clk");
  end

  always @(posedge fabric_clk) begin
    if (fabric_seen)
      fabric_period = $realtime - fabric_rise;
    fabric_rise = $realtime;
    fabric_seen = 1;
    check_edge("fabric_clk");
  end

  // ===========================================================================
  // Changes
  // ===========================================================================
  // An event at time 0 sets the start value and is no change. A clock with
  // no measured period is not running, so it is not at functional speed.
  always @(scan_en) begin
    if ($realtime > 0.0) begin
      if (core_period > 0.0 && core_period < SHIFT_PERIOD_NS - TOLERANCE_NS)
        broken($sformatf("changed to %b with core_clk at %0.3f ns", scan_en, core_period));
      if (fabric_period > 0.0 && fabric_period < SHIFT_PERIOD_NS - TOLERANCE_NS)
        broken($sformatf("changed to %b with fabric_clk at %0.3f ns", scan_en, fabric_period));
      change_time = $realtime;
      changed     = 1;
    end
  end

endmodule
