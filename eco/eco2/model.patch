--- a/model/ppu_model.py
+++ b/model/ppu_model.py
@@ -47,6 +47,7 @@
         self.timestamp = timestamp
         self.trace = trace
         self.basis_set = basis_set
+        self.sequence = 0
         self.malformed = 0
         self.discarded = 0
 
@@ -59,6 +60,7 @@
         beat3 |= int(trace["coef_sat"]) << 24
         beat3 |= int(trace["energy_sat"]) << 25
         beat3 |= self.basis_set << 26
+        beat3 |= self.sequence << 28
         beat3 |= (trace["b"] & 0xFFFF) << 32
         beat3 |= self.malformed << 48
         beat3 |= self.discarded << 56
@@ -175,6 +177,7 @@
         self.skipping = False
         self.in_flight = 0
         self.bist = False
+        self.sequence = 0
 
     def drain(self):
         """Every event produced so far has left the block."""
@@ -282,7 +285,9 @@
         event = Event(pixel, timestamp, trace, basis_set)
         event.malformed = self.malformed
         event.discarded = self.discarded
+        event.sequence = self.sequence
         event.samples = samples
+        self.sequence = (self.sequence + 1) % 16
         self.malformed = 0
         self.discarded = 0
         self.in_flight += 1
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -438,6 +438,7 @@
     case.command(CMD_MEASURE, 0)
     for event in case.model.events:
         assert not event.trace["coef_sat"] and not event.trace["energy_sat"], "workload saturates"
+    assert len(case.model.events) > 32, "the sequence count wraps twice"
     return case
 
 
@@ -554,6 +555,18 @@
         case.map_write(pixel, realistic_entry(rng, 1))
         case.control(9, True)
         case.record(pixel, source.samples())
+
+    # events 0 and 1 after a reset, the second queued while the first waits for the consumer
+    case.drain()
+    case.gaps(0)
+    case.reset_idle()
+    case.control(9, True)
+    case.ready(READY_LOW, cycles=700)
+    for _ in range(2):
+        pulse_record(case, sources)
+    case.ready(READY_ALWAYS)
+    case.drain()
+    assert [event.sequence for event in case.model.events[-2:]] == [0, 1]
     return case
 
 
@@ -922,6 +935,7 @@
     case.control(9, True)
     case.record(pixel, source.samples())
     case.record(other, other_source.samples())
+    assert case.model.events[-2].sequence == 3, "the count is kept through BIST entry and exit"
 
     # entry while a basis row write is held behind records
     case.record(pixel, source.samples())
@@ -1094,6 +1108,21 @@
     case.control(9, True)
     case.record(other, other_source.samples())
     case.record(pixel, source.samples())
+
+    # six events sent since reset, then a reset in mid-record; the next event must carry 0
+    for count in range(4):
+        case.record(pixel if count % 2 else other, (source if count % 2 else other_source).samples())
+    case.drain()
+    beats = record_beats(pixel, case.next_timestamp(), source.samples())
+    for index in range(40):
+        case.beat(index == 0, 0, beats[index])
+    case.reset_now()
+    for index in range(40, 129):
+        case.beat(0, index == 128, beats[index])
+    case.control(9, True)
+    case.record(other, other_source.samples())
+    case.drain()
+    assert [event.sequence for event in case.model.events[-2:]] == [5, 0]
     return case
 
 
