--- a/design.json
+++ b/design.json
@@ -80,7 +80,10 @@
       "+test=reset_axi",
       "+test=reset_both +seed=1",
       "+test=reset_both +seed=2",
-      "+test=cases"
+      "+test=cases",
+      "+test=eco_suppress",
+      "+test=eco_reset",
+      "+test=eco_clear"
     ]
   },
   "spec": "doc/specification.rst",
