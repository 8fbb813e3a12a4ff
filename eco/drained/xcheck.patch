STATUS.DRAINED: four-state check of STATUS bit 3 after each reset

diff -ru a/tests/xcheck/rast_xcheck_tb.sv b/tests/xcheck/rast_xcheck_tb.sv
--- a/tests/xcheck/rast_xcheck_tb.sv
+++ b/tests/xcheck/rast_xcheck_tb.sv
@@ -220,6 +220,16 @@
       okay = okay + 1;
   endtask
 
+  // STATUS.DRAINED must be known once the core reset has reached it
+  task automatic status_known(input string when);
+    logic [31:0] rdata;
+    bit          error;
+
+    access(ADDR_STATUS, 1'b0, 32'h0, rdata, error);
+    if (error || $isunknown(rdata[3]))
+      unknown($sformatf("STATUS.DRAINED %s", when), $sformatf("%b (error %0d)", rdata[3], error));
+  endtask
+
   task automatic wait_ready();
     int waited;
 
@@ -279,6 +289,7 @@
     access(ADDR_VIEW0, 1'b0, 32'h0, rdata, error);
     access(ADDR_UNMAPPED, 1'b0, 32'h0, rdata, error);
     access(ADDR_CONTROL, 1'b0, 32'h0, rdata, error);
+    status_known("in the core reset");
 
     // core released mid-cycle, then traffic under the reset configuration
     #(0.37);
@@ -289,6 +300,7 @@
 `endif
     core_cycles(1);
     wait_ready();
+    status_known("after the core reset");
     send(0, TRIANGLES);
     core_cycles(40);
 
@@ -318,10 +330,11 @@
           @(posedge fabric_clk);
         #(0.2);
         fabric_rst_n = 1'b1;
-        access(ADDR_STATUS, 1'b0, 32'h0, rdata, error);
+        status_known("in the first cycle after a fabric reset");
       end
     join
     core_cycles(DRAIN_CYCLES);
+    status_known("after the traffic");
 
     // verdict
     $display("XCHECK triangles accepted %0d, stamps taken %0d, AHB okay %0d, AHB error %0d",
