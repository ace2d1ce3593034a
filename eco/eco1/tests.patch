diff --git a/design.json b/design.json
index 2b02616..74fc3b3 100644
--- a/design.json
+++ b/design.json
@@ -62,18 +62,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=workload",
-      "+case=backpressure",
-      "+case=one_ref",
-      "+case=full_scale",
-      "+case=coherence",
-      "+case=sequence",
-      "+case=config",
-      "+case=run_stop",
-      "+case=resets",
-      "+case=rates",
-      "+case=random",
-      "+case=reject"
+      "+case=workload +revision=eco1",
+      "+case=backpressure +revision=eco1",
+      "+case=one_ref +revision=eco1",
+      "+case=full_scale +revision=eco1",
+      "+case=coherence +revision=eco1",
+      "+case=sequence +revision=eco1",
+      "+case=config +revision=eco1",
+      "+case=run_stop +revision=eco1",
+      "+case=resets +revision=eco1",
+      "+case=rates +revision=eco1",
+      "+case=random +revision=eco1",
+      "+case=rounding +revision=eco1"
     ]
   },
   "spec": "doc/plan.rst",
