--- a/designs/prach_occ.json
+++ b/designs/prach_occ.json
@@ -47,7 +47,8 @@
       "+test=abort",
       "+test=stalls",
       "+test=reset",
-      "+test=small"
+      "+test=small",
+      "+test=overload"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -47,6 +47,7 @@
   localparam int OPT_ARM_AT_END = 4;
   localparam int OPT_FIGURE     = 8;
   localparam int OPT_REUSE      = 16;
+  localparam int OPT_TRAIL      = 32;
 
   localparam int HOLD_CYCLES    = 40;
   localparam int HOLD_ABORT     = 30;
@@ -332,6 +333,7 @@
   logic        beat_tlast;
   int          burst_left;
   logic        burst_on;
+  int          trail_taken;
 
   // table
   logic        thr_open;
@@ -445,6 +447,7 @@
     beats_accepted   = 0;
     last_beat_cycle  = -1;
     first_beat_cycle = -1;
+    trail_taken      = 0;
     seg_index        = 0;
     seg_beat         = 0;
     thr_open         = 1'b0;
@@ -549,6 +552,8 @@
 
     if ((occ_options & OPT_FIGURE) != 0)
       $display("FIGURE occasion_cycles %0d", cycle - first_beat_cycle);
+    if ((occ_options & OPT_TRAIL) != 0)
+      $display("occasion %0d: %0d beats accepted after the last one", occ_index, trail_taken);
     if (!aborted && first_request_cycle > last_beat_cycle)
       window_cycles = first_request_cycle - last_beat_cycle;
     $display("occasion %0d done at cycle %0d: %0d beats, %0d words, summary %011h", occ_index, cycle,
@@ -753,6 +758,18 @@
     end
     else if (seq == SEQ_RUN && aborted && cycle > abort_cycle + 1)
       presenting = 1'b0;
+
+    // beats after the last one, while in_tready may still be high
+    if (seq == SEQ_RUN && !aborted && (occ_options & OPT_TRAIL) != 0 && beats_accepted == occ_beats) begin
+      if (cycle <= in_dc_until && seg_index < occ_segments) begin
+        if (!presenting) begin
+          load_beat();
+          presenting = 1'b1;
+        end
+      end
+      else
+        presenting = 1'b0;
+    end
     if (presenting) begin
       in_tvalid = 1'b1;
       in_tdata  = beat_tdata;
@@ -827,7 +844,11 @@
       if (first_beat_cycle < 0)
         first_beat_cycle = cycle;
       presenting = 1'b0;
-      if (!aborted) begin
+      if (!aborted && beats_accepted == occ_beats) begin
+        trail_taken = trail_taken + 1;
+        advance_beat();
+      end
+      else if (!aborted) begin
         beats_accepted = beats_accepted + 1;
         advance_beat();
         if (beats_accepted == occ_beats) begin
@@ -946,7 +967,7 @@
     // case file
     if (!$value$plusargs("test=%s", test_name))
       test_name = "small";
-    case_path = {"tests/cases/occ_", test_name, ".hex"};
+    case_path = {"tests/cases/occ_", test_name, "_r11.hex"};
     $readmemh(case_path, case_mem);
     if (case_mem[0] !== MAGIC)
       fatal({"cannot read ", case_path});
