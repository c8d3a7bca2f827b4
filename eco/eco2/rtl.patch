--- a/rtl/ppu_formatter.sv
+++ b/rtl/ppu_formatter.sv
@@ -53,6 +53,8 @@
   logic                    restart;
   logic [7:0]              malformed_count;
   logic [7:0]              discard_count;
+  logic [3:0]              event_count;
+  logic                    count_clk;
 
   // Store the event without its constant and count fields
   assign event_word = {result_set, result_baseline, result_energy_sat, result_coef_sat, result_energy, result_coef, result_timestamp, result_pixel};
@@ -92,7 +94,7 @@
       2'd0: beat_data = {head[56:9], 7'd0, head[8:0]};
       2'd1: beat_data = head[120:57];
       2'd2: beat_data = head[184:121];
-      default: beat_data = {discard_count, malformed_count, head[226:211], 4'd0, head[228:227], head[210:185]};
+      default: beat_data = {discard_count, malformed_count, head[226:211], event_count, head[228:227], head[210:185]};
     endcase
   end
 
@@ -173,6 +175,30 @@
     end
   end
 
+  // Count the events sent, modulo 16
+  // The count is read where beat 3 loads into the output register, as the
+  // drop counts are, and steps on the registered pop one cycle later, so
+  // that m_axis_tready reaches no count logic. Pops are at least four cycles
+  // apart. The count's clock runs only in the cycle after a pop, and in
+  // reset, which clears it.
+  ppu_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (restart),
+    .test_enable (scan_en),
+    .rst_n       (core_rst_n),
+    .gated_clk   (count_clk));
+
+  always_ff @(posedge count_clk) begin
+    if (!core_rst_n)
+      event_count <= '0;
+    else
+      event_count <= event_count + 1'b1;
+  end
+
+  // Check that the count's clock gives an edge only after a pop or in reset
+  count_clock_idle: assert property (
+    @(posedge count_clk) core_rst_n && !scan_en |-> restart);
+
   // Saturate the malformed count, which can take two drops in one cycle
   assign malformed_sum = {1'b0, malformed_count} + {7'd0, malformed_q[1]};
 
