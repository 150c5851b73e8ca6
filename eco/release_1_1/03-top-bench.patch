--- a/tb/top_tb.sv
+++ b/tb/top_tb.sv
@@ -190,13 +190,17 @@
   logic [63:0] case_mem [CASE_WORDS];
   int          case_occasions;
   int          case_tables;
+  string       case_name;
 
   task automatic load_cases();
     string path;
     for (int i = 0; i < CASE_WORDS; i++) begin
       case_mem[i] = '0;
     end
-    path = $sformatf("tests/cases/top_%s.hex", test_name);
+    if (case_name == "") begin
+      case_name = test_name;
+    end
+    path = $sformatf("tests/cases/top_%s.hex", case_name);
     $readmemh(path, case_mem);
     if (case_mem[0][63:48] != 16'h5052 || case_mem[0][47:32] != 16'd1) begin
       fail($sformatf("case file %s missing or of another format", path));
@@ -254,6 +258,14 @@
     return case_mem[occ_at(occ) + 1][57:52];
   endfunction
 
+  function automatic logic [1:0] occ_abort_flags(input int occ);
+    return case_mem[occ_at(occ) + 1][59:58];
+  endfunction
+
+  function automatic bit occ_abort_open(input int occ);
+    return case_mem[occ_at(occ) + 1][60];
+  endfunction
+
   function automatic logic [63:0] occ_plant(input int occ, input int j);
     return case_mem[occ_at(occ) + 2 + j];
   endfunction
@@ -561,8 +573,8 @@
   logic [31:0] expected_last  [4];
   int          frame_min      [4];
   int          frame_max      [4];
-  logic [7:0]  expected_irq_status;
-  logic [7:0]  expected_irq_enable;
+  logic [11:0] expected_irq_status;
+  logic [11:0] expected_irq_enable;
 
   task automatic reset_register_model();
     for (int p = 0; p < 4; p++) begin
@@ -658,7 +670,10 @@
     occ_seen[entry.occ]++;
     case (entry.kind)
       KIND_ABORT_EARLY: begin
-        wanted = {3'b111, 7'd0, entry.flags | 6'd1, 28'd0};
+        wanted = {3'b111, 7'd0, entry.flags | {occ_abort_flags(entry.occ), 4'b0001}, 28'd0};
+        if (occ_abort_open(entry.occ) && word[33] === 1'b1) begin
+          wanted[33] = 1'b1;
+        end
         if (word !== wanted) begin
           fail($sformatf("TID %0d occasion %0d (aborted): got %011h, expected %011h", tid, entry.occ, word, wanted));
         end
@@ -700,6 +715,9 @@
       expected_count[tid]++;
       expected_last[tid]          = {18'd0, word[33:28], 1'b0, word[40:34]};
       expected_irq_status[tid]    = 1'b1;
+      if (word[33:32] != 2'b00) begin
+        expected_irq_status[8 + tid] = 1'b1;
+      end
     end
   endtask
 
@@ -908,10 +926,10 @@
       fail($sformatf("APB write %03h = %08h: done %0b pslverr %0b", address, data, done, slverr));
     end
     if (address == ADDR_IRQ_ENABLE) begin
-      expected_irq_enable = data[7:0];
+      expected_irq_enable = data[11:0];
     end
     if (address == ADDR_IRQ_STATUS) begin
-      expected_irq_status = expected_irq_status & ~data[7:0];
+      expected_irq_status = expected_irq_status & ~data[11:0];
     end
   endtask
 
@@ -986,7 +1004,7 @@
     wait_pclk(10);
     wanted = |(expected_irq_status & expected_irq_enable);
     if (irq !== wanted) begin
-      fail($sformatf("irq %0b, expected %0b (status %02h enable %02h)", irq, wanted, expected_irq_status,
+      fail($sformatf("irq %0b, expected %0b (status %03h enable %03h)", irq, wanted, expected_irq_status,
                      expected_irq_enable));
     end
   endtask
@@ -995,8 +1013,8 @@
   task automatic check_registers();
     logic [31:0] data;
     reg_check(ADDR_STATUS, 32'd0, "STATUS when quiet");
-    reg_check(ADDR_IRQ_STATUS, {24'd0, expected_irq_status}, "IRQ_STATUS");
-    reg_check(ADDR_IRQ_ENABLE, {24'd0, expected_irq_enable}, "IRQ_ENABLE");
+    reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, "IRQ_STATUS");
+    reg_check(ADDR_IRQ_ENABLE, {20'd0, expected_irq_enable}, "IRQ_ENABLE");
     for (int p = 0; p < 4; p++) begin
       reg_read(addr_count(p), data);
       if (data[15:0] != 16'(expected_count[p])) begin
@@ -1153,7 +1171,7 @@
     end
     port_release[p] = 1'b1;
     wait_done(p);
-    reg_check(addr_last(dest), 32'h0000_0100, $sformatf("LAST_%0d after an abort", dest));
+    reg_check(addr_last(dest), {18'd0, occ_abort_flags(p), 4'b0001, 8'd0}, $sformatf("LAST_%0d after an abort", dest));
     configure(4 + p);
     occ_gate[4 + p] = 1'b0;
     expect_occasion(dest, 4 + p);
@@ -1326,9 +1344,9 @@
   // regs: every register, shadow configuration, table under load
   // --------------------------------------------------------------------------
   task automatic check_unchanged(input logic [31:0] cfg_values [4], input logic [31:0] table_values [64],
-                                 input logic [7:0] enable);
+                                 input logic [11:0] enable);
     reg_check(ADDR_ID, ID_VALUE, "ID");
-    reg_check(ADDR_IRQ_ENABLE, {24'd0, enable}, "IRQ_ENABLE");
+    reg_check(ADDR_IRQ_ENABLE, {20'd0, enable}, "IRQ_ENABLE");
     reg_check(ADDR_STATUS, 32'd0, "STATUS");
     reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
     for (int p = 0; p < 4; p++) begin
@@ -1377,11 +1395,11 @@
 
     // read and write
     reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_check(ADDR_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE all ones");
+    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE all ones");
     reg_write(ADDR_IRQ_ENABLE, 32'h0000_005A);
     reg_check(ADDR_IRQ_ENABLE, 32'h0000_005A, "IRQ_ENABLE 5A");
-    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFA5);
-    reg_check(ADDR_IRQ_ENABLE, 32'h0000_00A5, "IRQ_ENABLE A5");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_F6A5);
+    reg_check(ADDR_IRQ_ENABLE, 32'h0000_06A5, "IRQ_ENABLE 6A5");
     for (int p = 0; p < 4; p++) begin
       reg_write(addr_cfg(p), 32'hFFFF_FFFF);
       reg_check(addr_cfg(p), CFG_MASK, $sformatf("CFG_%0d all ones", p));
@@ -1462,7 +1480,7 @@
         fail($sformatf("read of unmapped %03h: %08h pslverr %0b", unmapped[j], rdata, slverr));
       end
     end
-    check_unchanged(cfg_values, table_values, 8'hC3);
+    check_unchanged(cfg_values, table_values, 12'h0C3);
     reg_write(ADDR_IRQ_ENABLE, 32'd0);
 
     // interrupt sources: four summaries and four stray profiles
@@ -1482,23 +1500,23 @@
     end
     wait_quiet();
     check_registers();
-    if (expected_irq_status != 8'hFF) begin
+    if (expected_irq_status[7:0] != 8'hFF || expected_irq_status[11:8] == 4'h0) begin
       fail("bench: not every interrupt source was raised");
     end
 
     // each enable bit against its own status bit, each status bit cleared alone
     reg_write(ADDR_IRQ_STATUS, 32'd0);
-    reg_check(ADDR_IRQ_STATUS, 32'h0000_00FF, "IRQ_STATUS after writing 0");
-    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+    reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, "IRQ_STATUS after writing 0");
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
       reg_write(ADDR_IRQ_ENABLE, 32'(1 << bit_index));
       check_irq();
-      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FF00 | 32'(1 << bit_index));
-      reg_check(ADDR_IRQ_STATUS, {24'd0, expected_irq_status}, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
+      reg_write(ADDR_IRQ_STATUS, 32'hFFFF_F000 | 32'(1 << bit_index));
+      reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
       check_irq();
-      reg_write(ADDR_IRQ_ENABLE, {24'd0, ~expected_irq_status});
+      reg_write(ADDR_IRQ_ENABLE, {20'd0, ~expected_irq_status});
       check_irq();
     end
-    reg_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0FFF);
     check_irq();
 
     // configuration is copied at arm only
@@ -1549,6 +1567,334 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // overload: saturation flags, overload bits and their races
+  // --------------------------------------------------------------------------
+  localparam int OVERLOAD_PAIR   = 4;
+  localparam int OVERLOAD_SWEEP  = 6;
+  localparam int OVERLOAD_CLEAN  = 7;
+  localparam int SWEEP_SLOTS     = 12;
+
+  real         sweep_anchor;
+  int          sweep_cycles [6];
+  logic [31:0] sweep_rdata;
+
+  // Arms partition 2 for the clipped occasion and starts its beats d cycles
+  // after the arm, while the request runs at pclk edge slot of the arm. A read
+  // leaves its data in sweep_rdata. With shadow set CFG_2 takes the clean
+  // occasion's configuration after the arm.
+  task automatic sweep_occasion(input int d, input int slot, input bit write, input logic [11:0] address,
+                                input logic [31:0] data, input bit shadow, output int cycles);
+    logic [31:0] rdata;
+    bit          slverr;
+    bit          done;
+    int          access;
+    expect_occasion(2, OVERLOAD_SWEEP);
+    arm(4'b0100);
+    if (shadow) begin
+      reg_write(addr_cfg(2), occ_cfg(OVERLOAD_CLEAN));
+    end
+    sweep_anchor = last_pclk_rise;
+    fork
+      begin
+        repeat (d + 3) @(posedge clk);
+        submit(2, OVERLOAD_SWEEP);
+      end
+      begin
+        while ($realtime < sweep_anchor + slot * pclk_period) begin
+          @(posedge pclk);
+        end
+        apb_transfer(write, address, data, rdata, slverr, done, access);
+        if (!done || slverr) begin
+          fail($sformatf("APB %s %03h in the sweep: done %0b pslverr %0b", write ? "write" : "read", address, done,
+                         slverr));
+        end
+        sweep_rdata = rdata;
+      end
+    join
+    wait_done(OVERLOAD_SWEEP);
+    cycles = int'((occ_summary_time[OVERLOAD_SWEEP] - sweep_anchor) / clk_period);
+    if (sweep_cycles[0] > 0 && cycles != sweep_cycles[0] + d) begin
+      fail($sformatf("bench: summary word %0d cycles after the arm with its beats %0d cycles late, expected %0d",
+                     cycles, d, sweep_cycles[0] + d));
+    end
+    wait_clk(60);
+  endtask
+
+  // One step of the clear against a read: the same occasion from the same state
+  // with its beats d cycles late, once with a read and once with a clear of the
+  // done and overload bits of partition 2 set up in pclk slot.
+  task automatic clear_against_read(input int d, input int slot, output logic [11:0] read_status,
+                                    output logic [11:0] clear_status);
+    logic [31:0] data;
+    int          cycles;
+
+    // read
+    sweep_occasion(d, slot, 1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, cycles);
+    read_status = sweep_rdata[11:0];
+    reg_check(ADDR_IRQ_STATUS, 32'h0000_0404, "IRQ_STATUS after the occasion with a read");
+    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
+
+    // clear
+    sweep_occasion(d, slot, 1'b1, ADDR_IRQ_STATUS, 32'h0000_0404, 1'b0, cycles);
+    reg_read(ADDR_IRQ_STATUS, data);
+    clear_status = data[11:0];
+    expected_irq_status[2]  = data[2];
+    expected_irq_status[10] = data[10];
+    check_irq();
+    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
+  endtask
+
+  // Start of the slot sweep for a delay: slots from there on move the write 5 cycles each.
+  function automatic int first_slot(input int d, input int boundary [6], input int margin);
+    if (d == 0) begin
+      return (sweep_cycles[0] - margin) / 5;
+    end
+    return boundary[d - 1] - 1;
+  endfunction
+
+  task automatic test_overload();
+    logic [31:0] data;
+    int          boundary [6];
+    int          cycles;
+    int          slot;
+    int          order [2];
+    bit          kept;
+    bit          taken;
+    int          edge_slot;
+    int          event_offset;
+    logic [11:0] read_status;
+    logic [11:0] clear_status;
+    bit          seen_zero;
+    bit          seen_one;
+
+    // identity and the new register bits
+    reg_check(ADDR_ID, ID_VALUE, "ID of release 1.1");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE all ones");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FA00);
+    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0A00, "IRQ_ENABLE A00");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0500);
+    reg_check(ADDR_IRQ_ENABLE, 32'h0000_0500, "IRQ_ENABLE 500");
+    reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    reg_check(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset and a write of ones");
+
+    // power only, energy only, neither, both
+    step_name = "flag cases";
+    load_table(0);
+    rpt_mode    = RPT_RANDOM;
+    rpt_percent = 60;
+    for (int p = 0; p < 4; p++) begin
+      configure(p);
+      expect_occasion(p, p);
+    end
+    arm(4'hF);
+    for (int p = 0; p < 4; p++) begin
+      port_gap[p] = 3 * p;
+      submit(p, p);
+    end
+    wait_quiet();
+    check_registers();
+    reg_check(ADDR_IRQ_STATUS, 32'h0000_0B0F, "IRQ_STATUS after the four flag cases");
+    for (int p = 0; p < 4; p++) begin
+      reg_read(addr_last(p), data);
+      if (data[13:8] !== occ_summary(p)[33:28]) begin
+        fail($sformatf("LAST_%0d flags %02h, expected %02h", p, data[13:8], occ_summary(p)[33:28]));
+      end
+    end
+
+    // each overload bit against irq, then cleared alone
+    for (int bit_index = 8; bit_index < 12; bit_index++) begin
+      reg_write(ADDR_IRQ_ENABLE, 32'(1 << bit_index));
+      check_irq();
+    end
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0F00);
+    check_irq();
+    for (int bit_index = 8; bit_index < 12; bit_index++) begin
+      reg_write(ADDR_IRQ_STATUS, 32'(1 << bit_index));
+      reg_check(ADDR_IRQ_STATUS, {20'd0, expected_irq_status}, $sformatf("IRQ_STATUS after clearing bit %0d", bit_index));
+      check_irq();
+    end
+    reg_check(ADDR_IRQ_STATUS, 32'h0000_000F, "IRQ_STATUS with the overload bits cleared");
+    reg_write(ADDR_IRQ_STATUS, 32'h0000_000F);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0C00);
+
+    // two equal occasions in step on partitions 2 and 3
+    step_name = "two partitions";
+    rpt_mode = RPT_ALWAYS;
+    for (int p = 0; p < 4; p++) begin
+      port_gap[p] = 0;
+    end
+    configure(OVERLOAD_PAIR);
+    configure(OVERLOAD_PAIR + 1);
+    expect_occasion(2, OVERLOAD_PAIR);
+    expect_occasion(3, OVERLOAD_PAIR + 1);
+    arm(4'b1100);
+    submit(2, OVERLOAD_PAIR);
+    submit(3, OVERLOAD_PAIR + 1);
+    wait_quiet();
+    cycles = int'((occ_summary_time[OVERLOAD_PAIR + 1] - occ_summary_time[OVERLOAD_PAIR]) / clk_period);
+    $display("note: summary word of partition 3 left %0d cycles after that of partition 2", cycles);
+    if (cycles != 1 && cycles != -1) begin
+      fail($sformatf("bench: the summary words of partitions 2 and 3 left %0d cycles apart, not in step", cycles));
+    end
+    reg_check(ADDR_IRQ_STATUS, 32'h0000_0C0C, "IRQ_STATUS after two overloads in step");
+    check_registers();
+    reg_write(ADDR_IRQ_STATUS, 32'h0000_0C0C);
+
+    // Set and clear of bit 10 in one cycle. The beats start d cycles after the
+    // arm while the clear keeps to the 5-cycle pclk grid, so over d = 0 to 5
+    // the boundary moves by one slot exactly once, and one of the six delays
+    // puts the clear in the event's own cycle.
+    step_name = "overload set and cleared together";
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0400);
+    configure(OVERLOAD_SWEEP);
+    sweep_cycles[0] = 0;
+    sweep_occasion(0, 0, 1'b1, ADDR_IRQ_STATUS, 32'h0000_0000, 1'b0, cycles);
+    sweep_cycles[0] = cycles;
+    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
+    $display("note: summary word %0d cycles after the arm", sweep_cycles[0]);
+    for (int d = 0; d < 6; d++) begin
+      boundary[d] = -1;
+      for (slot = first_slot(d, boundary, 45); slot < first_slot(d, boundary, 45) + SWEEP_SLOTS; slot++) begin
+        sweep_occasion(d, slot, 1'b1, ADDR_IRQ_STATUS, 32'h0000_0400, 1'b0, cycles);
+        reg_read(ADDR_IRQ_STATUS, data);
+        kept = data[10];
+        if (data[2] !== 1'b1 || data[11] !== 1'b0 || data[9:8] !== 2'b00) begin
+          fail($sformatf("IRQ_STATUS %08h after the sweep occasion, expected done 2 set", data));
+        end
+        if (slot == first_slot(d, boundary, 45) && !kept) begin
+          fail($sformatf("bench: the first clear of delay %0d came after the event", d));
+        end
+        expected_irq_status[10] = kept;
+        check_irq();
+        reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
+        if (!kept) begin
+          boundary[d] = slot;
+          break;
+        end
+      end
+      $display("note: beats %0d cycles late, first clear after the overload event in pclk slot %0d", d, boundary[d]);
+      if (boundary[d] < 0 || (d > 0 && boundary[d] != boundary[d - 1] && boundary[d] != boundary[d - 1] + 1)) begin
+        fail($sformatf("clears against the overload event of delay %0d do not follow one order (slot %0d)", d,
+                       boundary[d]));
+      end
+    end
+    if (boundary[5] != boundary[0] + 1) begin
+      fail($sformatf("bench: slots %0d to %0d, the sweep did not cross the 5-cycle grid", boundary[0], boundary[5]));
+    end
+
+    // Clear against a read of the same timing, one clk cycle a step. A read in
+    // the event's own cycle still returns 0, so the clear must leave the bits
+    // set exactly where its read returned 0; a clear that won over the event
+    // would differ in that cycle alone. Step offset sets the transfer up in
+    // pclk slot (offset + 4) / 5 with the beats 5 * slot - offset cycles late.
+    step_name = "overload clear against a read";
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0404);
+    configure(OVERLOAD_SWEEP);
+    sweep_cycles[0] = 0;
+    sweep_occasion(0, 0, 1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, cycles);
+    sweep_cycles[0] = cycles;
+    reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
+
+    // first slot whose read sees the event
+    edge_slot = -1;
+    for (slot = first_slot(0, boundary, 45); slot < first_slot(0, boundary, 45) + SWEEP_SLOTS; slot++) begin
+      sweep_occasion(0, slot, 1'b0, ADDR_IRQ_STATUS, 32'd0, 1'b0, cycles);
+      reg_write(ADDR_IRQ_STATUS, 32'h0000_0404);
+      if (sweep_rdata[10] === 1'b1) begin
+        edge_slot = slot;
+        break;
+      end
+    end
+    if (edge_slot <= first_slot(0, boundary, 45)) begin
+      fail($sformatf("bench: reads from pclk slot %0d on do not cross the overload event (slot %0d)",
+                     first_slot(0, boundary, 45), edge_slot));
+    end
+
+    // The event's own cycle lies 1 to 5 steps before 5 * edge_slot, so the
+    // window holds at least two steps before it and three after.
+    seen_zero    = 1'b0;
+    seen_one     = 1'b0;
+    event_offset = -1;
+    for (int offset = 5 * edge_slot - 7; edge_slot > 0 && offset <= 5 * edge_slot + 2; offset++) begin
+      slot = (offset + 4) / 5;
+      clear_against_read(5 * slot - offset, slot, read_status, clear_status);
+      $display("note: step %0d (pclk slot %0d, beats %0d cycles late): read %03h, after the clear %03h", offset,
+               slot, 5 * slot - offset, read_status, clear_status);
+      if (read_status != 12'h000 && read_status != 12'h404) begin
+        fail($sformatf("step %0d: read of IRQ_STATUS %03h during the occasion, expected 000 or 404", offset,
+                       read_status));
+      end
+      if (clear_status != 12'h000 && clear_status != 12'h404) begin
+        fail($sformatf("step %0d: IRQ_STATUS %03h after the clear, expected 000 or 404", offset, clear_status));
+      end
+      if ((read_status[10] === 1'b0) != (clear_status[10] === 1'b1)) begin
+        fail($sformatf("step %0d: a read of the same timing returned overload %0b, the clear left it %0b", offset,
+                       read_status[10], clear_status[10]));
+      end
+      if (read_status[10] === 1'b0) begin
+        if (seen_one) begin
+          fail($sformatf("step %0d: read overload 0 after a read of 1 at an earlier step", offset));
+        end
+        seen_zero    = 1'b1;
+        event_offset = offset;
+      end else begin
+        seen_one = 1'b1;
+      end
+    end
+    if (!seen_zero || !seen_one) begin
+      fail($sformatf("bench: the steps did not cover both sides of the overload event (read 0 %0b, read 1 %0b)",
+                     seen_zero, seen_one));
+    end
+    $display("note: overload event in the cycle of step %0d, the last whose read returned 0", event_offset);
+
+    // Arm of partition 2 around the acceptance of its summary word. An arm that
+    // is taken must clear the flags for the clean occasion that follows.
+    step_name = "arm as the summary word is accepted";
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0000);
+    configure(OVERLOAD_SWEEP);
+    sweep_cycles[0] = 0;
+    sweep_occasion(0, 0, 1'b1, ADDR_CONTROL, 32'h0000_0000, 1'b1, cycles);
+    sweep_cycles[0] = cycles;
+    for (int d = 0; d < 6; d++) begin
+      boundary[d] = -1;
+      for (slot = first_slot(d, boundary, 50); slot < first_slot(d, boundary, 50) + SWEEP_SLOTS; slot++) begin
+        configure(OVERLOAD_SWEEP);
+        sweep_occasion(d, slot, 1'b1, ADDR_CONTROL, 32'h0000_0004, 1'b1, cycles);
+        reg_read(ADDR_STATUS, data);
+        taken = data[2];
+        if (!taken) begin
+          arm(4'b0100);
+        end
+        expect_occasion(2, OVERLOAD_CLEAN);
+        submit(2, OVERLOAD_CLEAN);
+        wait_done(OVERLOAD_CLEAN);
+        reg_check(addr_last(2), {18'd0, occ_summary(OVERLOAD_CLEAN)[33:28], 1'b0, occ_summary(OVERLOAD_CLEAN)[40:34]},
+                  "LAST_2 after the clean occasion");
+        if (slot == first_slot(d, boundary, 50) && taken) begin
+          fail($sformatf("bench: the first arm of delay %0d was taken", d));
+        end
+        if (taken) begin
+          boundary[d] = slot;
+          break;
+        end
+      end
+      $display("note: beats %0d cycles late, first arm taken in pclk slot %0d", d, boundary[d]);
+      if (boundary[d] < 0 || (d > 0 && boundary[d] != boundary[d - 1] && boundary[d] != boundary[d - 1] + 1)) begin
+        fail($sformatf("arms around the summary word of delay %0d do not follow one order (slot %0d)", d,
+                       boundary[d]));
+      end
+    end
+    if (boundary[5] != boundary[0] + 1) begin
+      fail($sformatf("bench: slots %0d to %0d, the arms did not cross the 5-cycle grid", boundary[0], boundary[5]));
+    end
+    wait_quiet();
+    reg_write(ADDR_IRQ_ENABLE, 32'h0000_0FFF);
+    check_registers();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Reset helpers
   // --------------------------------------------------------------------------
   // Forget whatever the core held: queued reports, port traffic, register state.
@@ -1598,12 +1944,12 @@
   endtask
 
   // First transfer right after a reset ends: pslverr with no effect, or a normal write.
-  task automatic first_write_after_reset(input logic [7:0] value, input logic [7:0] previous, input bit core_only);
+  task automatic first_write_after_reset(input logic [11:0] value, input logic [11:0] previous, input bit core_only);
     logic [31:0] rdata;
     bit          slverr;
     bit          done;
     int          cycles;
-    apb_transfer(1'b1, ADDR_IRQ_ENABLE, {24'd0, value}, rdata, slverr, done, cycles, 1'b1);
+    apb_transfer(1'b1, ADDR_IRQ_ENABLE, {20'd0, value}, rdata, slverr, done, cycles, 1'b1);
     if (!done) begin
       fail("first transfer after a reset did not complete");
     end
@@ -1611,7 +1957,7 @@
       fail("pslverr on the first transfer after presetn alone");
     end
     expected_irq_enable = slverr ? previous : value;
-    reg_check(ADDR_IRQ_ENABLE, {24'd0, expected_irq_enable}, "IRQ_ENABLE after the first write");
+    reg_check(ADDR_IRQ_ENABLE, {20'd0, expected_irq_enable}, "IRQ_ENABLE after the first write");
   endtask
 
   // The APB side runs again from the third or fourth pclk edge after presetn
@@ -1620,8 +1966,8 @@
   task automatic pulse_apb_with_irq(input real length);
     int looks;
     int edges;
-    if (irq !== 1'b1 || (expected_irq_status & expected_irq_enable) == 8'd0) begin
-      fail($sformatf("bench: no interrupt pending before presetn (irq %0b, status %02h enable %02h)", irq,
+    if (irq !== 1'b1 || (expected_irq_status & expected_irq_enable) == 12'd0) begin
+      fail($sformatf("bench: no interrupt pending before presetn (irq %0b, status %03h enable %03h)", irq,
                      expected_irq_status, expected_irq_enable));
     end
     looks = irq_reset_looks;
@@ -1636,7 +1982,7 @@
       edges++;
     end
     if (irq !== 1'b1) begin
-      fail($sformatf("irq %0b %0d pclk edges after presetn rose, with status %02h enable %02h", irq, edges,
+      fail($sformatf("irq %0b %0d pclk edges after presetn rose, with status %03h enable %03h", irq, edges,
                      expected_irq_status, expected_irq_enable));
     end else begin
       $display("note: irq back %0d pclk edges after presetn rose", edges);
@@ -1943,6 +2289,7 @@
       "framing":    test_framing();
       "fifo":       test_fifo();
       "regs":       test_regs();
+      "overload":   test_overload();
       "reset_core": test_reset_core();
       "reset_apb":  test_reset_apb();
       "reset_both": test_reset_both();
