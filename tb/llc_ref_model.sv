// Transaction-level reference model of Giglio-LLC, applied in request order
package llc_ref_pkg;

  localparam int SETS = 2048;
  localparam int WAYS = 12;
  localparam int PARTITIONS = 8;
  localparam int SHADOW_ENTRIES = 32;

  // opcodes
  localparam bit [3:0] OP_RD = 4'd0;
  localparam bit [3:0] OP_WR = 4'd1;
  localparam bit [3:0] OP_INV = 4'd2;
  localparam bit [3:0] OP_CFG_WR = 4'd3;
  localparam bit [3:0] OP_CFG_RD = 4'd4;

  // line states
  localparam bit [1:0] STATE_I = 2'd0;
  localparam bit [1:0] STATE_S = 2'd1;
  localparam bit [1:0] STATE_E = 2'd2;
  localparam bit [1:0] STATE_M = 2'd3;

  // bank operations
  localparam bit [2:0] BANK_READ = 3'd0;
  localparam bit [2:0] BANK_WRITE = 3'd1;
  localparam bit [2:0] BANK_FILL = 3'd2;
  localparam bit [2:0] BANK_FILL_EVICT = 3'd3;
  localparam bit [2:0] BANK_WRITE_EVICT = 3'd4;
  localparam bit [2:0] BANK_EVICT = 3'd5;

  // configuration registers
  localparam bit [7:0] REG_EPOCH_LEN = 8'h00;
  localparam bit [7:0] REG_EPOCH_COUNT = 8'h01;
  localparam bit [7:0] REG_QUOTA_GEN = 8'h02;
  localparam bit [7:0] REG_DROP_COUNT = 8'h03;
  localparam bit [7:0] REG_SKIP_COUNT = 8'h04;
  localparam bit [7:0] REG_ERR_INJECT = 8'h05;
  localparam bit [7:0] REG_OFFSET = 8'h08;
  localparam bit [7:0] REG_FIXED = 8'h10;
  localparam bit [7:0] REG_QUOTA = 8'h18;
  localparam bit [7:0] REG_HITS = 8'h80;

  localparam bit [31:0] DEFAULT_EPOCH_LEN = 32'd65536;
  localparam bit [31:0] MIN_EPOCH_LEN = 32'd4096;

  typedef struct packed {
    bit        valid;
    bit [2:0]  op;
    bit [10:0] set;
    bit [3:0]  way;
    bit [7:0]  txn;
  } bank_command_t;

  function automatic bit [95:0] make_flit(bit [3:0] opcode, bit [2:0] partition, bit [7:0] txn,
                                          bit [10:0] set, bit [29:0] tag, bit [7:0] address,
                                          bit [31:0] data);
    bit [95:0] flit;
    flit[3:0] = opcode;
    flit[6:4] = partition;
    flit[14:7] = txn;
    flit[25:15] = set;
    flit[55:26] = tag;
    flit[63:56] = address;
    flit[95:64] = data;
    return flit;
  endfunction

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_RD: return "RD";
      OP_WR: return "WR";
      OP_INV: return "INV";
      OP_CFG_WR: return "CFG_WR";
      OP_CFG_RD: return "CFG_RD";
      default: return $sformatf("OP%0d", opcode);
    endcase
  endfunction

  function automatic string bank_op_name(bit [2:0] op);
    case (op)
      BANK_READ: return "READ";
      BANK_WRITE: return "WRITE";
      BANK_FILL: return "FILL";
      BANK_FILL_EVICT: return "FILL_EVICT";
      BANK_WRITE_EVICT: return "WRITE_EVICT";
      BANK_EVICT: return "EVICT";
      default: return $sformatf("BANK%0d", op);
    endcase
  endfunction

  function automatic string describe_request(bit [95:0] flit);
    if (flit[3:0] == OP_CFG_WR) begin
      return $sformatf("%s txn=%0d addr=0x%02h data=0x%08h", opcode_name(flit[3:0]), flit[14:7],
                       flit[63:56], flit[95:64]);
    end
    if (flit[3:0] == OP_CFG_RD) begin
      return $sformatf("%s txn=%0d addr=0x%02h", opcode_name(flit[3:0]), flit[14:7], flit[63:56]);
    end
    return $sformatf("%s txn=%0d part=%0d set=0x%03h tag=0x%08h", opcode_name(flit[3:0]),
                     flit[14:7], flit[6:4], flit[25:15], flit[55:26]);
  endfunction

  function automatic string describe_response(bit [63:0] rsp);
    string text;
    text = $sformatf("txn=%0d op=%0d hit=%0d way=%0d state=%0d victim=%0d/%0d/0x%08h",
                     rsp[7:0], rsp[11:8], rsp[12], rsp[16:13], rsp[18:17], rsp[19], rsp[20],
                     rsp[50:21]);
    text = {text, $sformatf(" data=0x%08h err=%0d na=%0d drop=%0d skip=%0d epoch=%0d gen=%0d top=%0d",
                            rsp[52:21], rsp[53], rsp[54], rsp[55], rsp[56], rsp[57], rsp[58],
                            rsp[63:59])};
    return text;
  endfunction

  function automatic string describe_command(bank_command_t command);
    if (!command.valid) begin
      return "none";
    end
    return $sformatf("%s set=0x%03h way=%0d txn=%0d", bank_op_name(command.op), command.set,
                     command.way, command.txn);
  endfunction

  class llc_ref_model;

    // tag macros
    bit [29:0] line_tag [SETS][WAYS];
    bit [1:0]  line_state [SETS][WAYS];
    bit [2:0]  line_owner [SETS][WAYS];
    bit [1:0]  line_age [SETS][WAYS];
    bit        line_parity_error [SETS][WAYS];

    // shadow entries, indexed by partition and set[10:6]
    bit [15:0] slot_tag [PARTITIONS][SHADOW_ENTRIES][WAYS];
    bit [3:0]  slot_recency [PARTITIONS][SHADOW_ENTRIES][WAYS];
    bit        slot_valid [PARTITIONS][SHADOW_ENTRIES][WAYS];

    // counters, quotas and registers
    bit [15:0] hit_count [PARTITIONS][WAYS];
    bit [15:0] snapshot [PARTITIONS][WAYS];
    bit [3:0]  quota [PARTITIONS];
    bit [3:0]  next_quota [PARTITIONS];
    bit [4:0]  fixed [PARTITIONS];
    bit [4:0]  latched_fixed [PARTITIONS];
    bit [5:0]  offset [PARTITIONS];
    bit [31:0] epoch_length;
    bit [31:0] epoch_count;
    bit [31:0] quota_gen;
    bit [31:0] drop_count;
    bit [31:0] skip_count;
    bit        err_inject;
    bit        epoch_bit;
    bit        gen_bit;
    bit        install_pending;

    // what the last request did, for the tests
    bit        last_sample;
    bit        last_shadow_hit;
    bit [3:0]  last_recency;
    bit        last_needs_age_update;
    bit        last_error;
    bit        last_hit;
    bit        last_fill;
    bit [3:0]  last_way;
    bit        last_epoch_end;
    bit        last_install;
    string     note;

    // event counts
    int count_lookups;
    int count_hits;
    int count_misses;
    int count_fills;
    int count_victims;
    int count_dirty_victims;
    int count_aging;
    int count_not_allocated;
    int count_errors;
    int count_drops;
    int count_age_updates;
    int count_samples;
    int count_skips;
    int count_shadow_hits;
    int count_epoch_ends;
    int count_installs;
    int count_config;
    int count_config_errors;
    int count_state_writes;

    function new();
      reset();
    endfunction

    function void reset();
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          line_tag[set][way] = '0;
          line_state[set][way] = STATE_I;
          line_owner[set][way] = '0;
          line_age[set][way] = '0;
          line_parity_error[set][way] = 1'b0;
        end
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int entry = 0; entry < SHADOW_ENTRIES; entry++) begin
          for (int slot = 0; slot < WAYS; slot++) begin
            slot_tag[p][entry][slot] = '0;
            slot_recency[p][entry][slot] = '0;
            slot_valid[p][entry][slot] = 1'b0;
          end
        end
        for (int r = 0; r < WAYS; r++) begin
          hit_count[p][r] = '0;
          snapshot[p][r] = '0;
        end
        quota[p] = 4'd12;
        next_quota[p] = 4'd12;
        fixed[p] = '0;
        latched_fixed[p] = '0;
        offset[p] = 6'(p);
      end
      epoch_length = DEFAULT_EPOCH_LEN;
      epoch_count = '0;
      quota_gen = '0;
      drop_count = '0;
      skip_count = '0;
      err_inject = 1'b0;
      epoch_bit = 1'b0;
      gen_bit = 1'b0;
      install_pending = 1'b0;
      note = "";
    endfunction

    function bit set_has_error(int set);
      for (int way = 0; way < WAYS; way++) begin
        if (line_parity_error[set][way]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int find_line(int set, bit [29:0] tag);
      for (int way = 0; way < WAYS; way++) begin
        if (line_state[set][way] != STATE_I && line_tag[set][way] == tag) begin
          return way;
        end
      end
      return -1;
    endfunction

    function int valid_ways(int set);
      int count;
      count = 0;
      for (int way = 0; way < WAYS; way++) begin
        if (line_state[set][way] != STATE_I) begin
          count++;
        end
      end
      return count;
    endfunction

    // Utility monitor

    function void take_sample(int partition, int entry, bit [15:0] partial_tag);
      int found;
      int chosen;
      int recency;
      found = -1;
      for (int slot = 0; slot < WAYS; slot++) begin
        if (slot_valid[partition][entry][slot] && slot_tag[partition][entry][slot] == partial_tag) begin
          found = slot;
        end
      end
      if (found >= 0) begin
        recency = int'(slot_recency[partition][entry][found]);
        if (hit_count[partition][recency] != 16'hffff) begin
          hit_count[partition][recency]++;
        end
        for (int slot = 0; slot < WAYS; slot++) begin
          if (slot_valid[partition][entry][slot] && int'(slot_recency[partition][entry][slot]) < recency) begin
            slot_recency[partition][entry][slot]++;
          end
        end
        slot_recency[partition][entry][found] = 4'd0;
        last_shadow_hit = 1'b1;
        last_recency = 4'(recency);
        count_shadow_hits++;
        return;
      end
      chosen = -1;
      for (int slot = WAYS - 1; slot >= 0; slot--) begin
        if (!slot_valid[partition][entry][slot]) begin
          chosen = slot;
        end
      end
      if (chosen < 0) begin
        for (int slot = 0; slot < WAYS; slot++) begin
          if (slot_recency[partition][entry][slot] == 4'd11) begin
            chosen = slot;
          end
        end
      end
      if (chosen < 0) begin
        note = "shadow entry full with no slot at recency 11";
        chosen = 0;
      end
      for (int slot = 0; slot < WAYS; slot++) begin
        if (slot != chosen && slot_valid[partition][entry][slot]) begin
          slot_recency[partition][entry][slot]++;
        end
      end
      slot_valid[partition][entry][chosen] = 1'b1;
      slot_tag[partition][entry][chosen] = partial_tag;
      slot_recency[partition][entry][chosen] = 4'd0;
    endfunction

    function void clear_shadow(int partition);
      for (int entry = 0; entry < SHADOW_ENTRIES; entry++) begin
        for (int slot = 0; slot < WAYS; slot++) begin
          slot_valid[partition][entry][slot] = 1'b0;
        end
      end
    endfunction

    // Epochs and the allocator

    function longint utility(int partition, int ways);
      longint sum;
      sum = 0;
      for (int r = 0; r < ways && r < WAYS; r++) begin
        sum += longint'(snapshot[partition][r]);
      end
      return sum;
    endfunction

    function void run_allocator();
      int given [PARTITIONS];
      bit is_fixed [PARTITIONS];
      int balance;
      int fixed_sum;
      bit any_free;
      int best_partition;
      int best_ways;
      longint best_gain;
      longint gain;
      fixed_sum = 0;
      any_free = 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        is_fixed[p] = latched_fixed[p][4];
        given[p] = is_fixed[p] ? int'(latched_fixed[p][3:0]) : 0;
        if (is_fixed[p]) begin
          fixed_sum += int'(latched_fixed[p][3:0]);
        end else begin
          any_free = 1'b1;
        end
      end
      balance = WAYS - fixed_sum;
      if (balance < 0) begin
        note = "latched fixed quotas add up to more than 12";
        balance = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!is_fixed[p] && balance > 0) begin
          given[p]++;
          balance--;
        end
      end
      while (balance > 0 && any_free) begin
        best_partition = -1;
        best_ways = 0;
        best_gain = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (!is_fixed[p]) begin
            for (int k = 1; k <= balance; k++) begin
              gain = utility(p, given[p] + k) - utility(p, given[p]);
              if (best_partition < 0 || gain * best_ways > best_gain * k) begin
                best_partition = p;
                best_ways = k;
                best_gain = gain;
              end
            end
          end
        end
        given[best_partition] += best_ways;
        balance -= best_ways;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        next_quota[p] = 4'(given[p]);
      end
    endfunction

    function void end_epoch();
      if (install_pending) begin
        note = "epoch ended before the previous allocator result was installed";
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < WAYS; r++) begin
          snapshot[p][r] = hit_count[p][r];
          hit_count[p][r] = hit_count[p][r] >> 1;
        end
        latched_fixed[p] = fixed[p];
      end
      epoch_bit = !epoch_bit;
      epoch_count++;
      count_epoch_ends++;
      last_epoch_end = 1'b1;
      run_allocator();
      install_pending = 1'b1;
    endfunction

    function void install_quotas();
      for (int p = 0; p < PARTITIONS; p++) begin
        quota[p] = next_quota[p];
      end
      gen_bit = !gen_bit;
      quota_gen++;
      count_installs++;
      last_install = 1'b1;
      install_pending = 1'b0;
    endfunction

    // Follow the epoch and generation bits of a response. An epoch end and an install can only
    // be seen as a change of the bit, so two of one kind between two responses go unnoticed.
    function void follow_bits(bit observed_epoch, bit observed_gen);
      if (observed_epoch != epoch_bit) begin
        end_epoch();
      end
      if (observed_gen != gen_bit) begin
        if (install_pending) begin
          install_quotas();
        end else begin
          note = "quota generation bit changed with no allocator result pending";
        end
      end
    endfunction

    // Tag lookup

    function void choose_victim(int set, int partition, output int way, output bit allocate);
      int owned [PARTITIONS];
      bit candidate [WAYS];
      bit any_candidate;
      int best_age;
      for (int p = 0; p < PARTITIONS; p++) begin
        owned[p] = 0;
      end
      for (int w = 0; w < WAYS; w++) begin
        if (line_state[set][w] != STATE_I) begin
          owned[line_owner[set][w]]++;
        end
      end
      allocate = 1'b1;
      way = -1;

      // quota 0 with no line of its own
      if (quota[partition] == 0 && owned[partition] == 0) begin
        allocate = 1'b0;
        return;
      end

      // lowest invalid way
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (line_state[set][w] == STATE_I) begin
          way = w;
        end
      end
      if (way >= 0) begin
        return;
      end

      // quota rules
      any_candidate = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        candidate[w] = 1'b0;
      end
      if (owned[partition] < quota[partition]) begin
        for (int w = 0; w < WAYS; w++) begin
          if (owned[line_owner[set][w]] > quota[line_owner[set][w]]) begin
            candidate[w] = 1'b1;
            any_candidate = 1'b1;
          end
        end
        if (!any_candidate) begin
          for (int w = 0; w < WAYS; w++) begin
            candidate[w] = 1'b1;
          end
        end
      end else begin
        for (int w = 0; w < WAYS; w++) begin
          candidate[w] = int'(line_owner[set][w]) == partition;
        end
      end

      // oldest candidate, lowest way on ties
      best_age = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (candidate[w] && int'(line_age[set][w]) > best_age) begin
          best_age = int'(line_age[set][w]);
          way = w;
        end
      end
      if (way < 0) begin
        note = "no victim candidate";
        allocate = 1'b0;
      end
    endfunction

    function void lookup(bit [95:0] flit, bit [63:0] observed, ref bit [63:0] expected,
                         ref bank_command_t command);
      bit [3:0]  opcode;
      bit [2:0]  partition;
      bit [7:0]  txn;
      bit [10:0] set;
      bit [29:0] tag;
      int        way;
      bit        allocate;
      bit [1:0]  prior;
      bit [1:0]  victim_age;
      bit        victim_valid;
      bit        victim_dirty;
      int        raised;
      opcode = flit[3:0];
      partition = flit[6:4];
      txn = flit[14:7];
      set = flit[25:15];
      tag = flit[55:26];
      count_lookups++;

      // monitor sample
      if (opcode != OP_INV && set[5:0] == offset[partition]) begin
        last_sample = 1'b1;
        count_samples++;
        if (observed[56]) begin
          expected[56] = 1'b1;
          count_skips++;
          if (skip_count != 32'hffff_ffff) begin
            skip_count++;
          end
        end else begin
          take_sample(int'(partition), int'(set[10:6]), tag[15:0]);
        end
      end

      // parity error anywhere in the set
      if (set_has_error(int'(set))) begin
        expected[53] = 1'b1;
        last_error = 1'b1;
        count_errors++;
        return;
      end

      way = find_line(int'(set), tag);
      command.set = set;
      command.txn = txn;

      if (way >= 0) begin
        prior = line_state[set][way];
        expected[12] = 1'b1;
        expected[16:13] = 4'(way);
        expected[18:17] = prior;
        last_hit = 1'b1;
        last_way = 4'(way);
        count_hits++;
        command.way = 4'(way);
        case (opcode)
          OP_RD: begin
            command.valid = 1'b1;
            command.op = BANK_READ;
            last_needs_age_update = line_age[set][way] != 0;
          end
          OP_WR: begin
            command.valid = 1'b1;
            command.op = BANK_WRITE;
            if (prior != STATE_M) begin
              line_state[set][way] = STATE_M;
              line_age[set][way] = 2'd0;
              count_state_writes++;
            end else begin
              last_needs_age_update = line_age[set][way] != 0;
            end
          end
          default: begin
            line_state[set][way] = STATE_I;
            count_state_writes++;
            if (prior == STATE_M) begin
              command.valid = 1'b1;
              command.op = BANK_EVICT;
            end
          end
        endcase
        if (last_needs_age_update) begin
          count_age_updates++;
          if (observed[55]) begin
            expected[55] = 1'b1;
            count_drops++;
            if (drop_count != 32'hffff_ffff) begin
              drop_count++;
            end
          end else begin
            line_age[set][way] = 2'd0;
          end
        end
        return;
      end

      count_misses++;
      if (opcode == OP_INV) begin
        return;
      end

      choose_victim(int'(set), int'(partition), way, allocate);
      if (!allocate) begin
        expected[54] = 1'b1;
        count_not_allocated++;
        return;
      end

      victim_valid = line_state[set][way] != STATE_I;
      victim_dirty = line_state[set][way] == STATE_M;
      victim_age = line_age[set][way];
      expected[16:13] = 4'(way);
      if (victim_valid) begin
        expected[19] = 1'b1;
        expected[20] = victim_dirty;
        expected[50:21] = line_tag[set][way];
        count_victims++;
        if (victim_dirty) begin
          count_dirty_victims++;
        end
      end

      // aging step
      if (victim_valid && victim_age < 3) begin
        count_aging++;
        for (int w = 0; w < WAYS; w++) begin
          if (w != way && line_state[set][w] != STATE_I) begin
            raised = int'(line_age[set][w]) + 3 - int'(victim_age);
            line_age[set][w] = raised > 3 ? 2'd3 : 2'(raised);
          end
        end
      end

      line_tag[set][way] = tag;
      line_owner[set][way] = partition;
      line_age[set][way] = 2'd2;
      line_state[set][way] = opcode == OP_RD ? STATE_E : STATE_M;
      if (err_inject) begin
        line_parity_error[set][way] = 1'b1;
        err_inject = 1'b0;
      end
      last_fill = 1'b1;
      last_way = 4'(way);
      count_fills++;

      command.valid = 1'b1;
      command.way = 4'(way);
      if (opcode == OP_RD) begin
        command.op = victim_dirty ? BANK_FILL_EVICT : BANK_FILL;
      end else begin
        command.op = victim_dirty ? BANK_WRITE_EVICT : BANK_WRITE;
      end
    endfunction

    // Configuration registers

    function bit read_register(bit [7:0] address, output bit [31:0] data);
      int p;
      int r;
      data = '0;
      p = int'(address[2:0]);
      if (address >= REG_HITS) begin
        p = int'(address[6:4]);
        r = int'(address[3:0]);
        if (r >= WAYS) begin
          return 1'b0;
        end
        data[15:0] = hit_count[p][r];
        return 1'b1;
      end
      case (address)
        REG_EPOCH_LEN: data = epoch_length;
        REG_EPOCH_COUNT: data = epoch_count;
        REG_QUOTA_GEN: data = quota_gen;
        REG_DROP_COUNT: data = drop_count;
        REG_SKIP_COUNT: data = skip_count;
        REG_ERR_INJECT: data[0] = err_inject;
        default: begin
          if (address[7:3] == REG_OFFSET[7:3]) begin
            data[5:0] = offset[p];
          end else if (address[7:3] == REG_FIXED[7:3]) begin
            data[4:0] = fixed[p];
          end else if (address[7:3] == REG_QUOTA[7:3]) begin
            data[3:0] = quota[p];
          end else begin
            return 1'b0;
          end
        end
      endcase
      return 1'b1;
    endfunction

    function bit write_register(bit [7:0] address, bit [31:0] data);
      int p;
      int sum;
      p = int'(address[2:0]);
      case (address)
        REG_EPOCH_LEN: begin
          if (data < MIN_EPOCH_LEN) begin
            return 1'b0;
          end
          epoch_length = data;
          return 1'b1;
        end
        REG_ERR_INJECT: begin
          err_inject = data[0];
          return 1'b1;
        end
        default: begin
          if (address[7:3] == REG_OFFSET[7:3]) begin
            offset[p] = data[5:0];
            clear_shadow(p);
            return 1'b1;
          end
          if (address[7:3] == REG_FIXED[7:3]) begin
            if (data[3:0] > 4'd12) begin
              return 1'b0;
            end
            sum = data[4] ? int'(data[3:0]) : 0;
            for (int q = 0; q < PARTITIONS; q++) begin
              if (q != p && fixed[q][4]) begin
                sum += int'(fixed[q][3:0]);
              end
            end
            if (sum > WAYS) begin
              return 1'b0;
            end
            fixed[p] = data[4:0];
            return 1'b1;
          end
        end
      endcase
      return 1'b0;
    endfunction

    // One request and its observed response, in request order. The result is the whole
    // expected response; the flags that timing decides are taken from the observed one where
    // the request could have raised them.
    function bit [63:0] process(bit [95:0] flit, bit [63:0] observed, output bank_command_t command);
      bit [63:0] expected;
      bit [31:0] data;
      bit        known;
      expected = '0;
      command = '0;
      note = "";
      last_sample = 1'b0;
      last_shadow_hit = 1'b0;
      last_recency = '0;
      last_needs_age_update = 1'b0;
      last_error = 1'b0;
      last_hit = 1'b0;
      last_fill = 1'b0;
      last_way = '0;
      last_epoch_end = 1'b0;
      last_install = 1'b0;

      follow_bits(observed[57], observed[58]);
      expected[7:0] = flit[14:7];
      expected[11:8] = flit[3:0];
      expected[57] = epoch_bit;
      expected[58] = gen_bit;

      case (flit[3:0])
        OP_RD, OP_WR, OP_INV: begin
          lookup(flit, observed, expected, command);
        end
        OP_CFG_RD: begin
          count_config++;
          known = read_register(flit[63:56], data);
          expected[52:21] = data;
          expected[53] = !known;
          if (!known) begin
            count_config_errors++;
          end
        end
        OP_CFG_WR: begin
          count_config++;
          known = write_register(flit[63:56], flit[95:64]);
          expected[53] = !known;
          if (!known) begin
            count_config_errors++;
          end
        end
        default: begin
          expected[53] = 1'b1;
        end
      endcase
      return expected;
    endfunction

  endclass

endpackage
