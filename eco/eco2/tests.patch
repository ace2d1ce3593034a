diff --git a/design.json b/design.json
index 74fc3b3..81a1974 100644
--- a/design.json
+++ b/design.json
@@ -62,18 +62,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+case=workload +revision=eco1",
-      "+case=backpressure +revision=eco1",
-      "+case=one_ref +revision=eco1",
-      "+case=full_scale +revision=eco1",
-      "+case=coherence +revision=eco1",
-      "+case=sequence +revision=eco1",
-      "+case=config +revision=eco1",
-      "+case=run_stop +revision=eco1",
-      "+case=resets +revision=eco1",
-      "+case=rates +revision=eco1",
-      "+case=random +revision=eco1",
-      "+case=rounding +revision=eco1"
+      "+case=workload +revision=eco2",
+      "+case=backpressure +revision=eco2",
+      "+case=one_ref +revision=eco2",
+      "+case=full_scale +revision=eco2",
+      "+case=coherence +revision=eco2",
+      "+case=sequence +revision=eco2",
+      "+case=config +revision=eco2",
+      "+case=run_stop +revision=eco2",
+      "+case=resets +revision=eco2",
+      "+case=rates +revision=eco2",
+      "+case=random +revision=eco2",
+      "+case=reject +revision=eco2"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/frf_tb.sv b/tb/frf_tb.sv
index 6b95c6f..31bfc6d 100644
--- a/tb/frf_tb.sv
+++ b/tb/frf_tb.sv
@@ -1299,9 +1299,14 @@ module frf_tb;
   task automatic probe_registers();
     logic [31:0] control;
     logic [31:0] averages;
+    logic [31:0] rejected;
     logic [31:0] value;
     ahb_transfer(1'b0, AddressControl, 32'd0, control);
     ahb_transfer(1'b0, AddressAverages, 32'd0, averages);
+    ahb_transfer(1'b0, AddressRejected, 32'd0, rejected);
+    if (rejected[31:8] != 24'd0) begin
+      fail($sformatf("REJECTED reads %08h, above its 8 bits", rejected));
+    end
 
     ahb_transfer(1'b1, AddressControl, ~control, value, 3'd0);
     ahb_transfer(1'b1, AddressAverages, ~averages, value, 3'd1);
@@ -1322,8 +1327,8 @@ module frf_tb;
       fail($sformatf("unlisted offset %03h reads %08h", AddressUnused, value));
     end
     ahb_transfer(1'b0, AddressRejected, 32'd0, value);
-    if (value != 32'd0) begin
-      fail($sformatf("REJECTED reads %08h", value));
+    if (value != rejected) begin
+      fail($sformatf("REJECTED reads %08h after a write, was %08h", value, rejected));
     end
   endtask
 
