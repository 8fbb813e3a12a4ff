STATUS.DRAINED: STATUS fields in the reference model

diff -ru a/model/rast_model.py b/model/rast_model.py
--- a/model/rast_model.py
+++ b/model/rast_model.py
@@ -26,6 +26,11 @@
 COMMIT         = 0x018
 STATUS         = 0x01C
 
+STATUS_PENDING    = 0
+STATUS_CORE_RESET = 1
+STATUS_CORE_IDLE  = 2
+STATUS_DRAINED    = 3
+
 CULL_NONE      = 0
 CULL_BACK      = 1
 CULL_FRONT     = 2
@@ -112,6 +117,17 @@
     raise ValueError("no stored value at 0x%03X" % address)
 
 
+# DRAINED and CORE_IDLE cross on separate synchronizers, so DRAINED is read
+# only together with CORE_IDLE.
+def status_word(pending, core_reset, core_idle, drained):
+    word = 0
+    word |= int(bool(pending)) << STATUS_PENDING
+    word |= int(bool(core_reset)) << STATUS_CORE_RESET
+    word |= int(bool(core_idle)) << STATUS_CORE_IDLE
+    word |= int(bool(drained and core_idle)) << STATUS_DRAINED
+    return word
+
+
 class Config:
 
     def __init__(self, view_count=2, cull=CULL_NONE, scales=(0, 0, 0, 0),
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -700,6 +700,23 @@
         self.assertEqual(config.mode, 1)
 
 
+class StatusTest(unittest.TestCase):
+
+    def test_status_fields(self):
+        self.assertEqual(model.status_word(False, False, True, True), 0xC)
+        self.assertEqual(model.status_word(False, False, True, False), 0x4)
+        self.assertEqual(model.status_word(True, True, False, False), 0x3)
+        self.assertEqual(model.status_word(True, True, True, True), 0xF)
+
+    def test_drained_needs_core_idle(self):
+        self.assertEqual(model.status_word(False, False, False, True), 0)
+        self.assertEqual(model.status_word(True, True, False, True), 0x3)
+
+    def test_status_read_only(self):
+        with self.assertRaises(ValueError):
+            model.stored_value(model.STATUS, 0xF)
+
+
 class ThroughputTest(unittest.TestCase):
 
     def test_benchmark_rates(self):
