--- a/rtl/ppu.sv
+++ b/rtl/ppu.sv
@@ -121,6 +121,7 @@
   logic                   result_coef_sat;
   logic [23:0]            result_energy;
   logic                   result_energy_sat;
+  logic [1:0]             result_set;
   logic [127:0]           map_data;
 
   // BIST to the bank groups
@@ -352,6 +353,7 @@
     .result_coef_sat   (result_coef_sat),
     .result_energy     (result_energy),
     .result_energy_sat (result_energy_sat),
+    .result_set        (result_set),
     .bist_mode         (map_bist_mode),
     .bist_men          (map_bist_men),
     .bist_wen          (map_bist_wen),
@@ -376,6 +378,7 @@
     .result_coef_sat   (result_coef_sat),
     .result_energy     (result_energy),
     .result_energy_sat (result_energy_sat),
+    .result_set        (result_set),
     .malformed_pulse   (malformed_pulse),
     .discard_pulse     (discard_pulse),
     .credit_return     (credit_return),
--- a/rtl/ppu_energy.sv
+++ b/rtl/ppu_energy.sv
@@ -42,6 +42,7 @@
   output logic         result_coef_sat,
   output logic [23:0]  result_energy,
   output logic         result_energy_sat,
+  output logic [1:0]   result_set,
 
   // BIST access, targets 14 and 15
   input  logic         bist_mode,
@@ -72,6 +73,7 @@
   logic [8:0]             table_pixel [SLOTS];
   logic [47:0]            table_timestamp [SLOTS];
   logic [MAP_BITS-1:0]    table_map [SLOTS];
+  logic [1:0]             table_set [SLOTS];
   logic [1:0]             start_q_valid;
   logic [1:0]             start_q_slot [2];
   logic [15:0]            start_q_baseline [2];
@@ -79,6 +81,7 @@
   logic [47:0]            queue_timestamp [RESULT_SLOTS];
   logic [15:0]            queue_baseline [RESULT_SLOTS];
   logic [MAP_BITS-1:0]    queue_map [RESULT_SLOTS];
+  logic [1:0]             queue_set [RESULT_SLOTS];
   logic [QUEUE_BITS-1:0]  queue_write;
   logic [QUEUE_BITS-1:0]  queue_read;
   logic [1:0]             coef_q_valid;
@@ -204,6 +207,13 @@
     set_select <= map_data[121:120];
   end
 
+  // Keep each slot's basis set from the registered set select, so the map's late read data
+  // takes no new load. It runs on clk, since the data clock's enable does not cover set_valid.
+  always_ff @(posedge clk) begin
+    if (set_valid)
+      table_set[set_slot] <= set_select;
+  end
+
   // Bring the record start north in two stages
   always_ff @(posedge clk) begin
     if (!core_rst_n)
@@ -226,6 +236,7 @@
       queue_timestamp[queue_write] <= table_timestamp[start_q_slot[1]];
       queue_baseline[queue_write] <= start_q_baseline[1];
       queue_map[queue_write] <= table_map[start_q_slot[1]];
+      queue_set[queue_write] <= table_set[start_q_slot[1]];
     end
   end
 
@@ -296,6 +307,7 @@
   assign result_baseline = queue_baseline[queue_read];
   assign result_coef = coef_hold;
   assign result_coef_sat = coef_sat_hold;
+  assign result_set = queue_set[queue_read];
 
   // Check that the data clock gives an edge only while a descriptor, a record start or a
   // coefficient set is in one of its stages. The gate latches its enable while clk is low,
--- a/rtl/ppu_formatter.sv
+++ b/rtl/ppu_formatter.sv
@@ -17,6 +17,7 @@
   input  logic         result_coef_sat,
   input  logic [23:0]  result_energy,
   input  logic         result_energy_sat,
+  input  logic [1:0]   result_set,
 
   // Drop counts from ingest
   input  logic [1:0]   malformed_pulse,
@@ -32,7 +33,7 @@
   output logic         m_axis_tvalid,
   input  logic         m_axis_tready);
 
-  localparam int EVENT_BITS = 227;
+  localparam int EVENT_BITS = 229;
   localparam int POINTER_BITS = $clog2(RESULT_SLOTS);
 
   logic [EVENT_BITS-1:0]   fifo [RESULT_SLOTS];
@@ -54,7 +55,7 @@
   logic [7:0]              discard_count;
 
   // Store the event without its constant and count fields
-  assign event_word = {result_baseline, result_energy_sat, result_coef_sat, result_energy, result_coef, result_timestamp, result_pixel};
+  assign event_word = {result_set, result_baseline, result_energy_sat, result_coef_sat, result_energy, result_coef, result_timestamp, result_pixel};
 
   // Queue finished events, one for each result slot
   // Each slot has a clock of its own, which runs only in the cycle that
@@ -91,7 +92,7 @@
       2'd0: beat_data = {head[56:9], 7'd0, head[8:0]};
       2'd1: beat_data = head[120:57];
       2'd2: beat_data = head[184:121];
-      default: beat_data = {discard_count, malformed_count, head[226:211], 6'd0, head[210:185]};
+      default: beat_data = {discard_count, malformed_count, head[226:211], 4'd0, head[228:227], head[210:185]};
     endcase
   end
 
