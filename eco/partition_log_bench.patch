diff -ru a/tb/giglio_llc_tb.sv b/tb/giglio_llc_tb.sv
--- a/tb/giglio_llc_tb.sv
+++ b/tb/giglio_llc_tb.sv
@@ -1928,8 +1928,8 @@
   endtask
 
   // ERR_LOG as the register map lays it out
-  function automatic bit [31:0] error_log_word(int set, bit [11:0] ways);
-    return {1'b1, 3'b0, ways, 5'b0, 11'(set)};
+  function automatic bit [31:0] error_log_word(int set, bit [11:0] ways, int partition);
+    return {1'b1, 3'(partition), ways, 5'b0, 11'(set)};
   endfunction
 
   task automatic expect_error_count(int count);
@@ -1977,6 +1977,143 @@
     end
   endtask
 
+  task automatic partition_step(int offset, int partition, bit [3:0] opcode, int set,
+                                bit [29:0] tag);
+    at(offset);
+    lookup(opcode, partition, set, tag);
+  endtask
+
+  // Partition of the logged request, ERR_LOG bits [30:28]. The cases start with an empty log and
+  // no bad word in the block, and end on a reset, which leaves it so.
+  task automatic partition_log_cases();
+    bit [3:0]  opcodes [3] = '{OP_RD, OP_WR, OP_INV};
+    int        order [8] = '{0, 7, 3, 5, 1, 6, 2, 4};
+    bit [11:0] bad_ways [4] = '{12'h001, 12'h800, 12'h0a0, 12'h412};
+    int        bad_sets [4];
+    int        clean_set;
+    int        partition;
+    int        in_flight;
+
+    clean_set = case_set();
+    foreach (bad_sets[i]) begin
+      bad_sets[i] = case_set();
+    end
+    wait_idle(40);
+    foreach (bad_sets[i]) begin
+      corrupt_tag_words(bad_sets[i], bad_ways[i]);
+    end
+
+    // each partition alone
+    foreach (order[i]) begin
+      partition = order[i];
+      begin_case("partition_log_each_partition");
+      at(0);
+      clear_error_log();
+      partition_step(1, partition, opcodes[i % 3], bad_sets[i % 4], random_tag());
+      expect_bits(53, 1, 1);
+      at(12);
+      expect_error_log(error_log_word(bad_sets[i % 4], bad_ways[i % 4], partition));
+      end_case();
+    end
+
+    // later errors, a clean lookup and a refused write leave the first partition
+    begin_case("partition_log_first_kept");
+    at(0);
+    clear_error_log();
+    partition_step(1, 6, OP_RD, bad_sets[2], random_tag());
+    expect_bits(53, 1, 1);
+    partition_step(2, 3, OP_WR, bad_sets[3], random_tag());
+    expect_bits(53, 1, 1);
+    partition_step(3, 1, OP_RD, clean_set, random_tag());
+    expect_bits(53, 1, 0);
+    partition_step(4, 0, OP_INV, bad_sets[0], random_tag());
+    expect_bits(53, 1, 1);
+    at(5);
+    refused_write(REG_ERR_LOG, 32'h7000_0000);
+    at(6);
+    expect_error_log(error_log_word(bad_sets[2], bad_ways[2], 6));
+    end_case();
+
+    begin_case("partition_log_first_kept");
+    at(0);
+    clear_error_log();
+    partition_step(1, 0, OP_WR, bad_sets[1], random_tag());
+    partition_step(2, 7, OP_RD, bad_sets[3], random_tag());
+    at(3);
+    expect_error_log(error_log_word(bad_sets[1], bad_ways[1], 0));
+    end_case();
+
+    // reads in the flit right behind the error lookup
+    begin_case("partition_log_read_behind_error");
+    at(0);
+    clear_error_log();
+    partition_step(1, 7, OP_WR, bad_sets[0], random_tag());
+    expect_bits(53, 1, 1);
+    at(2);
+    expect_error_log(error_log_word(bad_sets[0], bad_ways[0], 7));
+    partition_step(3, 2, OP_INV, bad_sets[1], random_tag());
+    at(4);
+    expect_error_log(error_log_word(bad_sets[0], bad_ways[0], 7));
+    at(5);
+    clear_error_log();
+    partition_step(6, 4, OP_RD, bad_sets[2], random_tag());
+    at(7);
+    expect_error_log(error_log_word(bad_sets[2], bad_ways[2], 4));
+    end_case();
+
+    // a clear right behind an error lookup, then a clean lookup and the next error
+    begin_case("partition_log_clear_behind_error");
+    at(0);
+    clear_error_log();
+    partition_step(1, 5, OP_RD, bad_sets[2], random_tag());
+    expect_bits(53, 1, 1);
+    at(2);
+    clear_error_log();
+    at(3);
+    expect_error_log(32'h0);
+    partition_step(4, 3, OP_RD, clean_set, random_tag());
+    expect_bits(53, 1, 0);
+    at(5);
+    expect_error_log(32'h0);
+    partition_step(6, 2, OP_WR, bad_sets[3], random_tag());
+    at(7);
+    expect_error_log(error_log_word(bad_sets[3], bad_ways[3], 2));
+    end_case();
+
+    // A reset with lookups in flight behind a logged error of partition 6. Errors of other
+    // partitions are among them, and a clean lookup of partition 7 follows the reset.
+    begin_case("partition_log_reset_after_error");
+    at(0);
+    clear_error_log();
+    partition_step(1, 6, OP_INV, bad_sets[1], random_tag());
+    expect_bits(53, 1, 1);
+    at(2);
+    expect_error_log(error_log_word(bad_sets[1], bad_ways[1], 6));
+    end_case();
+    for (int i = 0; i < 24; i++) begin
+      lookup(opcodes[i % 3], (i + 1) % 8, i % 3 == 0 ? clean_set : bad_sets[i % 4], random_tag());
+    end
+    gap(10);
+    in_flight = mesh.sent_queue.size();
+    $display("%0t ps: reset with %0d lookups in flight and %0d unsent", $time, in_flight,
+             mesh.send_queue.size());
+    if (in_flight == 0) begin
+      fail("partition_log_reset_after_error: no lookup in flight at the reset");
+    end
+    drive_reset(RESET_CYCLES, 0, 0, 1'b0, 1'b0);
+    wait_ready();
+    begin_case("partition_log_reset_after_error");
+    at(0);
+    expect_error_log(32'h0);
+    at(1);
+    expect_error_count(0);
+    partition_step(2, 7, OP_RD, bad_sets[1], random_tag());
+    expect_bits(53, 1, 0);
+    at(3);
+    expect_error_log(32'h0);
+    end_case();
+  endtask
+
   task automatic test_parity();
     bit [29:0] tags [$];
     bit [29:0] full_tags [$];
@@ -2039,7 +2176,7 @@
 
     // the first error is logged with its set and the injected way 11, the others only counted
     expect_error_count(24);
-    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_log(error_log_word(error_set, 12'h800, 2));
 
     // a second injection, by a WR miss whose fill ages the whole set
     config_write(REG_ERR_INJECT, 32'h1);
@@ -2051,7 +2188,7 @@
     config_read(REG_ERR_INJECT);
     wait_idle();
     expect_error_count(26);
-    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_log(error_log_word(error_set, 12'h800, 2));
     for (int way = 0; way < WAYS; way++) begin
       full_ways[way] = model.line_parity_error[full_set][way];
     end
@@ -2068,23 +2205,23 @@
 
     // refused writes leave both registers as they were
     refused_write(REG_ERR_LOG, 32'h8000_0000);
-    refused_write(REG_ERR_LOG, error_log_word(error_set, 12'h800));
+    refused_write(REG_ERR_LOG, error_log_word(error_set, 12'h800, 2));
     refused_write(REG_ERR_LOG, 32'h1);
     refused_write(REG_ERR_LOG, stimulus.next() | 32'h100);
     refused_write(REG_ERR_COUNT, 32'h0);
     refused_write(REG_ERR_COUNT, 32'hffff);
-    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_log(error_log_word(error_set, 12'h800, 2));
     expect_error_count(26);
 
     // a clear empties the log, leaves the count, and the next error is logged
     clear_error_log();
     expect_error_log(32'h0);
     expect_error_count(26);
-    refused_write(REG_ERR_LOG, error_log_word(full_set, full_ways));
+    refused_write(REG_ERR_LOG, error_log_word(full_set, full_ways, 1));
     expect_error_log(32'h0);
     lookup(OP_RD, 1, full_set, full_tags[1]);
     expect_bits(53, 1, 1);
-    expect_error_log(error_log_word(full_set, full_ways));
+    expect_error_log(error_log_word(full_set, full_ways, 1));
     expect_error_count(27);
 
     // reads and clears right behind error lookups, one flit a cycle
@@ -2094,7 +2231,7 @@
     step(1, OP_RD, error_set, tags[0]);
     expect_bits(53, 1, 1);
     at(2);
-    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_log(error_log_word(error_set, 12'h800, 1));
     step(3, OP_WR, full_set, random_tag());
     expect_bits(53, 1, 1);
     at(4);
@@ -2113,7 +2250,7 @@
     step(4, OP_RD, error_set, tags[1]);
     expect_bits(53, 1, 1);
     at(5);
-    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_log(error_log_word(error_set, 12'h800, 1));
     at(6);
     expect_error_count(31);
     end_case();
@@ -2124,7 +2261,7 @@
     step(1, OP_RD, full_set, full_tags[3]);
     step(2, OP_WR, error_set, tags[2]);
     at(3);
-    expect_error_log(error_log_word(full_set, full_ways));
+    expect_error_log(error_log_word(full_set, full_ways, 1));
     at(4);
     expect_error_count(33);
     end_case();
@@ -2135,7 +2272,7 @@
     step(1, OP_RD, error_set, tags[3]);
     expect_bits(53, 1, 1);
     at(2);
-    expect_error_log(error_log_word(error_set, 12'h800));
+    expect_error_log(error_log_word(error_set, 12'h800, 1));
     at(3);
     expect_error_count(34);
     end_case();
@@ -2155,15 +2292,15 @@
     clear_error_log();
     lookup(OP_RD, 3, two_set, backdoor_tags[0]);
     expect_bits(53, 1, 1);
-    expect_error_log(error_log_word(two_set, 12'h204));
+    expect_error_log(error_log_word(two_set, 12'h204, 3));
     clear_error_log();
     lookup(OP_INV, 4, twelve_set, backdoor_tags[12]);
     expect_bits(53, 1, 1);
-    expect_error_log(error_log_word(twelve_set, 12'hfff));
+    expect_error_log(error_log_word(twelve_set, 12'hfff, 4));
     clear_error_log();
     lookup(OP_WR, 5, mixed_set, random_tag());
     expect_bits(53, 1, 1);
-    expect_error_log(error_log_word(mixed_set, 12'h090));
+    expect_error_log(error_log_word(mixed_set, 12'h090, 5));
     expect_error_count(37);
 
     // random traffic over error and clean sets
@@ -2192,6 +2329,8 @@
     expect_bits(53, 1, 0);
     wait_idle();
 
+    partition_log_cases();
+
     // ERR_COUNT holds at 65,535, and the log still works. Each set gets an injected way 0.
     saturation_a = case_set();
     saturation_b = case_set();
@@ -2209,10 +2348,10 @@
     expect_error_count(65535);
     error_stream(2, saturation_a, saturation_b);
     expect_error_count(65535);
-    expect_error_log(error_log_word(saturation_a, 12'h001));
+    expect_error_log(error_log_word(saturation_a, 12'h001, 0));
     clear_error_log();
     error_stream(1, saturation_b, saturation_a);
-    expect_error_log(error_log_word(saturation_b, 12'h001));
+    expect_error_log(error_log_word(saturation_b, 12'h001, 0));
     expect_error_count(65535);
     wait_idle();
     $display("%0t ps: %0d error lookups in %0d cycles, ERR_COUNT %0d", $time,
