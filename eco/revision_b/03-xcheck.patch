diff --git a/tb/xcheck_top_tb.sv b/tb/xcheck_top_tb.sv
index 745f9b0..65b6bb8 100644
--- a/tb/xcheck_top_tb.sv
+++ b/tb/xcheck_top_tb.sv
@@ -138,7 +138,7 @@ module xcheck_top_tb;
   // --------------------------------------------------------------------------
   // One APB read of ID
   // --------------------------------------------------------------------------
-  localparam logic [31:0] ID = 32'h5052_201A;
+  localparam logic [31:0] ID = 32'h5052_201B;
 
   bit read_ok = 1'b0;
   int read_cycles;
