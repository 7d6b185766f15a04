--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -123,7 +123,7 @@
 
 
 class Engine:
-    """State that persists across blocks: factor, weights, diagonal, bins."""
+    """State that persists across blocks: factor, weights, diagonal, bins, block count, coefficients sent."""
 
     def __init__(self, lanes=2):
         self.lanes = lanes
@@ -134,6 +134,8 @@
         self.bins = [(0, 0, 0)] * BINS
         self.bin_overflow = False
         self.initialized = False
+        self.blocks = 0
+        self.sent_coefficients = []
 
     # binning
 
@@ -237,7 +239,7 @@
         self.diagonal = new_diagonal
         return {"g": g, "error": error, "alpha": alpha, "p": p, "v": v}
 
-    def adapt_block(self, reference, observation, lam, d_init, initialize):
+    def adapt_block(self, reference, observation, lam, d_init, initialize, hold_coefficients=False):
         if initialize or not self.initialized:
             self.initialize(d_init)
         terms = [basis_terms(sample) for sample in reference]
@@ -253,6 +255,10 @@
             basis = basis_vector(terms_by_sample, n)
             trace.append(self.update(sums, basis, observation[n], lam))
             sums = self.inner_products(basis_vector(terms_by_sample, n + 1))
+
+        # a block started with CONTROL[1] set ends as any other but sends nothing to the actuator
+        self.blocks = (self.blocks + 1) & 0xFFFF
+        self.sent_coefficients = [] if hold_coefficients else self.coefficients()
         return trace
 
     def coefficients(self):
