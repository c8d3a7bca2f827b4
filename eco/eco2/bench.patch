--- a/tb/ppu_tb.sv
+++ b/tb/ppu_tb.sv
@@ -217,6 +217,7 @@
   int event_beats;
   int latency_seen;
   int offer_edge;
+  int sequence_next;
 
   // counted packets not yet seen in an event, by the edge of their last beat
   int malformed_ends [$];
@@ -295,7 +296,7 @@
       0: return $sformatf("pixel %0d timestamp %h", data[15:0], data[63:16]);
       1: return $sformatf("a0 %0d a1 %0d", $signed(data[31:0]), $signed(data[63:32]));
       2: return $sformatf("a2 %0d a3 %0d", $signed(data[31:0]), $signed(data[63:32]));
-      default: return $sformatf("E %0d coef_sat %b energy_sat %b set %0d zero %h b %0d malformed %0d discarded %0d",
+      default: return $sformatf("E %0d coef_sat %b energy_sat %b set %0d count %0d b %0d malformed %0d discarded %0d",
                                 $signed(data[23:0]), data[24], data[25], data[27:26], data[31:28],
                                 $signed(data[47:32]), data[55:48], data[63:56]);
     endcase
@@ -364,6 +365,7 @@
         $display("ppu_tb: cycle %0d: event %0d cut by reset after %0d beats", now, event_next, event_beat);
       event_beat = 0;
       latency_seen = -1;
+      sequence_next = 0;
       barrier_armed = -1;
       barrier_events = -1;
       malformed_ends.delete();
@@ -984,6 +986,9 @@
       if (event_beat == 3) begin
         check_count("malformed", int'(sample_m_data[55:48]), malformed_ends, malformed_extra);
         check_count("discarded", int'(sample_m_data[63:56]), discarded_ends, discarded_extra);
+        if (sample_m_data[31:28] !== 4'(sequence_next))
+          fail($sformatf("event %0d: sequence count %0d, expected %0d from the events sent since reset", event_next,
+                         sample_m_data[31:28], sequence_next % 16));
       end
     end
     if (trigger_armed && event_next == trigger_event && event_beat == trigger_beat) begin
@@ -993,6 +998,7 @@
     event_beat++;
     if (event_beat == 4) begin
       event_beat = 0;
+      sequence_next++;
       event_next++;
       if (event_next % 10 == 0)
         $display("ppu_tb: cycle %0d: %0d of %0d events", now, event_next, expected_events);
@@ -1125,7 +1131,9 @@
 
   // set-up
   initial begin
+    string cases;
     string stem;
+    int probe;
     real half_period;
 
     errors = 0;
@@ -1159,7 +1167,10 @@
     first_reset_start = -1;
     checks_on = 0;
     control_checks_on = 0;
-    driver_state = D_RUN;
+    // Hold the stream until the first reset ends, since a source must keep
+    // TVALID low in reset and a beat that transfers at its second edge is
+    // discarded
+    driver_state = D_WAIT_RESET;
     stimulus_index = 1;
     repeat_start = 0;
     repeat_end = 0;
@@ -1197,6 +1208,7 @@
     event_beat = 0;
     event_beats = 0;
     latency_seen = -1;
+    sequence_next = 0;
     measure_on = 0;
     measure_apart = 0;
     measure_first_event = EXPECT_DEPTH;
@@ -1244,7 +1256,16 @@
     event_rule = new("m_axis");
 
     // case files
-    stem = {"tests/cases/", test_name};
+    // Sign-off runs the bench from the project's root and the simulator scripts from inside the copy,
+    // so take the copy's cases from whichever of the two places holds them.
+    cases = (lanes == 4) ? "build/ppu_l4/eco2/src/tests/cases/" : "build/eco2/src/tests/cases/";
+    probe = $fopen({cases, test_name, ".in.hex"}, "r");
+    if (probe == 0)
+      cases = "tests/cases/";
+    else
+      $fclose(probe);
+    $display("ppu_tb: cases from %s", cases);
+    stem = {cases, test_name};
     $readmemh({stem, ".in.hex"}, stimulus);
     $readmemh({stem, ".out.hex"}, expected);
     $readmemh({stem, ".bist.hex"}, bist_ops);
