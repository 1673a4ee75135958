diff -ru a/tb/llc_ref_model.sv b/tb/llc_ref_model.sv
--- a/tb/llc_ref_model.sv
+++ b/tb/llc_ref_model.sv
@@ -34,6 +34,8 @@
   localparam bit [7:0] REG_DROP_COUNT = 8'h03;
   localparam bit [7:0] REG_SKIP_COUNT = 8'h04;
   localparam bit [7:0] REG_ERR_INJECT = 8'h05;
+  localparam bit [7:0] REG_ERR_COUNT = 8'h06;
+  localparam bit [7:0] REG_ERR_LOG = 8'h07;
   localparam bit [7:0] REG_OFFSET = 8'h08;
   localparam bit [7:0] REG_FIXED = 8'h10;
   localparam bit [7:0] REG_QUOTA = 8'h18;
@@ -146,6 +148,8 @@
     bit [31:0] drop_count;
     bit [31:0] skip_count;
     bit        err_inject;
+    bit [15:0] err_count;
+    bit [31:0] err_log;
     bit        epoch_bit;
     bit        gen_bit;
     bit        install_pending;
@@ -222,6 +226,8 @@
       drop_count = '0;
       skip_count = '0;
       err_inject = 1'b0;
+      err_count = '0;
+      err_log = '0;
       epoch_bit = 1'b0;
       gen_bit = 1'b0;
       install_pending = 1'b0;
@@ -237,6 +243,25 @@
       return 1'b0;
     endfunction
 
+    // Parity error log: every error response counts, and the first since a clear is kept
+    function void log_parity_error(int set);
+      bit [11:0] ways;
+      for (int way = 0; way < WAYS; way++) begin
+        ways[way] = line_parity_error[set][way];
+      end
+      if (err_count != 16'hffff) begin
+        err_count++;
+      end
+      if (!err_log[31]) begin
+        err_log = {1'b1, 3'b0, ways, 5'b0, 11'(set)};
+      end
+    endfunction
+
+    // A tag word that the bench corrupted in the SRAM model
+    function void corrupt_tag_word(int set, int way);
+      line_parity_error[set][way] = 1'b1;
+    endfunction
+
     function int find_line(int set, bit [29:0] tag);
       for (int way = 0; way < WAYS; way++) begin
         if (line_state[set][way] != STATE_I && line_tag[set][way] == tag) begin
@@ -544,6 +569,7 @@
         expected[53] = 1'b1;
         last_error = 1'b1;
         count_errors++;
+        log_parity_error(int'(set));
         return;
       end
 
@@ -682,6 +708,8 @@
         REG_DROP_COUNT: data = drop_count;
         REG_SKIP_COUNT: data = skip_count;
         REG_ERR_INJECT: data[0] = err_inject;
+        REG_ERR_COUNT: data[15:0] = err_count;
+        REG_ERR_LOG: data = err_log;
         default: begin
           if (address[7:3] == REG_OFFSET[7:3]) begin
             data[5:0] = offset[p];
@@ -713,6 +741,13 @@
           err_inject = data[0];
           return 1'b1;
         end
+        REG_ERR_LOG: begin
+          if (data != 0) begin
+            return 1'b0;
+          end
+          err_log = '0;
+          return 1'b1;
+        end
         default: begin
           if (address[7:3] == REG_OFFSET[7:3]) begin
             offset[p] = data[5:0];
