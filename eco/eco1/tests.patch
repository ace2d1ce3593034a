diff --git a/design.json b/design.json
index ee900b8..45171e7 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/eco1"
     ],
     "seconds": 40,
     "plusargs": [
@@ -72,7 +72,8 @@
       "+case=run_stop",
       "+case=resets",
       "+case=rates",
-      "+case=random"
+      "+case=random",
+      "+case=rounding"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/frf_tb.sv b/tb/frf_tb.sv
index d164ec0..4fd5ed5 100644
--- a/tb/frf_tb.sv
+++ b/tb/frf_tb.sv
@@ -1,9 +1,11 @@
-// Self-checking top-level testbench of frf, driven by tests/cases/<case>/cmds.hex and expect.hex
+// Self-checking top-level testbench of frf, driven by tests/cases/eco1/<case>/cmds.hex and expect.hex
 module frf_tb;
 
   timeunit 1ns;
   timeprecision 1ps;
 
+  // The ECO 1 revision rounds its products half to even, so it has cases of its own
+  localparam string CaseFolder = "tests/cases/eco1";
   localparam int LongestInterval = 11;
   localparam int CommandDepth = 1 << 16;
   localparam int ExpectDepth = 1 << 18;
@@ -914,7 +916,7 @@ module frf_tb;
       expected[index] = {Sentinel, 56'd0};
     end
 
-    path = $sformatf("tests/cases/%s/cmds.hex", case_name);
+    path = $sformatf("%s/%s/cmds.hex", CaseFolder, case_name);
     handle = $fopen(path, "r");
     if (handle == 0) begin
       abort($sformatf("cannot open %s", path));
@@ -922,7 +924,7 @@ module frf_tb;
     $fclose(handle);
     $readmemh(path, commands);
 
-    path = $sformatf("tests/cases/%s/expect.hex", case_name);
+    path = $sformatf("%s/%s/expect.hex", CaseFolder, case_name);
     handle = $fopen(path, "r");
     if (handle == 0) begin
       abort($sformatf("cannot open %s", path));
