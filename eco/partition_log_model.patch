diff -ru a/tb/llc_ref_model.sv b/tb/llc_ref_model.sv
--- a/tb/llc_ref_model.sv
+++ b/tb/llc_ref_model.sv
@@ -244,7 +244,7 @@
     endfunction
 
     // Parity error log: every error response counts, and the first since a clear is kept
-    function void log_parity_error(int set);
+    function void log_parity_error(int set, int partition);
       bit [11:0] ways;
       for (int way = 0; way < WAYS; way++) begin
         ways[way] = line_parity_error[set][way];
@@ -253,7 +253,7 @@
         err_count++;
       end
       if (!err_log[31]) begin
-        err_log = {1'b1, 3'b0, ways, 5'b0, 11'(set)};
+        err_log = {1'b1, 3'(partition), ways, 5'b0, 11'(set)};
       end
     endfunction
 
@@ -569,7 +569,7 @@
         expected[53] = 1'b1;
         last_error = 1'b1;
         count_errors++;
-        log_parity_error(int'(set));
+        log_parity_error(int'(set), int'(partition));
         return;
       end
 
