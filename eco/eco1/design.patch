--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=extreme_values",
       "+test=backpressure",
       "+test=mixed_random +seed=1",
-      "+test=mixed_random +seed=2"
+      "+test=mixed_random +seed=2",
+      "+test=bypass"
     ]
   },
   "spec": "doc/specification.rst",
