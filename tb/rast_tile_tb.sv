// =============================================================================
// rast_tile_tb.sv
// Self-checking testbench of one tile on its own ports
// =============================================================================
`timescale 1ns/1ps

module rast_tile_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam string CASE_DIRECTORY  = "tests/cases/tile";
  localparam int    ENTRIES         = rast_pkg::RF_ENTRIES;
  localparam int    QUEUE_ENTRIES   = 128;
  localparam real   DRIVE_NS        = 0.1;
  localparam int    RESET_CYCLES    = 4;
  localparam int    QUIET_CYCLES    = 64;
  localparam int    DRAIN_CYCLES    = 20000;
  localparam int    WATCHDOG_CYCLES = 200000;

  // ===========================================================================
  // Clock
  // ===========================================================================

  real  core_period_ns = 0.909;
  real  core_high_ns   = 0.455;
  logic core_clk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period_ns - core_high_ns);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic          core_rst_n   = 1'b0;
  logic          bc_valid     = 1'b0;
  logic [246:0]  bc_data      = '0;
  logic          bc_credit;
  logic          bc_idle;
  logic [1:0]    cfg_mode     = '0;
  logic [2:0]    cfg_slot     = '0;
  logic [1:0]    cfg_layer    = '0;
  logic [15:0]   cfg_offset_x = '0;
  logic [15:0]   cfg_offset_y = '0;
  logic [1:0]    cfg_scale    = '0;
  logic          st_valid;
  logic [15:0]   st_mask;
  logic [9:0]    st_x;
  logic [9:0]    st_y;
  logic [9:0]    st_tag;
  logic [1:0]    st_layer;
  logic          st_credit    = 1'b0;
  logic          scan_en      = 1'b0;
  logic          scan_in      = 1'b0;
  logic          scan_out;

  rast_tile dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .bc_credit    (bc_credit),
    .bc_idle      (bc_idle),
    .cfg_mode     (cfg_mode),
    .cfg_slot     (cfg_slot),
    .cfg_layer    (cfg_layer),
    .cfg_offset_x (cfg_offset_x),
    .cfg_offset_y (cfg_offset_y),
    .cfg_scale    (cfg_scale),
    .st_valid     (st_valid),
    .st_mask      (st_mask),
    .st_x         (st_x),
    .st_y         (st_y),
    .st_tag       (st_tag),
    .st_layer     (st_layer),
    .st_credit    (st_credit),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Failure
  // ===========================================================================

  string run_name = "";

  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s", run_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string stamp_text(input logic [47:0] stamp);
    return $sformatf("{mask %04h x %0d y %0d tag %0d layer %0d}", stamp[15:0], stamp[25:16],
                     stamp[35:26], stamp[45:36], stamp[47:46]);
  endfunction

  // ===========================================================================
  // Case
  // ===========================================================================

  logic [246:0] broadcast_word  [$];
  logic [31:0]  register_word   [6];
  logic [47:0]  expected_stamp  [$];
  int           expected_index  [$];

  task automatic load_broadcasts();
    string        path;
    int           fd;
    int           count;
    logic [247:0] word;

    path = {CASE_DIRECTORY, "/broadcast.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    if ($fscanf(fd, "%h", word) != 1)
      fail($sformatf("%s: no triangle count", path));
    count = int'(word);
    if (count < 1 || count > 65535)
      fail($sformatf("%s: triangle count %0d", path, count));
    for (int i = 0; i < count; i++) begin
      if ($fscanf(fd, "%h", word) != 1)
        fail($sformatf("%s: %0d triangles of %0d", path, i, count));
      if (word[247])
        fail($sformatf("%s: triangle %0d wider than 247 bits", path, i));
      broadcast_word.push_back(word[246:0]);
    end
    $fclose(fd);
  endtask

  // The readback holds the values in force, with scale fields written as 3
  // already stored as 2.
  task automatic load_registers(input int configuration);
    string path;
    int    fd;

    path = $sformatf("%s/readback_%0d.hex", CASE_DIRECTORY, configuration);
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    for (int r = 0; r < 6; r++)
      if ($fscanf(fd, "%h", register_word[r]) != 1)
        fail($sformatf("%s: fewer than six register words", path));
    $fclose(fd);
  endtask

  task automatic load_expectation(input int configuration, input int tile);
    string       path;
    int          fd;
    int          count;
    int          previous;
    logic [79:0] record;

    path = $sformatf("%s/expect_%0d.hex", CASE_DIRECTORY, configuration);
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    if ($fscanf(fd, "%h", record) != 1)
      fail($sformatf("%s: no record count", path));
    count = int'(record);
    previous = -1;
    for (int r = 0; r < count; r++) begin
      if ($fscanf(fd, "%h", record) != 1)
        fail($sformatf("%s: %0d records of %0d", path, r, count));
      if (int'(record[51:48]) != tile)
        continue;
      if (int'(record[79:64]) < previous || int'(record[79:64]) >= broadcast_word.size())
        fail($sformatf("%s: record %0d names triangle %0d", path, r, record[79:64]));
      previous = int'(record[79:64]);
      expected_stamp.push_back(record[47:0]);
      expected_index.push_back(previous);
    end
    $fclose(fd);
  endtask

  // ===========================================================================
  // Tile configuration
  // ===========================================================================

  int tile_view = 0;

  // Tile arrangement by view count
  task automatic configure(input int tile);
    int          views;
    logic [31:0] offset;

    views = int'(register_word[0][1:0]) + 1;
    case (views)
      1: begin
        cfg_mode  = 2'd0;
        tile_view = 0;
        cfg_slot  = 3'(tile);
      end
      2: begin
        cfg_mode  = 2'd1;
        tile_view = tile >> 2;
        cfg_slot  = 3'(tile & 3);
      end
      default: begin
        cfg_mode  = 2'd2;
        tile_view = tile >> 1;
        cfg_slot  = 3'(tile & 1);
      end
    endcase
    if (tile_view >= views)
      fail($sformatf("tile %0d is idle with %0d views", tile, views));

    offset       = register_word[2 + tile_view];
    cfg_layer    = 2'(tile_view);
    cfg_offset_x = offset[15:0];
    cfg_offset_y = offset[31:16];
    cfg_scale    = register_word[1][2*tile_view +: 2];
  endtask

  // ===========================================================================
  // Traffic and checks, once per cycle
  // ===========================================================================

  int     send_percent    = 100;
  int     read_percent    = 100;
  int     read_hold       = 0;
  int     sent            = 0;
  int     entry_credits   = ENTRIES;
  int     queue_credits   = QUEUE_ENTRIES;
  int     queue_fill      = 0;
  int     queue_peak      = 0;
  int     stamps_checked  = 0;
  int     credits_seen    = 0;
  bit     traffic         = 0;
  longint cycle           = 0;

  function automatic void observe();
    logic [47:0] stamp;

    if (bc_credit !== 1'b0 && bc_credit !== 1'b1)
      fail("bc_credit unknown");
    if (st_valid !== 1'b0 && st_valid !== 1'b1)
      fail("st_valid unknown");

    // entry credits
    if (bc_credit) begin
      credits_seen  = credits_seen + 1;
      entry_credits = entry_credits + 1;
      if (entry_credits > ENTRIES)
        fail($sformatf("credit %0d returned with every entry free", credits_seen));
    end

    // stamps in order
    if (st_valid) begin
      stamp = {st_layer, st_tag, st_y, st_x, st_mask};
      if (queue_credits == 0)
        fail($sformatf("stamp %s offered to a full queue", stamp_text(stamp)));
      queue_credits = queue_credits - 1;
      if (expected_stamp.size() == 0)
        fail($sformatf("stamp %s seen, none expected", stamp_text(stamp)));
      if (expected_index[0] >= sent)
        fail($sformatf("stamp %s seen, next expected of triangle %0d, which is not sent yet",
                       stamp_text(stamp), expected_index[0]));
      if (stamp !== expected_stamp[0])
        fail($sformatf("triangle %0d: expected %s, seen %s", expected_index[0],
                       stamp_text(expected_stamp[0]), stamp_text(stamp)));
      void'(expected_stamp.pop_front());
      void'(expected_index.pop_front());
      stamps_checked = stamps_checked + 1;
    end
  endfunction

  // Queue reads come in random spells, with long holds that fill the queue.
  function automatic void drive_queue();
    st_credit = 1'b0;
    if (read_hold > 0)
      read_hold = read_hold - 1;
    else if (traffic && $urandom_range(999) < 4)
      read_hold = $urandom_range(400, 20);
    else if (queue_fill > 0 && $urandom_range(99) < read_percent) begin
      st_credit     = 1'b1;
      queue_fill    = queue_fill - 1;
      queue_credits = queue_credits + 1;
    end
  endfunction

  function automatic void drive_broadcast();
    bc_valid = 1'b0;
    bc_data  = 247'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                     $urandom(), $urandom()});
    if (traffic && sent < broadcast_word.size() && entry_credits > 0 &&
        $urandom_range(99) < send_percent) begin
      bc_valid      = 1'b1;
      bc_data       = broadcast_word[sent];
      entry_credits = entry_credits - 1;
      sent          = sent + 1;
    end
  endfunction

  initial begin : cycles
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
      #(DRIVE_NS);
      if (core_rst_n) begin
        observe();
        drive_queue();
        if (st_valid) begin
          queue_fill = queue_fill + 1;
          if (queue_fill > queue_peak)
            queue_peak = queue_fill;
        end
        drive_broadcast();
      end
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(DRIVE_NS / 2.0);
  endtask

  // Outputs in reset from the first edge on
  task automatic reset_tile();
    core_rst_n = 1'b0;
    for (int c = 0; c < RESET_CYCLES; c++) begin
      core_wait(1);
      if (st_valid !== 1'b0 || bc_credit !== 1'b0)
        fail($sformatf("in reset: st_valid %b, bc_credit %b", st_valid, bc_credit));
    end
    core_rst_n = 1'b1;
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while (sent < broadcast_word.size() || expected_stamp.size() > 0 ||
           entry_credits < ENTRIES) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > DRAIN_CYCLES)
        fail($sformatf("%0d of %0d triangles sent, %0d stamps and %0d credits missing after %0d quiet cycles",
                       sent, broadcast_word.size(), expected_stamp.size(),
                       ENTRIES - entry_credits, DRAIN_CYCLES));
      if (bc_valid || st_valid)
        waited = 0;
    end

    // queue emptied, then idle and silent
    traffic = 0;
    read_hold = 0;
    read_percent = 100;
    waited = 0;
    while (queue_fill > 0) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > 2 * QUEUE_ENTRIES)
        fail($sformatf("queue of %0d stamps not read out", queue_fill));
    end
    core_wait(4);
    for (int c = 0; c < QUIET_CYCLES; c++) begin
      if (bc_idle !== 1'b1)
        fail($sformatf("bc_idle %b with every triangle done", bc_idle));
      core_wait(1);
    end
    if (queue_credits != QUEUE_ENTRIES)
      fail($sformatf("%0d queue credits held at the end", queue_credits));
  endtask

  initial begin : watchdog
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run still going after %0d cycles", cycle));
  end

  initial begin : main
    int configuration;
    int tile;
    int seed;

    configuration = 0;
    tile          = 0;
    seed          = 1;
    if (!$value$plusargs("config=%d", configuration))
      fail("no +config given");
    if (!$value$plusargs("tile=%d", tile))
      fail("no +tile given");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    run_name = $sformatf("config=%0d tile=%0d seed=%0d", configuration, tile, seed);

    load_broadcasts();
    load_registers(configuration);
    load_expectation(configuration, tile);
    configure(tile);
    $display("%s: %0d triangles, %0d stamps expected, mode %0d slot %0d view %0d scale %0d",
             run_name, broadcast_word.size(), expected_stamp.size(), cfg_mode, cfg_slot,
             tile_view, cfg_scale);
    if (expected_stamp.size() == 0)
      fail("no stamp expected for this tile");

    // Configuration settles while the tile is in reset
    reset_tile();
    core_wait(2);

    // full rate, then gaps and slow reads
    traffic = 1;
    while (sent < broadcast_word.size() / 2)
      core_wait(1);
    send_percent = 40;
    read_percent = 60;
    drain();

    $display("%0d triangles, %0d stamps checked, %0d entry credits, queue peak %0d, %0d cycles",
             sent, stamps_checked, credits_seen, queue_peak, cycle);
    if (credits_seen != sent)
      fail($sformatf("%0d entry credits for %0d triangles", credits_seen, sent));
    $display("BENCH PASS");
    $finish;
  end

endmodule
