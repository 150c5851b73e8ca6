diff --git a/designs/prach_occ.json b/designs/prach_occ.json
index e4cc36e..fb7ee29 100644
--- a/designs/prach_occ.json
+++ b/designs/prach_occ.json
@@ -40,14 +40,17 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=doppler",
-      "+test=saturate",
-      "+test=framing",
-      "+test=abort",
-      "+test=stalls",
-      "+test=reset",
-      "+test=small",
+      "+test=workload_b",
+      "+test=doppler_b",
+      "+test=saturate_b",
+      "+test=framing_b",
+      "+test=abort_b",
+      "+test=stalls_b",
+      "+test=reset_b",
+      "+test=small_b",
+      "+test=typeb_rev_a_table+typeb_window_codes",
+      "+test=typeb_mask_reads",
+      "+test=typeb_first_request+typeb_table_latency",
       "+test=overload"
     ]
   },
diff --git a/designs/prach_top.json b/designs/prach_top.json
index 9e826e4..d7e7ce9 100644
--- a/designs/prach_top.json
+++ b/designs/prach_top.json
@@ -62,16 +62,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload_r11",
-      "+test=contention_r11",
-      "+test=abort_r11+abort_rearm_r11",
-      "+test=framing_r11+tail_rearm_r11",
-      "+test=fifo_r11+fifo_drain_r11",
-      "+test=regs_r11",
-      "+test=reset_core_r11+reset_edges_r11",
-      "+test=reset_apb_r11",
-      "+test=reset_both_r11",
-      "+test=overload_r11"
+      "+test=workload_b_r11",
+      "+test=contention_b_r11",
+      "+test=abort_b_r11+abort_rearm_b_r11",
+      "+test=framing_b_r11+tail_rearm_b_r11",
+      "+test=fifo_b_r11+fifo_drain_b_r11",
+      "+test=regs_b_r11",
+      "+test=reset_core_b_r11+reset_edges_b_r11",
+      "+test=reset_apb_b_r11",
+      "+test=reset_both_b_r11",
+      "+test=typeb_full_rate_r11",
+      "+test=typeb_table_write_r11",
+      "+test=overload_b_r11"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/occ_tb.sv b/tb/occ_tb.sv
index fa01300..2ff3589 100644
--- a/tb/occ_tb.sv
+++ b/tb/occ_tb.sv
@@ -9,6 +9,7 @@ module occ_tb;
   // Case file codes
   // ==========================================================================
   localparam logic [63:0] MAGIC        = 64'h0000_0050_5241_4348;
+  localparam int          FORMAT_TIMING = 2;
   localparam int          CASE_WORDS   = 65536;
   localparam int          MAX_SEGMENTS = 80;
   localparam int          MAX_WORDS    = 128;
@@ -16,6 +17,8 @@ module occ_tb;
   localparam int          MAX_CYCLES   = 400000;
   localparam int          STALL_LIMIT  = 5000;
   localparam int          MAX_ERRORS   = 10;
+  localparam int          OCCASION_LIMIT = 35000;
+  localparam int          FIRST_REQUEST_AFTER = 512;
 
   localparam int ABORT_NONE     = 0;
   localparam int ABORT_ACCUM    = 1;
@@ -41,6 +44,7 @@ module occ_tb;
   localparam int THR_FIXED      = 0;
   localparam int THR_RANDOM     = 1;
   localparam int THR_SINGLE     = 2;
+  localparam int THR_LATENCY    = 3;
 
   localparam int OPT_IDLE_ABORT = 1;
   localparam int OPT_BUSY_ARM   = 2;
@@ -171,6 +175,8 @@ module occ_tb;
   int          occ_index;
   string       test_name;
   string       case_path;
+  string       case_names [$];
+  int          case_format;
 
   logic [22:0] occ_cfg;
   logic [31:0] occ_seed;
@@ -189,8 +195,12 @@ module occ_tb;
   int          occ_thr_mode;
   int          occ_options;
   int          occ_gap;
+  int          occ_latency;
+  int          occ_reference;
+  int          occ_swap_after;
 
   logic [27:0] table_entry [0:63];
+  logic [27:0] late_entry [0:63];
   int          plant_i [0:1023];
   int          plant_q [0:1023];
   int          seg_profile [0:MAX_SEGMENTS-1];
@@ -207,6 +217,19 @@ module occ_tb;
     return value;
   endfunction
 
+  task automatic open_case();
+    for (int i = 0; i < CASE_WORDS; i++)
+      case_mem[i] = '0;
+    case_path = {"tests/cases/occ_", case_names.pop_front(), "_r11.hex"};
+    $readmemh(case_path, case_mem);
+    if (case_mem[0] !== MAGIC)
+      fatal({"cannot read ", case_path});
+    case_format = int'(case_mem[1]);
+    case_ptr    = 2;
+    occasions   = int'(next_case_word());
+    $display("%s: %0d occasions, clock period %0.3f ns", case_path, occasions, period_ns);
+  endtask
+
   task automatic load_occasion();
     logic [63:0] word;
     word            = next_case_word();
@@ -231,6 +254,14 @@ module occ_tb;
 
     // destination unused: the bench draws tuser[7:6] for every beat
     word            = next_case_word();
+    occ_latency     = 0;
+    occ_reference   = 0;
+    occ_swap_after  = 0;
+    if (case_format == FORMAT_TIMING) begin
+      occ_latency    = int'(next_case_word());
+      occ_reference  = int'(next_case_word());
+      occ_swap_after = int'(next_case_word());
+    end
     if (occ_segments > MAX_SEGMENTS || occ_words > MAX_WORDS)
       fatal("case record too large");
     if ((occ_abort_mode == ABORT_LATE || occ_reset_mode == RESET_LATE) && window_cycles < 0)
@@ -239,6 +270,9 @@ module occ_tb;
     if ((occ_options & OPT_REUSE) == 0) begin
       for (int s = 0; s < 64; s++)
         table_entry[s] = 28'(next_case_word());
+      if (occ_swap_after > 0)
+        for (int s = 0; s < 64; s++)
+          late_entry[s] = 28'(next_case_word());
 
       for (int n = 0; n < 1024; n++) begin
         plant_i[n] = 0;
@@ -348,6 +382,8 @@ module occ_tb;
   int          thr_head;
   int          thr_tail;
   int          thr_last_due;
+  int          first_accept_cycle;
+  int          span_offset;
 
   // reports
   int          words_received;
@@ -460,6 +496,7 @@ module occ_tb;
     abort_cycle      = -1;
     last_progress    = cycle;
     first_request_cycle = -1;
+    first_accept_cycle = -1;
   endtask
 
   task automatic close_occasion();
@@ -550,12 +587,29 @@ module occ_tb;
     if (error_pulses != occ_events)
       fail($sformatf("%0d sts_error pulses, expected %0d", error_pulses, occ_events));
 
-    if ((occ_options & OPT_FIGURE) != 0)
+    if ((occ_options & OPT_FIGURE) != 0) begin
       $display("FIGURE occasion_cycles %0d", cycle - first_beat_cycle);
+      if (cycle - first_beat_cycle > OCCASION_LIMIT)
+        fail($sformatf("occasion took %0d cycles, over %0d", cycle - first_beat_cycle, OCCASION_LIMIT));
+    end
     if ((occ_options & OPT_TRAIL) != 0)
       $display("occasion %0d: %0d beats accepted after the last one", occ_index, trail_taken);
+    if (!aborted && first_request_cycle >= 0 && first_request_cycle - last_beat_cycle <= FIRST_REQUEST_AFTER)
+      fail($sformatf("first table request %0d cycles after the last beat, expected more than %0d",
+                     first_request_cycle - last_beat_cycle, FIRST_REQUEST_AFTER));
     if (!aborted && first_request_cycle > last_beat_cycle)
       window_cycles = first_request_cycle - last_beat_cycle;
+
+    // detection time against the model's, up to one constant for the run
+    if (!aborted && occ_reference > 0) begin
+      $display("occasion %0d: detection %0d cycles from the first table request, model %0d", occ_index,
+               cycle - first_accept_cycle, occ_reference);
+      if (span_offset < -1000)
+        span_offset = cycle - first_accept_cycle - occ_reference;
+      else if (cycle - first_accept_cycle - occ_reference != span_offset)
+        fail($sformatf("detection took %0d cycles, expected %0d as the model's %0d plus %0d", cycle - first_accept_cycle,
+                       occ_reference + span_offset, occ_reference, span_offset));
+    end
     $display("occasion %0d done at cycle %0d: %0d beats, %0d words, summary %011h", occ_index, cycle,
              beats_accepted, words_received + 1, word);
     exp_done_next = 1'b1;
@@ -646,11 +700,19 @@ module occ_tb;
     if (o_thr_addr != 6'(thr_next) || thr_next >= 64)
       fail($sformatf("table request for entry %0d, expected %0d", o_thr_addr, thr_next));
     case (occ_thr_mode)
-      THR_RANDOM: latency = 1 + $urandom % 4;
-      THR_SINGLE: latency = 1;
-      default:    latency = 2;
+      THR_RANDOM:  latency = 1 + $urandom % 4;
+      THR_SINGLE:  latency = 1;
+      THR_LATENCY: latency = occ_latency;
+      default:     latency = 2;
     endcase
-    thr_queue_data[thr_tail % 16] = table_entry[o_thr_addr];
+    if (first_accept_cycle < 0)
+      first_accept_cycle = cycle;
+
+    // the table is rewritten swap_after cycles after the last beat
+    if (occ_swap_after > 0 && cycle > last_beat_cycle + occ_swap_after)
+      thr_queue_data[thr_tail % 16] = late_entry[o_thr_addr];
+    else
+      thr_queue_data[thr_tail % 16] = table_entry[o_thr_addr];
     thr_queue_due[thr_tail % 16]  = (cycle + latency > thr_last_due) ? cycle + latency : thr_last_due + 1;
     thr_last_due = thr_queue_due[thr_tail % 16];
     thr_tail     = thr_tail + 1;
@@ -705,6 +767,10 @@ module occ_tb;
     rst_n = 1'b1;
 
     // sequencer: next occasion
+    if (seq == SEQ_LOAD && occ_index >= occasions && case_names.size() != 0) begin
+      occ_index = 0;
+      open_case();
+    end
     if (seq == SEQ_LOAD) begin
       if (occ_index >= occasions) begin
         seq = SEQ_END;
@@ -933,6 +999,8 @@ module occ_tb;
     thr_open       = 1'b0;
     thr_force_until = -1;
     first_request_cycle = -1;
+    first_accept_cycle = -1;
+    span_offset    = -10000;
     window_cycles  = -1;
     thr_dc_until   = 0;
     thr_next       = 0;
@@ -964,16 +1032,19 @@ module occ_tb;
     for (int i = 0; i < CASE_WORDS; i++)
       case_mem[i] = '0;
 
-    // case file
+    // case files, several joined by +
     if (!$value$plusargs("test=%s", test_name))
       test_name = "small";
-    case_path = {"tests/cases/occ_", test_name, "_r11.hex"};
-    $readmemh(case_path, case_mem);
-    if (case_mem[0] !== MAGIC)
-      fatal({"cannot read ", case_path});
-    case_ptr  = 2;
-    occasions = int'(next_case_word());
-    $display("%s: %0d occasions, clock period %0.3f ns", case_path, occasions, period_ns);
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          case_names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
+    open_case();
 
     forever begin
       @(negedge clk);
diff --git a/tb/top_tb.sv b/tb/top_tb.sv
index eaca436..35b8c4e 100644
--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -11,7 +11,7 @@ module top_tb;
   localparam int          CASE_WORDS    = 16384;
   localparam int          MAX_OCCASIONS = 64;
   localparam int          GATE_LIMIT    = 2;
-  localparam logic [31:0] ID_VALUE      = 32'h5052_201A;
+  localparam logic [31:0] ID_VALUE      = 32'h5052_201B;
   localparam logic [31:0] CFG_MASK      = 32'h007F_FF3F;
   localparam logic [31:0] TABLE_MASK    = 32'h0FFF_FFFF;
 
@@ -24,6 +24,10 @@ module top_tb;
   localparam int KIND_NORMAL      = 0;
   localparam int KIND_ABORT_EARLY = 1;
   localparam int KIND_ABORT_LATE  = 2;
+  localparam int KIND_EITHER      = 3;
+
+  localparam int OCCASION_LIMIT   = 35000;
+  localparam int RULE_CYCLES      = 500;
 
   localparam int FAULT_EARLY    = 1;
   localparam int FAULT_MISS     = 2;
@@ -175,6 +179,7 @@ module top_tb;
   // Result bookkeeping
   // --------------------------------------------------------------------------
   string test_name;
+  string test_task;
   string step_name = "start";
   int    errors    = 0;
   bit    checks_on = 1'b0;
@@ -376,6 +381,7 @@ module top_tb;
   int   occ_seen        [MAX_OCCASIONS];
   real  occ_first_time  [MAX_OCCASIONS];
   real  occ_summary_time[MAX_OCCASIONS];
+  real  occ_last_time   [MAX_OCCASIONS];
 
   function automatic int profile_length(input int occ, input int k);
     if (k == occ_fault_profile(occ) && occ_fault(occ) == FAULT_EARLY) begin
@@ -508,7 +514,8 @@ module top_tb;
           k++;
           b = 0;
           if (k > last) begin
-            occ_sent[occ] = 1'b1;
+            occ_sent[occ]      = 1'b1;
+            occ_last_time[occ] = $realtime;
             return;
           end
           length = profile_length(occ, k);
@@ -626,10 +633,15 @@ module top_tb;
     int          occ;
     int          kind;
     logic [5:0]  flags;
+    int          other;
   } expect_t;
 
   expect_t     expect_queue [4][$];
   int          word_index [4];
+  int          main_index [4];
+  int          other_index [4];
+  int          bins_checked = 0;
+  int          values_seen [2] = '{0, 0};
   int          rpt_mode    = RPT_ALWAYS;
   int          rpt_percent = 50;
   int          rpt_phase   = 0;
@@ -650,6 +662,7 @@ module top_tb;
     entry.occ   = occ;
     entry.kind  = kind;
     entry.flags = flags;
+    entry.other = -1;
     occ_done[occ]    = 1'b0;
     occ_aborted[occ] = 1'b0;
     occ_seen[occ]    = 0;
@@ -668,6 +681,105 @@ module top_tb;
     return 1'b1;
   endfunction
 
+  // An occasion whose table entries were rewritten during its detection: the
+  // entries that differ between the two tables may report from either value.
+  task automatic expect_either(input int p, input int occ, input int other);
+    expect_t entry;
+    expect_occasion(p, occ);
+    entry = expect_queue[p].pop_back();
+    entry.kind  = KIND_EITHER;
+    entry.other = other;
+    expect_queue[p].push_back(entry);
+  endtask
+
+  function automatic bit rewritten(input int occ, input int other, input int s);
+    return table_entry(occ_table(occ), s) != table_entry(occ_table(other), s);
+  endfunction
+
+  function automatic int signature_of(input int occ, input int j);
+    return int'(occ_word(occ, j)[40:35]);
+  endfunction
+
+  // Bin of the peak that a word reports, with the d of the entry value that gave it
+  function automatic int peak_bin(input logic [43:0] word, input logic [27:0] value);
+    int steps [5] = '{0, 1, -1, 2, -2};
+    int window;
+    window = (int'(word[40:35]) + steps[word[43:41]] * int'(value[17:12]) + 256) % 64;
+    return 16 * window + int'(word[34:31]);
+  endfunction
+
+  function automatic bit planted(input int occ, input int n);
+    for (int j = 0; j < occ_plants(occ); j++) begin
+      if (int'(occ_plant(occ, j)[41:32]) == n) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic take_either(input logic [1:0] tid, input expect_t entry, input logic [43:0] word);
+    int          s;
+    int          main_count;
+    int          other_count;
+    int          bin;
+    logic [27:0] value;
+    logic [43:0] summary;
+    bit          matched;
+    main_count  = occ_words(entry.occ) - 1;
+    other_count = occ_words(entry.other) - 1;
+    s = (word[43:41] == 3'b111) ? 64 : int'(word[40:35]);
+
+    // words skipped in the first table's list must belong to rewritten entries
+    while (main_index[tid] < main_count && signature_of(entry.occ, main_index[tid]) < s) begin
+      if (!rewritten(entry.occ, entry.other, signature_of(entry.occ, main_index[tid]))) begin
+        fail($sformatf("TID %0d occasion %0d: no word for signature %0d, expected %011h", tid, entry.occ,
+                       signature_of(entry.occ, main_index[tid]), occ_word(entry.occ, main_index[tid])));
+      end
+      main_index[tid]++;
+    end
+    while (other_index[tid] < other_count && signature_of(entry.other, other_index[tid]) < s) begin
+      other_index[tid]++;
+    end
+
+    if (s == 64) begin
+      summary = occ_summary(entry.occ);
+      if (word !== {3'b111, 7'(word_index[tid]), summary[33:0]}) begin
+        fail($sformatf("TID %0d occasion %0d: summary %011h after %0d words, expected floor and flags of %011h", tid,
+                       entry.occ, word, word_index[tid], summary));
+      end
+      return;
+    end
+
+    matched = 1'b0;
+    value   = table_entry(occ_table(entry.occ), s);
+    if (main_index[tid] < main_count && signature_of(entry.occ, main_index[tid]) == s &&
+        word === occ_word(entry.occ, main_index[tid])) begin
+      matched = 1'b1;
+    end else if (rewritten(entry.occ, entry.other, s) && other_index[tid] < other_count &&
+                 signature_of(entry.other, other_index[tid]) == s && word === occ_word(entry.other, other_index[tid])) begin
+      matched = 1'b1;
+      value   = table_entry(occ_table(entry.other), s);
+    end
+    if (!matched) begin
+      fail($sformatf("TID %0d occasion %0d: word %011h for signature %0d matches neither value of its entry", tid,
+                     entry.occ, word, s));
+    end else if (rewritten(entry.occ, entry.other, s)) begin
+      values_seen[value == table_entry(occ_table(entry.occ), s) ? 0 : 1]++;
+      bin = peak_bin(word, value);
+      bins_checked++;
+      if (!planted(entry.occ, bin)) begin
+        fail($sformatf("TID %0d occasion %0d: word %011h gives bin %0d with d %0d, where no preamble lies", tid,
+                       entry.occ, word, bin, value[17:12]));
+      end
+    end
+    if (main_index[tid] < main_count && signature_of(entry.occ, main_index[tid]) == s) begin
+      main_index[tid]++;
+    end
+    if (other_index[tid] < other_count && signature_of(entry.other, other_index[tid]) == s) begin
+      other_index[tid]++;
+    end
+  endtask
+
   task automatic take_report(input logic [1:0] tid, input logic [43:0] word);
     expect_t     entry;
     int          count;
@@ -715,6 +827,9 @@ module top_tb;
                          word, occ_word(entry.occ, position < count ? position : count - 1)));
         end
       end
+      KIND_EITHER: begin
+        take_either(tid, entry, word);
+      end
       default: begin
         wanted = occ_word(entry.occ, position < count ? position : count - 1);
         if (position >= count || word !== wanted) begin
@@ -727,6 +842,8 @@ module top_tb;
     if (finished) begin
       void'(expect_queue[tid].pop_front());
       word_index[tid]             = 0;
+      main_index[tid]             = 0;
+      other_index[tid]            = 0;
       occ_done[entry.occ]         = 1'b1;
       occ_summary_time[entry.occ] = $realtime;
       expected_count[tid]++;
@@ -1136,48 +1253,175 @@ module top_tb;
   endtask
 
   // --------------------------------------------------------------------------
-  // workload: four partitions in lockstep at full rate
+  // workload: four partitions in lockstep at full rate, a round per table
   // --------------------------------------------------------------------------
-  task automatic test_workload();
-    real         worst;
-    int          cycles;
-    load_table(0);
+  // Longest time from a first beat to its summary word over the round's occasions
+  function automatic int round_cycles(input int first);
+    real worst;
+    worst = 0.0;
     for (int p = 0; p < 4; p++) begin
-      configure(p);
-      expect_occasion(p, p);
+      if (occ_summary_time[first + p] - occ_first_time[first + p] > worst) begin
+        worst = occ_summary_time[first + p] - occ_first_time[first + p];
+      end
+    end
+    return int'(worst / clk_period);
+  endfunction
+
+  task automatic run_full_rate(input int first);
+    load_table(occ_table(first));
+    for (int p = 0; p < 4; p++) begin
+      configure(first + p);
+      expect_occasion(p, first + p);
     end
     rpt_mode = RPT_ALWAYS;
     arm(4'hF);
     for (int p = 0; p < 4; p++) begin
-      submit(p, p);
+      submit(p, first + p);
     end
 
     wait_clk(4000);
     reg_check(ADDR_STATUS, 32'h0000_00FF, "STATUS in the accumulate phase");
-    reg_check(addr_cfg(2), occ_cfg(2), "CFG_2 during the occasion");
+    reg_check(addr_cfg(2), occ_cfg(first + 2), "CFG_2 during the occasion");
     for (int p = 0; p < 4; p++) begin
-      wait_sent(p);
+      wait_sent(first + p);
       if (port_waits[p] > 16) begin
         fail($sformatf("port %0d waited %0d cycles during its occasion at full rate", p, port_waits[p]));
       end
     end
     $display("note: ports waited %0d, %0d, %0d, %0d cycles after their first beat", port_waits[0], port_waits[1],
              port_waits[2], port_waits[3]);
+  endtask
 
+  task automatic test_workload();
+    int cycles;
+    int words;
+    cycles = 0;
+    words  = 0;
+    for (int first = 0; first + 3 < case_occasions; first += 4) begin
+      run_full_rate(first);
+      wait_quiet();
+      $display("note: round of occasions %0d to %0d took %0d cycles", first, first + 3, round_cycles(first));
+      if (round_cycles(first) > cycles) begin
+        cycles = round_cycles(first);
+      end
+      for (int p = 0; p < 4; p++) begin
+        words += occ_words(first + p);
+      end
+    end
+    $display("FIGURE occasion_cycles %0d", cycles);
+    if (cycles > OCCASION_LIMIT) begin
+      fail($sformatf("occasion_cycles %0d exceeds %0d", cycles, OCCASION_LIMIT));
+    end
+    if (rpt_words != words) begin
+      fail($sformatf("%0d report words seen, expected %0d", rpt_words, words));
+    end
+    check_registers();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // typeb_full_rate: five windows a signature, APB reading the table throughout
+  // --------------------------------------------------------------------------
+  task automatic test_typeb_full_rate();
+    int cycles;
+    int tail;
+    run_full_rate(0);
+
+    // APB goes first at the table, so reads during detection add to the partitions' wait
+    wait_clk(400);
+    while (!reports_done()) begin
+      for (int s = 0; s < 64 && !reports_done(); s++) begin
+        reg_check(addr_table(s), {4'd0, table_entry(0, s)}, $sformatf("TABLE[%0d] during detection", s));
+      end
+    end
     wait_quiet();
-    worst = 0.0;
     for (int p = 0; p < 4; p++) begin
-      if (occ_summary_time[p] - occ_first_time[p] > worst) begin
-        worst = occ_summary_time[p] - occ_first_time[p];
-      end
+      tail = int'((occ_summary_time[p] - occ_last_time[p]) / clk_period);
+      $display("note: u_occ%0d took %0d cycles, %0d from its last beat to its summary word", p,
+               int'((occ_summary_time[p] - occ_first_time[p]) / clk_period), tail);
     end
-    cycles = int'(worst / clk_period);
+    cycles = round_cycles(0);
     $display("FIGURE occasion_cycles %0d", cycles);
-    if (cycles > 35000) begin
-      fail($sformatf("occasion_cycles %0d exceeds 35000", cycles));
+    if (cycles > OCCASION_LIMIT) begin
+      fail($sformatf("occasion_cycles %0d exceeds %0d", cycles, OCCASION_LIMIT));
+    end
+    check_registers();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // typeb_table_write: table writes before and during detection
+  // --------------------------------------------------------------------------
+  task automatic test_typeb_table_write();
+    real         start;
+    int          cycles;
+    logic [31:0] status;
+
+    // Writes that complete within 500 cycles of a STATUS read that showed every
+    // partition held reach every signature exactly.
+    load_table(0);
+    for (int p = 0; p < 4; p++) begin
+      configure(p);
+      expect_occasion(p, p);
+    end
+    rpt_mode = RPT_RANDOM;
+    rpt_percent = 80;
+    arm(4'hF);
+    for (int p = 0; p < 4; p++) begin
+      submit(p, p);
+    end
+    while (port_accepted[0] < 512 * occ_profiles(0) - 60) begin
+      @(posedge clk);
+    end
+    start = $realtime;
+    reg_read(ADDR_STATUS, status);
+    if (status !== 32'h0000_00FF) begin
+      fail($sformatf("STATUS %08h before the table writes, expected every partition busy and held", status));
+    end
+    for (int s = 0; s < 64; s++) begin
+      if (table_entry(1, s) != table_entry(0, s)) begin
+        reg_write(addr_table(s), {4'd0, table_entry(1, s)});
+      end
+    end
+    cycles = int'(($realtime - start) / clk_period);
+    $display("note: STATUS read and table writes took %0d cycles", cycles);
+    if (cycles > RULE_CYCLES) begin
+      fail($sformatf("bench: the writes took %0d cycles, the rule allows %0d", cycles, RULE_CYCLES));
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (!occ_sent[p]) begin
+        fail("bench: the writes ended before the occasions' last beats");
+      end
+    end
+    wait_quiet();
+
+    // Entries rewritten back and forth while the partitions read them
+    load_table(2);
+    for (int p = 0; p < 4; p++) begin
+      configure(4 + p);
+      expect_either(p, 4 + p, 8 + p);
     end
-    if (rpt_words != occ_words(0) + occ_words(1) + occ_words(2) + occ_words(3)) begin
-      fail($sformatf("%0d report words seen", rpt_words));
+    rpt_mode = RPT_ALWAYS;
+    arm(4'hF);
+
+    // partitions 120 cycles apart, so that they read the rewritten entries at different values
+    for (int p = 0; p < 4; p++) begin
+      submit(p, 4 + p);
+      wait_clk(120);
+    end
+    for (int p = 0; p < 4; p++) begin
+      wait_sent(4 + p);
+    end
+    for (int round = 0; !reports_done(); round++) begin
+      for (int s = 0; s < 64 && !reports_done(); s++) begin
+        if (table_entry(2, s) != table_entry(3, s)) begin
+          reg_write(addr_table(s), {4'd0, table_entry(2 + (round + 1) % 2, s)});
+        end
+      end
+    end
+    wait_quiet();
+    $display("note: %0d peak bins found from the d of the entry value read, %0d words from the old value, %0d from the new",
+             bins_checked, values_seen[0], values_seen[1]);
+    if (bins_checked < 4 * 8 || values_seen[0] == 0 || values_seen[1] == 0) begin
+      fail("bench: the rewrites did not meet the partitions' detection with both values");
     end
     check_registers();
   endtask
@@ -2415,7 +2659,9 @@ module top_tb;
   task automatic forget_core_state();
     for (int p = 0; p < 4; p++) begin
       expect_queue[p].delete();
-      word_index[p] = 0;
+      word_index[p]  = 0;
+      main_index[p]  = 0;
+      other_index[p] = 0;
     end
     reset_register_model();
   endtask
@@ -2923,13 +3169,20 @@ module top_tb;
     if (test_name.len() > 4 && test_name.substr(test_name.len() - 4, test_name.len() - 1) == "_r11") begin
       test_name = test_name.substr(0, test_name.len() - 5);
     end
+    test_task = test_name;
+    if (test_name.len() > 2 && test_name.substr(test_name.len() - 2, test_name.len() - 1) == "_b") begin
+      test_task = test_name.substr(0, test_name.len() - 3);
+    end
     load_cases();
     start     = $realtime;
-    run_limit = (test_name == "workload") ? 60000.0 : (test_name == "overload") ? 400000.0 : 80000.0;
+    run_limit = (test_task == "workload") ? 40000.0 * (case_occasions / 4) + 20000.0 :
+                (test_task == "overload") ? 400000.0 : 80000.0;
     deadline  = start + run_limit;
     start_run();
-    case (test_name)
+    case (test_task)
       "workload":    test_workload();
+      "typeb_full_rate":   test_typeb_full_rate();
+      "typeb_table_write": test_typeb_table_write();
       "contention":  test_contention();
       "abort":       test_abort();
       "framing":     test_framing();
