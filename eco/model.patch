--- a/model/l1d_cache.py
+++ b/model/l1d_cache.py
@@ -156,7 +156,7 @@
 
     def store(self, address, size, data, uncached=False):
         if in_window(address):
-            self._window_write(address, data)
+            self._window_write(address, size, data)
             return
         if self.memory.write(address, size, data):
             self.count(CNT_AXI_ERROR)
@@ -172,7 +172,10 @@
             value = 0
         return value << (32 * ((address >> 2) & 1))
 
-    def _window_write(self, address, data):
+    # Window stores of another size than four bytes write nothing
+    def _window_write(self, address, size, data):
+        if size != 2:
+            return
         index = (address >> 2) & 0x3F
         value = (data >> (32 * ((address >> 2) & 1))) & 0xFFFF
         if index == WAY_DISABLE:
@@ -186,4 +189,4 @@
             if value & 0x10:
                 self.injections.append(value & 0xF)
         elif index in COUNTERS:
-            self.counters[index] = 0
+            self.counters[index] = value
--- a/model/models.rst
+++ b/model/models.rst
@@ -380,5 +380,5 @@
 because stores are posted and written through. A line is cached after a fill without errors, in the victim of
 decision 12, and a hit changes nothing visible but the AXI traffic. Uncached loads, and cacheable loads with every way
 disabled, read through ID 3. Window loads and stores follow the register table, disabling a way drops its lines, and
-the counters saturate at 0xFFFF. Array errors are events that the caller reports. The testbench keeps its own
-reference in SystemVerilog.
+the counters saturate at 0xFFFF. Only 4-byte window stores take effect, and a counter write loads its 16 data bits.
+Array errors are events that the caller reports. The testbench keeps its own reference in SystemVerilog.
