diff --git a/rtl/occ/occ_detect.sv b/rtl/occ/occ_detect.sv
index 5dd75a2..deeabdd 100644
--- a/rtl/occ/occ_detect.sv
+++ b/rtl/occ/occ_detect.sv
@@ -86,7 +86,8 @@ module occ_detect (
   // Response queue
   // --------------------------------------------------------------------------
   logic [27:0] response_data;
-  logic [27:0] queue_data [2];
+  logic [32:0] response_entry;
+  logic [32:0] queue_data [2];
   logic [1:0]  queue_count;
   logic        push;
 
@@ -104,6 +105,32 @@ module occ_detect (
 
   assign push = response_valid && running && !stop;
 
+  // Taken windows of the arriving entry
+  // Entry fields {reserved, enable, mask, set_type[1:0], d[5:0], scale[11:0]}
+  logic       response_type_a;
+  logic       response_type_b;
+  logic [5:0] response_offset;
+  logic [4:0] response_kept;
+  logic [4:0] response_mask;
+  logic [4:0] response_windows;
+
+  assign response_type_a = (response_data[19:18] == 2'd1);
+  assign response_type_b = (response_data[19:18] == 2'd2);
+  assign response_offset = response_data[17:12];
+
+  // A window that repeats an earlier one in the order w0 to w4 is skipped.
+  // Repeats come only from d = 0, 16, 32 and 48, so the low bits of d decide.
+  assign response_kept[0] = 1'b1;
+  assign response_kept[1] = (response_type_a || response_type_b) && (response_offset != 6'd0);
+  assign response_kept[2] = (response_type_a || response_type_b) && (response_offset[4:0] != 5'd0);
+  assign response_kept[3] = response_type_b && (response_offset[4:0] != 5'd0);
+  assign response_kept[4] = response_type_b && (response_offset[3:0] != 4'd0);
+
+  // The mask acts after skipping and only on type B
+  assign response_mask    = response_type_b ? response_data[24:20] : 5'd0;
+  assign response_windows = response_data[25] ? (response_kept & ~response_mask) : 5'd0;
+  assign response_entry   = {response_windows, response_data};
+
   always_ff @(posedge clk) begin
     if (!rst_n || start || stop) begin
       queue_count <= '0;
@@ -114,58 +141,62 @@ module occ_detect (
 
   always_ff @(posedge detect_clk) begin
     if (push && ((queue_count == 2'd0) || ((queue_count == 2'd1) && consume))) begin
-      queue_data[0] <= response_data;
+      queue_data[0] <= response_entry;
     end else if (consume) begin
       queue_data[0] <= queue_data[1];
     end
     if (push && (((queue_count == 2'd1) && !consume) || (queue_count == 2'd2))) begin
-      queue_data[1] <= response_data;
+      queue_data[1] <= response_entry;
     end
   end
 
   // --------------------------------------------------------------------------
   // Window sequencer
   // --------------------------------------------------------------------------
-  logic        head_enable;
-  logic        head_type_a;
+  logic        head_active;
   logic [5:0]  head_offset;
+  logic [5:0]  head_double;
   logic [2:0]  credits;
   logic [6:0]  loaded;
   logic        current_valid;
-  logic        current_enable;
-  logic [1:0]  current_step;
-  logic        current_plus;
-  logic        current_minus;
+  logic        current_first;
+  logic [4:0]  current_pending;
+  logic [4:0]  current_pick;
+  logic [2:0]  current_code;
   logic        current_last;
-  logic [5:0]  current_signature;
-  logic [5:0]  current_window_plus;
-  logic [5:0]  current_window_minus;
+  logic [5:0]  current_window [5];
   logic [11:0] current_scale;
 
-  // Entry fields {reserved, enable, mask, set_type[1:0], d[5:0], scale[11:0]}
-  assign head_enable = queue_data[0][25];
-  assign head_type_a = (queue_data[0][19:18] == 2'd1);
+  // An entry without a taken window, disabled or masked out, is passed in
+  // one cycle without a read and holds no output buffer credit.
+  assign head_active = (queue_data[0][32:28] != 5'd0);
   assign head_offset = queue_data[0][17:12];
+  assign head_double = {queue_data[0][16:12], 1'b0};
 
-  assign current_last = !current_enable
-                     || ((current_step == 2'd0) && !current_plus)
-                     || ((current_step == 2'd1) && !current_minus)
-                     || (current_step == 2'd2);
+  // Lowest pending window first, which keeps the order w0 to w4
+  assign current_pick = current_pending & ~(current_pending - 5'd1);
+  assign current_code = {current_pick[4], current_pick[3] || current_pick[2], current_pick[3] || current_pick[1]};
+  assign current_last = ((current_pending & ~current_pick) == 5'd0);
 
   assign consume = (!current_valid || current_last) && (queue_count != 2'd0) && running && !stop
-                && (!head_enable || (credits != 3'd0));
+                && (!head_active || (credits != 3'd0));
 
   always_ff @(posedge clk) begin
     if (!rst_n || stop) begin
-      current_valid <= 1'b0;
-      current_step  <= '0;
+      current_valid   <= 1'b0;
+      current_first   <= 1'b0;
+      current_pending <= '0;
     end else if (consume) begin
-      current_valid <= 1'b1;
-      current_step  <= '0;
+      current_valid   <= 1'b1;
+      current_first   <= 1'b1;
+      current_pending <= queue_data[0][32:28];
     end else if (current_valid && current_last) begin
-      current_valid <= 1'b0;
+      current_valid   <= 1'b0;
+      current_first   <= 1'b0;
+      current_pending <= '0;
     end else if (current_valid) begin
-      current_step <= current_step + 2'd1;
+      current_first   <= 1'b0;
+      current_pending <= current_pending & ~current_pick;
     end
   end
 
@@ -177,24 +208,26 @@ module occ_detect (
     end
   end
 
-  // A window equal to one already taken is skipped, so d = 0 takes s alone
-  // and d = 32 takes s and s + 32.
+  // Window numbers wrap modulo 64, and 2d is taken modulo 64 as well
   always_ff @(posedge detect_clk) begin
     if (consume) begin
-      current_enable       <= head_enable;
-      current_plus         <= head_type_a && (head_offset != 6'd0);
-      current_minus        <= head_type_a && (head_offset[4:0] != 5'd0);
-      current_signature    <= loaded[5:0];
-      current_window_plus  <= loaded[5:0] + head_offset;
-      current_window_minus <= loaded[5:0] - head_offset;
-      current_scale        <= queue_data[0][11:0];
+      current_window[0] <= loaded[5:0];
+      current_window[1] <= loaded[5:0] + head_offset;
+      current_window[2] <= loaded[5:0] - head_offset;
+      current_window[3] <= loaded[5:0] + head_double;
+      current_window[4] <= loaded[5:0] - head_double;
+      current_scale     <= queue_data[0][11:0];
     end
   end
 
-  assign read_enable  = current_valid && current_enable && !stop;
-  assign read_address = (current_step == 2'd0) ? current_signature
-                      : (current_step == 2'd1) ? current_window_plus
-                      : current_window_minus;
+  assign read_enable = current_valid && (current_pending != 5'd0) && !stop;
+
+  always_comb begin
+    read_address = '0;
+    for (int code = 0; code < 5; code++) begin
+      read_address = read_address | ({6{current_pick[code]}} & current_window[code]);
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Read tags, aligned with the buffer read data
@@ -202,6 +235,7 @@ module occ_detect (
   logic [3:1]  tag_valid;
   logic        tag_first [1:3];
   logic        tag_last [1:3];
+  logic [2:0]  tag_code [1:3];
   logic [5:0]  tag_signature [1:3];
   logic [11:0] tag_scale;
 
@@ -214,13 +248,15 @@ module occ_detect (
   end
 
   always_ff @(posedge detect_clk) begin
-    tag_first[1]     <= (current_step == 2'd0);
+    tag_first[1]     <= current_first;
     tag_last[1]      <= current_last;
-    tag_signature[1] <= current_signature;
+    tag_code[1]      <= current_code;
+    tag_signature[1] <= current_window[0];
     tag_scale        <= current_scale;
     for (int stage = 2; stage <= 3; stage++) begin
       tag_first[stage]     <= tag_first[stage-1];
       tag_last[stage]      <= tag_last[stage-1];
+      tag_code[stage]      <= tag_code[stage-1];
       tag_signature[stage] <= tag_signature[stage-1];
     end
   end
@@ -271,6 +307,7 @@ module occ_detect (
   logic [30:0] combined;
   logic [23:0] best_value;
   logic [3:0]  best_offset;
+  logic [2:0]  best_code;
 
   always_ff @(posedge clk) begin
     if (!rst_n || stop) begin
@@ -286,6 +323,7 @@ module occ_detect (
     if (tag_first[3] || (peak_data[23:0] > best_value)) begin
       best_value  <= peak_data[23:0];
       best_offset <= peak_data[27:24];
+      best_code   <= tag_code[3];
     end
   end
 
@@ -308,7 +346,7 @@ module occ_detect (
   end
 
   always_ff @(posedge detect_clk) begin
-    word_data <= {3'b000, retire_signature, best_offset, combined};
+    word_data <= {best_code, retire_signature, best_offset, combined};
   end
 
   // --------------------------------------------------------------------------
@@ -320,7 +358,7 @@ module occ_detect (
     if (!rst_n || start) begin
       credits <= 3'd4;
     end else begin
-      credits <= credits - {2'b00, consume && head_enable} + {2'b00, returned} + {2'b00, word_sent};
+      credits <= credits - {2'b00, consume && head_active} + {2'b00, returned} + {2'b00, word_sent};
     end
   end
 
diff --git a/rtl/top/prach_top.sv b/rtl/top/prach_top.sv
index 5c504d8..8cae05f 100644
--- a/rtl/top/prach_top.sv
+++ b/rtl/top/prach_top.sv
@@ -53,7 +53,7 @@ module prach_top (
   output logic [17:0] scan_out
 );
 
-  localparam logic [7:0] REVISION = 8'h0A;
+  localparam logic [7:0] REVISION = 8'h0B;
 
   // The partitions are placed without a parameter override, so this must
   // equal the SORT_DEPTH default of prach_occ.
