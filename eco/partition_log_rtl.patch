diff -ru a/rtl/config_registers.v b/rtl/config_registers.v
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -32,6 +32,7 @@
     input             parity_failed,
     input      [11:0] failed_ways,
     input      [10:0] failed_set,
+    input      [2:0]  failed_part,
 
     output reg [31:0] result_data,
     output reg        result_error,
@@ -58,6 +59,7 @@
     reg         error_log_valid;
     reg  [11:0] error_log_ways;
     reg  [10:0] error_log_set;
+    reg  [2:0]  error_log_part;
     wire        error_log_clear;
     wire        cand_config;
     wire        cand_write;
@@ -131,7 +133,7 @@
             local_data = cfg_write ? 32'd0 : {16'd0, error_count};
             local_error = cfg_write;
         end else if (access_config & (cfg_addr == ADDR_ERR_LOG)) begin
-            local_data = cfg_write ? 32'd0 : {error_log_valid, 3'd0, error_log_ways, 5'd0, error_log_set};
+            local_data = cfg_write ? 32'd0 : {error_log_valid, error_log_part, error_log_ways, 5'd0, error_log_set};
             local_error = cfg_write & (cfg_wdata != 32'd0);
         end
     end
@@ -173,10 +175,12 @@
             error_log_valid <= 1'b0;
             error_log_ways <= 12'd0;
             error_log_set <= 11'd0;
+            error_log_part <= 3'd0;
         end else if (parity_failed & ~error_log_valid) begin
             error_log_valid <= 1'b1;
             error_log_ways <= failed_ways;
             error_log_set <= failed_set;
+            error_log_part <= failed_part;
         end
     end
 
diff -ru a/rtl/giglio_llc.v b/rtl/giglio_llc.v
--- a/rtl/giglio_llc.v
+++ b/rtl/giglio_llc.v
@@ -438,6 +438,7 @@
         .parity_failed    (parity_failed),
         .failed_ways      (v1_error_ways),
         .failed_set       (v1_set),
+        .failed_part      (v1_part),
         .result_data      (result_data),
         .result_error     (result_error),
         .result_monitor   (result_monitor),
