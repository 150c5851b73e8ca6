diff -ruN base/rtl/occ/occ_accum.sv work/rtl/occ/occ_accum.sv
--- a/rtl/occ/occ_accum.sv
+++ b/rtl/occ/occ_accum.sv
@@ -9,11 +9,13 @@
   input  logic [8:0]  beat_index,
   input  logic        beat_first,
   input  logic [47:0] power,
+  input  logic        power_clip,
   input  logic        pass_start,
   input  logic        pass_stop,
   output logic        pass_valid,
   output logic [63:0] pass_data,
-  output logic        busy
+  output logic        busy,
+  output logic        clipped
 );
 
   // --------------------------------------------------------------------------
@@ -192,6 +194,10 @@
   assign power_even = power[23:0]  & {24{add_power}};
   assign power_odd  = power[47:24] & {24{add_power}};
 
+  // A counted beat whose power the input stage clipped. The qualifier is the
+  // reset pipeline tag that add_power copies, so it is defined from reset.
+  assign clipped = stage_valid[3] && !stage_pass[3] && power_clip;
+
   always_ff @(posedge pipe_clk) begin
     write_data[31:0]  <= operand[31:0]  + {8'h00, power_even};
     write_data[63:32] <= operand[63:32] + {8'h00, power_odd};
diff -ruN base/rtl/occ/occ_ctrl.sv work/rtl/occ/occ_ctrl.sv
--- a/rtl/occ/occ_ctrl.sv
+++ b/rtl/occ/occ_ctrl.sv
@@ -36,6 +36,8 @@
   input  logic                 detect_done,
   input  logic                 detect_idle,
   input  logic [27:0]          noise_floor,
+  input  logic                 power_clipped,
+  input  logic                 energy_clipped,
   output logic                 report_start,
   output logic                 summary_request,
   output logic [5:0]           summary_flags,
@@ -258,12 +260,30 @@
   end
 
   // --------------------------------------------------------------------------
+  // Saturation flags
+  // --------------------------------------------------------------------------
+  // Cleared by a taken arm and kept through the occasion. Nothing clips
+  // between occasions, so the clear and a clip never meet.
+  logic power_saturated;
+  logic energy_saturated;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || armed) begin
+      power_saturated  <= 1'b0;
+      energy_saturated <= 1'b0;
+    end else begin
+      power_saturated  <= power_saturated || power_clipped;
+      energy_saturated <= energy_saturated || energy_clipped;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Unit controls and summary
   // --------------------------------------------------------------------------
   assign sort_clear      = armed;
   assign report_start    = armed;
   assign summary_request = (phase == SUMMARY);
-  assign summary_flags   = {2'b00, error_flags, aborted};
+  assign summary_flags   = {energy_saturated, power_saturated, error_flags, aborted};
   assign summary_floor   = noise_known ? noise_floor : 28'd0;
 
 endmodule
diff -ruN base/rtl/occ/occ_input.sv work/rtl/occ/occ_input.sv
--- a/rtl/occ/occ_input.sv
+++ b/rtl/occ/occ_input.sv
@@ -9,7 +9,8 @@
   input  logic        in_tready,
   input  logic [63:0] in_tdata,
   input  logic [3:0]  input_shift,
-  output logic [47:0] power
+  output logic [47:0] power,
+  output logic        power_clip
 );
 
   // --------------------------------------------------------------------------
@@ -82,6 +83,8 @@
   // --------------------------------------------------------------------------
   // Bin power per lane
   // --------------------------------------------------------------------------
+  logic [1:0] lane_clip;
+
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
     logic [17:0][31:0] rows;
     logic [1:0][31:0]  partial;
@@ -109,11 +112,17 @@
       magnitude <= partial_held[0] + partial_held[1];
     end
 
-    assign shifted = magnitude >> input_shift;
+    assign shifted         = magnitude >> input_shift;
+    assign lane_clip[lane] = |shifted[31:24];
 
     always_ff @(posedge input_clk) begin
-      power[24*lane +: 24] <= (|shifted[31:24]) ? 24'hFFFFFF : shifted[23:0];
+      power[24*lane +: 24] <= lane_clip[lane] ? 24'hFFFFFF : shifted[23:0];
     end
   end
 
+  // Either bin of the beat was clipped, registered with the power
+  always_ff @(posedge input_clk) begin
+    power_clip <= |lane_clip;
+  end
+
 endmodule
diff -ruN base/rtl/occ/occ_window.sv work/rtl/occ/occ_window.sv
--- a/rtl/occ/occ_window.sv
+++ b/rtl/occ/occ_window.sv
@@ -15,6 +15,7 @@
   input  logic [3:0]  window_shift,
   input  logic [2:0]  peak_shift,
   output logic        noise_valid,
+  output logic        clipped,
   output logic [27:0] noise_value,
   output logic        done,
   input  logic        read_enable,
@@ -163,6 +164,8 @@
   logic [23:0] peak_scaled;
   logic [27:0] energy_read;
   logic [27:0] peak_read;
+  logic        energy_clip;
+  logic        noise_clipped;
 
   assign energy_shifted = energy_sum >> window_shift;
   assign peak_scaled    = 24'(peak_value >> peak_shift);
@@ -180,6 +183,7 @@
   always_ff @(posedge window_clk) begin
     buffer_address <= window_end_2 ? signature_2 : read_address;
     energy_write   <= saturate({1'b0, energy_shifted});
+    energy_clip    <= |energy_shifted[35:28];
     peak_write     <= {peak_offset, peak_scaled};
   end
 
@@ -226,9 +230,10 @@
       end
     end
 
-    assign noise_valid = noise_pending;
-    assign noise_value = energy_write;
-    assign done        = last_3;
+    assign noise_valid   = noise_pending;
+    assign noise_value   = energy_write;
+    assign noise_clipped = 1'b0;
+    assign done          = last_3;
   end else begin : g_scaled
     localparam int PRODUCT_BITS = 49;
     localparam int WORD_BITS    = $clog2(NOISE_WORDS);
@@ -348,6 +353,24 @@
     assign noise_valid = noise_pending;
     assign noise_value = noise_result;
     assign done        = last_5;
+
+    // A noise window of two whole signature windows clips only with one of
+    // them, which the energy write already reports.
+    if (NOISE_BINS == 32) begin : g_whole
+      assign noise_clipped = 1'b0;
+    end else begin : g_part
+      logic noise_clip;
+
+      always_ff @(posedge window_clk) begin
+        noise_clip <= |normalized_shifted[36:28];
+      end
+
+      assign noise_clipped = noise_pending && noise_clip;
+    end
   end
 
+  // A written window energy or an inserted noise value that was clipped.
+  // With 16-bin noise windows the inserted values are the written energies.
+  assign clipped = (buffer_write && energy_clip) || noise_clipped;
+
 endmodule
diff -ruN base/rtl/occ/prach_occ.sv work/rtl/occ/prach_occ.sv
--- a/rtl/occ/prach_occ.sv
+++ b/rtl/occ/prach_occ.sv
@@ -69,6 +69,9 @@
   logic [8:0]           beat_index;
   logic                 beat_first;
   logic [47:0]          power;
+  logic                 power_clip;
+  logic                 power_clipped;
+  logic                 energy_clipped;
   logic                 accum_busy;
   logic                 pass_start;
   logic                 pass_valid;
@@ -134,6 +137,8 @@
     .detect_done      (detect_done),
     .detect_idle      (detect_idle),
     .noise_floor      (noise_floor),
+    .power_clipped    (power_clipped),
+    .energy_clipped   (energy_clipped),
     .report_start     (report_start),
     .summary_request  (summary_request),
     .summary_flags    (summary_flags),
@@ -156,7 +161,8 @@
     .in_tready   (in_tready),
     .in_tdata    (in_tdata),
     .input_shift (input_shift),
-    .power       (power)
+    .power       (power),
+    .power_clip  (power_clip)
   );
 
   occ_accum u_accum (
@@ -167,11 +173,13 @@
     .beat_index (beat_index),
     .beat_first (beat_first),
     .power      (power),
+    .power_clip (power_clip),
     .pass_start (pass_start),
     .pass_stop  (stop),
     .pass_valid (pass_valid),
     .pass_data  (pass_data),
-    .busy       (accum_busy)
+    .busy       (accum_busy),
+    .clipped    (power_clipped)
   );
 
   // --------------------------------------------------------------------------
@@ -192,6 +200,7 @@
     .peak_shift   (peak_shift),
     .noise_valid  (noise_valid),
     .noise_value  (noise_value),
+    .clipped      (energy_clipped),
     .done         (window_done),
     .read_enable  (read_enable),
     .read_address (read_address),
diff -ruN base/rtl/top/top_regs.sv work/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -46,6 +46,8 @@
 
   localparam logic [15:0] ID_CODE = 16'h5052;
   localparam logic [7:0]  DEPTH   = 8'(SORT_DEPTH);
+  // Release 1.1 reads 0x1A and 0x1B in the revision field
+  localparam logic [7:0]  RELEASE = REVISION + 8'h10;
 
   localparam logic [4:0] WORD_ID         = 5'd0;
   localparam logic [4:0] WORD_CONTROL    = 5'd1;
@@ -68,9 +70,9 @@
 
   logic [3:0]  arm_pending;
   logic [3:0]  busy;
-  logic [7:0]  irq_status;
-  logic [7:0]  irq_enable;
-  logic [7:0]  irq_events;
+  logic [11:0] irq_status;
+  logic [11:0] irq_enable;
+  logic [11:0] irq_events;
   logic [11:0] error_step;
   logic [63:0] occasions;
   logic [63:0] errors;
@@ -127,10 +129,10 @@
     read_value = '0;
     if (register_space) begin
       case (word)
-        WORD_ID:         read_value = {ID_CODE, DEPTH, REVISION};
+        WORD_ID:         read_value = {ID_CODE, DEPTH, RELEASE};
         WORD_STATUS:     read_value = {24'd0, held, busy};
-        WORD_IRQ_STATUS: read_value = {24'd0, irq_status};
-        WORD_IRQ_ENABLE: read_value = {24'd0, irq_enable};
+        WORD_IRQ_STATUS: read_value = {20'd0, irq_status};
+        WORD_IRQ_ENABLE: read_value = {20'd0, irq_enable};
         default:         read_value = '0;
       endcase
     end
@@ -231,6 +233,8 @@
     for (int p = 0; p < 4; p++) begin
       irq_events[p]   = summary_done[p];
       irq_events[4+p] = (error_step[3*p +: 3] != 3'd0);
+      // Overload: the summary word written now has a saturation flag set
+      irq_events[8+p] = summary_done[p] && (summary_flags[4] || summary_flags[5]);
     end
   end
 
@@ -242,12 +246,12 @@
       irq_level  <= 1'b0;
     end else begin
       if (write_strobe && (word == WORD_IRQ_STATUS)) begin
-        irq_status <= (irq_status & ~access_wdata[7:0]) | irq_events;
+        irq_status <= (irq_status & ~access_wdata[11:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
       if (write_strobe && (word == WORD_IRQ_ENABLE)) begin
-        irq_enable <= access_wdata[7:0];
+        irq_enable <= access_wdata[11:0];
       end
       irq_level <= |(irq_status & irq_enable);
     end
