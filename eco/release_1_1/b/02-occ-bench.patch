--- a/designs/prach_occ.json
+++ b/designs/prach_occ.json
@@ -48,10 +48,10 @@
       "+test=stalls_b",
       "+test=reset_b",
       "+test=small_b",
-      "+test=typeb_rev_a_table",
-      "+test=typeb_window_codes",
+      "+test=typeb_rev_a_table+typeb_window_codes",
       "+test=typeb_mask_reads",
-      "+test=typeb_first_request+typeb_table_latency"
+      "+test=typeb_first_request+typeb_table_latency",
+      "+test=overload"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -51,6 +51,7 @@
   localparam int OPT_ARM_AT_END = 4;
   localparam int OPT_FIGURE     = 8;
   localparam int OPT_REUSE      = 16;
+  localparam int OPT_TRAIL      = 32;
 
   localparam int HOLD_CYCLES    = 40;
   localparam int HOLD_ABORT     = 30;
@@ -219,7 +220,7 @@
   task automatic open_case();
     for (int i = 0; i < CASE_WORDS; i++)
       case_mem[i] = '0;
-    case_path = {"tests/cases/occ_", case_names.pop_front(), ".hex"};
+    case_path = {"tests/cases/occ_", case_names.pop_front(), "_r11.hex"};
     $readmemh(case_path, case_mem);
     if (case_mem[0] !== MAGIC)
       fatal({"cannot read ", case_path});
@@ -366,6 +367,7 @@
   logic        beat_tlast;
   int          burst_left;
   logic        burst_on;
+  int          trail_taken;
 
   // table
   logic        thr_open;
@@ -481,6 +483,7 @@
     beats_accepted   = 0;
     last_beat_cycle  = -1;
     first_beat_cycle = -1;
+    trail_taken      = 0;
     seg_index        = 0;
     seg_beat         = 0;
     thr_open         = 1'b0;
@@ -589,6 +592,8 @@
       if (cycle - first_beat_cycle > OCCASION_LIMIT)
         fail($sformatf("occasion took %0d cycles, over %0d", cycle - first_beat_cycle, OCCASION_LIMIT));
     end
+    if ((occ_options & OPT_TRAIL) != 0)
+      $display("occasion %0d: %0d beats accepted after the last one", occ_index, trail_taken);
     if (!aborted && first_request_cycle >= 0 && first_request_cycle - last_beat_cycle <= FIRST_REQUEST_AFTER)
       fail($sformatf("first table request %0d cycles after the last beat, expected more than %0d",
                      first_request_cycle - last_beat_cycle, FIRST_REQUEST_AFTER));
@@ -819,6 +824,18 @@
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
@@ -893,7 +910,11 @@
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
