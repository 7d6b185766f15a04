--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -123,7 +123,8 @@
 
 
 class Engine:
-    """State that persists across blocks: factor, weights, diagonal, bins, block count, coefficients sent."""
+    """State that persists across blocks: factor, weights, diagonal, bins, block count, coefficients sent
+    and whether the last block held them."""
 
     def __init__(self, lanes=2):
         self.lanes = lanes
@@ -136,6 +137,7 @@
         self.initialized = False
         self.blocks = 0
         self.sent_coefficients = []
+        self.coefficients_held = False
 
     # binning
 
@@ -259,6 +261,7 @@
         # a block started with CONTROL[1] set ends as any other but sends nothing to the actuator
         self.blocks = (self.blocks + 1) & 0xFFFF
         self.sent_coefficients = [] if hold_coefficients else self.coefficients()
+        self.coefficients_held = hold_coefficients
         return trace
 
     def coefficients(self):
