--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=extreme_values",
       "+test=backpressure",
       "+test=mixed_random +seed=1 +seeds=2",
-      "+test=bypass",
+      "+test=bypass +then=stats_off",
       "+test=short_frames"
     ]
   },
