// Data-bank model: valid/ready with stalls, per-way command order, late fill data and a line check
module llc_bank_model (
  input  logic        clk,
  input  logic        reset,
  input  logic        bank_valid,
  output logic        bank_ready,
  input  logic [2:0]  bank_op,
  input  logic [10:0] bank_set,
  input  logic [3:0]  bank_way,
  input  logic [7:0]  bank_txn
);
  import llc_tb_pkg::*;
  import llc_ref_pkg::*;

  typedef struct {
    bank_command_t command;
    longint        first_cycle;
    longint        cycle;
  } accepted_t;

  typedef struct {
    bank_command_t command;
    bit [40:0]     address;
  } work_t;

  typedef struct {
    int        key;
    bit [7:0]  txn;
    bit [40:0] address;
    longint    due;
  } fill_t;

  // test controls
  int stall_percent = 0;
  bit force_ready = 1'b0;
  int fill_delay_min = 1;
  int fill_delay_max = 4;
  int stall_burst_percent = 0;
  int stall_burst_max = 40;

  // commands taken, for the scoreboard
  accepted_t accepted_queue [$];

  // array state, one key per set and way
  bit [40:0] request_address [256];
  bit [40:0] line_address [int];
  bit [7:0]  pending_fill [int];
  fill_t     fills [$];
  work_t     waiting [$];
  bit [40:0] expected_eviction [int];
  bit [40:0] seen_eviction [int];

  longint cycle = 0;
  bit     held = 1'b0;
  bank_command_t held_command;
  longint first_cycle = 0;
  int     stall_left = 0;
  int     reads_checked = 0;
  int     reads_held = 0;
  int     evictions_checked = 0;
  int     commands = 0;
  llc_random random;

  // Each model seeds its own generator from +seed, so that the order in which the simulator
  // starts the initial blocks changes nothing.
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    bank_ready = 1'b1;
    random = new(64'(seed) ^ 64'h6261_6e6b);
    held_command = '0;
  end

  task automatic note_request(bit [7:0] txn, bit [40:0] address);
    request_address[txn] = address;
  endtask

  function automatic string address_text(bit [40:0] address);
    return $sformatf("tag=0x%08h set=0x%03h", address[40:11], address[10:0]);
  endfunction

  task automatic compare_eviction(bit [7:0] txn, bit [40:0] expected, bit [40:0] seen);
    evictions_checked++;
    if (expected != seen) begin
      fail($sformatf("bank evicted %s for txn %0d, the response named %s", address_text(seen), txn,
                     address_text(expected)));
    end
  endtask

  // The scoreboard names the dirty victim of a response; the bank names the line it read out.
  task automatic expect_eviction(bit [7:0] txn, bit [40:0] address);
    if (seen_eviction.exists(int'(txn))) begin
      compare_eviction(txn, address, seen_eviction[int'(txn)]);
      seen_eviction.delete(int'(txn));
    end else begin
      expected_eviction[int'(txn)] = address;
    end
  endtask

  task automatic record_eviction(bit [7:0] txn, int key);
    bit [40:0] old_line;
    if (!line_address.exists(key)) begin
      fail($sformatf("bank evicts set 0x%03h way %0d for txn %0d, which holds no line", key / WAYS,
                     key % WAYS, txn));
      return;
    end
    old_line = line_address[key];
    if (expected_eviction.exists(int'(txn))) begin
      compare_eviction(txn, expected_eviction[int'(txn)], old_line);
      expected_eviction.delete(int'(txn));
    end else begin
      seen_eviction[int'(txn)] = old_line;
    end
  endtask

  task automatic execute(work_t work);
    int key;
    int delay;
    key = int'(work.command.set) * WAYS + int'(work.command.way);
    case (work.command.op)
      BANK_READ: begin
        reads_checked++;
        if (!line_address.exists(key)) begin
          fail($sformatf("READ txn %0d of set 0x%03h way %0d finds no line, expected %s",
                         work.command.txn, work.command.set, work.command.way,
                         address_text(work.address)));
        end else if (line_address[key] != work.address) begin
          fail($sformatf("READ txn %0d of set 0x%03h way %0d gets the data of %s, expected %s",
                         work.command.txn, work.command.set, work.command.way,
                         address_text(line_address[key]), address_text(work.address)));
        end
      end
      BANK_WRITE: begin
        line_address[key] = work.address;
      end
      BANK_FILL, BANK_FILL_EVICT: begin
        if (work.command.op == BANK_FILL_EVICT) begin
          record_eviction(work.command.txn, key);
        end
        delay = fill_delay_min + random.below(fill_delay_max - fill_delay_min + 1);
        pending_fill[key] = work.command.txn;
        fills.push_back('{key: key, txn: work.command.txn, address: work.address, due: cycle + longint'(delay)});
      end
      BANK_WRITE_EVICT: begin
        record_eviction(work.command.txn, key);
        line_address[key] = work.address;
      end
      BANK_EVICT: begin
        evictions_checked++;
        if (!line_address.exists(key)) begin
          fail($sformatf("EVICT txn %0d of set 0x%03h way %0d finds no line", work.command.txn,
                         work.command.set, work.command.way));
        end else if (line_address[key] != work.address) begin
          fail($sformatf("EVICT txn %0d of set 0x%03h way %0d reads out %s, expected %s",
                         work.command.txn, work.command.set, work.command.way,
                         address_text(line_address[key]), address_text(work.address)));
        end
        line_address.delete(key);
      end
      default: begin
        fail($sformatf("bank op %0d is not defined", work.command.op));
      end
    endcase
  endtask

  // Commands to a set and way wait while a fill of that way has no data yet, in their order.
  task automatic run_waiting();
    bit blocked [int];
    work_t still [$];
    int key;
    foreach (waiting[i]) begin
      key = int'(waiting[i].command.set) * WAYS + int'(waiting[i].command.way);
      if (pending_fill.exists(key) || blocked.exists(key)) begin
        blocked[key] = 1'b1;
        still.push_back(waiting[i]);
        if (waiting[i].command.op == BANK_READ) begin
          reads_held++;
        end
      end else begin
        execute(waiting[i]);
      end
    end
    waiting = still;
  endtask

  always @(posedge clk) begin
    bank_command_t command;
    cycle = cycle + 1;

    if (reset) begin
      accepted_queue.delete();
      line_address.delete();
      pending_fill.delete();
      fills.delete();
      waiting.delete();
      expected_eviction.delete();
      seen_eviction.delete();
      held = 1'b0;
      stall_left = 0;
      bank_ready <= 1'b1;
    end else begin

      // fill data from memory
      for (int i = fills.size() - 1; i >= 0; i--) begin
        if (fills[i].due <= cycle) begin
          line_address[fills[i].key] = fills[i].address;
          if (pending_fill.exists(fills[i].key) && pending_fill[fills[i].key] == fills[i].txn) begin
            pending_fill.delete(fills[i].key);
          end
          fills.delete(i);
        end
      end

      // command on the port
      command.valid = bank_valid;
      command.op = bank_op;
      command.set = bank_set;
      command.way = bank_way;
      command.txn = bank_txn;
      if (held) begin
        if (!bank_valid) begin
          fail($sformatf("bank_valid dropped while the command %s was not taken",
                         describe_command(held_command)));
        end else if (command != held_command) begin
          fail($sformatf("bank command changed from %s to %s before it was taken",
                         describe_command(held_command), describe_command(command)));
        end
      end
      if (bank_valid && !held) begin
        first_cycle = cycle;
      end
      if (bank_valid && bank_ready) begin
        commands++;
        accepted_queue.push_back('{command: command, first_cycle: first_cycle, cycle: cycle});
        waiting.push_back('{command: command, address: request_address[bank_txn]});
        held = 1'b0;
      end else begin
        held = bank_valid;
        held_command = command;
      end
      run_waiting();

      // ready for the next cycle
      if (force_ready) begin
        bank_ready <= 1'b1;
        stall_left = 0;
      end else if (stall_left > 0) begin
        bank_ready <= 1'b0;
        stall_left--;
      end else if (random.chance(stall_burst_percent)) begin
        bank_ready <= 1'b0;
        stall_left = random.range(1, stall_burst_max);
      end else begin
        bank_ready <= !random.chance(stall_percent);
      end
    end
  end

endmodule
