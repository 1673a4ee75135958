`timescale 1ns/1ps

// Self-checking top-level testbench of Giglio-LLC
module giglio_llc_tb;
  import llc_tb_pkg::*;
  import llc_ref_pkg::*;

  localparam int INIT_CYCLES = 2048;
  localparam int RESET_CYCLES = 16;

  typedef struct {
    bank_command_t command;
    longint        sampled_cycle;
    int            expected_latency;
    bit [95:0]     request;
  } expected_t;

  typedef struct {
    bank_command_t command;
    longint        first_cycle;
  } observed_t;

  // Clocks and run options

  real       period_ns = 1.111;
  string     test_name = "random";
  int        seed = 1;
  longint    cycle_limit = 40000;
  bit        verbose = 1'b0;

  logic clk = 1'b0;
  logic bus_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mesh_reset = 1'b1;

  initial begin : main_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : bus_clock
    #0.287;
    forever begin
      #0.625 bus_clk = 1'b1;
      #0.625 bus_clk = 1'b0;
    end
  end

  // Ports

  logic         req_valid;
  logic [95:0]  req_flit;
  logic         req_credit;
  logic         rsp_valid;
  logic [63:0]  rsp_flit;
  logic         rsp_credit;
  logic         bank_valid;
  logic         bank_ready;
  logic [2:0]   bank_op;
  logic [10:0]  bank_set;
  logic [3:0]   bank_way;
  logic [7:0]   bank_txn;
  logic [575:0] bus_we_in;
  logic [575:0] bus_we_out;
  logic [575:0] bus_ew_in;
  logic [575:0] bus_ew_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  giglio_llc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_flit   (req_flit),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_flit   (rsp_flit),
    .rsp_credit (rsp_credit),
    .bank_valid (bank_valid),
    .bank_ready (bank_ready),
    .bank_op    (bank_op),
    .bank_set   (bank_set),
    .bank_way   (bank_way),
    .bank_txn   (bank_txn),
    .bus_clk    (bus_clk),
    .bus_we_in  (bus_we_in),
    .bus_we_out (bus_we_out),
    .bus_ew_in  (bus_ew_in),
    .bus_ew_out (bus_ew_out),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  llc_mesh_stop mesh (
    .clk        (clk),
    .reset      (mesh_reset),
    .req_valid  (req_valid),
    .req_flit   (req_flit),
    .req_credit (req_credit),
    .rsp_valid  (rsp_valid),
    .rsp_flit   (rsp_flit),
    .rsp_credit (rsp_credit)
  );

  llc_bank_model bank (
    .clk        (clk),
    .reset      (mesh_reset),
    .bank_valid (bank_valid),
    .bank_ready (bank_ready),
    .bank_op    (bank_op),
    .bank_set   (bank_set),
    .bank_way   (bank_way),
    .bank_txn   (bank_txn)
  );

  llc_bus_stream #(.LANE(0)) west_to_east (
    .bus_clk  (bus_clk),
    .word_in  (bus_we_in),
    .word_out (bus_we_out)
  );

  llc_bus_stream #(.LANE(1)) east_to_west (
    .bus_clk  (bus_clk),
    .word_in  (bus_ew_in),
    .word_out (bus_ew_out)
  );

  // Scoreboard state

  llc_ref_model model;
  llc_random    stimulus;
  expected_t    expected_commands [$];
  observed_t    observed_commands [$];
  int           latency_kind [256];
  bit [7:0]     next_txn = '0;
  longint       cycle = 0;

  bit           quiet = 1'b1;
  longint       quiet_from = 4;
  longint       reset_rise_cycle = 0;
  int           init_length = 0;
  int           resets = 0;

  int           latency_max = -1;
  int           latency_measured = 0;
  int           responses_checked = 0;
  int           commands_checked = 0;
  longint       last_response_cycle = 0;
  bit [63:0]    last_response = '0;
  bit [95:0]    last_request = '0;
  bit           last_shadow_hit = 1'b0;
  longint       epoch_end_cycles [$];
  longint       install_cycles [$];
  longint       epoch_restart_cycle = 0;
  bit           check_epoch_timing = 1'b0;

  // coverage of the ordering cases
  int cover_drop_then_read = 0;
  int cover_sample_then_read = 0;
  int cover_miss_then_install = 0;
  int cover_miss_then_fixed = 0;
  int cover_watch_dirty_eviction = 0;
  int cover_watch_clean_eviction = 0;
  bit [40:0] watch_line = '0;
  bit watch_enable = 1'b0;

  // response bits that a directed case states for one of its requests
  bit [63:0] expect_mask [256];
  bit [63:0] expect_value [256];
  string     case_name = "";

  // Response and command checking

  task automatic check_response(bit [95:0] request, longint sampled_cycle, bit [63:0] observed,
                                longint seen_cycle);
    bit [63:0]     expected;
    bank_command_t command;
    expected = model.process(request, observed, command);
    responses_checked++;
    if (verbose) begin
      $display("%0d: %s (flit at %0d) -> %s", seen_cycle, describe_request(request), sampled_cycle,
               describe_response(observed));
    end

    if (model.note != "") begin
      fail($sformatf("model: %s, at request %s, response %s", model.note, describe_request(request),
                     describe_response(observed)));
    end
    if (expected !== observed) begin
      fail($sformatf("response mismatch for %s\n    expected %s\n    seen     %s",
                     describe_request(request), describe_response(expected),
                     describe_response(observed)));
    end
    if ((observed & expect_mask[request[14:7]]) != expect_value[request[14:7]]) begin
      fail($sformatf("%s: %s answered %s, the case requires bits %h to be %h", case_name,
                     describe_request(request), describe_response(observed),
                     expect_mask[request[14:7]], expect_value[request[14:7]]));
    end
    expect_mask[request[14:7]] = '0;
    expect_value[request[14:7]] = '0;

    // ordering coverage
    if (request[3:0] == OP_CFG_RD && request[63:56] == REG_DROP_COUNT && last_response[55] &&
        last_request[3:0] == OP_RD) begin
      cover_drop_then_read++;
    end
    if (request[3:0] == OP_CFG_RD && request[63:56] >= REG_HITS && last_shadow_hit &&
        last_request[14:7] == request[14:7] - 8'd1) begin
      cover_sample_then_read++;
    end
    if (model.last_install && last_request[3:0] <= OP_WR && last_response[12] == 1'b0 &&
        last_response[53] == 1'b0 && last_response[54] == 1'b0) begin
      cover_miss_then_install++;
    end
    if (request[3:0] == OP_CFG_WR && request[63:56] >= REG_FIXED && request[63:56] < REG_QUOTA &&
        last_request[3:0] <= OP_WR && last_response[12] == 1'b0 &&
        last_request[14:7] == request[14:7] - 8'd1) begin
      cover_miss_then_fixed++;
    end
    if (watch_enable && model.last_fill && observed[19] &&
        {observed[50:21], request[25:15]} == watch_line) begin
      if (observed[20]) begin
        cover_watch_dirty_eviction++;
      end else begin
        cover_watch_clean_eviction++;
      end
    end

    // epoch ends and installs, with their timing where the test keeps traffic dense
    if (model.last_epoch_end) begin
      if (check_epoch_timing) begin
        if (seen_cycle - epoch_restart_cycle < longint'(model.epoch_length) - 64 ||
            seen_cycle - epoch_restart_cycle > longint'(model.epoch_length) + 64) begin
          fail($sformatf("epoch end seen %0d cycles after the last one, epoch length %0d",
                         seen_cycle - epoch_restart_cycle, model.epoch_length));
        end
      end
      epoch_end_cycles.push_back(seen_cycle);
      epoch_restart_cycle = seen_cycle;
      $display("%0t ps: epoch end seen at cycle %0d (epoch %0d)", $time, seen_cycle,
               model.epoch_count);
    end
    if (model.last_install) begin
      install_cycles.push_back(seen_cycle);
      $display("%0t ps: quota install seen at cycle %0d, quotas %0d %0d %0d %0d %0d %0d %0d %0d",
               $time, seen_cycle, model.quota[0], model.quota[1], model.quota[2], model.quota[3],
               model.quota[4], model.quota[5], model.quota[6], model.quota[7]);
    end
    if (request[3:0] == OP_CFG_WR && request[63:56] == REG_EPOCH_LEN && !observed[53]) begin
      epoch_restart_cycle = seen_cycle;
    end

    if (command.valid) begin
      expected_commands.push_back('{command: command, sampled_cycle: sampled_cycle,
                                    expected_latency: latency_kind[request[14:7]],
                                    request: request});
      if (command.op == BANK_FILL_EVICT || command.op == BANK_WRITE_EVICT) begin
        bank.expect_eviction(command.txn, {expected[50:21], command.set});
      end
    end
    latency_kind[request[14:7]] = 0;
    last_shadow_hit = model.last_shadow_hit;
    last_response = observed;
    last_request = request;
    last_response_cycle = seen_cycle;
  endtask

  task automatic match_commands();
    expected_t expected;
    observed_t observed;
    int latency;
    while (expected_commands.size() > 0 && observed_commands.size() > 0) begin
      expected = expected_commands.pop_front();
      observed = observed_commands.pop_front();
      commands_checked++;
      if (observed.command !== expected.command) begin
        fail($sformatf("bank command %s, expected %s for %s", describe_command(observed.command),
                       describe_command(expected.command), describe_request(expected.request)));
      end else if (expected.expected_latency != 0) begin
        latency = int'(observed.first_cycle - expected.sampled_cycle);
        latency_measured++;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != expected.expected_latency) begin
          fail($sformatf("bank command %s came %0d cycles after its flit, expected %0d",
                         describe_command(observed.command), latency, expected.expected_latency));
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;

    // reset and initialization: every output quiet until the first credit
    if (quiet && cycle >= quiet_from) begin
      if (rsp_valid) begin
        fail("rsp_valid during reset or initialization");
      end
      if (bank_valid) begin
        fail("bank_valid during reset or initialization");
      end
      if (req_credit) begin
        if (rst_n !== 1'b1 || cycle - reset_rise_cycle < longint'(INIT_CYCLES)) begin
          fail($sformatf("req_credit %0d cycles after rst_n rose, before initialization could end",
                         cycle - reset_rise_cycle));
        end
        quiet = 1'b0;
        init_length = int'(cycle - reset_rise_cycle);
      end
    end

    // Only what the models took at earlier edges is checked here, so that the order in which
    // the simulator runs the processes of one edge changes nothing.
    if (!mesh_reset) begin
      while (mesh.response_queue.size() > 0 && mesh.response_queue[0].cycle < cycle) begin
        if (mesh.sent_queue.size() == 0) begin
          fail($sformatf("response with no request outstanding: %s",
                         describe_response(mesh.response_queue[0].flit)));
          void'(mesh.response_queue.pop_front());
        end else begin
          check_response(mesh.sent_queue[0].flit, mesh.sent_queue[0].cycle,
                         mesh.response_queue[0].flit, mesh.response_queue[0].cycle);
          void'(mesh.sent_queue.pop_front());
          void'(mesh.response_queue.pop_front());
        end
      end
      while (bank.accepted_queue.size() > 0 && bank.accepted_queue[0].cycle < cycle) begin
        observed_commands.push_back('{command: bank.accepted_queue[0].command,
                                      first_cycle: bank.accepted_queue[0].first_cycle});
        void'(bank.accepted_queue.pop_front());
      end
      match_commands();
      if (observed_commands.size() > 64) begin
        fail($sformatf("%0d bank commands with no response: first %s", observed_commands.size(),
                       describe_command(observed_commands[0].command)));
        observed_commands.delete();
      end
      if (mesh.sent_queue.size() > 0 && cycle - mesh.sent_queue[0].cycle > 4000) begin
        fail($sformatf("no response for %s after 4000 cycles",
                       describe_request(mesh.sent_queue[0].flit)));
        void'(mesh.sent_queue.pop_front());
      end
    end

    if (failures >= failure_limit) begin
      $display("stopping after %0d failures", failures);
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // Stimulus helpers

  function automatic bit [29:0] random_tag();
    return 30'(stimulus.next());
  endfunction

  task automatic push(bit [95:0] flit, int latency = 0);
    flit[14:7] = next_txn;
    latency_kind[next_txn] = latency;
    bank.note_request(next_txn, {flit[55:26], flit[25:15]});
    mesh.send_queue.push_back(flit);
    next_txn++;
  endtask

  // Fields that an opcode does not use carry random values. Every random draw is made in a
  // statement of its own, so that each simulator sees the same stimulus for a seed.
  task automatic lookup(bit [3:0] opcode, int partition, int set, bit [29:0] tag, int latency = 0);
    bit [31:0] data;
    bit [7:0]  address;
    data = stimulus.next();
    address = 8'(stimulus.next());
    push(make_flit(opcode, 3'(partition), 8'd0, 11'(set), tag, address, data), latency);
  endtask

  task automatic config_request(bit [3:0] opcode, bit [7:0] address, bit [31:0] data);
    bit [95:0] flit;
    flit[63:0] = stimulus.next64();
    flit[3:0] = opcode;
    flit[63:56] = address;
    flit[95:64] = data;
    push(flit);
  endtask

  task automatic config_read(bit [7:0] address);
    config_request(OP_CFG_RD, address, stimulus.next());
  endtask

  task automatic config_write(bit [7:0] address, bit [31:0] data);
    config_request(OP_CFG_WR, address, data);
  endtask

  task automatic gap(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic throttle(int depth = 2);
    while (mesh.send_queue.size() > depth) begin
      @(negedge clk);
    end
  endtask

  function automatic bit block_idle();
    return mesh.send_queue.size() == 0 && mesh.sent_queue.size() == 0 &&
           mesh.response_queue.size() == 0 && expected_commands.size() == 0 &&
           observed_commands.size() == 0 && bank.accepted_queue.size() == 0 &&
           mesh.depth_known && mesh.request_credits == mesh.queue_depth;
  endfunction

  task automatic wait_idle(int extra = 8);
    longint start;
    start = cycle;
    while (!block_idle()) begin
      @(negedge clk);
      if (cycle - start > 6000) begin
        fail($sformatf("block not idle after 6000 cycles: %0d to send, %0d unanswered, %0d credits",
                       mesh.send_queue.size(), mesh.sent_queue.size(), mesh.request_credits));
        finish_run();
      end
    end
    gap(extra);
  endtask

  // Lookups on an idle block, sent in consecutive cycles, with their latency checked.
  task automatic measured(bit [3:0] op_a, int part_a, int set_a, bit [29:0] tag_a,
                          bit [3:0] op_b = 4'hf, int part_b = 0, int set_b = 0,
                          bit [29:0] tag_b = '0);
    bit saved;
    saved = bank.force_ready;
    bank.force_ready = 1'b1;
    wait_idle();
    lookup(op_a, part_a, set_a, tag_a, 7);
    if (op_b != 4'hf) begin
      lookup(op_b, part_b, set_b, tag_b, set_b == set_a ? 8 : 7);
    end
    wait_idle(2);
    bank.force_ready = saved;
  endtask

  // Directed cases: each starts on an idle block with bank_ready high, and sends its flits in
  // the cycles given to at(), counted from the first.
  typedef struct {
    bit [7:0] txn;
    int       offset;
  } planned_t;

  planned_t case_plan [$];
  longint   case_start = 0;
  bit       case_ready_saved = 1'b0;
  int       case_set_count = 0;

  // Sets that the other parts of a run leave alone and that no partition samples under the
  // default offsets
  function automatic int case_set();
    case_set_count++;
    return ((case_set_count % 32) << 6) | (51 + case_set_count / 32);
  endfunction

  task automatic begin_case(string name);
    wait_idle();
    case_ready_saved = bank.force_ready;
    bank.force_ready = 1'b1;
    gap(2);
    case_name = name;
    case_plan.delete();
    case_start = cycle;
    $display("%0t ps: case %s", $time, name);
  endtask

  task automatic at(int offset);
    while (cycle - case_start < longint'(offset)) begin
      @(negedge clk);
    end
    case_plan.push_back('{txn: next_txn, offset: offset});
  endtask

  task automatic step(int offset, bit [3:0] opcode, int set, bit [29:0] tag, int latency = 0);
    at(offset);
    lookup(opcode, 1, set, tag, latency);
  endtask

  // Response bits that the case states for the request just pushed
  task automatic expect_bits(int low, int width, bit [31:0] value);
    bit [7:0] txn;
    txn = next_txn - 8'd1;
    for (int b = 0; b < width; b++) begin
      expect_mask[txn][low + b] = 1'b1;
      expect_value[txn][low + b] = value[b];
    end
  endtask

  // The flits must leave in the planned cycles whenever the mesh stop holds a credit for each,
  // which it does when the case fits in the request queue.
  task automatic end_case();
    longint first;
    longint seen;
    while (mesh.send_queue.size() > 0) begin
      @(negedge clk);
    end
    first = mesh.flit_cycle[case_plan[0].txn];
    foreach (case_plan[i]) begin
      seen = mesh.flit_cycle[case_plan[i].txn] - first;
      if (seen != longint'(case_plan[i].offset - case_plan[0].offset)) begin
        if (case_plan.size() <= mesh.queue_depth) begin
          fail($sformatf("%s: flit %0d left in cycle %0d, planned for %0d", case_name, i, seen,
                         case_plan[i].offset));
        end else begin
          $display("%0t ps: %s: flit %0d left in cycle %0d, planned for %0d, with %0d flits on %0d credits",
                   $time, case_name, i, seen, case_plan[i].offset, case_plan.size(),
                   mesh.queue_depth);
        end
        break;
      end
    end
    wait_idle();
    bank.force_ready = case_ready_saved;
    case_name = "";
  endtask

  // RD misses of new lines, 20 cycles apart, until the set is full and two more, so that the
  // last two victims show the ages that the case left in the set
  task automatic age_probe(int set);
    int misses;
    wait_idle();
    misses = WAYS - model.valid_ways(set) + 2;
    for (int i = 0; i < misses; i++) begin
      lookup(OP_RD, 1, set, random_tag());
      gap(20);
    end
    wait_idle();
  endtask

  task automatic abandon();
    mesh.send_queue.delete();
    mesh.sent_queue.delete();
    mesh.response_queue.delete();
    bank.accepted_queue.delete();
    expected_commands.delete();
    observed_commands.delete();
    for (int i = 0; i < 256; i++) begin
      latency_kind[i] = 0;
      expect_mask[i] = '0;
      expect_value[i] = '0;
    end
    model.reset();
    last_response = '0;
    last_request = '0;
  endtask

  // Pulse rst_n for the given length, with the mesh stop's own reset released mesh_skew cycles
  // after rst_n rises (negative: before). The fall lands at a point inside the cycle.
  task automatic pulse_reset(int low_cycles, int mesh_skew, real phase_ns, bit noise);
    @(negedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    mesh_reset = 1'b1;
    abandon();
    quiet = 1'b1;
    quiet_from = cycle + 4;
    resets++;
    #(period_ns * 4.0);
    mesh.reset_noise = noise;
    #(period_ns * real'(low_cycles - 6 + (mesh_skew < 0 ? mesh_skew : 0)));
    mesh.reset_noise = 1'b0;
    #(period_ns * 2.0);
    if (mesh_skew < 0) begin
      mesh_reset = 1'b0;
      #(period_ns * real'(-mesh_skew));
    end
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    if (mesh_skew >= 0) begin
      #(period_ns * real'(mesh_skew));
      mesh_reset = 1'b0;
    end
    @(negedge clk);
  endtask

  // Reset with the two ends a clock apart. Called at a falling edge, where rst_n changes, so
  // that the block's first edge in reset is the third rising edge after the fall and its first
  // edge out of it the third after the rise. The mesh stop and the bank model enter and leave
  // reset at those edges, moved by entry_skew and release_skew clocks (positive: later). With
  // a glitch, rst_n rises for one clock and falls again for that many cycles before the release.
  bit [1:0] ports_at_entry = '0;

  task automatic drive_reset(int low_cycles, int entry_skew, int release_skew, bit parting,
                             bit noise, int glitch_low = 0);
    rst_n = 1'b0;
    quiet = 1'b1;
    quiet_from = cycle + 4;
    resets++;
    gap(1 + entry_skew);
    mesh.parting_shot = parting;
    gap(1);
    mesh_reset = 1'b1;
    abandon();
    mesh.reset_noise = noise;
    if (entry_skew < 0) begin
      gap(-entry_skew);
    end
    ports_at_entry = {rsp_valid, req_credit};
    gap(low_cycles - 2 - (entry_skew < 0 ? 0 : entry_skew) - 2);
    mesh.reset_noise = 1'b0;
    gap(2);
    if (glitch_low > 0) begin
      rst_n = 1'b1;
      gap(1);
      rst_n = 1'b0;
      gap(glitch_low);
    end
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    gap(2 + release_skew);
    mesh_reset = 1'b0;
  endtask

  task automatic wait_ready();
    longint start;
    start = cycle;
    while (quiet || mesh.request_credits == 0 || !mesh.depth_known) begin
      @(negedge clk);
      if (cycle - start > longint'(INIT_CYCLES) + 400) begin
        fail("no request credit after reset");
        finish_run();
      end
    end
  endtask

  task automatic start_block(int mesh_skew);
    rst_n = 1'b0;
    mesh_reset = 1'b1;
    quiet = 1'b1;
    quiet_from = 4;
    gap(24);
    if (mesh_skew < 0) begin
      mesh_reset = 1'b0;
      gap(-mesh_skew);
    end
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    if (mesh_skew >= 0) begin
      gap(mesh_skew);
      mesh_reset = 1'b0;
    end
    wait_ready();
  endtask

  // Random traffic

  int        pool_sets [$];
  bit [29:0] pool_tags [$];
  int        percent_write = 25;
  int        percent_invalidate = 8;
  int        percent_config = 6;
  int        percent_reserved = 1;
  int        gap_percent = 40;
  int        gap_max = 3;

  task automatic make_pools(int sets, int tags);
    int set;
    bit [29:0] tag;
    pool_sets.delete();
    pool_tags.delete();
    for (int i = 0; i < sets; i++) begin
      // mostly sets that some partition samples under the default offsets
      set = stimulus.below(32) << 6;
      if (i % 4 == 3) begin
        set = set | stimulus.range(8, 63);
      end else begin
        set = set | stimulus.below(8);
      end
      pool_sets.push_back(set);
    end
    for (int i = 0; i < tags; i++) begin
      if (i >= 4 && i % 5 == 0) begin
        // same partial tag as an earlier one, to alias in the shadow entries
          tag = random_tag();
        pool_tags.push_back({tag[29:16], pool_tags[i - 4][15:0]});
      end else begin
        pool_tags.push_back(random_tag());
      end
    end
  endtask

  function automatic bit [3:0] random_op(int percent_read);
    return stimulus.chance(percent_read) ? OP_RD : OP_WR;
  endfunction

  function automatic int pick_partition(int set);
    if (set % 64 < 8 && stimulus.chance(50)) begin
      return set % 64;
    end
    return stimulus.below(8);
  endfunction

  task automatic random_config();
    int choice;
    int p;
    int value;
    bit [31:0] data;
    choice = stimulus.below(100);
    p = stimulus.below(8);
    value = stimulus.below(8);
    data = stimulus.next();
    if (choice < 55) begin
      case (stimulus.below(9))
        0: config_read(8'(stimulus.below(6)));
        1: config_read(REG_OFFSET + 8'(p));
        2: config_read(REG_FIXED + 8'(p));
        3: config_read(REG_QUOTA + 8'(p));
        4: config_read(REG_HITS + 8'(16 * p + stimulus.below(12)));
        5: config_read(REG_HITS + 8'(16 * p + stimulus.range(12, 15)));
        6: config_read(8'(stimulus.range(6, 7)));
        7: config_read(8'(stimulus.range(32, 127)));
        default: config_read(REG_DROP_COUNT + 8'(stimulus.below(2)));
      endcase
    end else if (choice < 70) begin
      config_write(REG_FIXED + 8'(p), {27'd0, stimulus.chance(60),
                                       4'(stimulus.below(15))});
    end else if (choice < 78) begin
      config_write(REG_OFFSET + 8'(p), stimulus.chance(70) ? 32'(p) : 32'(value));
    end else if (choice < 84) begin
      config_write(REG_EPOCH_LEN, 32'(stimulus.below(4096)));
    end else if (choice < 92) begin
      config_write(8'(stimulus.range(1, 4)), data);
    end else if (choice < 96) begin
      config_write(REG_QUOTA + 8'(p), data);
    end else begin
      config_write(8'(stimulus.range(128, 255)), data);
    end
  endtask

  task automatic random_request();
    int roll;
    int set;
    int partition;
    bit [3:0] opcode;
    bit [29:0] tag;
    set = pool_sets[stimulus.below(pool_sets.size())];
    tag = pool_tags[stimulus.below(pool_tags.size())];
    roll = stimulus.below(100);
    partition = pick_partition(set);
    if (roll < percent_config) begin
      random_config();
    end else if (roll < percent_config + percent_reserved) begin
      opcode = 4'(stimulus.range(5, 15));
      lookup(opcode, partition, set, tag);
    end else if (roll < percent_config + percent_reserved + percent_invalidate) begin
      lookup(OP_INV, partition, set, tag);
    end else if (roll < percent_config + percent_reserved + percent_invalidate + percent_write) begin
      lookup(OP_WR, partition, set, tag);
    end else begin
      lookup(OP_RD, partition, set, tag);
    end
  endtask

  task automatic random_lookup(int percent_read, int set);
    bit [3:0] opcode;
    int partition;
    opcode = random_op(percent_read);
    partition = stimulus.below(8);
    lookup(opcode, partition, set, random_tag());
  endtask

  task automatic random_traffic(int requests);
    for (int i = 0; i < requests; i++) begin
      random_request();
      throttle();
      if (stimulus.chance(gap_percent)) begin
        gap(stimulus.range(1, gap_max));
      end
    end
  endtask

  // A lookup of one of the pool lines on an idle block, alone or with a second one behind it.
  task automatic random_measured();
    int set_a;
    int set_b;
    int part_a;
    int part_b;
    bit [3:0] op_a;
    bit [3:0] op_b;
    bit [29:0] tag_a;
    bit [29:0] tag_b;
    set_a = pool_sets[stimulus.below(pool_sets.size())];
    set_b = pool_sets[stimulus.below(pool_sets.size())];
    if (stimulus.chance(60)) begin
      set_b = set_a;
    end
    part_a = pick_partition(set_a);
    part_b = pick_partition(set_b);
    op_a = random_op(70);
    op_b = random_op(70);
    tag_a = pool_tags[stimulus.below(pool_tags.size())];
    tag_b = pool_tags[stimulus.below(pool_tags.size())];
    if (stimulus.chance(30)) begin
      measured(op_a, part_a, set_a, tag_a);
    end else begin
      measured(op_a, part_a, set_a, tag_a, op_b, part_b, set_b, tag_b);
    end
  endtask

  // Fills a set with lines of fresh tags by one partition, one at a time.
  task automatic fill_set(int set, int count, int partition, ref bit [29:0] tags [$],
                          input bit [3:0] opcode = OP_RD);
    bit [29:0] tag;
    for (int i = 0; i < count; i++) begin
      tag = random_tag();
      tags.push_back(tag);
      lookup(opcode, partition, set, tag);
      throttle();
    end
  endtask

  // Cases of the protocol models (Giglio-LLC protocol models, Cases for the testbench), named
  // there. Each comment gives the rule of the pipeline model whose removal the case exposed.

  // INV of a line whose age update waits, removing that entry when its write is formed (7)
  task automatic case_inv_behind_age();
    int s;
    int t;
    bit [29:0] x;
    bit [29:0] y;
    s = case_set();
    t = case_set();
    x = random_tag();
    y = random_tag();
    begin_case("model_inv_behind_age");
    step(0, OP_RD, t, x);
    step(1, OP_RD, s, x);
    step(2, OP_RD, t, y);
    step(3, OP_INV, s, y);
    step(4, OP_RD, t, y);
    step(6, OP_RD, s, x);
    step(8, OP_INV, s, x);
    step(9, OP_RD, t, x);
    step(11, OP_RD, s, x);
    expect_bits(12, 1, 0);
    step(12, OP_RD, t, x);
    end_case();
  endtask

  // the same with WR, whose word in M carries age 0 and wins over the entry (7, 12)
  task automatic case_wr_behind_age();
    int s;
    int t;
    bit [29:0] x;
    bit [29:0] y;
    s = case_set();
    t = case_set();
    x = random_tag();
    y = random_tag();
    begin_case("model_wr_behind_age");
    step(0, OP_RD, t, x);
    step(1, OP_RD, s, y);
    step(2, OP_RD, t, y);
    step(3, OP_RD, s, y);
    step(5, OP_WR, s, y);
    step(7, OP_RD, s, y);
    expect_bits(12, 1, 1);
    expect_bits(17, 2, STATE_M);
    step(8, OP_RD, t, x);
    end_case();
  endtask

  // age entry made while a fill of its line waits behind writes of other ways, drained only
  // once no write to its set and way waits (8)
  task automatic case_age_behind_fill();
    int s;
    int t;
    bit [29:0] x;
    bit [29:0] y;
    s = case_set();
    t = case_set();
    x = random_tag();
    y = random_tag();
    begin_case("model_age_behind_fill");
    step(0, OP_RD, s, x);
    step(1, OP_RD, t, x);
    step(2, OP_INV, s, x);
    step(3, OP_RD, t, y);
    step(5, OP_RD, t, y);
    step(7, OP_RD, s, x);
    step(9, OP_RD, s, x);
    end_case();
    age_probe(s);
  endtask

  // fill of one way while an age entry of another waits, removing only the entries of the ways
  // it writes (7)
  task automatic case_fill_other_way();
    int s;
    int t;
    bit [29:0] x;
    bit [29:0] y;
    s = case_set();
    t = case_set();
    x = random_tag();
    y = random_tag();
    begin_case("model_fill_other_way");
    step(0, OP_RD, t, x);
    step(1, OP_RD, s, x);
    step(2, OP_RD, t, x);
    step(4, OP_INV, s, y);
    step(5, OP_RD, t, y);
    step(7, OP_RD, s, x);
    step(8, OP_RD, t, x);
    step(9, OP_RD, s, x);
    end_case();
    age_probe(t);
  endtask

  // fill that issues at the edge where a hit makes its age entry, which must not wait for it (8)
  task automatic case_fill_issue_age();
    int s;
    bit [29:0] x;
    s = case_set();
    x = random_tag();
    begin_case("model_fill_issue_age");
    step(0, OP_WR, s, x);
    step(2, OP_RD, s, x);
    step(5, OP_RD, s, x);
    end_case();
    age_probe(s);
  endtask

  // V2 to V1 forwarding and the one-clock same-set hold (3, 4)
  task automatic case_same_set();
    int s;
    int t;
    bit [29:0] x;
    bit [29:0] y;
    s = case_set();
    t = case_set();
    x = random_tag();
    y = random_tag();
    begin_case("model_same_set");
    for (int i = 0; i < 4; i++) begin
      step(i, OP_RD, s, x, i == 0 ? 7 : (i == 1 ? 8 : 0));
      expect_bits(12, 1, i != 0);
    end
    end_case();
    begin_case("model_same_set");
    step(0, OP_RD, t, x, 7);
    expect_bits(12, 1, 0);
    for (int i = 1; i < 5; i++) begin
      step(i, OP_RD, t, y, i == 1 ? 8 : 0);
      expect_bits(12, 1, i != 1);
    end
    end_case();
  endtask

  // lookup read while a write of its set is in the IS register, forwarded from there (5)
  task automatic case_write_in_flight();
    int s;
    bit [29:0] y;
    bit [29:0] z;
    s = case_set();
    y = random_tag();
    z = random_tag();
    begin_case("model_write_in_flight");
    step(0, OP_RD, s, y);
    step(2, OP_RD, s, z);
    step(4, OP_RD, s, z);
    step(6, OP_RD, s, y);
    step(8, OP_RD, s, y);
    end_case();
  endtask

  // dropped age update, which must not be forwarded to the next lookup of its set (4)
  task automatic case_drop_forward();
    int u [4];
    int s;
    bit [29:0] x;
    x = random_tag();
    foreach (u[i]) begin
      u[i] = case_set();
    end
    s = case_set();
    wait_idle();
    foreach (u[i]) begin
      lookup(OP_RD, 1, u[i], x);
      gap(20);
    end
    lookup(OP_RD, 1, s, x);
    gap(20);
    begin_case("model_drop_forward");
    for (int i = 0; i < 4; i++) begin
      step(i, OP_RD, u[i], x);
    end
    step(4, OP_RD, s, x);
    step(5, OP_RD, u[0], x);
    step(6, OP_RD, s, x);
    step(7, OP_RD, u[1], x);
    step(8, OP_RD, s, x);
    end_case();
    age_probe(s);
  endtask

  // fill room counted for every lookup in flight (1)
  task automatic case_fill_room();
    int s;
    int t;
    bit [29:0] x;
    bit [29:0] y;
    s = case_set();
    t = case_set();
    x = random_tag();
    y = random_tag();
    begin_case("model_fill_room");
    for (int round = 0; round < 2; round++) begin
      step(6 * round, OP_RD, t, x);
      step(6 * round + 1, OP_RD, s, y);
      step(6 * round + 2, OP_RD, t, y);
      step(6 * round + 3, OP_RD, s, y);
      step(6 * round + 4, OP_RD, t, y);
      step(6 * round + 5, OP_RD, s, x);
    end
    end_case();
  endtask

  // write-back room counted for the samples in flight, sets 0 and 64 sampled by partition 0
  // after reset (13)
  task automatic case_sample_burst();
    bit [29:0] x;
    x = random_tag();
    begin_case("model_sample_burst");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 5; i++) begin
        at(40 * round + i);
        lookup(OP_RD, 0, i % 2 == 0 ? 64 : 0, x);
      end
    end
    at(45);
    config_read(REG_HITS);
    config_read(REG_HITS + 8'd1);
    config_read(REG_SKIP_COUNT);
    end_case();
  endtask

  // Samples of one shadow entry share a write-back place ("Giglio-LLC interface, Utility
  // monitor"). E, X and Y are entries 9 to 11 of partition 5. The sample of Y in cycle 4 finds
  // E's place in use and E's second sample two cycles before, so it is skipped. The last sample
  // finds only X's place in use, because E's two samples took one place.
  task automatic case_writeback_share();
    int        sets [3];
    bit [29:0] tags [3];
    int        entry [6] = '{0, 0, 1, 2, 0, 1};
    int        offset [6] = '{0, 2, 3, 4, 5, 6};
    bit        skipped [6] = '{0, 0, 0, 1, 0, 0};
    foreach (sets[i]) begin
      sets[i] = ((9 + i) << 6) | int'(model.offset[5]);
      tags[i] = random_tag();
    end

    // resident lines at age 0, so that the case makes no fill and no age update
    wait_idle();
    for (int round = 0; round < 2; round++) begin
      foreach (sets[i]) begin
        lookup(OP_RD, 5, sets[i], tags[i]);
        gap(4);
      end
    end

    begin_case("writeback_share");
    foreach (entry[i]) begin
      at(offset[i]);
      lookup(OP_RD, 5, sets[entry[i]], tags[entry[i]], 7);
      expect_bits(56, 1, skipped[i]);
    end
    end_case();
  endtask

  // offset write against a shadow entry filled under the old offset, which it must empty (16)
  task automatic case_offset_clear();
    bit [29:0] x;
    x = random_tag();
    begin_case("model_offset_clear");
    at(0);
    lookup(OP_RD, 0, 0, x);
    config_write(REG_OFFSET, 32'd1);
    lookup(OP_RD, 0, 1, x);
    config_read(REG_HITS);
    expect_bits(21, 32, 0);
    end_case();
    config_write(REG_OFFSET, 32'd0);
    wait_idle();
  endtask

  // issue stopped by a low bank_ready and then by full response buffers, with the held command
  // unchanged (link rules 3 and 5)
  task automatic case_back_pressure();
    int sets [$];
    bit [29:0] tags [$];
    for (int i = 0; i < 12; i++) begin
      sets.push_back(case_set());
      fill_set(sets[i], 2, 1, tags);
    end
    wait_idle();
    $display("%0t ps: case model_back_pressure, %0d response buffers", $time,
             mesh.response_buffers);
    case_name = "model_back_pressure";
    bank.force_ready = 1'b0;
    bank.stall_percent = 100;
    bank.stall_burst_percent = 0;
    mesh.hold_max = 0;
    for (int i = 0; i < 48; i++) begin
      lookup(i % 3 == 2 ? OP_WR : OP_RD, i % 8, sets[i % 12],
             i % 4 == 3 ? random_tag() : tags[2 * (i % 12) + (i / 12) % 2]);
    end
    gap(40);
    bank.stall_percent = 0;
    mesh.hold_all = 1'b1;
    gap(40);
    mesh.hold_all = 1'b0;
    wait_idle();
    case_name = "";
  endtask

  // A hit at every recency of every partition, in one shadow entry each. The offset writes
  // empty the entries first, twelve misses fill one, and hits in the reverse order find
  // recencies 0 to 11. The partial tags differ by construction.
  task automatic hit_every_counter(int entry);
    bit [29:0] tags [WAYS];
    int set;
    wait_idle();
    for (int p = 0; p < PARTITIONS; p++) begin
      set = (entry << 6) | int'(model.offset[p]);
      config_write(REG_OFFSET + 8'(p), 32'(model.offset[p]));
      for (int i = 0; i < WAYS; i++) begin
        tags[i] = random_tag();
        tags[i][15:0] = 16'(256 * p + 16 * entry + i);
        lookup(OP_RD, p, set, tags[i]);
      end
      for (int i = WAYS - 1; i >= 0; i--) begin
        lookup(OP_RD, p, set, tags[i]);
      end
      throttle(4);
    end
    wait_idle();
  endtask

  task automatic read_every_counter();
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < WAYS; r++) begin
        config_read(REG_HITS + 8'(16 * p + r));
      end
    end
    wait_idle();
  endtask

  // Tests

  task automatic test_random();
    make_pools(10, 22);
    mesh.idle_noise = 1'b1;
    bank.stall_percent = 10;
    bank.stall_burst_percent = 1;
    bank.stall_burst_max = 20;
    bank.fill_delay_max = 12;
    mesh.hold_max = 4;
    config_write(REG_EPOCH_LEN, 32'd4096);
    for (int round = 0; round < 12; round++) begin
      random_traffic(220);
      random_measured();
    end
    wait_idle();
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_QUOTA + 8'(p));
    end
    config_read(REG_EPOCH_COUNT);
    config_read(REG_QUOTA_GEN);
  endtask

  task automatic test_sameset();
    bit [29:0] tags [$];
    bit [29:0] a;
    bit [29:0] b;
    int set;
    int p;
    int q;

    case_same_set();
    case_write_in_flight();
    case_fill_room();

    for (int round = 0; round < 3; round++) begin
      for (int kind = 0; kind < 14; kind++) begin
        set = (round == 1) ? ((kind << 6) | 3) : ('h200 + 16 * kind + round);
        p = (round == 1) ? 3 : stimulus.below(8);
        q = stimulus.below(8);
        if (stimulus.chance(50)) begin
          q = p;
        end
        tags.delete();
        a = random_tag();
        b = random_tag();
        case (kind)
          0: measured(OP_RD, p, set, a, OP_RD, q, set, b);
          1: measured(OP_RD, p, set, a, OP_RD, q, set, a);
          2: measured(OP_RD, p, set, a, OP_WR, q, set, a);
          3: begin
            fill_set(set, 3, p, tags);
            measured(OP_RD, p, set, tags[1], OP_RD, q, set, tags[1]);
          end
          4: begin
            fill_set(set, 3, p, tags);
            measured(OP_RD, p, set, tags[2], OP_WR, q, set, tags[2]);
          end
          5: begin
            fill_set(set, 3, p, tags);
            measured(OP_WR, p, set, tags[0], OP_RD, q, set, tags[0]);
          end
          6: begin
            fill_set(set, 12, p, tags);
            fill_set(set, 2, q, tags);
            measured(OP_RD, p, set, a, OP_RD, q, set, b);
          end
          7: begin
            fill_set(set, 12, p, tags);
            measured(OP_RD, p, set, a, OP_RD, q, set, a);
          end
          8: begin
            fill_set(set, 12, p, tags, OP_WR);
            measured(OP_WR, p, set, a, OP_WR, q, set, b);
          end
          9: begin
            fill_set(set, 4, p, tags, OP_WR);
            measured(OP_INV, p, set, tags[1], OP_RD, q, set, tags[1]);
          end
          10: begin
            fill_set(set, 12, p, tags);
            measured(OP_RD, p, set, a, OP_INV, q, set, a);
          end
          11: begin
            fill_set(set, 2, p, tags);
            measured(OP_RD, p, set, a, OP_RD, q, set + 1, b);
          end
          12: begin
            fill_set(set, 3, p, tags);
            measured(OP_RD, p, set, tags[0], OP_INV, q, set, tags[0]);
          end
          default: begin
            fill_set(set, 11, p, tags);
            measured(OP_RD, p, set, a, OP_RD, q, set, b);
          end
        endcase
      end
    end

    // dense same-set streams, not timed
    make_pools(2, 16);
    gap_percent = 0;
    percent_config = 2;
    random_traffic(400);
    make_pools(3, 30);
    random_traffic(300);
  endtask

  // Hits to lines of other sets that keep every macro busy with lookups. The lines are hit once
  // beforehand, so these lookups make no age updates of their own.
  int        busy_sets [$];
  bit [29:0] busy_tags [$];

  task automatic make_busy_lines(int base_set);
    bit [29:0] tags [$];
    busy_sets.delete();
    busy_tags.delete();
    for (int i = 0; i < 6; i++) begin
      tags.delete();
      fill_set(base_set + 8 * i, 2, 0, tags);
      for (int k = 0; k < 2; k++) begin
        busy_sets.push_back(base_set + 8 * i);
        busy_tags.push_back(tags[k]);
      end
    end
  endtask

  task automatic busy(int count);
    int k;
    for (int i = 0; i < count; i++) begin
      k = stimulus.below(busy_sets.size());
      lookup(OP_RD, stimulus.below(8), busy_sets[k], busy_tags[k]);
    end
  endtask

  task automatic prime_busy_lines();
    busy(busy_sets.size());
    foreach (busy_sets[k]) begin
      lookup(OP_RD, 0, busy_sets[k], busy_tags[k]);
    end
    wait_idle();
  endtask

  // An age entry that drains in the slot right behind a lookup of its set reaches that lookup
  // as the write in flight. For each way, four hits make four entries while lookups keep every
  // macro busy, three idle slots drain the first three, and the fourth drains right behind a
  // miss in its set. The ways below in that set are at age 0 and those above at 2, so the miss
  // takes this way only if it saw the age from before the hit.
  task automatic drain_behind_lookup();
    int sets [4];
    int first [4];
    bit [29:0] lines [$];
    for (int way = 0; way < WAYS; way++) begin
      lines.delete();
      foreach (sets[k]) begin
        sets[k] = case_set();
        first[k] = lines.size();
        fill_set(sets[k], k == 3 ? WAYS : way + 1, 1, lines);
      end
      for (int w = 0; w < way; w++) begin
        lookup(OP_RD, 1, sets[3], lines[first[3] + w]);
      end
      begin_case($sformatf("age entry drained behind a lookup, way %0d", way));
      foreach (sets[k]) begin
        step(k, OP_RD, sets[k], lines[first[k] + way]);
      end
      for (int i = 0; i < 8; i++) begin
        at(4 + i);
        lookup(OP_RD, 0, busy_sets[2 * (i % 6)], busy_tags[2 * (i % 6)]);
      end
      step(15, OP_RD, sets[3], random_tag());
      end_case();
    end
  endtask

  // Misses with fresh tags, sent back to back, until the watched line has left its set.
  task automatic evict_watched(int set, int partition, int limit);
    int count_before;
    bit [29:0] tags [$];
    count_before = cover_watch_dirty_eviction + cover_watch_clean_eviction;
    for (int i = 0; i < limit; i++) begin
      fill_set(set, 4, partition, tags, stimulus.chance(50) ? OP_RD : OP_WR);
      wait_idle(2);
      if (cover_watch_dirty_eviction + cover_watch_clean_eviction != count_before) begin
        break;
      end
    end
  endtask

  // Sets that hold one line in way 0: eleven more lines fill the invalid ways without aging,
  // and the next miss then takes way 0 if that line is still at age 2, else way 1.
  task automatic reveal_way0_age(int sets [$]);
    bit [29:0] tags [$];
    foreach (sets[i]) begin
      fill_set(sets[i], 12, 7, tags);
    end
    wait_idle();
  endtask

  task automatic test_ordering();
    bit [29:0] tags [$];
    bit [29:0] fresh [$];
    int set;
    int sets [$];
    int full_sets [$];
    int pre_misses [5] = '{0, 2, 3, 2, 1};
    int hit_delays [5] = '{0, 0, 0, 1, 2};
    int epoch_written;
    int installs;
    int dirty_before;

    case_inv_behind_age();
    case_wr_behind_age();
    case_age_behind_fill();
    case_fill_other_way();
    case_fill_issue_age();
    case_drop_forward();

    make_busy_lines('h408);
    prime_busy_lines();
    drain_behind_lookup();

    // buffered age update, then a state write of the same line, then its eviction
    for (int round = 0; round < 4; round++) begin
      set = 'h489 + 16 * round;
      tags.delete();
      fill_set(set, 3, 1, tags);
      wait_idle();
      lookup(OP_RD, 1, set, tags[0]);
      busy(6);
      lookup(round % 2 == 0 ? OP_WR : OP_INV, 2, set, tags[0]);
      busy(8);
      if (round % 2 == 1) begin
        lookup(OP_RD, 3, set, tags[0]);
        busy(4);
      end
      wait_idle();
      watch_line = {tags[0], 11'(set)};
      watch_enable = 1'b1;
      dirty_before = cover_watch_dirty_eviction;
      evict_watched(set, 2, 12);
      watch_enable = 1'b0;
      if (round % 2 == 0 && cover_watch_dirty_eviction == dirty_before) begin
        fail($sformatf("line %h of set 0x%03h was never evicted dirty after its WR", tags[0], set));
      end
    end

    // a fill against a pending age update, in both orders
    for (int round = 0; round < 10; round++) begin
      set = 'h58a + 16 * round;
      tags.delete();
      fill_set(set, 12, 4, tags);
      if (round % 2 == 0) begin
        // ways 1 to 11 at age 3, so the next fill writes its own way only
        fill_set(set, 1, 5, tags);
        wait_idle();
        lookup(OP_RD, 4, set, tags[5]);
        lookup(OP_RD, 5, set, random_tag());
      end else begin
        // All ways at age 2, so the next fill ages every other way. Misses to empty sets
        // just ahead keep that fill waiting behind fills that write way 0 only, while the
        // hit's entry for way 5 could drain.
        wait_idle();
        for (int i = 0; i < pre_misses[round / 2]; i++) begin
          lookup(OP_RD, 6, 'h03f + 64 * (i + 3 * (round / 2)), random_tag());
        end
        lookup(OP_RD, 5, set, random_tag());
        busy(hit_delays[round / 2]);
        lookup(OP_RD, 4, set, tags[5]);
      end
      busy(10);
      wait_idle();
      fill_set(set, 8, 6, tags);
      wait_idle();
    end

    // A configuration read right behind an RD whose age update is dropped. The configuration
    // request leaves the macros idle behind it, so the aging fills of the misses just ahead of
    // that RD are what keeps way 0 from draining its buffer before the RD is checked. Every
    // line's age is then shown by the next victim choice in its set.
    for (int round = 0; round < 5; round++) begin
      sets.delete();
      fresh.delete();
      full_sets.delete();
      for (int i = 0; i < 10; i++) begin
        sets.push_back('h60c + 64 * i + round);
        fill_set(sets[i], 1, 0, fresh, round == 1 ? OP_WR : OP_RD);
      end
      for (int i = 0; i < 6; i++) begin
        full_sets.push_back('h61a + 64 * i + round);
        fill_set(full_sets[i], 12, 2, tags);
      end
      wait_idle();
      for (int i = 0; i < 4 + round / 2; i++) begin
        lookup(round == 1 ? OP_WR : OP_RD, 1, sets[i], fresh[i]);
      end
      for (int i = 0; i < 4 - round % 2; i++) begin
        lookup(OP_RD, 3, full_sets[i], random_tag());
      end
      lookup(round == 1 ? OP_WR : OP_RD, 1, sets[9], fresh[9]);
      config_read(REG_DROP_COUNT);
      wait_idle();
      reveal_way0_age(sets);
    end
    if (cover_drop_then_read == 0) begin
      fail("no DROP_COUNT read came right behind an RD whose age update was dropped");
    end

    // the first epoch ends, and its allocator result is installed, near the end of the test
    config_write(REG_EPOCH_LEN, 32'd4096);
    wait_idle();
    epoch_written = int'(cycle);

    // a sampled hit right before a read of its counter
    for (int k = 0; k < 4; k++) begin
      set = (k << 6) | 5;
      tags.delete();
      fill_set(set, 3, 5, tags);
      wait_idle();
      lookup(OP_RD, 5, set, tags[0]);
      config_read(REG_HITS + 8'(16 * 5 + 2));
      lookup(OP_WR, 5, set, tags[0]);
      config_read(REG_HITS + 8'(16 * 5));
      wait_idle();
    end
    if (cover_sample_then_read == 0) begin
      fail("no HITS read came right behind a sampled shadow hit");
    end

    // a miss right before a FIXED write
    for (int round = 0; round < 3; round++) begin
      lookup(OP_RD, 2, 'h70d + round, random_tag());
      config_write(REG_FIXED + 8'd2, round == 2 ? 32'h0000_001d : 32'h0000_0013);
      config_read(REG_FIXED + 8'd2);
      lookup(OP_WR, 2, 'h70d + round, random_tag());
      config_write(REG_FIXED + 8'd2, 32'h0);
      wait_idle();
    end

    if (cover_miss_then_fixed == 0) begin
      fail("no FIXED write came right behind a miss");
    end

    // misses across the allocator's install, with mixed owners in every set
    sets.delete();
    for (int i = 0; i < 8; i++) begin
      sets.push_back('h0c9 + 64 * i);
      tags.delete();
      for (int p = 0; p < 4; p++) begin
        fill_set(sets[i], 3, 2 * p + (i % 2), tags);
      end
    end
    wait_idle();
    while (int'(cycle) < epoch_written + 3900) begin
      gap(1);
    end
    installs = model.count_installs;
    for (int i = 0; i < 4000; i++) begin
      set = sets[stimulus.below(8)];
      if (model.count_installs != installs && stimulus.chance(8)) begin
        config_read(REG_QUOTA + 8'(stimulus.below(8)));
      end else begin
        random_lookup(70, set);
      end
      throttle(4);
      if (model.count_installs != installs && i % 40 == 0) begin
        break;
      end
    end
    wait_idle();
    if (model.count_installs == installs) begin
      fail("no quota install was seen during the dense misses");
    end
    if (cover_miss_then_install == 0) begin
      fail("the quota install did not come right behind an allocating miss");
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_QUOTA + 8'(p));
    end
  endtask

  task automatic test_monitor();
    bit [29:0] tags [$];
    bit [29:0] stream_tags [$];
    int stream_sets [$];
    bit [29:0] t;
    bit [29:0] u;
    int set;
    int partition;
    bit [3:0] opcode;
    longint start;
    int plain_cycles;
    int sampled_cycles;
    int skips_before;

    case_offset_clear();
    case_sample_burst();
    case_writeback_share();

    // offset change with a tag recorded under the old offset
    for (int round = 0; round < 3; round++) begin
      t = random_tag();
      u = random_tag();
      config_write(REG_OFFSET + 8'd3, 32'd5);
      wait_idle();
      lookup(OP_RD, 3, (3 << 6) | 5, t);
      lookup(OP_RD, 3, (3 << 6) | 5, t);
      lookup(OP_WR, 3, (3 << 6) | 5, u);
      lookup(OP_RD, 3, (3 << 6) | 5, t);
      if (round != 0) begin
        wait_idle();
      end
      config_write(REG_OFFSET + 8'd3, round == 2 ? 32'd5 : 32'd9);
      lookup(OP_RD, 3, round == 2 ? ((3 << 6) | 5) : ((3 << 6) | 9), t);
      lookup(OP_RD, 3, round == 2 ? ((3 << 6) | 5) : ((3 << 6) | 9), t);
      config_read(REG_HITS + 8'(16 * 3));
      config_read(REG_HITS + 8'(16 * 3 + 1));
      wait_idle();
    end
    config_write(REG_OFFSET + 8'd3, 32'd3);

    // four samples by one partition to four sampled sets in consecutive cycles, twice
    for (int round = 0; round < 4; round++) begin
      tags.delete();
      for (int k = 0; k < 4; k++) begin
        tags.push_back(random_tag());
      end
      wait_idle();
      for (int k = 0; k < 4; k++) begin
        lookup(OP_RD, 2, ((4 * round + k) << 6) | 2, tags[k]);
      end
      if (round % 2 == 1) begin
        wait_idle();
      end
      for (int k = 0; k < 4; k++) begin
        lookup(k % 2 == 0 ? OP_RD : OP_WR, 2, ((4 * round + k) << 6) | 2, tags[k]);
      end
      wait_idle();
      for (int r = 0; r < WAYS; r++) begin
        config_read(REG_HITS + 8'(16 * 2 + r));
      end
    end

    // one partition, several entries, deeper recencies and mixed partitions back to back
    make_pools(6, 16);
    for (int i = 0; i < 300; i++) begin
      set = pool_sets[stimulus.below(pool_sets.size())];
      opcode = random_op(75);
      partition = set % 64 < 8 ? set % 64 : stimulus.below(8);
      lookup(opcode, partition, set, pool_tags[stimulus.below(pool_tags.size())]);
      throttle(3);
    end
    wait_idle();

    // a strided stream where every lookup is sampled, against the same stream unsampled
    stream_sets.delete();
    stream_tags.delete();
    for (int k = 0; k < 32; k++) begin
      stream_sets.push_back((k << 6) | 4);
      stream_sets.push_back((k << 6) | 44);
      fill_set((k << 6) | 4, 1, 4, stream_tags);
      fill_set((k << 6) | 44, 1, 4, stream_tags);
    end
    for (int pass = 0; pass < 2; pass++) begin
      wait_idle();
      start = cycle;
      for (int i = 0; i < 96; i++) begin
        lookup(OP_RD, 4, stream_sets[2 * (i % 32) + 1], stream_tags[2 * (i % 32) + 1]);
      end
      wait_idle(0);
      plain_cycles = int'(cycle - start);
      skips_before = model.count_skips;
      start = cycle;
      for (int i = 0; i < 96; i++) begin
        lookup(OP_RD, 4, stream_sets[2 * (i % 32)], stream_tags[2 * (i % 32)]);
      end
      wait_idle(0);
      sampled_cycles = int'(cycle - start);
      $display("monitor stream: 96 lookups in %0d cycles unsampled, %0d sampled, %0d skipped",
               plain_cycles, sampled_cycles, model.count_skips - skips_before);
      if (sampled_cycles > plain_cycles + 2) begin
        fail($sformatf("a stream of sampled lookups took %0d cycles, the same stream unsampled %0d",
                       sampled_cycles, plain_cycles));
      end
    end
    if (model.count_skips == 0) begin
      fail("no sample was skipped in a stream where every lookup is sampled");
    end

    hit_every_counter(21);

    for (int p = 0; p < PARTITIONS; p++) begin
      for (int r = 0; r < WAYS; r++) begin
        config_read(REG_HITS + 8'(16 * p + r));
      end
    end
    config_read(REG_SKIP_COUNT);
  endtask

  // Each partition loops over its own working set in one of its sampled sets, so that its hits
  // land at one recency and the allocator has distinct curves to compare.
  int        working_size [PARTITIONS] = '{2, 6, 4, 14, 3, 5, 8, 1};
  int        working_next [PARTITIONS];
  bit [29:0] working_tags [PARTITIONS][16];

  task automatic make_working_sets();
    for (int p = 0; p < PARTITIONS; p++) begin
      working_next[p] = 0;
      for (int i = 0; i < 16; i++) begin
        working_tags[p][i] = random_tag();
      end
    end
  endtask

  task automatic working_traffic(int requests);
    int p;
    for (int i = 0; i < requests; i++) begin
      p = stimulus.below(8);
      lookup(stimulus.chance(80) ? OP_RD : OP_WR, p, ((p + 1) << 6) | p,
             working_tags[p][working_next[p]]);
      working_next[p] = (working_next[p] + 1) % working_size[p];
      throttle(3);
      if (stimulus.chance(30)) begin
        gap(1);
      end
    end
  endtask

  task automatic train_until_install(int installs);
    longint start;
    start = cycle;
    while (model.count_installs < installs) begin
      working_traffic(50);
      if (cycle - start > 7000) begin
        fail($sformatf("quota install %0d not seen within 7000 cycles", installs));
        break;
      end
    end
    working_traffic(30);
    wait_idle();
  endtask

  task automatic test_quota();
    bit [29:0] tags [$];
    int full_set;
    int open_set;
    int mixed_sets [$];

    // refused values and sums
    config_write(REG_FIXED + 8'd0, 32'h18);
    config_write(REG_FIXED + 8'd1, 32'h15);
    config_write(REG_FIXED + 8'd1, 32'h14);
    config_write(REG_FIXED + 8'd2, 32'h1d);
    config_write(REG_FIXED + 8'd2, 32'h11);
    config_write(REG_FIXED + 8'd2, 32'h10);
    config_write(REG_FIXED + 8'd3, 32'h0c);
    for (int p = 0; p < 4; p++) begin
      config_read(REG_FIXED + 8'(p));
    end
    for (int p = 0; p < 4; p++) begin
      config_write(REG_FIXED + 8'(p), 32'h0);
    end
    config_write(REG_EPOCH_LEN, 32'd4095);
    config_write(REG_QUOTA + 8'd1, 32'd3);

    // partition 5 at quota 0 and partition 6 at 3 from the first install, the rest automatic
    config_write(REG_FIXED + 8'd5, 32'h10);
    config_write(REG_FIXED + 8'd6, 32'h13);

    // sets where partition 5 owns lines, or none with ways still free
    full_set = 'h2b1;
    open_set = 'h2f1;
    tags.delete();
    fill_set(full_set, 10, 0, tags);
    fill_set(full_set, 2, 5, tags);
    fill_set(open_set, 6, 1, tags);
    for (int i = 0; i < 6; i++) begin
      mixed_sets.push_back('h331 + 64 * i);
      for (int p = 0; p < PARTITIONS; p++) begin
        fill_set(mixed_sets[i], 1 + (p + i) % 3, p, tags);
      end
    end
    wait_idle();

    config_write(REG_EPOCH_LEN, 32'd4096);
    wait_idle(0);
    check_epoch_timing = 1'b1;
    make_working_sets();
    train_until_install(1);
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_QUOTA + 8'(p));
    end
    config_read(REG_QUOTA_GEN);
    config_read(REG_EPOCH_COUNT);
    for (int r = 0; r < WAYS; r++) begin
      config_read(REG_HITS + 8'(16 * 1 + r));
    end

    // quota 0: no allocation without an own line, even with a way free, and a pending parity
    // injection waits for the next real fill
    config_write(REG_ERR_INJECT, 32'h1);
    lookup(OP_RD, 5, open_set, random_tag());
    config_read(REG_ERR_INJECT);
    lookup(OP_WR, 5, 'h7f5, random_tag());
    lookup(OP_RD, 5, full_set, random_tag());
    config_read(REG_ERR_INJECT);
    lookup(OP_RD, 5, full_set, random_tag());
    lookup(OP_RD, 5, full_set, random_tag());
    lookup(OP_RD, 1, full_set, random_tag());
    wait_idle();

    // the quota rules in sets with mixed owners
    for (int i = 0; i < 240; i++) begin
      random_lookup(70, mixed_sets[stimulus.below(mixed_sets.size())]);
      throttle(3);
      if (i % 60 == 59) begin
        working_traffic(20);
      end
    end
    if (model.count_not_allocated < 3) begin
      fail("a quota-0 partition was allocated a way");
    end

    // a second epoch with other fixed quotas, restarted halfway by an EPOCH_LEN write
    config_write(REG_FIXED + 8'd5, 32'h0);
    config_write(REG_FIXED + 8'd6, 32'h12);
    config_write(REG_FIXED + 8'd0, 32'h14);
    working_traffic(900);
    config_write(REG_EPOCH_LEN, 32'd4096);
    train_until_install(2);
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_QUOTA + 8'(p));
    end
    config_read(REG_QUOTA_GEN);
    config_read(REG_EPOCH_COUNT);
    for (int i = 0; i < 120; i++) begin
      random_lookup(70, mixed_sets[stimulus.below(mixed_sets.size())]);
      throttle(3);
    end

    // a third epoch with every partition fixed, which leaves the balance unused
    for (int p = 0; p < PARTITIONS; p++) begin
      config_write(REG_FIXED + 8'(p), 32'h10 | 32'(p % 3));
    end
    train_until_install(3);
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_QUOTA + 8'(p));
    end
    for (int i = 0; i < 120; i++) begin
      random_lookup(70, mixed_sets[stimulus.below(mixed_sets.size())]);
      throttle(3);
    end
  endtask

  // Hit counter (6, 1) passes 65,535 within one epoch and must stay there. Partitions 0 to 5 are
  // fixed at 9 ways in all, so 6 and 7 compete for the last way, which 6 wins only if the
  // allocator reads the held count. A wrapped count would give it to 7.
  task automatic test_saturation();
    int        hit_set;
    int        rival_set;
    bit [29:0] tags [2];
    int        fixed [6] = '{2, 2, 2, 1, 1, 1};

    cycle_limit = cycle + 160000;
    foreach (fixed[p]) begin
      config_write(REG_FIXED + 8'(p), 32'h10 | 32'(fixed[p]));
    end
    config_write(REG_EPOCH_LEN, 32'd160000);
    hit_set = (5 << 6) | int'(model.offset[6]);
    rival_set = (5 << 6) | int'(model.offset[7]);
    tags[0] = random_tag();
    tags[1] = random_tag();
    tags[1][15:0] = tags[0][15:0] ^ 16'h1;

    // Two tags of one sampled set in turn hit each other at recency 1. The same-set hold
    // spaces them two cycles apart, so no sample is skipped.
    for (int i = 0; i < 1000; i++) begin
      lookup(OP_RD, 7, rival_set, tags[i % 2]);
      throttle(4);
    end
    for (int i = 0; i < 65700; i++) begin
      lookup(OP_RD, 6, hit_set, tags[i % 2]);
      throttle(4);
    end
    wait_idle();
    config_read(REG_HITS + 8'(16 * 6 + 1));
    expect_bits(21, 32, 32'd65535);
    config_read(REG_HITS + 8'(16 * 7 + 1));

    // epoch end 4,096 cycles after the restart, then the allocator's run
    config_write(REG_EPOCH_LEN, 32'd4096);
    wait_idle(0);
    gap(4096 + 1500);
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_QUOTA + 8'(p));
      if (p >= 6) begin
        expect_bits(21, 4, p == 6 ? 2 : 1);
      end
    end
    config_read(REG_QUOTA_GEN);
    config_read(REG_HITS + 8'(16 * 6 + 1));
    expect_bits(21, 32, 32'd32767);
  endtask

  task automatic test_stalls();
    bit [29:0] tags [$];
    int sets [$];

    // one response credit, with bank stalls
    make_pools(8, 20);
    mesh.idle_noise = 1'b1;
    mesh.hold_max = 3;
    bank.stall_percent = 30;
    bank.stall_burst_percent = 2;
    bank.stall_burst_max = 30;
    random_traffic(300);

    mesh.add_buffers(1);
    case_back_pressure();

    // more credits, long stalls and configuration in mid-traffic
    mesh.add_buffers(6);
    mesh.hold_max = 12;
    bank.stall_percent = 40;
    bank.stall_burst_percent = 4;
    bank.stall_burst_max = 60;
    percent_config = 15;
    gap_percent = 20;
    random_traffic(600);
    wait_idle();

    // age-buffer overflow: hits to lines of one way while lookups keep its macro busy
    bank.stall_percent = 0;
    bank.stall_burst_percent = 0;
    mesh.hold_max = 0;
    for (int round = 0; round < 3; round++) begin
      sets.delete();
      tags.delete();
      for (int i = 0; i < 24; i++) begin
        sets.push_back('h0d0 + 64 * i + round);
        fill_set(sets[i], 1, i % 8, tags, round == 1 ? OP_WR : OP_RD);
      end
      wait_idle();
      for (int i = 0; i < 24; i++) begin
        lookup(round == 1 ? OP_WR : OP_RD, i % 8, sets[i], tags[i]);
      end
      config_read(REG_DROP_COUNT);
      wait_idle();
      reveal_way0_age(sets);
    end
    if (model.count_drops == 0) begin
      fail("no age update was dropped in the overflow bursts");
    end

    // stalls again with the buffers under load
    bank.stall_percent = 50;
    bank.stall_burst_percent = 3;
    percent_config = 8;
    gap_percent = 10;
    random_traffic(300);
  endtask

  task automatic test_parity();
    bit [29:0] tags [$];
    bit [29:0] full_tags [$];
    bit [29:0] bad_tag;
    int error_set;
    int full_set;
    int other_set;
    int errors_before;

    error_set = (5 << 6) | 2;
    full_set = 'h333;
    other_set = 'h2a9;
    fill_set(error_set, 11, 2, tags);
    fill_set(full_set, 12, 1, full_tags);
    for (int i = 0; i < 5; i++) begin
      lookup(OP_RD, 6, other_set, tags[i]);
    end
    wait_idle();

    // a fill with its parity inverted
    config_write(REG_ERR_INJECT, 32'h1);
    config_read(REG_ERR_INJECT);
    bad_tag = random_tag();
    lookup(OP_RD, 2, error_set, bad_tag);
    config_read(REG_ERR_INJECT);
    wait_idle();

    // every lookup of that set is an error, other sets are fine, samples still count
    errors_before = model.count_errors;
    for (int round = 0; round < 3; round++) begin
      lookup(OP_RD, 2, error_set, tags[round]);
      lookup(OP_RD, 6, other_set, tags[round]);
      lookup(OP_RD, 2, error_set, bad_tag);
      lookup(OP_WR, 2, error_set, tags[3 + round]);
      lookup(OP_RD, 2, error_set, random_tag());
      lookup(OP_WR, 4, error_set, random_tag());
      lookup(OP_INV, 2, error_set, tags[6 + round]);
      lookup(OP_INV, 2, error_set, random_tag());
      lookup(OP_RD, 2, error_set, tags[round]);
      lookup(OP_WR, 6, other_set, tags[round]);
      wait_idle();
    end
    for (int r = 0; r < 3; r++) begin
      config_read(REG_HITS + 8'(16 * 2 + r));
    end
    if (model.count_errors - errors_before != 24) begin
      fail("lookups of the set with a parity error were not all errors");
    end

    // a second injection, by a WR miss whose fill ages the whole set
    config_write(REG_ERR_INJECT, 32'h1);
    lookup(OP_RD, 1, full_set, full_tags[4]);
    lookup(OP_INV, 1, full_set, random_tag());
    lookup(OP_WR, 1, full_set, random_tag());
    lookup(OP_RD, 1, full_set, full_tags[5]);
    lookup(OP_RD, 1, full_set, full_tags[0]);
    config_read(REG_ERR_INJECT);
    wait_idle();

    // an injection cleared before any fill changes nothing
    config_write(REG_ERR_INJECT, 32'h1);
    config_write(REG_ERR_INJECT, 32'h0);
    lookup(OP_RD, 3, 'h4c7, random_tag());
    lookup(OP_RD, 3, 'h4c7, random_tag());
    wait_idle();

    // random traffic over error and clean sets
    make_pools(6, 16);
    pool_sets[0] = error_set;
    pool_sets[1] = full_set;
    random_traffic(500);
    if (model.count_errors == errors_before) begin
      fail("no error response was seen");
    end
  endtask

  task automatic test_bankorder();
    bit [29:0] tags [$];
    bit [29:0] a;
    bit [29:0] b;
    int set;

    bank.force_ready = 1'b1;
    bank.fill_delay_min = 20;
    bank.fill_delay_max = 80;

    // a READ two cycles behind the FILL of its line
    for (int i = 0; i < 8; i++) begin
      set = 'h111 + 64 * i;
      a = random_tag();
      lookup(OP_RD, i % 8, set, a);
      lookup(OP_RD, 0, 'h7ee, random_tag());
      lookup(OP_RD, (i + 1) % 8, set, a);
      lookup(OP_WR, (i + 2) % 8, set, a);
      lookup(OP_RD, (i + 3) % 8, set, a);
      throttle(2);
    end
    wait_idle();

    // the FILL of a line that evicts a line whose own fill data has not arrived
    for (int i = 0; i < 6; i++) begin
      set = 'h151 + 64 * i;
      tags.delete();
      fill_set(set, 12, 3, tags);
      wait_idle();
      for (int k = 1; k < 12; k++) begin
        lookup(OP_RD, 3, set, tags[k]);
      end
      wait_idle();
      a = random_tag();
      b = random_tag();
      lookup(OP_RD, 3, set, a);
      lookup(OP_RD, 3, set, b);
      lookup(OP_RD, 3, set, b);
      lookup(OP_RD, 3, set, random_tag());
      lookup(OP_RD, 3, set, b);
      wait_idle();
    end

    // random traffic over a few sets
    make_pools(3, 18);
    percent_invalidate = 15;
    percent_write = 15;
    percent_config = 2;
    gap_percent = 30;
    gap_max = 2;
    random_traffic(700);
    if (bank.reads_held == 0) begin
      fail("no READ had to wait for fill data");
    end
  endtask

  // model_reset_release_skew: rst_n falls with requests in the queue, in the pipeline and in
  // the response queue and a bank command held by a low bank_ready, and the mesh stop leaves
  // reset a clock before or after the block
  task automatic traffic_then_reset(int release_skew);
    int stall_saved;
    random_traffic(stimulus.range(150, 450));
    hit_every_counter(9);
    hit_every_counter(10);
    stall_saved = bank.stall_percent;
    bank.stall_percent = 100;
    mesh.hold_all = 1'b1;
    for (int i = 0; i < 24; i++) begin
      random_request();
    end
    gap(40);
    $display("%0t ps: rst_n low for %0d cycles with %0d requests unanswered and bank_valid %0d, bank_ready %0d, mesh stop released %0d cycle %0s the block",
             $time, RESET_CYCLES, mesh.sent_queue.size() + mesh.send_queue.size(), bank_valid,
             bank_ready, release_skew < 0 ? -release_skew : release_skew,
             release_skew < 0 ? "before" : "after");
    drive_reset(RESET_CYCLES, 0, release_skew, 1'b0, 1'b1);
    mesh.hold_all = 1'b0;
    bank.stall_percent = stall_saved;

    // junk during initialization, then the first access in the first cycle it is allowed
    mesh.init_noise = 1'b1;
    gap(1000);
    mesh.init_noise = 1'b0;
    bank.force_ready = 1'b1;
    lookup(OP_RD, 1, pool_sets[0], pool_tags[0], 7);
    wait_ready();
    wait_idle();
    bank.force_ready = 1'b0;
    $display("initialization took %0d cycles, first flit %0d cycles after the first credit",
             init_length, mesh.first_flit_cycle - mesh.first_credit_cycle);
    if (mesh.first_flit_cycle != mesh.first_credit_cycle + 1) begin
      fail("the first flit after reset was not sent in the first cycle allowed");
    end
  endtask

  task automatic check_response_credits();
    int count_before;
    mesh.hold_max = 0;
    bank.stall_percent = 0;
    bank.stall_burst_percent = 0;
    wait_idle(20);
    mesh.hold_all = 1'b1;
    count_before = mesh.responses;
    for (int i = 0; i < 12; i++) begin
      lookup(OP_RD, i % 8, pool_sets[i % pool_sets.size()], random_tag());
    end
    gap(100);
    if (mesh.responses - count_before != mesh.response_buffers) begin
      fail($sformatf("%0d responses sent on %0d response credits", mesh.responses - count_before,
                     mesh.response_buffers));
    end
    mesh.hold_all = 1'b0;
    wait_idle();
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < 8; address++) begin
      config_read(8'(address));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      config_read(REG_OFFSET + 8'(p));
      config_read(REG_FIXED + 8'(p));
      config_read(REG_QUOTA + 8'(p));
      config_read(REG_HITS + 8'(16 * p + stimulus.below(12)));
    end
  endtask

  // Hits to primed lines of sets apart, one a cycle, until a response and a request credit are
  // both on the ports, then a reset whose two ends enter a clock apart
  task automatic stream_then_reset(int entry_skew);
    int sets [$];
    bit [29:0] tags [$];
    longint start;
    bank.force_ready = 1'b1;
    mesh.hold_max = 0;
    for (int i = 0; i < 16; i++) begin
      sets.push_back(case_set());
      fill_set(sets[i], 1, 1, tags);
    end
    for (int i = 0; i < 16; i++) begin
      lookup(OP_RD, 1, sets[i], tags[i]);
    end
    wait_idle();
    for (int i = 0; i < 48; i++) begin
      lookup(OP_RD, 1, sets[i % 16], tags[i % 16]);
    end
    start = cycle;
    while (!(rsp_valid && req_credit) && cycle - start < 100) begin
      @(negedge clk);
    end
    $display("%0t ps: rst_n low for %0d cycles, mesh stop entering reset %0d cycle %0s the block",
             $time, RESET_CYCLES, entry_skew < 0 ? -entry_skew : entry_skew,
             entry_skew < 0 ? "before" : "after");
    drive_reset(RESET_CYCLES, entry_skew, 0, entry_skew > 0, 1'b1);
    bank.force_ready = 1'b0;
    wait_ready();
  endtask

  task automatic test_reset();
    make_pools(8, 20);
    mesh.idle_noise = 1'b1;
    mesh.hold_max = 5;
    bank.stall_percent = 20;
    bank.stall_burst_percent = 1;
    percent_config = 3;
    config_write(REG_EPOCH_LEN, 32'd5000);
    config_write(REG_OFFSET + 8'd1, 32'd17);
    config_write(REG_FIXED + 8'd2, 32'h13);
    config_write(REG_ERR_INJECT, 32'h1);

    // mesh stop released one cycle after the block
    traffic_then_reset(1);
    read_all_registers();
    read_every_counter();
    for (int i = 0; i < 16; i++) begin
      lookup(OP_RD, i % 8, pool_sets[i % pool_sets.size()], pool_tags[i]);
    end
    check_response_credits();

    // mesh stop released one cycle before the block
    config_write(REG_OFFSET + 8'd4, 32'd40);
    config_write(REG_ERR_INJECT, 32'h1);
    mesh.hold_max = 5;
    bank.stall_percent = 20;
    traffic_then_reset(-1);
    read_all_registers();
    read_every_counter();
    check_response_credits();

    // model_reset_entry_skew: the mesh stop enters reset a clock after the block, with a flit
    // and a response credit on the link in that clock, then a clock before it, with a response
    // and a request credit from the block in that clock
    stream_then_reset(1);
    check_response_credits();
    ports_at_entry = '0;
    for (int attempt = 0; attempt < 4 && ports_at_entry != 2'b11; attempt++) begin
      stream_then_reset(-1);
    end
    if (ports_at_entry != 2'b11) begin
      fail("no response and request credit on the ports in the clock before the block's reset");
    end
    check_response_credits();

    // model_reset_in_init: rst_n falls again 100 cycles into initialization, and once more
    // after a single cycle high
    drive_reset(RESET_CYCLES, 0, 0, 1'b0, 1'b0);
    gap(100);
    drive_reset(RESET_CYCLES, 0, 0, 1'b0, 1'b0, RESET_CYCLES);
    wait_ready();
    check_response_credits();
    random_traffic(200);
  endtask

  task automatic test_bus();
    real phase;
    make_pools(6, 16);
    gap_percent = 70;
    gap_max = 6;
    for (int round = 0; round < 3; round++) begin
      random_traffic(120);
      phase = period_ns * real'(stimulus.below(95)) / 100.0;
      pulse_reset(RESET_CYCLES, round - 1, phase, 1'b0);
      if (round == 1) begin
        // a second pulse while the block still initializes
        gap(stimulus.range(40, 600));
        phase = period_ns * real'(stimulus.below(95)) / 100.0;
        pulse_reset(RESET_CYCLES, 0, phase, 1'b0);
      end
      wait_ready();
    end
    random_traffic(120);
  endtask

  task automatic test_workload();
    int hit_sets [$];
    bit [29:0] hit_tags [$];
    int miss_sets [$];
    bit [29:0] tags [$];
    int set;
    int previous_set;
    bit [3:0] opcode;
    int k;
    int lookups;
    int base;
    longint window_start;
    longint window_end;
    int window_responses;
    real rate;

    bank.force_ready = 1'b1;
    mesh.hold_max = 0;

    // resident lines for the hits, in sets that the misses never touch
    for (int i = 0; i < 32; i++) begin
      hit_sets.push_back((i << 6) | (i % 8));
      miss_sets.push_back((i << 6) | (16 + i % 32));
      tags.delete();
      fill_set(hit_sets[i], 12, stimulus.below(8), tags, i % 2 == 0 ? OP_RD : OP_WR);
      foreach (tags[t]) begin
        hit_tags.push_back(tags[t]);
      end
    end
    wait_idle();
    measured(OP_RD, 0, hit_sets[0], hit_tags[0], OP_RD, 1, hit_sets[0], hit_tags[1]);
    measured(OP_RD, 2, miss_sets[0], random_tag(), OP_RD, 3, miss_sets[1], random_tag());

    // two hits and one miss in every three lookups
    lookups = 3000;
    base = responses_checked;
    window_start = 0;
    window_end = 0;
    previous_set = -1;
    for (int i = 0; i < lookups; i++) begin
      if (i % 3 == 2) begin
        do begin
          set = miss_sets[stimulus.below(32)];
        end while (set == previous_set);
        random_lookup(70, set);
      end else begin
        do begin
          k = stimulus.below(hit_tags.size());
        end while (hit_sets[k / 12] == previous_set);
        set = hit_sets[k / 12];
        // WR hits only where the lines are already in M, so that no hit needs a state write
        opcode = (k / 12) % 2 == 1 && stimulus.chance(40) ? OP_WR : OP_RD;
        lookup(opcode, stimulus.below(8), set, hit_tags[k]);
      end
      previous_set = set;
      throttle(6);
      if (window_start == 0 && responses_checked - base >= 300) begin
        window_start = cycle;
        window_responses = responses_checked;
      end
    end
    while (responses_checked - base < lookups) begin
      @(negedge clk);
    end
    window_end = last_response_cycle;
    window_responses = responses_checked - window_responses;
    rate = real'(window_responses) / real'(window_end - window_start);
    $display("workload: %0d lookups in %0d cycles, %0d fills", window_responses,
             window_end - window_start, model.count_fills);
    $display("FIGURE lookups_per_clk %0.3f", rate);
    if (rate < 0.72) begin
      fail($sformatf("sustained workload reaches %0.3f lookups per cycle, below 0.72", rate));
    end
  endtask

  // End of run

  task automatic finish_run();
    if (!block_idle() && failures == 0) begin
      fail($sformatf("run ends with %0d requests unanswered and %0d bank commands unmatched",
                     mesh.sent_queue.size(), expected_commands.size() + observed_commands.size()));
    end
    if (west_to_east.checked < 100 || east_to_west.checked < 100) begin
      fail("bus words were not checked");
    end
    $display("responses %0d, bank commands %0d, bus words %0d and %0d, resets %0d",
             responses_checked, commands_checked, west_to_east.checked, east_to_west.checked,
             resets);
    $display("model: lookups %0d hits %0d misses %0d fills %0d victims %0d dirty %0d aging %0d",
             model.count_lookups, model.count_hits, model.count_misses, model.count_fills,
             model.count_victims, model.count_dirty_victims, model.count_aging);
    $display("model: not allocated %0d errors %0d age updates %0d dropped %0d samples %0d skipped %0d shadow hits %0d",
             model.count_not_allocated, model.count_errors, model.count_age_updates,
             model.count_drops, model.count_samples, model.count_skips, model.count_shadow_hits);
    $display("model: epoch ends %0d installs %0d config %0d refused %0d state writes %0d",
             model.count_epoch_ends, model.count_installs, model.count_config,
             model.count_config_errors, model.count_state_writes);
    $display("bank: reads checked %0d, read cycles held %0d, evictions checked %0d",
             bank.reads_checked, bank.reads_held, bank.evictions_checked);
    $display("cases: drop then DROP_COUNT %0d, shadow hit then HITS %0d, miss then install %0d, miss then FIXED %0d, watched line evicted %0d dirty %0d clean",
             cover_drop_then_read, cover_sample_then_read, cover_miss_then_install,
             cover_miss_then_fixed, cover_watch_dirty_eviction, cover_watch_clean_eviction);
    if (latency_measured > 0) begin
      $display("FIGURE bank_latency_clk %0d", latency_max);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : sequencer
    longint start_cycle;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("failure_limit=%d", failure_limit));
    stimulus = new(64'(seed) * 64'h1000_0001 + 64'h1234);
    model = new();
    for (int i = 0; i < 256; i++) begin
      latency_kind[i] = 0;
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "random": begin
        start_block(0);
        test_random();
      end
      "sameset": begin
        start_block(0);
        test_sameset();
      end
      "ordering": begin
        start_block(0);
        test_ordering();
      end
      "monitor": begin
        start_block(0);
        test_monitor();
      end
      "quota": begin
        start_block(0);
        test_quota();
      end
      "saturation": begin
        start_block(0);
        test_saturation();
      end
      "stalls": begin
        mesh.response_buffers = 1;
        start_block(0);
        test_stalls();
      end
      "parity": begin
        start_block(0);
        test_parity();
      end
      "bankorder": begin
        start_block(0);
        test_bankorder();
      end
      "reset": begin
        start_block(-1);
        test_reset();
      end
      "bus": begin
        start_block(0);
        test_bus();
      end
      "workload": begin
        mesh.response_buffers = 16;
        start_block(0);
        test_workload();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    // The bench is held to twelve runs, so the long saturation test may follow another.
    if ($test$plusargs("saturation")) begin
      wait_idle();
      test_saturation();
    end
    wait_idle();
    finish_run();
  end

endmodule
