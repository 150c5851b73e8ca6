--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -11,7 +11,7 @@
   localparam int          CASE_WORDS    = 16384;
   localparam int          MAX_OCCASIONS = 64;
   localparam int          GATE_LIMIT    = 2;
-  localparam logic [31:0] ID_VALUE      = 32'h5052_200B;
+  localparam logic [31:0] ID_VALUE      = 32'h5052_201B;
   localparam logic [31:0] CFG_MASK      = 32'h007F_FF3F;
   localparam logic [31:0] TABLE_MASK    = 32'h0FFF_FFFF;
 
@@ -2419,12 +2419,18 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    // release 1.1 cases carry the suffix _r11 after that of the revision
+    case_name = test_name;
+    if (test_name.len() > 4 && test_name.substr(test_name.len() - 4, test_name.len() - 1) == "_r11") begin
+      test_name = test_name.substr(0, test_name.len() - 5);
+    end
     test_task = test_name;
     if (test_name.len() > 2 && test_name.substr(test_name.len() - 2, test_name.len() - 1) == "_b") begin
       test_task = test_name.substr(0, test_name.len() - 3);
     end
     load_cases();
-    limit = (test_task == "workload") ? 40000.0 * (case_occasions / 4) + 20000.0 : 80000.0;
+    limit = (test_task == "workload") ? 40000.0 * (case_occasions / 4) + 20000.0 :
+            (test_task == "overload") ? 400000.0 : 80000.0;
     fork
       begin
         #(limit * 1.0);
--- a/designs/prach_top.json
+++ b/designs/prach_top.json
@@ -62,17 +62,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload_b",
-      "+test=contention_b",
-      "+test=abort_b",
-      "+test=framing_b",
-      "+test=fifo_b",
-      "+test=regs_b",
-      "+test=reset_core_b",
-      "+test=reset_apb_b",
-      "+test=reset_both_b",
-      "+test=typeb_full_rate",
-      "+test=typeb_table_write"
+      "+test=workload_b_r11",
+      "+test=contention_b_r11",
+      "+test=abort_b_r11",
+      "+test=framing_b_r11",
+      "+test=fifo_b_r11",
+      "+test=regs_b_r11",
+      "+test=reset_core_b_r11",
+      "+test=reset_apb_b_r11",
+      "+test=reset_both_b_r11",
+      "+test=typeb_full_rate_r11",
+      "+test=typeb_table_write_r11",
+      "+test=overload_b_r11"
     ]
   },
   "spec": "doc/spec.rst",
