// Mesh-stop model: request sender and response receiver, keeping the credit rules of both links
module llc_mesh_stop (
  input  logic        clk,
  input  logic        reset,
  output logic        req_valid,
  output logic [95:0] req_flit,
  input  logic        req_credit,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_flit,
  output logic        rsp_credit
);
  import llc_tb_pkg::*;

  localparam int MIN_DEPTH = 8;
  localparam int MAX_DEPTH = 24;

  typedef struct {
    bit [95:0] flit;
    longint    cycle;
  } sent_t;

  typedef struct {
    bit [63:0] flit;
    longint    cycle;
  } received_t;

  // test controls
  int  response_buffers = 8;
  int  hold_min = 0;
  int  hold_max = 0;
  bit  hold_all = 1'b0;
  bit  idle_noise = 1'b0;
  bit  reset_noise = 1'b0;
  bit  init_noise = 1'b0;
  bit  pause = 1'b0;
  bit  parting_shot = 1'b0;

  // queues shared with the scoreboard
  bit [95:0] send_queue [$];
  sent_t     sent_queue [$];
  received_t response_queue [$];

  // link state
  longint cycle = 0;
  int     request_credits = 0;
  int     request_credit_pulses = 0;
  bit     seen_request_credit = 1'b0;
  int     credits_to_return = 0;
  int     credits_lent = 0;
  int     responses = 0;
  longint first_credit_cycle = 0;
  longint first_flit_cycle = 0;
  longint release_cycle [$];
  longint flit_cycle [256];
  llc_random noise;

  // The queue depth is the number of credits that the block returns after its first
  // initialization. Flits wait until that return has ended, so that it holds no credit of a
  // freed entry. Later returns are checked against it.
  int     queue_depth = 0;
  bit     depth_known = 1'b0;
  bit     counting_return = 1'b0;
  int     return_pulses = 0;
  int     return_flits = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    req_valid = 1'b0;
    req_flit = '0;
    rsp_credit = 1'b0;
    noise = new(64'(seed) ^ 64'h6d65_7368);
  end

  task automatic add_buffers(int count);
    credits_to_return += count;
    response_buffers += count;
  endtask

  function automatic bit [95:0] noise_flit();
    bit [95:0] flit;
    flit[95:64] = noise.next();
    flit[63:0] = noise.next64();
    return flit;
  endfunction

  // End of a return of credits, which come one a clock. Flits sent during a return can add the
  // credits of the entries they freed.
  task automatic end_of_return();
    if (!depth_known) begin
      queue_depth = return_pulses;
      depth_known = 1'b1;
      $display("%0t ps: %0d request credits returned after initialization, taken as the queue depth",
               $time, queue_depth);
      if (queue_depth < MIN_DEPTH || queue_depth > MAX_DEPTH) begin
        fail($sformatf("queue depth %0d is outside %0d to %0d", queue_depth, MIN_DEPTH,
                       MAX_DEPTH));
      end
    end else if (return_pulses < queue_depth || return_pulses > queue_depth + return_flits) begin
      fail($sformatf("%0d request credits in a row after initialization, with %0d flits sent meanwhile and a queue depth of %0d",
                     return_pulses, return_flits, queue_depth));
    end
  endtask

  always @(posedge clk) begin
    int released;
    int hold;
    cycle = cycle + 1;

    if (reset) begin
      send_queue.delete();
      sent_queue.delete();
      response_queue.delete();
      release_cycle.delete();
      request_credits = 0;
      request_credit_pulses = 0;
      seen_request_credit = 1'b0;
      credits_to_return = 0;
      credits_lent = 0;
      responses = 0;
      first_credit_cycle = 0;
      first_flit_cycle = 0;
      counting_return = 1'b0;
      return_pulses = 0;
      return_flits = 0;
      // Junk on the link while the block is in reset must be ignored by it.
      if (reset_noise) begin
        req_valid <= noise.chance(50);
        req_flit <= noise_flit();
        rsp_credit <= noise.chance(50);
      end else begin
        req_valid <= 1'b0;
        rsp_credit <= 1'b0;
      end
    end else begin

      // request credits
      if (req_credit) begin
        request_credits++;
        request_credit_pulses++;
        if (!seen_request_credit) begin
          seen_request_credit = 1'b1;
          counting_return = 1'b1;
          first_credit_cycle = cycle;
          credits_to_return += response_buffers;
        end
        if (counting_return) begin
          return_pulses++;
        end
        if (depth_known && request_credits > queue_depth) begin
          fail($sformatf("mesh stop holds %0d request credits, more than the %0d queue entries",
                         request_credits, queue_depth));
        end else if (request_credits > MAX_DEPTH) begin
          fail($sformatf("mesh stop holds %0d request credits, more than any queue depth allowed",
                         request_credits));
        end
      end else if (counting_return) begin
        counting_return = 1'b0;
        end_of_return();
      end

      // responses
      if (rsp_valid) begin
        if (credits_lent == 0) begin
          fail($sformatf("response sent without a response credit: %h", rsp_flit));
        end else begin
          credits_lent--;
        end
        responses++;
        response_queue.push_back('{flit: rsp_flit, cycle: cycle});
        hold = hold_min + noise.below(hold_max - hold_min + 1);
        release_cycle.push_back(cycle + longint'(hold));
      end

      // free response buffers
      if (!hold_all) begin
        released = 0;
        for (int i = release_cycle.size() - 1; i >= 0; i--) begin
          if (release_cycle[i] <= cycle) begin
            release_cycle.delete(i);
            released++;
          end
        end
        credits_to_return += released;
      end

      // response credit pulse
      if (credits_to_return > 0) begin
        rsp_credit <= 1'b1;
        credits_to_return--;
        credits_lent++;
      end else begin
        rsp_credit <= 1'b0;
      end

      // Junk flits and credit pulses while the block initializes, which it must ignore; the
      // mesh stop itself holds no credit yet and counts none of them.
      if (init_noise) begin
        req_valid <= noise.chance(30);
        req_flit <= noise_flit();
        rsp_credit <= noise.chance(30);
        if (seen_request_credit) begin
          fail("noise on the links after the block returned credits");
        end
      end else if (send_queue.size() > 0 && request_credits > 0 && depth_known && !pause) begin
        req_valid <= 1'b1;
        req_flit <= send_queue[0];
        sent_queue.push_back('{flit: send_queue[0], cycle: cycle + 1});
        flit_cycle[send_queue[0][14:7]] = cycle + 1;
        if (first_flit_cycle == 0) begin
          first_flit_cycle = cycle + 1;
        end
        if (counting_return) begin
          return_flits++;
        end
        void'(send_queue.pop_front());
        request_credits--;
      end else begin
        req_valid <= 1'b0;
        if (idle_noise) begin
          req_flit <= noise_flit();
        end
      end

      // A flit and a credit pulse in the last clock before this end's own reset, which the
      // block, already in reset, must ignore. Nothing here counts them.
      if (parting_shot) begin
        parting_shot = 1'b0;
        req_valid <= 1'b1;
        req_flit <= noise_flit();
        rsp_credit <= 1'b1;
      end
    end
  end

endmodule
