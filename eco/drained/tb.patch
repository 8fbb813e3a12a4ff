STATUS.DRAINED: testbench reads and checks of STATUS bit 3, and of CORE_IDLE with a tile held at its last queue credit

diff -ru a/tb/rast_top_tb.sv b/tb/rast_top_tb.sv
--- a/tb/rast_top_tb.sv
+++ b/tb/rast_top_tb.sv
@@ -50,6 +50,11 @@
 
   localparam int STATUS_PENDING  = 0;
   localparam int STATUS_IN_RESET = 1;
+  localparam int STATUS_IDLE     = 2;
+  localparam int STATUS_DRAINED  = 3;
+
+  // STATUS.DRAINED follows the core within two fabric_clk cycles
+  localparam real DRAINED_LAG_NS = 2.0 * FABRIC_PERIOD_NS;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_BUSY   = 2'b01;
@@ -463,6 +468,8 @@
   longint  stamps_checked   = 0;
   longint  stamp_transfers  = 0;
   longint  cycle            = 0;
+  realtime accept_time      = -1.0e6;
+  realtime transfer_time    [8];
 
   function automatic void push_records(input int configuration, input int index,
                                        input int order, input int target);
@@ -492,6 +499,7 @@
 
     index    = triangle_local[triangle];
     order = handover_count;
+    accept_time = core_rise_time;
     handover_count = handover_count + 1;
     handover_cycle.push_back(cycle);
     if (capture_mode) begin
@@ -514,6 +522,7 @@
     // Stamps of triangles handed over before the switch point still come
     // first after it.
     stamp_transfers = stamp_transfers + 1;
+    transfer_time[stream] = core_rise_time;
     if (capture_mode && expect_queue[stream].size() == 0) begin
       observed_queue[stream].push_back(stamp);
       return;
@@ -594,6 +603,13 @@
   logic        held_tri_ready     = 1'b0;
   logic [7:0]  held_stamp_valid   = '0;
 
+  // Core edges with a triangle taken or an expected stamp still inside, and
+  // the first edge after the last core reset
+  realtime     occupied_time      [$];
+  bit          occupied_flag      [$];
+  logic        previous_core_rst_n = 1'b0;
+  realtime     release_edge        = -1.0e6;
+
   // stamps and triangles lost in a core reset
   function automatic void core_reset_flush();
     for (int t = 0; t < 8; t++) begin
@@ -687,6 +703,16 @@
 
     if (!sampled_core_rst_n && reset_cycles == RESET_EDGES)
       core_reset_flush();
+
+    if (sampled_core_rst_n && !previous_core_rst_n)
+      release_edge = core_rise_time;
+    previous_core_rst_n = sampled_core_rst_n;
+    occupied_time.push_back(core_rise_time);
+    occupied_flag.push_back((sampled_tri_valid && sampled_tri_ready) || expected_left() > 0);
+    if (occupied_time.size() > 64) begin
+      occupied_time.pop_front();
+      occupied_flag.pop_front();
+    end
   endfunction
 
   // ===========================================================================
@@ -731,6 +757,68 @@
     fabric_rst_n_edge = fabric_rst_n;
   end
 
+  // ===========================================================================
+  // STATUS reads seen on the bus
+  // ===========================================================================
+
+  realtime     status_time     [$];
+  logic [31:0] status_value    [$];
+  realtime     core_rst_n_rise = -1.0e6;
+
+  always @(posedge core_rst_n)
+    core_rst_n_rise = $realtime;
+
+  // A read returns DRAINED as the core held it up to two fabric_clk cycles
+  // before the address phase. A 1 therefore needs a core edge in that window,
+  // one core_clk cycle earlier, at which no triangle was taken and no
+  // expected stamp was inside.
+  function automatic void status_seen(input realtime address, input logic [31:0] value);
+    realtime window_start;
+    bit      window_seen;
+    bit      empty_seen;
+
+    status_time.push_back(address);
+    status_value.push_back(value);
+    if (value[31:4] !== 28'h0)
+      fail($sformatf("STATUS reads %08h, unused bits set", value));
+    if (value[STATUS_DRAINED] === 1'b1 && value[STATUS_IDLE] !== 1'b1)
+      fail($sformatf("STATUS reads %08h at %0.3f ns, DRAINED without CORE_IDLE", value, address));
+    if (value[STATUS_DRAINED] !== 1'b1 || value[STATUS_IN_RESET] !== 1'b0)
+      return;
+    window_start = address - DRAINED_LAG_NS - 2.0 * core_period_ns;
+    window_seen  = 0;
+    empty_seen   = 0;
+    foreach (occupied_time[k])
+      if (occupied_time[k] < window_start)
+        window_seen = 1;
+      else if (occupied_time[k] <= address && !occupied_flag[k])
+        empty_seen = 1;
+    if (window_seen && !empty_seen)
+      fail($sformatf("STATUS reads %08h at %0.3f ns, DRAINED with %0d expected stamps inside since %0.3f ns",
+                     value, address, expected_left(), window_start));
+  endfunction
+
+  // Bus signals are sampled just before each rising edge, where the slave
+  // samples the address phase and the data phase ends.
+  initial begin : status_watch
+    realtime edge_time;
+    realtime address_time;
+    bit      address_read;
+
+    address_time = 0.0;
+    address_read = 0;
+    forever begin
+      @(posedge fabric_clk);
+      edge_time = $realtime;
+      #(2.0 * fabric_half_ns - 0.05);
+      if (address_read && ahb_hreadyout && !ahb_hresp)
+        status_seen(address_time, ahb_hrdata);
+      address_read = checking && fabric_rst_n && ahb_hsel && ahb_htrans[1] && ahb_hreadyout &&
+                     !ahb_hwrite && ahb_haddr == ADDR_STATUS && ahb_hsize == HSIZE_WORD;
+      address_time = edge_time + 2.0 * fabric_half_ns;
+    end
+  end
+
   function automatic realtime request_time(input int number);
     realtime window_end;
 
@@ -1001,7 +1089,7 @@
 
   task automatic read_status(output logic [31:0] status);
     reg_read(ADDR_STATUS, status);
-    if (status[31:3] != 0)
+    if (status[31:4] != 0)
       fail($sformatf("STATUS reads %08h, unused bits set", status));
   endtask
 
@@ -1219,8 +1307,397 @@
     u_ahb.idle(6);
     check_staging("after reset");
     read_status(status);
-    if (status[2:0] !== 3'b100)
-      fail($sformatf("STATUS reads %08h after reset, expected idle only", status));
+    if (status[3:0] !== 4'b1100)
+      fail($sformatf("STATUS reads %08h after reset, expected idle and drained only", status));
+  endtask
+
+  // ===========================================================================
+  // STATUS.DRAINED
+  // ===========================================================================
+
+  // one read in every fabric_clk cycle
+  task automatic status_poll(input int reads);
+    int          cycles;
+    logic [31:0] rdata;
+    bit          met;
+    bit          okay;
+
+    u_ahb.poll(ADDR_STATUS, 32'h0, 32'h1, reads, cycles, rdata, met, okay);
+    if (!okay)
+      fail("STATUS read every cycle: a response other than OKAY");
+  endtask
+
+  // Reads from mark with their address phase in [from, to] must show DRAINED
+  // at level. Returns their count.
+  function automatic int drained_expect(input int mark, input realtime from, input realtime to,
+                                        input logic level, input string what);
+    int count;
+
+    count = 0;
+    for (int k = mark; k < status_time.size(); k++)
+      if (status_time[k] >= from && status_time[k] <= to) begin
+        count = count + 1;
+        if (status_value[k][STATUS_DRAINED] !== level)
+          fail($sformatf("%s: STATUS read at %0.3f ns reads %08h, DRAINED %0d expected", what,
+                         status_time[k], status_value[k], level));
+      end
+    return count;
+  endfunction
+
+  // address phase of the first read from mark at or after a time with DRAINED high
+  function automatic realtime drained_first(input int mark, input realtime from);
+    for (int k = mark; k < status_time.size(); k++)
+      if (status_time[k] >= from && status_value[k][STATUS_DRAINED] === 1'b1)
+        return status_time[k];
+    return -1.0;
+  endfunction
+
+  function automatic int status_after(input int mark, input realtime from);
+    for (int k = mark; k < status_time.size(); k++)
+      if (status_time[k] > from)
+        return k;
+    fail($sformatf("bench: no STATUS read after %0.3f ns", from));
+    return 0;
+  endfunction
+
+  function automatic int idle_reads(input int mark);
+    int count;
+
+    count = 0;
+    for (int k = mark; k < status_time.size(); k++)
+      if (status_value[k][STATUS_IDLE] === 1'b1)
+        count = count + 1;
+    return count;
+  endfunction
+
+  // The triangle whose stamps under a configuration all go to one tile, the
+  // fewest first
+  function automatic int single_tile_triangle(input int id, input int configuration,
+                                              input int tile);
+    int     best;
+    int     best_count;
+    int     count;
+    bit     other;
+    longint key;
+
+    best       = -1;
+    best_count = 0;
+    for (int i = 0; i < case_size[id]; i++) begin
+      count = 0;
+      other = 0;
+      for (int t = 0; t < 8; t++) begin
+        key = record_key(configuration, t, i);
+        if (record_count.exists(key) && record_count[key] > 0) begin
+          if (t == tile)
+            count = record_count[key];
+          else
+            other = 1;
+        end
+      end
+      if (!other && count > 0 && (best < 0 || count < best_count)) begin
+        best       = i;
+        best_count = count;
+      end
+    end
+    if (best < 0)
+      fail($sformatf("bench: no triangle of %s with stamps on tile %0d alone", config_name(configuration),
+                     tile));
+    return best;
+  endfunction
+
+  // A triangle with stamps for one tile alone, its stream held until the core
+  // is idle. DRAINED must read 0 from its lag after the accept on.
+  task automatic drained_hold(input int id, input int tile, input string what);
+    int      triangle;
+    int      mark;
+    int      reads;
+    realtime start;
+
+    triangle = single_tile_triangle(id, active_config, tile);
+    streams(READY_ALWAYS, 0, 1, 1);
+    stall_mode[tile] = READY_HELD;
+    offer_percent  = 100;
+    offer_withdraw = 0;
+    offer_enable   = 1;
+    mark  = status_time.size();
+    start = $realtime;
+    offer_range(id, triangle, 1);
+    status_poll(32);
+    if (!source_idle() || accept_time < start)
+      fail($sformatf("%s: triangle %0d not taken", what, triangle));
+    reads = drained_expect(mark, accept_time + DRAINED_LAG_NS, $realtime, 1'b0, what);
+    if (reads == 0 || idle_reads(mark) < 3)
+      fail($sformatf("%s: %0d reads after the accept, %0d with CORE_IDLE", what, reads,
+                     idle_reads(mark)));
+    if (stamp_valid[tile] !== 1'b1 || expect_queue[tile].size() != expected_left())
+      fail($sformatf("%s: stamp_valid %b, %0d stamps expected on the stream, %0d in all", what,
+                     stamp_valid, expect_queue[tile].size(), expected_left()));
+    $display("%s: triangle %0d, %0d stamps waiting, DRAINED 0 in %0d reads, %0d of them with CORE_IDLE",
+             what, triangle, expect_queue[tile].size(), reads, idle_reads(mark));
+  endtask
+
+  // Releases the held stream while STATUS is read every cycle. DRAINED must
+  // read 0 up to the last transfer and 1 from its lag after it.
+  task automatic drained_release(input int tile, input int delay, input string what);
+    int      mark;
+    int      reads;
+    realtime left;
+
+    mark = status_time.size();
+    fork
+      status_poll(12);
+      begin
+        core_wait(delay);
+        stall_mode[tile] = READY_ALWAYS;
+      end
+    join
+    if (expected_left() != 0)
+      fail($sformatf("%s: %0d stamps still expected after the release", what, expected_left()));
+    left = transfer_time[tile];
+    void'(drained_expect(mark, 0.0, left, 1'b0, what));
+    reads = drained_expect(mark, left + core_period_ns + DRAINED_LAG_NS, $realtime, 1'b1, what);
+    if (reads == 0)
+      fail($sformatf("%s: no STATUS read in the lag after the last transfer", what));
+    $display("%s: last transfer at %0.3f ns, first read with DRAINED 1 at %0.3f ns",
+             what, left, drained_first(mark, left));
+  endtask
+
+  // Single stamps on free streams, offered a little later against fabric_clk
+  // each time, with STATUS read in every cycle.
+  task automatic drained_sweep(input int id, input int count);
+    int      tile;
+    int      triangle;
+    int      mark;
+    int      reads;
+    realtime accepted;
+    realtime left;
+    realtime start;
+    string   what;
+
+    streams(READY_ALWAYS, 0, 1, 1);
+    offer_percent  = 100;
+    offer_withdraw = 0;
+    offer_enable   = 1;
+    for (int k = 0; k < count; k++) begin
+      tile     = k % 8;
+      triangle = single_tile_triangle(id, active_config, tile);
+      what     = $sformatf("single stamp %0d on stream %0d", k, tile);
+      mark     = status_time.size();
+      start    = $realtime;
+      fork
+        status_poll(24);
+        begin
+          core_wait(2 + k % 5);
+          offer_range(id, triangle, 1);
+        end
+      join
+      if (expected_left() != 0)
+        fail($sformatf("%s: %0d stamps still expected", what, expected_left()));
+      accepted = accept_time;
+      left     = transfer_time[tile];
+      if (accepted < start || left < accepted)
+        fail($sformatf("%s: accept at %0.3f ns and transfer at %0.3f ns outside the reads", what,
+                       accepted, left));
+      void'(drained_expect(mark, 0.0, accepted, 1'b1, what));
+      reads = drained_expect(mark, accepted + DRAINED_LAG_NS, left, 1'b0, what);
+      reads = reads + drained_expect(mark, left + core_period_ns + DRAINED_LAG_NS, $realtime, 1'b1, what);
+      if (reads < 4)
+        fail($sformatf("%s: only %0d reads outside the lags", what, reads));
+    end
+    $display("%0d single stamps: DRAINED 0 from the accept to the transfer and 1 after it", count);
+  endtask
+
+  // STATUS read in the first cycle after a fabric reset of one edge
+  task automatic fabric_reset_status(input logic [3:0] expected, input string what);
+    logic [31:0] status;
+
+    fabric_reset_assert();
+    u_ahb.idle(1);
+    u_ahb.align();
+    fabric_rst_n = 1'b1;
+    read_status(status);
+    if (status[3:0] !== expected)
+      fail($sformatf("%s: STATUS reads %08h in the first cycle after a fabric reset, %01h expected",
+                     what, status, expected));
+  endtask
+
+  // ===========================================================================
+  // CORE_IDLE with a tile held at its last queue credit
+  // ===========================================================================
+
+  // The top holds at most this many stamps of one stream: the queue's 128
+  // entries, the four FIFO entries and the output register. A queue read
+  // starts only with a FIFO entry free, so the read stages add none. While
+  // more stamps of a stream are undelivered, its tile still holds some.
+  localparam int STREAM_HOLD = 128 + 4 + 1;
+  localparam int STEP_MARGIN = 12;
+  localparam int STEP_CYCLES = 12;
+  localparam int IDLE_CYCLES = 32;
+
+  bit      status_polling = 0;
+  realtime step_time      [$];
+  int      step_left      [$];
+
+  task automatic status_poll_while();
+    while (status_polling)
+      status_poll(64);
+  endtask
+
+  // A held stream is let through until left of its stamps are undelivered.
+  // stamp_ready falls before the edge after the one that brings it there.
+  task automatic stream_let(input int tile, input int left, input string what);
+    int waited;
+
+    waited = 0;
+    stall_mode[tile] = READY_ALWAYS;
+    while (expect_queue[tile].size() > left) begin
+      core_wait(1);
+      waited = waited + 1;
+      if (waited > 2000)
+        fail($sformatf("%s: %0d stamps undelivered after %0d cycles of stamp_ready", what,
+                       expect_queue[tile].size(), waited));
+    end
+    stall_mode[tile] = READY_HELD;
+  endtask
+
+  // Reads from mark with their address phase in [from, to] must show CORE_IDLE
+  // at level. Returns their count.
+  function automatic int idle_expect(input int mark, input realtime from, input realtime to,
+                                     input logic level, input string what);
+    int count;
+
+    count = 0;
+    for (int k = mark; k < status_time.size(); k++)
+      if (status_time[k] >= from && status_time[k] <= to) begin
+        count = count + 1;
+        if (status_value[k][STATUS_IDLE] !== level)
+          fail($sformatf("%s: STATUS read at %0.3f ns reads %08h, CORE_IDLE %0d expected, %0d stamps undelivered",
+                         what, status_time[k], status_value[k], level, stream_left_at(status_time[k])));
+      end
+    return count;
+  endfunction
+
+  // undelivered stamps of the stepped stream at a time
+  function automatic int stream_left_at(input realtime moment);
+    int left;
+
+    left = -1;
+    foreach (step_time[k])
+      if (step_time[k] <= moment)
+        left = step_left[k];
+    return left;
+  endfunction
+
+  // The tile can walk on past its last stamp, so CORE_IDLE is awaited with
+  // the stream still held.
+  task automatic idle_seen(input int mark, input realtime from, input string what);
+    int waited;
+    bit seen;
+
+    waited = 0;
+    seen   = 0;
+    while (!seen) begin
+      core_wait(8);
+      waited = waited + 8;
+      for (int k = mark; k < status_time.size(); k++)
+        if (status_time[k] > from && status_value[k][STATUS_IDLE] === 1'b1)
+          seen = 1;
+      if (waited > 4000)
+        fail($sformatf("%s: CORE_IDLE still 0 %0d cycles after the tile's last stamp had a queue entry",
+                       what, waited));
+    end
+  endtask
+
+  // Triangles with stamps for the tile are sent while its stream is held, so
+  // the tile stops at its last queue credit. The stream is then let through
+  // down to STEP_MARGIN stamps above what the top holds, and from there one
+  // stamp at a time with a pause after each. Under two views a workload
+  // triangle is one aligned block with four stamps in one tile of each view,
+  // so the tile's walk ends on a block with stamps. That block enters the
+  // evaluator during the steps, and the entry credit returns while its stamps
+  // still wait for queue entries. STATUS is read back to back throughout.
+  task automatic idle_hold(input int id, input int tile);
+    int      triangles;
+    int      stamps;
+    int      mark;
+    int      busy_reads;
+    int      idle_reads_held;
+    longint  key;
+    realtime accepted;
+    realtime done;
+    realtime held_until;
+    realtime idle_first;
+    string   what;
+
+    what      = $sformatf("tile %0d held at its last queue credit", tile);
+    triangles = 0;
+    stamps    = 0;
+    for (int i = 0; i < case_size[id] && stamps < STREAM_HOLD + 2 * STEP_MARGIN; i++) begin
+      key = record_key(active_config, tile, i);
+      if (record_count.exists(key) && record_count[key] > 0) begin
+        offer_queue.push_back(case_first[id] + i);
+        triangles = triangles + 1;
+        stamps    = stamps + record_count[key];
+      end
+    end
+    if (stamps < STREAM_HOLD + 2 * STEP_MARGIN)
+      fail($sformatf("bench: %s: %0d stamps, %0d needed", what, stamps, STREAM_HOLD + 2 * STEP_MARGIN));
+    streams(READY_ALWAYS, 0, 1, 1);
+    stall_mode[tile] = READY_HELD;
+    offer_percent    = 100;
+    offer_withdraw   = 0;
+    step_time.delete();
+    step_left.delete();
+    mark           = status_time.size();
+    status_polling = 1;
+    fork
+      status_poll_while();
+      begin
+        offer_enable = 1;
+        wait_source_idle(4000, what);
+        accepted = accept_time;
+        stream_let(tile, STREAM_HOLD + STEP_MARGIN, what);
+        step_time.push_back($realtime);
+        step_left.push_back(expect_queue[tile].size());
+
+        // one stamp at a time
+        while (expect_queue[tile].size() > STREAM_HOLD) begin
+          core_wait(STEP_CYCLES);
+          stream_let(tile, expect_queue[tile].size() - 1, what);
+          step_time.push_back(transfer_time[tile]);
+          step_left.push_back(expect_queue[tile].size());
+        end
+        done = transfer_time[tile];
+        idle_seen(mark, done, what);
+        core_wait(IDLE_CYCLES);
+        held_until = $realtime;
+
+        stall_mode[tile] = READY_ALWAYS;
+        drain(2000, what);
+        status_polling = 0;
+      end
+    join
+
+    // busy while the tile holds stamps, idle with stamps left in the top
+    busy_reads = idle_expect(mark, accepted + DRAINED_LAG_NS, done, 1'b0, what);
+    void'(drained_expect(mark, accepted + DRAINED_LAG_NS, held_until, 1'b0, what));
+    idle_reads_held = 0;
+    idle_first      = -1.0;
+    for (int k = mark; k < status_time.size(); k++)
+      if (status_time[k] > done && status_time[k] <= held_until &&
+          status_value[k][STATUS_IDLE] === 1'b1) begin
+        idle_reads_held = idle_reads_held + 1;
+        if (idle_first < 0.0)
+          idle_first = status_time[k];
+      end
+    if (busy_reads < STEP_MARGIN * 3 || idle_reads_held == 0)
+      fail($sformatf("%s: %0d reads while the tile was busy, %0d with CORE_IDLE while its queue was held",
+                     what, busy_reads, idle_reads_held));
+    if (drained_expect(mark, transfer_time[tile] + core_period_ns + DRAINED_LAG_NS, $realtime, 1'b1,
+                       what) == 0)
+      fail($sformatf("%s: no STATUS read in the lag after the last transfer", what));
+    $display("%s: %0d triangles, %0d stamps, CORE_IDLE 0 in %0d reads down to %0d undelivered, 1 from %0.3f ns after the last step",
+             what, triangles, stamps, busy_reads, STREAM_HOLD, idle_first - done);
   endtask
 
   // ===========================================================================
@@ -1371,7 +1848,7 @@
                        link_stall_longest));
     end
     read_status(status);
-    if (status[2:0] !== 3'b000)
+    if (status[3:0] !== 4'b0000)
       fail($sformatf("STATUS reads %08h with the link stalled, expected busy", status));
 
     while (offer_queue.size() > 3 * case_size[id])
@@ -1389,6 +1866,13 @@
              withdrawals);
     if (withdrawals == 0)
       fail("bench: no offer withdrawn");
+
+    // one stamp held on each stream in turn, then single stamps
+    for (int t = 0; t < 8; t++) begin
+      drained_hold(id, t, $sformatf("stamp held on stream %0d", t));
+      drained_release(t, 1 + t, $sformatf("stream %0d released", t));
+    end
+    drained_sweep(id, 16);
   endtask
 
   // Streams 0 and 4 are held not ready until their queues, their tiles' entries
@@ -1398,6 +1882,7 @@
   // holds both for long spells between single transfers.
   task automatic run_stall();
     int id;
+    int workload;
 
     load_case("stall", id);
     start_up();
@@ -1419,6 +1904,7 @@
     $display("cycle %0d: link stalled for %0d cycles, %0d of %0d triangles handed over, %0d stamps waiting on streams 0 and 4",
              cycle, link_stall_run, handover_count, case_size[id],
              expect_queue[0].size() + expect_queue[4].size());
+    status_poll(8);
     stall_mode[0]  = READY_ALWAYS;
     stall_mode[4]  = READY_BURST;
     stall_low[4]   = 25;
@@ -1436,6 +1922,12 @@
     wait_source_idle(30000, "long stalls");
     streams(READY_ALWAYS, 0, 1, 1);
     drain(3000, "long stalls");
+
+    // each tile held at its last queue credit
+    load_case("workload", workload);
+    commit_idle(config_of(workload, 0));
+    for (int t = 0; t < 8; t++)
+      idle_hold(workload, t);
   endtask
 
   task automatic run_core_reset();
@@ -1452,6 +1944,8 @@
     bit          survived;
     string       what;
     logic [31:0] status;
+    int          status_mark;
+    int          first_read;
 
     load_case("random", id);
     defaults = default_config_of(id);
@@ -1471,15 +1965,26 @@
     active_config = defaults;
     u_ahb.idle(5);
     read_status(status);
-    if (status[STATUS_IN_RESET] !== 1'b1 || status[STATUS_PENDING] !== 1'b0)
+    if (status[3:0] !== 4'b0010)
       fail($sformatf("STATUS reads %08h during a core reset", status));
     check_staging("during a core reset");
     core_wait(10);
     mark = handover_count;
-    core_reset_release(first_cycles);
-    core_wait(1);
-    if (handover_count <= mark || handover_cycle[mark] != cycle - 1)
-      fail("triangle offered when tri_ready rose after the core reset was not taken at once");
+    status_mark = status_time.size();
+    fork
+      status_poll(16);
+      begin
+        core_wait(2);
+        core_reset_release(first_cycles);
+        core_wait(1);
+        if (handover_count <= mark || handover_cycle[mark] != cycle - 1)
+          fail("triangle offered when tri_ready rose after the core reset was not taken at once");
+      end
+    join
+    first_read = status_after(status_mark, core_rst_n_rise);
+    if (status_value[first_read][3:0] !== 4'b0010)
+      fail($sformatf("STATUS reads %08h in the first cycle after a core reset", status_value[first_read]));
+    void'(drained_expect(status_mark, 0.0, $realtime, 1'b0, "core reset in traffic"));
     u_ahb.idle(4);
     read_status(status);
     if (status[STATUS_IN_RESET] !== 1'b0)
@@ -1496,6 +2001,7 @@
     u_ahb.idle(2);
     fabric_reset_release_with_access(32'h5A5A_0F0F);
     check_staging("after core and fabric resets");
+    status_poll(6);
     $display("core reset: tri_ready and stamp_valid low at edge %0d after core_rst_n fell 0.3 ns after an edge, %0d after it fell 0.7 ns after one",
              first_edges, second_edges);
     $display("core reset: tri_ready high %0d cycles after the first edge with core_rst_n high, fabric running",
@@ -1509,6 +2015,34 @@
     streams(READY_ALWAYS, 0, 1, 1);
     drain(3000, "traffic after core resets");
 
+    // Core reset of a drained block. DRAINED rises at the sixth core_clk edge
+    // with core_rst_n high.
+    core_mid_cycle();
+    core_reset_now();
+    u_ahb.idle(6);
+    read_status(status);
+    if (status[3:0] !== 4'b0010)
+      fail($sformatf("STATUS reads %08h during a core reset of a drained block", status));
+    status_mark = status_time.size();
+    fork
+      status_poll(12);
+      begin
+        core_wait(3);
+        core_reset_release(cycles);
+      end
+    join
+    first_read = status_after(status_mark, core_rst_n_rise);
+    if (status_value[first_read][3:0] !== 4'b0010)
+      fail($sformatf("STATUS reads %08h in the first cycle after a core reset of a drained block",
+                     status_value[first_read]));
+    void'(drained_expect(status_mark, 0.0, release_edge + 5.0 * core_period_ns, 1'b0,
+                         "core reset of a drained block"));
+    if (drained_expect(status_mark, release_edge + 5.0 * core_period_ns + DRAINED_LAG_NS, $realtime,
+                       1'b1, "core reset of a drained block") == 0)
+      fail("core reset of a drained block: no STATUS read after the lag");
+    $display("core reset of a drained block: first read with DRAINED 1 %0.3f ns after the first edge with core_rst_n high",
+             drained_first(status_mark, release_edge) - release_edge);
+
     // Commit pending at a core reset. The reset falls before the core can see
     // the request, and a triangle waits on the link through it.
     stage_config(other);
@@ -1670,6 +2204,7 @@
     fabric_reset_release_with_access(32'hC3A5_7E01);
     if (stamp_transfers == mark)
       fail("no stamp flowed during the fabric reset");
+    status_poll(6);
     check_staging("after a fabric reset");
     core_wait(200);
     wait_source_idle(20000, "traffic across a fabric reset");
@@ -1693,6 +2228,12 @@
     $display("COMMIT in the first cycle after a fabric reset: request %0.1f ns after the release, switch after hand-over %0d",
              switch_request - fabric_release_edge, switch_before);
     drain(6000, "traffic across a COMMIT after a fabric reset");
+
+    // A fabric reset leaves DRAINED as it is, with a stamp held and drained.
+    drained_hold(id, 5, "stamp held on stream 5 across a fabric reset");
+    fabric_reset_status(4'b0100, "stamp held on stream 5");
+    drained_release(5, 3, "stream 5 released after a fabric reset");
+    fabric_reset_status(4'b1100, "drained block");
   endtask
 
   // outcome of a cut commit, read from the stamps
@@ -1919,7 +2460,7 @@
     reg_expect_error(ADDR_COMMIT, 1'b1, HSIZE_WORD, 32'h0);
     u_ahb.idle(20);
     read_status(status);
-    if (status[2:0] !== 3'b001)
+    if (status[3:0] !== 4'b0001)
       fail($sformatf("STATUS reads %08h with a commit held by a stalled stream", status));
     reg_expect_error(ADDR_COMMIT, 1'b1, HSIZE_WORD, 32'h0);
     check_staging("staging written while a commit is pending");
@@ -2123,7 +2664,7 @@
     reg_expect_error(ADDR_STATUS, 1'b1, HSIZE_WORD, 32'hFFFF_FFFF);
     check_staging("write to STATUS");
     read_status(status);
-    if (status[2:0] !== 3'b100)
+    if (status[3:0] !== 4'b1100)
       fail($sformatf("STATUS reads %08h after ERROR responses", status));
 
     // a transfer in the second ERROR cycle is taken
