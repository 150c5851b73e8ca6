--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -11,7 +11,7 @@
   localparam int          CASE_WORDS    = 16384;
   localparam int          MAX_OCCASIONS = 64;
   localparam int          GATE_LIMIT    = 2;
-  localparam logic [31:0] ID_VALUE      = 32'h5052_200A;
+  localparam logic [31:0] ID_VALUE      = 32'h5052_201A;
   localparam logic [31:0] CFG_MASK      = 32'h007F_FF3F;
   localparam logic [31:0] TABLE_MASK    = 32'h0FFF_FFFF;
 
@@ -2173,8 +2173,13 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    // release 1.1 cases carry the suffix _r11 after that of the revision
+    case_name = test_name;
+    if (test_name.len() > 4 && test_name.substr(test_name.len() - 4, test_name.len() - 1) == "_r11") begin
+      test_name = test_name.substr(0, test_name.len() - 5);
+    end
     load_cases();
-    limit = (test_name == "workload") ? 60000.0 : 80000.0;
+    limit = (test_name == "workload") ? 60000.0 : (test_name == "overload") ? 400000.0 : 80000.0;
     fork
       begin
         #(limit * 1.0);
--- a/designs/prach_top.json
+++ b/designs/prach_top.json
@@ -62,15 +62,16 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=contention",
-      "+test=abort",
-      "+test=framing",
-      "+test=fifo",
-      "+test=regs",
-      "+test=reset_core",
-      "+test=reset_apb",
-      "+test=reset_both"
+      "+test=workload_r11",
+      "+test=contention_r11",
+      "+test=abort_r11",
+      "+test=framing_r11",
+      "+test=fifo_r11",
+      "+test=regs_r11",
+      "+test=reset_core_r11",
+      "+test=reset_apb_r11",
+      "+test=reset_both_r11",
+      "+test=overload_r11"
     ]
   },
   "spec": "doc/spec.rst",
