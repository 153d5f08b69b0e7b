--- a/model/trk_core_model.py
+++ b/model/trk_core_model.py
@@ -331,6 +331,12 @@
         if arrival is not None:
             _, beat, zero, index = arrival
             self.zero_power = zero
+            # From register map revision 2 a result without sum power is not
+            # offered. It stays the newest result with its flag, but takes
+            # neither the stream register nor the slot and counts no overrun.
+            if zero:
+                arrival = None
+        if arrival is not None:
             if not self.stream_valid:
                 self.stream_valid = 1
                 self.stream_data = beat
--- a/model/trk_top_model.py
+++ b/model/trk_top_model.py
@@ -13,7 +13,7 @@
 ALIGN_DROPS, INFO, ERROR_I, ERROR_Q, COEF0 = 0x30, 0x34, 0x38, 0x3C, 0x40
 
 # INFO.REVISION of this register map
-REVISION = 1
+REVISION = 2
 
 RESTART_REGISTERS = (CTRL, SKEW, INT_LEN)
 
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -47,6 +47,8 @@
     check((core.samples, core.overruns, core.align_drops) == (top.core.samples, top.core.overruns,
                                                              top.core.align_drops),
           "%s: replayed core gives other counters" % case.name)
+    zero_power = {index for index, result in enumerate(top.core.results) if result[2]}
+    check(not zero_power & set(top.taken_results), "%s: a result without sum power was taken" % case.name)
     locked = [signed(beat, 20) for _, beat in top.beats][1:]
     check(all(abs(value - 52429) < 3000 or value == 524287 for value in locked if value > 0),
           "%s: results far from the pointing error" % case.name)
