diff -ru a/rtl/umon_config.v b/rtl/umon_config.v
--- a/rtl/umon_config.v
+++ b/rtl/umon_config.v
@@ -18,6 +18,7 @@
     output reg        cfg_epoch,
 
     input             epoch_bit,
+    input             epoch_end,
     input      [31:0] epoch_count,
     input      [31:0] install_count,
     input      [31:0] quota,
@@ -185,7 +186,9 @@
             cfg_done <= cfg_valid;
             cfg_rdata <= (cfg_valid & ~cfg_write & known) ? read_data : 32'd0;
             cfg_error <= cfg_valid & error;
-            cfg_epoch <= epoch_bit;
+            // An accepted EPOCH_LEN write in the epoch's end cycle restarts the count
+            // after that end, so it is answered with the new bit.
+            cfg_epoch <= epoch_bit ^ (epoch_end & epoch_restart);
         end
     end
 
diff -ru a/rtl/umon_epoch.v b/rtl/umon_epoch.v
--- a/rtl/umon_epoch.v
+++ b/rtl/umon_epoch.v
@@ -15,7 +15,8 @@
     reg  [31:0] elapsed;
 
     // The end is decided one cycle ahead, so that epoch_end leaves a register for its
-    // wide fan-out. A restart in the end cycle itself lets that end stand.
+    // wide fan-out. A restart in the end cycle itself comes after that end, which stands,
+    // and the next end follows one new length after the restart.
     always @(posedge clk) begin
         if (rst) begin
             elapsed <= 32'd0;
diff -ru a/rtl/utility_monitor.v b/rtl/utility_monitor.v
--- a/rtl/utility_monitor.v
+++ b/rtl/utility_monitor.v
@@ -162,6 +162,7 @@
         .cfg_error        (cfg_error),
         .cfg_epoch        (cfg_epoch),
         .epoch_bit        (epoch_bit),
+        .epoch_end        (epoch_end),
         .epoch_count      (epoch_count),
         .install_count    (install_count),
         .quota            (quota),
