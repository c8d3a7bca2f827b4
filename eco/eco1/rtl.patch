diff -ru a/rtl/ppu.sv b/rtl/ppu.sv
--- a/rtl/ppu.sv
+++ b/rtl/ppu.sv
@@ -94,6 +94,7 @@
   logic [15:0]            record_baseline;
   logic                   start_valid;
   logic [1:0]             start_slot;
+  logic [1:0]             start_set;
   logic [15:0]            start_baseline;
   logic                   credit_return;
 
@@ -121,6 +122,7 @@
   logic                   result_coef_sat;
   logic [23:0]            result_energy;
   logic                   result_energy_sat;
+  logic [1:0]             result_set;
   logic [127:0]           map_data;
 
   // BIST to the bank groups
@@ -246,6 +248,7 @@
     .record_baseline (record_baseline),
     .start_valid     (start_valid),
     .start_slot      (start_slot),
+    .start_set       (start_set),
     .start_baseline  (start_baseline));
 
   ppu_basis #(
@@ -340,6 +343,7 @@
     .set_select        (set_select),
     .start_valid       (start_valid),
     .start_slot        (start_slot),
+    .start_set         (start_set),
     .start_baseline    (start_baseline),
     .coef_valid        (coef_valid),
     .coef              (coef),
@@ -352,6 +356,7 @@
     .result_coef_sat   (result_coef_sat),
     .result_energy     (result_energy),
     .result_energy_sat (result_energy_sat),
+    .result_set        (result_set),
     .bist_mode         (map_bist_mode),
     .bist_men          (map_bist_men),
     .bist_wen          (map_bist_wen),
@@ -376,6 +381,7 @@
     .result_coef_sat   (result_coef_sat),
     .result_energy     (result_energy),
     .result_energy_sat (result_energy_sat),
+    .result_set        (result_set),
     .malformed_pulse   (malformed_pulse),
     .discard_pulse     (discard_pulse),
     .credit_return     (credit_return),
diff -ru a/rtl/ppu_energy.sv b/rtl/ppu_energy.sv
--- a/rtl/ppu_energy.sv
+++ b/rtl/ppu_energy.sv
@@ -26,6 +26,7 @@
   // Record start from the sequencer
   input  logic         start_valid,
   input  logic [1:0]   start_slot,
+  input  logic [1:0]   start_set,
   input  logic [15:0]  start_baseline,
 
   // Coefficients from the four slices
@@ -42,6 +43,7 @@
   output logic         result_coef_sat,
   output logic [23:0]  result_energy,
   output logic         result_energy_sat,
+  output logic [1:0]   result_set,
 
   // BIST access, targets 14 and 15
   input  logic         bist_mode,
@@ -79,6 +81,7 @@
   logic [47:0]            queue_timestamp [RESULT_SLOTS];
   logic [15:0]            queue_baseline [RESULT_SLOTS];
   logic [MAP_BITS-1:0]    queue_map [RESULT_SLOTS];
+  logic [1:0]             queue_set [RESULT_SLOTS];
   logic [QUEUE_BITS-1:0]  queue_write;
   logic [QUEUE_BITS-1:0]  queue_read;
   logic [1:0]             coef_q_valid;
@@ -220,12 +223,15 @@
   end
 
   // Copy the descriptor into the in-flight queue at record start
+  // The sequencer holds the record's basis set from its start until the next
+  // start, a whole record later, so start_set is still this record's here.
   always_ff @(posedge data_clk) begin
     if (start_q_valid[1]) begin
       queue_pixel[queue_write] <= table_pixel[start_q_slot[1]];
       queue_timestamp[queue_write] <= table_timestamp[start_q_slot[1]];
       queue_baseline[queue_write] <= start_q_baseline[1];
       queue_map[queue_write] <= table_map[start_q_slot[1]];
+      queue_set[queue_write] <= start_set;
     end
   end
 
@@ -296,6 +302,7 @@
   assign result_baseline = queue_baseline[queue_read];
   assign result_coef = coef_hold;
   assign result_coef_sat = coef_sat_hold;
+  assign result_set = queue_set[queue_read];
 
   // Check that the data clock gives an edge only while a descriptor, a record start or a
   // coefficient set is in one of its stages. The gate latches its enable while clk is low,
diff -ru a/rtl/ppu_formatter.sv b/rtl/ppu_formatter.sv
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
 
diff -ru a/rtl/ppu_sequencer.sv b/rtl/ppu_sequencer.sv
--- a/rtl/ppu_sequencer.sv
+++ b/rtl/ppu_sequencer.sv
@@ -40,6 +40,7 @@
   // Record start, to the energy unit
   output logic        start_valid,
   output logic [1:0]  start_slot,
+  output logic [1:0]  start_set,
   output logic [15:0] start_baseline);
 
   localparam int STEPS = 1024 / LANES;
@@ -109,6 +110,7 @@
   end
 
   assign start_slot = slot;
+  assign start_set = set_select;
   assign start_baseline = record_baseline;
 
   // Free the ring slot with its last read
