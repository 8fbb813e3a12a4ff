// =============================================================================
// rast_ahb_master.sv
// AHB-Lite master tasks for the testbench
// =============================================================================
`timescale 1ns/1ps

module rast_ahb_master #(
  parameter real PERIOD_NS = 2.5
) (
  input  logic        fabric_clk,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  // ---------------------------------------------------------------------------
  // Timing and encodings
  // ---------------------------------------------------------------------------

  // Inputs change well after the edge and outputs are read just before the
  // next one, so neither side depends on evaluation order at the edge.
  localparam real DRIVE_NS  = 0.2;
  localparam real SAMPLE_NS = PERIOD_NS - 0.05;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD   = 3'b010;
  localparam int         LIMIT  = 16;

  realtime            aligned_at = -1.0;
  bit                 busy       = 0;
  logic [31:0]        rdata_unused;
  logic [2*LIMIT-1:0] trace_unused;
  int                 cycles_unused;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = WORD;
    ahb_hwdata = '0;
  end

  // ---------------------------------------------------------------------------
  // Cycle alignment
  // ---------------------------------------------------------------------------

  task automatic next_cycle();
    @(posedge fabric_clk);
    #(DRIVE_NS);
    aligned_at = $realtime;
  endtask

  // Every transfer starts at the drive point of a cycle and returns at the
  // drive point of the cycle after its data phase.
  task automatic align();
    if ($realtime != aligned_at)
      next_cycle();
  endtask

  task automatic idle(input int cycles);
    align();
    repeat (cycles)
      next_cycle();
  endtask

  task automatic claim();
    if (busy)
      $fatal(1, "AHB master used by two processes at once");
    busy = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  task automatic drive_address(input logic sel, input logic [11:0] addr, input logic write,
                               input logic [2:0] size, input logic [1:0] trans);
    ahb_hsel   = sel;
    ahb_haddr  = addr;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr  = 12'($urandom());
    ahb_hwrite = 1'($urandom());
    ahb_hsize  = WORD;
  endtask

  // address phase held until HREADY
  task automatic address_taken_wait(output bit taken);
    int waited;

    waited = 0;
    #(SAMPLE_NS - DRIVE_NS);
    while (!ahb_hreadyout && waited < LIMIT) begin
      next_cycle();
      #(SAMPLE_NS - DRIVE_NS);
      waited = waited + 1;
    end
    taken = ahb_hreadyout;
    next_cycle();
  endtask

  // Waits out the rest of a data phase and records {hreadyout, hresp} of each
  // of its cycles, first cycle in the low bits.
  task automatic finish_data(output logic [31:0] rdata, output logic [2*LIMIT-1:0] trace,
                             output int cycles);
    logic done;

    trace  = '0;
    cycles = 0;
    done   = 0;
    rdata  = '0;
    while (!done && cycles < LIMIT) begin
      #(SAMPLE_NS - DRIVE_NS);
      trace[2*cycles +: 2] = {ahb_hreadyout, ahb_hresp};
      rdata  = ahb_hrdata;
      done   = ahb_hreadyout;
      cycles = cycles + 1;
      next_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Single transfer
  // ---------------------------------------------------------------------------

  task automatic transfer(input  logic        sel,
                          input  logic [11:0] addr,
                          input  logic        write,
                          input  logic [2:0]  size,
                          input  logic [1:0]  trans,
                          input  logic [31:0] wdata,
                          output logic [31:0] rdata,
                          output logic [2*LIMIT-1:0] trace,
                          output int          cycles);
    bit taken;

    claim();
    align();

    // address phase, held until the bus is ready
    drive_address(sel, addr, write, size, trans);
    address_taken_wait(taken);
    if (!taken) begin
      drive_idle();
      rdata  = '0;
      trace  = '0;
      cycles = 0;
      busy   = 0;
      return;
    end

    // data phase
    drive_idle();
    ahb_hwdata = write ? wdata : $urandom();
    finish_data(rdata, trace, cycles);
    ahb_hwdata = $urandom();
    busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Two transfers back to back
  // ---------------------------------------------------------------------------

  // The second address phase overlaps the first data phase and is held while
  // that data phase is extended, as for an ERROR response.
  task automatic pair(input  logic        sel_a,
                      input  logic [11:0] addr_a,
                      input  logic        write_a,
                      input  logic [2:0]  size_a,
                      input  logic [1:0]  trans_a,
                      input  logic [31:0] wdata_a,
                      input  logic [11:0] addr_b,
                      input  logic        write_b,
                      input  logic [31:0] wdata_b,
                      output logic [31:0] rdata_a,
                      output logic [2*LIMIT-1:0] trace_a,
                      output int          cycles_a,
                      output logic [31:0] rdata_b,
                      output logic [2*LIMIT-1:0] trace_b,
                      output int          cycles_b);
    bit taken;

    claim();
    align();
    rdata_a  = '0;
    trace_a  = '0;
    cycles_a = 0;
    rdata_b  = '0;
    trace_b  = '0;
    cycles_b = 0;

    drive_address(sel_a, addr_a, write_a, size_a, trans_a);
    address_taken_wait(taken);
    if (!taken) begin
      drive_idle();
      busy = 0;
      return;
    end

    // first data phase, second address phase
    drive_address(1'b1, addr_b, write_b, WORD, NONSEQ);
    ahb_hwdata = write_a ? wdata_a : $urandom();
    do begin
      #(SAMPLE_NS - DRIVE_NS);
      trace_a[2*cycles_a +: 2] = {ahb_hreadyout, ahb_hresp};
      rdata_a  = ahb_hrdata;
      cycles_a = cycles_a + 1;
      next_cycle();
    end while (!trace_a[2*(cycles_a-1)+1] && cycles_a < LIMIT);

    // second data phase
    drive_idle();
    ahb_hwdata = write_b ? wdata_b : $urandom();
    finish_data(rdata_b, trace_b, cycles_b);
    ahb_hwdata = $urandom();
    busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Reads every cycle until a condition holds
  // ---------------------------------------------------------------------------

  // Counts the edges from the call to the end of the data phase that meets
  // the condition. A response other than a zero-wait OKAY stops the poll.
  task automatic poll(input  logic [11:0] addr,
                      input  logic [31:0] mask,
                      input  logic [31:0] value,
                      input  int          limit,
                      output int          cycles,
                      output logic [31:0] rdata,
                      output bit          met,
                      output bit          okay);
    claim();
    align();
    cycles = 0;
    met    = 0;
    okay   = 1;
    rdata  = '0;

    drive_address(1'b1, addr, 1'b0, WORD, NONSEQ);
    #(SAMPLE_NS - DRIVE_NS);
    okay = ahb_hreadyout;
    next_cycle();
    cycles = 1;
    while (okay && !met && cycles < limit) begin
      #(SAMPLE_NS - DRIVE_NS);
      okay  = ahb_hreadyout && !ahb_hresp;
      rdata = ahb_hrdata;
      met   = (ahb_hrdata & mask) == value;
      next_cycle();
      cycles = cycles + 1;
    end

    // the read issued with the last data phase
    drive_idle();
    finish_data(rdata_unused, trace_unused, cycles_unused);
    busy = 0;
  endtask

endmodule
