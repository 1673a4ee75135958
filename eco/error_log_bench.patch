diff -ru a/tb/giglio_llc_tb.sv b/tb/giglio_llc_tb.sv
--- a/tb/giglio_llc_tb.sv
+++ b/tb/giglio_llc_tb.sv
@@ -1927,18 +1927,79 @@
     random_traffic(300);
   endtask
 
+  // ERR_LOG as the register map lays it out
+  function automatic bit [31:0] error_log_word(int set, bit [11:0] ways);
+    return {1'b1, 3'b0, ways, 5'b0, 11'(set)};
+  endfunction
+
+  task automatic expect_error_count(int count);
+    config_read(REG_ERR_COUNT);
+    expect_bits(21, 32, 32'(count));
+  endtask
+
+  task automatic expect_error_log(bit [31:0] value);
+    config_read(REG_ERR_LOG);
+    expect_bits(21, 32, value);
+  endtask
+
+  task automatic clear_error_log();
+    config_write(REG_ERR_LOG, 32'h0);
+    expect_bits(53, 1, 0);
+  endtask
+
+  task automatic refused_write(bit [7:0] address, bit [31:0] data);
+    config_write(address, data);
+    expect_bits(53, 1, 1);
+  endtask
+
+  // Inverts the parity bit of the set's tag words in the SRAM models of the ways given. The
+  // block must be idle, so that no write of the set is pending. The models take a request
+  // only after the bench waits, so each request has a clock of its own.
+  task automatic corrupt_tag_words(int set, bit [11:0] ways);
+    fakeram7_2048x39_backdoor::address = 11'(set);
+    fakeram7_2048x39_backdoor::ways = ways;
+    fakeram7_2048x39_backdoor::requests++;
+    gap(1);
+    for (int way = 0; way < WAYS; way++) begin
+      if (ways[way]) begin
+        model.corrupt_tag_word(set, way);
+      end
+    end
+  endtask
+
+  // Error lookups of two sets in turn, alternating opcodes, partitions that sample neither
+  task automatic error_stream(int count, int set_a, int set_b);
+    bit [3:0] opcodes [3] = '{OP_RD, OP_WR, OP_INV};
+    for (int i = 0; i < count; i++) begin
+      lookup(opcodes[i % 3], i % 8, i % 2 == 0 ? set_a : set_b, random_tag());
+      expect_bits(53, 1, 1);
+      throttle(4);
+    end
+  endtask
+
   task automatic test_parity();
     bit [29:0] tags [$];
     bit [29:0] full_tags [$];
+    bit [29:0] backdoor_tags [$];
     bit [29:0] bad_tag;
+    bit [11:0] full_ways;
     int error_set;
     int full_set;
     int other_set;
     int errors_before;
+    int two_set;
+    int twelve_set;
+    int mixed_set;
+    int saturation_a;
+    int saturation_b;
+    longint stream_start;
+    int streamed;
 
     error_set = (5 << 6) | 2;
     full_set = 'h333;
     other_set = 'h2a9;
+    expect_error_count(0);
+    expect_error_log(32'h0);
     fill_set(error_set, 11, 2, tags);
     fill_set(full_set, 12, 1, full_tags);
     for (int i = 0; i < 5; i++) begin
@@ -1976,6 +2037,10 @@
       fail("lookups of the set with a parity error were not all errors");
     end
 
+    // the first error is logged with its set and the injected way 11, the others only counted
+    expect_error_count(24);
+    expect_error_log(error_log_word(error_set, 12'h800));
+
     // a second injection, by a WR miss whose fill ages the whole set
     config_write(REG_ERR_INJECT, 32'h1);
     lookup(OP_RD, 1, full_set, full_tags[4]);
@@ -1985,6 +2050,14 @@
     lookup(OP_RD, 1, full_set, full_tags[0]);
     config_read(REG_ERR_INJECT);
     wait_idle();
+    expect_error_count(26);
+    expect_error_log(error_log_word(error_set, 12'h800));
+    for (int way = 0; way < WAYS; way++) begin
+      full_ways[way] = model.line_parity_error[full_set][way];
+    end
+    if ($countones(full_ways) != 1) begin
+      fail($sformatf("the second injection left bad ways %03h in set 0x%03h", full_ways, full_set));
+    end
 
     // an injection cleared before any fill changes nothing
     config_write(REG_ERR_INJECT, 32'h1);
@@ -1993,6 +2066,106 @@
     lookup(OP_RD, 3, 'h4c7, random_tag());
     wait_idle();
 
+    // refused writes leave both registers as they were
+    refused_write(REG_ERR_LOG, 32'h8000_0000);
+    refused_write(REG_ERR_LOG, error_log_word(error_set, 12'h800));
+    refused_write(REG_ERR_LOG, 32'h1);
+    refused_write(REG_ERR_LOG, stimulus.next() | 32'h100);
+    refused_write(REG_ERR_COUNT, 32'h0);
+    refused_write(REG_ERR_COUNT, 32'hffff);
+    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_count(26);
+
+    // a clear empties the log, leaves the count, and the next error is logged
+    clear_error_log();
+    expect_error_log(32'h0);
+    expect_error_count(26);
+    refused_write(REG_ERR_LOG, error_log_word(full_set, full_ways));
+    expect_error_log(32'h0);
+    lookup(OP_RD, 1, full_set, full_tags[1]);
+    expect_bits(53, 1, 1);
+    expect_error_log(error_log_word(full_set, full_ways));
+    expect_error_count(27);
+
+    // reads and clears right behind error lookups, one flit a cycle
+    begin_case("error_log_read_behind_error");
+    at(0);
+    clear_error_log();
+    step(1, OP_RD, error_set, tags[0]);
+    expect_bits(53, 1, 1);
+    at(2);
+    expect_error_log(error_log_word(error_set, 12'h800));
+    step(3, OP_WR, full_set, random_tag());
+    expect_bits(53, 1, 1);
+    at(4);
+    expect_error_count(29);
+    end_case();
+
+    begin_case("error_log_clear_behind_error");
+    at(0);
+    clear_error_log();
+    step(1, OP_INV, full_set, full_tags[2]);
+    expect_bits(53, 1, 1);
+    at(2);
+    clear_error_log();
+    at(3);
+    expect_error_log(32'h0);
+    step(4, OP_RD, error_set, tags[1]);
+    expect_bits(53, 1, 1);
+    at(5);
+    expect_error_log(error_log_word(error_set, 12'h800));
+    at(6);
+    expect_error_count(31);
+    end_case();
+
+    begin_case("error_log_first_of_two");
+    at(0);
+    clear_error_log();
+    step(1, OP_RD, full_set, full_tags[3]);
+    step(2, OP_WR, error_set, tags[2]);
+    at(3);
+    expect_error_log(error_log_word(full_set, full_ways));
+    at(4);
+    expect_error_count(33);
+    end_case();
+
+    begin_case("error_log_error_behind_clear");
+    at(0);
+    clear_error_log();
+    step(1, OP_RD, error_set, tags[3]);
+    expect_bits(53, 1, 1);
+    at(2);
+    expect_error_log(error_log_word(error_set, 12'h800));
+    at(3);
+    expect_error_count(34);
+    end_case();
+
+    // Several bad ways in one set, which ERR_INJECT cannot make, by a backdoor of the SRAM
+    // models: two ways of a full set, all twelve, and a valid and an invalid way
+    two_set = case_set();
+    twelve_set = case_set();
+    mixed_set = case_set();
+    fill_set(two_set, 12, 3, backdoor_tags);
+    fill_set(twelve_set, 12, 4, backdoor_tags);
+    fill_set(mixed_set, 5, 5, backdoor_tags);
+    wait_idle(40);
+    corrupt_tag_words(two_set, 12'h204);
+    corrupt_tag_words(twelve_set, 12'hfff);
+    corrupt_tag_words(mixed_set, 12'h090);
+    clear_error_log();
+    lookup(OP_RD, 3, two_set, backdoor_tags[0]);
+    expect_bits(53, 1, 1);
+    expect_error_log(error_log_word(two_set, 12'h204));
+    clear_error_log();
+    lookup(OP_INV, 4, twelve_set, backdoor_tags[12]);
+    expect_bits(53, 1, 1);
+    expect_error_log(error_log_word(twelve_set, 12'hfff));
+    clear_error_log();
+    lookup(OP_WR, 5, mixed_set, random_tag());
+    expect_bits(53, 1, 1);
+    expect_error_log(error_log_word(mixed_set, 12'h090));
+    expect_error_count(37);
+
     // random traffic over error and clean sets
     make_pools(6, 16);
     pool_sets[0] = error_set;
@@ -2001,6 +2174,49 @@
     if (model.count_errors == errors_before) begin
       fail("no error response was seen");
     end
+
+    // a reset clears both registers and the bad words
+    wait_idle();
+    if (model.err_count == 0 || !model.err_log[31]) begin
+      fail("no error logged and counted before the reset");
+    end
+    drive_reset(RESET_CYCLES, 0, 0, 1'b0, 1'b0);
+    wait_ready();
+    expect_error_count(0);
+    expect_error_log(32'h0);
+    clear_error_log();
+    expect_error_log(32'h0);
+    lookup(OP_RD, 2, error_set, tags[0]);
+    expect_bits(53, 1, 0);
+    lookup(OP_RD, 3, two_set, backdoor_tags[0]);
+    expect_bits(53, 1, 0);
+    wait_idle();
+
+    // ERR_COUNT holds at 65,535, and the log still works. Each set gets an injected way 0.
+    saturation_a = case_set();
+    saturation_b = case_set();
+    config_write(REG_ERR_INJECT, 32'h1);
+    lookup(OP_RD, 0, saturation_a, random_tag());
+    config_write(REG_ERR_INJECT, 32'h1);
+    lookup(OP_RD, 0, saturation_b, random_tag());
+    wait_idle();
+    cycle_limit = cycle + 160000;
+    stream_start = cycle;
+    streamed = model.count_errors;
+    error_stream(65534, saturation_a, saturation_b);
+    expect_error_count(65534);
+    error_stream(1, saturation_b, saturation_a);
+    expect_error_count(65535);
+    error_stream(2, saturation_a, saturation_b);
+    expect_error_count(65535);
+    expect_error_log(error_log_word(saturation_a, 12'h001));
+    clear_error_log();
+    error_stream(1, saturation_b, saturation_a);
+    expect_error_log(error_log_word(saturation_b, 12'h001));
+    expect_error_count(65535);
+    wait_idle();
+    $display("%0t ps: %0d error lookups in %0d cycles, ERR_COUNT %0d", $time,
+             model.count_errors - streamed, cycle - stream_start, model.err_count);
   endtask
 
   task automatic test_bankorder();
diff -ru a/tb/models/fakeram7_2048x39.v b/tb/models/fakeram7_2048x39.v
--- a/tb/models/fakeram7_2048x39.v
+++ b/tb/models/fakeram7_2048x39.v
@@ -1,4 +1,14 @@
 // Behavioural model of the kit's 2048x39 single-port SRAM, with a plain write
+
+// Backdoor for the testbench, which bumps requests to invert the parity bit of the word at
+// address in every macro whose way is set in ways. The bench names no path inside the design,
+// so each macro finds its own way from the gen_way[N] in its instance name.
+package fakeram7_2048x39_backdoor;
+    int unsigned requests = 0;
+    bit [10:0]   address = '0;
+    bit [11:0]   ways = '0;
+endpackage
+
 module fakeram7_2048x39 (
     output reg [38:0] rd_out,
     input      [10:0] addr_in,
@@ -22,4 +32,29 @@
         end
     end
 
+    // way of this macro, -1 where the name has none
+    int way = -1;
+
+    initial begin : find_way
+        string path;
+        int    start;
+        start = 0;
+        path = $sformatf("%m");
+        for (int i = 0; i + 8 < path.len(); i++) begin
+            if (path.substr(i, i + 7) == "gen_way[") begin
+                start = i + 8;
+            end
+        end
+        if (start > 0) begin
+            way = path.substr(start, path.len() - 1).atoi();
+        end
+    end
+
+    // The tag words hold even parity over all 39 bits, with the parity bit on top.
+    always @(fakeram7_2048x39_backdoor::requests) begin
+        if (way >= 0 && way < 12 && fakeram7_2048x39_backdoor::ways[way]) begin
+            mem[fakeram7_2048x39_backdoor::address][38] = ~mem[fakeram7_2048x39_backdoor::address][38];
+        end
+    end
+
 endmodule
