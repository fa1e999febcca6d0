The ECO revision's bench: every run compares the ECO's expected scores
--- a/design.json
+++ b/design.json
@@ -62,16 +62,16 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=short7",
-      "+test=bubbles",
-      "+test=stalls",
-      "+test=reset_core",
-      "+test=reset_mem",
-      "+test=reset_both",
-      "+test=singular",
-      "+test=flags",
-      "+test=flag_reset"
+      "+test=workload +revision=eco",
+      "+test=short7 +revision=eco",
+      "+test=bubbles +revision=eco",
+      "+test=stalls +revision=eco",
+      "+test=reset_core +revision=eco",
+      "+test=reset_mem +revision=eco",
+      "+test=reset_both +revision=eco",
+      "+test=singular +revision=eco",
+      "+test=flags +revision=eco",
+      "+test=flag_reset +revision=eco"
     ]
   },
   "spec": "doc/specification.rst",
