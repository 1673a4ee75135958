diff -ru a/rtl/config_registers.v b/rtl/config_registers.v
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -1,9 +1,10 @@
 // Configuration requests and the pipeline's own registers.
 // A configuration request (or a reserved opcode) starts only when every earlier request
 // has passed V2. Its access takes three clocks: the address and data are set up, the
-// monitor's registers are read or written through its configuration port, DROP_COUNT and
-// ERR_INJECT are here, and any other address is an error. The request then issues and
-// carries the result to its response, which the result registers hold until then.
+// monitor's registers are read or written through its configuration port, DROP_COUNT,
+// ERR_INJECT, ERR_COUNT and ERR_LOG are here, and any other address is an error. The
+// request then issues and carries the result to its response, which the result registers
+// hold until then.
 module config_registers (
     input             clk,
     input             rst,
@@ -28,6 +29,10 @@
     input             inject_used,
     output reg        error_inject,
 
+    input             parity_failed,
+    input      [11:0] failed_ways,
+    input      [10:0] failed_set,
+
     output reg [31:0] result_data,
     output reg        result_error,
     output reg        result_monitor,
@@ -42,11 +47,18 @@
 
     localparam ADDR_DROP_COUNT = 8'h03;
     localparam ADDR_ERR_INJECT = 8'h05;
+    localparam ADDR_ERR_COUNT = 8'h06;
+    localparam ADDR_ERR_LOG = 8'h07;
 
     reg  [1:0]  state;
     reg         access_config;
     reg         access_monitor;
     reg  [31:0] drop_count;
+    reg  [15:0] error_count;
+    reg         error_log_valid;
+    reg  [11:0] error_log_ways;
+    reg  [10:0] error_log_set;
+    wire        error_log_clear;
     wire        cand_config;
     wire        cand_write;
     wire [7:0]  cand_addr;
@@ -115,6 +127,12 @@
         end else if (access_config & (cfg_addr == ADDR_ERR_INJECT)) begin
             local_data = cfg_write ? 32'd0 : {31'd0, error_inject};
             local_error = 1'b0;
+        end else if (access_config & (cfg_addr == ADDR_ERR_COUNT)) begin
+            local_data = cfg_write ? 32'd0 : {16'd0, error_count};
+            local_error = cfg_write;
+        end else if (access_config & (cfg_addr == ADDR_ERR_LOG)) begin
+            local_data = cfg_write ? 32'd0 : {error_log_valid, 3'd0, error_log_ways, 5'd0, error_log_set};
+            local_error = cfg_write & (cfg_wdata != 32'd0);
         end
     end
 
@@ -136,6 +154,32 @@
         end
     end
 
+    // Parity error log
+    // A lookup is logged at the end of its V2 clock. A configuration request reaches its
+    // access clock at least three clocks later and its response issues after that, so a
+    // read or a clear sees every lookup ahead of it and none behind it.
+    assign error_log_clear = (state == STATE_ACCESS) & access_config & cfg_write & (cfg_addr == ADDR_ERR_LOG) & (cfg_wdata == 32'd0);
+
+    always @(posedge clk) begin
+        if (rst) begin
+            error_count <= 16'd0;
+        end else if (parity_failed & (error_count != 16'hffff)) begin
+            error_count <= error_count + 16'd1;
+        end
+    end
+
+    always @(posedge clk) begin
+        if (rst | error_log_clear) begin
+            error_log_valid <= 1'b0;
+            error_log_ways <= 12'd0;
+            error_log_set <= 11'd0;
+        end else if (parity_failed & ~error_log_valid) begin
+            error_log_valid <= 1'b1;
+            error_log_ways <= failed_ways;
+            error_log_set <= failed_set;
+        end
+    end
+
     // Result
     always @(posedge clk) begin
         if (state == STATE_ACCESS) begin
diff -ru a/rtl/giglio_llc.v b/rtl/giglio_llc.v
--- a/rtl/giglio_llc.v
+++ b/rtl/giglio_llc.v
@@ -131,6 +131,8 @@
     wire         v2_no_alloc;
     wire         v2_dropped;
     wire         v2_quota_gen;
+    wire         parity_failed;
+    wire [11:0]  v1_error_ways;
 
     // Configuration
     wire         config_permit;
@@ -407,7 +409,9 @@
         .v2_error         (v2_error),
         .v2_no_alloc      (v2_no_alloc),
         .v2_dropped       (v2_dropped),
-        .v2_quota_gen     (v2_quota_gen)
+        .v2_quota_gen     (v2_quota_gen),
+        .parity_failed    (parity_failed),
+        .v1_error_ways    (v1_error_ways)
     );
 
     // Configuration
@@ -431,6 +435,9 @@
         .age_dropped      (age_dropped),
         .inject_used      (inject_used),
         .error_inject     (error_inject),
+        .parity_failed    (parity_failed),
+        .failed_ways      (v1_error_ways),
+        .failed_set       (v1_set),
         .result_data      (result_data),
         .result_error     (result_error),
         .result_monitor   (result_monitor),
diff -ru a/rtl/victim_select.v b/rtl/victim_select.v
--- a/rtl/victim_select.v
+++ b/rtl/victim_select.v
@@ -4,7 +4,8 @@
 // them, so V1 starts from plain registers. V1 counts each partition's ways, compares
 // the counts with the quotas and forms the candidate mask of the first rule that
 // applies, and registers the hit way's age and state and the parity flags of all ways.
-// V2 takes the oldest candidate and decides every change of the lookup.
+// V2 takes the oldest candidate and decides every change of the lookup, and passes a
+// parity failure with its ways to the error log.
 module victim_select (
     input              clk,
 
@@ -54,7 +55,11 @@
     output reg         v2_error,
     output reg         v2_no_alloc,
     output reg         v2_dropped,
-    output reg         v2_quota_gen
+    output reg         v2_quota_gen,
+
+    // Error log
+    output             parity_failed,
+    output reg [11:0]  v1_error_ways
 );
 
     localparam OP_READ = 2'd0;
@@ -245,6 +250,7 @@
         v1_no_alloc <= no_alloc;
         v1_quota_gen <= quota_gen;
         v1_error <= |way_parity_error;
+        v1_error_ways <= way_parity_error;
         v1_hit <= |hit_ways;
         v1_hit_age <= hit_age;
         v1_hit_state <= hit_state;
@@ -257,6 +263,10 @@
     assign is_write = (v1_op == OP_WRITE);
     assign is_invalidate = (v1_op == OP_INVALIDATE);
 
+    // The parity flags are registered every clock and keep the last lookup's value while
+    // no lookup passes, so the error log takes them only together with v1_lookup.
+    assign parity_failed = v1_lookup & error;
+
     always @* begin
         for (way = 0; way < 12; way = way + 1) begin
             age_three[way] = v1_candidates[way] & (v1_age[2*way +: 2] == 2'd3);
