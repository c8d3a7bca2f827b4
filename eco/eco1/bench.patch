--- a/design.json
+++ b/design.json
@@ -57,7 +57,8 @@
       "+test=saturate",
       "+test=bist",
       "+test=reset",
-      "+test=dropped"
+      "+test=dropped",
+      "+test=sets"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/bench.py
+++ b/model/bench.py
@@ -26,6 +26,7 @@
     "+test=bist",
     "+test=reset",
     "+test=dropped",
+    "+test=sets",
 ]
 LANES4_RUNS = ["+test=workload +lanes=4", "+test=config +lanes=4"]
 XCHECK_RUNS = ["+test=xcheck"]
--- a/tb/ppu_tb.sv
+++ b/tb/ppu_tb.sv
@@ -286,9 +286,9 @@
       0: return $sformatf("pixel %0d timestamp %h", data[15:0], data[63:16]);
       1: return $sformatf("a0 %0d a1 %0d", $signed(data[31:0]), $signed(data[63:32]));
       2: return $sformatf("a2 %0d a3 %0d", $signed(data[31:0]), $signed(data[63:32]));
-      default: return $sformatf("E %0d coef_sat %b energy_sat %b zero %h b %0d malformed %0d discarded %0d",
-                                $signed(data[23:0]), data[24], data[25], data[31:26], $signed(data[47:32]),
-                                data[55:48], data[63:56]);
+      default: return $sformatf("E %0d coef_sat %b energy_sat %b set %0d zero %h b %0d malformed %0d discarded %0d",
+                                $signed(data[23:0]), data[24], data[25], data[27:26], data[31:28],
+                                $signed(data[47:32]), data[55:48], data[63:56]);
     endcase
   endfunction
 
@@ -1116,7 +1116,9 @@
 
   // set-up
   initial begin
+    string cases;
     string stem;
+    int probe;
     real half_period;
 
     errors = 0;
@@ -1236,7 +1238,16 @@
     event_rule = new("m_axis");
 
     // case files
-    stem = {"tests/cases/", test_name};
+    // Sign-off runs the bench from the project root and the simulator scripts from the copy itself,
+    // so take the copy's cases from whichever of the two folders holds them.
+    cases = "build/eco1/src/tests/cases/";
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
