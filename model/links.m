-- Giglio-LLC mesh and bank links, clock by clock, through resets of both ends

const
  QUEUE_DEPTH: 2;
  RESPONSE_BUFFERS: 2;
  RESPONSE_QUEUE_DEPTH: 2;
  BANK_QUEUE_DEPTH: 2;
  ID_COUNT: 8;

type
  RequestId: 0..ID_COUNT - 1;
  QueueCount: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH - 1;
  BufferCount: 0..RESPONSE_BUFFERS;
  ResponseCount: 0..RESPONSE_QUEUE_DEPTH;
  ResponseIndex: 0..RESPONSE_QUEUE_DEPTH - 1;
  BankCount: 0..BANK_QUEUE_DEPTH;
  BankIndex: 0..BANK_QUEUE_DEPTH - 1;

  BlockPhase: enum { BLOCK_RESET, BLOCK_INIT, BLOCK_RUN };
  StopPhase: enum { STOP_RESET, STOP_RUN };

  -- rst_n reaches each end through its own synchronizer, so an end may enter or
  -- leave reset one clock before the other
  ResetPhase: enum { NO_RESET, ENTERING, HELD, LEAVING };
  Lead: enum { BOTH, BLOCK_FIRST, STOP_FIRST };

var
  -- reset sequence
  reset_phase: ResetPhase;

  -- block
  block_phase: BlockPhase;
  queue: array [QueueIndex] of RequestId;
  queue_count: QueueCount;
  credits_owed: 0..QUEUE_DEPTH;
  pipe_valid: boolean;
  pipe: RequestId;
  response_queue: array [ResponseIndex] of RequestId;
  response_count: ResponseCount;
  response_credits: BufferCount;
  bank_queue: array [BankIndex] of RequestId;
  bank_count: BankCount;

  -- mesh stop
  stop_phase: StopPhase;
  request_credits: QueueCount;
  seen_request_credit: boolean;
  buffers_used: BufferCount;
  buffers_owed: BufferCount;
  next_send: RequestId;
  next_expected: RequestId;

  -- data bank
  bank_expected: RequestId;
  bank_waiting: boolean;
  bank_waiting_id: RequestId;

  -- port signals in this clock
  req_valid: boolean;
  req_id: RequestId;
  req_credit: boolean;
  rsp_valid: boolean;
  rsp_id: RequestId;
  rsp_credit: boolean;
  bank_valid: boolean;
  bank_id: RequestId;
  bank_ready: boolean;

function Outstanding(): RequestId;
begin
  return (next_send + ID_COUNT - next_expected) % ID_COUNT;
end;

procedure ResetBlock();
begin
  block_phase := BLOCK_RESET;
  undefine queue;
  queue_count := 0;
  credits_owed := 0;
  pipe_valid := false;
  undefine pipe;
  undefine response_queue;
  response_count := 0;
  response_credits := 0;
  undefine bank_queue;
  bank_count := 0;

  req_credit := false;
  rsp_valid := false;
  undefine rsp_id;
  bank_valid := false;
  undefine bank_id;

  -- the bank drops whatever the block offered
  bank_expected := 0;
  bank_waiting := false;
  undefine bank_waiting_id;
end;

procedure ResetStop();
begin
  stop_phase := STOP_RESET;
  request_credits := 0;
  seen_request_credit := false;
  buffers_used := 0;
  buffers_owed := RESPONSE_BUFFERS;
  next_send := 0;
  next_expected := 0;
  req_valid := false;
  undefine req_id;
  rsp_credit := false;
end;

-- one clock edge of both ends; the arguments are the free choices of the neighbors
procedure Clock(send: boolean; consume: boolean; ready: boolean);
begin
  -- block samples its inputs
  if block_phase = BLOCK_RUN then
    if req_valid then
      assert queue_count < QUEUE_DEPTH "flit accepted without a credit";
      queue[queue_count] := req_id;
      queue_count := queue_count + 1;
    end;
    if rsp_credit then
      assert response_credits < RESPONSE_BUFFERS "response credit beyond the buffers";
      response_credits := response_credits + 1;
    end;
  elsif block_phase = BLOCK_INIT then
    assert !req_valid "flit during initialization";
    assert !rsp_credit "response credit during initialization";
  end;

  -- mesh stop samples its inputs
  if stop_phase = STOP_RUN then
    if req_credit then
      assert request_credits < QUEUE_DEPTH "request credit beyond the queue";
      request_credits := request_credits + 1;
      seen_request_credit := true;
    end;
    if rsp_valid then
      assert buffers_used < RESPONSE_BUFFERS "response sent without a credit";
      assert rsp_id = next_expected "response out of request order";
      assert Outstanding() > 0 "response without a request";
      buffers_used := buffers_used + 1;
      next_expected := (next_expected + 1) % ID_COUNT;
    end;
  end;

  -- data bank
  if bank_waiting then
    assert bank_valid & bank_id = bank_waiting_id "bank command changed before it was taken";
  end;
  bank_waiting := bank_valid & !bank_ready;
  if bank_waiting then
    bank_waiting_id := bank_id;
  else
    undefine bank_waiting_id;
  end;
  if bank_valid & bank_ready then
    assert bank_id = bank_expected "bank command out of request order";
    bank_expected := (bank_expected + 1) % ID_COUNT;
  end;

  -- block state
  if block_phase = BLOCK_RUN then
    if req_credit then
      credits_owed := credits_owed - 1;
    end;
    if rsp_valid then
      for index: ResponseIndex do
        if index + 1 < response_count then
          response_queue[index] := response_queue[index + 1];
        end;
      end;
      undefine response_queue[response_count - 1];
      response_count := response_count - 1;
      response_credits := response_credits - 1;
    end;
    if bank_valid & bank_ready then
      for index: BankIndex do
        if index + 1 < bank_count then
          bank_queue[index] := bank_queue[index + 1];
        end;
      end;
      undefine bank_queue[bank_count - 1];
      bank_count := bank_count - 1;
    end;

    -- the lookup in flight reaches the response and bank queues
    if pipe_valid then
      response_queue[response_count] := pipe;
      response_count := response_count + 1;
      bank_queue[bank_count] := pipe;
      bank_count := bank_count + 1;
      pipe_valid := false;
      undefine pipe;
    end;

    -- issue holds room in both queues for the lookup in flight
    if queue_count > 0
       & response_count < RESPONSE_QUEUE_DEPTH
       & bank_count < BANK_QUEUE_DEPTH then
      pipe_valid := true;
      pipe := queue[0];
      for index: QueueIndex do
        if index + 1 < queue_count then
          queue[index] := queue[index + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      credits_owed := credits_owed + 1;
    end;
  end;

  -- mesh stop state
  if stop_phase = STOP_RUN then
    if req_valid then
      request_credits := request_credits - 1;
      next_send := (next_send + 1) % ID_COUNT;
    end;
    if rsp_credit then
      buffers_owed := buffers_owed - 1;
    end;
    if consume & buffers_used > 0 then
      buffers_used := buffers_used - 1;
      buffers_owed := buffers_owed + 1;
    end;
  end;

  -- port signals of the next clock
  req_valid := stop_phase = STOP_RUN & send & request_credits > 0;
  undefine req_id;
  if req_valid then
    req_id := next_send;
  end;
  rsp_credit := stop_phase = STOP_RUN & seen_request_credit & buffers_owed > 0;

  req_credit := block_phase = BLOCK_RUN & credits_owed > 0;
  rsp_valid := block_phase = BLOCK_RUN & response_count > 0 & response_credits > 0;
  undefine rsp_id;
  if rsp_valid then
    rsp_id := response_queue[0];
  end;
  bank_valid := block_phase = BLOCK_RUN & bank_count > 0;
  undefine bank_id;
  if bank_valid then
    bank_id := bank_queue[0];
  end;
  bank_ready := ready;
end;

-- normal clocks
ruleset send: boolean; consume: boolean; ready: boolean do
  rule "clock"
    reset_phase = NO_RESET
  ==>
  begin
    Clock(send, consume, ready);
  end;
end;

-- initialization ends after any number of clocks
rule "initialization ends"
  reset_phase = NO_RESET & block_phase = BLOCK_INIT
==>
begin
  Clock(false, false, false);
  block_phase := BLOCK_RUN;
  credits_owed := QUEUE_DEPTH;
end;

-- rst_n falls: both ends enter reset within one clock of each other. It may fall
-- again before the second end has left the last reset.
ruleset lead: Lead; send: boolean; consume: boolean; ready: boolean do
  rule "reset enters"
    reset_phase = NO_RESET | reset_phase = LEAVING
  ==>
  begin
    Clock(send, consume, ready);
    reset_phase := ENTERING;
    if lead != STOP_FIRST then
      ResetBlock();
    end;
    if lead != BLOCK_FIRST then
      ResetStop();
    end;
    if lead = BOTH then
      reset_phase := HELD;
    end;
  end;
end;

ruleset send: boolean; consume: boolean; ready: boolean do
  rule "reset reaches the other end"
    reset_phase = ENTERING
  ==>
  begin
    Clock(send, consume, ready);
    ResetBlock();
    ResetStop();
    reset_phase := HELD;
  end;
end;

-- rst_n rises: both ends leave reset within one clock of each other
ruleset lead: Lead; ready: boolean do
  rule "reset leaves"
    reset_phase = HELD
  ==>
  begin
    Clock(false, false, ready);
    reset_phase := LEAVING;
    if lead != STOP_FIRST then
      block_phase := BLOCK_INIT;
    end;
    if lead != BLOCK_FIRST then
      stop_phase := STOP_RUN;
    end;
    if lead = BOTH then
      reset_phase := NO_RESET;
    end;
  end;
end;

ruleset ready: boolean do
  rule "reset leaves the other end"
    reset_phase = LEAVING
  ==>
  begin
    Clock(false, false, ready);
    block_phase := (block_phase = BLOCK_RESET) ? BLOCK_INIT : block_phase;
    stop_phase := STOP_RUN;
    reset_phase := NO_RESET;
  end;
end;

startstate "power on"
begin
  reset_phase := HELD;
  ResetBlock();
  ResetStop();
  bank_ready := false;
end;

-- A pulse or flit on a port is still counted by the end that sent it.
invariant "request credits are conserved"
  (block_phase = BLOCK_RUN & stop_phase = STOP_RUN)
  -> request_credits + queue_count + credits_owed = QUEUE_DEPTH;

invariant "response credits are conserved"
  (block_phase = BLOCK_RUN & stop_phase = STOP_RUN)
  -> response_credits + buffers_used + buffers_owed = RESPONSE_BUFFERS;

invariant "every request in flight has its place"
  (block_phase = BLOCK_RUN & stop_phase = STOP_RUN)
  -> Outstanding() = queue_count + (pipe_valid ? 1 : 0) + response_count;

liveness "all requests answered and every credit home"
  reset_phase = NO_RESET & block_phase = BLOCK_RUN & stop_phase = STOP_RUN
  & Outstanding() = 0 & request_credits = QUEUE_DEPTH
  & response_credits = RESPONSE_BUFFERS & bank_count = 0;
