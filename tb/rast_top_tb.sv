// =============================================================================
// rast_top_tb.sv
// Self-checking top-level testbench of the rasterizer
// =============================================================================
`timescale 1ns/1ps

`include "tb/rast_scan_en_check.sv"

module rast_top_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD_NS   = 0.909;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real CORE_DRIVE_NS    = 0.1;
  localparam real CORE_GUARD_NS    = 0.05;
  localparam real CORE_SETTLE_NS   = 0.01;
  localparam int  WATCHDOG_CYCLES  = 40000;
  localparam int  RESET_EDGES      = 2;
  localparam int  GUARD_CYCLES     = 7;
  localparam int  HOLD_EDGE        = 4;
  localparam int  ACK_RESET_CYCLES = 24;
  // tri_ready low for a COMMIT on an idle block (interface specification,
  // Table 4), and the release of a core reset with the request high to
  // tri_ready high, which includes the commit (specification, Section 8.6)
  localparam int  COMMIT_LOW_CYCLES     = 4;
  localparam int  COMMIT_RELEASE_CYCLES = 10;
  // On an idle block, a core reset asserted up to the third core_clk edge
  // after the request keeps the commit, and one asserted at the fifth or a
  // later edge leaves the defaults (specification, Section 8.6). The edges
  // are those of the specified clocks, 0.909 ns against 2.5 ns, and the
  // bounds are checked only at those periods.
  localparam int  RESET_KEEP_EDGE       = 3;
  localparam int  RESET_DROP_EDGE       = 5;
  localparam int  DIRECTED_TARGETS = 6;
  localparam int  SLIVERS          = 24;
  localparam real SHIFT_PERIOD_NS  = 10.0;
  localparam int  SHIFT_CYCLES     = 8;

  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_VIEW_SCALE = 12'h004;
  localparam logic [11:0] ADDR_VIEW0      = 12'h008;
  localparam logic [11:0] ADDR_VIEW1      = 12'h00C;
  localparam logic [11:0] ADDR_VIEW2      = 12'h010;
  localparam logic [11:0] ADDR_VIEW3      = 12'h014;
  localparam logic [11:0] ADDR_COMMIT     = 12'h018;
  localparam logic [11:0] ADDR_STATUS     = 12'h01C;

  localparam int STATUS_PENDING  = 0;
  localparam int STATUS_IN_RESET = 1;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'b011;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_BURST  = 3;
  localparam int READY_HELD   = 4;

  localparam int SWITCH_TO_CAPTURE = -1;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real     core_period_ns   = CORE_PERIOD_NS;
  real     core_high_ns     = 0.455;
  real     core_low_ns      = 0.454;
  real     fabric_period_ns = FABRIC_PERIOD_NS;
  real     fabric_half_ns   = FABRIC_PERIOD_NS / 2.0;
  bit      clocks_stopped   = 0;
  logic    core_clk         = 1'b0;
  logic    fabric_clk       = 1'b0;
  realtime core_rise_time   = 0.0;
  realtime core_edge_times  [$];
  realtime fabric_rise_time = 0.0;

  // The high phase is rounded to the picosecond, so the period itself is
  // exact. Each generator takes a new period at its next rising edge and
  // holds its clock low while the clocks are stopped.
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    #(core_low_ns);
    forever begin
      wait (!clocks_stopped);
      core_high_ns   = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
      core_low_ns    = core_period_ns - core_high_ns;
      core_rise_time = $realtime;
      core_clk       = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #0.3;
    forever begin
      wait (!clocks_stopped);
      fabric_half_ns   = fabric_period_ns / 2.0;
      fabric_rise_time = $realtime;
      fabric_clk       = 1'b1;
      #(fabric_half_ns);
      fabric_clk = 1'b0;
      #(fabric_half_ns);
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_rst_n   = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         tri_valid     = 1'b0;
  logic         tri_ready;
  logic [15:0]  tri_x0        = '0;
  logic [15:0]  tri_y0        = '0;
  logic [15:0]  tri_x1        = '0;
  logic [15:0]  tri_y1        = '0;
  logic [15:0]  tri_x2        = '0;
  logic [15:0]  tri_y2        = '0;
  logic [9:0]   tri_tag       = '0;
  logic [3:0]   tri_view_mask = '0;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic [7:0]   stamp_valid;
  logic [7:0]   stamp_ready   = 8'hFF;
  logic [127:0] stamp_mask;
  logic [79:0]  stamp_x;
  logic [79:0]  stamp_y;
  logic [79:0]  stamp_tag;
  logic [15:0]  stamp_layer;

  logic         scan_en       = 1'b0;
  logic [9:0]   scan_in       = '0;
  logic [9:0]   scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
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

  rast_ahb_master u_ahb (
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

  rast_scan_en_check #(
    .SHIFT_PERIOD_NS (SHIFT_PERIOD_NS)
  ) u_scan_en_check (
    .core_clk   (core_clk),
    .fabric_clk (fabric_clk),
    .scan_en    (scan_en)
  );

  // ===========================================================================
  // Failure
  // ===========================================================================

  string test_name = "";

  function automatic void fail(input string message);
    $display("BENCH FAIL test=%s: %s", test_name, message);
    $error("%s", message);
    $finish;
  endfunction

  function automatic string stamp_text(input logic [47:0] stamp);
    return $sformatf("{mask %04h x %0d y %0d tag %0d layer %0d}", stamp[15:0], stamp[25:16],
                     stamp[35:26], stamp[45:36], stamp[47:46]);
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  // triangle and configuration tables of all loaded cases
  string        case_names     [$];
  int           case_first     [$];
  int           case_size      [$];
  int           case_configs   [$];
  logic [111:0] triangle_word  [$];
  int           triangle_case  [$];
  int           triangle_local [$];
  int           config_case    [$];
  int           config_local   [$];
  logic [31:0]  config_word    [$];
  logic [31:0]  readback_word  [$];
  logic [47:0]  record_stamp   [$];
  int           record_first   [longint];
  int           record_count   [longint];
  int           triangle_total [longint];

  function automatic longint record_key(input int configuration, input int tile, input int index);
    return (longint'(configuration) * 8 + longint'(tile)) * 65536 + longint'(index);
  endfunction

  function automatic longint total_key(input int configuration, input int index);
    return longint'(configuration) * 65536 + longint'(index);
  endfunction

  function automatic string config_name(input int configuration);
    return $sformatf("%s/config_%0d", case_names[config_case[configuration]],
                     config_local[configuration]);
  endfunction

  function automatic int config_of(input int id, input int number);
    for (int g = 0; g < config_case.size(); g++)
      if (config_case[g] == id && config_local[g] == number)
        return g;
    fail($sformatf("case %s has no configuration %0d", case_names[id], number));
    return -1;
  endfunction

  // two views, full scale, offsets 0, no culling
  function automatic bit config_is_default(input int configuration);
    logic [31:0] control;
    logic [31:0] scale;

    control = config_word[6*configuration];
    scale   = config_word[6*configuration + 1];
    return (control & 32'h33) == 32'h1 && scale[3:0] == 4'h0 &&
           config_word[6*configuration + 2] == 32'h0 && config_word[6*configuration + 3] == 32'h0;
  endfunction

  function automatic int default_config_of(input int id);
    for (int g = 0; g < config_case.size(); g++)
      if (config_case[g] == id && config_is_default(g))
        return g;
    return -1;
  endfunction

  function automatic int other_config_of(input int id);
    for (int g = 0; g < config_case.size(); g++)
      if (config_case[g] == id && !config_is_default(g))
        return g;
    return -1;
  endfunction

  task automatic load_expectation(input int id, input int number, input string directory);
    string        path;
    int           fd;
    int           status;
    int           count;
    int           configuration;
    int           previous_tile;
    int           previous_index;
    int           tile;
    int           index;
    longint       key;
    logic [31:0]  word;
    logic [79:0]  record;

    configuration = config_case.size();
    path = $sformatf("%s/config_%0d.hex", directory, number);
    fd = $fopen(path, "r");
    for (int r = 0; r < 6; r++) begin
      status = $fscanf(fd, "%h", word);
      if (status != 1)
        fail($sformatf("%s: fewer than six register words", path));
      config_word.push_back(word);
    end
    $fclose(fd);
    path = $sformatf("%s/readback_%0d.hex", directory, number);
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    for (int r = 0; r < 6; r++) begin
      status = $fscanf(fd, "%h", word);
      if (status != 1)
        fail($sformatf("%s: fewer than six register words", path));
      readback_word.push_back(word);
    end
    $fclose(fd);
    config_case.push_back(id);
    config_local.push_back(number);

    path = $sformatf("%s/expect_%0d.hex", directory, number);
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    status = $fscanf(fd, "%h", record);
    if (status != 1)
      fail($sformatf("%s: no record count", path));
    count = int'(record);
    previous_tile  = -1;
    previous_index = -1;
    for (int r = 0; r < count; r++) begin
      status = $fscanf(fd, "%h", record);
      if (status != 1)
        fail($sformatf("%s: %0d records of %0d", path, r, count));
      tile  = int'(record[51:48]);
      index = int'(record[79:64]);
      if (tile > 7 || index >= case_size[id])
        fail($sformatf("%s: record %0d names tile %0d, triangle %0d", path, r, tile, index));
      if (tile < previous_tile || (tile == previous_tile && index < previous_index))
        fail($sformatf("%s: record %0d out of order", path, r));
      key = record_key(configuration, tile, index);
      if (tile != previous_tile || index != previous_index) begin
        if (record_count.exists(key))
          fail($sformatf("%s: records of tile %0d, triangle %0d are split", path, tile, index));
        record_first[key] = record_stamp.size();
        record_count[key] = 0;
      end
      record_stamp.push_back(record[47:0]);
      record_count[key] = record_count[key] + 1;
      key = total_key(configuration, index);
      triangle_total[key] = triangle_total.exists(key) ? triangle_total[key] + 1 : 1;
      previous_tile  = tile;
      previous_index = index;
    end
    $fclose(fd);
    $display("loaded %s: %0d stamps", config_name(configuration), count);
  endtask

  task automatic load_case(input string name, output int id);
    string        directory;
    string        path;
    int           fd;
    int           status;
    int           count;
    int           number;
    logic [111:0] word;

    for (int k = 0; k < case_names.size(); k++)
      if (case_names[k] == name) begin
        id = k;
        return;
      end

    id = case_names.size();
    directory = {"tests/cases/", name};
    path = {directory, "/triangles.hex"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s", path));
    status = $fscanf(fd, "%h", word);
    if (status != 1)
      fail($sformatf("%s: no triangle count", path));
    count = int'(word);
    if (count < 1 || count > 65535)
      fail($sformatf("%s: triangle count %0d", path, count));
    case_names.push_back(name);
    case_first.push_back(triangle_word.size());
    case_size.push_back(count);
    for (int i = 0; i < count; i++) begin
      status = $fscanf(fd, "%h", word);
      if (status != 1)
        fail($sformatf("%s: %0d triangles of %0d", path, i, count));
      triangle_word.push_back(word);
      triangle_case.push_back(id);
      triangle_local.push_back(i);
    end
    $fclose(fd);

    number = 0;
    forever begin
      path = $sformatf("%s/config_%0d.hex", directory, number);
      fd = $fopen(path, "r");
      if (fd == 0)
        break;
      $fclose(fd);
      load_expectation(id, number, directory);
      number = number + 1;
    end
    if (number == 0)
      fail($sformatf("%s has no configuration", directory));
    case_configs.push_back(number);
    $display("loaded %s: %0d triangles, %0d configurations", name, count, number);
  endtask

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  typedef struct packed {
    logic [31:0] order;
    logic [7:0]  configuration;
    logic [15:0] index;
    logic [47:0] stamp;
  } expect_t;

  // Arrays of queues keep power-of-two sizes, because Verilator 5.046 pushes
  // into the wrong elements of an array of queues of any other size.
  expect_t     expect_queue    [8][$];
  expect_t     candidate_queue [16][$];
  logic [47:0] observed_queue  [8][$];

  int      active_config    = 0;
  bit      capture_mode     = 0;
  int      capture_config   [2];
  int      handover_count   = 0;
  longint  handover_cycle   [$];
  int      remaining        [int];
  longint  completion_cycle [$];
  longint  stamp_cycle      [$];
  longint  stamps_checked   = 0;
  longint  stamp_transfers  = 0;
  longint  cycle            = 0;

  function automatic void push_records(input int configuration, input int index,
                                       input int order, input int target);
    longint  key;
    expect_t entry;

    for (int t = 0; t < 8; t++) begin
      key = record_key(configuration, t, index);
      if (record_count.exists(key))
        for (int r = 0; r < record_count[key]; r++) begin
          entry.order      = order;
          entry.configuration = 8'(configuration);
          entry.index         = 16'(index);
          entry.stamp         = record_stamp[record_first[key] + r];
          if (target < 0)
            expect_queue[t].push_back(entry);
          else
            candidate_queue[8 * target + t].push_back(entry);
        end
    end
  endfunction

  function automatic void handover(input int triangle);
    int     index;
    int     order;
    longint key;

    index    = triangle_local[triangle];
    order = handover_count;
    handover_count = handover_count + 1;
    handover_cycle.push_back(cycle);
    if (capture_mode) begin
      for (int k = 0; k < 2; k++)
        push_records(capture_config[k], index, order, k);
    end else begin
      if (config_case[active_config] != triangle_case[triangle])
        fail($sformatf("triangle %0d of %s handed over under %s", index,
                       case_names[triangle_case[triangle]], config_name(active_config)));
      push_records(active_config, index, order, -1);
      key = total_key(active_config, index);
      if (triangle_total.exists(key))
        remaining[order] = triangle_total[key];
    end
  endfunction

  function automatic void take_stamp(input int stream, input logic [47:0] stamp);
    expect_t entry;

    // Stamps of triangles handed over before the switch point still come
    // first after it.
    stamp_transfers = stamp_transfers + 1;
    if (capture_mode && expect_queue[stream].size() == 0) begin
      observed_queue[stream].push_back(stamp);
      return;
    end
    if (expect_queue[stream].size() == 0)
      fail($sformatf("stream %0d: stamp %s seen, none expected", stream, stamp_text(stamp)));
    entry = expect_queue[stream].pop_front();
    if (entry.stamp !== stamp)
      fail($sformatf("stream %0d: triangle %0d (hand-over %0d, %s): expected %s, seen %s",
                     stream, entry.index, entry.order, config_name(int'(entry.configuration)),
                     stamp_text(entry.stamp), stamp_text(stamp)));
    stamps_checked = stamps_checked + 1;
    stamp_cycle.push_back(cycle);
    if (remaining.exists(entry.order)) begin
      remaining[entry.order] = remaining[entry.order] - 1;
      if (remaining[entry.order] == 0) begin
        completion_cycle.push_back(cycle);
        remaining.delete(entry.order);
      end
    end
  endfunction

  function automatic int expected_left();
    int total;

    total = 0;
    for (int t = 0; t < 8; t++)
      total = total + expect_queue[t].size();
    return total;
  endfunction

  // ===========================================================================
  // Core side, once per cycle
  // ===========================================================================

  // offered triangles
  int  offer_queue   [$];
  int  offer_current = 0;
  bit  offer_valid   = 0;
  bit  offer_enable   = 0;
  int  offer_percent  = 100;
  int  offer_withdraw = 0;
  int  withdrawals    = 0;

  // stream stalls
  int  stall_mode    [8];
  int  stall_percent [8];
  int  stall_low     [8];
  int  stall_high    [8];
  int  stall_count   [8];

  // commit switch point
  bit      switch_armed       = 0;
  bit      switch_done        = 0;
  bit      switch_ready_check = 0;
  int      switch_config      = 0;
  int      switch_commit      = 0;
  int      switch_edges       = 0;
  int      switch_low         = 0;
  int      switch_before      = 0;
  int      switch_at_request  = 0;
  bit      switch_met_stall   = 0;
  realtime switch_request     = 0.0;

  // samples taken just before each rising edge
  bit          checking           = 0;
  logic        sampled_tri_valid  = 1'b0;
  logic        sampled_tri_ready  = 1'b0;
  logic        sampled_core_rst_n = 1'b0;
  logic [7:0]  sampled_valid      = '0;
  logic [7:0]  sampled_ready      = '0;
  logic [47:0] sampled_stamp      [8];
  logic [7:0]  waiting            = '0;
  logic [47:0] waiting_stamp      [8];
  int          reset_cycles       = 0;
  int          link_stall_run     = 0;
  int          link_stall_longest = 0;
  logic        held_tri_ready     = 1'b0;
  logic [7:0]  held_stamp_valid   = '0;

  // stamps and triangles lost in a core reset
  function automatic void core_reset_flush();
    for (int t = 0; t < 8; t++) begin
      expect_queue[t].delete();
      observed_queue[t].delete();
      candidate_queue[8 * 0 + t].delete();
      candidate_queue[8 * 1 + t].delete();
    end
    remaining.delete();
    waiting = '0;
  endfunction

  // The ports fall on the second rising edge after core_rst_n falls, and the
  // transfers of those two edges still count.
  function automatic void edge_transfers();
    if (!sampled_core_rst_n) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles > RESET_EDGES && sampled_tri_ready)
        fail($sformatf("tri_ready high at edge %0d after core_rst_n fell", reset_cycles));
      if (reset_cycles > RESET_EDGES && sampled_valid != 8'h00)
        fail($sformatf("stamp_valid %b at edge %0d after core_rst_n fell", sampled_valid,
                       reset_cycles));
    end

    // valid holds with stable data until taken
    for (int i = 0; i < 8; i++)
      if (waiting[i] && !(sampled_valid[i] && sampled_stamp[i] === waiting_stamp[i]))
        fail($sformatf("stream %0d: stamp %s withdrawn or changed before it was taken (now valid %b, %s)",
                       i, stamp_text(waiting_stamp[i]), sampled_valid[i],
                       stamp_text(sampled_stamp[i])));

    // Triangles transferred up to the third edge after the request is set are
    // old. tri_ready is low from the fourth until the commit is applied or
    // dropped, and every later transfer is new. A request cut by a fabric reset
    // can end the hold early, so only a capture accepts tri_ready high there.
    // The switch is armed once the COMMIT write has returned, which can be a
    // core_clk edge after the request was set, so the first count takes every
    // recent edge after the request.
    if (switch_armed && commit_edges.size() >= switch_commit) begin
      if (switch_edges == 0) begin
        switch_request = request_time(switch_commit);
        foreach (core_edge_times[i])
          if (core_edge_times[i] > switch_request)
            switch_edges = switch_edges + 1;
        if (switch_edges >= HOLD_EDGE)
          fail($sformatf("bench: switch armed at edge %0d after the COMMIT request", switch_edges));
        if (switch_edges > 0) begin
          switch_at_request = handover_count;
          switch_met_stall  = !sampled_tri_ready && sampled_core_rst_n;
        end
      end else
        switch_edges = switch_edges + 1;
      if (switch_edges < HOLD_EDGE) begin
        if (switch_ready_check && !sampled_tri_ready)
          fail($sformatf("tri_ready low %0.3f ns before the COMMIT request could be set",
                         switch_request - core_rise_time));
      end else if (!sampled_tri_ready)
        switch_low = switch_low + 1;
      else begin
        if (switch_low == 0 && switch_config != SWITCH_TO_CAPTURE)
          fail($sformatf("tri_ready high at edge %0d after the COMMIT request", switch_edges));
        switch_armed  = 0;
        switch_done   = 1;
        switch_before = handover_count;
        if (switch_config == SWITCH_TO_CAPTURE) begin
          capture_config[0] = active_config;
          capture_mode      = 1;
        end else
          active_config = switch_config;
      end
    end

    if (sampled_tri_valid && sampled_tri_ready) begin
      handover(offer_current);
      offer_valid = 0;
    end
    if (sampled_tri_valid && !sampled_tri_ready) begin
      link_stall_run = link_stall_run + 1;
      if (link_stall_run > link_stall_longest)
        link_stall_longest = link_stall_run;
    end else
      link_stall_run = 0;

    for (int i = 0; i < 8; i++)
      if (sampled_valid[i] && sampled_ready[i])
        take_stamp(i, sampled_stamp[i]);

    waiting = sampled_valid & ~sampled_ready;
    for (int i = 0; i < 8; i++)
      waiting_stamp[i] = sampled_stamp[i];

    if (!sampled_core_rst_n && reset_cycles == RESET_EDGES)
      core_reset_flush();
  endfunction

  // ===========================================================================
  // Port changes between clock edges
  // ===========================================================================

  // Every edge time is taken before the edge itself, so a change caused by the
  // edge always finds its own time here.
  always @(tri_ready or stamp_valid)
    if (checking && $realtime != core_rise_time)
      fail($sformatf("tri_ready %b, stamp_valid %b changed %0.3f ns after a rising core_clk edge",
                     tri_ready, stamp_valid, $realtime - core_rise_time));

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata)
    if (checking && $realtime != fabric_rise_time)
      fail($sformatf("AHB outputs changed %0.3f ns after a rising fabric_clk edge",
                     $realtime - fabric_rise_time));

  // ===========================================================================
  // COMMIT requests seen on the bus
  // ===========================================================================

  // The request is set at the edge that ends the data phase of an accepted
  // COMMIT, or, within the first GUARD_CYCLES cycles after a fabric reset,
  // GUARD_CYCLES cycles after the release.
  realtime commit_edges        [$];
  realtime commit_releases     [$];
  realtime fabric_release_edge = -1.0e6;
  logic    fabric_rst_n_edge   = 1'b0;
  bit      commit_data_phase   = 0;

  always @(posedge fabric_clk) begin : commit_watch
    if (commit_data_phase && ahb_hreadyout && !ahb_hresp && fabric_rst_n) begin
      commit_edges.push_back($realtime);
      commit_releases.push_back(fabric_release_edge);
    end
    if (ahb_hreadyout)
      commit_data_phase = fabric_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hwrite &&
                          ahb_haddr == ADDR_COMMIT;
    if (fabric_rst_n && !fabric_rst_n_edge)
      fabric_release_edge = $realtime;
    fabric_rst_n_edge = fabric_rst_n;
  end

  function automatic realtime request_time(input int number);
    realtime window_end;

    window_end = commit_releases[number - 1] + GUARD_CYCLES * FABRIC_PERIOD_NS;
    if (commit_edges[number - 1] < window_end - 0.001)
      return window_end;
    return commit_edges[number - 1];
  endfunction

  function automatic void drive_core_inputs();
    logic [111:0] word;
    bit           withdrawn;

    // A triangle withdrawn before its transfer is offered again later.
    withdrawn = 0;
    if (offer_valid && offer_withdraw > 0 && $urandom_range(99) < offer_withdraw) begin
      offer_queue.push_front(offer_current);
      offer_valid = 0;
      withdrawn   = 1;
      withdrawals = withdrawals + 1;
    end
    if (!offer_valid && !withdrawn && offer_enable && offer_queue.size() > 0 &&
        $urandom_range(99) < offer_percent) begin
      offer_current = offer_queue.pop_front();
      offer_valid   = 1;
    end
    word = offer_valid ? triangle_word[offer_current] : 112'({$urandom(), $urandom(), $urandom(), $urandom()});
    tri_valid     = offer_valid;
    tri_x0        = word[15:0];
    tri_y0        = word[31:16];
    tri_x1        = word[47:32];
    tri_y1        = word[63:48];
    tri_x2        = word[79:64];
    tri_y2        = word[95:80];
    tri_tag       = word[105:96];
    tri_view_mask = word[109:106];

    for (int i = 0; i < 8; i++)
      case (stall_mode[i])
        READY_ALWAYS: stamp_ready[i] = 1'b1;
        READY_RANDOM: stamp_ready[i] = $urandom_range(99) >= stall_percent[i];
        READY_TOGGLE: stamp_ready[i] = !stamp_ready[i];
        READY_BURST: begin
          if (stall_count[i] == 0) begin
            stamp_ready[i] = !stamp_ready[i];
            stall_count[i] = stamp_ready[i] ? $urandom_range(stall_high[i], 1)
                                            : $urandom_range(stall_low[i], 1);
          end else
            stall_count[i] = stall_count[i] - 1;
        end
        default: stamp_ready[i] = 1'b0;
      endcase
  endfunction

  function automatic void sample_core_outputs();
    sampled_tri_valid  = tri_valid;
    sampled_tri_ready  = tri_ready;
    sampled_core_rst_n = core_rst_n;
    sampled_valid      = stamp_valid;
    sampled_ready      = stamp_ready;
    for (int i = 0; i < 8; i++)
      sampled_stamp[i] = {stamp_layer[2*i +: 2], stamp_tag[10*i +: 10], stamp_y[10*i +: 10],
                          stamp_x[10*i +: 10], stamp_mask[16*i +: 16]};
  endfunction

  initial begin : core_side
    for (int i = 0; i < 8; i++) begin
      stall_mode[i]    = READY_ALWAYS;
      stall_percent[i] = 0;
      stall_low[i]     = 1;
      stall_high[i]    = 1;
      stall_count[i]   = 0;
      sampled_stamp[i] = '0;
      waiting_stamp[i] = '0;
    end
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
      core_edge_times.push_back(core_rise_time);
      if (core_edge_times.size() > HOLD_EDGE)
        void'(core_edge_times.pop_front());
      if (checking)
        edge_transfers();
      #(CORE_DRIVE_NS);
      held_tri_ready   = tri_ready;
      held_stamp_valid = stamp_valid;
      drive_core_inputs();

      // ready and valid outputs do not follow the inputs of their own link
      #(CORE_SETTLE_NS);
      if (checking && core_rst_n && (tri_ready !== held_tri_ready || stamp_valid !== held_stamp_valid))
        fail($sformatf("tri_ready %b to %b, stamp_valid %b to %b as tri_valid and stamp_ready changed",
                       held_tri_ready, tri_ready, held_stamp_valid, stamp_valid));

      #(core_period_ns - CORE_DRIVE_NS - CORE_SETTLE_NS - CORE_GUARD_NS);
      sample_core_outputs();
    end
  end

  // ===========================================================================
  // Core-side helpers
  // ===========================================================================

  // Returns between the rising edge and the point where inputs change.
  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(CORE_DRIVE_NS / 2.0);
  endtask

  // just after the next rising edge
  task automatic core_mid_cycle();
    @(posedge core_clk);
    #(0.3);
  endtask

  function automatic void offer_case(input int id, input int copies);
    for (int k = 0; k < copies; k++)
      for (int i = 0; i < case_size[id]; i++)
        offer_queue.push_back(case_first[id] + i);
  endfunction

  function automatic void offer_range(input int id, input int first, input int count);
    for (int k = 0; k < count; k++)
      offer_queue.push_back(case_first[id] + first + k);
  endfunction

  function automatic bit source_idle();
    return !offer_valid && offer_queue.size() == 0;
  endfunction

  function automatic void streams(input int mode, input int percent, input int low, input int high);
    for (int i = 0; i < 8; i++) begin
      stall_mode[i]    = mode;
      stall_percent[i] = percent;
      stall_low[i]     = low;
      stall_high[i]    = high;
      stall_count[i]   = 0;
    end
  endfunction

  task automatic wait_source_idle(input int limit, input string what);
    int waited;

    waited = 0;
    while (!source_idle()) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > limit)
        fail($sformatf("%s: %0d triangles still to hand over after %0d cycles (tri_ready %b)",
                       what, offer_queue.size() + offer_valid, limit, tri_ready));
    end
  endtask

  // every expected stamp, then a quiet spell
  task automatic drain(input int limit, input string what);
    int waited;

    wait_source_idle(limit, what);
    waited = 0;
    while (expected_left() > 0) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > limit) begin
        for (int t = 0; t < 8; t++)
          if (expect_queue[t].size() > 0)
            $display("stream %0d: %0d stamps missing, next triangle %0d (hand-over %0d) %s",
                     t, expect_queue[t].size(), expect_queue[t][0].index,
                     expect_queue[t][0].order, stamp_text(expect_queue[t][0].stamp));
        fail($sformatf("%s: %0d expected stamps not seen within %0d cycles", what,
                       expected_left(), limit));
      end
    end
    core_wait(64);
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  logic [31:0] staged [6];

  function automatic void staged_reset();
    staged[0] = 32'h1;
    for (int r = 1; r < 6; r++)
      staged[r] = 32'h0;
  endfunction

  function automatic logic [31:0] stored_value(input int register, input logic [31:0] data);
    logic [31:0] value;

    value = data;
    if (register == 0)
      value = data & 32'h33;
    else if (register == 1) begin
      value = data & 32'hFF;
      for (int f = 0; f < 4; f++)
        if (value[2*f +: 2] == 2'd3)
          value[2*f +: 2] = 2'd2;
    end
    return value;
  endfunction

  function automatic void stage_model(input logic [11:0] addr, input logic [31:0] data);
    if (addr <= ADDR_VIEW3)
      staged[int'(addr) / 4] = stored_value(int'(addr) / 4, data);
  endfunction

  function automatic string trace_text(input logic [31:0] trace, input int cycles);
    string text;

    text = "";
    for (int k = 0; k < cycles; k++)
      text = {text, $sformatf(" (hreadyout %b hresp %b)", trace[2*k+1], trace[2*k])};
    return text;
  endfunction

  function automatic void expect_okay(input string what, input logic [31:0] trace, input int cycles);
    if (cycles != 1 || trace[1:0] !== 2'b10)
      fail($sformatf("%s: expected one OKAY cycle, saw%s", what, trace_text(trace, cycles)));
  endfunction

  function automatic void expect_error(input string what, input logic [31:0] trace, input int cycles);
    if (cycles != 2 || trace[1:0] !== 2'b01 || trace[3:2] !== 2'b11)
      fail($sformatf("%s: expected a two-cycle ERROR response, saw%s", what,
                     trace_text(trace, cycles)));
  endfunction

  // hrdata reads 0 outside the data phase of an OKAY read
  function automatic void expect_no_data(input string what, input logic [31:0] rdata);
    if (rdata !== 32'h0)
      fail($sformatf("%s: ahb_hrdata %08h outside an OKAY read", what, rdata));
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic [31:0] trace;
    int          cycles;
    string       what;

    what = $sformatf("write %03h", addr);
    u_ahb.transfer(1'b1, addr, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, data, rdata, trace, cycles);
    expect_okay(what, trace, cycles);
    expect_no_data(what, rdata);
    stage_model(addr, data);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [31:0] trace;
    int          cycles;

    u_ahb.transfer(1'b1, addr, 1'b0, HSIZE_WORD, HTRANS_NONSEQ, 32'h0, data, trace, cycles);
    expect_okay($sformatf("read %03h", addr), trace, cycles);
  endtask

  task automatic reg_expect_error(input logic [11:0] addr, input logic write,
                                  input logic [2:0] size, input logic [31:0] data);
    logic [31:0] rdata;
    logic [31:0] trace;
    int          cycles;
    string       what;

    what = $sformatf("%s %03h hsize %0d", write ? "write" : "read", addr, size);
    u_ahb.transfer(1'b1, addr, write, size, HTRANS_NONSEQ, data, rdata, trace, cycles);
    expect_error(what, trace, cycles);
    expect_no_data(what, rdata);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
    if (status[31:3] != 0)
      fail($sformatf("STATUS reads %08h, unused bits set", status));
  endtask

  task automatic check_staging(input string when);
    logic [31:0] value;

    for (int r = 0; r < 6; r++) begin
      reg_read(12'(4 * r), value);
      if (value !== staged[r])
        fail($sformatf("%s: register %03h reads %08h, expected %08h", when, 4 * r, value,
                       staged[r]));
    end
    reg_read(ADDR_COMMIT, value);
    if (value !== 32'h0)
      fail($sformatf("%s: COMMIT reads %08h", when, value));
  endtask

  task automatic stage_config(input int configuration);
    for (int r = 0; r < 6; r++) begin
      reg_write(12'(4 * r), config_word[6 * configuration + r]);
      if (staged[r] !== readback_word[6 * configuration + r])
        fail($sformatf("%s: register %03h stores %08h by its field rules, the case file reads back %08h",
                       config_name(configuration), 4 * r, staged[r],
                       readback_word[6 * configuration + r]));
    end
    check_staging($sformatf("staging %s", config_name(configuration)));
  endtask

  // ===========================================================================
  // Commit
  // ===========================================================================

  // The switch point is counted from the request of the last accepted COMMIT,
  // or of the next one when armed ahead of the write.
  function automatic void arm_switch(input int next);
    switch_config = next;
    switch_commit = commit_edges.size();
    switch_edges  = 0;
    switch_low    = 0;
    switch_done   = 0;
    switch_armed  = 1;
  endfunction

  function automatic void arm_switch_ahead(input int next);
    arm_switch(next);
    switch_commit = commit_edges.size() + 1;
  endfunction

  task automatic write_commit(input int next);
    reg_write(ADDR_COMMIT, $urandom());
    arm_switch(next);
  endtask

  task automatic check_pending();
    logic [31:0] status;

    read_status(status);
    if (!status[STATUS_PENDING])
      fail("STATUS.pending low right after a COMMIT write");
  endtask

  task automatic wait_not_pending(input int limit, input string what);
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      read_status(status);
      polls = polls + 1;
      if (polls > limit)
        fail($sformatf("%s: STATUS.pending still high after %0d reads", what, limit));
    end while (status[STATUS_PENDING]);
    read_status(status);
    if (status[STATUS_PENDING])
      fail($sformatf("%s: STATUS.pending rose again after it fell", what));
  endtask

  task automatic wait_switch(input string what);
    int waited;

    waited = 0;
    while (!switch_done) begin
      core_wait(1);
      waited = waited + 1;
      if (waited > 400)
        fail($sformatf("%s: tri_ready did not fall and rise again for the commit (low for %0d cycles)",
                       what, switch_low));
    end
  endtask

  task automatic commit_idle(input int configuration);
    string what;

    what = $sformatf("commit of %s", config_name(configuration));
    if (!source_idle())
      fail("bench: commit_idle with triangles on the link");
    stage_config(configuration);
    write_commit(configuration);
    check_pending();
    wait_not_pending(200, what);
    wait_switch(what);
    if (switch_low != COMMIT_LOW_CYCLES)
      fail($sformatf("%s: tri_ready low for %0d cycles on an idle block, %0d expected", what,
                     switch_low, COMMIT_LOW_CYCLES));
    $display("cycle %0d: %s applied", cycle, config_name(configuration));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic fabric_reset_assert();
    u_ahb.align();
    fabric_rst_n = 1'b0;
    staged_reset();
  endtask

  // write and read-back in the first cycles after the release
  task automatic fabric_reset_release_with_access(input logic [31:0] data);
    logic [31:0] write_rdata;
    logic [31:0] rdata;
    logic [31:0] write_trace;
    logic [31:0] read_trace;
    int          write_cycles;
    int          read_cycles;

    u_ahb.align();
    fabric_rst_n = 1'b1;
    u_ahb.pair(1'b1, ADDR_VIEW2, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, data, ADDR_VIEW2, 1'b0, 32'h0,
               write_rdata, write_trace, write_cycles, rdata, read_trace, read_cycles);
    expect_okay("write in the first cycle after fabric_rst_n rises", write_trace, write_cycles);
    expect_okay("read right after it", read_trace, read_cycles);
    if (rdata !== data)
      fail($sformatf("write of %08h in the first cycle after fabric_rst_n rises reads back %08h",
                     data, rdata));
    stage_model(ADDR_VIEW2, data);
  endtask

  // Asserts core_rst_n between edges in a cycle where the link and at least
  // one stream are busy, and counts the edges until tri_ready and stamp_valid
  // are low. Every stream is held not ready meanwhile, so that a valid stamp
  // stays valid until the reset takes it away.
  task automatic core_reset_in_traffic(input real delay, output int edges);
    int         tries;
    logic [7:0] busy;
    int         saved_mode [8];

    for (int i = 0; i < 8; i++) begin
      saved_mode[i] = stall_mode[i];
      stall_mode[i] = READY_HELD;
    end
    tries = 0;
    forever begin
      @(posedge core_clk);
      #(delay);
      if (tri_ready && stamp_valid != 8'h00 && offer_valid)
        break;
      tries = tries + 1;
      if (tries > 3000)
        fail("no cycle with tri_ready, stamp_valid and an offered triangle to reset in");
    end
    busy = stamp_valid;
    core_reset_now();
    edges = 0;
    while ((stamp_valid & busy) != 8'h00) begin
      @(posedge core_clk);
      #(CORE_SETTLE_NS);
      edges = edges + 1;
      if (edges > 8)
        fail("tri_ready or stamp_valid still high 8 edges after core_rst_n fell");
    end
    if (edges != RESET_EDGES || tri_ready)
      fail($sformatf("stamp_valid low %0d edges after core_rst_n fell (tri_ready %b), %0d specified",
                     edges, tri_ready, RESET_EDGES));
    for (int i = 0; i < 8; i++)
      stall_mode[i] = saved_mode[i];
  endtask

  task automatic core_reset_now();
    core_rst_n   = 1'b0;
    reset_cycles = 0;
  endtask

  // Counts the cycles from the first rising edge with core_rst_n high to the
  // first one with tri_ready high.
  task automatic core_reset_release(output int cycles);
    core_wait(1);
    #(CORE_DRIVE_NS / 2.0);
    core_rst_n = 1'b1;
    cycles = -1;
    do begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (cycles > 300)
        fail("tri_ready still low 300 cycles after core_rst_n rose");
    end while (!sampled_tri_ready);
    #(CORE_DRIVE_NS / 2.0);
    if (reset_cycles == 0)
      fail("bench: no edge sampled with core_rst_n low");
  endtask

  task automatic start_up();
    logic [31:0] status;
    int          cycles;

    staged_reset();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    u_ahb.idle(8);
    fabric_rst_n = 1'b1;
    core_wait(2);
    checking = 1;
    reset_cycles = 0;
    core_reset_release(cycles);
    u_ahb.idle(6);
    check_staging("after reset");
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("STATUS reads %08h after reset, expected idle only", status));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_configs(input string name, input int limit);
    int id;

    load_case(name, id);
    start_up();
    for (int c = 0; c < case_configs[id]; c++) begin
      commit_idle(config_of(id, c));
      offer_case(id, 1);
      offer_percent = 100;
      offer_enable  = 1;
      drain(limit, config_name(config_of(id, c)));
    end
  endtask

  task automatic run_smoke();
    run_configs("smoke", 3000);
  endtask

  task automatic run_views();
    streams(READY_RANDOM, 20, 1, 1);
    run_configs("views", 3000);
  endtask

  // Triangle 8 walks thousands of blocks in each tile of its view.
  task automatic run_reviewcases();
    streams(READY_BURST, 0, 60, 30);
    run_configs("reviewcases", 20000);
  endtask

  // Completions of triangles that produce stamps, counted over a window of the
  // output that starts after the fill and ends when the input runs dry.
  task automatic throughput_phase(input int id, input int first, input int count,
                                  input int total, input int views, input string figure,
                                  output int rate);
    int     start_order;
    int     last_order;
    longint start;
    longint stop;
    int     completed;
    int     stamps;
    int     accepted;
    int     span;

    start_order = handover_count;
    for (int k = 0; k < total; k++)
      offer_queue.push_back(case_first[id] + first + k % count);
    offer_percent = 100;
    offer_enable  = 1;
    wait_source_idle(20 * total, figure);
    last_order = handover_count - 1;
    start = handover_cycle[start_order] + 150;
    stop  = handover_cycle[last_order];
    span  = int'(stop - start);
    if (span < 500)
      fail($sformatf("%s: measuring window of %0d cycles, 500 needed", figure, span));
    drain(3000, figure);

    completed = 0;
    foreach (completion_cycle[k])
      if (completion_cycle[k] >= start && completion_cycle[k] < stop)
        completed = completed + 1;
    stamps = 0;
    foreach (stamp_cycle[k])
      if (stamp_cycle[k] >= start && stamp_cycle[k] < stop)
        stamps = stamps + 1;
    accepted = 0;
    foreach (handover_cycle[k])
      if (handover_cycle[k] >= start && handover_cycle[k] < stop)
        accepted = accepted + 1;
    rate = (completed * 1000 + span / 2) / span;
    $display("%s: cycles %0d to %0d, %0d triangles completed, %0d stamps (%0d per %0d cycles as triangles), %0d triangles accepted, %0d per 1000 cycles",
             figure, start, stop, completed, stamps, stamps / (4 * views), span, accepted, rate);
  endtask

  // Triangles 0 to 599 name two views and 600 to 1199 four. The next 256 take
  // one bin each in bin-row order and the last 256 in bin-column order, in
  // every view. Each order is held to the requirement, and the figure is the
  // worst of the three.
  task automatic workload_orders(input int id, input int views, input int first, input int target);
    string figure;
    int    rate;
    int    worst;

    if (views == 2)
      figure = "triangles_per_kcycle_two_views";
    else
      figure = "triangles_per_kcycle_four_views";
    throughput_phase(id, first, 600, views == 2 ? 900 : 600, views, {figure, " random"}, worst);
    if (worst < target)
      fail($sformatf("%s in random bin order: %0d per 1000 cycles, %0d required", figure, worst, target));
    throughput_phase(id, 1200, 256, views == 2 ? 800 : 512, views, {figure, " rows"}, rate);
    if (rate < target)
      fail($sformatf("%s in bin-row order: %0d per 1000 cycles, %0d required", figure, rate, target));
    worst = (rate < worst) ? rate : worst;
    throughput_phase(id, 1456, 256, views == 2 ? 800 : 512, views, {figure, " columns"}, rate);
    if (rate < target)
      fail($sformatf("%s in bin-column order: %0d per 1000 cycles, %0d required", figure, rate, target));
    worst = (rate < worst) ? rate : worst;
    $display("FIGURE %s %0d", figure, worst);
  endtask

  task automatic run_workload();
    int id;

    load_case("workload", id);
    start_up();
    streams(READY_ALWAYS, 0, 1, 1);
    commit_idle(config_of(id, 0));
    workload_orders(id, 2, 0, 1000);
    commit_idle(config_of(id, 1));
    workload_orders(id, 4, 600, 500);
  endtask

  // Long bursts fill the queues and back up the link. Two streams toggle
  // stamp_ready every cycle, and two others take over halfway.
  task automatic run_random(input int seed);
    int          id;
    int          first_toggle;
    logic [31:0] status;

    load_case("random", id);
    start_up();
    commit_idle(config_of(id, 0));
    for (int i = 0; i < 8; i++) begin
      stall_mode[i] = READY_BURST;
      stall_low[i]  = 60 + 60 * i;
      stall_high[i] = 30;
    end
    first_toggle = seed % 4;
    stall_mode[first_toggle]     = READY_TOGGLE;
    stall_mode[first_toggle + 4] = READY_TOGGLE;
    offer_case(id, 5);
    offer_percent  = 90;
    offer_withdraw = 15;
    offer_enable   = 1;

    // a full buffer means a busy core
    while (link_stall_run < 40) begin
      core_wait(1);
      if (source_idle())
        fail($sformatf("stalls never held tri_ready low for 40 cycles (longest %0d)",
                       link_stall_longest));
    end
    read_status(status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS reads %08h with the link stalled, expected busy", status));

    while (offer_queue.size() > 3 * case_size[id])
      core_wait(1);
    stall_mode[first_toggle]           = READY_BURST;
    stall_mode[first_toggle + 4]       = READY_BURST;
    stall_mode[(first_toggle + 2) % 4] = READY_TOGGLE;
    stall_mode[(first_toggle + 2) % 4 + 4] = READY_TOGGLE;

    wait_source_idle(30000, "random traffic");
    streams(READY_ALWAYS, 0, 1, 1);
    offer_withdraw = 0;
    drain(3000, "random traffic");
    $display("longest link stall %0d cycles, %0d offers withdrawn", link_stall_longest,
             withdrawals);
    if (withdrawals == 0)
      fail("bench: no offer withdrawn");
  endtask

  // Streams 0 and 4 are held not ready until their queues, their tiles' entries
  // and the triangle buffer are full and tri_ready stays low. Three triangles in
  // four of the stall case go to tiles 0 and 4, each with its own tag. Stream 0
  // is then released at once and stream 4 in short bursts, and a second pass
  // holds both for long spells between single transfers.
  task automatic run_stall();
    int id;

    load_case("stall", id);
    start_up();
    commit_idle(config_of(id, 0));
    streams(READY_ALWAYS, 0, 1, 1);
    stall_mode[0] = READY_HELD;
    stall_mode[4] = READY_HELD;
    offer_case(id, 1);
    offer_percent = 100;
    offer_enable  = 1;
    while (link_stall_run < 200) begin
      core_wait(1);
      if (source_idle())
        fail($sformatf("held streams never stalled the link for 200 cycles (longest %0d)",
                       link_stall_longest));
    end
    if (stamp_valid[0] !== 1'b1 || stamp_valid[4] !== 1'b1)
      fail($sformatf("stamp_valid %b with streams 0 and 4 held", stamp_valid));
    $display("cycle %0d: link stalled for %0d cycles, %0d of %0d triangles handed over, %0d stamps waiting on streams 0 and 4",
             cycle, link_stall_run, handover_count, case_size[id],
             expect_queue[0].size() + expect_queue[4].size());
    stall_mode[0]  = READY_ALWAYS;
    stall_mode[4]  = READY_BURST;
    stall_low[4]   = 25;
    stall_high[4]  = 3;
    stall_count[4] = 0;
    wait_source_idle(20000, "release after a full stall");
    drain(20000, "release after a full stall");

    stall_mode[0] = READY_BURST;
    stall_low[0]  = 90;
    stall_high[0] = 1;
    stall_low[4]  = 60;
    stall_high[4] = 2;
    offer_case(id, 1);
    wait_source_idle(30000, "long stalls");
    streams(READY_ALWAYS, 0, 1, 1);
    drain(3000, "long stalls");
  endtask

  task automatic run_core_reset();
    int          id;
    int          defaults;
    int          other;
    int          first_cycles;
    int          second_cycles;
    int          first_edges;
    int          second_edges;
    int          cycles;
    int          mark;
    int          outcomes [2];
    bit          survived;
    string       what;
    logic [31:0] status;

    load_case("random", id);
    defaults = default_config_of(id);
    other    = other_config_of(id);
    if (defaults < 0 || other < 0)
      fail("case random needs a default and a non-default configuration");
    start_up();
    commit_idle(other);

    // core reset alone in mid-traffic
    streams(READY_RANDOM, 30, 1, 1);
    offer_case(id, 3);
    offer_percent = 100;
    offer_enable  = 1;
    core_wait(200);
    core_reset_in_traffic(0.3, first_edges);
    active_config = defaults;
    u_ahb.idle(5);
    read_status(status);
    if (status[STATUS_IN_RESET] !== 1'b1 || status[STATUS_PENDING] !== 1'b0)
      fail($sformatf("STATUS reads %08h during a core reset", status));
    check_staging("during a core reset");
    core_wait(10);
    mark = handover_count;
    core_reset_release(first_cycles);
    core_wait(1);
    if (handover_count <= mark || handover_cycle[mark] != cycle - 1)
      fail("triangle offered when tri_ready rose after the core reset was not taken at once");
    u_ahb.idle(4);
    read_status(status);
    if (status[STATUS_IN_RESET] !== 1'b0)
      fail($sformatf("STATUS reads %08h after the core reset", status));
    check_staging("after a core reset");
    core_wait(300);

    // core reset with the fabric also in reset
    fabric_reset_assert();
    u_ahb.idle(2);
    core_reset_in_traffic(0.7, second_edges);
    core_wait(30);
    core_reset_release(second_cycles);
    u_ahb.idle(2);
    fabric_reset_release_with_access(32'h5A5A_0F0F);
    check_staging("after core and fabric resets");
    $display("core reset: tri_ready and stamp_valid low at edge %0d after core_rst_n fell 0.3 ns after an edge, %0d after it fell 0.7 ns after one",
             first_edges, second_edges);
    $display("core reset: tri_ready high %0d cycles after the first edge with core_rst_n high, fabric running",
             first_cycles);
    $display("core reset: tri_ready high %0d cycles after the first edge with core_rst_n high, fabric in reset",
             second_cycles);
    if (first_cycles != second_cycles)
      fail($sformatf("tri_ready rose %0d cycles after the core reset with the fabric running and %0d with it in reset",
                     first_cycles, second_cycles));
    wait_source_idle(20000, "traffic after core resets");
    streams(READY_ALWAYS, 0, 1, 1);
    drain(3000, "traffic after core resets");

    // Commit pending at a core reset. The reset falls before the core can see
    // the request, and a triangle waits on the link through it.
    stage_config(other);
    write_commit(other);
    core_mid_cycle();
    core_reset_now();
    offer_range(id, 0, 1);
    u_ahb.idle(5);
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS reads %08h in a core reset with a commit pending", status));
    core_wait(10);
    core_reset_release(cycles);
    $display("core reset with a commit pending: tri_ready high after %0d cycles", cycles);
    if (cycles != COMMIT_RELEASE_CYCLES)
      fail($sformatf("core reset with a commit pending: tri_ready rose %0d cycles after the release, %0d expected",
                     cycles, COMMIT_RELEASE_CYCLES));
    if (!switch_done || active_config != other)
      fail("bench: commit across a core reset not tracked");
    wait_not_pending(200, "commit pending at a core reset");
    offer_case(id, 1);
    drain(3000, "traffic after a commit pending at a core reset");

    // COMMIT written during a core reset
    core_mid_cycle();
    core_reset_now();
    active_config = defaults;
    u_ahb.idle(3);
    write_commit(other);
    offer_range(id, 0, 1);
    read_status(status);
    if (status[1:0] !== 2'b11)
      fail($sformatf("STATUS reads %08h after a COMMIT during a core reset", status));
    core_wait(10);
    core_reset_release(cycles);
    if (!switch_done || active_config != other)
      fail("bench: commit during a core reset not tracked");
    wait_not_pending(200, "COMMIT during a core reset");
    offer_case(id, 1);
    drain(3000, "traffic after a COMMIT during a core reset");

    // fabric reset during a core reset with a commit pending
    core_mid_cycle();
    core_reset_now();
    active_config = defaults;
    u_ahb.idle(3);
    reg_write(ADDR_COMMIT, 32'h0);
    check_pending();
    fabric_reset_assert();
    u_ahb.idle(2);
    fabric_reset_release_with_access(32'h0000_A5A5);
    u_ahb.idle(8);
    wait_not_pending(200, "fabric reset during a core reset");
    core_reset_release(cycles);
    if (cycles != first_cycles)
      fail($sformatf("tri_ready rose %0d cycles after a core reset whose commit a fabric reset dropped, %0d expected",
                     cycles, first_cycles));
    offer_case(id, 1);
    drain(3000, "traffic after a fabric reset during a core reset");

    // Core reset asserted k edges after the request of an idle commit, across
    // the edge at which the core sets the acknowledge. The fabric clears the
    // request only if the acknowledge reached it before the reset cleared it,
    // and PENDING read late in the reset tells which. A request that survives
    // is applied again after the release.
    outcomes[0] = 0;
    outcomes[1] = 0;
    for (int k = 0; k < 9; k++) begin
      what = $sformatf("core reset %0d edges after a COMMIT request", k);
      stage_config(other);
      write_commit(other);
      while (switch_armed && switch_edges < k)
        core_wait(1);
      core_reset_now();
      switch_armed = 0;
      core_wait(ACK_RESET_CYCLES);
      read_status(status);
      if (status[STATUS_IN_RESET] !== 1'b1)
        fail($sformatf("%s: STATUS reads %08h in the reset", what, status));
      survived = status[STATUS_PENDING];
      active_config = survived ? other : defaults;
      core_reset_release(cycles);
      if (!survived && cycles != first_cycles)
        fail($sformatf("%s: request cleared, but tri_ready rose %0d cycles after the release, %0d expected",
                       what, cycles, first_cycles));
      if (survived && cycles <= first_cycles)
        fail($sformatf("%s: request still high, but tri_ready rose %0d cycles after the release, before the commit could be applied",
                       what, cycles));
      if (survived && cycles != COMMIT_RELEASE_CYCLES)
        fail($sformatf("%s: request still high, tri_ready rose %0d cycles after the release, %0d expected",
                       what, cycles, COMMIT_RELEASE_CYCLES));
      if (core_period_ns == CORE_PERIOD_NS && fabric_period_ns == FABRIC_PERIOD_NS) begin
        if (k <= RESET_KEEP_EDGE && !survived)
          fail($sformatf("%s: the commit was lost, but a reset up to edge %0d must keep it", what,
                         RESET_KEEP_EDGE));
        if (k >= RESET_DROP_EDGE && survived)
          fail($sformatf("%s: the commit was kept, but a reset from edge %0d on must leave the defaults",
                         what, RESET_DROP_EDGE));
      end
      wait_not_pending(200, what);
      $display("%s: PENDING %0d in the reset, %s configuration after it, tri_ready %0d cycles after the release",
               what, survived, survived ? "committed" : "default", cycles);
      outcomes[survived] = outcomes[survived] + 1;
      offer_range(id, 0, 30);
      drain(3000, what);
    end
    if (outcomes[0] == 0 || outcomes[1] == 0)
      fail("bench: core resets near the acknowledge reached only one outcome");
  endtask

  task automatic run_fabric_reset();
    int          id;
    int          defaults;
    int          other;
    longint      mark;
    logic [31:0] rdata;
    logic [31:0] trace;
    int          cycles;

    load_case("random", id);
    defaults = default_config_of(id);
    other    = other_config_of(id);
    if (defaults < 0 || other < 0)
      fail("case random needs a default and a non-default configuration");
    start_up();
    commit_idle(other);
    for (int i = 0; i < 8; i++) begin
      stall_mode[i] = READY_BURST;
      stall_low[i]  = 20;
      stall_high[i] = 20;
    end
    offer_case(id, 3);
    offer_percent = 70;
    offer_enable  = 1;
    core_wait(300);

    // A write whose data phase ends in reset has no effect.
    mark = stamp_transfers;
    u_ahb.align();
    fork
      u_ahb.transfer(1'b1, ADDR_VIEW3, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h7654_3210, rdata, trace,
                     cycles);
      begin
        @(posedge fabric_clk);
        #(0.2);
        fabric_rst_n = 1'b0;
        staged_reset();
      end
    join

    // transfers during the reset
    u_ahb.transfer(1'b1, ADDR_VIEW1, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h1234_5678, rdata, trace,
                   cycles);
    expect_okay("write during a fabric reset", trace, cycles);
    u_ahb.transfer(1'b1, 12'h100, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h1234_5678, rdata, trace,
                   cycles);
    expect_okay("unmapped write during a fabric reset", trace, cycles);
    u_ahb.idle(2);
    fabric_reset_release_with_access(32'hC3A5_7E01);
    if (stamp_transfers == mark)
      fail("no stamp flowed during the fabric reset");
    check_staging("after a fabric reset");
    core_wait(200);
    wait_source_idle(20000, "traffic across a fabric reset");

    // COMMIT in the first cycle after a fabric reset, with light traffic. Its
    // request is held back, so tri_ready stays high until the window ends.
    streams(READY_ALWAYS, 0, 1, 1);
    offer_case(id, 2);
    offer_percent = 25;
    core_wait(100);
    fabric_reset_assert();
    u_ahb.idle(2);
    u_ahb.align();
    fabric_rst_n = 1'b1;
    switch_ready_check = 1;
    write_commit(defaults);
    check_pending();
    wait_not_pending(200, "COMMIT in the first cycle after a fabric reset");
    wait_switch("COMMIT in the first cycle after a fabric reset");
    switch_ready_check = 0;
    $display("COMMIT in the first cycle after a fabric reset: request %0.1f ns after the release, switch after hand-over %0d",
             switch_request - fabric_release_edge, switch_before);
    drain(6000, "traffic across a COMMIT after a fabric reset");
  endtask

  // outcome of a cut commit, read from the stamps
  task automatic resolve_capture(input string what);
    int     waited;
    int     quiet;
    longint seen;
    bit     match  [2];
    bit     differ;
    int     outcome;
    string  reason [2];

    waited = 0;
    quiet  = 0;
    seen   = stamp_transfers;
    wait_source_idle(4000, what);
    while (quiet < 100) begin
      core_wait(1);
      quiet  = (stamp_transfers == seen) ? quiet + 1 : 0;
      seen   = stamp_transfers;
      waited = waited + 1;
      if (waited > 5000)
        fail($sformatf("%s: stamps did not stop", what));
    end
    if (expected_left() != 0)
      fail($sformatf("%s: %0d stamps of triangles before the switch point not seen", what,
                     expected_left()));

    differ = 0;
    for (int k = 0; k < 2; k++) begin
      match[k]  = 1;
      reason[k] = "";
      for (int t = 0; t < 8 && match[k]; t++) begin
        for (int r = 0; r < observed_queue[t].size() && match[k]; r++)
          if (r >= candidate_queue[8 * k + t].size() ||
              observed_queue[t][r] !== candidate_queue[8 * k + t][r].stamp) begin
            match[k]  = 0;
            reason[k] = $sformatf("stream %0d stamp %0d is %s", t, r, stamp_text(observed_queue[t][r]));
            if (r < candidate_queue[8 * k + t].size())
              reason[k] = {reason[k], $sformatf(", expected %s of triangle %0d",
                           stamp_text(candidate_queue[8 * k + t][r].stamp),
                           candidate_queue[8 * k + t][r].index)};
          end
        if (match[k] && observed_queue[t].size() < candidate_queue[8 * k + t].size()) begin
          match[k]  = 0;
          reason[k] = $sformatf("stream %0d gave %0d stamps of %0d", t, observed_queue[t].size(),
                                candidate_queue[8 * k + t].size());
        end
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (candidate_queue[8 * 0 + t].size() != candidate_queue[8 * 1 + t].size())
        differ = 1;
      else
        for (int r = 0; r < candidate_queue[8 * 0 + t].size(); r++)
          if (candidate_queue[8 * 0 + t][r].stamp !== candidate_queue[8 * 1 + t][r].stamp)
            differ = 1;
    end
    if (!differ)
      fail($sformatf("%s: %s and %s give the same stamps", what, config_name(capture_config[0]),
                     config_name(capture_config[1])));
    if (match[0])
      outcome = 0;
    else if (match[1])
      outcome = 1;
    else
      fail($sformatf("%s: stamps match neither configuration: against %s %s; against %s %s", what,
                     config_name(capture_config[0]), reason[0], config_name(capture_config[1]),
                     reason[1]));
    for (int t = 0; t < 8; t++)
      stamps_checked = stamps_checked + longint'(observed_queue[t].size());
    $display("%s: %s configuration %s in force", what, outcome != 0 ? "new" : "old",
             config_name(capture_config[outcome]));
    active_config = capture_config[outcome];
    capture_mode  = 0;
    for (int t = 0; t < 8; t++) begin
      observed_queue[t].delete();
      candidate_queue[8 * 0 + t].delete();
      candidate_queue[8 * 1 + t].delete();
    end
  endtask

  // Every triangle handed over after the switch point of this commit is
  // checked against both configurations.
  task automatic commit_cut_by_fabric_reset(input int other, input int delay, input string what);
    stage_config(other);
    capture_config[1] = other;
    reg_write(ADDR_COMMIT, 32'h1);
    arm_switch(SWITCH_TO_CAPTURE);
    u_ahb.idle(delay);
    fabric_reset_assert();
    u_ahb.idle(2);
    fabric_reset_release_with_access(32'h0000_0100 + delay);
  endtask

  task automatic run_commit();
    int          id;
    int          first;
    int          second;
    int          other;
    int          mark;
    int          cycles;
    bit          met;
    bit          okay;
    logic [31:0] status;
    logic [31:0] rdata_a;
    logic [31:0] rdata_b;
    logic [31:0] trace_a;
    logic [31:0] trace_b;
    int          cycles_a;
    int          cycles_b;
    int          stalled;
    string       what;

    load_case("commit", id);
    first  = config_of(id, 0);
    second = config_of(id, 1);
    start_up();

    // idle commit, timed
    stage_config(first);
    write_commit(first);
    u_ahb.poll(ADDR_STATUS, 32'h1, 32'h0, 200, cycles, status, met, okay);
    if (!okay || !met)
      fail($sformatf("STATUS polling after an idle commit: okay %b, pending low %b", okay, met));
    wait_switch("idle commit");
    if (switch_low != COMMIT_LOW_CYCLES)
      fail($sformatf("idle commit: tri_ready low for %0d cycles, %0d expected", switch_low,
                     COMMIT_LOW_CYCLES));
    $display("idle commit: tri_ready low for %0d cycles, STATUS.pending low %0d fabric cycles after the COMMIT data phase",
             switch_low, cycles);

    // COMMIT while one is pending, then staging writes during the commit
    stage_config(second);
    write_commit(second);
    reg_expect_error(ADDR_COMMIT, 1'b1, HSIZE_WORD, 32'h1);
    check_pending();
    for (int r = 0; r < 6; r++)
      reg_write(12'(4 * r), config_word[6 * first + r]);
    wait_not_pending(200, "commit followed by a refused one");
    wait_switch("commit followed by a refused one");
    offer_range(id, 0, 40);
    offer_enable = 1;
    drain(3000, "traffic after a commit followed by a refused one");

    // COMMIT in the data phase of another
    stage_config(first);
    arm_switch_ahead(first);
    u_ahb.pair(1'b1, ADDR_COMMIT, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h1, ADDR_COMMIT, 1'b1, 32'h1,
               rdata_a, trace_a, cycles_a, rdata_b, trace_b, cycles_b);
    expect_okay("COMMIT", trace_a, cycles_a);
    expect_error("COMMIT in the data phase of another", trace_b, cycles_b);
    wait_not_pending(200, "COMMIT in the data phase of another");
    wait_switch("COMMIT in the data phase of another");
    offer_range(id, 0, 40);
    drain(3000, "traffic after COMMIT in the data phase of another");

    // staging write whose data phase meets the COMMIT address phase is included
    stage_config(second);
    reg_write(ADDR_CONTROL, config_word[6 * first]);
    arm_switch_ahead(second);
    u_ahb.pair(1'b1, ADDR_CONTROL, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, config_word[6 * second],
               ADDR_COMMIT, 1'b1, 32'h1, rdata_a, trace_a, cycles_a, rdata_b, trace_b, cycles_b);
    stage_model(ADDR_CONTROL, config_word[6 * second]);
    expect_okay("staging write before COMMIT", trace_a, cycles_a);
    expect_okay("COMMIT after a staging write", trace_b, cycles_b);
    wait_not_pending(200, "COMMIT after a staging write");
    wait_switch("COMMIT after a staging write");
    offer_range(id, 0, 40);
    drain(3000, "traffic after a COMMIT that follows a staging write");

    // staging write in the COMMIT data phase is kept for the next commit
    stage_config(first);
    arm_switch_ahead(first);
    u_ahb.pair(1'b1, ADDR_COMMIT, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h1, ADDR_CONTROL, 1'b1,
               config_word[6 * second], rdata_a, trace_a, cycles_a, rdata_b, trace_b, cycles_b);
    stage_model(ADDR_CONTROL, config_word[6 * second]);
    expect_okay("COMMIT before a staging write", trace_a, cycles_a);
    expect_okay("staging write in the COMMIT data phase", trace_b, cycles_b);
    check_staging("staging write in the COMMIT data phase");
    wait_not_pending(200, "COMMIT before a staging write");
    wait_switch("COMMIT before a staging write");
    offer_range(id, 0, 40);
    drain(3000, "traffic after a COMMIT followed by a staging write");

    // commit in traffic, STATUS read throughout
    stage_config(second);
    offer_case(id, 2);
    offer_percent = 25;
    core_wait(150);
    mark = handover_count;
    write_commit(second);
    check_pending();
    do begin
      read_status(status);
      if (!switch_done && !status[STATUS_PENDING])
        fail("STATUS.pending low before the commit took effect");
    end while (status[STATUS_PENDING]);
    wait_switch("commit in traffic");
    if (switch_before == mark)
      fail("bench: no triangle handed over between the COMMIT write and the switch point");
    $display("commit in traffic: switch after hand-over %0d, tri_ready low for %0d cycles",
             switch_before, switch_low);
    wait_source_idle(6000, "commit in traffic");
    if (handover_count == switch_before)
      fail("bench: no triangle handed over after the switch point");
    drain(3000, "commit in traffic");

    // commit held pending by a stalled stream
    streams(READY_HELD, 0, 1, 1);
    offer_case(id, 40);
    offer_percent = 100;
    while (link_stall_run < 40) begin
      core_wait(1);
      if (source_idle())
        fail("held streams never stopped the link");
    end
    offer_enable = 0;
    stage_config(first);
    write_commit(first);
    check_pending();
    for (int r = 0; r < 6; r++)
      reg_write(12'(4 * r), config_word[6 * second + r]);
    reg_expect_error(ADDR_COMMIT, 1'b1, HSIZE_WORD, 32'h0);
    u_ahb.idle(20);
    read_status(status);
    if (status[2:0] !== 3'b001)
      fail($sformatf("STATUS reads %08h with a commit held by a stalled stream", status));
    reg_expect_error(ADDR_COMMIT, 1'b1, HSIZE_WORD, 32'h0);
    check_staging("staging written while a commit is pending");
    offer_queue.delete();
    offer_enable = 1;
    streams(READY_ALWAYS, 0, 1, 1);
    wait_not_pending(400, "commit held by a stalled stream");
    wait_switch("commit held by a stalled stream");
    offer_range(id, 0, 40);
    drain(5000, "traffic after a commit held by a stalled stream");

    // back-to-back commits with nothing between them
    stage_config(second);
    write_commit(second);
    wait_not_pending(200, "first of back-to-back commits");
    wait_switch("first of back-to-back commits");
    stage_config(first);
    write_commit(first);
    check_pending();
    wait_not_pending(200, "second of back-to-back commits");
    wait_switch("second of back-to-back commits");
    offer_range(id, 0, 40);
    drain(3000, "traffic after back-to-back commits");

    // Commits under back pressure. Long stalls fill the buffer, so tri_ready is
    // often low for the buffer when the request is set, and the switch point
    // is counted from the request rather than read from tri_ready.
    for (int i = 0; i < 8; i++) begin
      stall_mode[i] = READY_BURST;
      stall_low[i]  = 40 + 25 * i;
      stall_high[i] = 12;
    end
    offer_case(id, 6);
    offer_percent = 100;
    stalled = 0;
    for (int n = 0; n < 8; n++) begin
      what  = $sformatf("commit %0d under back pressure", n);
      other = (active_config == first) ? second : first;
      core_wait(20 + $urandom_range(40));
      stage_config(other);
      write_commit(other);
      wait_not_pending(1500, what);
      wait_switch(what);
      if (switch_met_stall)
        stalled = stalled + 1;
      $display("%s: tri_ready %s at the request, %0d transfers up to the hold, switch after hand-over %0d",
               what, switch_met_stall ? "low" : "high", switch_before - switch_at_request,
               switch_before);
    end
    if (stalled == 0)
      fail("bench: no commit under back pressure met a full buffer");
    wait_source_idle(30000, "commits under back pressure");
    streams(READY_ALWAYS, 0, 1, 1);
    drain(3000, "commits under back pressure");

    // Fabric reset at several points of an idle commit. PENDING is read only
    // after the late acknowledge of a cut commit has passed.
    for (int delay = 0; delay < 8; delay++) begin
      what  = $sformatf("fabric reset %0d fabric cycles after COMMIT", delay);
      other = (active_config == first) ? second : first;
      commit_cut_by_fabric_reset(other, delay, what);
      u_ahb.idle(8);
      wait_not_pending(200, what);
      core_wait(40);
      if (!switch_done) begin
        switch_armed      = 0;
        capture_config[0] = active_config;
        capture_mode      = 1;
      end
      offer_range(id, 0, 40);
      resolve_capture(what);
      check_staging(what);
    end

    // fabric reset while a commit waits for triangles in flight
    what  = "fabric reset while a commit drains";
    other = (active_config == first) ? second : first;
    offer_case(id, 2);
    offer_percent = 100;
    core_wait(40);
    commit_cut_by_fabric_reset(other, 0, what);
    wait_source_idle(6000, what);
    core_wait(40);
    if (switch_done)
      resolve_capture(what);
    else begin
      switch_armed = 0;
      $display("%s: the core never saw the request", what);
      drain(3000, what);
    end
  endtask

  // Triangles aimed at single operators of setup and view adjust, then two
  // batches of slivers whose walks differ only in the first block column of
  // their bins. A marker stamp on stream 0 ends each batch.
  task automatic walk_time(input int id, input int first, input int count, output int cycles);
    int start_order;

    start_order = handover_count;
    offer_range(id, first, count + 1);
    drain(6000, $sformatf("slivers from triangle %0d", first));
    cycles = int'(stamp_cycle[stamp_cycle.size() - 1] - handover_cycle[start_order]);
  endtask

  task automatic run_directed();
    int          id;
    int          shifted;
    int          aligned;
    int          polls;
    logic [31:0] status;

    load_case("directed", id);
    start_up();
    streams(READY_RANDOM, 10, 1, 1);
    commit_idle(config_of(id, 0));
    offer_range(id, 0, DIRECTED_TARGETS);
    offer_percent = 100;
    offer_enable  = 1;
    drain(12000, "directed triangles");

    // the tiles walk on past the last stamp of triangle 5
    polls = 0;
    do begin
      read_status(status);
      polls = polls + 1;
      if (polls > 2000)
        fail("directed triangles: core not idle after 2000 STATUS reads");
    end while (!status[2]);

    streams(READY_ALWAYS, 0, 1, 1);
    commit_idle(config_of(id, 1));
    walk_time(id, DIRECTED_TARGETS, SLIVERS, shifted);
    walk_time(id, DIRECTED_TARGETS + SLIVERS + 1, SLIVERS, aligned);
    $display("%0d slivers from block column 3 of their bins in %0d cycles, from block column 0 in %0d",
             SLIVERS, shifted, aligned);
    if (shifted > aligned + aligned / 50 + 4)
      fail($sformatf("slivers from block column 3 took %0d cycles, those from column 0 %0d",
                     shifted, aligned));
  endtask

  task automatic run_registers();
    int          id;
    logic [31:0] status;
    logic [31:0] rdata;
    logic [31:0] trace;
    int          cycles;
    logic [31:0] rdata_b;
    logic [31:0] trace_b;
    int          cycles_b;

    load_case("smoke", id);
    start_up();

    // field widths and the scale code 3
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_write(ADDR_VIEW_SCALE, 32'hFFFF_FFFF);
    reg_write(ADDR_VIEW0, 32'h8001_7FFE);
    reg_write(ADDR_VIEW1, 32'hFFFF_0000);
    reg_write(ADDR_VIEW2, 32'h0000_FFFF);
    reg_write(ADDR_VIEW3, 32'hA5C3_3C5A);
    check_staging("all ones");
    if (staged[0] != 32'h33 || staged[1] != 32'hAA)
      fail("bench: register model");
    reg_write(ADDR_VIEW_SCALE, 32'h0000_001B);
    check_staging("scale fields 3, 2, 1, 0");

    // transfers that are not taken
    u_ahb.transfer(1'b1, ADDR_VIEW0, 1'b1, HSIZE_WORD, HTRANS_IDLE, 32'h1111_1111, rdata, trace, cycles);
    expect_okay("IDLE transfer", trace, cycles);
    u_ahb.transfer(1'b1, ADDR_VIEW0, 1'b1, HSIZE_WORD, HTRANS_BUSY, 32'h2222_2222, rdata, trace, cycles);
    expect_okay("BUSY transfer", trace, cycles);
    u_ahb.transfer(1'b0, ADDR_VIEW0, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h3333_3333, rdata, trace, cycles);
    expect_okay("unselected transfer", trace, cycles);
    u_ahb.transfer(1'b1, ADDR_VIEW0, 1'b1, HSIZE_BYTE, HTRANS_IDLE, 32'h3333_3333, rdata, trace, cycles);
    expect_okay("IDLE byte transfer", trace, cycles);
    check_staging("transfers not taken");
    u_ahb.transfer(1'b1, ADDR_VIEW1, 1'b1, HSIZE_WORD, HTRANS_SEQ, 32'h4444_4444, rdata, trace, cycles);
    expect_okay("SEQ write", trace, cycles);
    stage_model(ADDR_VIEW1, 32'h4444_4444);
    check_staging("SEQ write");

    // ERROR responses change nothing
    reg_expect_error(12'h020, 1'b0, HSIZE_WORD, 32'h0);
    reg_expect_error(12'h020, 1'b1, HSIZE_WORD, 32'h0000_0003);
    reg_expect_error(12'h100, 1'b1, HSIZE_WORD, 32'hFFFF_FFFF);
    reg_expect_error(12'hFFC, 1'b0, HSIZE_WORD, 32'h0);
    reg_expect_error(12'h808, 1'b1, HSIZE_WORD, 32'h0);
    check_staging("unmapped addresses");
    reg_expect_error(ADDR_CONTROL, 1'b1, HSIZE_BYTE, 32'h0000_0000);
    reg_expect_error(ADDR_VIEW0, 1'b1, HSIZE_HALF, 32'h0000_0000);
    reg_expect_error(ADDR_VIEW1, 1'b0, HSIZE_BYTE, 32'h0);
    reg_expect_error(ADDR_VIEW3, 1'b1, HSIZE_DOUBLE, 32'h0);
    reg_expect_error(ADDR_STATUS, 1'b0, HSIZE_HALF, 32'h0);
    reg_expect_error(ADDR_COMMIT, 1'b1, HSIZE_HALF, 32'h1);
    check_staging("sizes other than a word");
    reg_expect_error(12'h009, 1'b1, HSIZE_WORD, 32'h0);
    reg_expect_error(12'h002, 1'b0, HSIZE_WORD, 32'h0);
    reg_expect_error(12'h01A, 1'b1, HSIZE_WORD, 32'h1);
    reg_expect_error(12'h007, 1'b1, HSIZE_WORD, 32'h0);
    check_staging("misaligned addresses");
    reg_expect_error(ADDR_STATUS, 1'b1, HSIZE_WORD, 32'hFFFF_FFFF);
    check_staging("write to STATUS");
    read_status(status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("STATUS reads %08h after ERROR responses", status));

    // a transfer in the second ERROR cycle is taken
    u_ahb.pair(1'b1, 12'h024, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, 32'h0, ADDR_VIEW3, 1'b1,
               32'h0BAD_F00D, rdata, trace, cycles, rdata_b, trace_b, cycles_b);
    expect_error("unmapped write followed by a write", trace, cycles);
    expect_okay("write in the second ERROR cycle", trace_b, cycles_b);
    stage_model(ADDR_VIEW3, 32'h0BAD_F00D);
    u_ahb.pair(1'b1, ADDR_VIEW0, 1'b1, HSIZE_BYTE, HTRANS_NONSEQ, 32'h0, ADDR_VIEW0, 1'b0, 32'h0,
               rdata, trace, cycles, rdata_b, trace_b, cycles_b);
    expect_error("byte write followed by a read", trace, cycles);
    expect_okay("read in the second ERROR cycle", trace_b, cycles_b);
    if (rdata_b !== staged[2])
      fail($sformatf("read in the second ERROR cycle gives %08h, expected %08h", rdata_b, staged[2]));
    check_staging("transfers in the second ERROR cycle");

    // the registers still in force
    stage_config(config_of(id, 0));
    write_commit(config_of(id, 0));
    check_pending();
    wait_not_pending(200, "commit after ERROR responses");
    wait_switch("commit after ERROR responses");
    offer_case(id, 1);
    offer_enable = 1;
    drain(3000, "traffic after ERROR responses");
  endtask

  // ===========================================================================
  // Scan enable
  // ===========================================================================

  // Set after the core side has timed its sample, so that both clocks and
  // the sample take the new period from the same edge. Three core cycles
  // later each clock has run one full period at it.
  task automatic clock_periods(input real core, input real fabric);
    core_mid_cycle();
    core_period_ns   = core;
    fabric_period_ns = fabric;
    core_wait(3);
  endtask

  // scan_en changes halfway through a stop of two shift periods, so neither
  // clock rises within one shift period of the change
  task automatic scan_enable_set(input logic level);
    core_mid_cycle();
    clocks_stopped = 1;
    #(SHIFT_PERIOD_NS);
    scan_en = level;
    #(SHIFT_PERIOD_NS);
    clocks_stopped = 0;
  endtask

  // A shift window between two smoke configurations. Shift leaves every
  // flop of the netlist with scan data, so both domains are reset after it.
  // With +scan_fault=speed scan_en rises at functional speed, and with
  // +scan_fault=edge it rises at the shift period 0.3 ns after a core edge.
  task automatic run_scan_enable();
    int    id;
    real   functional_period;
    string fault;

    fault = "";
    void'($value$plusargs("scan_fault=%s", fault));
    if (fault != "" && fault != "speed" && fault != "edge")
      fail($sformatf("unknown scan_fault %s", fault));
    functional_period = core_period_ns;
    load_case("smoke", id);
    start_up();
    commit_idle(config_of(id, 0));
    offer_case(id, 1);
    offer_percent = 100;
    offer_enable  = 1;
    drain(3000, "before scan shift");

    if (fault == "speed") begin
      core_mid_cycle();
      scan_en = 1'b1;
    end
    clock_periods(SHIFT_PERIOD_NS, SHIFT_PERIOD_NS);
    if (fault == "edge") begin
      core_mid_cycle();
      scan_en = 1'b1;
    end
    scan_enable_set(1'b1);
    core_wait(SHIFT_CYCLES);
    scan_enable_set(1'b0);
    clock_periods(functional_period, FABRIC_PERIOD_NS);
    $display("scan enable: high for %0d cycles at %0.1f ns, changed with both clocks stopped",
             SHIFT_CYCLES, SHIFT_PERIOD_NS);

    core_reset_now();
    start_up();
    commit_idle(config_of(id, 1));
    offer_case(id, 1);
    drain(3000, "after scan shift");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : watchdog
    #(WATCHDOG_CYCLES * 0.909);
    fail($sformatf("watchdog: run still going after %0d cycles", cycle));
  end

  initial begin : main
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns", test_name, seed,
             core_period_ns, FABRIC_PERIOD_NS);

    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "random":       run_random(seed);
      "views":        run_views();
      "reviewcases":  run_reviewcases();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "commit":       run_commit();
      "registers":    run_registers();
      "stall":        run_stall();
      "directed":     run_directed();
      "scan_enable":  run_scan_enable();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (expected_left() != 0)
      fail($sformatf("%0d expected stamps never seen", expected_left()));
    if (stamps_checked == 0)
      fail("no stamp was checked");
    $display("%0d stamps checked over %0d hand-overs in %0d cycles", stamps_checked,
             handover_count, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
