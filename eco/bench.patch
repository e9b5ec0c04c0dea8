diff -ruN a/tb/londrina_tb.sv b/tb/londrina_tb.sv
--- a/tb/londrina_tb.sv
+++ b/tb/londrina_tb.sv
@@ -76,6 +76,9 @@
   int          cycles       = 0;
   int          error_final  = -1;
   int          error_from   = -1;
+  int          change_cycle[$];
+  int          change_value[$];
+  bit          error_expected[$];
   int          steady_from  = -1;
   int          steady_to    = -1;
   int          judged_from  = 0;
@@ -195,6 +198,13 @@
           end else
             report_error($sformatf("%s: cannot read '%s'", path, line));
         end
+        "st_error_change": begin
+          if ($sscanf(line, "%s %d %d", key, first, second) == 3) begin
+            change_cycle.push_back(first);
+            change_value.push_back(second);
+          end else
+            report_error($sformatf("%s: cannot read '%s'", path, line));
+        end
         default: ;
       endcase
     end
@@ -204,6 +214,8 @@
   task automatic load_case(input string name, output bit loaded);
     string folder;
     bit    found;
+    int    change;
+    bit    level;
     folder = {case_root, "/", name};
     loaded = 1'b0;
     found  = 1'b0;
@@ -215,6 +227,9 @@
     steady_to   = -1;
     marker_cycle.delete();
     marker_delay.delete();
+    change_cycle.delete();
+    change_value.delete();
+    error_expected.delete();
     stimulus.delete();
     expected.delete();
     seen.delete();
@@ -254,6 +269,27 @@
                              folder, cycles, stimulus.size(), expected.size()));
       return;
     end
+
+    // st_error of every cycle, where the case gives its changes
+    foreach (change_cycle[index]) begin
+      if (change_cycle[index] < 0 || change_cycle[index] >= cycles || change_value[index] < 0 || change_value[index] > 1
+          || (index > 0 && change_cycle[index] <= change_cycle[index - 1])) begin
+        report_error($sformatf("%s/meta.txt: st_error_change %0d %0d is out of order or range",
+                               folder, change_cycle[index], change_value[index]));
+        return;
+      end
+    end
+    if (change_cycle.size() > 0) begin
+      change = 0;
+      level  = 1'b0;
+      for (int cycle = 0; cycle < cycles; cycle++) begin
+        if (change < change_cycle.size() && change_cycle[change] == cycle) begin
+          level = change_value[change][0];
+          change++;
+        end
+        error_expected.push_back(level);
+      end
+    end
     loaded = 1'b1;
   endtask
 
@@ -280,6 +316,7 @@
     int          compare_from;
     int          last_reset;
     int          mismatches;
+    int          error_mismatches;
     int          ready_steady;
     int          released;
     bit          ready;
@@ -301,13 +338,14 @@
       report_error($sformatf("case %s never asserts rst_n", name));
     judged_from = compare_from;
 
-    mismatches   = 0;
-    ready_steady = 0;
-    released     = 0;
-    ready        = 1'b0;
-    reset_held   = 1'b0;
-    word         = '0;
-    target       = '0;
+    mismatches       = 0;
+    error_mismatches = 0;
+    ready_steady     = 0;
+    released         = 0;
+    ready            = 1'b0;
+    reset_held       = 1'b0;
+    word             = '0;
+    target           = '0;
     dacser_pkg::captured.delete();
     case_start_ns = $realtime;
 
@@ -328,6 +366,12 @@
         if (released >= READY_SETTLE && ready_steady >= READY_SETTLE && st_dac_ready !== ready)
           report_error($sformatf("case %s cycle %0d: st_dac_ready is %b with READY at %b for %0d cycles",
                                  name, cycle, st_dac_ready, ready, ready_steady));
+        if (error_expected.size() > 0 && st_error !== error_expected[cycle]) begin
+          error_mismatches++;
+          if (error_mismatches <= REPORT_LIMIT)
+            report_error($sformatf("case %s cycle %0d: st_error is %b, expected %0d",
+                                   name, cycle, st_error, error_expected[cycle]));
+        end
       end
 
       clk = 1'b1;
@@ -360,6 +404,9 @@
 
     $display("case %s: %0d cycles, %0d judged, %0d differ from the expected macro words",
              name, cycles, cycles - compare_from, mismatches);
+    if (error_expected.size() > 0)
+      $display("case %s: st_error judged in %0d cycles, %0d differ from the expected level",
+               name, cycles - compare_from, error_mismatches);
 
     // Sticky error flag
     if (seen_error[cycles - 1] !== error_final[0])
