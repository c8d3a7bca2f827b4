--- a/model/ppu_model.py
+++ b/model/ppu_model.py
@@ -42,10 +42,11 @@
 
 
 class Event:
-    def __init__(self, pixel, timestamp, trace):
+    def __init__(self, pixel, timestamp, trace, basis_set):
         self.pixel = pixel
         self.timestamp = timestamp
         self.trace = trace
+        self.basis_set = basis_set
         self.malformed = 0
         self.discarded = 0
 
@@ -57,6 +58,7 @@
         beat3 = (trace["E"] & 0xFFFFFF)
         beat3 |= int(trace["coef_sat"]) << 24
         beat3 |= int(trace["energy_sat"]) << 25
+        beat3 |= self.basis_set << 26
         beat3 |= (trace["b"] & 0xFFFF) << 32
         beat3 |= self.malformed << 48
         beat3 |= self.discarded << 56
@@ -274,9 +276,10 @@
             for lane in range(8):
                 samples.append(signed(beat, 16 * lane, 16))
         entry = self.map_entry(pixel)
-        weights = self.weights(field(entry, 120, 2))
+        basis_set = field(entry, 120, 2)
+        weights = self.weights(basis_set)
         trace = project(samples, weights, self.shift, entry)
-        event = Event(pixel, timestamp, trace)
+        event = Event(pixel, timestamp, trace, basis_set)
         event.malformed = self.malformed
         event.discarded = self.discarded
         event.samples = samples
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1132,6 +1132,52 @@
     return case
 
 
+# run: sets
+def case_sets():
+    case = Case("sets", 1111)
+    rng = case.rng
+    sources = setup_realistic(case, [0, 1, 2, 3], 1, 9)
+    pixels = [pixel for pixel, _ in sources]
+    shapes = [source for _, source in sources]
+    current = [0, 1, 2, 3]
+    case.drain()
+
+    def move(index, basis_set):
+        case.map_write(pixels[index], realistic_entry(rng, basis_set))
+        current[index] = basis_set
+
+    def record(index):
+        case.record(pixels[index], shapes[current[index]].samples())
+
+    # four pixels in four sets back to back, then each moved on by one set
+    case.gaps(10)
+    case.ready(READY_RANDOM, 50)
+    for turn in range(4):
+        for index in range(4):
+            record(index)
+        if turn % 2:
+            case.ready(READY_LOW, cycles=700)
+        for index in range(4):
+            move(index, (current[index] + 1) % 4)
+    for index in range(4):
+        record(index)
+
+    # one pixel through every change of set, each between two of its own records
+    case.ready(READY_RANDOM, 30)
+    for step, basis_set in enumerate((1, 2, 3, 0, 2, 0, 3, 2, 1, 3, 1, 0)):
+        record(0)
+        if step % 2:
+            record(1 + step % 3)
+        if step % 4 == 2:
+            case.ready(READY_LOW, cycles=300)
+        move(0, basis_set)
+    record(0)
+
+    sets = [event.basis_set for event in case.model.events]
+    assert all(sets.count(basis_set) >= 8 for basis_set in range(4)), sets
+    return case
+
+
 def mode_changes(case, sources):
     """BIST entry and exit timing, counts around events and a map write cut by a reset."""
     case.model.allow_ambiguous = True
@@ -1255,7 +1301,7 @@
 
 
 CASES = [case_workload, case_config, case_backpressure, case_discard, case_malformed, case_saturate,
-         case_bist, case_reset, case_dropped, case_xcheck]
+         case_bist, case_reset, case_dropped, case_sets, case_xcheck]
 
 
 def generate(directory):
