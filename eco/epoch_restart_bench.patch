diff -ru a/tb/giglio_llc_tb.sv b/tb/giglio_llc_tb.sv
--- a/tb/giglio_llc_tb.sv
+++ b/tb/giglio_llc_tb.sv
@@ -162,6 +162,8 @@
   bit           last_shadow_hit = 1'b0;
   longint       epoch_end_cycles [$];
   longint       install_cycles [$];
+  longint       epoch_end_flits [$];
+  longint       install_flits [$];
   longint       epoch_restart_cycle = 0;
   bit           check_epoch_timing = 1'b0;
 
@@ -247,12 +249,14 @@
         end
       end
       epoch_end_cycles.push_back(seen_cycle);
+      epoch_end_flits.push_back(sampled_cycle);
       epoch_restart_cycle = seen_cycle;
       $display("%0t ps: epoch end seen at cycle %0d (epoch %0d)", $time, seen_cycle,
                model.epoch_count);
     end
     if (model.last_install) begin
       install_cycles.push_back(seen_cycle);
+      install_flits.push_back(sampled_cycle);
       $display("%0t ps: quota install seen at cycle %0d, quotas %0d %0d %0d %0d %0d %0d %0d %0d",
                $time, seen_cycle, model.quota[0], model.quota[1], model.quota[2], model.quota[3],
                model.quota[4], model.quota[5], model.quota[6], model.quota[7]);
@@ -1817,6 +1821,239 @@
       random_lookup(70, mixed_sets[stimulus.below(mixed_sets.size())]);
       throttle(3);
     end
+
+    epoch_restart_cases();
+  endtask
+
+  // Epoch ends and quota installs against configuration accesses. Each access is timed from an
+  // EPOCH_LEN write and has three RD hits one a cycle on each side, so that every write and
+  // access meets the same pipeline state. An access sent one epoch length after such a write
+  // then reaches the monitor in the end cycle.
+
+  int        epoch_sets [8];
+  bit [29:0] epoch_tags [8];
+  int        epoch_turn = 0;
+  int        flit_lag = 0;
+  int        end_lead = 0;
+  int        install_lead = 0;
+  int        counted_set = (20 << 6) | 2;
+  bit [29:0] counted_tags [2];
+  bit        fixed_high = 1'b0;
+  bit        quota_high = 1'b0;
+  bit        offset_moved = 1'b0;
+
+  function automatic string signed_text(int value);
+    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
+  endfunction
+
+  function automatic int flit_offset(longint flit);
+    return int'(flit - case_start) - flit_lag;
+  endfunction
+
+  // Bit of a lookup from the first lookup flit that shows the change (-1: not stated). Behind
+  // the access a lookup waits, so only the new value is certain there.
+  function automatic int bit_at(longint flit, longint change, bit previous, bit ahead);
+    if (flit >= change) begin
+      return int'(!previous);
+    end
+    return ahead ? int'(previous) : -1;
+  endfunction
+
+  task automatic epoch_lookup(longint flit, int epoch = -1, int gen = -1);
+    at(flit_offset(flit));
+    lookup(OP_RD, 1, epoch_sets[epoch_turn], epoch_tags[epoch_turn]);
+    epoch_turn = (epoch_turn + 1) % 8;
+    if (epoch >= 0) begin
+      expect_bits(57, 1, epoch);
+    end
+    if (gen >= 0) begin
+      expect_bits(58, 1, gen);
+    end
+  endtask
+
+  task automatic epoch_setup(bit [31:0] length, output longint flit);
+    int epoch;
+    int gen;
+    epoch = int'(model.epoch_bit);
+    gen = model.install_pending ? -1 : int'(model.gen_bit);
+    begin_case("epoch_setup");
+    flit = case_start + flit_lag + 3;
+    for (longint f = flit - 3; f <= flit + 3; f++) begin
+      if (f == flit) begin
+        at(flit_offset(f));
+        config_write(REG_EPOCH_LEN, length);
+        expect_bits(53, 1, 0);
+        expect_bits(57, 1, epoch);
+      end else begin
+        epoch_lookup(f, epoch, gen);
+      end
+    end
+    end_case();
+  endtask
+
+  task automatic epoch_access(int kind);
+    case (kind)
+      0: config_read(REG_EPOCH_COUNT);
+      1: config_read(REG_QUOTA_GEN);
+      2: config_read(REG_QUOTA + 8'd5);
+      3: config_read(REG_HITS + 8'(16 * 2 + 1));
+      4: begin
+        fixed_high = !fixed_high;
+        config_write(REG_FIXED + 8'd7, fixed_high ? 32'h13 : 32'h11);
+        expect_bits(53, 1, 0);
+      end
+      default: begin
+        offset_moved = !offset_moved;
+        config_write(REG_OFFSET + 8'd4, offset_moved ? 32'd12 : 32'd4);
+        expect_bits(53, 1, 0);
+      end
+    endcase
+  endtask
+
+  // A quota that the coming install changes, or hits in the counter read
+  task automatic epoch_access_prepare(int kind);
+    if (kind == 2) begin
+      quota_high = !quota_high;
+      config_write(REG_FIXED + 8'd5, quota_high ? 32'h14 : 32'h12);
+      expect_bits(53, 1, 0);
+    end
+    if (kind == 3) begin
+      for (int i = 0; i < 8; i++) begin
+        lookup(OP_RD, 2, counted_set, counted_tags[i % 2]);
+        throttle(1);
+      end
+    end
+    wait_idle();
+  endtask
+
+  task automatic epoch_restart_cases();
+    string     kinds [6] = '{"epoch_count_read", "quota_gen_read", "quota_read", "hits_read",
+                             "fixed_write", "offset_write"};
+    string     places [2] = '{"_end", "_install"};
+    longint    setup;
+    longint    access;
+    longint    change;
+    longint    installed;
+    longint    first;
+    bit [31:0] length;
+    bit [31:0] count;
+    bit [7:0]  txn;
+    bit        epoch;
+    bit        gen;
+    bit        after;
+    int        ends;
+    int        installs;
+
+    // about 110 epochs of the minimum length
+    cycle_limit = cycle + 110 * 4200 + 20000;
+
+    // resident lines for the hits
+    foreach (epoch_sets[i]) begin
+      epoch_sets[i] = case_set();
+      epoch_tags[i] = random_tag();
+      lookup(OP_RD, 1, epoch_sets[i], epoch_tags[i]);
+      throttle();
+    end
+    counted_tags[0] = random_tag();
+    counted_tags[1] = counted_tags[0] ^ 30'd1;
+    config_write(REG_EPOCH_LEN, 32'd4096);
+    wait_idle(100);
+
+    begin_case("epoch_flit_lag");
+    at(0);
+    txn = next_txn;
+    lookup(OP_RD, 1, epoch_sets[0], epoch_tags[0]);
+    end_case();
+    flit_lag = int'(mesh.flit_cycle[txn] - case_start);
+
+    // first end and install, from a write far from any end
+    ends = epoch_end_flits.size();
+    installs = install_flits.size();
+    epoch_setup(32'd4096, setup);
+    first = setup + 4096 - 24;
+    begin_case("epoch_end_offset");
+    for (longint f = first; f <= first + 64; f++) begin
+      epoch_lookup(f);
+    end
+    end_case();
+    if (epoch_end_flits.size() != ends + 1 || install_flits.size() != installs + 1) begin
+      fail($sformatf("%0d epoch ends and %0d installs after the EPOCH_LEN write, expected one each",
+                     epoch_end_flits.size() - ends, install_flits.size() - installs));
+      return;
+    end
+    if (epoch_end_flits[$] <= first || install_flits[$] <= first ||
+        install_flits[$] > first + 64) begin
+      fail("the first epoch end or install fell outside the lookups sent for it");
+      return;
+    end
+    end_lead = int'(epoch_end_flits[$] - setup) - 4096;
+    install_lead = int'(install_flits[$] - setup) - 4096;
+    $display("%0t ps: end shown %0d cycles after the EPOCH_LEN write, install %0d", $time,
+             epoch_end_flits[$] - setup, install_flits[$] - setup);
+
+    // EPOCH_LEN writes from five cycles before the end cycle to five after
+    for (int d = -5; d <= 5; d++) begin
+      epoch_setup(32'd4096, setup);
+      access = setup + 4096 + d;
+      change = setup + 4096 + end_lead;
+      length = 32'd4096 + 32'(3 * (d + 5) + 1);
+      epoch = model.epoch_bit;
+      count = model.epoch_count;
+      after = d >= 0 ? !epoch : epoch;
+      begin_case({"epoch_len_write_end", signed_text(d)});
+      for (longint f = access - 3; f < access; f++) begin
+        epoch_lookup(f, f >= change ? !epoch : epoch);
+      end
+      at(flit_offset(access));
+      config_write(REG_EPOCH_LEN, length);
+      expect_bits(53, 1, 0);
+      expect_bits(57, 1, after);
+      for (longint f = access + 1; f <= access + 3; f++) begin
+        epoch_lookup(f, after);
+      end
+      at(flit_offset(access + 4));
+      config_read(REG_EPOCH_COUNT);
+      expect_bits(21, 32, count + 32'(d >= 0));
+      end_case();
+
+      // next end one new length after the write
+      change = access + length + end_lead;
+      begin_case({"epoch_len_next_end", signed_text(d)});
+      for (longint f = change - 2; f <= change + 1; f++) begin
+        epoch_lookup(f, f >= change ? !after : after);
+      end
+      end_case();
+    end
+
+    // the other accesses from three cycles before the end cycle to three after, then the same
+    // around the install
+    for (int around = 0; around < 2; around++) begin
+      for (int kind = 0; kind < 6; kind++) begin
+        for (int d = -3; d <= 3; d++) begin
+          epoch_access_prepare(kind);
+          epoch_setup(32'd4096, setup);
+          epoch = model.epoch_bit;
+          gen = model.gen_bit;
+          access = setup + 4096 + d + (around == 1 ? install_lead - end_lead : 0);
+          change = setup + 4096 + end_lead;
+          installed = setup + 4096 + install_lead;
+          begin_case({kinds[kind], places[around], signed_text(d)});
+          for (longint f = access - 3; f <= access + 3; f++) begin
+            if (f == access) begin
+              at(flit_offset(f));
+              epoch_access(kind);
+            end else begin
+              epoch_lookup(f, bit_at(f, change, epoch, f < access),
+                           bit_at(f, installed, gen, f < access));
+            end
+          end
+          end_case();
+          config_read(REG_QUOTA + 8'd7);
+        end
+      end
+    end
+    config_write(REG_OFFSET + 8'd4, 32'd4);
+    wait_idle();
   endtask
 
   // Hit counter (6, 1) passes 65,535 within one epoch and must stay there. Partitions 0 to 5 are
