--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=capture +seed=8",
       "+test=bins +seed=9",
       "+test=bin_limit +seed=10",
-      "+test=ring +seed=11"
+      "+test=ring +seed=11",
+      "+test=hold_coefficients +seed=12"
     ],
     "timescale": "1ns/1ps"
   },
